#!/usr/bin/env python3
# ============================================================================
# check_spare_map.py
# Spare map read back against the hand-off netlist
# ============================================================================

import argparse
import re
import sys

CELL = re.compile(r"^\s*(sg13g2_\w+)\s+\\?(spare_\S+)\s*\(")


def main():
    parser = argparse.ArgumentParser(description="Compare the spare map with the spares of a netlist")
    parser.add_argument("map")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    mapped = {}
    for number, line in enumerate(open(args.map).read().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split("\t")
        if len(fields) < 7 or not fields[0].startswith("spare_"):
            sys.exit(f"{args.map}:{number}: unparsed line {line!r}")
        mapped[fields[0]] = fields[1]

    netlist = {}
    for line in open(args.netlist):
        match = CELL.match(line)
        if match:
            netlist[match.group(2)] = match.group(1)

    faults = []
    faults += [f"{name} of the map is not in the netlist" for name in sorted(set(mapped) - set(netlist))]
    faults += [f"{name} of the netlist is not in the map" for name in sorted(set(netlist) - set(mapped))]
    faults += [f"{name} is {netlist[name]} in the netlist, {mapped[name]} in the map"
               for name in sorted(set(mapped) & set(netlist)) if mapped[name] != netlist[name]]
    if not mapped:
        faults.append("the map holds no spare")

    lines = [f"spare map                  {args.map}", f"netlist                    {args.netlist}",
             f"spares in the map          {len(mapped)}", f"spares in the netlist      {len(netlist)}", ""]
    lines += [f"FAIL {fault}" for fault in faults[:20]]
    lines.append("FAIL" if faults else "PASS")
    open(args.report, "w").write("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
