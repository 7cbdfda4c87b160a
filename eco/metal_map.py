#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# metal_map.py
# Functional change mapped onto existing and spare cells
# -----------------------------------------------------------------------------
"""Finds the registers whose next state differs between the routed netlist
and the patched RTL's synthesis, and writes the reconnections that make them
equal using only pins of existing cells and of the spare cells. Functions are
compared by simulating both cones from the same register values; the result
is proved afterwards by the equivalence check."""
import argparse
import itertools
import random
import re
import sys
from collections import defaultdict

INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+\s|[A-Za-z_][\w$]*)\s*\((.*?)\)\s*;", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)")
KEYWORDS = ("module", "input", "output", "inout", "wire", "assign", "endmodule")
VECTOR_BITS = 4096
MAX_FANOUT = 8

# Spare gates by the function they give, with their input and output pins
SPARE_GATES = {
    "nand2": ("sg13g2_nand2_1", ("A", "B"), "Y"),
    "nor2": ("sg13g2_nor2_1", ("A", "B"), "Y"),
    "a21oi": ("sg13g2_a21oi_1", ("A1", "A2", "B1"), "Y"),
    "o21ai": ("sg13g2_o21ai_1", ("A1", "A2", "B1"), "Y"),
    "mux2": ("sg13g2_mux2_1", ("S", "A0", "A1"), "X"),
    "inv": ("sg13g2_inv_1", ("A",), "Y"),
}


def plain(name):
    return name.strip().lstrip("\\").strip()


# -----------------------------------------------------------------------------
# Cells and netlists
# -----------------------------------------------------------------------------

def read_liberty(path):
    """Output pin functions of the combinational cells, as Python expressions"""
    text = open(path).read()
    functions = {}
    sequential = set()
    for match in re.finditer(r'\n\s*cell\s*\(\s*"?(\w+)"?\s*\)\s*\{', text):
        name = match.group(1)
        end = text.find("\n  cell", match.end())
        body = text[match.end():end if end > 0 else len(text)]
        if re.search(r"\b(ff|latch|statetable)\s*\(", body):
            sequential.add(name)
            continue
        pins = {}
        for pin, function in re.findall(r'pin\s*\(\s*"?(\w+)"?\s*\)\s*\{[^{}]*?function\s*:\s*"([^"]*)"', body, re.S):
            expression = function.replace("!", "~").replace("*", "&").replace("+", "|")
            if expression.strip() in ("0", "1"):
                expression = "MASK" if expression.strip() == "1" else "0"
            pins[pin] = compile(expression, pin, "eval")
        if pins:
            functions[name] = pins
    return functions, sequential


def read_netlist(path):
    text = open(path).read()
    cells = {}
    for master, name, body in INSTANCE.findall(text):
        if master in KEYWORDS:
            continue
        cells[plain(name)] = (master, {pin: plain(net) for pin, net in PIN.findall(body) if net.strip()})
    if not cells:
        raise ValueError("no cell instances in %s" % path)
    return cells


