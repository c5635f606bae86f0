#!/usr/bin/env python3
# ============================================================================
# move_cell.py
# Layout copy with one standard cell moved
# ============================================================================

import argparse
import os
import sys

import klayout.db as db

LIBRARY = "sg13g2_"
NO_DEVICES = ("sg13g2_fill_", "sg13g2_decap_")
NAME_KEY = 1


def instance_name(instance):
    return str(instance.property(NAME_KEY) or "unnamed")


def main():
    parser = argparse.ArgumentParser(description="Write a copy of a layout with one standard cell moved")
    parser.add_argument("gds")
    parser.add_argument("out")
    parser.add_argument("--top", help="top cell; default the only top cell")
    parser.add_argument("--instance", help="name of the instance to move; default the cell nearest the die centre")
    parser.add_argument("--dx", type=float, default=0.48, help="um, default one placement site")
    parser.add_argument("--dy", type=float, default=0.0, help="um")
    args = parser.parse_args()

    layout = db.Layout()
    try:
        layout.read(args.gds)
    except RuntimeError as error:
        sys.exit(f"cannot read {args.gds}: {error}")
    if args.top:
        top = layout.cell(args.top)
        if top is None:
            sys.exit(f"{args.gds} has no cell {args.top}")
    elif len(layout.top_cells()) == 1:
        top = layout.top_cell()
    else:
        sys.exit(f"{args.gds} has {len(layout.top_cells())} top cells, name one with --top")

    # Logic cells only: a fill or decap cell holds no transistor to move
    def is_logic(instance):
        name = layout.cell(instance.cell_index).name
        return name.startswith(LIBRARY) and not name.startswith(NO_DEVICES)

    candidates = [instance for instance in top.each_inst() if is_logic(instance)]
    if args.instance:
        candidates = [instance for instance in candidates if instance_name(instance) == args.instance]
        if len(candidates) != 1:
            sys.exit(f"{len(candidates)} standard-cell instances of {top.name} are named {args.instance}")
    if not candidates:
        sys.exit(f"{top.name} holds no standard-cell instance")
    centre = top.bbox().center()
    instance = min(candidates, key=lambda item: (item.bbox().center().distance(centre), instance_name(item)))

    before = instance.dcplx_trans.disp
    instance.transform(db.DTrans(args.dx, args.dy))
    after = instance.dcplx_trans.disp

    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    layout.write(args.out)
    print(f"moved {instance_name(instance)} ({layout.cell(instance.cell_index).name}) of {top.name} "
          f"by ({args.dx:.3f}, {args.dy:.3f}) um, origin from ({before.x:.3f}, {before.y:.3f}) "
          f"to ({after.x:.3f}, {after.y:.3f}) um, into {args.out}")


if __name__ == "__main__":
    main()
