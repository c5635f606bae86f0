#!/usr/bin/env python3
# ============================================================================
# check_targets.py
# Clock tree and utilization figures of the layout reports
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
    summary = read(folder, "final_summary.rpt")
    skew = find(rf"^Clock {clock}\n(?:(?!^Clock ).)*?^\s*(-?[\d.]+) setup skew", summary,
                f"{clock} setup skew in final_summary.rpt")

    # Latency of the tree as built, before routing and extraction
    tree = read(folder, "cts_tree.rpt")
    latency = find(rf"^Clock {clock}\nrise -> rise\n(?:(?!^Clock ).)*?^\s*([\d.]+)\s+([\d.]+) latency\n\s*([\d.]+) skew",
                   tree, f"{clock} rise latency in cts_tree.rpt")

    return [
        (f"{clock} setup skew, routed", float(skew[1]), "ns", "final_summary.rpt"),
        (f"{clock} insertion delay, shortest", float(latency[1]), "ns", "cts_tree.rpt"),
        (f"{clock} insertion delay, longest", float(latency[2]), "ns", "cts_tree.rpt"),
        (f"{clock} latency spread", float(latency[3]), "ns", "cts_tree.rpt"),
    ]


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
