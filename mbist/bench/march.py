#!/usr/bin/env python3
# ============================================================================
# march.py
# March C- reference of the memory test on faulty SRAMs
# ============================================================================

import argparse
import json

WORDS      = 1024
PASSES     = 4
PASS_OPS   = 10 * WORDS
LINE_STORE = 11
MEMORIES   = 12

# Elements of one pass: address order, then the operations of each step
# with the value d that is written or expected
ELEMENTS = [
    (+1, [("w", 0)]),
    (+1, [("r", 0), ("w", 1)]),
    (+1, [("r", 1), ("w", 0)]),
    (-1, [("r", 0), ("w", 1)]),
    (-1, [("r", 1), ("w", 0)]),
    (+1, [("r", 0)]),
]

# Coupling kinds: inversion or idempotent on an aggressor transition, or
# state. The value None inverts the victim.
COUPLING = {
    "in_up":     ("up", None), "in_down":   ("down", None),
    "id_up_0":   ("up", 0),   "id_up_1":   ("up", 1),
    "id_down_0": ("down", 0), "id_down_1": ("down", 1),
    "st_0_0":    ("state0", 0), "st_0_1":  ("state0", 1),
    "st_1_0":    ("state1", 0), "st_1_1":  ("state1", 1),
}

CLASSES = ("none", "sa0", "sa1", "tf_up", "tf_down", "af_alias", "af_multi", "cf", "read_sa0", "read_sa1")


def width(memory):
    return 32 if memory == LINE_STORE else 64


def background(memory, pass_index, bit, address):
    """Bit of the background of a pass at one word."""
    a0 = address & 1
    if memory == LINE_STORE:
        pass_index &= 1
    if pass_index == 0:
        return 0
    return ((bit >> (pass_index - 1)) & 1) ^ a0


def pattern(memory, pass_index, address, d):
    value = 0
    for bit in range(width(memory)):
        value |= (background(memory, pass_index, bit, address) ^ d) << bit
    return value


def ports(memory, pass_index):
    """Write port and read port of a pass."""
    if memory == LINE_STORE and pass_index >= 2:
        return "b", "a"
    return "a", "a"


def fail_bit(memory, pass_index):
    if memory == LINE_STORE and pass_index >= 2:
        return 12
    return memory

# ----------------------------------------------------------------------------
# Faulty memory
# ----------------------------------------------------------------------------
# A fault is restricted to one port when port is "a" or "b": only writes
# and reads through that port see it. Coupling effects take place at the
# write that causes them, as the cell values after that write.


class Fault:
    def __init__(self, kind="none", address=0, bit=0, address2=0, bit2=0, port="any", coupling=None):
        assert kind in CLASSES, kind
        self.kind = kind
        self.address = address
        self.bit = bit
        self.address2 = address2
        self.bit2 = bit2
        self.port = port
        self.coupling = coupling
        if kind == "cf":
            assert coupling in COUPLING, coupling

    def applies(self, port):
        return self.kind != "none" and self.port in ("any", port)


