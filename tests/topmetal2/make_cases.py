#!/usr/bin/env python3
# ============================================================================
# make_cases.py
# Small TopMetal2 layouts for the TM2.bR spacing check
# ============================================================================
#
# Each case holds two 6 um wide lines, so both are wide under TM2.bR:
#   tm2_close.gds    100 um long, 4 um apart                    must fail
#   tm2_apart.gds    100 um long, 6 um apart                    must pass
#   tm2_short.gds    4 um apart, side by side for only 30 um    must pass

import argparse
import os

import klayout.db as db

# TopMetal2 drawing layer of the SG13G2 layer table; the check reads its own
# copy from the kit, so a mismatch here shows up as a passing fail case
TM2 = db.LayerInfo(134, 0)

WIDTH = 6.0
LENGTH = 100.0


def write(path, lines):
    layout = db.Layout()
    layout.dbu = 0.001
    cell = layout.create_cell("tm2_case")
    layer = layout.layer(TM2)
    for x, y in lines:
        cell.shapes(layer).insert(db.DBox(x, y, x + LENGTH, y + WIDTH))
    layout.write(path)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder")
    args = parser.parse_args()
    os.makedirs(args.folder, exist_ok=True)

    upper = WIDTH + 4.0
    write(os.path.join(args.folder, "tm2_close.gds"), [(0.0, 0.0), (0.0, upper)])
    write(os.path.join(args.folder, "tm2_apart.gds"), [(0.0, 0.0), (0.0, WIDTH + 6.0)])
    # Shifted along its length so only 30 um of the two lines face each other
    write(os.path.join(args.folder, "tm2_short.gds"), [(0.0, 0.0), (LENGTH - 30.0, upper)])


if __name__ == "__main__":
    main()
