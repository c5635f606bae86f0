#!/usr/bin/env python3
# ============================================================================
# buffer_census.py
# Buffers of a layout by origin, size and area
# ============================================================================

import argparse
import os
import re
import sys

BUFFER = re.compile(r"^sg13g2_(buf|inv|dlygate)\w*$")
ORIGIN = re.compile(r"^([A-Za-z_]+?)_?\d")


def cell_areas(lef_paths):
    areas = {}
    for path in lef_paths:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "SIZE" and macro:
                    areas[macro] = float(words[1]) * float(words[3])
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return areas


def components(def_path):
    with open(def_path) as layout:
        inside = False
        for line in layout:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                return
            elif inside and line.lstrip().startswith("- "):
                words = line.split()
                yield words[1], words[2]


def origin(name):
    match = ORIGIN.match(name)
    if match and match.group(1) != "_":
        return match.group(1)
    if name.startswith("clk"):
        return "clock"
    return "netlist"


def census(def_path, areas):
    cells = 0
    cell_area = 0.0
    groups = {}
    for name, master in components(def_path):
        if master.startswith(("sg13g2_fill", "sg13g2_decap")) or master not in areas:
            continue
        cells += 1
        cell_area += areas[master]
        if not BUFFER.match(master):
            continue
        group = groups.setdefault(origin(name), {})
        count, area = group.get(master, (0, 0.0))
        group[master] = (count + 1, area + areas[master])
    return cells, cell_area, groups


def main():
    parser = argparse.ArgumentParser(description="Count the buffers of layouts by origin and size")
    parser.add_argument("defs", nargs="+", help="DEF files, each as LABEL=PATH or PATH")
    parser.add_argument("--lef", action="append", required=True, help="cell LEF, for the cells' areas")
    parser.add_argument("--report", help="write the table here as well")
    args = parser.parse_args()

    areas = cell_areas(args.lef)
    layouts = []
    for entry in args.defs:
        label, _, path = entry.rpartition("=")
        if not os.path.exists(path):
            sys.exit(f"buffer_census: {path} does not exist")
        layouts.append((label or path, census(path, areas)))

    lines = []
    labels = [label for label, _ in layouts]
    width = max(14, *(len(label) for label in labels))
    row = "%-30s" + (" %" + str(width) + "s") * len(layouts)
    lines.append(row % ("", *labels))
    lines.append(row % ("cells (no fill)", *(f"{cells:,}" for _, (cells, _, _) in layouts)))
    lines.append(row % ("cell area um2", *(f"{area:,.0f}" for _, (_, area, _) in layouts)))

    origins = sorted({name for _, (_, _, groups) in layouts for name in groups},
                     key=lambda name: -sum(sum(c for c, _ in groups.get(name, {}).values())
                                           for _, (_, _, groups) in layouts))
    for name in origins:
        totals = []
        for _, (_, _, groups) in layouts:
            group = groups.get(name, {})
            totals.append(f"{sum(c for c, _ in group.values()):,} / {sum(a for _, a in group.values()):,.0f}")
        lines.append(row % (f"{name} (cells / um2)", *totals))
        masters = sorted({m for _, (_, _, groups) in layouts for m in groups.get(name, {})})
        if name == "rebuffer":
            for master in masters:
                counts = [f"{groups.get(name, {}).get(master, (0, 0))[0]:,}" for _, (_, _, groups) in layouts]
                lines.append(row % (f"  {master}", *counts))

    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    if args.report:
        with open(args.report, "w") as out:
            out.write(text)


if __name__ == "__main__":
    main()
