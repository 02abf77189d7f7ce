#!/usr/bin/env python3
# ------------------------------------------------------------------
# scan_shift_sim.py    Scan shift simulation of the stitched netlists
# ------------------------------------------------------------------

import argparse
import json
import os
import random
import re
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import cell_models                                      # noqa: E402
from check_report import Report, run                    # noqa: E402

RESULTS    = "build/xcor_{0}/results/asap7/xcor_{0}/base"
WORK       = "build/checks/scan_shift"
PERIOD_NS  = 10.0
SEED       = 7
PARTITIONS = 4


# ==================================================================
# Netlists and chains
# ==================================================================

def export(db, name):
    """Netlist and chain trace of a database, through OpenROAD."""
    if not os.path.isfile(db):
        raise RuntimeError(f"missing file {db}")
    verilog = os.path.join(WORK, f"{name}.v")
    chains = os.path.join(WORK, f"{name}_chains.json")
    for stale in (verilog, chains):
        if os.path.exists(stale):
            os.remove(stale)
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "netlist_db.py")
    result = subprocess.run(["openroad", "-threads", "4", "-python", "-no_splash", "-exit", script,
                             db, verilog, chains], capture_output=True, text=True, timeout=300)
    if result.returncode != 0 or not os.path.isfile(chains) or not os.path.isfile(verilog):
        raise RuntimeError(f"export of {db} failed:\n{result.stdout[-1500:]}{result.stderr[-1500:]}")
    with open(chains) as text:
        return verilog, json.load(text)


def expected_chains(top_trace, part_trace):
    """Length in flops and inversion of every chain, with partition
    chains taken from the partition's own trace."""
    expected = {}
    problems = []
    for chain in top_trace["chains"]:
        if chain["error"]:
            problems.append(f"chain {chain['index']} {chain['error']}")
            continue
        length = chain["flops"]
        inversions = chain["inversions"]
        for _, part_chain in chain["segments"]:
            inner = part_trace["chains"][part_chain]
            if inner["error"]:
                problems.append(f"partition chain {part_chain} {inner['error']}")
            length += inner["flops"]
            inversions += inner["inversions"]
        expected[chain["index"]] = (length, inversions % 2 == 1, chain["segments"])
    return expected, problems


def partition_stub(path, part_trace):
    """Partition with its outputs low, for the partitions that a tile
    run does not simulate."""
    lines = [f"module xcor_part_stub ({', '.join(name for name, _, _ in part_trace['ports'])});"]
    for name, direction, width in part_trace["ports"]:
        vector = f"[{width - 1}:0] " if width else ""
        lines.append(f"  {direction} {vector}{name};")
        if direction == "output":
            lines.append(f"  assign {name} = '0;")
    lines.append("endmodule")
    with open(path, "w") as text:
        text.write("\n".join(lines) + "\n")


def bind_partition(tile_netlist, kept, path):
    """Tile netlist with every partition but the kept one bound to
    the stub."""
    with open(tile_netlist) as text:
        netlist = text.read()
    pattern = re.compile(r"^(\s*)xcor_part(\s+\\?u_part(\d+)\b)", re.M)
    netlist, count = pattern.subn(
        lambda found: found.group(0) if int(found.group(3)) == kept
        else f"{found.group(1)}xcor_part_stub{found.group(2)}", netlist)
    if count != PARTITIONS:
        raise RuntimeError(f"{tile_netlist} has {count} partition instances, {PARTITIONS} expected")
    with open(path, "w") as text:
        text.write(netlist)
    return path


# ==================================================================
# Simulation
# ==================================================================

