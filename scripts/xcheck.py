#!/usr/bin/env python3
# ------------------------------------------------------------------
# xcheck.py    Four-state reset run: no unknown control output
# ------------------------------------------------------------------

import argparse
import os
import re
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import cell_models                                      # noqa: E402
from check_report import Report, run                    # noqa: E402

RESULTS       = "build/xcor_{0}/results/asap7/xcor_{0}/base"
WORK          = "build/checks/xcheck"
CLK_NS        = 0.909
HCLK_NS       = 2.0
RESET_CYCLES  = 20
SETTLE_CYCLES = 8

# Control outputs and the clock each is sampled on
WATCHED = {
    "tile": {"ahb_hreadyout": "hclk", "ahb_hresp": "hclk", "irq": "hclk", "scan_out": "clk"},
    "part": {"sk_sum_valid": "clk", "dump_valid": "clk"},
}


def ports_of(netlist, top):
    """Ports of a netlist's top module as (name, direction, width)."""
    if not os.path.isfile(netlist):
        raise RuntimeError(f"missing file {netlist}")
    ports = []
    inside = False
    with open(netlist) as text:
        for line in text:
            if re.match(r"^module\s+%s\s*\(" % top, line):
                inside = True
            elif inside and line.startswith("endmodule"):
                break
            elif inside:
                found = re.match(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", line)
                if found:
                    direction, msb, lsb, name = found.groups()
                    ports.append((name, direction, abs(int(msb) - int(lsb)) + 1 if msb else 0))
    if not ports:
        raise RuntimeError(f"{netlist} has no module {top}")
    return ports


def testbench(path, level, ports, cycles):
    """Reset with both clocks running, release, then a few AHB-Lite
    reads and writes (tile) or one frame start (partition), with every
    watched output sampled on the falling edge of its clock."""
    top = f"xcor_{level}"
    lines = ["`timescale 1ns/1ps", "module xcheck_tb;"]
    connections = []
    for name, direction, width in ports:
        vector = f"[{width - 1}:0] " if width else ""
        kind = "wire" if direction == "output" else "reg"
        lines.append(f"  {kind} {vector}{name};")
        connections.append(f".{name}({name})")
    lines.append(f"  {top} dut ({', '.join(connections)});")
    lines += [
        "  integer clk_cycle = 0, hclk_cycle = 0, unknown = 0;",
        "  reg checking_clk = 0, checking_hclk = 0;",
        "  initial begin clk = 0; forever #%g clk = ~clk; end" % (CLK_NS / 2),
    ]
    inputs = [(name, width) for name, direction, width in ports if direction == "input" and name not in ("clk", "hclk")]
    held = {"ahb_hready": "1'b1", "cfg_threshold": "32'h20202020"}
    zero = "'0"
    lines.append("  initial begin")
    for name, width in inputs:
        lines.append(f"    {name} = {held.get(name, zero)};")
    lines += ["  end"]

    if level == "tile":
        lines += [
            "  initial begin hclk = 0; forever #%g hclk = ~hclk; end" % (HCLK_NS / 2),
            "  task ahb(input write, input [15:0] address, input [31:0] data);",
            "    begin",
            "      @(negedge hclk); ahb_hsel = 1; ahb_htrans = 2'b10; ahb_hwrite = write;",
            "      ahb_hsize = 3'b010; ahb_haddr = address;",
            "      @(negedge hclk); ahb_hsel = 0; ahb_htrans = 0; ahb_hwdata = data;",
            "      while (ahb_hreadyout !== 1'b1) @(negedge hclk);",
            '      if (!write) $display("AHB read 0x%h: 0x%h, hresp %b", address, ahb_hrdata, ahb_hresp);',
            "    end",
            "  endtask",
            "  initial begin",
            "    rst_n = 0; hresetn = 0;",
            f"    repeat ({RESET_CYCLES}) @(negedge hclk);",
            "    hresetn = 1;",
            "    @(negedge clk) rst_n = 1;",
            f"    fork begin repeat ({SETTLE_CYCLES}) @(negedge hclk); checking_hclk = 1; end",
            f"         begin repeat ({SETTLE_CYCLES}) @(negedge clk); checking_clk = 1; end join",
            "    ahb(0, 16'h0000, 0); ahb(0, 16'h0004, 0); ahb(1, 16'h0008, 1);",
            "    ahb(1, 16'h0020, 32'h18181818); ahb(0, 16'h0020, 0); ahb(0, 16'h0040, 0);",
            "  end",
            "  always @(negedge clk) if (rst_n) begin",
            "    adc0_data <= adc0_data + 16'h1357; adc1_data <= adc1_data + 16'h2468;",
            "    adc2_data <= adc2_data - 16'h0f0f; adc3_data <= adc3_data ^ 16'h5a5a;",
            "  end",
        ]
    else:
        lines += [
            "  initial begin",
            "    rst_n = 0;",
            f"    repeat ({RESET_CYCLES}) @(negedge clk);",
            "    rst_n = 1;",
            f"    repeat ({SETTLE_CYCLES}) @(negedge clk); checking_clk = 1;",
            "  end",
            "  always @(negedge clk) begin",
            "    if (rst_n) begin adc_data <= adc_data + 16'h1357; ct_in <= ct_in + 32'h01020304; end",
            "    ctl_frame_start <= (clk_cycle == 60);",
            "    sk_flag_valid <= (clk_cycle == 60 + 47);",
            "  end",
        ]

    lines.append("  always @(negedge clk) clk_cycle = clk_cycle + 1;")
    if level == "tile":
        lines.append("  always @(negedge hclk) hclk_cycle = hclk_cycle + 1;")
    for name, clock in WATCHED[level].items():
        lines += [
            f"  always @(negedge {clock}) if (checking_{clock} && ^{name} === 1'bx) begin",
            "    unknown = unknown + 1;",
            f'    $display("UNKNOWN {name} = %b at %0t ps, {clock} cycle %0d", {name}, $time, {clock}_cycle);',
            "  end",
        ]
    lines += [
        "  initial begin",
        f"    wait (clk_cycle == {RESET_CYCLES + cycles});",
        ('    $display("SAMPLED %0d clk and %0d hclk cycles, %0d unknown", clk_cycle, hclk_cycle, unknown);'
         if level == "tile" else '    $display("SAMPLED %0d clk cycles, %0d unknown", clk_cycle, unknown);'),
        "    $finish;",
        "  end",
        "endmodule",
    ]
    with open(path, "w") as text:
        text.write("\n".join(lines) + "\n")


def check_level(report, level, netlists, cycles, timeout):
    work = os.path.join(WORK, level)
    os.makedirs(work, exist_ok=True)
    ports = ports_of(netlists[0], f"xcor_{level}")
    for name in WATCHED[level]:
        if name not in {port for port, _, _ in ports}:
            raise RuntimeError(f"xcor_{level} has no port {name}")
    bench = os.path.join(work, "xcheck_tb.v")
    testbench(bench, level, ports, cycles)
    sources = cell_models.simulation_sources(netlists, work) + cell_models.MACRO_MODELS + netlists + [bench]
    started = time.time()
    output = cell_models.compile_and_run(sources, work, "xcheck_tb", timeout)
    unknown = [line for line in output.splitlines() if line.startswith("UNKNOWN")]
    reads = [line for line in output.splitlines() if line.startswith("AHB read")]
    summary = [line for line in output.splitlines() if line.startswith("SAMPLED")]
    if not summary:
        raise RuntimeError(f"xcor_{level}: the run ended before its last cycle")
    watched = ", ".join(WATCHED[level])
    report.item(f"xcor_{level}", not unknown,
                f"{watched} known from {SETTLE_CYCLES} cycles after reset: {summary[0][len('SAMPLED '):]} "
                f"({time.time() - started:.0f} s)", reads + unknown[:8])


def main():
    global CLK_NS, WORK
    parser = argparse.ArgumentParser(prog="xcheck")
    parser.add_argument("--level", choices=("part", "tile", "both"), default="both")
    parser.add_argument("--part-netlist", default=f"{RESULTS.format('part')}/1_2_yosys.v")
    parser.add_argument("--tile-netlist", default=f"{RESULTS.format('tile')}/1_2_yosys.v")
    parser.add_argument("--clk-ns", type=float, default=CLK_NS, help="core clock period of the grade")
    parser.add_argument("--work", default=WORK, help="folder of the simulation builds")
    parser.add_argument("--cycles", type=int, default=300)
    parser.add_argument("--timeout", type=int, default=600)
    args = parser.parse_args()
    CLK_NS, WORK = args.clk_ns, args.work

    subject = {"part": "xcor_part", "tile": "xcor_tile", "both": "xcor_part xcor_tile"}[args.level]
    report = Report("xcheck", subject)
    print(f"xcheck  {subject}  four-state Icarus run of the synthesized netlists with the kit's cell models.")
    print("It runs on the netlists because Icarus 13 cannot read the RTL's package (unpacked array parameters).")
    used = [args.part_netlist] + ([args.tile_netlist] if args.level != "part" else [])
    for path in used:
        if os.path.isfile(path):
            print(f"  {path} ({time.strftime('%Y-%m-%d %H:%M', time.localtime(os.path.getmtime(path)))})")
    print(f"clk {CLK_NS} ns, hclk {HCLK_NS} ns, {RESET_CYCLES} cycles in reset, {args.cycles} clk cycles run\n")
    if args.level in ("part", "both"):
        check_level(report, "part", [args.part_netlist], args.cycles, args.timeout)
    if args.level in ("tile", "both"):
        check_level(report, "tile", [args.tile_netlist, args.part_netlist], args.cycles, args.timeout)
    return report.finish()


if __name__ == "__main__":
    run("xcheck", main)