class Memory:
    def __init__(self, words, fault):
        self.words = [0] * words
        self.fault = fault

    def target(self, address, port):
        f = self.fault
        if f.applies(port) and f.kind == "af_alias" and address == f.address2:
            return f.address
        return address

    def write(self, address, data, port):
        f = self.fault
        active = f.applies(port)
        target = self.target(address, port)
        old = self.words[target]
        new = data
        if active and f.kind in ("sa0", "sa1") and target == f.address:
            new = set_bit(new, f.bit, f.kind == "sa1")
        elif active and f.kind == "tf_up" and target == f.address:
            if not bit_of(old, f.bit) and bit_of(new, f.bit):
                new = set_bit(new, f.bit, 0)
        elif active and f.kind == "tf_down" and target == f.address:
            if bit_of(old, f.bit) and not bit_of(new, f.bit):
                new = set_bit(new, f.bit, 1)
        elif active and f.kind == "af_multi" and target == f.address:
            self.words[f.address2] = data
        elif active and f.kind == "cf":
            trigger, value = COUPLING[f.coupling]
            victim = None
            if target == f.address:
                before, after = bit_of(old, f.bit), bit_of(new, f.bit)
                hit = ((trigger == "up" and not before and after)
                       or (trigger == "down" and before and not after)
                       or (trigger == "state0" and not after)
                       or (trigger == "state1" and after))
                if hit:
                    victim = f.address2
            elif target == f.address2 and trigger.startswith("state"):
                state = int(trigger[-1])
                if bit_of(self.words[f.address], f.bit) == state:
                    victim = f.address2
            if victim == target:
                new = set_bit(new, f.bit2, coupled(new, f.bit2, value))
            elif victim is not None:
                self.words[victim] = set_bit(self.words[victim], f.bit2, coupled(self.words[victim], f.bit2, value))
        self.words[target] = new

    def read(self, address, port):
        f = self.fault
        value = self.words[self.target(address, port)]
        if f.applies(port) and f.kind in ("sa0", "sa1") and self.target(address, port) == f.address:
            value = set_bit(value, f.bit, f.kind == "sa1")
        if f.applies(port) and f.kind in ("read_sa0", "read_sa1"):
            value = set_bit(value, f.bit, f.kind == "read_sa1")
        return value


def coupled(word, bit, value):
    """The victim's value after a coupling: forced, or inverted."""
    return 1 - bit_of(word, bit) if value is None else value


def bit_of(value, bit):
    return (value >> bit) & 1


def set_bit(value, bit, one):
    return value | (1 << bit) if one else value & ~(1 << bit)

# ----------------------------------------------------------------------------
# The test
# ----------------------------------------------------------------------------


def operations():
    """Every operation of the test in order: index, pass, kind, address, d."""
    index = 0
    for pass_index in range(PASSES):
        for step, ops in ELEMENTS:
            order = range(WORDS) if step > 0 else range(WORDS - 1, -1, -1)
            for address in order:
                for kind, d in ops:
                    yield index, pass_index, kind, address, d
                    index += 1


def run(memory, fault):
    """Failing reads of one memory: (operation index, fail bit, address)."""
    cells = Memory(WORDS, fault)
    failures = []
    for index, pass_index, kind, address, d in operations():
        write_port, read_port = ports(memory, pass_index)
        value = pattern(memory, pass_index, address, d)
        if kind == "w":
            cells.write(address, value, write_port)
        elif cells.read(address, read_port) != value:
            failures.append((index, fail_bit(memory, pass_index), address))
    return failures


def expected(memory, fault):
    """MBIST_FAIL, MBIST_FIRST and the first failing operation's index of a
    test in which only this memory may fail."""
    failures = run(memory, fault)
    fail = 0
    for _, bit, _ in failures:
        fail |= 1 << bit
    if not failures:
        return fail, 0, None, 0
    index, bit, address = failures[0]
    port = 1 if bit == 12 else 0
    first = (1 << 31) | (memory << 16) | (port << 12) | address
    return fail, first, index, len(failures)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--memory", type=int, required=True)
    parser.add_argument("--fault", default="none", choices=CLASSES)
    parser.add_argument("--address", type=int, default=0)
    parser.add_argument("--bit", type=int, default=0)
    parser.add_argument("--address2", type=int, default=0)
    parser.add_argument("--bit2", type=int, default=0)
    parser.add_argument("--port", default="any", choices=("any", "a", "b"))
    parser.add_argument("--coupling", choices=sorted(COUPLING))
    args = parser.parse_args()
    fault = Fault(args.fault, args.address, args.bit, args.address2, args.bit2, args.port, args.coupling)
    fail, first, index, count = expected(args.memory, fault)
    print(json.dumps({"fail": fail, "first": first, "first_operation": index, "failing_reads": count}))


if __name__ == "__main__":
    main()
