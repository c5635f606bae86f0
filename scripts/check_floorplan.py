#!/usr/bin/env python3
# ============================================================================
# check_floorplan.py
# Placed layout against the floorplan and scan plan
# ============================================================================

import argparse
import fnmatch
import os
import re
import sys
from collections import defaultdict

SETTINGS = "flow/settings.tcl"

# Plans of the SRAMs by floorplan_plan: group, index, region, orientation
TURNED_PAIRS = [
    ("nb", 0, "west pair", "R90"),
    ("nb", 1, "west pair", "R90"),
    ("nb", 2, "west pair", "R270"),
    ("green", 3, "west pair", "R270"),
    ("ratio", 0, "east pair", "R90"),
    ("ratio", 1, "east pair", "R90"),
    ("ratio", 2, "east pair", "R270"),
    ("ratio", 3, "east pair", "R270"),
]
SRAM_PLANS = {
    "release": TURNED_PAIRS + [
        ("green", 0, "north strip", "R0"),
        ("green", 1, "south strip", "MX"),
        ("green", 2, "south strip", "MX"),
        ("line", 0, "south-west", "MX"),
    ],
    "compact": TURNED_PAIRS + [
        ("green", 0, "north strip", "R0"),
        ("green", 2, "north strip", "R0"),
        ("green", 1, "south strip", "MX"),
        ("line", 0, "south-west", "MX"),
    ],
}

# DEF names of the orientations that the plan uses
ORIENTATION_NAMES = {"R0": "N", "R90": "W", "R180": "S", "R270": "E", "MX": "FS", "MY": "FN"}

PIN_SIDES = [
    (["s_nb_*", "s_wl_*"], "west"),
    (["m_ov_*"], "east"),
    (["apb_*", "core_clk", "pclk", "core_rst_n", "presetn", "scan_*"], "north"),
]

SIGNAL_LAYERS = {"Metal1", "Metal2", "Metal3", "Metal4", "Metal5"}
SUPPLY_LAYERS = SIGNAL_LAYERS | {"TopMetal1"}
CHAIN_COUNT = 16
SCAN_MASTERS = ("sg13g2_sdfrbp_", "sg13g2_sdfrbpq_")
PLAIN_FLOPS = ("sg13g2_dfrbp", "sg13g2_sdfbbp", "sg13g2_dlh", "sg13g2_dll")
PASS_CELLS = {"X": r"sg13g2_(buf|dlygate)", "Y": r"sg13g2_inv_"}


class Failures:
    def __init__(self):
        self.items = []

    def check(self, condition, text):
        if not condition:
            self.items.append(text)
        return condition


# ----------------------------------------------------------------------------
# Reading
# ----------------------------------------------------------------------------

def read_settings(path):
    text = open(path).read()
    values = {}
    for name, value in re.findall(r"^set\s+(\w+)\s+(\S+)\s*$", text, re.M):
        values[name] = value
    for match in re.finditer(r"^set\s+(\w+)\s+\{", text, re.M):
        depth, end = 1, match.end()
        while depth and end < len(text):
            depth += {"{": 1, "}": -1}.get(text[end], 0)
            end += 1
        values[match.group(1)] = text[match.end():end - 1].split()
    return values


# A derivative layout's settings.tcl, under the folder that FLOW_VARIANT
# names, is read over the release settings, as the flow sources it
def read_plan_settings(path, variant):
    settings = read_settings(path)
    # A variant may build on another's settings, which it sources first, and
    # that one on a third
    overlays = []
    while variant:
        overlay = os.path.join(os.path.dirname(path), variant, "settings.tcl")
        if not os.path.isfile(overlay):
            raise SystemExit(f"no settings for the variant {variant}: {overlay}")
        overlays.append(overlay)
        base = re.search(r"^source \[file join \[file dirname \[info script\]\] \.\. (\w+) settings\.tcl\]",
                         open(overlay).read(), re.M)
        variant = base.group(1) if base else ""
    for overlay in reversed(overlays):
        settings.update(read_settings(overlay))
    if settings.get("floorplan_plan") not in SRAM_PLANS:
        raise SystemExit(f"floorplan_plan is {settings.get('floorplan_plan')}, not one of {', '.join(SRAM_PLANS)}")
    return settings


