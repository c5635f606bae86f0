#!/usr/bin/env python3
# ============================================================================
# check_views_timing.py
# Hand-off timing read back against sign-off's figures
# ============================================================================

import argparse
import json
import os
import re
import sys

DESIGN = "darling_oxi"
MODES = ("func", "shift")
CORNERS = (("slow", "slow_1p08V_125C"), ("fast", "fast_1p32V_m40C"))

# Sign-off writes six decimals and the tables show three, so a difference
# under half a picosecond is rounding
TOLERANCE_NS = 0.0005

SIGNOFF_CALLS = re.compile(r"^\s*source\b|/opt/signoff|at_mean_arrival|mean_clock_arrival|clock_arrival::", re.M)
RESULT = re.compile(r"^views_check (\S+) (\S+) setup (-?[\d.]+) hold (-?[\d.]+) unannotated (\d+) of which loaded (\d+)$",
                    re.M)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("logs")
    parser.add_argument("--views", required=True)
    parser.add_argument("--signoff", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--by-corner", action="store_true",
                        help="the views hold one SDC for each mode and corner")
    args = parser.parse_args()

    failures = []
    try:
        figures = json.load(open(args.signoff))["figures"]
    except (OSError, ValueError, KeyError) as error:
        sys.exit(f"FAIL cannot read sign-off's figures from {args.signoff}: {error}")

    names = [f"{DESIGN}_{mode}_{corner}.sdc" for mode in MODES for corner, _ in CORNERS] if args.by_corner \
        else [f"{DESIGN}_{mode}.sdc" for mode in MODES]
    for name in names:
        path = os.path.join(args.views, name)
        try:
            text = open(path).read()
        except OSError as error:
            failures.append(f"cannot read {path}: {error.strerror}")
            continue
        found = SIGNOFF_CALLS.search(text)
        if found:
            failures.append(f"{path} calls sign-off's procedures or sources a file: {found[0].strip()}")

    columns = "{:6} {:7} {:>11} {:>11} {:>8}   {:>11} {:>11} {:>8}   {:>9}"
    lines = [
        "Worst slack of the hand-off netlist, SDC and SPEF in a fresh OpenSTA session, one",
        "mode and corner a session, against sign-off's figures of the same layout (ns).",
    ] + (["Each session reads the SDC written for its own mode and corner."] if args.by_corner else []) + [
        "",
        columns.format("mode", "corner", "setup", "sign-off", "diff ps", "hold", "sign-off", "diff ps",
                       "no RC"),
    ]
    for mode in MODES:
        for corner, spef in CORNERS:
            path = os.path.join(args.logs, f"views_check_{mode}_{corner}.log")
            try:
                log = open(path).read()
            except OSError as error:
                failures.append(f"cannot read {path}: {error.strerror}")
                continue
            match = RESULT.search(log)
            if not match or match[1] != mode or match[2] != spef:
                failures.append(f"{path} has no result line for {mode} at {spef}")
                continue
            if args.by_corner and f"views_check sdc {DESIGN}_{mode}_{corner}.sdc\n" not in log:
                failures.append(f"{path} did not read the SDC of {mode} at the {corner} corner")
            measured = {"setup": float(match[3]), "hold": float(match[4])}
            row = [mode, corner]
            for side in ("setup", "hold"):
                key = f"{side}_slack_{mode}_{spef}_ns"
                if key not in figures:
                    failures.append(f"sign-off has no figure {key}")
                    row += [f"{measured[side]:.4f}", "missing", ""]
                    continue
                difference = measured[side] - figures[key]
                row += [f"{measured[side]:.4f}", f"{figures[key]:.4f}", f"{1000 * difference:+.3f}"]
                if abs(difference) > TOLERANCE_NS:
                    failures.append(f"{side} {mode} {corner}: {measured[side]:.6f} against sign-off's "
                                    f"{figures[key]:.6f} ns")
            loaded = int(match[6])
            row.append(f"{loaded} of {match[5]}")
            if loaded:
                failures.append(f"{mode} {corner}: {loaded} loaded drivers have no parasitics")
            lines.append(columns.format(*row))
    lines += [
        "",
        "no RC: drivers without parasitics that have a load, of all drivers without them.",
        f"A difference over {1000 * TOLERANCE_NS:.1f} ps fails.",
        "",
    ]
    lines += [f"FAIL {text}" for text in failures] or ["PASS views_timing  every figure agrees with sign-off's"]

    text = "\n".join(lines) + "\n"
    os.makedirs(os.path.dirname(args.report) or ".", exist_ok=True)
    with open(args.report, "w") as report:
        report.write(text)
    print(text, end="")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
