#!/usr/bin/env python3
# ============================================================================
# check_clock_groups.py
# Clock insertion delay by group, offsets between groups, clock-tree and
# sink slew, and each SRAM's lead over its read-data flops, against their
# targets
# ============================================================================
#
# Reads the tables that flow/clock_groups.tcl writes for each mode and
# corner, and the targets table, whose format its header gives. Any table
# that is missing, empty or has a line that does not parse fails the check,
# as does a target group without a sink, a sink group without a target at a
# corner with insertion targets, an offset group without a sink and an SRAM
# without a read-data flop.

import argparse
import os
import sys

SINK_HEADER = ["clock", "group", "pin", "early_ns", "late_ns"]
SLEW_HEADER = ["clock", "role", "cell", "pin", "slew_ns"]
SLEW_ROLES = {"buffer", "inverter", "gate", "sink"}
LEAD_HEADER = ["clock", "sram", "master", "sram_late_ns", "flops", "flop_early_ns", "lead_ns"]

# The lead column is the difference of the two arrivals, each rounded to
# 0.1 ps
LEAD_ROUNDING = 2e-4

# Failures shown on the terminal; the report lists them all
SHOWN_FAILURES = 40


class Unreadable(Exception):
    pass


def number(text):
    value = float(text)
    if value != value or abs(value) == float("inf"):
        raise ValueError(text)
    return value


# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

class Targets:
    def __init__(self):
        self.windows = {}   # (clock, group, corner): (lowest, highest, spread)
        self.slews = {}     # corner: limit of every clock-tree pin
        self.sink_slews = {}  # corner: limit of every sink clock pin
        self.leads = {}     # corner: least lead of every SRAM
        self.offsets = {}   # (clock, late group, early group, corner): least offset


