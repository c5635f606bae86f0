#!/usr/bin/env python3
# ============================================================================
# make_cases.py
# Spare layouts with one fault each, for the spare check
# ============================================================================

import argparse
import os
import re
import sys

import numpy as np

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
import check_floorplan as floorplan  # noqa: E402

PREFIX = "spare_"
SPARE_NAME = re.compile(r"spare_(g\d+)_(.+)_(\d+)$")
REGISTERS = ("sg13g2_sdfrbpq_", "sg13g2_sdfrbp_")
SPARE_INVERTER = ("sg13g2_inv_1", "Y")
SPARE_FLOP = "sg13g2_sdfrbpq_1"


def name_pattern(name):
    """A DEF name as the layout may write it, with any character escaped."""
    return "".join(r"\\?" + re.escape(c) for c in name)


def span(text, name):
    match = re.search(rf"^{name}\s+\d+\s*;.*?^END\s+{name}\b", text, re.M | re.S)
    if not match:
        sys.exit(f"the DEF has no {name} section")
    return match.start(), match.end()


def net_heads(text, nets):
    """Each net of the NETS section: name, start of its entry, end of its
    connection list."""
    for match in re.finditer(r"^\s*- (\S+)([^+;]*)", text[nets[0]:nets[1]], re.M):
        yield floorplan.unescape(match[1]), nets[0] + match.start(), nets[0] + match.end()


