#!/usr/bin/env python3
# ============================================================================
# check_targets.py
# Clock tree and utilization figures of the final layout
# ============================================================================

import argparse
import os
import re
import sys


class MissingSection(Exception):
    pass


def read(folder, name):
    path = os.path.join(folder, name)
    try:
        return open(path).read()
    except OSError as error:
        raise MissingSection(f"cannot read {path}: {error.strerror}")


def find(pattern, text, what):
    match = re.search(pattern, text, re.MULTILINE | re.DOTALL)
    if not match:
        raise MissingSection(f"no {what}")
    return match


# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------

def clock_figures(folder, clock):
    figures = []
    for corner in ("slow", "fast"):
        name = f"final_clock_tree_{corner}.rpt"
        text = read(folder, name)
        rows = {}
        for kind in ("register", "gate", "sram"):
            row = re.search(rf"^{clock}\s+{kind}\s+(\d+)\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)$", text, re.MULTILINE)
            if row:
                rows[kind] = row
        if "register" not in rows:
            raise MissingSection(f"no {clock} register row in {name}")
        registers = rows["register"]
        figures += [
            (f"{clock} insertion delay, {corner}, least", float(registers[2]), "ns", name),
            (f"{clock} insertion delay, {corner}, most", float(registers[3]), "ns", name),
            (f"{clock} latency spread of registers, {corner}", float(registers[4]), "ns", name),
        ]
        if "sram" in rows:
            lead = float(registers[2]) - float(rows["sram"][3])
            figures.append((f"{clock} SRAM clock lead, {corner}", lead, "ns", name))
    return figures


def utilization_figures(folder):
    summary = read(folder, "final_summary.rpt")
    area = find(r"^Design area ([\d.]+) um\^2 ([\d.]+)% utilization", summary, "design area in final_summary.rpt")

    outline = read(folder, "outline.rpt")
    cells = find(r"^utilization less SRAMs\s+([\d.]+) %", outline, "utilization in outline.rpt")

    return [
        ("design area, routed", float(area[1]), "um2", "final_summary.rpt"),
        ("core utilization with SRAMs, routed", float(area[2]), "%", "final_summary.rpt"),
        ("cell utilization less SRAMs, floorplan", float(cells[1]), "%", "outline.rpt"),
    ]


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--reports", default="build/darling_oxi/reports")
    args = parser.parse_args()

    try:
        figures = clock_figures(args.reports, "core_clk") + utilization_figures(args.reports)
    except MissingSection as error:
        print(f"check targets: {error}", file=sys.stderr)
        return 1

    print(f"{'figure':<42} {'value':>12}  {'unit':<4}  source")
    for name, value, unit, source in figures:
        print(f"{name:<42} {value:>12.2f}  {unit:<4}  {source}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
