#!/usr/bin/env python3
# ============================================================================
# spare_plan.py
# Spare groups of the 125 MHz grade: free sites, places and tie-offs
# ============================================================================
#
# Reads the grade's final DEF (release 1.3) and finds where complete spare
# groups fit in the rows' free sites, which hold only fill cells there:
#
#   1. Free runs: fill cells that abut in a row make one run of free sites.
#   2. Candidates: the middle of each run long enough for the group's widest
#      cell is a target, around which the group's cells go widest first to
#      the free ends nearest it, within --group-radius, or 1.5, 2, 3 or 4
#      times it where the nearer runs cannot hold the mix; a candidate that
#      cannot hold every cell of the mix within 4 times the radius is
#      dropped.
#   3. Focus groups: for each unit of focus.tsv, the candidate nearest the
#      centre of its registers.
#   4. Scarce runs: a register with --scarce or fewer long runs within the
#      bar gets a group first, fewest first: its flop at the end of one of
#      those runs and its small cells beside the register (within the bar
#      where the nearer runs are full), the one of these that covers the
#      most registers.
#   5. Cover: then, while a register lies farther than --bar from every cell
#      of some complete group, the candidate that brings the most such
#      registers within the bar is taken; where no run's target helps, step
#      4 goes on without its limit. Sites that a taken
#      group uses are no longer free, and the candidates near it are packed
#      again.
#
# A register's distance to a group is the Manhattan distance from its
# centre to the farthest cell centre of the group, so that every spare of
# the group lies within it. Writes the plan (one line a cell, with the site
# and orientation of its row), the fill cells that the plan takes out, the
# tie-offs, and a report with the figures of the spare-cell plan.
#
# Given the Metal2 shapes of the routed layout (--metal2, revision 1.6), a
# cell stands only where each of its outputs keeps an open Via1 landing,
# up to --shifts sites in from a free end, and the plan writes the
# keep-outs that hold those landings open while the spare stage routes.

import argparse
import fnmatch
import math
import os
import re
import sys
from collections import defaultdict

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import check_floorplan as floorplan  # noqa: E402

PREFIX = "spare_"
TIE_MASTER = "sg13g2_tielo"
TIE_FANOUT = 8          # Liberty's default_max_fanout of the cell library
SITE = 0.48
REGISTERS = ("sg13g2_sdfrbpq_", "sg13g2_sdfrbp_")


