#!/usr/bin/env python3
# ============================================================================
# check_spares.py
# Spare groups of the final layout and their tie-offs
# ============================================================================

import argparse
import fnmatch
import math
import os
import re
import sys
import time
from collections import Counter, defaultdict

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import check_floorplan as floorplan  # noqa: E402
import spare_plan as plan  # noqa: E402

PREFIX = "spare_"
SPARE_NAME = re.compile(r"spare_(g\d+)_(.+)_(\d+)$")
SPARE_TIE = "sg13g2_tielo"
TIE_OUTPUTS = {"sg13g2_tielo": "L_LO", "sg13g2_tiehi": "L_HI"}
TIE_FANOUT = 8          # Liberty's default_max_fanout of the cell library
REGISTERS = ("sg13g2_sdfrbpq_", "sg13g2_sdfrbp_")
FILL = "sg13g2_fill"
SCAN_PINS = ("SCD", "SCE")

CLOCK_NET = "clknet_"
CLOCK_BUFFER = "clkbuf_"
CLOCK_PIN = re.compile(r"(^|_)CLK$")
CLOCK_PATH = ("A", "CLK")

CLOCK_PORTS = ("core_clk", "pclk")
CLOCK_GATE = ("sg13g2_slgcp_", ("CLK",), "GCLK")
RESET_SYNCHRONIZERS = {"core reset": "u_core_reset.second_stage*", "APB reset": "u_apb_reset.second_stage*"}
RESET_MUX = ("sg13g2_mux2_", ("A0", "A1"), "X")
SCAN_ENABLE = "scan_en"
NET_FANOUT = TIE_FANOUT  # the same Liberty limit
NEAR = 100.0

# Stages and sink pins
TREES = {"core_clk": ([CLOCK_GATE], "CLK"),
         "pclk": ([CLOCK_GATE], "CLK"),
         "core reset": ([RESET_MUX], "RESET_B"),
         "APB reset": ([RESET_MUX], "RESET_B"),
         SCAN_ENABLE: ([], "SCE")}

# Map column and tree
HOOK_UPS = (("core_clk net", "core_clk"),
            ("pclk net", "pclk"),
            ("core_clk leaf", "core_clk"),
            ("core reset net", "core reset"),
            ("APB reset net", "APB reset"),
            ("scan enable net", SCAN_ENABLE))

COUNTED = ("COMPONENTS", "PINS", "NETS")
MAX_LISTED = 20
LABELS = ("names", "tie-off", "output", "access", "clock", "scan", "design net", "used", "group", "reach", "area",
          "hook-up")


class Checks:
    def __init__(self):
        self.items = Counter()
        self.faults = defaultdict(list)

    def count(self, label, items=1):
        self.items[label] += items

    def fault(self, label, text):
        self.faults[label].append(text)

    def lines(self):
        lines = []
        for label in LABELS:
            texts = self.faults[label]
            lines += [f"FAIL {label}: {text}" for text in texts[:MAX_LISTED]]
            if len(texts) > MAX_LISTED:
                lines.append(f"FAIL {label}: {len(texts) - MAX_LISTED} more")
        return lines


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

    def stop(self, texts):
        self.add("", *(f"FAIL input: {text}" for text in texts))
        self.close(True)


# ----------------------------------------------------------------------------
# Reading
# ----------------------------------------------------------------------------

def scan_def(path):
    """Declared and found entries of the counted sections, the nets of USE
    CLOCK, and whether the file reaches END DESIGN."""
    declared = {}
    found = Counter()
    clock = set()
    section = None
    net = None
    ended = False
    with open(path) as handle:
        for line in handle:
            if section is None:
                words = line.split()
                if len(words) == 3 and words[0] in COUNTED and words[2] == ";" and words[1].isdigit():
                    section = words[0]
                    declared[section] = int(words[1])
                elif words == ["END", "DESIGN"]:
                    ended = True
                continue
            entry = line.lstrip()
            if entry.startswith("- "):
                found[section] += 1
                net = floorplan.unescape(entry.split(None, 2)[1])
            elif entry.startswith("END ") and entry.split()[1:2] == [section]:
                section = None
            if section == "NETS" and "+ USE CLOCK" in line:
                clock.add(net)
    return declared, found, clock, ended


