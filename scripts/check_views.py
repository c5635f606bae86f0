#!/usr/bin/env python3
# ============================================================================
# check_views.py
# Hand-off LEF and Liberty read back against the plan
# ============================================================================

import argparse
import fnmatch
import json
import math
import os
import re
import sys
from bisect import bisect_left

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import (PIN_SIDES, SIGNAL_LAYERS, check_pin_table, plan_regions,  # noqa: E402
                             read_lef as read_macros, read_pin_table, read_plan_settings)

DESIGN = "darling_oxi"
CORNERS = (("slow", "slow_1p08V_125C"), ("fast", "fast_1p32V_m40C"))
EDGE_TOLERANCE = 0.01
SPAN_TOLERANCE = 0.5

# Port groups of the interface: patterns, clock, direction and the mode whose
# constraints give the budget
CORE_SCAN = [f"scan_in[{chain}]" for chain in range(15)]
CORE_SCAN_OUT = [f"scan_out[{chain}]" for chain in range(15)]
PORT_GROUPS = [
    ("video inputs",      ["s_nb_*", "s_wl_*"],                                       "core_clk", "input",  "func"),
    ("overlay outputs",   ["m_ov_*"],                                                 "core_clk", "output", "func"),
    ("APB inputs",        ["apb_psel", "apb_penable", "apb_pwrite", "apb_paddr*", "apb_pwdata*"],
                                                                                      "pclk",     "input",  "func"),
    ("APB outputs",       ["apb_prdata*", "apb_pready", "apb_pslverr"],               "pclk",     "output", "func"),
    ("core scan inputs",  CORE_SCAN,                                                  "core_clk", "input",  "shift"),
    ("core scan outputs", CORE_SCAN_OUT,                                              "core_clk", "output", "shift"),
    ("APB scan input",    ["scan_in[15]"],                                            "pclk",     "input",  "shift"),
    ("APB scan output",   ["scan_out[15]"],                                           "pclk",     "output", "shift"),
    ("resets",            ["core_rst_n", "presetn"],                                  None,       "reset",  None),
    ("clocks",            ["core_clk", "pclk"],                                       None,       "clock",  None),
    ("test controls",     ["scan_mode", "scan_en"],                                   None,       "held",   None),
]

# Table point of the figures: clock and data transition at the macro's pins
TRANSITION_NS = 0.1


class Failures:
    def __init__(self):
        self.items = []

    def check(self, condition, text):
        if not condition:
            self.items.append(text)
        return condition


def matches(name, patterns):
    return any(name == pattern or "*" in pattern and fnmatch.fnmatchcase(name, pattern) for pattern in patterns)


def group_of(pin):
    for name, patterns, *_ in PORT_GROUPS:
        if matches(pin, patterns):
            return name
    return None


# ----------------------------------------------------------------------------
# Plan
# ----------------------------------------------------------------------------

def read_site(path, name):
    match = re.search(rf"^SITE\s+{re.escape(name)}\s.*?^\s*SIZE\s+(\S+)\s+BY\s+(\S+)", open(path).read(), re.M | re.S)
    if not match:
        raise SystemExit(f"no site {name} in {path}")
    return float(match[1]), float(match[2])


# Core edges as the floorplan asks for them and initialize_floorplan snaps
# them: the lower left up to the site grid, the upper right down to whole
# sites and rows
def plan_core(settings, site):
    site_width, row_height = site
    margin = float(settings["core_margin"])
    wanted_ux = margin + math.floor((float(settings["die_width"]) - 2 * margin) / site_width) * site_width
    wanted_uy = margin + math.floor((float(settings["die_height"]) - 2 * margin) / row_height) * row_height
    lx = math.ceil(margin / site_width - 1e-9) * site_width
    ly = math.ceil(margin / row_height - 1e-9) * row_height
    ux = math.floor(wanted_ux / site_width + 1e-9) * site_width
    uy = ly + math.floor((wanted_uy - ly) / row_height + 1e-9) * row_height
    return tuple(round(edge, 3) for edge in (lx, ly, ux, uy))


