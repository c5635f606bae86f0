#!/usr/bin/env python3
# ============================================================================
# coverage_summary.py
# Line and branch coverage by source file
# ============================================================================

import argparse
import os
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("info", help="coverage in lcov's info format")
    parser.add_argument("--files", nargs="+", required=True, help="source files to report")
    args = parser.parse_args()

    counts = {}
    current = None
    with open(args.info) as handle:
        for line in handle:
            line = line.strip()
            if line.startswith("SF:"):
                current = counts.setdefault(os.path.basename(line[3:]), [0, 0, 0, 0])
            elif line.startswith("DA:"):
                hits = int(line[3:].split(",")[1])
                current[0] += 1
                current[1] += hits > 0
            elif line.startswith("BRDA:"):
                hits = line[5:].split(",")[3]
                current[2] += 1
                current[3] += hits not in ("-", "0")

    missing = [name for name in args.files if name not in counts]
    total = [0, 0, 0, 0]
    for name in args.files:
        if name in missing:
            continue
        lines, lines_hit, branches, branches_hit = counts[name]
        total = [a + b for a, b in zip(total, counts[name])]
        print(f"{name:28s} lines {lines_hit:4d} of {lines:4d}   branches {branches_hit:4d} of {branches:4d}")
    print(f"{'all':28s} lines {total[1]:4d} of {total[0]:4d}   branches {total[3]:4d} of {total[2]:4d}")
    if missing:
        print(f"coverage_summary: no counts for {', '.join(missing)}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
