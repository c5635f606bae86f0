#!/usr/bin/env python3
# ============================================================================
# change_picture.py
# Changed nets and used spares over a layout picture
# ============================================================================

import argparse
import re
import subprocess
import sys


def net_paths(def_file, names):
    """Wire segments of the named nets, as lists of points in um."""
    wanted = set(names)
    paths = {}
    units = None
    current = None
    in_nets = False
    text = []
    with open(def_file) as handle:
        for line in handle:
            if units is None and line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            if line.startswith("NETS "):
                in_nets = True
                continue
            if in_nets and line.startswith("END NETS"):
                break
            if not in_nets:
                continue
            if line.lstrip().startswith("- "):
                if current in wanted:
                    paths[current] = text
                current = line.split()[1]
                text = []
            if current in wanted:
                text.append(line)
    if current in wanted:
        paths[current] = text
    if units is None:
        sys.exit(f"{def_file}: no UNITS line")
    missing = wanted - set(paths)
    if missing:
        sys.exit(f"{def_file}: no entry for nets {sorted(missing)[:3]}")

    segments = {}
    for name, lines in paths.items():
        found = []
        for piece in re.split(r"\b(?:ROUTED|NEW)\b", "".join(lines))[1:]:
            points = []
            for x, y in re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", piece.split("+")[0]):
                last = points[-1] if points else (0.0, 0.0)
                points.append((last[0] if x == "*" else float(x) / units, last[1] if y == "*" else float(y) / units))
            if len(points) > 1:
                found.append(points)
        segments[name] = found
    return segments


def main():
    parser = argparse.ArgumentParser(description="Mark a change's nets and spares over a picture of the die")
    parser.add_argument("picture", help="PNG of the whole die, its area exactly the die")
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF of the changed layout")
    parser.add_argument("--changed", required=True, help="changed nets, one a line with its pin count")
    parser.add_argument("--mapped", required=True, help="mapped patch: the spares that the change uses")
    parser.add_argument("--map", required=True, help="spare map with the spares' places")
    parser.add_argument("--die", nargs=2, type=float, required=True, metavar=("WIDTH", "HEIGHT"))
    parser.add_argument("--width", type=int, default=600, help="width of the picture written")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    names = [line.split("\t")[0] for line in open(args.changed).read().splitlines() if line]
    segments = net_paths(args.def_file, names)
    places = {}
    for line in open(args.map).read().splitlines():
        if line and not line.startswith("#"):
            fields = line.split("\t")
            places[fields[0]] = (float(fields[3]), float(fields[4]))
    used = [line.split("\t")[2] for line in open(args.mapped).read().splitlines()
            if line.startswith("cell\t")]
    unknown = [name for name in used if name not in places]
    if unknown:
        sys.exit(f"{args.map}: no place for {unknown[:3]}")

    size = subprocess.run(["identify", "-format", "%w %h", args.picture], capture_output=True, text=True, check=True)
    pixels_x, pixels_y = map(int, size.stdout.split())

    def pixel(point):
        return point[0] * pixels_x / args.die[0], pixels_y - point[1] * pixels_y / args.die[1]

    # Wires in yellow and spares ringed in cyan, each on a black edge so
    # that they stand out from the layers' colours
    lines = []
    for found in segments.values():
        for points in found:
            for start, end in zip(points, points[1:]):
                (x0, y0), (x1, y1) = pixel(start), pixel(end)
                lines.append(f"line {x0:.1f},{y0:.1f} {x1:.1f},{y1:.1f}")
    rings = []
    for name in used:
        x, y = pixel(places[name])
        rings.append(f"circle {x:.1f},{y:.1f} {x + 10:.1f},{y:.1f}")
    wires, spares = " ".join(lines), " ".join(rings)
    subprocess.run(["convert", args.picture, "-fill", "none",
                    "-stroke", "black", "-strokewidth", "6", "-draw", wires,
                    "-stroke", "#ffff00", "-strokewidth", "3", "-draw", wires,
                    "-stroke", "black", "-strokewidth", "6", "-draw", spares,
                    "-stroke", "#00ffff", "-strokewidth", "3", "-draw", spares,
                    "-resize", f"{args.width}x", "-colors", "64", args.out], check=True)
    print(f"{len(segments)} changed nets and {len(used)} used spares marked on {args.out}")


if __name__ == "__main__":
    main()
