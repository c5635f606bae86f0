#!/usr/bin/env python3
# ============================================================================
# mask_diff.py
# Layer XOR of two layouts, base layers must match
# ============================================================================

import argparse
import hashlib
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree
from collections import Counter, defaultdict

import klayout.db as db

# Layers that a metal-only change may alter, with every purpose the kit gives
# them (drawing, pin, text, fill, markers). Every other layer of the kit is a
# base layer: wells, active, poly, implants, contacts, and marker, text and
# boundary layers that are not a purpose of these.
METAL_LAYERS = ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2")
VIA_LAYERS = ("Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2")

KIT_TABLE = "sg13g2.lyp"
TILE_UM = 256.0
MAX_LISTED = 20


class Report:
    def __init__(self, path):
        self.path = path
        self.lines = []

    def add(self, *lines):
        self.lines.extend(lines)

    def close(self, failed):
        text = "\n".join(self.lines + ["FAIL" if failed else "PASS"]) + "\n"
        sys.stdout.write(text)
        if self.path:
            os.makedirs(os.path.dirname(os.path.abspath(self.path)), exist_ok=True)
            with open(self.path, "w") as handle:
                handle.write(text)
        sys.exit(1 if failed else 0)

    def stop(self, *texts):
        self.add("", *(f"FAIL input: {text}" for text in texts))
        self.close(True)


# ----------------------------------------------------------------------------
# Kit layer table
# ----------------------------------------------------------------------------

def read_kit_layers(report):
    root = os.environ.get("PDK_ROOT")
    if not root:
        report.stop("PDK_ROOT is not set, so the kit's layer table cannot be read")
    path = os.path.join(root, "ihp-sg13g2", "libs.tech", "klayout", "tech", KIT_TABLE)
    try:
        tree = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        report.stop(f"cannot read the kit's layer table {path}: {error}")

    names = {}
    for entry in tree.iter("properties"):
        name = (entry.findtext("name") or "").strip()
        source = (entry.findtext("source") or "").strip()
        match = re.fullmatch(r"(\d+)/(\d+)(@\d+)?", source)
        if not match:
            continue
        key = (int(match[1]), int(match[2]))
        if key in names and names[key] != name:
            report.stop(f"{path} names {key[0]}/{key[1]} both {names[key]} and {name}")
        names[key] = name

    defined = {name.split(".")[0] for name in names.values()}
    missing = [layer for layer in METAL_LAYERS + VIA_LAYERS if layer not in defined]
    if missing:
        report.stop(f"{path} defines no {', '.join(missing)}")
    return names, path


def layer_class(name):
    if name is None:
        return None
    return "metal" if name.split(".")[0] in METAL_LAYERS + VIA_LAYERS else "base"


# ----------------------------------------------------------------------------
# Layouts
# ----------------------------------------------------------------------------

def load(path, top_name, report):
    if not os.path.isfile(path):
        report.stop(f"no GDS at {path}")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        report.stop(f"cannot read {path}: {error}")

    tops = layout.top_cells()
    if top_name is None:
        if len(tops) != 1:
            report.stop(f"{path} has {len(tops)} top cells, name one with --top")
        return layout, tops[0]
    top = layout.cell(top_name)
    if top is None:
        report.stop(f"{path} has no cell {top_name}")
    # Shapes under another top cell would reach no mask of this one
    others = [cell.name for cell in tops if cell.cell_index() != top.cell_index()]
    if others:
        report.stop(f"{path} has top cells besides {top_name}: {', '.join(others[:MAX_LISTED])}")
    return layout, top


def layer_indexes(layout, top):
    """Layer/datatype to index for the layers that hold a shape under the top
    cell; texts count."""
    found = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if not top.bbox(index).empty():
            found[(info.layer, info.datatype)] = index
    return found


def shape_text(shape):
    if shape.is_box():
        return f"box {shape.box}"
    if shape.is_polygon() or shape.is_simple_polygon():
        return f"polygon {shape.polygon}"
    if shape.is_path():
        return f"path {shape.path}"
    if shape.is_text():
        return f"text {shape.text}"
    return f"other {shape}"


def instance_key(instance, signatures):
    trans = instance.cplx_trans if instance.is_complex() else instance.trans
    key = (signatures[instance.cell_index], str(trans))
    if instance.is_regular_array():
        key += (str(instance.a), str(instance.b), instance.na, instance.nb)
    return key


