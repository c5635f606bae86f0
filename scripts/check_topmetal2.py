#!/usr/bin/env python3
# ============================================================================
# check_topmetal2.py
# TopMetal2 wide-line spacing (TM2.bR) measured on the flattened layout
# ============================================================================
#
# SG13G2 Layout Rules, section TopMetal2, rule TM2.bR: TopMetal2 lines
# keep 5.0 um apart where at least one of them is wider than 5.0 um and they
# run side by side for more than 50.0 um. Power straps and rings count too.
# The layer number and the rule values are read from the kit at run time.

import argparse
import glob
import json
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

# The specification's values; the kit's rule table must agree with them
SPACE_UM = 5.0
WIDE_UM = 5.0
RUN_UM = 50.0
RULE_KEYS = {"TM2_bR": SPACE_UM, "TM2_bR_w": WIDE_UM, "TM2_bR_cr": RUN_UM}

MAX_LISTED = 20


def fail(text):
    sys.exit(f"FAIL {text}")


def kit_tech_dir():
    root = os.environ.get("PDK_ROOT")
    if not root:
        fail("PDK_ROOT is not set; the kit's layer table cannot be read")
    path = os.path.join(root, "ihp-sg13g2", "libs.tech", "klayout", "tech")
    if not os.path.isdir(path):
        fail(f"no kit KLayout technology folder at {path}")
    return path


def kit_layer(tech, name):
    """Layer/datatype of a named layer from the kit's KLayout layer properties."""
    found = {}
    for path in sorted(glob.glob(os.path.join(tech, "*.lyp"))):
        try:
            root = ElementTree.parse(path).getroot()
        except (OSError, ElementTree.ParseError) as error:
            fail(f"cannot read the kit layer properties {path}: {error}")
        for entry in root.iter("properties"):
            if (entry.findtext("name") or "").strip() != name:
                continue
            match = re.match(r"\s*(\d+)/(\d+)", entry.findtext("source") or "")
            if match:
                found[(int(match[1]), int(match[2]))] = path
    if not found:
        fail(f"the kit's layer properties under {tech} define no {name}")
    if len(found) > 1:
        fail(f"the kit defines {name} more than once: {sorted(found)}")
    (layer, datatype), path = next(iter(found.items()))
    return layer, datatype, path


def find_keys(node, keys, found):
    if isinstance(node, dict):
        for key, value in node.items():
            if key in keys and isinstance(value, (int, float)):
                found[key] = float(value)
            else:
                find_keys(value, keys, found)
    elif isinstance(node, list):
        for value in node:
            find_keys(value, keys, found)


def kit_rule_values(tech):
    """TM2.bR space, width and run length from the kit's rule value table."""
    for path in sorted(glob.glob(os.path.join(tech, "drc", "rule_decks", "*.json"))):
        try:
            with open(path) as handle:
                table = json.load(handle)
        except (OSError, ValueError) as error:
            fail(f"cannot read the kit rule table {path}: {error}")
        found = {}
        find_keys(table, RULE_KEYS, found)
        if len(found) == len(RULE_KEYS):
            return found, path
    fail(f"no kit rule table under {tech} holds {', '.join(RULE_KEYS)}")


def load(gds, layers):
    if not os.path.isfile(gds):
        fail(f"no GDS at {gds}")
    # Only the layers measured here, so a large layout loads fast
    options = db.LoadLayoutOptions()
    mapping = db.LayerMap()
    for index, (layer, datatype) in enumerate(layers):
        mapping.map(db.LayerInfo(layer, datatype), index)
    options.layer_map = mapping
    options.create_other_layers = False
    layout = db.Layout()
    try:
        layout.read(gds, options)
    except RuntimeError as error:
        fail(f"cannot read {gds}: {error}")
    return layout


def pick_top(layout, name):
    if name:
        cell = layout.cell(name)
        if cell is None:
            fail(f"no cell {name} in the layout")
        return cell
    tops = layout.top_cells()
    if len(tops) != 1:
        names = ", ".join(cell.name for cell in tops[:10]) or "none"
        fail(f"{len(tops)} top cells ({names}); name one with --top")
    return tops[0]