def read_pin_spots(paths):
    """Centre of the shapes of each pin in its macro, by master and pin."""
    spots = {}
    for path in paths:
        text = open(path).read()
        for name, body in re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1\s*$", text, re.M | re.S):
            pins = spots.setdefault(name, {})
            for pin, pin_body in re.findall(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
                shapes = re.findall(r"^\s*(?:RECT|POLYGON)\s+(?:MASK\s+\d+\s+)?([^;]*);", pin_body, re.M)
                try:
                    values = [float(value) for shape in shapes for value in shape.split()]
                except ValueError:
                    raise SystemExit(f"{path}: a shape of pin {pin} of {name} does not parse")
                if values:
                    xs, ys = values[0::2], values[1::2]
                    pins[pin] = ((min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2)
    return spots


def read_inputs(args, report):
    """Settings, cell and SRAM views with their pin shapes, mix and layout;
    any of them unreadable or short of entries ends the check with a FAIL."""
    try:
        settings = floorplan.read_plan_settings(args.settings, args.variant)
        platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
        sram_dir = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_sram")
        lefs = [os.path.join(platform, "lef", "sg13g2_stdcell.lef"),
                os.path.join(sram_dir, "lef", settings["band_sram"] + ".lef"),
                os.path.join(sram_dir, "lef", settings["line_sram"] + ".lef")]
        macros = floorplan.read_lef(lefs)
        spots = read_pin_spots(lefs)
        mix = plan.read_table(args.mix, 3)
    except KeyError as error:
        report.stop([f"{error.args[0]} is not set"])
    except OSError as error:
        report.stop([f"cannot read {error.filename}: {error.strerror}"])
    except SystemExit as error:
        report.stop([str(error.code)])

    problems = []
    for master, count, _ in mix:
        if master not in macros or not count.isdigit():
            problems.append(f"{args.mix}: {master} {count} is not a cell and count")
    if not os.path.isfile(args.def_file):
        problems.append(f"no DEF at {args.def_file}")
    if problems:
        report.stop(problems)

    try:
        declared, found, use_clock, ended = scan_def(args.def_file)
        design = floorplan.read_def(args.def_file)
    except OSError as error:
        report.stop([f"cannot read {error.filename}: {error.strerror}"])
    except SystemExit as error:
        report.stop([f"{args.def_file}: {error.code}"])
    except (AttributeError, ValueError, IndexError) as error:
        report.stop([f"{args.def_file} does not parse: {error}"])

    # Entries that the reader skips show up as a count short of the header
    parsed = {"COMPONENTS": len(design["components"]), "PINS": len(design["pins"]), "NETS": len(design["nets"])}
    if not ended:
        problems.append(f"{args.def_file} ends before END DESIGN")
    for name in COUNTED:
        if name not in declared:
            problems.append(f"{args.def_file} has no {name} section")
        elif not declared[name] == found[name] == parsed[name]:
            problems.append(f"{name} declares {declared[name]} entries, {found[name]} start, "
                            f"{parsed[name]} parse")

    components = design["components"]
    unknown = sorted({master for master, *_ in components.values() if master not in macros})
    if unknown:
        problems.append(f"masters with no LEF view: {', '.join(unknown[:10])}")
    net_of = {}
    for net, terms in design["nets"].items():
        for inst, pin in terms:
            if inst == "PIN":
                known = pin in design["pins"]
            else:
                known = inst in components and pin in macros.get(components[inst][0], {"pins": {}})["pins"]
            if not known:
                problems.append(f"net {net} names {inst}/{pin}, which the layout does not hold")
            elif (inst, pin) in net_of:
                problems.append(f"{inst}/{pin} is on nets {net_of[(inst, pin)]} and {net}")
            net_of[(inst, pin)] = net
    if problems:
        more = [f"{len(problems) - MAX_LISTED} more"] if len(problems) > MAX_LISTED else []
        report.stop(problems[:MAX_LISTED] + more)
    return settings, macros, spots, mix, design, net_of, use_clock


# ----------------------------------------------------------------------------
# Nets
# ----------------------------------------------------------------------------

def drivers(design, macros, terms):
    found = []
    for inst, pin in terms:
        if inst == "PIN":
            if design["pins"][pin]["direction"] == "INPUT":
                found.append((inst, pin))
        elif macros[design["components"][inst][0]]["pins"][pin] == "OUTPUT":
            found.append((inst, pin))
    return found


def clock_nets(design, macros, net_of, use_clock):
    """Nets named or used as clock, driven by a clock-tree buffer, or on the
    way from a clock port to a clock pin of a register, clock gate or SRAM."""
    components = design["components"]
    clock = set(use_clock)
    driver_of = {}
    sinks = []
    for net, terms in design["nets"].items():
        if net.startswith(CLOCK_NET):
            clock.add(net)
        for inst, pin in terms:
            if inst == "PIN" or inst.startswith(PREFIX):
                continue
            direction = macros[components[inst][0]]["pins"][pin]
            if direction == "OUTPUT":
                driver_of[net] = inst
                if inst.startswith(CLOCK_BUFFER):
                    clock.add(net)
            elif direction == "INPUT" and CLOCK_PIN.search(pin):
                sinks.append(net)

    # Back from the clock pins through each driver's clock or buffer input
    traced = set()
    while sinks:
        net = sinks.pop()
        if net in traced:
            continue
        traced.add(net)
        inst = driver_of.get(net)
        if inst is None:
            continue
        for pin in CLOCK_PATH:
            if (inst, pin) in net_of:
                sinks.append(net_of[(inst, pin)])
    return clock | traced


# ----------------------------------------------------------------------------
# Hook-up nets
# ----------------------------------------------------------------------------

def pin_spot(component, macros, spots, pin):
    """A pin's place on the die: the cell's origin and the pin's offset,
    turned as the DEF places the cell; the cell's centre for a pin without
    shapes."""
    master, x, y, orientation = component
    width, height = macros[master]["width"], macros[master]["height"]
    px, py = spots.get(master, {}).get(pin, (width / 2, height / 2))
    dx, dy = {"N": (px, py), "S": (width - px, height - py), "FN": (width - px, py), "FS": (px, height - py),
              "W": (height - py, px), "E": (py, width - px),
              "FW": (py, px), "FE": (height - py, width - px)}[orientation]
    return x + dx, y + dy


def follow(design, macros, net_of, root, stages):
    """The nets that root reaches through buffers, delay cells, inverters and
    the given stages (master, input pins, output pin). Each net comes with
    whether it is inverted against the root, the stages passed, and the net
    above it where a pass cell joins the two. The second answer lists what
    stopped the trace."""
    components = design["components"]
    nets = design["nets"]
    reached = {}
    problems = []
    queue = [(root, False, 0, None)]
    while queue:
        net, inverted, passed, above = queue.pop()
        if net in reached:
            problems.append(f"net {net} is reached twice")
            continue
        reached[net] = (inverted, passed, above)
        sources = drivers(design, macros, nets[net])
        if len(sources) != 1:
            problems.append(f"net {net} has {len(sources)} drivers")
        for inst, pin in nets[net]:
            if inst == "PIN":
                continue
            master = components[inst][0]
            if macros[master]["pins"][pin] != "INPUT":
                continue
            step = None
            for output, pattern in floorplan.PASS_CELLS.items():
                if pin == "A" and re.match(pattern, master):
                    step = (output, output == "Y", False)
            for prefix, ins, output in stages:
                if master.startswith(prefix) and pin in ins:
                    step = (output, False, True)
            if step is None:
                continue
            output, inverting, stage = step
            below = net_of.get((inst, output))
            if below is None:
                problems.append(f"{inst}/{output} on the way from net {net} is on no net")
                continue
            queue.append((below, inverted != inverting, passed + stage, None if stage else net))
    return reached, problems


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Check the spare groups of a final DEF")
    parser.add_argument("def_file")
    parser.add_argument("--mix", required=True)
    parser.add_argument("--variant", default="grade_125")
    parser.add_argument("--settings", default=floorplan.SETTINGS)
    parser.add_argument("--bar", type=float, default=200.0,
                        help="largest distance of a register to a complete group, um")
    parser.add_argument("--area-share", type=float, default=0.02, help="largest share of the cell area in spares")
    parser.add_argument("--report", help="report file; the same text goes to stdout")
    parser.add_argument("--map", help="spare map, written only when every check passes")
    parser.add_argument("--used", help="file of the spares that a change has put to use, one a line")
    parser.add_argument("--access", help="table of spare outputs that the wiring leaves open or shuts in")
    parser.add_argument("--open-outputs", action="store_true",
                        help="every spare output must have a verdict in --access, and none may be shut (revision 1.6)")
    args = parser.parse_args()

    start = time.time()
    report = Report(args.report)
    report.add("Spare groups of the final layout",
               f"def                        {args.def_file}",
               f"mix                        {args.mix}",
               f"variant                    {args.variant}",
               "register without reset     RESET_B high from an inverter of the group, its input left on the tie-low")
    # A map left from an earlier layout must not pass for this one's
    if args.map and os.path.exists(args.map):
        os.remove(args.map)

    settings, macros, spots, mix, design, net_of, use_clock = read_inputs(args, report)
    components = design["components"]
    nets = design["nets"]
    checks = Checks()

    def inputs(master):
        return sorted(p for p, d in macros[master]["pins"].items() if d == "INPUT")

    def outputs(master):
        return sorted(p for p, d in macros[master]["pins"].items() if d == "OUTPUT")

    def centre(name):
        box = floorplan.placed_box(components[name], macros)
        return ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)

    wanted = {master: int(count) for master, count, _ in mix}
    group_inputs = sum(count * len(inputs(master)) for master, count in wanted.items())
    group_ties = math.ceil(group_inputs / TIE_FANOUT)

    # ------------------------------------------------------------------------
    # Names and masters
    # ------------------------------------------------------------------------
    group_of = {}
    members = defaultdict(list)
    for name in sorted(n for n in components if n.startswith(PREFIX)):
        master, x, _, _ = components[name]
        match = SPARE_NAME.match(name)
        checks.count("names")
        if master not in wanted and master != SPARE_TIE:
            checks.fault("names", f"spare {name} is a {master}, neither a master of the mix nor {SPARE_TIE}")
        elif not match:
            checks.fault("names", f"spare {name} does not read as {PREFIX}gNNN_<cell>_<index>")
        elif match[2] != master.removeprefix("sg13g2_"):
            checks.fault("names", f"spare {name} is a {master}, its name says {match[2]}")
        elif x is None:
            checks.fault("names", f"spare {name} is not placed")
        else:
            group_of[name] = match[1]
            members[match[1]].append(name)
    spares = sorted(group_of)
    used = []
    if args.used:
        try:
            used = open(args.used).read().split()
        except OSError as error:
            report.stop([f"cannot read {args.used}: {error.strerror}"])
        strangers = [n for n in used if n not in group_of or components[n][0] == SPARE_TIE]
        if strangers or len(set(used)) != len(used):
            report.stop([f"{args.used} names {', '.join(strangers[:3]) or 'a spare twice'}, not once each a spare gate"])
    used_groups = sorted({group_of[n] for n in used})
    shut = set()
    rows = []
    if args.open_outputs and not args.access:
        report.stop(["--open-outputs needs the access table (--access)"])
    if args.access:
        try:
            rows = [line.rstrip("\n").split("\t") for line in open(args.access) if not line.startswith("#")]
        except OSError as error:
            report.stop([f"cannot read {args.access}: {error.strerror}"])
        if any(len(row) != 4 or row[2] not in ("open", "shut") or row[0] not in group_of for row in rows):
            report.stop([f"{args.access} holds a line that is no spare output with open or shut"])
        shut = {row[0] for row in rows if row[2] == "shut"} - set(used)
    gates = [n for n in spares if components[n][0] != SPARE_TIE and n not in used]
    ties = [n for n in spares if components[n][0] == SPARE_TIE]

    def is_spare(inst):
        return inst != "PIN" and inst.startswith(PREFIX)

    # ------------------------------------------------------------------------
    # Tie-offs
    # ------------------------------------------------------------------------
    tied = set()
    for name in gates:
        group = group_of[name]
        for pin in inputs(components[name][0]):
            checks.count("tie-off")
            net = net_of.get((name, pin))
            if net is None:
                checks.fault("tie-off", f"input {name}/{pin} is not connected")
                continue
            sources = drivers(design, macros, nets[net])
            ties_on = [inst for inst, p in sources
                       if inst != "PIN" and TIE_OUTPUTS.get(components[inst][0]) == p and group_of.get(inst) == group]
            if len(sources) != 1 or len(ties_on) != 1:
                named = ", ".join(f"{inst}/{p}" for inst, p in sources[:3]) or "none"
                checks.fault("tie-off", f"input {name}/{pin} is on net {net}, which no tie cell of {group} "
                                        f"drives alone (drivers: {named})")
                continue
            strangers = [f"{inst}/{p}" for inst, p in nets[net] if group_of.get(inst) != group]
            if strangers:
                checks.fault("tie-off", f"input {name}/{pin} is on tie net {net}, which also holds "
                                        f"{', '.join(strangers[:3])} from outside {group}")
                continue
            tied.add((name, pin))
    tie_nets = {}
    largest_fanout = 0
    for name in ties:
        net = net_of.get((name, TIE_OUTPUTS[SPARE_TIE]))
        tie_nets[name] = net
        loads = len(nets[net]) - 1 if net else 0
        largest_fanout = max(largest_fanout, loads)
        if loads > TIE_FANOUT:
            checks.fault("tie-off", f"tie {name} drives {loads} loads on {net}, over {TIE_FANOUT}")

    # ------------------------------------------------------------------------
    # Outputs
    # ------------------------------------------------------------------------
    loaded = set()
    for name in gates:
        for pin in outputs(components[name][0]):
            checks.count("output")
            net = net_of.get((name, pin))
            others = [f"{inst}/{p}" for inst, p in nets.get(net, []) if (inst, p) != (name, pin)]
            if others:
                loaded.add((name, pin))
                checks.fault("output", f"output {name}/{pin} drives net {net}, "
                                       f"with {len(others)} other pins such as {', '.join(others[:3])}")

    # ------------------------------------------------------------------------
    # Access: a Via1 landing open on every spare output
    # ------------------------------------------------------------------------
    verdicts = {}
    for name, pin, verdict, blockers in rows:
        checks.count("access")
        if (name, pin) in verdicts:
            checks.fault("access", f"output {name}/{pin} has two verdicts in {args.access}")
        verdicts[(name, pin)] = (verdict, blockers)
    if args.open_outputs:
        expected = {(name, pin) for name in spares for pin in outputs(components[name][0])}
        for name, pin in sorted(expected - set(verdicts)):
            checks.fault("access", f"output {name}/{pin} has no verdict in {args.access}")
        for name, pin in sorted(set(verdicts) - expected):
            checks.fault("access", f"{name}/{pin} of {args.access} is no output of a spare")
        for (name, pin), (verdict, blockers) in sorted(verdicts.items()):
            if verdict == "shut" and name not in used:
                checks.fault("access", f"output {name}/{pin} is shut in: Metal2 of {blockers} covers every landing")

    # ------------------------------------------------------------------------
    # Clock tree
    # ------------------------------------------------------------------------
    clock = clock_nets(design, macros, net_of, use_clock)
    spare_nets = sorted({net_of[(n, p)] for n in spares if n not in used
                         for p in macros[components[n][0]]["pins"] if (n, p) in net_of})
    for net in spare_nets:
        checks.count("clock")
        if net in clock:
            pins = [f"{inst}/{p}" for inst, p in nets[net] if is_spare(inst)]
            checks.fault("clock", f"net {net} is a clock net and holds spare pins {', '.join(pins[:3])}")
    flops = [n for n in gates if "CLK" in macros[components[n][0]]["pins"]]
    for name in flops:
        if (name, "CLK") not in tied:
            checks.fault("clock", f"spare flop {name} has its CLK on no tie net of its group")

    # ------------------------------------------------------------------------
    # Scan chains and design nets
    # ------------------------------------------------------------------------
    for name in flops:
        checks.count("scan")
        for pin in SCAN_PINS:
            if (name, pin) not in tied:
                checks.fault("scan", f"spare flop {name} has its {pin} on no tie net of its group")
        for pin in outputs(components[name][0]):
            if (name, pin) in loaded:
                checks.fault("scan", f"spare flop {name} has its {pin} loaded")
    for net in spare_nets:
        checks.count("design net")
        design_pins = [f"{inst}/{p}" for inst, p in nets[net] if not is_spare(inst)]
        if design_pins:
            checks.fault("design net", f"net {net} joins spare pins to {len(design_pins)} design pins "
                                       f"such as {', '.join(design_pins[:3])}")

    # ------------------------------------------------------------------------
    # Spares in use: each output loaded, each input driven, a flop clocked
    # ------------------------------------------------------------------------
    for name in used:
        checks.count("used")
        master = components[name][0]
        for pin in outputs(master):
            net = net_of.get((name, pin))
            if not [t for t in nets.get(net, []) if t != (name, pin)]:
                checks.fault("used", f"used spare {name} leaves its output {pin} unloaded")
        for pin in inputs(master):
            net = net_of.get((name, pin))
            if net is None or len(drivers(design, macros, nets[net])) != 1:
                checks.fault("used", f"used spare {name} has its input {pin} without one driver")
        if "CLK" in macros[master]["pins"] and net_of.get((name, "CLK")) not in clock:
            checks.fault("used", f"used spare flop {name} has its CLK on no clock net")

    # ------------------------------------------------------------------------
    # Hook-up nets
    # ------------------------------------------------------------------------
    def spot(inst, pin):
        if inst == "PIN":
            return design["pins"][pin]["at"]
        return pin_spot(components[inst], macros, spots, pin)

    def loads(net):
        sources = drivers(design, macros, nets[net])
        return [term for term in nets[net] if term not in sources]

    # Roots
    roots = {}
    for port in CLOCK_PORTS + (SCAN_ENABLE,):
        net = design["pins"].get(port, {}).get("net")
        if net in nets:
            roots[port] = (port, net)
        else:
            checks.fault("hook-up", f"the layout has no port {port} on a net")
    for tree, pattern in RESET_SYNCHRONIZERS.items():
        found = [n for n, c in components.items()
                 if fnmatch.fnmatchcase(n, pattern) and not n.startswith(PREFIX) and c[0].startswith(REGISTERS)]
        if len(found) != 1:
            checks.fault("hook-up", f"{len(found)} registers match the {tree} synchronizer {pattern}, one wanted")
        elif (found[0], "Q") not in net_of:
            checks.fault("hook-up", f"the {tree} synchronizer {found[0]} has no Q net")
        else:
            roots[tree] = (found[0], net_of[(found[0], "Q")])

    # Trees
    trees = {}
    for tree, (source, root) in roots.items():
        stages, sink = TREES[tree]
        reached, problems = follow(design, macros, net_of, root, stages)
        for problem in problems:
            checks.fault("hook-up", f"the {tree} tree from {source} cannot be traced: {problem}")
        if problems:
            continue

        # A reset or scan-enable net must reach its pins through pass cells
        # alone. The synchronizer's Q ahead of the scan-mode reset mux does
        # not follow the reset port in scan mode.
        feeding = set()
        for net in reached:
            if any(pin == sink and not is_spare(inst) for inst, pin in loads(net)):
                above = net
                while above is not None and above not in feeding:
                    feeding.add(above)
                    above = reached[above][2]
        if not any(pin == sink and components[inst][0].startswith(REGISTERS)
                   for net in reached for inst, pin in nets[net] if inst != "PIN" and not is_spare(inst)):
            checks.fault("hook-up", f"the {tree} tree from {source} reaches no {sink} pin of a register")
            continue
        trees[tree] = {net: (inverted, passed, net in feeding, len(loads(net)))
                       for net, (inverted, passed, _) in reached.items()}

    # Clock nets off both trees
    on_trees = set().union(*(trees[port] for port in CLOCK_PORTS if port in trees))
    if all(port in trees for port in CLOCK_PORTS):
        for net in sorted(clock - on_trees):
            sources = drivers(design, macros, nets[net])
            if not (len(sources) == 1 and sources[0][0] != "PIN"
                    and TIE_OUTPUTS.get(components[sources[0][0]][0]) == sources[0][1]):
                named = ", ".join(f"{inst}/{p}" for inst, p in sources) or "none"
                checks.fault("hook-up", f"clock net {net} lies on no tree of {' or '.join(CLOCK_PORTS)} "
                                        f"(driver: {named})")

    def is_leaf(net):
        pins = loads(net)
        return bool(pins) and all(inst != "PIN" and components[inst][0].startswith(REGISTERS) and pin == "CLK"
                                  for inst, pin in pins)

    def of_kind(column, net, inverted, passed, feeding):
        if inverted:
            return False
        if column.startswith(CLOCK_PORTS):
            return passed == 0 and (column != "core_clk leaf" or is_leaf(net))
        return feeding

    hook_ups = {}
    for column, tree in HOOK_UPS:
        checks.count("hook-up", len(flops))
        if tree not in trees:
            continue
        kind = [net for net, facts in trees[tree].items() if of_kind(column, net, *facts[:3])]
        candidates = sorted(net for net in kind if trees[tree][net][3] < NET_FANOUT)
        if not kind:
            checks.fault("hook-up", f"the {tree} tree holds no {column}")
            continue
        if not candidates:
            checks.fault("hook-up", f"no {column} of the {tree} tree has fewer than {NET_FANOUT} loads")
            continue
        places = [(k, spot(inst, p)) for k, net in enumerate(candidates) for inst, p in nets[net]]
        unplaced = sorted({candidates[k] for k, at in places if at is None})
        if unplaced:
            checks.fault("hook-up", f"the {tree} tree has a port without a place on {', '.join(unplaced[:3])}")
            continue
        index = np.array([k for k, _ in places])
        pin_points = np.array([at for _, at in places])
        starts = np.array([spot(name, TREES[tree][1]) for name in flops]).reshape(-1, 2)
        distances = (np.abs(starts[:, None, 0] - pin_points[None, :, 0])
                     + np.abs(starts[:, None, 1] - pin_points[None, :, 1]))
        best = distances.argmin(axis=1) if len(flops) else np.array([], dtype=int)
        hook_ups[column] = {"kind": len(kind), "candidates": len(candidates),
                            "nets": {name: (candidates[index[k]], float(distances[n, k]))
                                     for n, (name, k) in enumerate(zip(flops, best))}}

    # ------------------------------------------------------------------------
    # Complete groups
    # ------------------------------------------------------------------------
    complete = []
    for group in sorted(members):
        checks.count("group")
        masters = Counter(components[n][0] for n in members[group])
        short = [f"{masters[m]} {m} for {c}" for m, c in wanted.items() if masters[m] != c]
        if short:
            checks.fault("group", f"{group} holds {', '.join(short)} of the mix")
        if masters[SPARE_TIE] < group_ties:
            checks.fault("group", f"{group} holds {masters[SPARE_TIE]} tie cells for its {group_inputs} inputs, "
                                  f"{group_ties} needed")
        # A group that a change drew on still serves while it holds a free
        # spare of every type of the mix
        free = Counter(components[n][0] for n in members[group] if n not in used and n not in shut)
        if not short and masters[SPARE_TIE] >= group_ties and all(free[m] for m in wanted):
            complete.append(group)
    if not members:
        checks.fault("group", "the layout holds no spare group")

    # ------------------------------------------------------------------------
    # Reach of the registers
    # ------------------------------------------------------------------------
    registers = sorted(n for n, c in components.items() if not n.startswith(PREFIX) and c[0].startswith(REGISTERS))
    unplaced = [n for n in registers if components[n][1] is None]
    for name in unplaced:
        checks.fault("reach", f"register {name} is not placed")
    registers = [n for n in registers if components[n][1] is not None]
    checks.count("reach", len(registers))
    if not registers:
        checks.fault("reach", "the layout holds no placed register")
    points = np.array([centre(n) for n in registers]).reshape(-1, 2)

    reach_notes = []

    # Distance to a group as scripts/spare_plan.py measures it: to the
    # farthest cell centre of the group, so every spare of it lies within
    nearest = np.full(len(registers), np.inf)
    for group in complete:
        distance = np.zeros(len(registers))
        for x, y in (centre(n) for n in members[group]):
            distance = np.maximum(distance, np.abs(points[:, 0] - x) + np.abs(points[:, 1] - y))
        nearest = np.minimum(nearest, distance)
    beyond = np.flatnonzero(nearest > args.bar)
    beyond = beyond[np.argsort(-nearest[beyond], kind="stable")]
    if not complete:
        checks.fault("reach", f"no complete spare group to measure the {len(registers)} registers against")
        beyond = beyond[:0]
    elif len(beyond):
        far = beyond[0]
        text = (f"registers beyond {args.bar:g} um of a complete group: {len(beyond)}, "
                f"the farthest {registers[far]} at {nearest[far]:.1f} um")
        # The bar places the spares of a fresh layout; once a change has
        # drawn on them, the reach of what is left is reported
        if used:
            reach_notes.append(f"NOTE reach: {text}, the plan's bar for a layout whose spares are all free "
                               "not judged here")
        else:
            checks.fault("reach", text)

    # ------------------------------------------------------------------------
    # Area
    # ------------------------------------------------------------------------
    def area(name):
        master = macros[components[name][0]]
        return master["width"] * master["height"]

    spare_area = sum(area(n) for n in components if n.startswith(PREFIX))
    cell_area = sum(area(n) for n, c in components.items()
                    if not n.startswith(PREFIX) and not macros[c[0]]["block"] and not c[0].startswith(FILL))
    share = spare_area / cell_area if cell_area else math.inf
    checks.count("area")
    if share > args.area_share:
        checks.fault("area", f"spares take {100 * share:.2f}% of the cell area, over {100 * args.area_share:.2f}%")

    # ------------------------------------------------------------------------
    # Regions
    # ------------------------------------------------------------------------
    height = macros[SPARE_TIE]["height"]
    xs = [r[0] for r in design["rows"]] + [r[0] + r[2] for r in design["rows"]]
    ys = [r[1] for r in design["rows"]]
    core = (min(xs), min(ys), max(xs), max(ys) + height)
    regions, _ = floorplan.plan_regions(design["die"], core, macros, settings)

    def region_of(x, y):
        for region, areas in regions.items():
            if any(a[0] <= x < a[2] and a[1] <= y < a[3] for a in areas):
                return region
        return "elsewhere"

    by_region = Counter()
    for group in members:
        middle = np.mean([centre(n) for n in members[group]], axis=0)
        by_region[region_of(*middle)] += 1

    # ------------------------------------------------------------------------
    # Report
    # ------------------------------------------------------------------------
    faults = checks.lines()
    if not faults and args.map:
        os.makedirs(os.path.dirname(os.path.abspath(args.map)), exist_ok=True)
        with open(args.map, "w") as handle:
            columns = ", ".join(f"{column}, {column.removesuffix(' net')} um" for column, _ in HOOK_UPS)
            use = ", use" if args.used or args.access else ""
            handle.write(f"# spare map generated by scripts/check_spares.py from the final DEF {args.def_file}: "
                         f"instance, master, group, x um, y um (lower left), orientation, tie net, {columns}{use} "
                         "(per spare flop the nearest ungated clock net, leaf that clocks registers only, reset net "
                         f"of each domain and scan-enable net with fewer than {NET_FANOUT} loads, and the Manhattan "
                         "um from the flop's CLK, RESET_B or SCE to the nearest pin on that net; - for other "
                         + ("spares; use is free, used by a change, or shut where the wiring covers its output)\n"
                            if use else "spares)\n"))
            for name in sorted(spares, key=lambda n: (group_of[n], n)):
                master, x, y, orientation = components[name]
                net = tie_nets.get(name) or "-"
                fields = []
                for column, _ in HOOK_UPS:
                    near, distance = hook_ups[column]["nets"].get(name, ("-", None))
                    fields += [near, "-" if distance is None else f"{distance:.1f}"]
                if use:
                    fields.append("used" if name in used else "shut" if name in shut else "free")
                handle.write("\t".join([name, master, group_of[name], f"{x:.3f}", f"{y:.3f}", orientation, net]
                                        + fields) + "\n")

    spare_count = Counter(components[n][0] for n in components if n.startswith(PREFIX))
    report.add(f"group mix                  {sum(wanted.values())} cells of the mix, {group_ties} tie cells "
               f"for their {group_inputs} inputs ({TIE_FANOUT} at most a tie)",
               "",
               f"{'check':<14} {'items':>8} {'faults':>8}")
    for label in LABELS:
        report.add(f"{label:<14} {checks.items[label]:>8} {len(checks.faults[label]):>8}")
    report.add("",
               f"groups                     {len(members)}, {len(complete)} complete"
               + (f" (a group counts while it holds a free spare of each type; {len(used)} spares used in "
                  f"{', '.join(used_groups) or 'no group'}, {len(shut)} shut in by the wiring)" if used or shut else ""),
               f"tie nets                   {sum(1 for n in tie_nets.values() if n)}, largest fanout {largest_fanout}",
               *([f"spare outputs              {sum(v == 'open' for v, _ in verdicts.values())} open, "
                  f"{sum(v == 'shut' for v, _ in verdicts.values())} shut in, by {args.access}"
                  + (" (each must be open)" if args.open_outputs else "")] if args.access else []),
               f"clock nets                 {len(clock)}")
    if len(registers) and len(complete):
        report.add(f"registers                  {len(registers)}",
                   f"largest distance           {nearest.max():.1f} um (bar {args.bar:g} um)",
                   f"95th-percentile distance   {np.percentile(nearest, 95):.1f} um",
                   f"median distance            {np.median(nearest):.1f} um")
    else:
        report.add(f"registers                  {len(registers)}, no distance to a complete group")
    report.add(f"spare area                 {spare_area:.1f} um2",
               f"cell area                  {cell_area:.1f} um2 (standard cells less spares and fill)",
               f"spare share                {100 * share:.2f}% (bar {100 * args.area_share:.2f}%)",
               "",
               "spare cells by type:")
    for master, count in sorted(spare_count.items(), key=lambda item: (-item[1], item[0])):
        report.add(f"  {master:<24} {count:>6}")
    report.add(f"  {'total':<24} {sum(spare_count.values()):>6}", "", "groups by region:")
    for region in list(regions) + ["elsewhere"]:
        if by_region[region]:
            report.add(f"  {region:<24} {by_region[region]:>6}")
    if hook_ups and flops:
        report.add("", f"hook-up nets of the {len(flops)} spare flops: the nearest with fewer than "
                       f"{NET_FANOUT} loads, um from the flop's pin to the nearest pin on the net",
                   f"  {'net':<16} {'nets':>7} {'room':>6} {'median':>8} {'95th':>8} {'max':>8} "
                   f"{f'within {NEAR:g} um':>14}")
        for column, _ in HOOK_UPS:
            if column in hook_ups:
                hook_up = hook_ups[column]
                distances = np.array([distance for _, distance in hook_up["nets"].values()])
                report.add(f"  {column:<16} {hook_up['kind']:>7} {hook_up['candidates']:>6} "
                           f"{np.median(distances):>8.1f} {np.percentile(distances, 95):>8.1f} "
                           f"{distances.max():>8.1f} {int((distances <= NEAR).sum()):>14}")
    if len(beyond):
        report.add("", f"registers beyond the bar ({len(beyond)}):")
        for k in beyond[:MAX_LISTED]:
            report.add(f"  {registers[k]:<60} {nearest[k]:7.1f} um at {points[k, 0]:.1f} {points[k, 1]:.1f}")
        if len(beyond) > MAX_LISTED:
            report.add(f"  ... {len(beyond) - MAX_LISTED} more")
    report.add("", f"map                        {args.map if args.map and not faults else 'not written'}",
               f"runtime                    {time.time() - start:.1f} s")
    if faults or reach_notes:
        report.add("", *reach_notes, *faults)
    report.close(bool(faults))


if __name__ == "__main__":
    main()
