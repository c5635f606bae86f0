#!/usr/bin/env python3
# ============================================================================
# period_design.py
# Design description at another core_clk period
# ============================================================================

import argparse
import json
import os
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source", help="design description at the specified period")
    parser.add_argument("--period", type=float, required=True, help="core_clk period in ns")
    parser.add_argument("--cases", required=True, help="case set made for that period")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    design = json.load(open(args.source))

    # The set must be the one made for this period
    period_file = os.path.join(args.cases, "period.hex")
    if not os.path.exists(period_file):
        sys.exit(f"period_design: no {period_file}")
    words = [line.strip() for line in open(period_file) if line.strip() and not line.startswith("//")]
    if len(words) != 1 or int(words[0], 16) != round(args.period * 1000):
        sys.exit(f"period_design: {args.cases} is not made for {args.period} ns")

    clocks = [clock for clock in design["clocks"] if clock["port"] == "core_clk"]
    if len(clocks) != 1:
        sys.exit("period_design: no core_clk in the description")
    clocks[0]["period_ns"] = args.period
    clocks[0]["target_ns"] = args.period

    # Every run reads the set named here in place of the one it had
    bench = design["bench"]
    cases = args.cases.rstrip("/") + "/"
    bench["data"] = [args.cases.rstrip("/")]
    bench["plusargs"] = [" ".join([word for word in plusargs.split() if not word.startswith("+cases=")]
                                  + [f"+cases={cases}"])
                         for plusargs in bench["plusargs"]]

    os.makedirs(os.path.dirname(args.out) or ".", exist_ok=True)
    with open(args.out, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")


if __name__ == "__main__":
    main()
