#!/usr/bin/env python3
# ============================================================================
# check_clock_groups.py
# Clock insertion delay by group and clock-tree slew against their targets
# ============================================================================
#
# Reads the tables that flow/clock_groups.tcl writes for each mode and
# corner, and the targets table, whose format its header gives. Any table
# that is missing, empty or has a line that does not parse fails the check,
# as does a target group without a sink or a sink group without a target.

import argparse
import os
import sys

SINK_HEADER = ["clock", "group", "pin", "early_ns", "late_ns"]
SLEW_HEADER = ["clock", "role", "cell", "pin", "slew_ns"]
SLEW_ROLES = {"buffer", "inverter", "gate", "sink"}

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

def read_targets(path):
    """{(clock, group, corner): (lowest, highest, spread)} and {corner: slew limit}"""
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise Unreadable(f"cannot read {path}: {error.strerror}")
    windows, slews = {}, {}
    for index, line in enumerate(lines, 1):
        if not line.strip() or line.lstrip().startswith("#"):
            continue
        fields = line.split("\t")
        try:
            if fields[0] == "insertion" and len(fields) == 7:
                clock, group, corner = fields[1:4]
                lowest, highest, spread = (number(text) for text in fields[4:])
                if not (clock and group and corner) or lowest > highest or spread < 0 \
                        or (clock, group, corner) in windows:
                    raise ValueError(line)
                windows[clock, group, corner] = (lowest, highest, spread)
            elif fields[0] == "slew" and len(fields) == 3:
                corner, limit = fields[1], number(fields[2])
                if not corner or limit <= 0 or corner in slews:
                    raise ValueError(line)
                slews[corner] = limit
            else:
                raise ValueError(line)
        except ValueError:
            raise Unreadable(f"unparsed line {index} of {path}: {line!r}")
    if not windows or not slews:
        raise Unreadable(f"no insertion or no slew target in {path}")
    return windows, slews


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

def check(mode, corner, sinks, slews, windows, slew_limits, lines, failures):
    where = f"{mode} {corner}"

    groups = {}
    for (clock, pin), (group, early, late) in sinks.items():
        groups.setdefault((clock, group), []).append((pin, early, late))

    # Targets and groups must name each other
    for clock, group, target_corner in sorted(windows):
        if target_corner == corner and (clock, group) not in groups:
            failures.append(f"{where}: {clock} group {group} has a target and no sink")
    for clock, group in sorted(groups):
        if (clock, group, corner) not in windows:
            failures.append(f"{where}: {clock} group {group} has {len(groups[clock, group])} sinks and no target")

    for (clock, group), members in sorted(groups.items()):
        low = min(early for _, early, _ in members)
        high = max(late for _, _, late in members)
        spread = high - low
        window = windows.get((clock, group, corner))
        if window is None:
            lines.append(f"{clock:<9} {group:<10} {mode:<6} {corner:<6} {len(members):>6} {low:>7.3f} {high:>7.3f} "
                         f"{spread:>7.3f}  {'none':<24} FAIL")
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

    # The slew table covers every sink
    for clock, pin in sorted(set(sinks) - set(slews)):
        failures.append(f"{where}: {clock} sink {pin} has no clock-tree slew row")

    limit = slew_limits.get(corner)
    if limit is None:
        failures.append(f"{where}: no slew target at {corner}")
    else:
        for (clock, pin), (role, cell, slew) in sorted(slews.items()):
            if slew > limit:
                failures.append(f"{where}: {clock} {role} pin {pin} ({cell}) slew {slew:.4f} ns over {limit:.3f} ns")
    (clock, pin), (role, cell, slew) = max(slews.items(), key=lambda item: item[1][2])
    state = "no limit" if limit is None else f"limit {limit:.3f} ns, {'pass' if slew <= limit else 'FAIL'}"
    return f"worst slew {mode} {corner}: {slew:.3f} ns at {pin} ({clock}, {role}, {cell}), {state}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("tables", help="folder of clock_sinks_<mode>_<corner>.tsv and clock_slews_<mode>_<corner>.tsv")
    parser.add_argument("--targets", required=True)
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    failures = []
    lines = [
        "Clock insertion delay by group, without OCV, and clock-tree slew, against",
        f"the targets of {args.targets} (ns).",
        "",
        f"{'clock':<9} {'group':<10} {'mode':<6} {'corner':<6} {'count':>6} {'min':>7} {'max':>7} "
        f"{'spread':>7}  {'window, spread target':<24} result",
    ]
    worst = []
    try:
        windows, slew_limits = read_targets(args.targets)
    except Unreadable as error:
        failures.append(str(error))
    else:
        for mode in args.modes:
            for corner in args.corners:
                try:
                    sinks = read_sinks(os.path.join(args.tables, f"clock_sinks_{mode}_{corner}.tsv"))
                    slews = read_slews(os.path.join(args.tables, f"clock_slews_{mode}_{corner}.tsv"))
                except Unreadable as error:
                    failures.append(str(error))
                    continue
                worst.append(check(mode, corner, sinks, slews, windows, slew_limits, lines, failures))
    if worst:
        lines += [""] + worst
    lines.append("")
    shown = lines + [f"FAIL {text}" for text in failures[:SHOWN_FAILURES]]
    if len(failures) > SHOWN_FAILURES:
        shown.append(f"FAIL ... {len(failures) - SHOWN_FAILURES} more failures in {args.report}")
    lines += [f"FAIL {text}" for text in failures]
    verdict = f"FAIL clock_groups  {len(failures)} failures" if failures else \
        "PASS clock_groups  every sink within its group's window and every clock-tree pin within the slew target"
    lines.append(verdict)
    shown.append(verdict)

    os.makedirs(os.path.dirname(args.report) or ".", exist_ok=True)
    with open(args.report, "w") as report:
        report.write("\n".join(lines) + "\n")
    print("\n".join(shown))
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
