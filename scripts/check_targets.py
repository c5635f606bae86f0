#!/usr/bin/env python3
# ============================================================================
# check_targets.py
# Clock tree and outline figures against their bars
# ============================================================================

import argparse
import glob
import os
import re
import sys

CONSTRAINTS = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "constraints")

# The die is sized for 56% and rounded to whole micrometres, which moves the
# figure by 0.04 points, and the core is then cut to whole rows and sites,
# which adds up to 0.42 points, so the bar is 55.9 to 56.5% at one decimal.
UTILIZATION_BAR = (55.9, 56.5)

# 3:2 within 0.5%, as the locked outline goal of the sign-off limits
ASPECT_BAR      = (1.5 * 0.995, 1.5 * 1.005)

# The compact outline is fixed rather than sized from the netlist, so its
# utilization bar brackets the plan's 68.3% with release 1.1's cells. The
# die area is held to the compact limits' ceiling.
COMPACT_UTILIZATION_BAR = (68.0, 68.6)
COMPACT_DIE_AREA_BAR    = (None, 6.3e6)

# Outline bars by FLOW_VARIANT, the release layout having none
OUTLINE_BARS = {
    "":        {"utilization": UTILIZATION_BAR, "aspect": ASPECT_BAR, "die area": None},
    "compact": {"utilization": COMPACT_UTILIZATION_BAR, "aspect": ASPECT_BAR, "die area": COMPACT_DIE_AREA_BAR},
    # The 125 MHz grade takes the compact outline with the same RTL
    "grade_125": {"utilization": COMPACT_UTILIZATION_BAR, "aspect": ASPECT_BAR, "die area": COMPACT_DIE_AREA_BAR},
    # Revision 1.6 keeps release 1.2's outline and adds the memory test's
    # cells, so its utilization is reported and not held to the compact
    # plan's bar
    "mbist": {"utilization": None, "aspect": ASPECT_BAR, "die area": COMPACT_DIE_AREA_BAR},
    # Revision 1.7 and release 1.6.1 are new layouts of 1.6's outline
    "power": {"utilization": None, "aspect": ASPECT_BAR, "die area": COMPACT_DIE_AREA_BAR},
    "repair": {"utilization": None, "aspect": ASPECT_BAR, "die area": COMPACT_DIE_AREA_BAR},
}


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
# Figures: name, value, unit, bar, source
# ----------------------------------------------------------------------------

def clock_rows(text, name):
    lines = text.splitlines()
    if len(lines) < 3 or not lines[0].startswith("clock tree latency") or lines[1].split()[:2] != ["clock", "sinks"]:
        raise MissingSection(f"no clock tree table in {name}")
    rows = {}
    for line in lines[2:]:
        row = re.fullmatch(r"(\w+)\s+(register|gate|sram)\s+(\d+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s*", line)
        if not row:
            raise MissingSection(f"unparsed line in {name}: {line!r}")
        rows[row[1], row[2]] = [float(value) for value in row.groups()[3:]]
    return rows


def clock_figures(folder, clock):
    figures = []
    for corner in ("slow", "fast"):
        name = f"final_clock_tree_{corner}.rpt"
        rows = clock_rows(read(folder, name), name)
        if (clock, "register") not in rows:
            raise MissingSection(f"no {clock} register row in {name}")
        least, most, spread = rows[clock, "register"]
        figures += [
            (f"{clock} insertion delay, {corner}, least", least, "ns", None, name),
            (f"{clock} insertion delay, {corner}, most", most, "ns", None, name),
            (f"{clock} latency spread of registers, {corner}", spread, "ns", None, name),
        ]
        if (clock, "sram") in rows:
            lead = least - rows[clock, "sram"][1]
            figures.append((f"{clock} SRAM clock lead, {corner}", lead, "ns", None, name))
    return figures


def outline_figures(folder, bars):
    summary = read(folder, "final_summary.rpt")
    area = find(r"^Design area ([\d.]+) um\^2 ([\d.]+)% utilization", summary, "design area in final_summary.rpt")

    outline = read(folder, "outline.rpt")
    cells = find(r"^utilization less SRAMs\s+([\d.]+) %", outline, "utilization in outline.rpt")
    die = find(r"^die\s+([\d.]+) x ([\d.]+) um", outline, "die in outline.rpt")

    figures = [
        ("design area, routed", float(area[1]), "um2", None, "final_summary.rpt"),
        ("core utilization with SRAMs, routed", float(area[2]), "%", None, "final_summary.rpt"),
        ("cell utilization less SRAMs, floorplan", float(cells[1]), "%", bars["utilization"], "outline.rpt"),
        ("die width to height", float(die[1]) / float(die[2]), "", bars["aspect"], "outline.rpt"),
    ]
    if bars["die area"]:
        figures.append(("die area", float(die[1]) * float(die[2]), "um2", bars["die area"], "outline.rpt"))
    return figures


# The clock-tree slew is held only where the constraints limit it, and they
# set no clock-path transition, so no slew figure is read.
def slew_limits(folder):
    files = glob.glob(os.path.join(folder, "*.sdc"))
    if not files:
        raise MissingSection(f"no constraints in {folder}")
    return [path for path in files if re.search(r"^\s*set_max_transition\b(?!.*-data_path)", open(path).read(), re.MULTILINE)]


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--reports", default="build/darling_oxi/reports")
    parser.add_argument("--constraints", default=CONSTRAINTS)
    parser.add_argument("--variant", default=os.environ.get("FLOW_VARIANT", ""),
                        help="derivative layout, a folder under flow/ (default: FLOW_VARIANT)")
    args = parser.parse_args()

    if args.variant not in OUTLINE_BARS:
        print(f"check targets: no outline bars for the variant {args.variant}", file=sys.stderr)
        return 1

    try:
        figures = clock_figures(args.reports, "core_clk") + outline_figures(args.reports, OUTLINE_BARS[args.variant])
        limited = slew_limits(args.constraints)
    except MissingSection as error:
        print(f"check targets: {error}", file=sys.stderr)
        return 1

    missed = []
    print(f"{'figure':<42} {'value':>12}  {'unit':<4}  {'bar':<16}  {'result':<6}  source")
    for name, value, unit, bar, source in figures:
        if bar is None:
            text, result = "none", "-"
        elif bar[0] is None:
            text = f"at most {bar[1]:.0f}"
            result = "pass" if value <= bar[1] else "FAIL"
        else:
            text = f"{bar[0]:g} to {bar[1]:g}"
            result = "pass" if bar[0] <= value <= bar[1] else "FAIL"
        if result == "FAIL":
            missed.append(name)
        print(f"{name:<42} {value:>12.3f}  {unit:<4}  {text:<16}  {result:<6}  {source}")
    print(f"{'clock-tree slew':<42} {'not read':>12}  {'ns':<4}  {'none':<16}  {'-':<6}  no clock-path transition limit in the constraints")

    if limited:
        print(f"check targets: clock-path slew is limited in {', '.join(limited)}, and no slew figure is read", file=sys.stderr)
        return 1
    if missed:
        print(f"check targets: off the bar: {', '.join(missed)}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