def read_pin_table(path):
    edges = defaultdict(list)
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise SystemExit(f"cannot read the pin table {path}: {error.strerror}")
    for number, line in enumerate(lines, 1):
        if line.startswith("#") or not line.strip():
            continue
        fields = line.split("\t")
        if len(fields) != 7 or fields[0] not in ("west", "east", "north", "south") or not fields[1].isdigit():
            raise SystemExit(f"{path}:{number}: unparsed line {line!r}")
        edges[fields[0]].append((int(fields[1]), fields[2]))
    return {edge: [port for _, port in sorted(pins)] for edge, pins in edges.items()}


def read_lef(paths):
    macros = {}
    for path in paths:
        text = open(path).read()
        for name, body in re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1\s*$", text, re.M | re.S):
            size = re.search(r"SIZE\s+(\S+)\s+BY\s+(\S+)", body)
            pins = {}
            for pin, pin_body in re.findall(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
                direction = re.search(r"DIRECTION\s+(\w+)", pin_body)
                pins[pin] = direction.group(1) if direction else "INOUT"
            cls = re.search(r"CLASS\s+(\w+)", body)
            macros[name] = {
                "width": float(size.group(1)),
                "height": float(size.group(2)),
                "pins": pins,
                "block": cls is not None and cls.group(1) == "BLOCK",
            }
    return macros


def section(text, name):
    match = re.search(rf"^{name}\s+\d+\s*;(.*?)^END\s+{name}", text, re.M | re.S)
    if not match:
        raise SystemExit(f"DEF has no {name} section")
    return match.group(1)


def unescape(name):
    return name.replace("\\", "")


def escape(name):
    return re.sub(r"([\[\]])", r"\\\1", name)


def read_def(path):
    text = open(path).read()
    units = float(re.search(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text, re.M).group(1))
    die = [float(v) / units for v in re.search(r"^DIEAREA\s+\(\s*(\S+)\s+(\S+)\s*\)\s*\(\s*(\S+)\s+(\S+)\s*\)", text, re.M).groups()]

    rows = []
    for x, y, count, step in re.findall(r"^ROW\s+\S+\s+\S+\s+(\S+)\s+(\S+)\s+\S+\s+DO\s+(\d+)\s+BY\s+1\s+STEP\s+(\S+)", text, re.M):
        rows.append((float(x) / units, float(y) / units, int(count) * float(step) / units))

    components = {}
    for entry in section(text, "COMPONENTS").split(";"):
        match = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(\S+)\s+(\S+)\s*\)\s+(\S+)", entry, re.S)
        if match:
            name, master, x, y, orientation = match.groups()
            components[unescape(name)] = (master, float(x) / units, float(y) / units, orientation)
        elif entry.strip():
            unplaced = re.match(r"\s*-\s+(\S+)", entry)
            components[unescape(unplaced.group(1))] = (entry.split()[2], None, None, None)

    pins = {}
    for entry in section(text, "PINS").split(";"):
        match = re.match(r"\s*-\s+(\S+)\s+\+\s+NET\s+(\S+)", entry)
        if not match:
            continue
        name = unescape(match.group(1))
        layers = re.findall(r"LAYER\s+(\S+)", entry)
        placed = re.search(r"(?:PLACED|FIXED)\s+\(\s*(\S+)\s+(\S+)\s*\)", entry)
        special = "+ SPECIAL" in entry
        direction = re.search(r"DIRECTION\s+(\w+)", entry)
        pins[name] = {
            "net": unescape(match.group(2)),
            "direction": direction.group(1) if direction else "INOUT",
            "layers": layers,
            "at": (float(placed.group(1)) / units, float(placed.group(2)) / units) if placed else None,
            "special": special,
        }

    nets = {}
    net_layers = set()
    for entry in section(text, "NETS").split(";"):
        match = re.match(r"\s*-\s+(\S+)", entry)
        if not match:
            continue
        terms = [(unescape(inst), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", entry.split("+")[0][match.end():])]
        nets[unescape(match.group(1))] = terms
        net_layers.update(re.findall(r"(?:ROUTED|NEW)\s+(\S+)", entry))

    special_layers = set()
    for entry in section(text, "SPECIALNETS").split(";"):
        special_layers.update(re.findall(r"(?:ROUTED|NEW)\s+(\S+)", entry))

    return {"die": die, "rows": rows, "components": components, "pins": pins,
            "nets": nets, "net_layers": net_layers, "special_layers": special_layers}


# ----------------------------------------------------------------------------
# Geometry
# ----------------------------------------------------------------------------

def placed_box(component, macros):
    master, x, y, orientation = component
    width, height = macros[master]["width"], macros[master]["height"]
    if orientation in ("W", "E", "FW", "FE"):
        width, height = height, width
    return (x, y, x + width, y + height)


def overlap(a, b):
    return max(0.0, min(a[2], b[2]) - max(a[0], b[0])) * max(0.0, min(a[3], b[3]) - max(a[1], b[1]))


def inside(box, outer, slack=0.01):
    return box[0] >= outer[0] - slack and box[1] >= outer[1] - slack and box[2] <= outer[2] + slack and box[3] <= outer[3] + slack


def plan_regions(die, core, macros, settings):
    if settings["floorplan_plan"] == "compact":
        return compact_regions(die, core, macros, settings)
    return release_regions(die, core, macros, settings)


def release_regions(die, core, macros, settings):
    band = macros[settings["band_sram"]]
    line = macros[settings["line_sram"]]
    long_side, short_side = band["width"], band["height"]
    halo = float(settings["macro_halo"])
    channel = float(settings["macro_channel"])
    gap = float(settings["macro_stack_gap"])
    lx, ly, ux, uy = core
    pair_width = 2 * short_side + channel
    pair_height = 2 * long_side + gap
    strip_west = lx + pair_width + halo
    centre = (strip_west, ly + short_side + halo, ux - pair_width - halo, uy - short_side - halo)
    north_east_west = strip_west + long_side + halo
    return {
        "west pair": [(lx, uy - pair_height, lx + pair_width, uy)],
        "east pair": [(ux - pair_width, ly, ux, ly + pair_height)],
        "north strip": [(strip_west, uy - short_side, strip_west + long_side, uy)],
        "south strip": [(strip_west, ly, strip_west + 2 * long_side + gap, ly + short_side)],
        "centre": [centre],
        "south-west": [(lx, ly, lx + pair_width, uy - pair_height - halo)],
        "north-east": [(north_east_west, centre[3], ux, uy),
                       (ux - pair_width, ly + pair_height + halo, ux, centre[3])],
    }, {
        "west": (die[0], ly + line["height"], die[0], uy - pair_height),
        "east": (die[2], ly + pair_height, die[2], die[3]),
        "north": (north_east_west, die[3], die[2], die[3]),
    }


# Same sizes as flow/compact/macros.tcl. G1 stands alone in the south
# strip, so the centre also takes the ground east of it down to the core's
# south edge.
def compact_regions(die, core, macros, settings):
    band = macros[settings["band_sram"]]
    line = macros[settings["line_sram"]]
    long_side, short_side = band["width"], band["height"]
    halo = float(settings["macro_halo"])
    channel = float(settings["macro_channel"])
    gap = float(settings["macro_stack_gap"])
    lx, ly, ux, uy = core
    pair_width = 2 * short_side + channel
    pair_height = 2 * long_side + gap
    strip_west = lx + pair_width + halo
    strip_east = strip_west + long_side + gap
    east_top = ly + pair_height
    centre = (strip_west, ly + short_side + halo, ux - pair_width - halo, uy - short_side - halo)
    north_east_west = strip_east + long_side + halo

    # Video pins keep 2 um off the line store and the west pair, as the
    # floorplan's pin spans do
    pin_clearance = 2.0
    return {
        "west pair": [(lx, uy - pair_height, lx + pair_width, uy)],
        "east pair": [(ux - pair_width, ly, ux, east_top)],
        "north strip": [(strip_west, uy - short_side, strip_east + long_side, uy)],
        "south strip": [(strip_west, ly, strip_west + long_side, ly + short_side)],
        "centre": [centre, (strip_west + long_side + halo, ly, centre[2], centre[1])],
        "south-west": [(lx, ly, lx + pair_width, uy - pair_height - halo)],
        "north-east": [(north_east_west, east_top + halo, ux, uy),
                       (ux - pair_width, east_top + halo, north_east_west, centre[3])],
    }, {
        "west": (die[0], ly + line["height"] + pin_clearance, die[0], uy - pair_height - pin_clearance),
        "east": (die[2], east_top + halo, die[2], uy),
        "north": (north_east_west, die[3], ux, die[3]),
    }


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

def check_macros(design, macros, settings, regions, failures):
    plan = SRAM_PLANS[settings["floorplan_plan"]]
    found = {}
    for group in ("nb", "green", "ratio", "line"):
        pattern = settings[f"{group}_pattern"]
        names = sorted((name for name, component in design["components"].items()
                        if macros.get(component[0], {}).get("block") and fnmatch.fnmatchcase(name, pattern)),
                       key=lambda name: [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)])
        for index, name in enumerate(names):
            found[(group, index)] = name

    halo = float(settings["macro_halo"])
    boxes = {}
    for group, index, region, orientation in plan:
        name = found.get((group, index))
        if not failures.check(name is not None, f"SRAM {group}{index} not found"):
            continue
        component = design["components"][name]
        failures.check(component[1] is not None, f"{name} is not placed")
        if component[1] is None:
            continue
        box = placed_box(component, macros)
        boxes[name] = box
        failures.check(component[3] == ORIENTATION_NAMES[orientation],
                       f"{name} is {component[3]}, the plan wants {ORIENTATION_NAMES[orientation]} ({orientation})")
        failures.check(any(inside(box, area) for area in regions[region]),
                       f"{name} at {box[0]:.1f} {box[1]:.1f} lies outside the {region}")
    extra = [name for name, component in design["components"].items()
             if macros.get(component[0], {}).get("block") and name not in found.values()]
    failures.check(not extra, f"SRAMs outside the plan: {extra}")

    names = sorted(boxes)
    for i, first in enumerate(names):
        for second in names[i + 1:]:
            failures.check(overlap(boxes[first], boxes[second]) == 0.0, f"{first} overlaps {second}")

    keep_outs = [(b[0] - halo, b[1] - halo, b[2] + halo, b[3] + halo) for b in boxes.values()]
    intruders = []
    for name, component in design["components"].items():
        if component[1] is None or macros[component[0]]["block"]:
            continue
        box = placed_box(component, macros)
        if any(overlap(box, keep_out) > 1e-6 for keep_out in keep_outs):
            intruders.append(name)
    failures.check(not intruders, f"{len(intruders)} cells inside SRAM keep-outs, such as {intruders[:3]}")
    return boxes


def check_pins(design, ranges, failures):
    for patterns, side in PIN_SIDES:
        names = [name for name in design["pins"] if any(fnmatch.fnmatchcase(name, p) for p in patterns)]
        failures.check(names, f"no pins match {patterns}")
        x0, y0, x1, y1 = ranges[side]
        for name in names:
            at = design["pins"][name]["at"]
            if not failures.check(at is not None, f"pin {name} is not placed"):
                continue
            on_side = (x0 - 0.5 <= at[0] <= x1 + 0.5) and (y0 - 0.5 <= at[1] <= y1 + 0.5)
            failures.check(on_side, f"pin {name} at {at[0]:.1f} {at[1]:.1f} is off its {side} range")
    for name, pin in design["pins"].items():
        allowed = {"TopMetal1"} if pin["special"] else SIGNAL_LAYERS
        failures.check(set(pin["layers"]) <= allowed, f"pin {name} on {sorted(set(pin['layers']) - allowed)}")


def edge_of(at, die):
    distances = {"west": at[0] - die[0], "east": die[2] - at[0], "south": at[1] - die[1], "north": die[3] - at[1]}
    return min(distances, key=distances.get)


# Edge and order of every pin as the pin table gives them, west and east
# from south to north, north and south from west to east
def check_pin_table(design, table, failures):
    listed = set()
    for edge, ports in table.items():
        axis = 0 if edge in ("north", "south") else 1
        previous = None
        in_order = True
        for port in ports:
            listed.add(port)
            pin = design["pins"].get(port)
            if not failures.check(pin is not None and pin["at"] is not None, f"pin {port} of the pin table is not placed"):
                continue
            at = pin["at"]
            if not failures.check(edge_of(at, design["die"]) == edge,
                                  f"pin {port} at {at[0]:.1f} {at[1]:.1f} is off the {edge} edge of the pin table"):
                continue
            if in_order and previous is not None:
                in_order = failures.check(at[axis] > previous[1],
                                          f"{edge} pins out of the table's order: {previous[0]} at {previous[1]:.2f}, "
                                          f"then {port} at {at[axis]:.2f}")
            previous = (port, at[axis])
    unlisted = sorted(name for name, pin in design["pins"].items() if not pin["special"] and name not in listed)
    failures.check(not unlisted, f"{len(unlisted)} pins not in the pin table, such as {unlisted[:3]}")


def check_layers(design, failures):
    signal = design["net_layers"] - SIGNAL_LAYERS
    failures.check(not signal, f"signal wires on {sorted(signal)}")
    supply = design["special_layers"] - SUPPLY_LAYERS
    failures.check(not supply, f"supply wires on {sorted(supply)}")


def regions_of(design, macros, regions):
    rows = defaultdict(float)
    cells = defaultdict(float)
    site_height = min(m["height"] for m in macros.values() if not m["block"])
    for x, y, length in design["rows"]:
        row = (x, y, x + length, y + site_height)
        for name, areas in regions.items():
            rows[name] += sum(overlap(row, area) for area in areas)
    outside = 0.0
    for name, component in design["components"].items():
        master = macros[component[0]]
        if master["block"] or component[1] is None or component[0].startswith("sg13g2_fill"):
            continue
        box = placed_box(component, macros)
        centre = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
        area = master["width"] * master["height"]
        for region, areas in regions.items():
            if any(a[0] <= centre[0] < a[2] and a[1] <= centre[1] < a[3] for a in areas):
                cells[region] += area
                break
        else:
            outside += area
    return rows, cells, outside


def check_scan(design, macros, settings, failures, spare_prefix=None, used_spares=()):
    components = design["components"]
    nets = design["nets"]
    net_of = {}
    for net, terms in nets.items():
        for inst, pin in terms:
            net_of[(inst, pin)] = net

    def driver(net):
        for inst, pin in nets.get(net, []):
            if inst == "PIN" and design["pins"][pin]["direction"] == "INPUT":
                return inst, pin
            if inst != "PIN" and macros[components[inst][0]]["pins"].get(pin) == "OUTPUT":
                return inst, pin
        return None

    def clock_of(net, seen=0):
        found = driver(net)
        if found is None or seen > 64:
            return None
        inst, pin = found
        if inst == "PIN":
            return pin
        master = components[inst][0]
        for upstream in ("CLK", "A"):
            if upstream in macros[master]["pins"] and (inst, upstream) in net_of:
                return clock_of(net_of[(inst, upstream)], seen + 1)
        return None

    def next_flops(net, seen=0):
        found = []
        for inst, pin in nets.get(net, []):
            if inst == "PIN":
                found.append(("PIN", pin))
                continue
            master = components[inst][0]
            if master.startswith(SCAN_MASTERS) and pin == "SCD":
                found.append((inst, pin))
            elif pin == "A" and seen < 16:
                for output, pattern in PASS_CELLS.items():
                    if re.match(pattern, master):
                        found.extend(next_flops(net_of.get((inst, output), ""), seen + 1))
        return found

    scan_flops = {name for name, c in components.items() if c[0].startswith(SCAN_MASTERS)}
    spares = {name for name in scan_flops if spare_prefix and name.startswith(spare_prefix)}
    unknown = set(used_spares) - spares
    failures.check(not unknown, f"{len(unknown)} used spares are no spare scan flops, such as {sorted(unknown)[:3]}")
    spares -= set(used_spares)
    scan_flops -= spares
    plain = [name for name, c in components.items() if c[0].startswith(PLAIN_FLOPS) and not c[0].startswith(SCAN_MASTERS)]
    failures.check(not plain, f"{len(plain)} registers are not scan flops, such as {plain[:3]}")

    first_stage = settings["sync_first_stage"]
    apb_chain = int(settings["apb_chain"])
    chained = set()
    chains = []
    for chain in range(CHAIN_COUNT):
        port = f"scan_in[{chain}]"
        if not failures.check(port in design["pins"], f"no port {port}"):
            continue
        net = design["pins"][port]["net"]
        flops = []
        while True:
            sinks = [s for s in next_flops(net) if s != ("PIN", port)]
            flop_sinks = [s for s in sinks if s[0] != "PIN"]
            if len(flop_sinks) != 1:
                ends = [s[1] for s in sinks if s[0] == "PIN"]
                if not flop_sinks and f"scan_out[{chain}]" in ends:
                    break
                failures.check(False, f"chain {chain} breaks after {len(flops)} flops at net {net}")
                break
            inst = flop_sinks[0][0]
            if not failures.check(inst not in chained, f"{inst} lies on two chains"):
                break
            chained.add(inst)
            flops.append(inst)
            net = net_of.get((inst, "Q"))
            if net is None:
                failures.check(False, f"{inst} has no Q net")
                break
        clocks = {clock_of(net_of.get((inst, "CLK"), "")) for inst in flops}
        wanted = "pclk" if chain == apb_chain else "core_clk"
        failures.check(clocks == {wanted}, f"chain {chain} is clocked by {sorted(map(str, clocks))}, the plan wants {wanted}")
        if flops:
            failures.check(not fnmatch.fnmatchcase(flops[-1], first_stage),
                           f"chain {chain} ends on the synchronizer stage {flops[-1]}")
        chains.append((chain, wanted, flops))
    missing = scan_flops - chained
    failures.check(not missing, f"{len(missing)} scan flops on no chain, such as {sorted(missing)[:3]}")

    # Spare flops stay out of the chains until a change uses one
    chained_spares = spares & chained
    failures.check(not chained_spares, f"{len(chained_spares)} spare flops on a chain, such as {sorted(chained_spares)[:3]}")
    return chains, (len(spares - chained), len(chained_spares), len(used_spares))


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Memory test placement
# ----------------------------------------------------------------------------

# Collar of memory k, in the order of the MBIST_FAIL bits
MBIST_COLLARS = ([f"u_nb_band.g_sram[{index}].u_collar" for index in range(3)]
                 + [f"u_green_band.g_sram[{index}].u_collar" for index in range(4)]
                 + [f"u_ratio_band.g_sram[{index}].u_collar" for index in range(4)]
                 + ["u_smooth.u_collar"])


def centre_of(design, macros, names):
    boxes = [placed_box(design["components"][name], macros) for name in names]
    return (sum(b[0] + b[2] for b in boxes) / (2 * len(boxes)), sum(b[1] + b[3] for b in boxes) / (2 * len(boxes)))


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


# The sequencer lies by the APB block, each collar register by its SRAM,
# and no hop of the command or the result is longer than the plan's bar
def check_mbist(design, macros, boxes, settings, failures, lines):
    components = design["components"]
    flops = [name for name, component in components.items()
             if component[1] is not None and component[0].startswith(SCAN_MASTERS + PLAIN_FLOPS)]

    def group(prefix):
        return [name for name in flops if name.startswith(prefix)]

    apb = [name for name, component in components.items() if name.startswith("u_apb.") and component[1] is not None]
    sequencer = group("u_mbist.")
    if not failures.check(apb and sequencer, "memory test: no APB block or sequencer registers"):
        return
    apb_at = centre_of(design, macros, apb)
    sequencer_at = centre_of(design, macros, sequencer)
    radius = float(settings["mbist_sequencer_bar"])
    far = max(distance(centre_of(design, macros, [name]), apb_at) for name in sequencer)
    lines.append(f"memory test: APB block at ({apb_at[0]:.0f}, {apb_at[1]:.0f}) um, sequencer centre "
                 f"{distance(sequencer_at, apb_at):.0f} um from it, farthest register {far:.0f} um")
    failures.check(far <= radius, f"memory test: a sequencer register lies {far:.0f} um from the APB block, over {radius:g} um")

    centre = group("u_mbist_centre_command.")
    centre_result = group("u_mbist_centre_result.")
    if not failures.check(centre and centre_result, "memory test: no centre stage registers"):
        return
    groups = {}
    for name, memories in re.findall(r"(\w+)\s+\{([\d\s]+)\}", " ".join(settings["mbist_groups"])):
        for memory in memories.split():
            groups[int(memory)] = name
    hop_bar = float(settings["mbist_hop_bar"])
    pin_bar = float(settings["mbist_collar_bar"])
    srams = {}
    for name in boxes:
        for index, collar in enumerate(MBIST_COLLARS):
            if name.startswith(collar.rsplit(".u_collar", 1)[0] + "."):
                srams[index] = name
    lines.append(f"{'memory':<7} {'group':<6} {'SRAM':<38} {'hops um (command, then result)':<34} {'collar um':>9} {'compare um':>10}")
    for index, collar in enumerate(MBIST_COLLARS):
        name = groups.get(index, "")
        stage = group(f"u_mbist_{name}_command.")
        result = group(f"u_mbist_{name}_result.")
        pins = [flop for flop in group(collar + ".") if re.search(r"\.bist_(?!capture)", flop)]
        fails = [flop for flop in group(collar + ".") if re.search(r"\.fail", flop)]
        if not failures.check(name and stage and result and pins and fails and index in srams,
                              f"memory test: memory {index} lacks its group, stages, collar registers or SRAM"):
            continue
        points = [sequencer_at, centre_of(design, macros, centre), centre_of(design, macros, stage),
                  centre_of(design, macros, pins)]
        back = [centre_of(design, macros, fails), centre_of(design, macros, result),
                centre_of(design, macros, centre_result), sequencer_at]
        hops = [distance(a, b) for a, b in zip(points, points[1:])] + [distance(a, b) for a, b in zip(back, back[1:])]
        box = boxes[srams[index]]

        def gap_of(names):
            return max(max(box[0] - x, x - box[2], box[1] - y, y - box[3], 0.0)
                       for x, y in (centre_of(design, macros, [flop]) for flop in names))

        gap = gap_of(pins)
        others = [flop for flop in group(collar + ".") if flop not in pins]
        compare_gap = gap_of(others) if others else float("inf")
        lines.append(f"{index:<7} {name:<6} {srams[index]:<38} {' '.join(f'{hop:.0f}' for hop in hops):<34} "
                     f"{gap:>9.0f} {compare_gap:>10.0f}")
        failures.check(max(hops) <= hop_bar, f"memory test: memory {index} has a hop of {max(hops):.0f} um, over {hop_bar:g} um")
        failures.check(gap <= pin_bar, f"memory test: a collar register of memory {index} lies {gap:.0f} um from its SRAM, over {pin_bar:g} um")

    lines.append("")


def main():
    parser = argparse.ArgumentParser(description="Check a placed DEF against the floorplan and scan plan")
    parser.add_argument("def_file")
    parser.add_argument("--settings", default=SETTINGS)
    parser.add_argument("--variant", default=os.environ.get("FLOW_VARIANT", ""),
                        help="derivative layout, a folder under flow/ (default: FLOW_VARIANT)")
    parser.add_argument("--report")
    parser.add_argument("--spare-prefix", help="scan flops named so are spares, which must stay off the chains")
    parser.add_argument("--used-spares", help="file of the spare flops that a change has put to use, one a line")
    parser.add_argument("--chains-report", help="chain report of the traced chains, as the placement stage writes it")
    parser.add_argument("--mbist", action="store_true",
                        help="a layout with the memory test: check its sequencer, stages and collars")
    parser.add_argument("--density-miss", metavar="REASON",
                        help="list a placed region over the density bar as a miss with this reason, not a failure")
    parser.add_argument("--final", action="store_true",
                        help="a final layout: region densities are reported against the placement bar, not judged")
    args = parser.parse_args()

    settings = read_plan_settings(args.settings, args.variant)
    pin_table = settings.get("pin_table", "").strip('"')
    if pin_table and not os.path.isabs(pin_table):
        pin_table = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(args.settings)), "..", pin_table))
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
    sram_dir = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_sram")
    macros = read_lef([os.path.join(platform, "lef", "sg13g2_stdcell.lef"),
                       os.path.join(sram_dir, "lef", settings["band_sram"] + ".lef"),
                       os.path.join(sram_dir, "lef", settings["line_sram"] + ".lef")])
    design = read_def(args.def_file)
    failures = Failures()

    die = design["die"]
    failures.check(abs((die[2] - die[0]) / (die[3] - die[1]) - 1.5) < 0.01, f"die is not 3:2 ({die[2]:.1f} x {die[3]:.1f})")
    ceiling = float(settings["die_area_ceiling"])
    failures.check((die[2] - die[0]) * (die[3] - die[1]) <= ceiling, f"die over {ceiling / 1e6:g} mm2")

    xs = [r[0] for r in design["rows"]] + [r[0] + r[2] for r in design["rows"]]
    ys = [r[1] for r in design["rows"]]
    site_height = 3.78
    core = (min(xs), min(ys), max(xs), max(ys) + site_height)
    regions, pin_ranges = plan_regions(die, core, macros, settings)

    unplaced = [name for name, c in design["components"].items() if c[1] is None]
    failures.check(not unplaced, f"{len(unplaced)} cells not placed")

    boxes = check_macros(design, macros, settings, regions, failures)
    check_pins(design, pin_ranges, failures)
    if pin_table:
        check_pin_table(design, read_pin_table(pin_table), failures)
    check_layers(design, failures)
    used = open(args.used_spares).read().split() if args.used_spares else []
    chains, spare_flops = check_scan(design, macros, settings, failures, args.spare_prefix, used)

    rows, cells, outside = regions_of(design, macros, regions)
    density = float(settings.get("region_density", settings["place_density"]))
    lines = [f"variant {args.variant}, floorplan plan {settings['floorplan_plan']}", ""] if args.variant else []
    lines.append(f"{'region':<14} {'rows um2':>12} {'cells um2':>12} {'utilization':>12}")
    notes = []
    misses = []
    for name in regions:
        utilization = cells[name] / rows[name] if rows[name] else 0.0
        lines.append(f"{name:<14} {rows[name]:>12.0f} {cells[name]:>12.0f} {100 * utilization:>11.1f}%")
        over = f"{name} is {100 * utilization:.1f}% full, over the placement density of {100 * density:.0f}%"
        if args.final:
            notes += [over] if utilization > density else []
        elif args.density_miss:
            misses += [over] if utilization > density else []
        else:
            failures.check(utilization <= density, over)
    lines.append(f"{'elsewhere':<14} {'':>12} {outside:>12.0f}")
    total_rows = sum(r[2] for r in design["rows"]) * site_height
    total_cells = sum(cells.values()) + outside
    lines.append(f"{'core':<14} {total_rows:>12.0f} {total_cells:>12.0f} {100 * total_cells / total_rows:>11.1f}%")
    lines.append("")
    if args.mbist:
        check_mbist(design, macros, boxes, settings, failures, lines)
    lines.append(f"{'chain':<6} {'clock':<9} {'flops':>6}")
    for chain, clock, flops in chains:
        lines.append(f"{chain:<6} {clock:<9} {len(flops):>6}")
    if args.chains_report:
        with open(args.chains_report, "w") as report:
            for chain, clock, flops in chains:
                first, last = (escape(flops[0]), escape(flops[-1])) if flops else ("-", "-")
                report.write(f"chain {chain:2d}  {clock:<9} {len(flops):5d} flops  first {first}  last {last}\n")
    if args.spare_prefix:
        free, chained_spares, used_count = spare_flops
        lines.append(f"{'spare flops':<16} {free:>6} on no chain, {chained_spares} on a chain, {used_count} used")
    lines.append("")
    lines.extend(f"NOTE {text}, a placement bar not judged on a final layout" for text in notes)
    lines.extend(f"MISS {text}, {args.density_miss}" for text in misses)
    lines.extend(f"FAIL {text}" for text in failures.items)
    verdict = "PASS" if not misses else f"PASS but for {len(misses)} listed density misses"
    lines.append("FAIL" if failures.items else verdict)
    text = "\n".join(lines)
    print(text)
    if args.report:
        with open(args.report, "w") as report:
            report.write(text + "\n")
    return 1 if failures.items else 0


if __name__ == "__main__":
    sys.exit(main())
