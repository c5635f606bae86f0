#!/usr/bin/env python3
# ============================================================================
# run_bench.py
# Runs the testbench binary over its listed runs
# ============================================================================

import argparse
import concurrent.futures
import json
import os
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
LONG_RUNS = ["+test=field_change", "+test=shortest_field", "+test=unclean_start",
             "+test=long_field"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--binary", required=True)
    parser.add_argument("--logs", required=True)
    parser.add_argument("--period", default="9.009")
    parser.add_argument("--cases", help="case set folder, if not tests/cases")
    parser.add_argument("--long", action="store_true", help="the full-field runs")
    parser.add_argument("--only", nargs="*", help="run names")
    parser.add_argument("--jobs", type=int, default=1, help="runs at once")
    args = parser.parse_args()

    with open(os.path.join(ROOT, "design.json")) as handle:
        runs = LONG_RUNS if args.long else json.load(handle)["bench"]["plusargs"]
    os.makedirs(args.logs, exist_ok=True)

    selected = []
    for plusargs in runs:
        name = ",".join(arg.lstrip("+") for arg in plusargs.split())
        if not args.only or any(n in name for n in args.only):
            selected.append((name, plusargs))

    def run(name, plusargs):
        cases = [f"+cases={args.cases}"] if args.cases else []
        command = [os.path.abspath(args.binary)] + plusargs.split() + cases + [f"+period_ns={args.period}"]
        began = time.time()
        result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
        with open(os.path.join(args.logs, name + ".log"), "w") as log:
            log.write(result.stdout + result.stderr)
        return result, time.time() - began

    # Runs are independent processes, so several may go at once; results
    # are printed in the listed order
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results = list(pool.map(lambda entry: run(*entry), selected))

    failed = 0
    total = 0.0
    for (name, _), (result, seconds) in zip(selected, results):
        total += seconds
        verdict = [line for line in result.stdout.splitlines() if line.startswith("BENCH ")]
        passed = result.returncode == 0 and verdict == ["BENCH PASS"]
        failed += not passed
        figures = [line for line in result.stdout.splitlines() if line.startswith("FIGURE ")]
        print(f"{name:60s} {seconds:7.1f} s  {verdict[-1] if verdict else 'no verdict'}")
        for line in figures:
            print("    " + line)
    ran = len(selected)
    print(f"total {total:.1f} s")
    print(f"{ran - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