# Pin spans by edge from the regions that check_floorplan.py derives for
# the plan: along y on the west and east edges, along x on the north edge
def plan_spans(settings):
    for variable in ("FLOW_HOME", "PDK_ROOT"):
        if variable not in os.environ:
            raise SystemExit(f"{variable} is not set, so the plan's pin spans cannot be derived")
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
    sram_dir = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_sram")
    site = read_site(os.path.join(platform, "lef", "sg13g2_stdcell.lef"), settings["site_name"])
    macros = read_macros([os.path.join(sram_dir, "lef", settings[sram] + ".lef") for sram in ("band_sram", "line_sram")])
    die = (0.0, 0.0, float(settings["die_width"]), float(settings["die_height"]))
    _, ranges = plan_regions(die, plan_core(settings, site), macros, settings)
    return {side: (y0, y1) if side in ("west", "east") else (x0, x1) for side, (x0, y0, x1, y1) in ranges.items()}


# Pin table of a derivative, named relative to the repository as in
# check_floorplan.py
def plan_pin_table(settings_path, settings):
    name = settings.get("pin_table", "").strip('"')
    if not name:
        return None, None
    if not os.path.isabs(name):
        name = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(settings_path)), "..", name))
    return name, read_pin_table(name)


# ----------------------------------------------------------------------------
# LEF
# ----------------------------------------------------------------------------