def read_targets(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise Unreadable(f"cannot read {path}: {error.strerror}")
    targets = Targets()
    for index, line in enumerate(lines, 1):
        if not line.strip() or line.lstrip().startswith("#"):
            continue
        fields = line.split("\t")
        try:
            if fields[0] == "insertion" and len(fields) == 7:
                clock, group, corner = fields[1:4]
                lowest, highest, spread = (number(text) for text in fields[4:])
                if not (clock and group and corner) or lowest > highest or spread < 0 \
                        or (clock, group, corner) in targets.windows:
                    raise ValueError(line)
                targets.windows[clock, group, corner] = (lowest, highest, spread)
            elif fields[0] in ("slew", "sinkslew") and len(fields) == 3:
                limits = targets.slews if fields[0] == "slew" else targets.sink_slews
                corner, limit = fields[1], number(fields[2])
                if not corner or limit <= 0 or corner in limits:
                    raise ValueError(line)
                limits[corner] = limit
            elif fields[0] == "lead" and len(fields) == 3:
                corner, least = fields[1], number(fields[2])
                if not corner or corner in targets.leads:
                    raise ValueError(line)
                targets.leads[corner] = least
            elif fields[0] == "offset" and len(fields) == 6:
                key = tuple(fields[1:5])
                least = number(fields[5])
                if not all(key) or key[1] == key[2] or key in targets.offsets:
                    raise ValueError(line)
                targets.offsets[key] = least
            else:
                raise ValueError(line)
        except ValueError:
            raise Unreadable(f"unparsed line {index} of {path}: {line!r}")
    if not targets.windows or not targets.slews:
        raise Unreadable(f"no insertion or no slew target in {path}")
    return targets


# ----------------------------------------------------------------------------
# Tables of one mode and corner
# ----------------------------------------------------------------------------

def read_table(path, header):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise Unreadable(f"cannot read {path}: {error.strerror}")
    if not lines or lines[0].split("\t") != header:
        raise Unreadable(f"no header line in {path}")
    if len(lines) < 2:
        raise Unreadable(f"no rows in {path}")
    rows = []
    for index, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(header) or not all(fields):
            raise Unreadable(f"unparsed line {index} of {path}: {line!r}")
        rows.append((index, fields))
    return rows


def read_sinks(path):
    """{(clock, pin): (group, early, late)}"""
    sinks = {}
    for index, (clock, group, pin, early, late) in read_table(path, SINK_HEADER):
        try:
            figures = (number(early), number(late))
        except ValueError:
            raise Unreadable(f"unparsed line {index} of {path}: arrival {early} {late}")
        if (clock, pin) in sinks:
            raise Unreadable(f"line {index} of {path} repeats {clock} {pin}")
        sinks[clock, pin] = (group, *figures)
    return sinks


def read_leads(path):
    """{(clock, sram): (master, sram late, flops, flop early, lead)}"""
    leads = {}
    for index, (clock, sram, master, late, flops, early, lead) in read_table(path, LEAD_HEADER):
        try:
            figures = (number(late), int(flops), number(early), number(lead))
        except ValueError:
            raise Unreadable(f"unparsed line {index} of {path}: {late} {flops} {early} {lead}")
        if figures[1] < 1:
            raise Unreadable(f"line {index} of {path}: SRAM {sram} has no read-data flop")
        if abs(figures[3] - (figures[2] - figures[0])) > LEAD_ROUNDING:
            raise Unreadable(f"line {index} of {path}: lead {lead} is not {early} less {late}")
        if (clock, sram) in leads:
            raise Unreadable(f"line {index} of {path} repeats {clock} {sram}")
        leads[clock, sram] = (master, *figures)
    return leads


def read_slews(path):
    """{(clock, pin): (role, cell, slew)}"""
    slews = {}
    for index, (clock, role, cell, pin, slew) in read_table(path, SLEW_HEADER):
        try:
            value = number(slew)
        except ValueError:
            raise Unreadable(f"unparsed line {index} of {path}: slew {slew}")
        if role not in SLEW_ROLES:
            raise Unreadable(f"unparsed line {index} of {path}: role {role}")
        if (clock, pin) in slews:
            raise Unreadable(f"line {index} of {path} repeats {clock} {pin}")
        slews[clock, pin] = (role, cell, value)
    return slews


# ----------------------------------------------------------------------------
# Checks of one mode and corner
# ----------------------------------------------------------------------------

def check(mode, corner, sinks, slews, leads, targets, lines, failures):
    """Appends a line a group to lines and returns the corner's summary lines"""
    where = f"{mode} {corner}"
    windows = targets.windows
    summary = []

    groups = {}
    for (clock, pin), (group, early, late) in sinks.items():
        groups.setdefault((clock, group), []).append((pin, early, late))

    # Targets and groups must name each other, at each corner that has
    # insertion targets; at a corner without any the groups are only shown
    held = any(target_corner == corner for _, _, target_corner in windows)
    for clock, group, target_corner in sorted(windows):
        if target_corner == corner and (clock, group) not in groups:
            failures.append(f"{where}: {clock} group {group} has a target and no sink")
    for clock, group in sorted(groups):
        if held and (clock, group, corner) not in windows:
            failures.append(f"{where}: {clock} group {group} has {len(groups[clock, group])} sinks and no target")

    for (clock, group), members in sorted(groups.items()):
        low = min(early for _, early, _ in members)
        high = max(late for _, _, late in members)
        spread = high - low
        window = windows.get((clock, group, corner))
        if window is None:
            target, result = ("none", "FAIL") if held else ("not held at this corner", "-")
            lines.append(f"{clock:<9} {group:<10} {mode:<6} {corner:<6} {len(members):>6} {low:>7.3f} {high:>7.3f} "
                         f"{spread:>7.3f}  {target:<24} {result}")
            continue
        lowest, highest, limit = window
        passed = True
        for pin, early, late in sorted(members):
            for name, value in (("early", early), ("late", late)):
                if not lowest <= value <= highest:
                    passed = False
                    failures.append(f"{where}: {clock} {pin} {name} arrival {value:.4f} ns outside "
                                    f"{group}'s window {lowest:.3f} to {highest:.3f} ns")
        if spread > limit:
            passed = False
            failures.append(f"{where}: {clock} group {group} spread {spread:.4f} ns over {limit:.3f} ns "
                            f"({low:.4f} to {high:.4f} ns)")
        target = f"{lowest:.3f}-{highest:.3f}, {limit:.3f}"
        lines.append(f"{clock:<9} {group:<10} {mode:<6} {corner:<6} {len(members):>6} {low:>7.3f} {high:>7.3f} "
                     f"{spread:>7.3f}  {target:<24} {'pass' if passed else 'FAIL'}")

    # Offsets between the mean late arrivals of two groups
    for (clock, late_group, early_group, target_corner), least in sorted(targets.offsets.items()):
        if target_corner != corner:
            continue
        name = f"offset {clock} {late_group} - {early_group} {where}"
        missing = [group for group in (late_group, early_group) if (clock, group) not in groups]
        for group in missing:
            failures.append(f"{where}: {clock} group {group} of an offset target has no sink; "
                            f"clock_groups in the variant's settings names no such group, or it takes no sink")
        if missing:
            summary.append(f"{name}: no sink in {' and '.join(missing)}, least {least:.3f} ns, FAIL")
            continue
        late_mean, early_mean = (sum(late for _, _, late in groups[clock, group]) / len(groups[clock, group])
                                 for group in (late_group, early_group))
        offset = late_mean - early_mean
        if offset < least:
            failures.append(f"{where}: {clock} mean late arrival of {late_group} {late_mean:.4f} ns less that of "
                            f"{early_group} {early_mean:.4f} ns is {offset:.4f} ns, under {least:.3f} ns")
        summary.append(f"{name}: {offset:.3f} ns ({late_mean:.3f} less {early_mean:.3f}), least {least:.3f} ns, "
                       f"{'pass' if offset >= least else 'FAIL'}")

    # The slew table covers every sink
    for clock, pin in sorted(set(sinks) - set(slews)):
        failures.append(f"{where}: {clock} sink {pin} has no clock-tree slew row")

    limit = targets.slews.get(corner)
    if limit is None:
        failures.append(f"{where}: no slew target at {corner}")
    else:
        for (clock, pin), (role, cell, slew) in sorted(slews.items()):
            if slew > limit:
                failures.append(f"{where}: {clock} {role} pin {pin} ({cell}) slew {slew:.4f} ns over {limit:.3f} ns")
    (clock, pin), (role, cell, slew) = max(slews.items(), key=lambda item: item[1][2])
    state = "no limit" if limit is None else f"limit {limit:.3f} ns, {'pass' if slew <= limit else 'FAIL'}"
    summary.append(f"worst slew {where}: {slew:.3f} ns at {pin} ({clock}, {role}, {cell}), {state}")

    # Register and SRAM clock pins on their own
    sink_slews = {key: value for key, value in slews.items() if value[0] == "sink"}
    limit = targets.sink_slews.get(corner)
    if not sink_slews:
        failures.append(f"{where}: no sink clock pin in the slew table")
    else:
        if limit is not None:
            for (clock, pin), (role, cell, slew) in sorted(sink_slews.items()):
                if slew > limit:
                    failures.append(f"{where}: {clock} sink clock pin {pin} ({cell}) slew {slew:.4f} ns "
                                    f"over {limit:.3f} ns")
        (clock, pin), (role, cell, slew) = max(sink_slews.items(), key=lambda item: item[1][2])
        over = sum(1 for _, _, value in sink_slews.values() if limit is not None and value > limit)
        state = "no limit" if limit is None else \
            f"limit {limit:.3f} ns, {over} {'pin' if over == 1 else 'pins'} over, {'pass' if not over else 'FAIL'}"
        summary.append(f"worst sink slew {where}: {slew:.3f} ns at {pin} ({clock}, {cell}), {state}")

    # Each SRAM's lead over its read-data flops
    least = targets.leads.get(corner)
    for (clock, sram), (master, late, flops, early, lead) in sorted(leads.items()):
        if least is not None and lead < least:
            failures.append(f"{where}: SRAM {sram} ({master}) leads its {flops} read-data flops on {clock} by "
                            f"{lead:.4f} ns ({early:.4f} less {late:.4f}), under {least:.3f} ns")
    (clock, sram), (master, late, flops, early, lead) = min(leads.items(), key=lambda item: item[1][4])
    state = "no target" if least is None else f"least {least:.3f} ns, {'pass' if lead >= least else 'FAIL'}"
    summary.append(f"least SRAM lead {where}: {lead:.3f} ns at {sram} ({master}), {state}")
    return summary


def lead_table(leads_by_run):
    """Each SRAM's lead, a column a mode and corner"""
    runs = list(leads_by_run)
    srams = sorted({key for leads in leads_by_run.values() for key in leads})
    width = max(len(sram) for _, sram in srams)
    lines = ["SRAM lead over the read-data flops (ns)", "",
             f"{'SRAM':<{width}} " + " ".join(f"{mode + ' ' + corner:>11}" for mode, corner in runs)]
    for key in srams:
        figures = [leads_by_run[run].get(key) for run in runs]
        lines.append(f"{key[1]:<{width}} " + " ".join(f"{'-' if lead is None else format(lead[4], '.3f'):>11}"
                                                      for lead in figures))
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("tables", help="folder of clock_sinks_<mode>_<corner>.tsv, clock_slews_<mode>_<corner>.tsv "
                                       "and clock_leads_<mode>_<corner>.tsv")
    parser.add_argument("--targets", required=True)
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    failures = []
    lines = [
        "Clock insertion delay by group, without OCV, clock-tree and sink slew, and",
        f"SRAM lead, against the targets of {args.targets} (ns).",
        "",
        f"{'clock':<9} {'group':<10} {'mode':<6} {'corner':<6} {'count':>6} {'min':>7} {'max':>7} "
        f"{'spread':>7}  {'window, spread target':<24} result",
    ]
    summary = []
    leads_by_run = {}
    try:
        targets = read_targets(args.targets)
    except Unreadable as error:
        failures.append(str(error))
    else:
        if not any(corner in args.corners for _, _, corner in targets.windows):
            failures.append(f"no insertion target at {' or '.join(args.corners)} in {args.targets}")
        for mode in args.modes:
            for corner in args.corners:
                try:
                    sinks = read_sinks(os.path.join(args.tables, f"clock_sinks_{mode}_{corner}.tsv"))
                    slews = read_slews(os.path.join(args.tables, f"clock_slews_{mode}_{corner}.tsv"))
                    leads = read_leads(os.path.join(args.tables, f"clock_leads_{mode}_{corner}.tsv"))
                except Unreadable as error:
                    failures.append(str(error))
                    continue
                leads_by_run[mode, corner] = leads
                summary += check(mode, corner, sinks, slews, leads, targets, lines, failures)
    if summary:
        lines += [""] + summary
    if leads_by_run:
        lines += [""] + lead_table(leads_by_run)
    lines.append("")
    shown = lines + [f"FAIL {text}" for text in failures[:SHOWN_FAILURES]]
    if len(failures) > SHOWN_FAILURES:
        shown.append(f"FAIL ... {len(failures) - SHOWN_FAILURES} more failures in {args.report}")
    lines += [f"FAIL {text}" for text in failures]
    verdict = f"FAIL clock_groups  {len(failures)} failures" if failures else \
        "PASS clock_groups  every sink within its group's window, every offset, clock-tree and sink slew and " \
        "SRAM lead within its target"
    lines.append(verdict)
    shown.append(verdict)

    os.makedirs(os.path.dirname(args.report) or ".", exist_ok=True)
    with open(args.report, "w") as report:
        report.write("\n".join(lines) + "\n")
    print("\n".join(shown))
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
