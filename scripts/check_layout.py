#!/usr/bin/env python3
# ============================================================================
# check_layout.py
# Flow slack and router markers against the open items
# ============================================================================

import argparse
import os
import re
import sys


def pending_keys(path):
    keys = set()
    if os.path.exists(path):
        for line in open(path):
            words = line.split()
            if words and not words[0].startswith("#"):
                keys.add(words[0])
    return keys


def figure(text, pattern, what):
    match = re.search(pattern, text, re.MULTILINE)
    if not match:
        sys.exit(f"FAIL no {what} in the summary")
    return float(match[1])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reports")
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("--markers", default="eco_drc.rpt", help="router marker report of the last routing")
    args = parser.parse_args()

    try:
        summary = open(os.path.join(args.reports, "final_summary.rpt")).read()
        markers = [line for line in open(os.path.join(args.reports, args.markers)) if line.strip()]
    except OSError as error:
        sys.exit(f"FAIL cannot read {error.filename}: {error.strerror}")

    # Setup at the slow corner, hold at the fast one, by the flow's extraction
    results = [
        ("flow_setup_slack", figure(summary, r"^worst slack max (-?[\d.]+)", "setup slack") >= 0.0,
         "setup WNS"),
        ("flow_hold_slack", figure(summary, r"^worst slack min (-?[\d.]+)", "hold slack") >= 0.0,
         "hold WNS"),
        ("flow_router_drc", not markers, f"{len(markers)} lines of router markers"),
    ]

    listed = pending_keys(args.pending)
    failed = False
    for key, passed, text in results:
        state = "PASS" if passed else ("OPEN" if key in listed else "FAIL")
        failed |= state == "FAIL"
        print(f"{state:5} {key:18} {text}")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