def cell_signatures(layout, top):
    """A digest of each cell below the top from its shapes and, through the
    digests of its children, everything beneath it; names play no part."""
    names = {index: "{}/{}".format(layout.get_info(index).layer, layout.get_info(index).datatype)
             for index in layout.layer_indexes()}
    signatures = {}
    for cell_index in layout.each_cell_bottom_up():
        if cell_index == top.cell_index():
            continue
        cell = layout.cell(cell_index)
        digest = hashlib.sha1()
        for index, name in sorted(names.items(), key=lambda item: item[1]):
            shapes = sorted(shape_text(shape) for shape in cell.shapes(index).each())
            if shapes:
                digest.update(f"layer {name}\n".encode())
                digest.update("".join(text + "\n" for text in shapes).encode())
        children = sorted(repr(instance_key(instance, signatures)) for instance in cell.each_inst())
        digest.update("instances\n".encode())
        digest.update("".join(text + "\n" for text in children).encode())
        signatures[cell_index] = digest.hexdigest()
    return signatures


# ----------------------------------------------------------------------------
# Matching and windows
# ----------------------------------------------------------------------------

def top_instance_keys(layout, top):
    signatures = cell_signatures(layout, top)
    return [instance_key(instance, signatures) for instance in top.each_inst()]


def unmatched_instances(top, keys, surplus):
    surplus = Counter(surplus)
    found = []
    for instance, key in zip(top.each_inst(), keys):
        if surplus[key] > 0:
            surplus[key] -= 1
            found.append(instance)
    return found


def add_instance_windows(windows, instances, indexes):
    # Grown by one database unit, because a region drops the zero-area box of
    # a cell that holds only texts on a layer
    for instance in instances:
        for spec, index in indexes.items():
            box = instance.bbox(index)
            if not box.empty():
                windows[spec].insert(box.enlarged(1, 1))


def tiling(layout, threads):
    processor = db.TilingProcessor()
    processor.threads = threads
    processor.dbu = layout.dbu
    processor.tile_size(TILE_UM, TILE_UM)
    return processor


def top_shape_xor(old, new, specs, threads):
    """XOR of the top cell's own shapes, instances left out."""
    processor = tiling(old[0], threads)
    results = {}
    for number, spec in enumerate(specs):
        for side, (layout, top, indexes) in (("old", old), ("new", new)):
            if spec in indexes:
                shapes = layout.begin_shapes(top, indexes[spec])
                shapes.max_depth = 0
                processor.input(f"{side}{number}", shapes)
            else:
                processor.input(f"{side}{number}", db.Region())
        results[spec] = db.Region()
        processor.output(f"xor{number}", results[spec])
        processor.queue(f"_output(xor{number}, old{number} ^ new{number})")
    processor.execute("XOR of the top cell's shapes")
    return results


def window_xor(old, new, windows, threads):
    """XOR of the full hierarchy, clipped to each layer's windows."""
    processor = tiling(old[0], threads)
    results = {}
    for number, (spec, window) in enumerate(windows.items()):
        for side, (layout, top, indexes) in (("old", old), ("new", new)):
            if spec in indexes:
                shapes = db.RecursiveShapeIterator(layout, top, indexes[spec], window, False)
                processor.input(f"{side}{number}", shapes)
            else:
                processor.input(f"{side}{number}", db.Region())
        processor.input(f"window{number}", window)
        results[spec] = db.Region()
        processor.output(f"xor{number}", results[spec])
        processor.queue(f"_output(xor{number}, (old{number} ^ new{number}) & window{number})")
    processor.execute("XOR in the windows")
    return {spec: region.merged() for spec, region in results.items()}


def text_keys(layout, top, index, window):
    """Texts of the top cell, and texts of deeper cells that lie in the window."""
    keys = Counter()
    if index is None:
        return keys
    for shape in top.shapes(index).each(db.Shapes.STexts):
        keys[(shape.text.string, str(shape.text.trans))] += 1
    if window.is_empty():
        return keys
    shapes = db.RecursiveShapeIterator(layout, top, index, window, False)
    shapes.min_depth = 1
    shapes.shape_flags = db.Shapes.STexts
    while not shapes.at_end():
        text = shapes.shape().text.transformed(shapes.trans())
        keys[(text.string, str(text.trans))] += 1
        shapes.next()
    return keys


