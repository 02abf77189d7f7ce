# ------------------------------------------------------------------
# cell_models.py    Kit cell models and threshold wrappers for Icarus
# ------------------------------------------------------------------

import glob
import os
import re
import shutil
import subprocess

FLOW_HOME    = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
MODEL_DIR    = os.path.join(FLOW_HOME, "platforms", "asap7", "verilog", "stdcell")
MACRO_MODELS = ["sim/fakeram7_128x64.sv", "sim/fakeregfile_128x64.sv"]
CELL         = re.compile(r"^(\w+)_ASAP7_75t_(L|R|SL)$")
PHYSICAL     = re.compile(r"^(TAPCELL|FILLER|DECAP)")
SEQUENTIAL   = re.compile(r"^(DFF|SDF)")

# Flop outputs get 20 ps in the wrappers. The kit models have no
# delays, and a flop behind a clock gate or clock buffer would
# otherwise sample its neighbour's new value in the same time step.
CLOCK_TO_OUTPUT_NS = 0.02


def model_files():
    files = sorted(glob.glob(os.path.join(MODEL_DIR, "asap7sc7p5t_*_RVT_TT_*.v")))
    if len(files) < 5:
        raise RuntimeError(f"the kit's cell models are not all in {MODEL_DIR}")
    return files


def kit_modules():
    """Port lists and directions of the typical RVT cell models."""
    modules = {}
    for path in model_files():
        with open(path) as text:
            source = text.read()
        for found in re.finditer(r"^module\s+(\w+)\s*\(([^)]*)\);(.*?)^endmodule", source, re.M | re.S):
            name, ports, body = found.groups()
            directions = {}
            for declared in re.finditer(r"^\s*(input|output)\s+([^;]+);", body, re.M):
                for port in declared.group(2).split(","):
                    directions[port.strip()] = declared.group(1)
            modules[name] = [(port.strip(), directions.get(port.strip(), "input")) for port in ports.split(",")]
    return modules


def used_cells(netlists):
    used = set()
    pattern = re.compile(r"^\s*(\w+_ASAP7_75t_(?:L|R|SL))\s", re.M)
    for path in netlists:
        with open(path) as text:
            used.update(pattern.findall(text.read()))
    return used


def simulation_sources(netlists, work):
    """The kit's model files and the wrappers for the netlists. An RVT
    flop that the netlists use (the tile's post-route hold repair
    swaps flops to RVT) is renamed <cell>_kit in a copy of its model
    file in work, so that its wrapper can take the cell's own name and
    give it the same clock-to-output delay as every other flop."""
    rvt_flops = set()
    for cell in used_cells(netlists):
        base, threshold = CELL.match(cell).groups()
        if threshold == "R" and SEQUENTIAL.match(base):
            rvt_flops.add(cell)
    files = []
    for path in model_files():
        with open(path) as text:
            source = text.read()
        hits = [cell for cell in sorted(rvt_flops) if re.search(rf"^module\s+{cell}\s*\(", source, re.M)]
        if not hits:
            files.append(path)
            continue
        for cell in hits:
            source = re.sub(rf"^(module\s+){cell}(\s*\()", rf"\g<1>{cell}_kit\g<2>", source, flags=re.M)
        copy = os.path.join(work, os.path.basename(path))
        with open(copy, "w") as text:
            text.write(source)
        files.append(copy)
    return files + [write_wrappers(netlists, os.path.join(work, "cell_wrappers.v"), renamed=rvt_flops)]


def write_wrappers(netlists, path, renamed=()):
    """Modules for the low and super-low threshold cells that the
    netlists use, each around the RVT model of the same cell, and
    empty ones for cells that have no model. An RVT flop named in
    renamed is wrapped around its renamed model <cell>_kit."""
    modules = kit_modules()
    lines = ["`timescale 1ns/10ps", ""]
    missing = []
    for cell in sorted(used_cells(netlists)):
        base, threshold = CELL.match(cell).groups()
        model = f"{base}_ASAP7_75t_R"
        if PHYSICAL.match(base):
            if cell not in modules:
                lines.append(f"module {cell}; endmodule")
            continue
        if model not in modules:
            missing.append(cell)
            continue
        sequential = SEQUENTIAL.match(base)
        if threshold == "R" and not sequential:
            continue
        if threshold == "R" and cell not in renamed:
            # An RVT flop bound to the kit model itself would have no
            # clock-to-output delay.
            missing.append(f"{cell} (RVT flop, no delayed wrapper)")
            continue
        ports = modules[model]
        if model in renamed:
            model = f"{model}_kit"
        lines.append(f"module {cell} ({', '.join(port for port, _ in ports)});")
        for port, direction in ports:
            lines.append(f"  {direction} {port};")
        connections = []
        for port, direction in ports:
            if sequential and direction == "output":
                lines.append(f"  wire {port}_model;")
                lines.append(f"  assign #{CLOCK_TO_OUTPUT_NS} {port} = {port}_model;")
                connections.append(f".{port}({port}_model)")
            else:
                connections.append(f".{port}({port})")
        lines.append(f"  {model} kit_cell ({', '.join(connections)});")
        lines.append("endmodule")
        lines.append("")
    if missing:
        raise RuntimeError(f"no usable model for {', '.join(missing)}")
    with open(path, "w") as text:
        text.write("\n".join(lines) + "\n")
    return path


def compile_and_run(sources, work, top, timeout, plusargs=()):
    """Icarus build and run; returns the simulator's output. A failed
    build, a failed run or a time-out raises."""
    for tool in ("iverilog", "vvp"):
        if shutil.which(tool) is None:
            raise RuntimeError(f"{tool} is not installed")
    image = os.path.abspath(os.path.join(work, f"{top}.vvp"))
    build = subprocess.run(["iverilog", "-g2012", "-o", image, "-s", top] + list(sources),
                           capture_output=True, text=True, timeout=timeout)
    errors = [line for line in build.stderr.splitlines() if "error" in line.lower()]
    if build.returncode != 0 or errors:
        raise RuntimeError("iverilog failed:\n" + "\n".join((errors or build.stderr.splitlines())[:20]))
    result = subprocess.run(["vvp", "-n", image] + list(plusargs), capture_output=True, text=True,
                            timeout=timeout, cwd=work)
    if result.returncode != 0:
        raise RuntimeError(f"vvp exited with {result.returncode}:\n{result.stdout[-2000:]}{result.stderr[-2000:]}")
    return result.stdout
