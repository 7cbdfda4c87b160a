#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# scan_chains.py
# Scan chains traced through a gate-level netlist
# -----------------------------------------------------------------------------
import argparse
import re
import sys
from collections import defaultdict

SCAN_FLOP = re.compile(r"sg13g2_sdf\w+$")
FLOP = re.compile(r"sg13g2_s?df\w+$")
BUFFER = re.compile(r"sg13g2_(buf|dlygate)\w*$")
INVERTER = re.compile(r"sg13g2_inv_\w+$")
INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+\s|[A-Za-z_]\w*)\s*\((.*?)\)\s*;", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)")


def plain(name):
    return name.strip().lstrip("\\")


def read_netlist(path):
    text = open(path).read()
    match = re.search(r"^\s*module\s+\w+.*?^\s*endmodule", text, re.S | re.M)
    if not match:
        raise ValueError("no module in %s" % path)
    cells = {}
    loads = defaultdict(list)
    for master, name, pins in INSTANCE.findall(match.group(0)):
        if master in ("module", "input", "output", "inout", "wire", "assign"):
            continue
        connections = {pin: plain(net) for pin, net in PIN.findall(pins)}
        cells[plain(name)] = (master, connections)
        for pin, net in connections.items():
            loads[net].append((plain(name), pin))
    if not cells:
        raise ValueError("no cell instances in %s" % path)
    return cells, loads


def next_stage(net, cells, loads, port):
    """Scan inputs and the output port reached from net through buffers"""
    found, reached = [], False
    pending, seen = [(net, False)], set()
    while pending:
        net, inverted = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        if net == port:
            reached = not inverted
        for name, pin in loads[net]:
            master, connections = cells[name]
            if SCAN_FLOP.match(master) and pin == "SCD":
                found.append((name, inverted))
            elif BUFFER.match(master) and pin == "A" and "X" in connections:
                pending.append((connections["X"], inverted))
            elif INVERTER.match(master) and pin == "A" and "Y" in connections:
                pending.append((connections["Y"], not inverted))
    return found, reached


def trace(index, cells, loads):
    net, port = "scan_in[%d]" % index, "scan_out[%d]" % index
    chain = []
    while True:
        found, reached = next_stage(net, cells, loads, port)
        if reached and found:
            raise ValueError("%s taps the chain after %d flops" % (port, len(chain)))
        if reached:
            return chain
        if not found:
            where = chain[-1] if chain else "scan_in[%d]" % index
            raise ValueError("ends at %s after %d flops, short of %s" % (where, len(chain), port))
        if len(found) > 1:
            raise ValueError("forks after %d flops into %s" % (len(chain), ", ".join(n for n, _ in found)))
        name, inverted = found[0]
        if inverted:
            raise ValueError("inverted before %s" % name)
        if name in chain:
            raise ValueError("loops back to %s" % name)
        chain.append(name)
        net = cells[name][1].get("Q")
        if not net:
            raise ValueError("%s has no Q connection" % name)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--chains", type=int, default=9)
    parser.add_argument("--plusargs", help="file of simulator plusargs with the traced lengths")
    args = parser.parse_args()

    try:
        cells, loads = read_netlist(args.netlist)
    except (OSError, ValueError) as error:
        print("SCAN TRACE FAIL: %s" % error)
        return 1
    flops = {name for name, (master, _) in cells.items() if FLOP.match(master)}

    # Spare flops are created after stitching with every input tied low. One
    # is left out only while its clock is still tied, so that a spare taken
    # into use by an ECO counts like any other flop.
    tied = {pins.get("L_LO") for master, pins in cells.values() if master == "sg13g2_tielo"}
    spares = {name for name in flops
              if name.startswith("spare_") and cells[name][1].get("CLK") in tied}
    flops -= spares

    failed = False
    chained = set()
    lengths = {}
    for index in range(args.chains):
        try:
            chain = trace(index, cells, loads)
        except ValueError as error:
            print("FAIL chain %d: %s" % (index, error))
            failed = True
            continue
        lengths[index] = len(chain)
        chained.update(chain)
        print("chain %d: %d flops" % (index, len(chain)))

    outside = sorted(flops - chained)
    if outside and not failed:
        print("FAIL %d flops on no chain, such as %s" % (len(outside), outside[0]))
        failed = True

    if args.plusargs:
        with open(args.plusargs, "w") as out:
            out.write("+max_cycles=%d\n" % (2 * len(flops) + 256))
            for index, length in lengths.items():
                out.write("+chain_length%d=%d\n" % (index, length))

    verdict = "FAIL" if failed else "PASS"
    print("SCAN TRACE %s: %d chains, %d of %d flops chained (%d unused spares left out) in %s"
          % (verdict, args.chains, len(chained), len(flops), len(spares), args.netlist))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
