#!/usr/bin/env python3
# ============================================================================
# derive_patch.py
# Gate-level patch of the MOTION change
# ============================================================================

import argparse
import collections
import re
import sys

OUTPUTS = ("X", "Y", "Q", "L_HI", "L_LO", "GCLK")
PASS_CELLS = re.compile(r"^sg13g2_(buf|dlygate|inv)")
FLOP_CELLS = re.compile(r"^sg13g2_s?df")

# New registers, by the names that synthesis gives them
NEW_REGISTERS = re.compile(r"^u_colour_map\.(last_q|field_count_q\[\d+\]|motion_q\[\d+\])\$")

# The count sits by the vector registers in the centre, MOTION by the read
# data register of the APB slave in the north-east. Each group joins the
# chain of the register that it sits beside, right after it, and takes its
# reset and scan enable from that register's nets through buffers of its
# own.
COUNT_ANCHOR  = "u_colour_map.arrival_q"
MOTION_ANCHOR = "u_apb.read_data_q[{bit}]"
GROUP_FANOUT  = 8

# The read data register has no reset, so MOTION takes the core reset from
# the APB slave's core half beside it
RESET_SOURCES = {COUNT_ANCHOR: "u_colour_map.arrival_q", MOTION_ANCHOR.format(bit=0): "u_apb.perform_q"}

MOTION_ADDRESS = 0x008
MOTION_BITS    = 13
PREFIX         = "eco_motion"


def fail(message):
    print(f"derive_patch: {message}", file=sys.stderr)
    sys.exit(1)

# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------

