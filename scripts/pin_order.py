# ------------------------------------------------------------------
# pin_order.py    ADC and fabric pin order of the tile and partition
# ------------------------------------------------------------------

import argparse
import csv
import os
import re

import netlist_db as ndb
from check_report import Report, run

RESULTS = "build/xcor_{0}/results/asap7/xcor_{0}/base"

# Netlist that declares the ports of each stage's database
STAGES = {"3_place": "1_2_yosys.v", "6_final": "6_final.v"}


def group_of(name):
    if re.match(r"^adc\d?_data\[", name):
        return "adc"
    if name.startswith("ahb_") or name in ("hclk", "hresetn", "irq"):
        return "fabric"
    return "core"


def netlist_ports(netlist, top):
    """Port bits that the synthesized netlist declares for its top."""
    if not os.path.isfile(netlist):
        raise ndb.CheckError(f"missing file {netlist}")
    ports = []
    inside = False
    with open(netlist) as text:
        for line in text:
            if re.match(r"^module\s+\\?%s\s*\(" % top, line):
                inside = True
            elif inside and line.startswith("endmodule"):
                break
            elif inside:
                found = re.match(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", line)
                if found:
                    _, msb, lsb, name = found.groups()
                    if msb is None:
                        ports.append(name)
                    else:
                        low, high = sorted((int(msb), int(lsb)))
                        ports += [f"{name}[{bit}]" for bit in range(low, high + 1)]
    if not ports:
        raise ndb.CheckError(f"{netlist} declares no ports for {top}")
    return ports


def pin_rows(block):
    die = block.getDieArea()
    rows = []
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        boxes = [box for bpin in bterm.getBPins() for box in bpin.getBoxes()]
        if not boxes:
            continue
        box = boxes[0]
        x = ndb.microns(block, (box.xMin() + box.xMax()) / 2)
        y = ndb.microns(block, (box.yMin() + box.yMax()) / 2)
        distance = {"north": die.yMax() - box.yMax(), "south": box.yMin() - die.yMin(),
                    "east": die.xMax() - box.xMax(), "west": box.xMin() - die.xMin()}
        edge = min(distance, key=distance.get)
        rows.append({"group": group_of(bterm.getName()), "name": bterm.getName(), "edge": edge,
                     "x_um": f"{x:.3f}", "y_um": f"{y:.3f}", "layer": box.getTechLayer().getName()})
    along = {"north": "x_um", "south": "x_um", "east": "y_um", "west": "y_um"}
    edges = ["north", "east", "south", "west"]
    rows.sort(key=lambda row: (row["group"], edges.index(row["edge"]), float(row[along[row["edge"]]])))
    return rows


def write_level(report, level, results, stage, out):
    path = f"{results}/{stage}.odb"
    top = f"xcor_{level}"
    print(f"{top}  {path} ({ndb.file_stamp(path)})")
    block = ndb.load_block(path)
    rows = pin_rows(block)
    placed = {row["name"] for row in rows}
    missing = [name for name in netlist_ports(f"{results}/{STAGES[stage]}", top) if name not in placed]
    target = os.path.join(out, f"{top}_pins.csv")
    with open(target, "w", newline="") as text:
        writer = csv.DictWriter(text, fieldnames=["group", "name", "edge", "x_um", "y_um", "layer"])
        writer.writeheader()
        writer.writerows(rows)
    groups = {group: sum(1 for row in rows if row["group"] == group) for group in ("adc", "fabric", "core")}
    report.item(top, not missing,
                f"{len(rows)} pins to {target}: {groups['adc']} adc, {groups['fabric']} fabric, "
                f"{groups['core']} core" + (f"; {len(missing)} ports without a placed pin" if missing else ""),
                [f"missing {name}" for name in missing[:8]])


def main():
    parser = argparse.ArgumentParser(prog="pin_order")
    parser.add_argument("--level", choices=("part", "tile", "both"), default="both")
    parser.add_argument("--out", default="build/handoff")
    parser.add_argument("--part-results", default=RESULTS.format("part"))
    parser.add_argument("--tile-results", default=RESULTS.format("tile"))
    parser.add_argument("--stage", choices=sorted(STAGES), default="3_place")
    args = parser.parse_args()
    results = {"part": args.part_results, "tile": args.tile_results}

    os.makedirs(args.out, exist_ok=True)
    report = Report("pin_order", {"both": "xcor_part xcor_tile"}.get(args.level, f"xcor_{args.level}"))
    for level in ("part", "tile"):
        if args.level in (level, "both"):
            write_level(report, level, results[level], args.stage, args.out)
    return report.finish()


if __name__ == "__main__":
    run("pin_order", main)
