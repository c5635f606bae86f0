#!/usr/bin/env python3
# ============================================================================
# spare_picture.py
# Spare groups marked over a layout picture
# ============================================================================

import argparse
import subprocess
import sys
from collections import defaultdict


def main():
    parser = argparse.ArgumentParser(description="Mark the spare groups of a spare map over a picture of the die")
    parser.add_argument("picture", help="PNG of the whole die, its area exactly the die")
    parser.add_argument("--map", required=True, help="spare map: instance, type, group, x um, y um, ...")
    parser.add_argument("--die", nargs=2, type=float, required=True, metavar=("WIDTH", "HEIGHT"))
    parser.add_argument("--width", type=int, default=600, help="width of the picture written")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    cells = defaultdict(list)
    for number, line in enumerate(open(args.map).read().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split("\t")
        try:
            cells[fields[2]].append((float(fields[3]), float(fields[4])))
        except (IndexError, ValueError):
            sys.exit(f"{args.map}:{number}: unparsed line {line!r}")
    if not cells:
        sys.exit(f"{args.map}: no spares")

    size = subprocess.run(["identify", "-format", "%w %h", args.picture], capture_output=True, text=True, check=True)
    pixels_x, pixels_y = map(int, size.stdout.split())

    # One ring a group, at the mean of its cells, cyan on black to stand out
    # from the red and green of the layers
    rings = []
    for places in cells.values():
        x = sum(p[0] for p in places) / len(places) * pixels_x / args.die[0]
        y = pixels_y - sum(p[1] for p in places) / len(places) * pixels_y / args.die[1]
        rings.append(f"circle {x:.1f},{y:.1f} {x + 8:.1f},{y:.1f}")
    draw = " ".join(rings)
    subprocess.run(["convert", args.picture, "-fill", "none",
                    "-stroke", "black", "-strokewidth", "5", "-draw", draw,
                    "-stroke", "#00ffff", "-strokewidth", "2.5", "-draw", draw,
                    "-resize", f"{args.width}x", "-colors", "64", args.out], check=True)
    print(f"{len(cells)} groups marked on {args.out}")


if __name__ == "__main__":
    main()