def testbench(path, trace, cycles, clocks):
    """Shift bench: test_mode and scan_en high, every other input low
    but the resets, scan_in from a file, scan_out sampled 1 ns before
    each rising edge."""
    lines = ["`timescale 1ns/1ps", "module scan_shift_tb;"]
    connections = []
    chains = len(trace["chains"])
    for name, direction, width in trace["ports"]:
        vector = f"[{width - 1}:0] " if width else ""
        if direction == "output":
            lines.append(f"  wire {vector}{name};")
        elif name in clocks:
            lines.append(f"  reg {name} = 1'b0;")
        else:
            value = "1'b1" if name in ("rst_n", "hresetn", "test_mode", "scan_en") else "'0"
            lines.append(f"  reg {vector}{name} = {value};")
        connections.append(f".{name}({name})")
    half = PERIOD_NS / 2
    lines += [
        f"  reg [{chains - 1}:0] stimulus [0:{cycles - 1}];",
        "  integer cycle;",
        f"  {trace['top']} dut ({', '.join(connections)});",
    ]
    for clock in clocks:
        lines.append(f"  always #{half} {clock} = ~{clock};")
    lines += [
        "  initial begin",
        '    $readmemb("stimulus.mem", stimulus);',
        f"    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin",
        "      scan_in = stimulus[cycle];",
        f"      #{half - 1} $display(\"%0d %b\", cycle, scan_out);",
        f"      #{half + 1};",
        "    end",
        "    $finish;",
        "  end",
        "endmodule",
    ]
    with open(path, "w") as text:
        text.write("\n".join(lines) + "\n")


def simulate(job, trace, expected, margin, timeout):
    """One Icarus run. The pattern is chain length + margin bits long,
    so its first margin bits reach scan_out. Only those are random:
    zeros behind them keep the logic quiet, which sets the run time."""
    label, netlists, compared = job
    chains = len(trace["chains"])
    cycles = max(expected[index][0] for index in compared) + margin
    generator = random.Random(SEED)
    stimulus = [[generator.randint(0, 1) if cycle < margin else 0 for _ in range(chains)]
                for cycle in range(cycles)]
    work = os.path.join(WORK, label)
    os.makedirs(work, exist_ok=True)
    with open(os.path.join(work, "stimulus.mem"), "w") as text:
        for bits in stimulus:
            text.write("".join(str(bit) for bit in reversed(bits)) + "\n")
    clocks = [port for port, _, _ in trace["ports"] if port in ("clk", "hclk")]
    bench = os.path.join(work, "scan_shift_tb.v")
    testbench(bench, trace, cycles, clocks)
    sources = cell_models.simulation_sources(netlists, work) + cell_models.MACRO_MODELS + netlists + [bench]

    started = time.time()
    output = cell_models.compile_and_run(sources, work, "scan_shift_tb", timeout)
    observed = {}
    for line in output.splitlines():
        fields = line.split()
        if len(fields) == 2 and fields[0].isdigit():
            observed[int(fields[0])] = fields[1][::-1]
    if len(observed) != cycles:
        raise RuntimeError(f"{label}: {len(observed)} of {cycles} cycles sampled")

    results = {}
    for index in compared:
        length, inverting, segments = expected[index]
        mismatches = 0
        first = None
        for cycle in range(length, cycles):
            want = stimulus[cycle - length][index] ^ inverting
            if observed[cycle][index] != str(want):
                mismatches += 1
                first = cycle if first is None else first
        through = " ".join(f"{inst}[{part}]" for inst, part in segments)
        verdict = "ok" if not mismatches else \
            f"{mismatches} mismatches from cycle {first}{lag_hint(stimulus, observed, index, margin)}"
        results[index] = (not mismatches,
                          f"chain {index:>2}: {length:>5} flops {through:<12} "
                          f"{'inverting' if inverting else 'in phase '}  {cycles - length} bits compared, {verdict}")
    return label, cycles, time.time() - started, results


def lag_hint(stimulus, observed, index, margin):
    """Length and polarity that the output does follow, if any."""
    pattern = "".join(str(bits[index]) for bits in stimulus[:margin])
    inverse = "".join("1" if bit == "0" else "0" for bit in pattern)
    sequence = "".join(observed[cycle][index] for cycle in sorted(observed))
    for text, kind in ((pattern, "in-phase"), (inverse, "inverting")):
        lag = sequence.find(text)
        if lag >= 0:
            return f"; output follows a {lag}-flop {kind} chain"
    return "; output follows no chain"