class Netlist:
    def __init__(self, path, functions, sequential):
        self.cells = read_netlist(path)
        self.functions = functions
        self.sequential = sequential
        self.driver = {}
        self.loads = defaultdict(list)
        for name, (master, pins) in self.cells.items():
            outputs = functions.get(master, {})
            for pin, net in pins.items():
                if pin in outputs or (master in sequential and pin in ("Q", "Q_N", "GCLK")):
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

    def is_flop(self, name):
        return self.cells[name][0] in self.sequential

    def leaf_key(self, net):
        """A cone stops at registers, latches and ports; registers are named by instance"""
        if net not in self.driver:
            return ("port", net)
        name, pin = self.driver[net]
        if self.is_flop(name):
            return ("register", name, pin)
        return None

    def cone(self, net):
        """Gates of a net's fan-in cone in evaluation order, and its leaf nets"""
        order, leaves, seen = [], {}, set()

        def visit(current):
            if current in seen:
                return
            seen.add(current)
            key = self.leaf_key(current)
            if key is not None:
                leaves[current] = key
                return
            name, _ = self.driver[current]
            master, pins = self.cells[name]
            for pin, source in pins.items():
                if pin not in self.functions[master]:
                    visit(source)
            order.append(name)

        sys.setrecursionlimit(100000)
        visit(net)
        return order, leaves

    def evaluate(self, order, values, mask, forced=None):
        """Values of every net of a cone; forced pins hold a constant vector"""
        values = dict(values)
        for name in order:
            master, pins = self.cells[name]
            env = {}
            for pin, net in pins.items():
                if forced and (name, pin) in forced:
                    env[pin] = forced[(name, pin)]
                elif pin not in self.functions[master]:
                    env[pin] = values[net]
            env["MASK"] = mask
            for pin, expression in self.functions[master].items():
                if pin in pins:
                    values[pins[pin]] = eval(expression, {}, env) & mask
        return values

    def endpoints(self, gate):
        """Registers and ports that a gate's outputs reach through logic"""
        found, seen = set(), set()
        master, pins = self.cells[gate]
        frontier = [net for pin, net in pins.items() if pin in self.functions[master]]
        while frontier:
            net = frontier.pop()
            if net in seen:
                continue
            seen.add(net)
            if not self.loads.get(net) and net not in self.driver:
                continue
            for name, pin in self.loads.get(net, []):
                load_master, load_pins = self.cells[name]
                if load_master in self.sequential or load_master not in self.functions:
                    found.add(name)
                else:
                    frontier += [out for out_pin, out in load_pins.items() if out_pin in self.functions[load_master]]
            if not self.loads.get(net):
                found.add(("port", net))
        return found

    def near(self, net, depth):
        """Gates within a number of levels of a net, back towards the leaves"""
        found, frontier = set(), [net]
        for _ in range(depth):
            following = []
            for current in frontier:
                if self.leaf_key(current) is not None or current not in self.driver:
                    continue
                name, _ = self.driver[current]
                if name in found:
                    continue
                found.add(name)
                master, pins = self.cells[name]
                following += [source for pin, source in pins.items() if pin not in self.functions[master]]
            frontier = following
        return found


# -----------------------------------------------------------------------------
# Stimulus
# -----------------------------------------------------------------------------

def bus_bit(key):
    """Bus name and bit of a leaf, from a register or port name"""
    match = re.match(r"(.*)\[(\d+)\]", key[1].split("$")[0])
    return (match.group(1), int(match.group(2))) if match else (key[1], 0)