def clean(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


class Netlist:
    def __init__(self, path):
        try:
            text = open(path).read()
        except OSError as error:
            fail(f"cannot read {path}: {error}")
        self.cells = {}
        for match in re.finditer(r"^\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", text, re.M | re.S):
            pins = {pin: clean(net) for pin, net in re.findall(r"\.(\w+)\(\s*((?:[^()]|\([^()]*\))*?)\s*\)", match[3])}
            self.cells[clean(match[2])] = (match[1], pins)
        if re.search(r"^\s*assign\b", text, re.M):
            fail(f"{path} holds assign statements, which this reader does not follow")
        self.driver = {}
        self.loads = collections.defaultdict(list)
        for name, (master, pins) in self.cells.items():
            for pin, net in pins.items():
                if pin in OUTPUTS or pin == "Q_N":
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

    def register(self, stem):
        found = [name for name in self.cells if name.split("$")[0] == stem and FLOP_CELLS.match(self.cells[name][0])]
        if len(found) != 1:
            fail(f"register {stem} matches {len(found)} cells")
        return found[0]

    def pin(self, cell, pin):
        net = self.cells[cell][1].get(pin)
        if net is None:
            fail(f"{cell} has no pin {pin}")
        return net

# ----------------------------------------------------------------------------
# Cell functions from Liberty
# ----------------------------------------------------------------------------

def read_functions(path):
    functions = {}
    cell = None
    pin = None
    for line in open(path):
        match = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
        if match:
            cell, pin = match[1], None
            continue
        match = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
        if match:
            pin = match[1]
            continue
        match = re.match(r"\s*function\s*:\s*\"(.*)\"", line)
        if match and cell and pin:
            functions[(cell, pin)] = match[1]
    return functions


def evaluate(function, values, ones):
    expression = function.replace("!", " ~").replace("*", " & ").replace("+", " | ").replace("^", " ^ ")
    expression = re.sub(r"\b([A-Z]\w*)\b", lambda m: f"values['{m[1]}']", expression)
    return eval(expression, {"values": values}) & ones

# ----------------------------------------------------------------------------
# Address decode of the pclk half
# ----------------------------------------------------------------------------

def address_map(address):
    return (address & 3) == 0 and (address in (0x000, 0x004) or (address >> 10) == 1 or (address >> 8) == 8)


def find_map_net(netlist, functions):
    """The net that carries the 1.0 map test of apb_paddr, found by its truth table."""
    ones = (1 << 4096) - 1
    known = {}
    for bit in range(12):
        pattern = 0
        for address in range(4096):
            if (address >> bit) & 1:
                pattern |= 1 << address
        known[f"apb_paddr[{bit}]"] = pattern
    target = sum(1 << address for address in range(4096) if address_map(address))

    def value(net, depth=0):
        if net in known:
            return known[net]
        if depth > 12 or net not in netlist.driver:
            return None
        cell, pin = netlist.driver[net]
        master, pins = netlist.cells[cell]
        function = functions.get((master, pin))
        if function is None:
            return None
        inputs = {}
        for name in set(re.findall(r"\b([A-Z]\w*)\b", function)):
            result = value(pins.get(name), depth + 1)
            if result is None:
                return None
            inputs[name] = result
        known[net] = evaluate(function, inputs, ones)
        return known[net]

    frontier = [f"apb_paddr[{bit}]" for bit in range(12)]
    seen = set()
    matches = []
    while frontier:
        net = frontier.pop()
        for cell, _ in netlist.loads.get(net, []):
            master, pins = netlist.cells[cell]
            if FLOP_CELLS.match(master) or cell in seen:
                continue
            seen.add(cell)
            for pin, out in pins.items():
                if pin in OUTPUTS:
                    frontier.append(out)
                    if value(out) == target:
                        matches.append(out)
    if len(matches) != 1:
        fail(f"{len(matches)} nets carry the map test of apb_paddr: {matches[:5]}")
    return matches[0]

# ----------------------------------------------------------------------------
# Scan chains of the start netlist
# ----------------------------------------------------------------------------

def trace_chains(netlist, chains):
    found = {}
    for chain in range(chains):
        flops = []
        net = f"scan_in[{chain}]"
        while True:
            nexts = []
            stack = [net]
            while stack:
                for cell, pin in netlist.loads.get(stack.pop(), []):
                    master, pins = netlist.cells[cell]
                    if pin == "SCD":
                        nexts.append(cell)
                    elif PASS_CELLS.match(master):
                        stack.append(pins.get("X") or pins.get("Y"))
            if not nexts:
                break
            if len(nexts) > 1:
                fail(f"chain {chain} forks after {flops[-1] if flops else 'its input'}")
            flops.append(nexts[0])
            net = netlist.pin(nexts[0], "Q")
        found[chain] = flops
    return found

# ----------------------------------------------------------------------------
# Patch
# ----------------------------------------------------------------------------

class Patch:
    def __init__(self):
        self.cells = []
        self.nets = []
        self.moves = []
        self.count = 0

    def net(self):
        self.count += 1
        name = f"{PREFIX}_net_{self.count}"
        self.nets.append(name)
        return name

    def cell(self, master, pins, anchor, name=None):
        if name is None:
            name = f"{PREFIX}_{len(self.cells) + 1}"
        self.cells.append((name, master, pins, anchor))
        return name


def decode(patch, bits, value, anchor, output=None):
    """AND of 12 address bits against a constant, as NOR terms and one AND4."""
    low = [bits[i] for i in range(12) if not (value >> i) & 1]
    high = [bits[i] for i in range(12) if (value >> i) & 1]
    if len(high) != 1 or len(low) != 11:
        fail("the decode is written for one set bit")
    terms = []
    for group in (low[0:4], low[4:8], low[8:11]):
        net = patch.net()
        master = "sg13g2_nor4_1" if len(group) == 4 else "sg13g2_nor3_1"
        pins = dict(zip("ABCD", group))
        pins["Y"] = net
        patch.cell(master, pins, anchor)
        terms.append(net)
    output = output or patch.net()
    patch.cell("sg13g2_and4_1", {"A": terms[0], "B": terms[1], "C": terms[2], "D": high[0], "X": output}, anchor)
    return output


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True, help="netlist of the 1.0 final layout")
    parser.add_argument("--synth", required=True, help="synthesis netlist of the patched RTL")
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--chains", type=int, default=16)
    parser.add_argument("--scan-twin", default="sg13g2_dfrbpq_1=sg13g2_sdfrbpq_1")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    start = Netlist(args.start)
    synth = Netlist(args.synth)
    functions = read_functions(args.liberty)
    twins = dict(pair.split("=") for pair in args.scan_twin.split(","))
    patch = Patch()

    # ------------------------------------------------------------------------
    # New registers and their cones, from synthesis
    # ------------------------------------------------------------------------

    new_registers = sorted(name for name, (master, _) in synth.cells.items()
                           if FLOP_CELLS.match(master) and NEW_REGISTERS.match(name))
    if len(new_registers) != 2 * MOTION_BITS + 1:
        fail(f"synthesis gives {len(new_registers)} new registers, not {2 * MOTION_BITS + 1}")
    if any(name in start.cells for name in new_registers):
        fail("a new register already exists in the start netlist")

    # Nets of the synthesis netlist mapped to the start netlist. The new
    # flops' outputs are new nets of the same names.
    start_nets = set(start.driver) | set(start.loads)
    mapped = {}
    for name in new_registers:
        net = name.split("$")[0]
        if net in start_nets:
            fail(f"net {net} already exists in the start netlist")
        mapped[synth.pin(name, "Q")] = net
        patch.nets.append(net)

    def start_net(net, anchor):
        if net in mapped:
            return mapped[net]
        cell, pin = synth.driver.get(net, (None, None))
        if cell is None:
            fail(f"synthesis net {net} has no driver")
        master = synth.cells[cell][0]
        if FLOP_CELLS.match(master):
            stem = cell.split("$")[0]
            mapped[net] = start.pin(start.register(stem), "Q")
            return mapped[net]
        if master == "sg13g2_tiehi" or master == "sg13g2_tielo":
            fail(f"the cone reaches a tie cell at {net}")
        pins = {}
        for input_pin, input_net in synth.cells[cell][1].items():
            if input_pin not in OUTPUTS:
                pins[input_pin] = start_net(input_net, anchor)
        mapped[net] = patch.net()
        pins[pin] = mapped[net]
        patch.cell(master, pins, anchor)
        return mapped[net]

    # The count's cones first, so that gates shared with MOTION's stay in
    # the centre
    def is_motion(name):
        return name.startswith("u_colour_map.motion_q[")

    def bit_of(name):
        return int(re.search(r"\[(\d+)\]", name)[1])

    groups = {COUNT_ANCHOR: [], MOTION_ANCHOR.format(bit=0): []}
    flops = []
    for name in sorted(new_registers, key=is_motion):
        master, pins = synth.cells[name]
        if master not in twins:
            fail(f"{name} is a {master}, which has no scan twin here")
        anchor = start.register(MOTION_ANCHOR.format(bit=bit_of(name)) if is_motion(name) else COUNT_ANCHOR)
        group = MOTION_ANCHOR.format(bit=0) if is_motion(name) else COUNT_ANCHOR
        flop_pins = {"D": start_net(pins["D"], anchor), "Q": mapped[pins["Q"]]}
        has_reset = "PN0" in name.split("$")[1]
        flops.append((name, twins[master], flop_pins, anchor, group, has_reset))
        groups[group].append(len(flops) - 1)

    # Reset and scan enable through new buffers, at most eight pins each,
    # from the nets of the group's register; a register without a reset
    # gets a tie cell
    for group, members in groups.items():
        register = start.register(group)
        reset_register = start.register(RESET_SOURCES[group])
        if "PN0" not in reset_register.split("$")[1]:
            fail(f"{reset_register} has no reset")
        for pin, source in (("RESET_B", start.pin(reset_register, "RESET_B")), ("SCE", start.pin(register, "SCE"))):
            users = [index for index in members if pin == "SCE" or flops[index][5]]
            for first in range(0, len(users), GROUP_FANOUT):
                net = patch.net()
                patch.cell("sg13g2_buf_2", {"A": source, "X": net}, register)
                for index in users[first:first + GROUP_FANOUT]:
                    flops[index][2][pin] = net
        for index in members:
            if not flops[index][5]:
                net = patch.net()
                patch.cell("sg13g2_tiehi", {"L_HI": net}, flops[index][3])
                flops[index][2]["RESET_B"] = net

    # ------------------------------------------------------------------------
    # APB slave, written by hand
    # ------------------------------------------------------------------------

    # pclk half: the map test ORed with address 0x008
    map_net = find_map_net(start, functions)
    map_anchor = start.driver[map_net][0]
    paddr = [start.cells[start.loads[f"apb_paddr[{bit}]"][0][0]][1].get("X") for bit in range(12)]
    if any(net is None or start.cells[start.driver[net][0]][0][:10] != "sg13g2_buf" for net in paddr):
        fail("apb_paddr has no input buffers")
    apb_hit = decode(patch, paddr, MOTION_ADDRESS, map_anchor)
    new_map = patch.net()
    patch.cell("sg13g2_or2_1", {"A": map_net, "B": apb_hit, "X": new_map}, map_anchor)
    patch.moves.append((map_net, new_map, [f"{cell}/{pin}" for cell, pin in start.loads[map_net]]))

    # core half: read data of address 0x008
    address = [start.pin(start.register(f"u_apb.core_address_q[{bit}]"), "Q") for bit in range(12)]
    core_hit = decode(patch, address, MOTION_ADDRESS, start.register("u_apb.core_address_q[3]"))
    for bit in range(MOTION_BITS):
        register = start.register(f"u_apb.read_data_q[{bit}]")
        old = start.pin(register, "D")
        new = patch.net()
        motion = [flop[2]["Q"] for flop in flops if flop[0].startswith(f"u_colour_map.motion_q[{bit}]$")][0]
        patch.cell("sg13g2_a21o_1", {"A1": core_hit, "A2": motion, "B1": old, "X": new}, register)
        patch.moves.append((old, new, [f"{register}/D"]))

    # ------------------------------------------------------------------------
    # Scan: each group follows its register on that register's chain
    # ------------------------------------------------------------------------

    chains = trace_chains(start, args.chains)
    grown = collections.Counter()
    for group, members in groups.items():
        after = start.register(group)
        chain = [index for index, chain_flops in chains.items() if after in chain_flops]
        if len(chain) != 1:
            fail(f"{after} is on {len(chain)} chains")
        chain = chain[0]
        if chain == args.chains - 1:
            fail(f"{after} is on the pclk chain")
        position = chains[chain].index(after)
        if position + 1 >= len(chains[chain]):
            fail(f"{after} ends its chain")
        successor = chains[chain][position + 1]
        scan_net = start.pin(successor, "SCD")
        previous = scan_net
        for index in sorted(members, key=lambda index: flops[index][0]):
            flops[index][2]["SCD"] = previous
            previous = flops[index][2]["Q"]
        patch.moves.append((scan_net, previous, [f"{successor}/SCD"]))
        grown[chain] += len(members)

    # ------------------------------------------------------------------------
    # Output
    # ------------------------------------------------------------------------

    # The database keeps the brackets of a flattened register name escaped,
    # as in the 1.0 cells, so that the DEF's readers take them as part of
    # the name and not as a bus index.
    def escaped(name):
        return name.replace("[", "\\[").replace("]", "\\]") if "$" in name or name in patch.nets else name

    for index, (name, master, pins, anchor) in enumerate(patch.cells):
        patch.cells[index] = (name, master, {pin: escaped(net) for pin, net in pins.items()}, anchor)
    for index, flop in enumerate(flops):
        flops[index] = (escaped(flop[0]), flop[1], {pin: escaped(net) for pin, net in flop[2].items()}) + flop[3:]
    patch.moves = [(old, escaped(new), terms) for old, new, terms in patch.moves]
    patch.nets = [escaped(net) for net in patch.nets]

    with open(args.tcl, "w") as tcl:
        tcl.write("# Generated by eco/motion/derive_patch.py. Do not edit.\n")
        tcl.write(f"set eco_new_nets {{{' '.join('{' + net + '}' for net in patch.nets)}}}\n")
        tcl.write("set eco_new_cells {\n")
        for name, master, pins, anchor in patch.cells:
            tcl.write(f"    {{{name} {master} {{{' '.join(f'{pin} {{{net}}}' for pin, net in sorted(pins.items()))}}} {{{anchor}}}}}\n")
        tcl.write("}\n")
        tcl.write("set eco_new_flops {\n")
        for name, master, pins, anchor, group, has_reset in flops:
            tcl.write(f"    {{{{{name}}} {master} {{{' '.join(f'{pin} {{{net}}}' for pin, net in sorted(pins.items()))}}} {{{anchor}}}}}\n")
        tcl.write("}\n")
        tcl.write("set eco_moves {\n")
        for old, new, terms in patch.moves:
            tcl.write(f"    {{{{{old}}} {{{new}}} {{{' '.join('{' + term + '}' for term in terms)}}}}}\n")
        tcl.write("}\n")

    with open(args.report, "w") as report:
        for index, chain_flops in sorted(chains.items()):
            length = len(chain_flops) + grown[index]
            report.write(f"chain {index:2d}  {'pclk' if index == args.chains - 1 else 'core_clk':8s} {length:6d} flops  "
                         f"first {chain_flops[0]}  last {chain_flops[-1]}\n")

    print(f"derive_patch: {len(flops)} flops, {len(patch.cells)} other cells, {len(patch.moves)} rewired nets, "
          f"map test on {map_net}")
    for index, count in sorted(grown.items()):
        print(f"derive_patch: chain {index} from {len(chains[index])} to {len(chains[index]) + count} flops")


if __name__ == "__main__":
    main()
