#!/usr/bin/env python3
# ============================================================================
# map_patch.py
# Patch cells mapped onto release 1.4's spares
# ============================================================================

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
import check_floorplan as floorplan  # noqa: E402

HOOK_COLUMNS = {"@clock_leaf": "core_clk leaf", "@core_reset": "core reset net", "@scan_enable": "scan enable net"}


def fail(message):
    raise SystemExit(f"map_patch: {message}")


# ----------------------------------------------------------------------------
# Reading
# ----------------------------------------------------------------------------

def read_patch(path):
    cells, rewires = [], []
    for number, line in enumerate(open(path), 1):
        if line.startswith("#") or not line.strip():
            continue
        fields = line.split()
        if fields[0] == "cell" and len(fields) >= 4:
            pins = {}
            for item in fields[3:]:
                pin, _, net = item.partition("=")
                if not net or pin in pins:
                    fail(f"{path}:{number}: unparsed pin {item!r}")
                pins[pin] = floorplan.unescape(net)
            cells.append({"name": fields[1], "master": fields[2], "pins": pins})
        elif fields[0] == "rewire" and len(fields) == 4:
            rewires.append((floorplan.unescape(fields[1]), fields[2], floorplan.unescape(fields[3])))
        else:
            fail(f"{path}:{number}: unparsed line {line.rstrip()!r}")
    return cells, rewires


def read_map(path):
    lines = open(path).read().splitlines()
    if not lines or not lines[0].startswith("# spare map"):
        fail(f"{path} is no spare map")
    header = re.search(r": (instance, .*?) \(per spare flop", lines[0])
    if header is None:
        fail(f"{path}: unparsed header")
    columns = [c.replace("(lower left)", "").strip() for c in header.group(1).split(",")]
    spares = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(columns):
            fail(f"{path}:{number}: {len(fields)} fields, the header names {len(columns)}")
        entry = dict(zip(columns, fields))
        entry["x"], entry["y"] = float(entry["x um"]), float(entry["y um"])
        if entry.get("use", "free") == "free":
            spares[entry["instance"]] = entry
    return spares