def read_table(path, columns):
    rows = []
    for number, line in enumerate(open(path).read().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split("\t")
        if len(fields) != columns:
            raise SystemExit(f"{path}:{number}: unparsed line {line!r}")
        rows.append(fields)
    if not rows:
        raise SystemExit(f"{path}: no entries")
    return rows


def free_runs(design, macros):
    """Runs of abutting fill cells in each row: [y, x0, x1, orientation, fillers]."""
    rows = defaultdict(list)
    for name, (master, x, y, orientation) in design["components"].items():
        if master.startswith("sg13g2_fill") and x is not None:
            rows[round(y, 3)].append((x, x + macros[master]["width"], name, orientation))
    runs = []
    for y, fills in rows.items():
        fills.sort()
        start, end, names, orientation = fills[0][0], fills[0][1], [fills[0][2]], fills[0][3]
        for x0, x1, name, orient in fills[1:]:
            if abs(x0 - end) < 1e-6 and orient == orientation:
                end = x1
                names.append(name)
            else:
                runs.append([y, start, end, orientation, names])
                start, end, names, orientation = x0, x1, [name], orient
        runs.append([y, start, end, orientation, names])
    return runs


class Sites:
    """Free interval of each run, taken from either end as cells are placed.
    Where a cell must pass a test of its site (fits), it may also stand up to
    `shifts` sites in from an end, and the sites it passes over stay fill."""

    def __init__(self, runs, widest, fits=None, shifts=0):
        self.runs = runs
        self.widest = widest
        self.fits = fits
        self.shifts = shifts if fits else 0
        self.lo = [r[1] for r in runs]
        self.hi = [r[2] for r in runs]
        self.passed = []
        self.ys = np.array([r[0] for r in runs])
        self.x0 = np.array([r[1] for r in runs])
        self.x1 = np.array([r[2] for r in runs])

    def near(self, x, y, radius):
        distance = np.abs(self.ys - y) + np.maximum(0.0, np.maximum(self.x0 - x, x - self.x1))
        order = np.argsort(distance, kind="stable")
        return [int(i) for i in order if distance[i] <= radius]

    @staticmethod
    def cut(lo, hi, left, width):
        """The free interval left of (lo, hi) once a cell stands at left, on
        the side of the smaller gap."""
        if abs(left - lo) < 1e-6 or left - lo < hi - left - width:
            return left + width, hi
        return lo, left

    def lefts(self, lo, hi, width):
        """Places tried in a free interval: (left, sites passed over)."""
        places = [(lo, 0), (round(hi - width, 3), 0)]
        for k in range(1, self.shifts + 1):
            for left in (round(lo + k * SITE, 3), round(hi - width - k * SITE, 3)):
                if left > lo - 1e-6 and left + width < hi + 1e-6:
                    places.append((left, k))
        return places

    def pack(self, cells, x, y, radius, height, first=None):
        """Places cells (widest first) at the end of a free interval nearest
        (x, y), the widest in run `first` where that is given; returns
        [(cell, run, left)] or None where the mix does not fit within the
        radius."""
        candidates = self.near(x, y, radius)
        free = {}
        placed = []
        for number, (cell, width) in enumerate(cells):
            best = None
            for i in ([first] if first is not None and number == 0 else candidates):
                lo, hi = free.get(i, (self.lo[i], self.hi[i]))
                if hi - lo + 1e-6 < width:
                    continue
                cy = self.ys[i] + height / 2
                # A small cell shortens a run that holds the widest cell below
                # that width only where nothing else within the radius has room
                breaks = number > 0 and hi - lo + 1e-6 >= self.widest > hi - lo - width + 1e-6
                for left, passed in self.lefts(lo, hi, width):
                    if self.fits and not self.fits(cell[1], i, left):
                        continue
                    late = breaks
                    if passed:
                        rest = self.cut(lo, hi, left, width)
                        late = number > 0 and hi - lo + 1e-6 >= self.widest > rest[1] - rest[0] + 1e-6
                    d = abs(left + width / 2 - x) + abs(cy - y) + passed * SITE
                    if (d <= radius or i == first) and (best is None or (late, d) < best[0]):
                        best = ((late, d), i, left)
            if best is None:
                return None
            _, i, left = best
            lo, hi = free.get(i, (self.lo[i], self.hi[i]))
            free[i] = self.cut(lo, hi, left, width)
            placed.append((cell, i, left))
        return placed

    def commit(self, placed, widths):
        for cell, i, left in placed:
            width = widths[cell[1]]
            lo, hi = self.cut(self.lo[i], self.hi[i], left, width)
            gap = lo - self.lo[i] - width if hi == self.hi[i] else self.hi[i] - hi - width
            if left < self.lo[i] - 1e-6 or left + width > self.hi[i] + 1e-6 or gap > self.shifts * SITE + 1e-6:
                raise SystemExit(f"internal: {cell} at {left} is not at an end of run {i}")
            if gap > 1e-6:
                self.passed.append(round(gap / SITE))
            self.lo[i], self.hi[i] = lo, hi


class Landings:
    """Metal2 of the routed layout over the spare outputs. A site fits only
    where each output of the cell has a point of the access test's grid
    clear of every Metal2 shape, via pads and supply nets included, by the
    keep-out that the spare stage puts there and the router's spacing. The
    keep-out is one grid step longer along the track than across it, so
    that a corner that keeps the spacing diagonally still ends outside the
    test's landing."""

    BIN = 5000

    def __init__(self, path, lef_path, macros, tracks):
        header = {}
        rows = []
        try:
            with open(path) as handle:
                for line in handle:
                    if line.startswith("# units"):
                        words = line.split()
                        header = dict(zip(words[1::2], (int(w) for w in words[2::2])))
                    elif not line.startswith("#"):
                        rows.append(line.split("\t")[1:])
        except OSError as error:
            raise SystemExit(f"cannot read the Metal2 shapes {path}: {error.strerror}")
        if not {"units", "width", "spacing"} <= set(header) or not rows:
            raise SystemExit(f"{path} holds no units line or no shapes")
        try:
            self.boxes = np.array(rows, dtype=np.int64).reshape(-1, 4)
        except ValueError:
            raise SystemExit(f"{path} holds a line that is no Metal2 box")
        self.units = header["units"]
        self.step = self.units // 20
        self.half = (header["width"] // 2 + self.step, header["width"] // 2 + 2 * self.step)
        self.clear = (self.half[0] + header["spacing"], self.half[1] + header["spacing"])
        self.track_offset, self.track_step = tracks
        self.macros = macros
        self.pins = read_pin_rects(lef_path, self.units)
        self.cache = {}

        # Shapes grown by the clearance, listed in every bin that they touch
        self.grown = self.boxes + np.array([-self.clear[0], -self.clear[1], self.clear[0], self.clear[1]])
        bins = self.grown // self.BIN
        nx = bins[:, 2] - bins[:, 0] + 1
        count = nx * (bins[:, 3] - bins[:, 1] + 1)
        shape = np.repeat(np.arange(len(bins)), count)
        offset = np.arange(count.sum()) - np.repeat(np.cumsum(count) - count, count)
        keys = (bins[shape, 0] + offset % nx[shape]) * 1000000 + bins[shape, 1] + offset // nx[shape]
        order = np.argsort(keys, kind="stable")
        self.keys = keys[order]
        self.shapes = shape[order]

    def place(self, master, left, y, orientation):
        """Cell origin in database units and its height, for a row orientation."""
        if orientation not in ("N", "FS"):
            raise SystemExit(f"a row stands in {orientation}, which the access test does not take")
        return round(left * self.units), round(y * self.units), round(self.macros[master]["height"] * self.units)

    def rects(self, master, pin, left, y, orientation):
        lx, ly, height = self.place(master, left, y, orientation)
        for x0, y0, x1, y1 in self.pins[master][pin][1]:
            if orientation == "N":
                yield lx + x0, ly + y0, lx + x1, ly + y1
            else:
                yield lx + x0, ly + height - y1, lx + x1, ly + height - y0

    def points(self, master, pin, left, y, orientation):
        """The access test's grid on the pin, from each rectangle's lower left."""
        found = []
        for x0, y0, x1, y1 in self.rects(master, pin, left, y, orientation):
            xs = np.arange(x0, x1 + 1, self.step)
            ys = np.arange(y0, y1 + 1, self.step)
            found.append(np.stack(np.meshgrid(xs, ys, indexing="ij"), axis=-1).reshape(-1, 2))
        return np.concatenate(found)

    def clear_points(self, points):
        bins = points // self.BIN
        keys = np.unique(bins[:, 0] * 1000000 + bins[:, 1])
        near = [self.shapes[np.searchsorted(self.keys, k):np.searchsorted(self.keys, k, side="right")] for k in keys]
        near = np.unique(np.concatenate(near))
        if not len(near):
            return np.ones(len(points), dtype=bool)
        grown = self.grown[near]
        inside = ((points[:, None, 0] > grown[None, :, 0]) & (points[:, None, 0] < grown[None, :, 2])
                  & (points[:, None, 1] > grown[None, :, 1]) & (points[:, None, 1] < grown[None, :, 3]))
        return ~inside.any(axis=1)

    def outputs(self, master):
        return sorted(pin for pin, (direction, _) in self.pins[master].items() if direction == "OUTPUT")

    def fits(self, master, left, y, orientation):
        key = (master, round(left * self.units), round(y * self.units), orientation)
        if key not in self.cache:
            self.cache[key] = all(self.clear_points(self.points(master, pin, left, y, orientation)).any()
                                  for pin in self.outputs(master))
        return self.cache[key]

    def landing(self, master, pin, left, y, orientation):
        """The clear point nearest a Metal2 track and farthest from the
        cell's inputs, or None."""
        points = self.points(master, pin, left, y, orientation)
        points = points[self.clear_points(points)]
        if not len(points):
            return None
        inputs = [r for p, (direction, _) in self.pins[master].items() if direction == "INPUT"
                  for r in self.rects(master, p, left, y, orientation)]
        track = np.abs((points[:, 0] - self.track_offset + self.track_step // 2) % self.track_step - self.track_step // 2)
        room = np.full(len(points), self.units)
        for x0, y0, x1, y1 in inputs:
            gap = np.maximum(np.maximum(x0 - points[:, 0], points[:, 0] - x1), np.maximum(y0 - points[:, 1], points[:, 1] - y1))
            room = np.minimum(room, np.maximum(gap, 0))
        best = np.lexsort((-room, track))[0]
        return int(points[best, 0]), int(points[best, 1])


def read_pin_rects(path, units):
    """Direction and Metal1 rectangles of each signal pin, by master, in
    database units of the cell."""
    pins = {}
    text = open(path).read()
    for name, body in re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1\s*$", text, re.M | re.S):
        found = pins.setdefault(name, {})
        for pin, pin_body in re.findall(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
            if re.search(r"USE\s+(POWER|GROUND)", pin_body):
                continue
            direction = re.search(r"DIRECTION\s+(\w+)", pin_body)
            rects = []
            for layer, shapes in re.findall(r"LAYER\s+(\S+)\s*;(.*?)(?=LAYER|END)", pin_body, re.S):
                if layer != "Metal1":
                    continue
                for values in re.findall(r"RECT\s+([^;]*);", shapes):
                    rects.append(tuple(round(float(v) * units) for v in values.split()))
            found[pin] = (direction.group(1) if direction else "INOUT", rects)
    return pins


def read_tracks(path, layer):
    """Offset and step of a layer's vertical tracks, in database units."""
    with open(path) as handle:
        for line in handle:
            match = re.match(rf"TRACKS\s+X\s+(-?\d+)\s+DO\s+\d+\s+STEP\s+(\d+)\s+LAYER\s+{layer}\s*;", line)
            if match:
                return int(match.group(1)), int(match.group(2))
            if line.startswith("COMPONENTS"):
                break
    raise SystemExit(f"{path} gives no vertical {layer} tracks")


def group_cells(mix, tie_count):
    cells = []
    for master, count, _ in mix:
        for index in range(int(count)):
            cells.append((f"{master.replace('sg13g2_', '')}_{index}", master))
    for index in range(tie_count):
        cells.append((f"tielo_{index}", TIE_MASTER))
    return cells


def main():
    parser = argparse.ArgumentParser(description="Plan the spare groups of a routed layout")
    parser.add_argument("def_file", help="final DEF of the layout that gets the spares")
    parser.add_argument("--mix", required=True)
    parser.add_argument("--focus", required=True)
    parser.add_argument("--variant", default="grade_125")
    parser.add_argument("--settings", default=floorplan.SETTINGS)
    parser.add_argument("--bar", type=float, default=200.0, help="largest distance of a register to a complete group, um")
    parser.add_argument("--area-share", type=float, default=0.02, help="largest share of the cell area in spares")
    parser.add_argument("--group-radius", type=float, default=24.0, help="first distance tried of a group's cells from its anchor, um")
    parser.add_argument("--scarce", type=int, default=3,
                        help="registers with at most this many long runs within the bar get their groups first")
    parser.add_argument("--metal2", help="Metal2 shapes of the routed layout (flow/spare/metal2.tcl); "
                                          "each spare then stands where its outputs have an open landing")
    parser.add_argument("--shifts", type=int, default=4,
                        help="with --metal2, sites that a cell may stand in from a free end to find a landing")
    parser.add_argument("--out", required=True,
                        help="folder for spare_plan.tsv, spare_ties.tsv, spare_fill.txt and, with --metal2, "
                             "spare_landings.tsv")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    settings = floorplan.read_plan_settings(args.settings, args.variant)
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
    sram_dir = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_sram")
    macros = floorplan.read_lef([os.path.join(platform, "lef", "sg13g2_stdcell.lef"),
                                 os.path.join(sram_dir, "lef", settings["band_sram"] + ".lef"),
                                 os.path.join(sram_dir, "lef", settings["line_sram"] + ".lef")])
    design = floorplan.read_def(args.def_file)
    mix = read_table(args.mix, 3)
    focus = read_table(args.focus, 2)
    for master, count, _ in mix:
        if master not in macros or not count.isdigit():
            raise SystemExit(f"{args.mix}: {master} {count} is not a cell and count")
    existing = [n for n in design["components"] if n.startswith(PREFIX)]
    if existing:
        raise SystemExit(f"the layout already holds {len(existing)} cells named {PREFIX}*")

    def inputs(master):
        return [p for p, d in macros[master]["pins"].items() if d == "INPUT"]

    spare_inputs = sum(int(count) * len(inputs(master)) for master, count, _ in mix)
    tie_count = math.ceil(spare_inputs / TIE_FANOUT)
    cells = group_cells(mix, tie_count)
    widths = {master: macros[master]["width"] for _, master in cells}
    cells.sort(key=lambda c: -widths[c[1]])
    sized = [(c, widths[c[1]]) for c in cells]
    height = macros[TIE_MASTER]["height"]
    group_area = sum(w * height for _, w in sized)

    # Registers and the cell area
    registers = []
    names = []
    cell_area = 0.0
    for name, (master, x, y, orientation) in design["components"].items():
        m = macros[master]
        if m["block"] or master.startswith("sg13g2_fill"):
            continue
        cell_area += m["width"] * m["height"]
        if master.startswith(REGISTERS):
            registers.append((x + m["width"] / 2, y + m["height"] / 2))
            names.append(name)
    registers = np.array(registers)

    runs = free_runs(design, macros)
    widest = max(widths.values())
    landings = None
    fits = None
    if args.metal2:
        landings = Landings(args.metal2, os.path.join(platform, "lef", "sg13g2_stdcell.lef"), macros,
                            read_tracks(args.def_file, "Metal2"))

        def fits(master, i, left):
            return landings.fits(master, left, runs[i][0], runs[i][3])

    sites = Sites(runs, widest, fits, args.shifts)
    anchors = [i for i, r in enumerate(runs) if r[2] - r[1] + 1e-6 >= widest]

    def centres(placed):
        return np.array([[left + widths[cell[1]] / 2, sites.ys[i] + height / 2] for cell, i, left in placed])

    def reach(placed):
        """Distance of every register to the farthest cell of a group."""
        c = centres(placed)
        d = np.zeros(len(registers))
        for cx, cy in c:
            d = np.maximum(d, np.abs(registers[:, 0] - cx) + np.abs(registers[:, 1] - cy))
        return d

    # A candidate is a target point, the middle of a free run that holds the
    # widest cell or, where those leave registers beyond the bar, such a
    # register's own place; its group is packed around that point with the
    # smallest of the radii that holds the whole mix
    radii = [args.group_radius * k for k in (1, 1.5, 2, 3, 4)]
    packs = {}

    def candidate(target, first=None):
        key = target if first is None else target + (first,)
        if key not in packs:
            packs[key] = None
            # Beside a register, up to the bar itself
            for radius in radii + ([args.bar * 0.75, args.bar] if first is not None else []):
                packs[key] = sites.pack(sized, target[0], target[1], radius, height, first)
                if packs[key] is not None:
                    break
        return packs[key]

    groups = []          # (label, placed)

    def take(label, target, first=None):
        placed = candidate(target, first)
        sites.commit(placed, widths)
        groups.append((label, placed))
        # Candidates near the taken group are packed again
        # (a group's cells lie within the bar of its target)
        for other in list(packs):
            if abs(other[0] - target[0]) + abs(other[1] - target[1]) <= 2 * args.bar + widest + 1:
                del packs[other]

    anchor_xy = np.array([[(runs[i][1] + runs[i][2]) / 2, runs[i][0] + height / 2] for i in anchors])
    anchor_targets = [(round(float(x), 3), round(float(y), 3)) for x, y in anchor_xy]

    # Focus groups
    for label, pattern in focus:
        members = [k for k, n in enumerate(names) if fnmatch.fnmatchcase(n, pattern)]
        if not members:
            raise SystemExit(f"{args.focus}: no register matches {pattern}")
        centre = registers[members].mean(axis=0)
        order = np.argsort(np.abs(anchor_xy[:, 0] - centre[0]) + np.abs(anchor_xy[:, 1] - centre[1]), kind="stable")
        for k in order:
            if candidate(anchor_targets[k]) is not None:
                take(label, anchor_targets[k])
                break
        else:
            raise SystemExit(f"no free sites hold a group for {label}")

    # Cover of every register
    nearest = np.full(len(registers), np.inf)
    for _, placed in groups:
        nearest = np.minimum(nearest, reach(placed))

    def best_of(targets, uncovered, must=None):
        best = None
        points = registers[uncovered]
        for target in targets:
            # Only a target within the bar of some register left can help
            x, y = target[0]
            bound = np.count_nonzero(np.abs(points[:, 0] - x) + np.abs(points[:, 1] - y) <= args.bar)
            if bound == 0 or (best is not None and bound <= best[0]):
                continue
            placed = candidate(*target)
            if placed is None:
                continue
            distance = reach(placed)
            if must is not None and distance[must] > args.bar:
                continue
            gain = np.count_nonzero(distance[uncovered] <= args.bar)
            if best is None or gain > best[0]:
                best = (gain, target)
        return best

    def options_of(k):
        """Long runs with room for the widest cell within the bar of register k."""
        rx, ry = registers[k]
        free = np.array([sites.hi[i] - sites.lo[i] for i in anchors]) + 1e-6 >= widest
        lo = np.array([sites.lo[i] for i in anchors])
        hi = np.array([sites.hi[i] for i in anchors])
        distance = np.abs(anchor_xy[:, 1] - ry) + np.maximum(0.0, np.maximum(lo + widest / 2 - rx, rx - hi + widest / 2))
        return [anchors[j] for j in np.flatnonzero(free & (distance <= args.bar))]

    def scarce(uncovered, limit):
        """A group for the register left with the fewest long runs within the
        bar (at most limit): its flop at the end of one of those runs and its
        small cells beside the register; of these, the one that covers the
        most others."""
        points = registers
        counts = np.zeros(len(registers), dtype=int)
        left = np.flatnonzero(uncovered)
        for j, (ax, ay) in enumerate(anchor_xy):
            i = anchors[j]
            if sites.hi[i] - sites.lo[i] + 1e-6 < widest:
                continue
            counts[left] += (np.abs(points[left, 0] - ax) + np.abs(points[left, 1] - ay)
                             <= args.bar + (runs[i][2] - runs[i][1]) / 2)
        for k in left[np.argsort(counts[left], kind="stable")]:
            options = options_of(k)
            if not options:
                continue
            if len(options) > limit:
                return None
            target = (round(float(registers[k, 0]), 3), round(float(registers[k, 1]), 3))
            best = best_of([(target, i) for i in options], uncovered, must=k)
            if best is not None and best[0] > 0:
                return best
        return None

    # Registers with few long runs within the bar first, so that the cover
    # does not spend those runs on registers that have others
    while (nearest > args.bar).any():
        best = scarce(nearest > args.bar, args.scarce)
        if best is None:
            break
        take("scarce runs", *best[1])
        nearest = np.minimum(nearest, reach(groups[-1][1]))

    while (nearest > args.bar).any():
        uncovered = nearest > args.bar
        label = "cover"
        best = best_of([(t, None) for t in anchor_targets], uncovered)
        if best is None or best[0] == 0:
            label = "cover at a register"
            best = scarce(uncovered, len(anchors))
        if best is None or best[0] == 0:
            break
        take(label, *best[1])
        nearest = np.minimum(nearest, reach(groups[-1][1]))

    # ------------------------------------------------------------------------
    # Plan, tie-offs and fill cells taken out
    # ------------------------------------------------------------------------
    os.makedirs(args.out, exist_ok=True)
    units = 1000
    removed = set()
    plan_lines = ["# spare plan made by scripts/spare_plan.py: group instance master x y orientation (DEF units)"]
    tie_lines = ["# tie-offs made by scripts/spare_plan.py: tie instance, net, then the spare pins it holds low"]
    spare_area = 0.0
    group_rows = []
    for number, (label, placed) in enumerate(groups):
        group = f"g{number:03d}"
        insts = []
        for cell, i, left in placed:
            y, x0, x1, orientation, fills = runs[i]
            name = f"{PREFIX}{group}_{cell[0]}"
            width = widths[cell[1]]
            for fill in fills:
                master, fx, fy, _ = design["components"][fill]
                if fx < left + width - 1e-6 and fx + macros[master]["width"] > left + 1e-6:
                    removed.add(fill)
            plan_lines.append(f"{group}\t{name}\t{cell[1]}\t{round(left * units)}\t{round(y * units)}\t{orientation}")
            insts.append((name, cell[1]))
            spare_area += width * height
        # Each spare's inputs go together to the nearest tie cell with room,
        # the spares with most inputs first, to keep the tie nets short
        at = {f"{PREFIX}{group}_{cell[0]}": (left + widths[cell[1]] / 2, sites.ys[i])
              for cell, i, left in placed}
        ties = [n for n, m in insts if m == TIE_MASTER]
        loads = {tie: [] for tie in ties}
        spares = sorted(((n, m) for n, m in insts if m != TIE_MASTER), key=lambda s: (-len(inputs(s[1])), s[0]))
        for name, master in spares:
            pins = sorted(inputs(master))
            room = [t for t in ties if len(loads[t]) + len(pins) <= TIE_FANOUT]
            if not room:
                raise SystemExit(f"{group}: no tie cell has room for the {len(pins)} inputs of {name}")
            tie = min(room, key=lambda t: (abs(at[t][0] - at[name][0]) + abs(at[t][1] - at[name][1]), t))
            loads[tie] += [f"{name}/{pin}" for pin in pins]
        for tie in ties:
            if loads[tie]:
                tie_lines.append("\t".join([tie, f"{tie}_lo"] + loads[tie]))
        c = centres(placed)
        group_rows.append((group, label, c[:, 0].mean(), c[:, 1].mean(),
                           (c[:, 0].max() - c[:, 0].min()) + (c[:, 1].max() - c[:, 1].min())))
    open(os.path.join(args.out, "spare_plan.tsv"), "w").write("\n".join(plan_lines) + "\n")
    open(os.path.join(args.out, "spare_ties.tsv"), "w").write("\n".join(tie_lines) + "\n")
    open(os.path.join(args.out, "spare_fill.txt"), "w").write("\n".join(sorted(removed)) + "\n")

    # Keep-outs over the outputs of the spare gates; a tie's output is its
    # own net's pin, so it is only checked
    landing_path = os.path.join(args.out, "spare_landings.tsv")
    if os.path.exists(landing_path):
        os.remove(landing_path)
    if landings:
        shut = []
        landing_lines = ["# spare landings made by scripts/spare_plan.py from the Metal2 shapes "
                         f"{args.metal2}: instance, output pin, keep-out x0 y0 x1 y1 (DEF units)"]
        outputs = 0
        for number, (label, placed) in enumerate(groups):
            for cell, i, left in placed:
                name = f"{PREFIX}g{number:03d}_{cell[0]}"
                for pin in landings.outputs(cell[1]):
                    outputs += 1
                    point = landings.landing(cell[1], pin, left, runs[i][0], runs[i][3])
                    if point is None:
                        shut.append(f"{name}/{pin}")
                    elif cell[1] != TIE_MASTER:
                        hx, hy = landings.half
                        landing_lines.append(f"{name}\t{pin}\t{point[0] - hx}\t{point[1] - hy}\t"
                                             f"{point[0] + hx}\t{point[1] + hy}")
        open(landing_path, "w").write("\n".join(landing_lines) + "\n")

    # ------------------------------------------------------------------------
    # Report
    # ------------------------------------------------------------------------
    die = design["die"]
    xs = [r[0] for r in design["rows"]] + [r[0] + r[2] for r in design["rows"]]
    ys = [r[1] for r in design["rows"]]
    core = (min(xs), min(ys), max(xs), max(ys) + height)
    regions, _ = floorplan.plan_regions(die, core, macros, settings)

    def region_of(x, y):
        for region, areas in regions.items():
            if any(a[0] <= x < a[2] and a[1] <= y < a[3] for a in areas):
                return region
        return "elsewhere"

    by_region = defaultdict(int)
    for g in group_rows:
        by_region[region_of(g[2], g[3])] += 1
    focus_rows = []
    for label, pattern in focus:
        members = [k for k, n in enumerate(names) if fnmatch.fnmatchcase(n, pattern)]
        focus_rows.append((label, len(members), float(nearest[members].max())))

    lines = [f"spare plan of {args.def_file}", ""]
    lines.append(f"group mix ({len(cells)} cells, {group_area:.1f} um2):")
    for master, count, fix in mix:
        lines.append(f"  {int(count)} x {master:<22} {fix}")
    lines.append(f"  {tie_count} x {TIE_MASTER:<22} tie-off of the group's {spare_inputs} spare inputs, {TIE_FANOUT} at most each")
    lines.append("")
    lines.append(f"free runs of fill cells             {len(runs)}")
    lines.append(f"runs that hold the widest cell      {len(anchors)} (>= {widest:.2f} um)")
    lines.append(f"groups                              {len(groups)} ({len(focus)} focus, {len(groups) - len(focus)} cover)")
    lines.append(f"spare cells                         {len(groups) * len(cells)}")
    lines.append(f"spare area                          {spare_area:.1f} um2")
    lines.append(f"cell area of the layout             {cell_area:.1f} um2")
    lines.append(f"spare share of the cell area        {100 * spare_area / cell_area:.2f}% (bar {100 * args.area_share:.1f}%)")
    lines.append(f"fill cells taken out                {len(removed)}")
    if landings:
        lines.append(f"Metal2 shapes of the layout         {len(landings.boxes)} ({args.metal2})")
        lines.append(f"spare outputs with an open landing  {outputs - len(shut)} of {outputs}, "
                     f"{len(landing_lines) - 1} gate outputs kept open while the ties are routed")
        lines.append(f"landing keep-out, clearance         {2 * landings.half[0]} x {2 * landings.half[1]}, "
                     f"{landings.clear[0]} x {landings.clear[1]} DEF units (x by y)")
        refused = sum(1 for fit in landings.cache.values() if not fit)
        lines.append(f"places tried, refused for landing   {len(landings.cache)}, {refused}")
        lines.append(f"cells in from a free end            {len(sites.passed)}, {sum(sites.passed)} sites passed over "
                     f"(at most {args.shifts} a cell)")
        lines.append("reach                               counts only groups whose every spare has an open landing")
    lines.append(f"registers                           {len(registers)}")
    lines.append(f"largest distance to a group         {nearest.max():.1f} um (bar {args.bar:.0f} um)")
    lines.append(f"95th-percentile distance            {np.percentile(nearest, 95):.1f} um")
    lines.append(f"median distance                     {np.median(nearest):.1f} um")
    lines.append(f"largest group extent (dx + dy)      {max(g[4] for g in group_rows):.1f} um")
    lines.append("")
    lines.append("groups by region:")
    for region in list(regions) + ["elsewhere"]:
        if by_region[region]:
            lines.append(f"  {region:<14} {by_region[region]}")
    lines.append("")
    lines.append(f"{'focus unit':<22} {'registers':>9} {'largest distance um':>20}")
    for label, count, far in focus_rows:
        lines.append(f"{label:<22} {count:>9} {far:>20.1f}")
    beyond = np.flatnonzero(nearest > args.bar)
    if len(beyond):
        lines.append("")
        lines.append(f"registers beyond the bar ({len(beyond)}), no free sites hold a complete group nearer:")
        for k in beyond[np.argsort(-nearest[beyond])]:
            lines.append(f"  {names[k]:<60} {nearest[k]:7.1f} um at {registers[k, 0]:.1f} {registers[k, 1]:.1f}")
    lines.append("")
    lines.append(f"{'group':<6} {'label':<22} {'x um':>9} {'y um':>9} {'extent um':>10}")
    for g in group_rows:
        lines.append(f"{g[0]:<6} {g[1]:<22} {g[2]:>9.1f} {g[3]:>9.1f} {g[4]:>10.1f}")
    failures = []
    if nearest.max() > args.bar:
        failures.append(f"{len(beyond)} registers lie beyond {args.bar:.0f} um of a complete group, "
                        f"the farthest {nearest.max():.1f} um")
    if spare_area > args.area_share * cell_area:
        failures.append(f"spares take {100 * spare_area / cell_area:.2f}% of the cell area")
    if landings and shut:
        failures.append(f"{len(shut)} spare outputs have no open landing, such as {', '.join(shut[:3])}")
    lines.append("")
    lines += [f"FAIL {f}" for f in failures] or ["PASS"]
    open(args.report, "w").write("\n".join(lines) + "\n")
    print("\n".join(lines[:40]))
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