def leaf_vectors(keys, seed):
    """Random leaf values, a vector a bit. Buses are drawn as words: small
    values, values just below all ones, or random words, so that address
    decodes, long carries and saturation occur; single bits at a skewed level
    of 0.05, 0.5 or 0.95 for each group of vectors."""
    generator = random.Random(seed)
    keys = sorted(keys)
    buses = defaultdict(list)
    for key in keys:
        bus, bit = bus_bit(key)
        buses[bus].append((bit, key))
    vectors = dict.fromkeys(keys, 0)
    levels = (0.05, 0.5, 0.95)
    for vector in range(VECTOR_BITS):
        level = levels[(vector // 64) % len(levels)]
        for bus, bits in buses.items():
            width = max(bit for bit, _ in bits) + 1
            mode = generator.random()
            if len(bits) == 1:
                word = (1 << bits[0][0]) if generator.random() < level else 0
            elif mode < 0.3:
                word = generator.randrange(min(1 << width, 32))
            elif mode < 0.6:
                word = (1 << width) - 1 - generator.randrange(min(1 << width, 16))
            else:
                word = sum(1 << bit for bit in range(width) if generator.random() < level)
            for bit, key in bits:
                if word >> bit & 1:
                    vectors[key] |= 1 << vector
    return vectors


# -----------------------------------------------------------------------------
# Search
# -----------------------------------------------------------------------------

def two_input_forms(x, y, mask):
    inv = lambda value: ~value & mask
    yield ("nand2", (0, 1), False), inv(x & y)
    yield ("nor2", (0, 1), False), inv(x | y)
    yield ("nand2", (0, 1), True), x & y
    yield ("nor2", (0, 1), True), x | y


def three_input_forms(x, y, z, mask):
    inv = lambda value: ~value & mask
    yield ("a21oi", (0, 1, 2), False), inv((x & y) | z)
    yield ("a21oi", (0, 1, 2), True), (x & y) | z
    yield ("o21ai", (0, 1, 2), False), inv((x | y) & z)
    yield ("o21ai", (0, 1, 2), True), (x | y) & z
    yield ("mux2", (0, 1, 2), False), (inv(x) & y) | (x & z)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", help="routed netlist that the change starts from")
    parser.add_argument("reference", help="synthesis of the patched RTL")
    parser.add_argument("liberty")
    parser.add_argument("edits", help="reconnections to write")
    parser.add_argument("--scope", default="u_reg_file.", help="prefix of the registers compared")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--depth", type=int, default=4, help="levels of gates before a D pin where pins are tied")
    args = parser.parse_args()

    functions, sequential = read_liberty(args.liberty)
    design = Netlist(args.netlist, functions, sequential)
    reference = Netlist(args.reference, functions, sequential)
    mask = (1 << VECTOR_BITS) - 1

    # Registers compared: those of the scope in both netlists
    registers = sorted(name for name in reference.cells
                       if name.startswith(args.scope) and reference.is_flop(name)
                       and "D" in reference.cells[name][1])
    missing = [name for name in registers if name not in design.cells]
    if missing:
        print("METAL MAP FAIL: %d registers of the reference are not in the netlist, such as %s"
              % (len(missing), missing[0]))
        return 1

    # Next state of each register in both netlists, from the same leaves
    cones = {}
    keys = set()
    for name in registers:
        order, leaves = design.cone(design.cells[name][1]["D"])
        reference_order, reference_leaves = reference.cone(reference.cells[name][1]["D"])
        cones[name] = (order, leaves, reference_order, reference_leaves)
        keys.update(leaves.values())
        keys.update(reference_leaves.values())
    vectors = leaf_vectors(keys, args.seed)

    def leaf_values(leaves):
        return {net: vectors[key] for net, key in leaves.items()}

    targets, current, values = {}, {}, {}
    for name in registers:
        order, leaves, reference_order, reference_leaves = cones[name]
        reference_values = reference.evaluate(reference_order, leaf_values(reference_leaves), mask)
        targets[name] = reference_values[reference.cells[name][1]["D"]]
        values[name] = design.evaluate(order, leaf_values(leaves), mask)
        current[name] = values[name][design.cells[name][1]["D"]]
    changed = [name for name in registers if current[name] != targets[name]]
    print("metal map: %d of %d registers under %s change" % (len(changed), len(registers), args.scope))
    for name in changed:
        print("  %s" % name)

    # Pin ties: an input pin held at 0 or 1 in the changed registers' cones.
    # A tie is taken when it mends registers and breaks none of those whose
    # cones hold the gate.
    users = defaultdict(set)
    for name in registers:
        for gate in cones[name][0]:
            users[gate].add(name)
    compared = set(registers)
    forced = {}
    pending = set(changed)
    distance = {name: bin(current[name] ^ targets[name]).count("1") for name in registers}
    while pending:
        best = None
        candidates = sorted({gate for name in pending for gate in design.near(design.cells[name][1]["D"], args.depth)})
        for gate in candidates:
            # A gate whose outputs reach beyond the compared registers is left alone
            if not design.endpoints(gate) <= compared:
                continue
            master, pins = design.cells[gate]
            for pin in sorted(pins):
                if pin in functions[master] or (gate, pin) in forced:
                    continue
                for level in (0, mask):
                    trial = dict(forced)
                    trial[(gate, pin)] = level
                    # No register may move further from its target, so that
                    # a tie never takes away logic that another needs
                    mended, worse = 0, False
                    for name in users[gate]:
                        order, leaves = cones[name][0], cones[name][1]
                        result = design.evaluate(order, leaf_values(leaves), mask, trial)
                        after = bin(result[design.cells[name][1]["D"]] ^ targets[name]).count("1")
                        if after > distance[name]:
                            worse = True
                            break
                        if name in pending and after == 0:
                            mended += 1
                    if mended and not worse and (best is None or mended > best[0]):
                        best = (mended, gate, pin, level)
        if best is None:
            break
        mended, gate, pin, level = best
        forced[(gate, pin)] = level
        for name in users[gate]:
            order, leaves = cones[name][0], cones[name][1]
            result = design.evaluate(order, leaf_values(leaves), mask, forced)
            distance[name] = bin(result[design.cells[name][1]["D"]] ^ targets[name]).count("1")
            if distance[name] == 0:
                pending.discard(name)
        print("metal map: %s/%s tied %d mends %d" % (gate, pin, 1 if level else 0, mended))

    # Registers left: the D pin takes a spare gate's output, a function of
    # up to three nets of its cone (the old next state included)
    gates = []
    for name in sorted(pending):
        order, leaves = cones[name][0], cones[name][1]
        result = design.evaluate(order, leaf_values(leaves), mask, forced)
        old = design.cells[name][1]["D"]
        result = dict(result)
        result["!" + old] = ~result[old] & mask
        nets = [old, "!" + old] + [net for net in result if net not in (old, "!" + old)]
        found = None
        for net in nets:
            if result[net] == targets[name]:
                found = (None, (net,), False)
                break
        if found is None:
            for x, y in itertools.combinations(nets, 2):
                for form, value in two_input_forms(result[x], result[y], mask):
                    if value == targets[name]:
                        found = (form[0], (x, y), form[2])
                        break
                if found:
                    break
        if found is None:
            for y, z in itertools.permutations(nets[2:], 2):
                for first in (old, "!" + old):
                    for order_of_inputs in ((first, y, z), (y, z, first), (y, first, z)):
                        values_in = [result[net] for net in order_of_inputs]
                        for form, value in three_input_forms(*values_in, mask):
                            if value == targets[name]:
                                found = (form[0], order_of_inputs, form[2])
                                break
                        if found:
                            break
                    if found:
                        break
                if found:
                    break
        if found is None:
            print("METAL MAP FAIL: no tie or spare gate of up to three inputs gives %s" % name)
            return 1
        gates.append((name,) + found)
        print("metal map: %s D from %s%s of %s" % (name, found[0] or "net", " and inverter" if found[2] else "",
                                                  ", ".join(found[1])))

    # Second draw: every compared register again, from fresh leaf values
    vectors = leaf_vectors(keys, args.seed + 1)
    functions_of = {name: (function, inputs, inverted) for name, function, inputs, inverted in gates}
    for name in registers:
        order, leaves, reference_order, reference_leaves = cones[name]
        target = reference.evaluate(reference_order, leaf_values(reference_leaves), mask)[reference.cells[name][1]["D"]]
        result = design.evaluate(order, leaf_values(leaves), mask, forced)
        if name in functions_of:
            function, inputs, inverted = functions_of[name]
            result = dict(result)
            for net in inputs:
                if net.startswith("!"):
                    result[net] = ~result[net[1:]] & mask
            values_in = [result[net] for net in inputs]
            if function is None:
                value = values_in[0]
            else:
                forms = two_input_forms(*values_in, mask) if len(values_in) == 2 else three_input_forms(*values_in, mask)
                value = next(v for form, v in forms if form[0] == function and form[2] == inverted)
        else:
            value = result[design.cells[name][1]["D"]]
        if value != target:
            print("METAL MAP FAIL: %s differs from the reference on a second draw of leaf values" % name)
            return 1

    # Edits, written for the layout script: ties by value, gates by function
    with open(args.edits, "w") as out:
        out.write("# Generated by eco/metal_map.py from %s and %s\n" % (args.netlist, args.reference))
        for (gate, pin), level in sorted(forced.items()):
            out.write("tie %s %s %d\n" % (gate, pin, 1 if level else 0))
        for name, function, inputs, inverted in gates:
            if function is None:
                out.write("wire %s D %s\n" % (name, inputs[0]))
            else:
                out.write("gate %s D %s %d %s\n" % (name, function, 1 if inverted else 0, " ".join(inputs)))
    print("METAL MAP PASS: %d registers mended by %d ties and %d spare gate functions, in %s"
          % (len(changed), len(forced), len(gates), args.edits))
    return 0


if __name__ == "__main__":
    sys.exit(main())
