#!/usr/bin/env python3
# ============================================================================
# run_scan.py
# Runs the scan shift testbench with the stitched chain lengths
# ============================================================================

import argparse
import re
import shlex
import subprocess
import sys

CHAINS = 16
APB_CHAIN = 15

REPORT_LINE = re.compile(r"^chain\s+(\d+)\s+(core_clk|pclk)\s+(\d+) flops\s+first\s+\S+\s+last\s+\S+\s*$")
SCAN_CELL = re.compile(r"^\s*sg13g2_sdf\w+\s")


def fail(message):
    print(f"scan check: {message}", file=sys.stderr)
    sys.exit(1)


# ----------------------------------------------------------------------------
# Chain report of the placement stage
# ----------------------------------------------------------------------------

def read_report(path):
    lengths = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read the chain report: {error}")

    for line in lines:
        if not line.strip():
            continue
        match = REPORT_LINE.match(line)
        if not match:
            fail(f"unparsed line in {path}: {line}")
        chain, clock, length = int(match[1]), match[2], int(match[3])
        if chain in lengths:
            fail(f"chain {chain} is reported twice")
        if clock != ("pclk" if chain == APB_CHAIN else "core_clk"):
            fail(f"chain {chain} is reported on {clock}")
        lengths[chain] = length

    if sorted(lengths) != list(range(CHAINS)):
        fail(f"the report lists chains {sorted(lengths)}, not 0 to {CHAINS - 1}")
    return lengths


def count_scan_flops(path, spare_prefix=None, used=()):
    try:
        with open(path) as netlist:
            cells = [line.split()[1] for line in netlist if SCAN_CELL.match(line)]
    except OSError as error:
        fail(f"cannot read the netlist: {error}")
    spares = [name for name in cells if spare_prefix and name.lstrip("\\").startswith(spare_prefix)
              and name.lstrip("\\") not in used]
    return len(cells) - len(spares), len(spares)


# ----------------------------------------------------------------------------
# Run
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--simulator", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--log", required=True)
    parser.add_argument("--timeout", type=int, default=600)
    parser.add_argument("--spare-prefix", help="scan flops named so are spares, on no chain")
    parser.add_argument("--used-spares", help="file of the spare flops that a change has put on a chain, one a line")
    args = parser.parse_args()

    lengths = read_report(args.report)

    # A report from another placement run would give the wrong expectation
    used = set(open(args.used_spares).read().split()) if args.used_spares else set()
    flops, spares = count_scan_flops(args.netlist, args.spare_prefix, used)
    if sum(lengths.values()) != flops:
        fail(f"the report chains {sum(lengths.values())} flops, the netlist holds {flops} scan flops")

    command = shlex.split(args.simulator)
    command += [f"+length_{chain}={length}" for chain, length in sorted(lengths.items())]
    try:
        run = subprocess.run(command, capture_output=True, text=True, timeout=args.timeout)
    except (OSError, subprocess.TimeoutExpired) as error:
        fail(f"the testbench did not run: {error}")

    output = run.stdout + run.stderr
    with open(args.log, "w") as log:
        log.write(output)
    print("\n".join(line for line in output.splitlines() if line.startswith("chain")))

    if run.returncode != 0 or "SCAN CHECK PASS" not in output:
        fail(f"failed with exit code {run.returncode}, see {args.log}")
    spare_text = f", {spares} spare flops on no chain" if args.spare_prefix else ""
    print(f"scan check: {CHAINS} chains, {flops} flops{spare_text}, every marker after exactly its chain length, "
          "every later bit as shifted in")


if __name__ == "__main__":
    main()
