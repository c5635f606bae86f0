#!/usr/bin/env python3
# ============================================================================
# congestion_window.py
# Global-route overflow in all and around the change
# ============================================================================

import argparse
import re
import sys

ENTRY = re.compile(r"congestion:(\d+)\s*\n\s*bbox = \((\S+), (\S+)\) - \((\S+), (\S+)\)")


def tally(path, window):
    try:
        text = open(path).read()
    except OSError as error:
        sys.exit(f"congestion_window: cannot read {path}: {error.strerror}")
    total = edges = near = near_edges = 0
    for match in ENTRY.finditer(text):
        tracks = int(match.group(1))
        x, y = float(match.group(2)), float(match.group(3))
        total += tracks
        edges += 1
        if window[0] <= x <= window[2] and window[1] <= y <= window[3]:
            near += tracks
            near_edges += 1
    if text.count("congestion:") != edges:
        sys.exit(f"congestion_window: {path}: {text.count('congestion:') - edges} entries unparsed")
    return total, edges, near, near_edges


def main():
    parser = argparse.ArgumentParser(description="Overflow of global-route congestion reports, in all and in a window")
    parser.add_argument("reports", nargs="+", help="LABEL=REPORT")
    parser.add_argument("--window", nargs=4, type=float, required=True, metavar=("X0", "Y0", "X1", "Y1"))
    args = parser.parse_args()

    print(f"tracks over the adjusted capacity, in all and in the window {' '.join(f'{v:g}' for v in args.window)} um")
    for item in args.reports:
        label, _, path = item.partition("=")
        total, edges, near, near_edges = tally(path, args.window)
        print(f"{label:<12} {total:>6} tracks on {edges:>5} edges, {near:>5} tracks on {near_edges:>4} edges in the window")


if __name__ == "__main__":
    main()