def flat_region(layout, cell, layer, datatype):
    index = layout.find_layer(layer, datatype)
    if index is None:
        return db.Region()
    return db.Region(cell.begin_shapes_rec(index))


def um(value, dbu):
    return f"{value * dbu:.3f}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("--top", help="top cell; default the only top cell")
    parser.add_argument("--report", help="report file; the same text goes to stdout")
    args = parser.parse_args()

    start = time.time()
    tech = kit_tech_dir()
    tm2 = kit_layer(tech, "TopMetal2.drawing")
    ind = kit_layer(tech, "IND.drawing")
    rules, rule_path = kit_rule_values(tech)
    for key, value in RULE_KEYS.items():
        if abs(rules[key] - value) > 1e-9:
            fail(f"kit rule {key} is {rules[key]} but the specification says {value}")

    layout = load(args.gds, [tm2[:2], ind[:2]])
    top = pick_top(layout, args.top)
    dbu = layout.dbu

    # Merged, so abutting straps and rings measure as one line
    metal = flat_region(layout, top, *tm2[:2]).merged()
    inductor = flat_region(layout, top, *ind[:2]).merged()

    # Wide parts: what survives an opening by half the width limit is wider
    # than the limit; the kit leaves inductor areas out of this rule
    half = int(round(WIDE_UM / dbu / 2))
    wide = (metal - inductor).sized(-half).sized(half)
    wide_shapes = metal.interacting(wide)

    # Facing edges of any line against a wide part, closer than the space,
    # running in parallel for more than the run length. Unshielded: each wide
    # part lies on its own line's edges, and a shielded check would let those
    # coincident edges hide every gap; an intervening line can only add a
    # report, never hide one.
    errors = db.EdgePairs()
    if not wide.is_empty():
        errors = metal.separation_check(
            wide, int(round(SPACE_UM / dbu)), metrics=db.Metrics.Projection,
            min_projection=int(round(RUN_UM / dbu)) + 1, shielded=False)
    # Both lines of a wide pair report the same gap; merged markers count once
    markers = errors.polygons().merged()
    spots = sorted((polygon.bbox() for polygon in markers.each()),
                   key=lambda box: (box.left, box.bottom))

    lines = [
        "TopMetal2 wide-line spacing (TM2.bR)",
        f"gds          {args.gds}",
        f"top cell     {top.name}",
        f"layer        TopMetal2.drawing {tm2[0]}/{tm2[1]} from {tm2[2]}",
        f"exempt       IND.drawing {ind[0]}/{ind[1]}, {inductor.count()} shapes",
        f"rule         space >= {SPACE_UM} um where one line is wider than {WIDE_UM} um "
        f"and the parallel run is over {RUN_UM} um (kit values from {rule_path})",
        f"shapes       {metal.count()} merged TopMetal2 shapes",
        f"wide         {wide_shapes.count()} with a part wider than {WIDE_UM} um",
        f"violations   {len(spots)}",
    ]
    if metal.is_empty():
        lines.append("note         no TopMetal2 shapes to measure")
    for box in spots[:MAX_LISTED]:
        lines.append(f"  at ({um(box.center().x, dbu)}, {um(box.center().y, dbu)}) um, "
                     f"box ({um(box.left, dbu)}, {um(box.bottom, dbu)}) "
                     f"({um(box.right, dbu)}, {um(box.top, dbu)})")
    if len(spots) > MAX_LISTED:
        lines.append(f"  ... {len(spots) - MAX_LISTED} more")
    lines.append(f"runtime      {time.time() - start:.1f} s")
    lines.append("FAIL" if spots else "PASS")

    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    if args.report:
        os.makedirs(os.path.dirname(os.path.abspath(args.report)), exist_ok=True)
        with open(args.report, "w") as report:
            report.write(text)
    sys.exit(1 if spots else 0)


if __name__ == "__main__":
    main()