def read_lef(path):
    text = open(path).read()
    macro = re.search(r"^MACRO\s+(\S+)(.*?)^END\s+\1\s*$", text, re.M | re.S)
    if not macro:
        raise SystemExit(f"FAIL {path} has no MACRO")
    body = macro[2]
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", body, re.M)
    pins = {}
    for name, pin_body in re.findall(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
        direction = re.search(r"DIRECTION\s+(\w+)", pin_body)
        use = re.search(r"USE\s+(\w+)", pin_body)
        pins[name] = {
            "direction": direction[1] if direction else "INOUT",
            "use": use[1] if use else "SIGNAL",
            "shapes": layer_rects(pin_body),
        }
    obstruction = re.search(r"^\s*OBS\b(.*?)^\s*END\s*$", body, re.M | re.S)
    return {
        "name": macro[1],
        "width": float(size[1]) if size else None,
        "height": float(size[2]) if size else None,
        "pins": pins,
        "obstructions": layer_rects(obstruction[1]) if obstruction else [],
    }


def layer_rects(text):
    shapes, layer = [], None
    for line in text.splitlines():
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT" and layer:
            shapes.append((layer, *map(float, words[-4:])))
    return shapes


def edge_of(rect, width, height):
    _, x1, y1, x2, y2 = rect
    if x1 <= EDGE_TOLERANCE:
        return "west"
    if x2 >= width - EDGE_TOLERANCE:
        return "east"
    if y2 >= height - EDGE_TOLERANCE:
        return "north"
    if y1 <= EDGE_TOLERANCE:
        return "south"
    return "inside"


def check_lef(lef, settings, plan, figures, liberty_pins, failures):
    lines = []
    width, height = lef["width"], lef["height"]
    die = (float(settings["die_width"]), float(settings["die_height"]))
    failures.check(lef["name"] == DESIGN, f"LEF macro is {lef['name']}, not {DESIGN}")
    failures.check((width, height) == die, f"LEF size {width} x {height} against the floorplan's {die[0]} x {die[1]}")

    # Sign-off's die must match too, because the margins below take its mean
    # clock arrivals, and those of the other outline would go unnoticed
    signed = (figures.get("die_width_um"), figures.get("die_height_um"))
    failures.check(signed == die, f"sign-off's die {signed[0]} x {signed[1]} against the floorplan's {die[0]} x {die[1]}")
    lines += [f"macro {lef['name']}, {width:,.2f} x {height:,.2f} um (floorplan {die[0]:,.2f} x {die[1]:,.2f})", ""]

    # Signal pins by edge and layer
    layer_of_edge = {"west": settings["pin_hor_layer"], "east": settings["pin_hor_layer"],
                     "north": settings["pin_ver_layer"], "south": settings["pin_ver_layer"]}
    signals = {name: pin for name, pin in lef["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    columns = "{:46} {:>5}  {:6} {:6} {:7} {:>20}"
    lines += ["Signal pins by edge and layer", columns.format("ports", "pins", "plan", "edges", "layers", "span um")]
    planned = set()
    for patterns, side in PIN_SIDES:
        names = sorted(name for name in signals if matches(name, patterns))
        planned.update(names)
        failures.check(names, f"LEF has no pin of {' '.join(patterns)}")
        if not names:
            continue
        edges, layers, along = set(), set(), []
        for name in names:
            shapes = signals[name]["shapes"]
            if not failures.check(shapes, f"LEF pin {name} has no shape"):
                continue
            for rect in shapes:
                edge = edge_of(rect, width, height)
                edges.add(edge)
                layers.add(rect[0])
                along += [rect[2], rect[4]] if edge in ("west", "east") else [rect[1], rect[3]]
                failures.check(edge == side, f"LEF pin {name} on the {edge} edge, planned {side}")
                low, high = plan["spans"][side]
                centre = (rect[2] + rect[4]) / 2 if side in ("west", "east") else (rect[1] + rect[3]) / 2
                failures.check(low - SPAN_TOLERANCE <= centre <= high + SPAN_TOLERANCE,
                               f"LEF pin {name} at {centre:,.2f} um, off the {side} span of {low:,.2f} to {high:,.2f}")
                failures.check(rect[0] == layer_of_edge.get(side),
                               f"LEF pin {name} on {rect[0]}, the {side} edge takes {layer_of_edge.get(side)}")
        lines.append(columns.format(" ".join(patterns), len(names), side, ",".join(sorted(edges)), ",".join(sorted(layers)),
                                    f"{min(along):,.1f} to {max(along):,.1f}"))
    unplanned = sorted(set(signals) - planned)
    failures.check(not unplanned, f"LEF pins outside the plan: {' '.join(unplanned[:8])}")
    if liberty_pins is not None:
        failures.check(set(signals) == liberty_pins,
                       f"LEF and Liberty pins differ: {' '.join(sorted(set(signals) ^ liberty_pins)[:8])}")
        lines.append(f"{len(signals)} signal pins, the same names as the Liberty's")
    if plan["variant"]:
        lines.append("planned spans: " + ", ".join(f"{side} {low:,.1f} to {high:,.1f}"
                                                   for side, (low, high) in plan["spans"].items()) + " um")

    # Edge and order of the pin table, where the plan fixes the pins
    if plan["table"] is not None:
        placed = {"die": (0.0, 0.0, width, height), "pins": {}}
        for name, pin in lef["pins"].items():
            shapes = pin["shapes"]
            centre = (sum(shape[1] + shape[3] for shape in shapes) / (2 * len(shapes)),
                      sum(shape[2] + shape[4] for shape in shapes) / (2 * len(shapes))) if shapes else None
            placed["pins"][name] = {"at": centre, "special": pin["use"] in ("POWER", "GROUND")}
        order = Failures()
        check_pin_table(placed, plan["table"], order)
        for text in order.items:
            failures.check(False, f"LEF {text}")
        lines.append(f"pin order of {os.path.relpath(plan['table_path'])}: " + ", ".join(
            f"{edge} {len(ports)}" for edge, ports in plan["table"].items()) + " pins")
    else:
        failures.check(settings["floorplan_plan"] == "release",
                       f"the {settings['floorplan_plan']} plan names no pin table, so the pin order cannot be read back")

    # Supply straps
    lines += ["", "Supply pins", "{:5} {:7} {:>7} {:>9} {:>9} {:>11}  {}".format(
        "net", "use", "straps", "width um", "pitch um", "height um", "layers")]
    pitch = float(settings["strap_tm1_pitch"])
    strap_width = float(settings["strap_tm1_width"])
    for net, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        pin = lef["pins"].get(net)
        if not failures.check(pin is not None, f"LEF has no {net} pin"):
            continue
        failures.check(pin["use"] == use, f"LEF {net} is USE {pin['use']}, not {use}")
        layers = sorted({shape[0] for shape in pin["shapes"]})
        failures.check(layers == ["TopMetal1"], f"LEF {net} on {' '.join(layers)}, planned TopMetal1 only")
        straps = sorted({(x1, x2) for layer, x1, y1, x2, y2 in pin["shapes"]
                         if layer == "TopMetal1" and y1 <= EDGE_TOLERANCE and y2 >= height - EDGE_TOLERANCE})
        failures.check(len(straps) >= 2, f"LEF {net} has {len(straps)} full-height TopMetal1 straps")
        widths = {round(x2 - x1, 3) for x1, x2 in straps}
        steps = {round(b[0] - a[0], 3) for a, b in zip(straps, straps[1:])}
        failures.check(widths == {strap_width}, f"LEF {net} strap widths {sorted(widths)}, planned {strap_width}")
        failures.check(steps == {pitch}, f"LEF {net} strap pitch {sorted(steps)}, planned {pitch}")
        lines.append("{:5} {:7} {:>7} {:>9} {:>9} {:>11}  {}".format(
            net, pin["use"], len(straps), ",".join(f"{w:g}" for w in sorted(widths)),
            ",".join(f"{s:g}" for s in sorted(steps)), f"{height:,.2f}", " ".join(layers)))

    # Obstructions
    lines += ["", "Obstructions", "{:10} {:>7} {:>9}".format("layer", "rects", "cover %")]
    by_layer = {}
    for layer, x1, y1, x2, y2 in lef["obstructions"]:
        count, area = by_layer.get(layer, (0, 0.0))
        by_layer[layer] = (count + 1, area + (x2 - x1) * (y2 - y1))
    for layer in sorted(by_layer):
        count, area = by_layer[layer]
        lines.append("{:10} {:>7} {:>9.1f}".format(layer, count, 100.0 * area / (width * height)))
    for layer in sorted(SIGNAL_LAYERS):
        failures.check(layer in by_layer, f"LEF has no obstruction on {layer}")
    every_shape = lef["obstructions"] + [shape for pin in lef["pins"].values() for shape in pin["shapes"]]
    top = [shape for shape in every_shape if shape[0] == "TopMetal2"]
    failures.check(not top, f"LEF has {len(top)} shapes on TopMetal2, which is the chip's")
    lines.append(f"TopMetal2: {len(top)} shapes")
    return lines


# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------

TOKEN = re.compile(r"\s*(?:(\w+)\s*\(([^)]*)\)\s*\{|(\})|(\w+)\s*:\s*(\"[^\"]*\"|[^;]*);|(\w+)\s*\(([^)]*)\)\s*;)", re.S)


def read_liberty(path):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S).replace("\\\n", " ")
    root = {"type": "", "name": "", "attrs": {}, "groups": []}
    stack, position = [root], 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            if text[position:].strip():
                raise SystemExit(f"FAIL {path}: unparsed text: {text[position:position + 60]!r}")
            break
        position = match.end()
        if match[1]:
            group = {"type": match[1], "name": match[2].strip().strip('"'), "attrs": {}, "groups": []}
            stack[-1]["groups"].append(group)
            stack.append(group)
        elif match[3]:
            stack.pop()
        elif match[4]:
            stack[-1]["attrs"][match[4]] = match[5].strip().strip('"')
        else:
            stack[-1]["attrs"][match[6]] = match[7]
    if len(stack) != 1 or not root["groups"]:
        raise SystemExit(f"FAIL {path}: unbalanced groups")
    return root["groups"][0]


def numbers(text):
    return [float(value) for value in re.findall(r"-?\d+\.?\d*(?:[eE]-?\d+)?", text)]


def table_value(table, templates, point):
    """Value of a lookup table at point {variable: value}, linear between indices."""
    template = templates.get(table["name"], {"attrs": {}})["attrs"]
    axes = []
    for axis in ("1", "2"):
        variable = template.get(f"variable_{axis}")
        index = table["attrs"].get(f"index_{axis}") or template.get(f"index_{axis}")
        if variable and index:
            axes.append((variable, numbers(index)))
    values = numbers(table["attrs"]["values"])
    if not axes:
        return values[0]

    def weights(index, value):
        if len(index) == 1:
            return [(0, 1.0)]
        upper = min(max(bisect_left(index, value), 1), len(index) - 1)
        share = (value - index[upper - 1]) / (index[upper] - index[upper - 1])
        return [(upper - 1, 1.0 - share), (upper, share)]

    first = weights(axes[0][1], point[axes[0][0]])
    if len(axes) == 1:
        return sum(values[i] * w for i, w in first)
    second = weights(axes[1][1], point[axes[1][0]])
    columns = len(axes[1][1])
    return sum(values[i * columns + j] * wi * wj for i, wi in first for j, wj in second)


def liberty_pins(library):
    cell = next(group for group in library["groups"] if group["type"] == "cell")
    pins = {}
    for group in cell["groups"]:
        members = [group] if group["type"] == "pin" else [g for g in group["groups"] if g["type"] == "pin"]
        for pin in members:
            pins[pin["name"]] = pin
    return pins


def pin_arcs(pin, templates, load):
    """Arcs of a pin: (kind, clock, value at the table point) for each timing group."""
    arcs = []
    for timing in (group for group in pin["groups"] if group["type"] == "timing"):
        kind = timing["attrs"].get("timing_type", "combinational")
        clock = timing["attrs"].get("related_pin")
        if kind == "rising_edge":
            kind = "clock_to_output_min" if "sdf_cond" in timing["attrs"] else "clock_to_output_max"
        point = {"related_pin_transition": TRANSITION_NS, "constrained_pin_transition": TRANSITION_NS,
                 "input_net_transition": TRANSITION_NS, "total_output_net_capacitance": load}
        values = [table_value(table, templates, point) for table in timing["groups"]
                  if table["type"] in ("rise_constraint", "fall_constraint", "cell_rise", "cell_fall")]
        if values:
            arcs.append((kind, clock, min(values) if kind.endswith("_min") or kind.startswith("min_") else max(values)))
    return arcs


def read_budgets(path):
    """Port delays, loads and clock periods of a hand-off SDC."""
    budgets, loads, periods = {}, {}, {}
    for line in open(path):
        delay = re.match(r"set_(input|output)_delay\s+(\S+)\s+-clock\s+\[get_clocks\s+\{(\S+)\}\]\s+-(min|max)\b.*"
                         r"\[get_ports\s+\{([^}]+)\}\]\s*$", line)
        if delay:
            budgets[(delay[5], delay[4])] = (delay[3], float(delay[2]))
        load = re.match(r"set_load\s+-pin_load\s+(\S+)\s+\[get_ports\s+\{([^}]+)\}\]", line)
        if load:
            loads[load[2]] = float(load[1])
        clock = re.match(r"create_clock\s+-name\s+(\S+)\s+-period\s+(\S+)", line)
        if clock:
            periods[clock[1]] = float(clock[2])
    return budgets, loads, periods


def read_mode_budgets(views, suffix, failures):
    sdc = {}
    for mode in ("func", "shift"):
        path = os.path.join(views, f"{DESIGN}_{mode}{suffix}.sdc")
        if failures.check(os.path.exists(path), f"no hand-off SDC {path}"):
            sdc[mode] = read_budgets(path)
    return sdc


def check_liberty(views, figures, failures, by_corner=False):
    lines, pin_names = [], None
    if not by_corner:
        sdc = read_mode_budgets(views, "", failures)
        if len(sdc) < 2:
            return lines, pin_names

    for corner, corner_name in CORNERS:
        # Budgets of the corner's own SDC, where the views hold one a corner
        if by_corner:
            sdc = read_mode_budgets(views, f"_{corner}", failures)
            if len(sdc) < 2:
                continue
        path = os.path.join(views, f"{DESIGN}_{corner}.lib")
        try:
            library = read_liberty(path)
        except OSError as error:
            failures.check(False, f"cannot read {path}: {error.strerror}")
            continue
        templates = {group["name"]: group for group in library["groups"] if group["type"] == "lu_table_template"}
        pins = liberty_pins(library)
        pin_names = set(pins)
        mean = {clock: figures.get(f"clock_arrival_{clock}_func_{corner_name}_ns") for clock in ("core_clk", "pclk")}
        for clock, value in mean.items():
            failures.check(value is not None, f"sign-off has no mean arrival of {clock} at {corner_name}")

        lines += ["", f"Liberty {os.path.basename(path)} ({library['name']}), at {TRANSITION_NS} ns clock and data "
                  f"transition, loads of the SDC",
                  "{:18} {:>5} {:>6} {:>9} {:>9} {:>8} {:>11} {:>8} {:>8} {:>11}".format(
                      "ports", "pins", "arcs", "setup", "hold", "budget", "late margin", "hold mgn", "period",
                      "cap fF")]
        for name, patterns, clock, kind, mode in PORT_GROUPS:
            members = sorted(pin for pin in pins if group_of(pin) == name)
            if not failures.check(members, f"{corner}: Liberty has no port of {name}"):
                continue
            caps = [1000 * float(pins[pin]["attrs"].get("capacitance", "nan")) for pin in members]
            cap_text = f"{min(caps):.1f}-{max(caps):.1f}"
            budgets, loads, periods = sdc[mode] if mode else sdc["func"]
            late, early, timed, idle = [], [], 0, []
            budget = None
            for pin in members:
                load = loads.get(pin, 0.0)
                arcs = pin_arcs(pins[pin], templates, load)
                if kind in ("input", "output"):
                    want = ("setup_rising", "hold_rising") if kind == "input" else \
                        ("clock_to_output_max", "clock_to_output_min")
                    found = {arc[0]: arc for arc in arcs if arc[1] == clock}
                    if not arcs and float(pins[pin]["attrs"].get("capacitance", 0)) == 0.0 and kind == "input":
                        idle.append(pin)
                        continue
                    for needed in want:
                        failures.check(needed in found, f"{corner}: {pin} has no {needed} arc to {clock}")
                    if all(needed in found for needed in want):
                        timed += 1
                        late.append(found[want[0]][2])
                        early.append(found[want[1]][2])
                    budget = budgets.get((pin, "max"), budget)
                    failures.check((pin, "max") in budgets, f"{mode} SDC has no budget for {pin}")
                elif kind == "reset":
                    recovery = [arc for arc in arcs if arc[0] in ("setup_rising", "recovery_rising")]
                    failures.check(recovery, f"{corner}: reset {pin} has no recovery arc")
                    if recovery:
                        timed += 1
                        late.append(max(arc[2] for arc in recovery))
                elif kind == "clock":
                    insertion = {arc[0]: arc[2] for arc in arcs}
                    for needed in ("max_clock_tree_path", "min_clock_tree_path"):
                        failures.check(needed in insertion, f"{corner}: clock {pin} has no {needed}")
                    if "max_clock_tree_path" in insertion and "min_clock_tree_path" in insertion:
                        timed += 1
                        late.append(insertion["max_clock_tree_path"])
                        early.append(insertion["min_clock_tree_path"])
                elif kind == "held":
                    failures.check(not arcs, f"{corner}: {pin} is held constant in mode func but has arcs")

            arcs_text = f"{timed}/{len(members)}"
            if kind in ("input", "output"):
                failures.check(late and early, f"{corner}: {name} has no figure")
                failures.check(mean[clock] is not None, f"{corner}: no mean {clock} arrival in the sign-off report")
                if not (late and early) or budget is None or mean[clock] is None:
                    continue
                reference, delay = budget
                period = periods[clock]
                if kind == "input":
                    # Launch at the mean arrival plus the budget, capture by the model's setup
                    setup, hold = max(late), max(early)
                    late_margin = period - delay - mean[clock] - setup
                    hold_margin = mean[clock] - hold
                else:
                    setup, hold = max(late), min(early)
                    late_margin = period - delay + mean[clock] - setup
                    hold_margin = hold - mean[clock]
                failures.check(late_margin >= 0 and hold_margin >= 0,
                               f"{corner}: {name} leaves the chip less than its budget")
                lines.append("{:18} {:>5} {:>6} {:>9.3f} {:>9.3f} {:>8.1f} {:>11.3f} {:>8.3f} {:>8.3f} {:>11}".format(
                    name, len(members), arcs_text, setup, hold, delay, late_margin, hold_margin, period, cap_text))
                if idle:
                    lines.append(f"{'':18} no load and no arc: {' '.join(idle)}")
            elif kind == "reset":
                failures.check(late, f"{corner}: {name} has no figure")
                if late:
                    lines.append("{:18} {:>5} {:>6} {:>9.3f} {:>9} {:>8} {:>11} {:>8} {:>8} {:>11}".format(
                        name, len(members), arcs_text, max(late), "-", "-", "-", "-", "-", cap_text))
            elif kind == "clock":
                failures.check(late and early, f"{corner}: {name} has no figure")
                if late and early:
                    lines.append("{:18} {:>5} {:>6} {:>9} {:>9} {:>8} {:>11} {:>8} {:>8} {:>11}".format(
                        name, len(members), arcs_text, "-", "-", "-", "-", "-", "-", cap_text))
                    for pin in members:
                        insertion = {arc[0]: arc[2] for arc in pin_arcs(pins[pin], templates, 0.0)}
                        if mean[pin] is None or None in (insertion.get("min_clock_tree_path"), insertion.get("max_clock_tree_path")):
                            failures.check(False, f"{corner}: {pin} has no insertion delay or no mean register arrival")
                            continue
                        lines.append(f"{'':18} {pin} insertion delay {insertion['min_clock_tree_path']:.3f} to "
                                     f"{insertion['max_clock_tree_path']:.3f} ns, mean register arrival "
                                     f"{mean[pin]:.3f} ns")
            else:
                lines.append("{:18} {:>5} {:>6} {:>9} {:>9} {:>8} {:>11} {:>8} {:>8} {:>11}".format(
                    name, len(members), "0", "-", "-", "-", "-", "-", "-", cap_text))
        ungrouped = sorted(pin for pin in pins if group_of(pin) is None)
        failures.check(not ungrouped, f"{corner}: Liberty pins in no group: {' '.join(ungrouped[:8])}")
    return lines, pin_names


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("views")
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--variant", default=os.environ.get("FLOW_VARIANT", ""),
                        help="derivative layout, a folder under flow/ (default: FLOW_VARIANT)")
    parser.add_argument("--signoff", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--by-corner", action="store_true",
                        help="the views hold one SDC for each mode and corner")
    args = parser.parse_args()

    failures = Failures()
    try:
        settings = read_plan_settings(args.settings, args.variant)
        table_path, table = plan_pin_table(args.settings, settings)
        plan = {"variant": args.variant, "spans": plan_spans(settings), "table_path": table_path, "table": table}
    except KeyError as error:
        sys.exit(f"FAIL the settings give no {error}, so the plan cannot be derived")
    except (OSError, ValueError) as error:
        sys.exit(f"FAIL cannot derive the plan: {error}")
    except SystemExit as error:
        sys.exit(f"FAIL {error}")
    try:
        figures = json.load(open(args.signoff))["figures"]
        lef = read_lef(os.path.join(args.views, f"{DESIGN}.lef"))
    except (OSError, ValueError, KeyError) as error:
        sys.exit(f"FAIL cannot read the views or sign-off's figures: {error}")

    liberty_lines, pin_names = check_liberty(args.views, figures, failures, args.by_corner)
    lines = [f"LEF {os.path.join(args.views, DESIGN + '.lef')}", ""]
    if args.variant:
        lines += [f"variant {args.variant}, floorplan plan {settings['floorplan_plan']}", ""]
    lines += check_lef(lef, settings, plan, figures, pin_names, failures)
    lines += liberty_lines
    lines += [
        "",
        "setup and hold: worst of the group's setup or clock-to-output (late) and hold or",
        "clock-to-output (early) at the table point, in ns from the clock at the macro's pin.",
        "Margins assume the chip's registers are clocked at the macro's mean register",
        "arrival, the reference of the budgets, and leave out the chip's uncertainty:",
        "input late margin = period - budget - mean arrival - setup, hold margin = mean",
        "arrival - hold; output late margin = period - budget + mean arrival - clock-to-",
        "output, hold margin = early clock-to-output - mean arrival. Scan budgets are of",
        "mode shift, the models of mode func. The reset figure is the recovery time.",
        "",
    ]
    lines += [f"FAIL {text}" for text in failures.items] or ["PASS views_readback  LEF and Liberty match the plan"]

    text = "\n".join(lines) + "\n"
    os.makedirs(os.path.dirname(args.report) or ".", exist_ok=True)
    with open(args.report, "w") as report:
        report.write(text)
    print(text, end="")
    return 1 if failures.items else 0


if __name__ == "__main__":
    sys.exit(main())