def manhattan(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


# ----------------------------------------------------------------------------
# Mapping
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Map a gate-level patch onto the spare map")
    parser.add_argument("patch")
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF of the release that holds the spares")
    parser.add_argument("--map", required=True, help="spare map of that release")
    parser.add_argument("--out", required=True, help="mapped patch for the metal-only stage")
    parser.add_argument("--used", required=True, help="list of the spares put to use")
    parser.add_argument("--access", required=True, help="spare outputs that the wiring leaves open or shuts in")
    parser.add_argument("--leaf-reach", type=float, default=100.0,
                        help="um from a spare flop to its clock leaf within which it is taken first")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    cells, rewires = read_patch(args.patch)
    spares = read_map(args.map)

    # A spare whose output 1.4's wiring shuts in is not free
    shut = set()
    for number, line in enumerate(open(args.access), 1):
        if line.startswith("#"):
            continue
        fields = line.rstrip("\n").split("\t")
        if len(fields) != 4 or fields[2] not in ("open", "shut"):
            fail(f"{args.access}:{number}: unparsed line")
        if fields[2] == "shut":
            shut.add(fields[0])
    spares = {name: spare for name, spare in spares.items() if name not in shut}
    design = floorplan.read_def(args.def_file)
    components, nets = design["components"], design["nets"]

    def place(inst):
        component = components.get(inst)
        if component is None or component[1] is None:
            fail(f"{inst} is not placed in {args.def_file}")
        return component[1], component[2]

    # Every 1.4 net, cell and pin that the patch names must exist
    patch_nets = {net for cell in cells for net in cell["pins"].values()}
    for cell in cells:
        for net in cell["pins"].values():
            if not net.startswith(("@", "blank_")) and net not in nets:
                fail(f"{cell['name']}: net {net} is not in the layout")
    for inst, pin, net in rewires:
        if inst not in components:
            fail(f"rewire of {inst}, which is not in the layout")
        if not net.startswith(("@", "blank_")) and net not in nets:
            fail(f"rewire onto {net}, which is not in the layout")
        if net.startswith("blank_") and net not in patch_nets:
            fail(f"rewire onto {net}, which no patch cell drives")

    # Fixed ends: a net of 1.4 is tapped at its driver, and a rewired pin
    # stays where its cell is, so a cell put into an existing path sits by it
    drivers = {}
    for net, terms in nets.items():
        for inst, pin in terms:
            if inst != "PIN" and pin in ("X", "Y", "Q", "L_LO", "L_HI"):
                drivers[net] = inst
    fixed_ends = {}
    for net in patch_nets:
        if net.startswith(("@", "blank_")):
            continue
        if net not in drivers:
            fail(f"net {net} has no cell driving it")
        fixed_ends[net] = [place(drivers[net])]
    for inst, _, net in rewires:
        if not net.startswith("@"):
            fixed_ends.setdefault(net, []).append(place(inst))

    # Anchors: the centre of each cell's fixed ends, or else of its
    # neighbours in the patch
    names = [cell["name"] for cell in cells]
    by_net = {}
    for cell in cells:
        for net in cell["pins"].values():
            by_net.setdefault(net, []).append(cell["name"])

    def centre(points):
        return (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))

    anchor = {}
    free_cells = []
    for cell in cells:
        points = [p for net in cell["pins"].values() if not net.startswith("@") for p in fixed_ends.get(net, [])]
        if points:
            anchor[cell["name"]] = centre(points)
        else:
            free_cells.append(cell)
    for _ in range(len(cells) * 4):
        for cell in free_cells:
            points = [anchor[other] for net in cell["pins"].values() for other in by_net[net]
                      if other != cell["name"] and other in anchor]
            if points:
                anchor[cell["name"]] = centre(points)
    missing = [name for name in names if name not in anchor]
    if missing:
        fail(f"cells without a connection to the layout: {missing}")

    # Registers first, each from a group with an ungated register leaf
    # within reach where one is free, so that it clocks in the registers'
    # window; then the cells of each register's cone from the register's own
    # group where it holds the type, so that the cone stays together; then
    # every other cell on the nearest free spare of its type
    driver_of = {}
    for cell in cells:
        for pin, net in cell["pins"].items():
            if pin in ("X", "Y", "Q"):
                driver_of[net] = cell["name"]
    by_name = {cell["name"]: cell for cell in cells}
    registers = [cell["name"] for cell in cells if "@clock_leaf" in cell["pins"].values()]
    cone_of = {}
    for register in registers:
        stack = [by_name[register]["pins"]["D"]]
        while stack:
            source = driver_of.get(stack.pop())
            if source is None or source in registers or source in cone_of:
                continue
            cone_of[source] = register
            stack += [net for pin, net in by_name[source]["pins"].items() if pin not in ("X", "Y", "Q")]
    order = registers + [n for n in names if n in cone_of] + [n for n in names if n not in registers and n not in cone_of]

    used = {}
    for cell in (by_name[n] for n in order):
        free = [s for s in spares.values() if s["master"] == cell["master"] and s["instance"] not in used.values()]
        if not free:
            fail(f"no free spare {cell['master']} for {cell['name']}")
        if "@clock_leaf" in cell["pins"].values():
            near = [s for s in free if s["core_clk leaf"] != "-" and float(s["core_clk leaf um"]) <= args.leaf_reach]
            free = near or free
        elif cell["name"] in cone_of:
            group = spares[used[cone_of[cell["name"]]]]["group"]
            free = [s for s in free if s["group"] == group] or free
        best = min(free, key=lambda s: (manhattan((s["x"], s["y"]), anchor[cell["name"]]), s["instance"]))
        used[cell["name"]] = best["instance"]

    # Hook-ups of the flop from the spare map, and its place in a scan chain
    hook_ups = {}
    chain = None
    for cell in cells:
        spare = spares[used[cell["name"]]]
        for pin, net in cell["pins"].items():
            if net in HOOK_COLUMNS:
                found = spare.get(HOOK_COLUMNS[net], "-")
                if found == "-":
                    fail(f"the spare map gives {used[cell['name']]} no {HOOK_COLUMNS[net]}")
                hook_ups[(cell["name"], pin)] = (found, float(spare[HOOK_COLUMNS[net].replace(' net', '') + ' um']))
        for pin, net in cell["pins"].items():
            if net != "@scan_chain":
                continue
            leaf = hook_ups.get((cell["name"], "CLK"))
            if leaf is None:
                fail(f"{cell['name']} joins a scan chain without a clock leaf")
            at = (spare["x"], spare["y"])
            links = []
            for inst, leaf_pin in nets[leaf[0]]:
                if leaf_pin != "CLK" or inst.startswith("spare_"):
                    continue
                links.append((manhattan(place(inst), at), inst))
            if not links:
                fail(f"no chained register on {leaf[0]}")
            distance, successor = min(links)
            chain = (cell["name"], pin, successor, distance)

    pin_nets = {}
    for net, terms in nets.items():
        for term in terms:
            pin_nets[term] = net
    if chain:
        name, pin, successor, distance = chain
        upstream = pin_nets.get((successor, "SCD"))
        if upstream is None:
            fail(f"{successor} has no scan input net")
        hook_ups[(name, pin)] = (upstream, distance)
        q_net = cells[names.index(name)]["pins"].get("Q")
        rewires.append((successor, "SCD", q_net))

    resolved = list(rewires)

    # Mapped patch, used spares and report
    with open(args.out, "w") as out:
        out.write(f"# Generated by eco/blank/map_patch.py from {args.patch}, {args.map} and {args.def_file}\n")
        for cell in cells:
            pins = []
            for pin, net in cell["pins"].items():
                pins.append(f"{pin}={hook_ups[(cell['name'], pin)][0] if net.startswith('@') else net}")
            out.write("\t".join(["cell", cell["name"], used[cell["name"]], cell["master"]] + pins) + "\n")
        for inst, pin, net in resolved:
            out.write("\t".join(["rewire", inst, pin, net]) + "\n")
    with open(args.used, "w") as out:
        for name in names:
            out.write(used[name] + "\n")

    lines = [f"Patch of {args.patch} mapped onto the spare map {args.map}", "",
             f"{'cell':<14} {'spare':<26} {'master':<18} {'x um':>9} {'y um':>9} {'anchor dist um':>15} "
             f"{'farthest 1.4 pin um':>20}"]
    for cell in cells:
        spare = spares[used[cell["name"]]]
        at = (spare["x"], spare["y"])
        ends = [p for net in cell["pins"].values() if not net.startswith("@") for p in fixed_ends.get(net, [])]
        farthest = max((manhattan(at, p) for p in ends), default=0.0)
        lines.append(f"{cell['name']:<14} {used[cell['name']]:<26} {cell['master']:<18} {at[0]:>9.2f} {at[1]:>9.2f} "
                     f"{manhattan(at, anchor[cell['name']]):>15.1f} {farthest:>20.1f}")
    lines += ["", "hook-ups (net, um from the pin to the nearest pin of the net):"]
    for (name, pin), (net, distance) in hook_ups.items():
        lines.append(f"  {name}/{pin:<8} {net:<40} {distance:8.1f}")
    if chain:
        lines.append(f"  scan chain: {chain[0]} goes before {chain[2]}, {chain[3]:.1f} um away")
    lines += ["", f"spares left out with their output shut in: {len(shut)}"]
    lines += ["", f"rewired pins: {len(resolved)}", f"spares used: {len(used)} in groups "
              f"{', '.join(sorted({spares[s]['group'] for s in used.values()}))}"]
    text = "\n".join(lines) + "\n"
    open(args.report, "w").write(text)
    print(text, end="")


if __name__ == "__main__":
    main()
