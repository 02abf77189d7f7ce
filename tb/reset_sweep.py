#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# reset_sweep.py    Tile assertions under a reset at every cycle
# ---------------------------------------------------------------------------

import argparse
import concurrent.futures
import json
import os
import re
import shutil
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import gen_cases as cases  # noqa: E402

model = cases.model
ROOT = cases.ROOT

# ---------------------------------------------------------------------------
# Sweep
# ---------------------------------------------------------------------------

# Pulses start this many edges before the first integration's end and
# cover one frame from there, so the end, the header, the four streams,
# the handover and the host's read and release all meet one.
LEAD_EDGES = 100
RESET_WIDTH = 8
SETTLE_EDGES = 30
DRAIN_MARGIN = 160
SEED = 0x5E7E0000

# Statistics, counters and header of every subband, with the lag words
# of product 0 in subband 0
CHECK_READS = [(0, model.LAGS // 2)] + cases.STATISTICS_READS

# Kit clock gate as its Liberty function, since the RTL instantiates it
CLOCK_GATE = """`default_nettype wire
`timescale 1ns/1ps
module ICGx2_ASAP7_75t_R(output wire GCLK, input wire CLK, input wire ENA, input wire SE);
  logic enabled;
  always_latch if (!CLK) enabled = ENA | SE;
  assign GCLK = CLK & enabled;
endmodule
"""

MACRO_MODELS = ["sim/fakeram7_128x64.sv", "sim/fakeregfile_128x64.sv"]


class SweepCase(cases.Case):
    """A run whose host releases every image as soon as it is ready.

    The pulse leaves the fate of the images around it open, so the host
    reads only images that it knows: those released before the pulse and
    one checked image afterwards, whose predecessor has been dumped and
    released too. Every integration is therefore dumped with no discard
    in the model, and the pulse's own images are never read.
    """

    def epoch_model(self, index, run_end, held=None):
        releases, hresets = self.releases, self.hresets
        self.releases, self.hresets = [], []
        try:
            epoch = super().epoch_model(index, run_end, held)
        finally:
            self.releases, self.hresets = releases, hresets
        for integration in epoch.integrations:
            integration.dumped = True
            integration.discards = 0
            integration.image = model.image_words(integration)
        return epoch


def start_case(name):
    case = SweepCase(name)
    case.free = True
    case.sources_all(0, seed=SEED)
    cases.bring_up(case)
    case.write(cases.MAX_FRAMES, 1)
    return case


def take_first(case, end):
    """Read and release the image of epoch 0's first integration."""
    cases.take_words(case, 0, 0, 1, 0, [cases.HEADER_READ])
    case.release(1, end + cases.PROMPT_HANDOVER, latest=end + cases.PROMPT_DONE)
    case.status(ready=False, number=1)


def check_image(case, epoch, integration, end_frame):
    """Read the checked image, whatever its number, and release it."""
    cases.take_words(case, epoch, integration, None, end_frame, CHECK_READS)
    case.drain(case.at(epoch, end_frame + 1))


def run_name(kind, point):
    return f"rst_n_{point:04d}" if kind == "rst_n" else f"hresetn_{point[0]:05d}"


def rst_n_case(position):
    case = start_case(run_name("rst_n", position))
    end = case.at(0, 1)
    start = end - LEAD_EDGES + position
    for frame in range(2):
        case.strobe(case.at(0, frame, 500))
    if start > end + cases.PROMPT_DONE + SETTLE_EDGES:
        take_first(case, end)

    case.core_reset(start, start + RESET_WIDTH)
    case.wait(start + RESET_WIDTH + 12)
    case.poll_status(cases.CORE_RESET, 0, timeout=start + RESET_WIDTH + 200)
    check_image(case, 1, 0, 0)
    return case, start - end


def hresetn_case(fall):
    wait, fall_ps = fall
    case = start_case(run_name("hresetn", fall))
    end = case.at(0, 1)

    # The reset configuration may reach any boundary up to the end of the
    # run, so strobes end every integration whatever MAX_FRAMES it runs with.
    for frame in range(6):
        case.strobe(case.at(0, frame, 500))
    if wait > end + cases.PROMPT_DONE + SETTLE_EDGES:
        take_first(case, end)

    case.wait(wait)
    case.hreset(cycles=1)
    case.status(ready=False, pending=True, number=0)

    # Integration 1 is dumped whatever the pulse did, and the drain
    # releases it in time for integration 2, the checked one.
    case.drain(case.at(0, 3) - DRAIN_MARGIN)
    check_image(case, 0, 2, 2)
    return case, (fall_ps - cases.edge_ps(end)) / 1000


def hresetn_falls():
    """Falling hclk edges over the swept frame, as (wait edge, time)."""
    end = model.frame_edge(1) + cases.RESET_EDGES
    first = cases.edge_ps(end - LEAD_EDGES)
    last = cases.edge_ps(end - LEAD_EDGES + model.FRAME_CYCLES)
    index = -(-(first - cases.HCLK_FIRST_FALL_PS) // cases.HCLK_PERIOD_PS)
    falls = []
    while True:
        fall = cases.HCLK_FIRST_FALL_PS + cases.HCLK_PERIOD_PS * index
        if fall >= last:
            return falls
        falls.append((cases.fall_wait(fall), fall))
        index += 1


# ---------------------------------------------------------------------------
# Bench
# ---------------------------------------------------------------------------

def build_bench(design, folder, cores):
    with open(os.path.join(ROOT, design)) as handle:
        stated = json.load(handle)
    sources = [os.path.join(ROOT, name) for name in stated["files"] + stated["bench"]["files"]]
    missing = [name for name in sources if not os.path.exists(name)]
    if missing:
        raise RuntimeError(f"sources missing: {' '.join(missing)}")
    models = os.path.join(folder, "models.sv")
    with open(models, "w") as handle:
        for name in MACRO_MODELS:
            handle.write(f'`default_nettype wire\n`timescale 1ns/1ps\n`include "{os.path.join(ROOT, name)}"\n')
        handle.write(CLOCK_GATE)
    objects = os.path.join(folder, "obj")
    command = ["verilator", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY", "--Mdir", objects,
               "--cc", "--main", "--exe", "--prefix", "Vbench", "--top-module", stated["bench"]["top"],
               "-o", "bench", "--x-initial", "unique", "--x-assign", "unique",
               "--output-groups", str(cores), "-I" + os.path.join(ROOT, "rtl"), models] + sources
    with open(os.path.join(folder, "build.log"), "w") as log:
        subprocess.run(command, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT, check=True)
        subprocess.run(["make", "-s", "-C", objects, "-f", "Vbench.mk", "-j", str(cores), "OPT_FAST=-O2"],
                       stdout=log, stderr=subprocess.STDOUT, check=True, env=dict(os.environ, MAKEFLAGS=""))
    return os.path.join(objects, "bench"), stated["clocks"][0]["period_ns"]


def write_case(case, folder):
    target = os.path.join(folder, case.name)
    os.makedirs(target, exist_ok=True)
    for name, text in case.files().items():
        with open(os.path.join(target, name), "w") as handle:
            handle.write(text)


ASSERTION = re.compile(r"\[(\d+)\] %Error: (\S+?):(\d+): Assertion failed in ([\w.]+)")


def verdict(output, code):
    """(passed, first line of trouble) of one run."""
    for found in ASSERTION.finditer(output):
        if not found[4].startswith("xcor_tile_tb.finish_run"):
            return False, f"assertion {found[2]}:{found[3]} in {found[4]} at {int(found[1]) / 1000:g} ns"
    failure = re.search(r"^BENCH FAIL.*", output, re.M)
    if failure:
        return False, failure[0]
    if code or "BENCH PASS" not in output:
        stop = re.search(r"%(?:Error|Fatal).*", output)
        return False, stop[0] if stop else f"no verdict, exit code {code}"
    return True, "BENCH PASS"


def sweep_one(job):
    kind, point, bench, period, folder, timeout = job
    try:
        case, offset = rst_n_case(point) if kind == "rst_n" else hresetn_case(point)
        case.build()
    except (AssertionError, ValueError) as problem:
        return kind, run_name(kind, point), None, False, f"not generated: {problem}", 0.0
    write_case(case, os.path.join(folder, "cases"))
    log = os.path.join(folder, "logs", f"{case.name}.log")
    began = time.time()
    try:
        done = subprocess.run([bench, "+verilator+seed+1", f"+cases={os.path.join(folder, 'cases')}",
                               f"+test={case.name}", f"+period_ns={period:g}"], cwd=ROOT, timeout=timeout,
                              stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, errors="replace")
        output, code = done.stdout, done.returncode
    except subprocess.TimeoutExpired as expired:
        output, code = (expired.stdout or b"").decode(errors="replace") + "\ntimed out\n", -1
    seconds = time.time() - began
    with open(log, "w") as handle:
        handle.write(output)
    passed, line = verdict(output, code)
    if passed:
        shutil.rmtree(os.path.join(folder, "cases", case.name), ignore_errors=True)
    return kind, case.name, offset, passed, line, seconds


# ---------------------------------------------------------------------------
# Main
# ---------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Pulse rst_n or hresetn at every cycle of a frame around an "
                                                 "integration end and report assertion failures and image "
                                                 "mismatches.")
    parser.add_argument("--design", default="designs/xcor_tile.json", help="design whose RTL is swept")
    parser.add_argument("--out", default="build/reset_sweep", help="folder for the bench, cases and logs")
    parser.add_argument("--jobs", type=int, default=4, help="runs side by side, and build cores")
    parser.add_argument("--kinds", nargs="+", default=["rst_n", "hresetn"], choices=["rst_n", "hresetn"])
    parser.add_argument("--step", type=int, default=1, help="take every step-th position only")
    parser.add_argument("--timeout", type=float, default=120.0, help="seconds per run")
    arguments = parser.parse_args()

    folder = os.path.abspath(os.path.join(ROOT, arguments.out))
    shutil.rmtree(folder, ignore_errors=True)
    for name in ("cases", "logs"):
        os.makedirs(os.path.join(folder, name))
    began = time.time()
    bench, period = build_bench(arguments.design, folder, arguments.jobs)
    print(f"bench built in {time.time() - began:.0f} s, clk period {period:g} ns", flush=True)

    points = {"rst_n": list(range(model.FRAME_CYCLES)), "hresetn": hresetn_falls()}
    jobs = [(kind, point, bench, period, folder, arguments.timeout)
            for kind in arguments.kinds for point in points[kind][::arguments.step]]
    results = []
    with concurrent.futures.ProcessPoolExecutor(max_workers=arguments.jobs) as pool:
        for result in pool.map(sweep_one, jobs, chunksize=4):
            results.append(result)
            if not result[3]:
                print(f"FAIL {result[1]}: {result[4]}", flush=True)

    # Report
    lines = [f"{'run':16s} {'pulse':>10s}  verdict"]
    for kind, name, offset, passed, line, seconds in results:
        unit = "edges" if kind == "rst_n" else "ns"
        where = "--" if offset is None else f"{offset:+g} {unit}"
        lines.append(f"{name:16s} {where:>10s}  {line}")
    failed = [result for result in results if not result[3]]
    summary = []
    for kind in arguments.kinds:
        mine = [result for result in results if result[0] == kind]
        bad = [result for result in mine if not result[3]]
        summary.append(f"{kind}: {len(mine) - len(bad)} of {len(mine)} positions pass")
    with open(os.path.join(folder, "report.txt"), "w") as handle:
        handle.write("\n".join(summary + [""] + lines) + "\n")
    print("\n".join(summary))
    report = os.path.join(folder, "report.txt")
    shown = os.path.relpath(report, ROOT) if report.startswith(ROOT + os.sep) else report
    print(f"pulse positions count from the first word after integration 0's end; "
          f"report in {shown}, {time.time() - began:.0f} s in all")
    if failed:
        print(f"FAIL {len(failed)} of {len(results)} runs")
        return 1
    print(f"PASS {len(results)} runs")
    return 0


if __name__ == "__main__":
    sys.exit(main())