# ----------------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Compare two layouts layer by layer for a metal-only change")
    parser.add_argument("old_gds")
    parser.add_argument("new_gds")
    parser.add_argument("--top", help="top cell; default the only top cell of each layout")
    parser.add_argument("--report", help="report file; the same text goes to stdout")
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    start = time.time()
    report = Report(args.report)
    if args.threads < 1:
        report.stop(f"--threads {args.threads} is not a thread count")
    kit_names, kit_path = read_kit_layers(report)

    old_layout, old_top = load(args.old_gds, args.top, report)
    new_layout, new_top = load(args.new_gds, args.top, report)
    if old_top.name != new_top.name:
        report.stop(f"top cells differ: {old_top.name} and {new_top.name}")
    if old_layout.dbu != new_layout.dbu:
        report.stop(f"database units differ: {old_layout.dbu} and {new_layout.dbu} um")
    dbu = old_layout.dbu
    read_time = time.time() - start

    old_indexes = layer_indexes(old_layout, old_top)
    new_indexes = layer_indexes(new_layout, new_top)
    old = (old_layout, old_top, old_indexes)
    new = (new_layout, new_top, new_indexes)
    specs = sorted(set(old_indexes) | set(new_indexes))

    # Instances pair up by the content of their cell and their placement;
    # only the unpaired ones and the top cell's own differences need a flat
    # XOR, inside windows that cover them
    old_keys = top_instance_keys(old_layout, old_top)
    new_keys = top_instance_keys(new_layout, new_top)
    old_count, new_count = Counter(old_keys), Counter(new_keys)
    old_unmatched = unmatched_instances(old_top, old_keys, old_count - new_count)
    new_unmatched = unmatched_instances(new_top, new_keys, new_count - old_count)

    top_xor = top_shape_xor(old, new, specs, args.threads)
    windows = defaultdict(db.Region)
    for spec in specs:
        windows[spec] += top_xor[spec]
    add_instance_windows(windows, old_unmatched, old_indexes)
    add_instance_windows(windows, new_unmatched, new_indexes)
    windows = {spec: region.merged() for spec, region in windows.items() if not region.is_empty()}
    xor = window_xor(old, new, windows, args.threads)

    report.add(
        "Mask change list, layer by layer",
        f"old          {args.old_gds}",
        f"new          {args.new_gds}",
        f"top cell     {old_top.name}",
        f"layer names  {kit_path}",
        f"metal        {', '.join(METAL_LAYERS)}",
        f"via          {', '.join(VIA_LAYERS)}",
        "base         every other layer",
        f"instances    {len(old_keys)} old, {len(new_keys)} new, "
        f"{len(old_unmatched)} old and {len(new_unmatched)} new without a match",
        "",
        f"{'layer':<22}{'gds':<9}{'class':<7}{'in':<6}{'xor polygons':>14}{'xor area um2':>18}"
        f"{'texts':>8}  result")

    faults = []
    differing = Counter()
    for spec in specs:
        name = kit_names.get(spec)
        kind = layer_class(name)
        window = windows.get(spec, db.Region())
        difference = xor.get(spec, db.Region())
        presence = "both" if spec in old_indexes and spec in new_indexes else \
                   "old" if spec in old_indexes else "new"
        old_texts = text_keys(old_layout, old_top, old_indexes.get(spec), window)
        new_texts = text_keys(new_layout, new_top, new_indexes.get(spec), window)
        texts = sum(((old_texts - new_texts) + (new_texts - old_texts)).values())
        differs = presence != "both" or not difference.is_empty() or texts > 0
        area = difference.area() * dbu * dbu
        label = f"{spec[0]}/{spec[1]}"
        report.add(f"{name or 'not in the kit':<22}{label:<9}{kind or 'none':<7}{presence:<6}"
                   f"{difference.count():>14}{area:>18.6f}{texts:>8}  {'differs' if differs else 'same'}")
        if kind is None:
            faults.append(f"FAIL layer: {label} is not in the kit's layer table, so it cannot be classed")
        elif differs:
            differing[kind] += 1
            if kind == "base":
                faults.append(f"FAIL base: {name} {label} differs, {difference.count()} XOR polygons, "
                              f"{area:.6f} um2, {texts} texts, in {presence}")

    report.add("",
               f"differ       {differing['base']} base and {differing['metal']} metal or via layers "
               f"of {len(specs)}",
               f"runtime      {time.time() - start:.1f} s on {args.threads} threads "
               f"({read_time:.1f} s reading)",
               *faults)
    report.close(bool(faults))


if __name__ == "__main__":
    main()
