#!/usr/bin/env python3
# ============================================================================
# splice_routes.py
# Changed nets' wiring spliced into the patched DEF
# ============================================================================

import argparse
import re
import sys


def fail(message):
    raise SystemExit(f"splice_routes: {message}")


def read_sections(path):
    """Lines of the DEF and, for its COMPONENTS and NETS, each entry by name."""
    lines = open(path).read().splitlines(keepends=True)
    entries = {"COMPONENTS": {}, "NETS": {}}
    spans = {}
    section = None
    current = None
    for index, line in enumerate(lines):
        words = line.split()
        if section is None:
            if len(words) == 3 and words[0] in entries and words[2] == ";":
                section = words[0]
                spans[section] = [index, None]
            continue
        if words[:2] == ["END", section]:
            spans[section][1] = index
            section = None
            continue
        if line.lstrip().startswith("- "):
            current = words[1]
            if current in entries[section]:
                fail(f"{path}: {section} holds {current} twice")
            entries[section][current] = [line]
        elif current is not None:
            entries[section][current].append(line)
    for name in entries:
        if name not in spans or spans[name][1] is None:
            fail(f"{path} has no complete {name} section")
    return lines, entries, spans


def pins_of(entry):
    head = "".join(entry).split("+", 1)[0]
    return sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head))


def wire_points(entry, units):
    """Every point of an entry's wire segments, in um."""
    points = []
    for piece in re.split(r"\b(?:ROUTED|NEW)\b", "".join(entry))[1:]:
        last = None
        for x, y in re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", piece.split("+")[0]):
            last = (last[0] if x == "*" else float(x), last[1] if y == "*" else float(y)) if last else (float(x), float(y))
            points.append((last[0] / units, last[1] / units))
    return points


def wire_um(entry, units):
    """Length of an entry's wire segments, in um."""
    total = 0.0
    for piece in re.split(r"\b(?:ROUTED|NEW)\b", "".join(entry))[1:]:
        last = None
        for x, y in re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", piece.split("+")[0]):
            point = (last[0] if x == "*" else float(x), last[1] if y == "*" else float(y)) if last else (float(x), float(y))
            if last:
                total += abs(point[0] - last[0]) + abs(point[1] - last[1])
            last = point
    return total / units


def main():
    parser = argparse.ArgumentParser(description="Splice the routed changed nets into the patched DEF")
    parser.add_argument("--start", required=True, help="final DEF of the release that the change starts from")
    parser.add_argument("--patched", required=True, help="DEF with the patch's connections and no wires on changed nets")
    parser.add_argument("--routed", required=True, help="DEF of the session that routed the changed nets")
    parser.add_argument("--changed", required=True, help="changed nets, one a line")
    parser.add_argument("--window", help="file of the routing session's window, x0 y0 x1 y1 in um")
    parser.add_argument("--out", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    changed = [line.split("\t")[0] for line in open(args.changed).read().splitlines() if line]
    start_lines, start, _ = read_sections(args.start)
    lines, patched, spans = read_sections(args.patched)
    _, routed, _ = read_sections(args.routed)

    # Changed nets take the routed session's entries, with the same pins
    for name in changed:
        if name not in patched["NETS"] or name not in routed["NETS"]:
            fail(f"changed net {name} is missing from a DEF")
        if pins_of(patched["NETS"][name]) != pins_of(routed["NETS"][name]):
            fail(f"changed net {name} has other pins in the routed session")
        patched["NETS"][name] = routed["NETS"][name]

    # Cells exactly 1.4's, every other net exactly as 1.4 wired it, and the
    # changed nets' wires inside the window whose wiring the session held
    problems = []
    units = float(re.search(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", "".join(lines[:200]), re.M).group(1))
    if args.window:
        try:
            x0, y0, x1, y1 = (float(v) for v in open(args.window).read().split())
        except (OSError, ValueError) as error:
            fail(f"cannot read the window {args.window}: {error}")
        outside = sorted(name for name in changed
                         if any(not (x0 <= x <= x1 and y0 <= y <= y1) for x, y in wire_points(patched["NETS"][name], units)))
        if outside:
            problems.append(f"{len(outside)} changed nets have wire outside the routing window, such as {outside[:3]}")
    if patched["COMPONENTS"] != start["COMPONENTS"]:
        names = set(patched["COMPONENTS"]) ^ set(start["COMPONENTS"])
        names |= {n for n in set(patched["COMPONENTS"]) & set(start["COMPONENTS"])
                  if patched["COMPONENTS"][n] != start["COMPONENTS"][n]}
        problems.append(f"{len(names)} components differ from the start, such as {sorted(names)[:3]}")
    unchanged = set(start["NETS"]) - set(changed)
    differ = sorted(n for n in unchanged if patched["NETS"].get(n) != start["NETS"][n])
    if differ:
        problems.append(f"{len(differ)} nets outside the change differ from the start, such as {differ[:3]}")
    extra = sorted(set(patched["NETS"]) - set(start["NETS"]) - set(changed))
    if extra:
        problems.append(f"{len(extra)} nets are new but not listed as changed, such as {extra[:3]}")
    if problems:
        fail("; ".join(problems))

    begin, end = spans["NETS"]
    body = [line for name in patched["NETS"] for line in patched["NETS"][name]]
    header = re.sub(r"NETS\s+\d+\s*;", f"NETS {len(patched['NETS'])} ;", lines[begin])
    with open(args.out, "w") as out:
        out.writelines(lines[:begin] + [header] + body + lines[end:])

    wire = {name: wire_um(patched["NETS"][name], units) for name in changed}
    before = {name: wire_um(start["NETS"][name], units) if name in start["NETS"] else 0.0 for name in changed}
    report = [f"Changed nets spliced from {args.routed} into {args.out}",
              f"components as in {args.start}: {len(start['COMPONENTS'])}",
              f"nets as in {args.start}: {len(unchanged)}",
              f"changed nets: {len(changed)}, wire {sum(wire.values()):.1f} um (1.4: {sum(before.values()):.1f} um)",
              "",
              f"  {'net':<48} {'wire um':>9} {'in 1.4':>9}"]
    report += [f"  {name:<48} {wire[name]:>9.1f} {before[name]:>9.1f}" for name in changed]
    open(args.report, "w").write("\n".join(report) + "\n")
    print("\n".join(report[:4]))


if __name__ == "__main__":
    sys.exit(main())