def terms(text, start, end):
    return [(floorplan.unescape(inst), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", text[start:end])]


def remove_term(text, start, end, inst, pin):
    head = text[start:end]
    edited, count = re.subn(rf"\s*\(\s*{name_pattern(inst)}\s+{re.escape(pin)}\s*\)", "", head, count=1)
    if count != 1:
        sys.exit(f"no term {inst}/{pin} in {head[:80]!r}")
    return text[:start] + edited + text[end:]


def add_term(text, start, inst, pin):
    match = re.match(r"\s*- \S+", text[start:])
    cut = start + match.end()
    return text[:cut] + f" ( {inst} {pin} )" + text[cut:]


def first_component(text, master):
    start, end = span(text, "COMPONENTS")
    match = re.search(rf"^\s*- ({PREFIX}\S+) {re.escape(master)} ", text[start:end], re.M)
    if not match:
        sys.exit(f"no spare {master} in the layout")
    return match[1]


# ----------------------------------------------------------------------------
# Cases
# ----------------------------------------------------------------------------

def floating_input(text, args):
    """The last pin of the first spare tie net, taken off that net."""
    nets = span(text, "NETS")
    for net, start, end in net_heads(text, nets):
        if re.match(r"spare_g\d+_tielo_\d+_lo$", net):
            inst, pin = terms(text, start, end)[-1]
            print(f"floating_input: {inst}/{pin} taken off the tie net {net}")
            return remove_term(text, start, end, inst, pin), f"input {inst}/{pin} is not connected"
    sys.exit("no spare tie net in the layout")


def read_macros(args):
    settings = floorplan.read_plan_settings(args.settings, args.variant)
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
    sram_dir = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_sram")
    return floorplan.read_lef([os.path.join(platform, "lef", "sg13g2_stdcell.lef"),
                               os.path.join(sram_dir, "lef", settings["band_sram"] + ".lef"),
                               os.path.join(sram_dir, "lef", settings["line_sram"] + ".lef")])


def far_register(text, args):
    """The register nearest the centre of the SRAM that lies farthest from
    every spare group, moved to that centre."""
    macros = read_macros(args)
    components = floorplan.read_def(args.def_file)["components"]

    def centre(name):
        box = floorplan.placed_box(components[name], macros)
        return np.array([(box[0] + box[2]) / 2, (box[1] + box[3]) / 2])

    groups = {}
    for name in components:
        match = SPARE_NAME.match(name)
        if match:
            groups.setdefault(match[1], []).append(centre(name))
    if not groups:
        sys.exit("no spare group in the layout")

    def reach(point):
        return min(max(abs(point - cell).sum() for cell in cells) for cells in groups.values())

    srams = [(reach(centre(n)), n) for n, c in components.items() if macros[c[0]]["block"]]
    distance, sram = max(srams)
    if distance <= args.bar:
        sys.exit(f"every SRAM centre lies within {args.bar:g} um of a spare group")
    spot = centre(sram)
    registers = [n for n, c in components.items() if not n.startswith(PREFIX) and c[0].startswith(REGISTERS)]
    register = min(registers, key=lambda n: abs(centre(n) - spot).sum())

    master, x, y, _ = components[register]
    units = int(re.search(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text, re.M)[1])
    new_x = round((spot[0] - macros[master]["width"] / 2) * units)
    new_y = round((spot[1] - macros[master]["height"] / 2) * units)
    start, end = span(text, "COMPONENTS")
    pattern = rf"^(\s*- {name_pattern(register)}\s+\S+.*?\+\s+(?:PLACED|FIXED)\s+\(\s*)\S+\s+\S+"
    section, count = re.subn(pattern, rf"\g<1>{new_x} {new_y}", text[start:end], count=1, flags=re.M)
    if count != 1:
        sys.exit(f"no COMPONENTS entry for {register}")
    print(f"far_register: {register} moved from ({x:.2f}, {y:.2f}) to the centre of {sram} "
          f"({spot[0]:.2f}, {spot[1]:.2f}), {distance:.1f} um from the nearest group")
    expect = f"registers beyond {args.bar:g} um of a complete group: 1, the farthest {register} at"
    return text[:start] + section + text[end:], expect


def loaded_output(text, args):
    """The first spare inverter's output joined to the first design signal
    net without a port."""
    master, output = SPARE_INVERTER
    spare = first_component(text, master)
    nets = span(text, "NETS")
    for net, start, end in net_heads(text, nets):
        pins = terms(text, start, end)
        use = text[end:end + 12]
        if (len(pins) >= 2 and use.startswith("+ USE SIGNAL") and not net.startswith(("clknet_", PREFIX))
                and not any(inst == "PIN" or inst.startswith(PREFIX) for inst, _ in pins)):
            print(f"loaded_output: {spare}/{output} joined to the design net {net}")
            return add_term(text, start, spare, output), f"output {spare}/{output} drives net {net},"
    sys.exit("no design net to join")


def clock_pin(text, args):
    """The first spare flop's CLK moved from its tie net to a clock net that
    is not named as a clock-tree net nor driven by a clock-tree buffer."""
    flop = first_component(text, SPARE_FLOP)
    nets = span(text, "NETS")
    tie = clock = None
    for net, start, end in net_heads(text, nets):
        pins = terms(text, start, end)
        if (flop, "CLK") in pins:
            tie = (net, start, end)
        elif (clock is None and not net.startswith(("clknet_", PREFIX))
              and any(pin == "CLK" and not inst.startswith(PREFIX) for inst, pin in pins)
              and not any(inst.startswith("clkbuf_") for inst, _ in pins)):
            clock = (net, start, end)
    if tie is None or clock is None:
        sys.exit(f"no tie net of {flop}/CLK or no clock net to join")

    # The clock net is edited first, as it may lie after the tie net; its
    # USE CLOCK is dropped so that neither its name nor its use marks it
    net, start, end = clock
    entry_end = text.index(";", end)
    entry = text[start:entry_end].replace("+ USE CLOCK", "+ USE SIGNAL", 1)
    edited = add_term(entry, 0, flop, "CLK")
    text = text[:start] + edited + text[entry_end:]
    if clock[1] < tie[1]:
        shift = len(edited) - (entry_end - start)
        tie = (tie[0], tie[1] + shift, tie[2] + shift)
    text = remove_term(text, tie[1], tie[2], flop, "CLK")
    print(f"clock_pin: {flop}/CLK moved from the tie net {tie[0]} to the clock net {net}, its USE CLOCK dropped")
    return text, f"net {net} is a clock net and holds spare pins {flop}/CLK"


def shut_output(text, args):
    """The layout as it is, with an access table that finds every spare
    output open but the first spare inverter's, marked shut as a planted
    Metal2 wire over its pin would leave it."""
    master, output = SPARE_INVERTER
    spare = first_component(text, master)
    macros = read_macros(args)
    components = floorplan.read_def(args.def_file)["components"]
    rows = ["# access table made by tests/spares/make_cases.py: spare, output pin, open or shut, blocking nets"]
    for name in sorted(n for n in components if n.startswith(PREFIX)):
        for pin, direction in sorted(macros[components[name][0]]["pins"].items()):
            if direction == "OUTPUT":
                shut = (name, pin) == (spare, output)
                rows.append(f"{name}\t{pin}\t{'shut' if shut else 'open'}\t{'planted_metal2' if shut else '-'}")
    print(f"shut_output: {spare}/{output} marked shut in by planted_metal2, every other spare output open")
    return text, f"output {spare}/{output} is shut in", "\n".join(rows) + "\n"


CASES = {"floating_input": floating_input, "far_register": far_register,
         "loaded_output": loaded_output, "clock_pin": clock_pin, "shut_output": shut_output}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file", help="final DEF with spares that passes the check")
    parser.add_argument("folder")
    parser.add_argument("cases", nargs="*", help=f"some of {', '.join(CASES)}; default all")
    parser.add_argument("--bar", type=float, default=200.0)
    parser.add_argument("--variant", default="grade_125")
    parser.add_argument("--settings", default=floorplan.SETTINGS)
    args = parser.parse_args()
    unknown = sorted(set(args.cases) - set(CASES))
    if unknown:
        parser.error(f"no case {', '.join(unknown)}")
    os.makedirs(args.folder, exist_ok=True)

    # Beside each copy, the text that its FAIL line must hold and, for a
    # case of the access rule, the access table that the check reads
    text = open(args.def_file).read()
    for case in args.cases or CASES:
        edited, expect, *access = CASES[case](text, args)
        with open(os.path.join(args.folder, case + ".def"), "w") as handle:
            handle.write(edited)
        with open(os.path.join(args.folder, case + ".expect"), "w") as handle:
            handle.write(expect + "\n")
        access_path = os.path.join(args.folder, case + ".access.tsv")
        if access:
            with open(access_path, "w") as handle:
                handle.write(access[0])
        elif os.path.exists(access_path):
            os.remove(access_path)


if __name__ == "__main__":
    main()
