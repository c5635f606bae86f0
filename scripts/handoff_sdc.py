#!/usr/bin/env python3
# ============================================================================
# handoff_sdc.py
# Written constraints with header and exception reasons
# ============================================================================

import argparse
import os
import re
import sys

EXCEPTIONS = (
    "set_case_analysis", "set_false_path", "set_multicycle_path", "set_max_delay", "set_min_delay",
    "set_disable_timing", "set_clock_groups", "set_sense", "set_clock_sense", "set_logic_zero",
    "set_logic_one", "set_data_check", "set_max_time_borrow",
)
RULED = re.compile(r"^#\s*[-=]{10,}")
OBJECT = re.compile(r"\[\s*get_(?:ports|pins|clocks|cells|nets)\s+(?:-\w+\s+)*(\{[^}]*\}|[^\s\]]+)")
FORBIDDEN = re.compile(r"^\s*source\b|/opt/signoff|at_mean_arrival|mean_clock_arrival|clock_arrival::", re.M)


def commands(text):
    """Commands of an SDC, each joined and as written."""
    found, pending, raw = [], "", []
    for line in text.splitlines():
        raw.append(line)
        if line.rstrip().endswith("\\"):
            pending += line.rstrip()[:-1] + " "
            continue
        found.append((pending + line, "\n".join(raw)))
        pending, raw = "", []
    return found


def names(command, variables):
    found = set()
    for word in OBJECT.findall(command):
        found.update(word.strip("{}").split())
    for variable in re.findall(r"\$(\w+)", command):
        found.update(variables.get(variable, ()))
    return frozenset(found)


def source_reasons(paths):
    """Exception reasons of the source constraints: (command, objects) to comment lines."""
    reasons = {}
    for path in paths:
        variables, block, current = {}, [], None
        for line, _ in commands(open(path).read()):
            text = line.strip()
            if text.startswith("#"):
                block.append(text)
                continue
            if block:
                current = None if any(RULED.match(entry) for entry in block) else block
                block = []
            if not text:
                continue
            assigned = re.match(r"set\s+(\w+)\s+(.*)$", text)
            if assigned:
                variables[assigned[1]] = names(assigned[2], variables)
                continue
            command = text.split()[0]
            if command in EXCEPTIONS:
                if current is None:
                    sys.exit(f"FAIL {path}: {command} has no reason above it: {text}")
                reasons[(command, names(text, variables))] = current
    return reasons


def arrival_lines(path, corner=None):
    lines = []
    for line in open(path):
        fields = line.rstrip("\n").split("\t")
        if len(fields) < 3:
            sys.exit(f"FAIL {path}: unparsed line: {line.rstrip()}")
        clock, pin, *means = fields
        if corner and [mean.split()[0] for mean in means] != [corner]:
            sys.exit(f"FAIL {path}: {clock} was measured at {', '.join(means)}, not at the {corner} corner alone")
        lines.append(f"#   {clock:9} mean arrival {', '.join(means)}, reference pin {pin}")
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("written")
    parser.add_argument("--arrival", required=True)
    parser.add_argument("--source", nargs="+", required=True)
    parser.add_argument("--mode", required=True)
    parser.add_argument("--corner", help="the one corner that this SDC was written for")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        written = open(args.written).read()
        reasons = source_reasons(args.source)
        arrivals = arrival_lines(args.arrival, args.corner)
    except OSError as error:
        sys.exit(f"FAIL cannot read {error.filename}: {error.strerror}")
    if not arrivals:
        sys.exit(f"FAIL {args.arrival} names no clock")

    name = os.path.basename(args.out)
    title = f"mode {args.mode}, {args.corner} corner" if args.corner else f"mode {args.mode}"
    spef = f"the {args.corner} corner" if args.corner else "one corner"
    nearest = f"the {args.corner} corner alone" if args.corner else "the slow and fast corners"
    header = [
        "# " + "=" * 76,
        f"# {name}",
        f"# Hand-off constraints of darling_oxi, {title}",
        "# " + "=" * 76,
        "#",
        "# Written by flow/views_sdc.tcl and scripts/handoff_sdc.py from the final",
        "# layout and the source constraints:",
    ] + [f"#   {path}" for path in args.source] + [
        "# It needs no procedure of its own and reads in OpenSTA with the final",
        f"# netlist, the kit's Liberty and the macro's SPEF of {spef}. Times are",
        "# in ns and capacitances in pF, the units of the kit's Liberty.",
        "#",
        "# The port budgets count from the mean clock arrival at the macro's",
        "# registers. Each port delay is given against the clock pin of the register",
        f"# nearest that mean at {nearest}:",
    ] + arrivals + [
        "#",
        "# The driving cell names no library, so it resolves at whichever corner is",
        "# loaded. The reason for each exception is copied from the source above it.",
        "",
    ]

    body, last_reason, missing = [], None, []
    for command, lines in commands(written):
        text = command.strip()
        if re.match(r"#\s*(generated-by|libraries):", text):
            continue
        if text.startswith("set_driving_cell"):
            lines = re.sub(r"\s-library\s+\S+", "", lines)
        word = text.split()[0] if text else ""
        if word in EXCEPTIONS:
            reason = reasons.get((word, names(text, {})))
            if reason is None:
                missing.append(text)
            elif reason is not last_reason:
                body.extend(reason)
                last_reason = reason
        body.append(lines)

    if missing:
        for text in missing:
            print(f"FAIL exception without a reason in the source: {text}")
        sys.exit(1)
    result = "\n".join(header + body) + "\n"
    if FORBIDDEN.search(result):
        sys.exit(f"FAIL {args.written} still calls a procedure or sources a file: "
                 f"{FORBIDDEN.search(result)[0]}")
    with open(args.out, "w") as out:
        out.write(result)
    count = sum(1 for command, _ in commands(written) if command.split()[:1] and command.split()[0] in EXCEPTIONS)
    print(f"wrote {args.out}: {count} exceptions, each with its reason")


if __name__ == "__main__":
    main()