# ==================================================================
# Main
# ==================================================================

def main():
    global WORK
    parser = argparse.ArgumentParser(prog="scan_shift_sim")
    parser.add_argument("--level", choices=("part", "tile", "both"), default="both")
    parser.add_argument("--part-db", default=f"{RESULTS.format('part')}/3_place.odb")
    parser.add_argument("--tile-db", default=f"{RESULTS.format('tile')}/3_place.odb")
    parser.add_argument("--margin", type=int, default=64)
    parser.add_argument("--work", default=WORK, help="folder of the simulation builds")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=900)
    args = parser.parse_args()
    WORK = args.work

    os.makedirs(WORK, exist_ok=True)
    subject = {"part": "xcor_part", "tile": "xcor_tile", "both": "xcor_part xcor_tile"}[args.level]
    report = Report("scan_shift_sim", subject)
    print(f"scan_shift_sim  {subject}  Icarus with the kit's cell models, test_mode = scan_en = 1")
    part_netlist, part_trace = export(args.part_db, "xcor_part")
    print(f"partition  {args.part_db} ({stamp(args.part_db)})")
    levels = {"part": (part_trace, [])} if args.level in ("part", "both") else {}
    if args.level in ("tile", "both"):
        tile_netlist, tile_trace = export(args.tile_db, "xcor_tile")
        print(f"tile       {args.tile_db} ({stamp(args.tile_db)})")
        levels["tile"] = (tile_trace, [])
    print()

    # A tile run simulates the top with one partition netlist and
    # stubs for the other three, and compares the chains through that
    # partition and the hclk chain. The four runs share the work out.
    expectations = {}
    for level, (trace, jobs) in levels.items():
        if not trace["stitched"] or not trace["chains"]:
            report.item(f"shift_{level}", False, "not stitched: no scan flop has its SI pin driven")
            continue
        expected, problems = expected_chains(trace, part_trace)
        if problems:
            report.item(f"shift_{level}", False, "chains cannot be traced in the netlist", problems)
            continue
        expectations[level] = expected
        if level == "part":
            jobs.append(("part", [part_netlist], sorted(expected)))
            continue
        stub = os.path.join(WORK, "xcor_part_stub.v")
        partition_stub(stub, part_trace)
        for kept in range(PARTITIONS):
            compared = [index for index, (_, _, segments) in expected.items()
                        if any(name == f"u_part{kept}" for name, _ in segments) or not segments and kept == 0]
            bound = bind_partition(tile_netlist, kept, os.path.join(WORK, f"xcor_tile_u_part{kept}.v"))
            jobs.append((f"tile_u_part{kept}", [bound, part_netlist, stub], compared))

    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = {level: [pool.submit(simulate, job, levels[level][0], expectations[level], args.margin,
                                       args.timeout) for job in levels[level][1]]
                   for level in expectations}
        for level, runs in futures.items():
            outcomes = [future.result() for future in runs]
            results = {}
            for _, _, _, chains in outcomes:
                results.update(chains)
            runs_text = ", ".join(f"{label} {cycles} cycles {seconds:.0f} s" for label, cycles, seconds, _ in outcomes)
            passed = all(ok for ok, _ in results.values()) and set(results) == set(expectations[level])
            report.item(f"shift_{level}", passed,
                        f"{len(results)} chains at {PERIOD_NS:g} ns in Icarus: {runs_text}",
                        [results[index][1] for index in sorted(results)])
    return report.finish()


def stamp(path):
    return time.strftime("%Y-%m-%d %H:%M", time.localtime(os.path.getmtime(path)))


if __name__ == "__main__":
    run("scan_shift_sim", main)
