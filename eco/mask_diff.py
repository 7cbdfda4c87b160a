#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# mask_diff.py
# Layers whose shapes differ between two DEFs
# -----------------------------------------------------------------------------
import argparse
import re
import sys
from collections import Counter

STATEMENT = re.compile(r"(?:\+ ROUTED|\+ FIXED|\+ COVER|\+ SHIELD \S+|NEW)\s+(\S+)(.*?)(?=\+ ROUTED|\+ FIXED|\+ COVER|NEW|\+ \w|$)", re.S)


def section(text, name):
    start = re.search(r"^%s\s+\d+\s*;" % name, text, re.M)
    if not start:
        return []
    end = text.index("END %s" % name, start.end())
    return [item.strip() for item in text[start.end():end].split(";") if item.strip()]


def shapes(path, via_layers):
    """Routed segments, vias and fill of every layer, as comparable items"""
    text = open(path).read()
    items = Counter()
    for kind in ("NETS", "SPECIALNETS"):
        for net in section(text, kind):
            name = net.split()[1] if net.startswith("-") else net.split()[0]
            for layer, body in STATEMENT.findall(net):
                body = " ".join(body.split())
                items[(layer, kind, name, body)] += 1
                for via in re.findall(r"\)\s+(\w+)", body):
                    prefix = re.match(r"(TopVia\d|Via\d)", via)
                    for cut in via_layers.get(via, (prefix.group(1),) if prefix else ()):
                        items[(cut, kind, name, body)] += 1
    for fill in section(text, "FILLS"):
        match = re.match(r"-\s+LAYER\s+(\S+)\s+(.*)", fill, re.S)
        if match:
            items[(match.group(1), "FILLS", "", " ".join(match.group(2).split()))] += 1
    components = Counter(tuple(item.split()) for item in section(text, "COMPONENTS"))
    return items, components


def via_cuts(path):
    """Cut layers of each via defined in a DEF, from its layer list"""
    text = open(path).read()
    cuts = {}
    for via in section(text, "VIAS"):
        name = via.split()[1]
        layers = re.findall(r"\+ LAYERS\s+(\S+)\s+(\S+)\s+(\S+)", via)
        cuts[name] = layers[0][1:2] if layers else ()
    return cuts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("start")
    parser.add_argument("final")
    args = parser.parse_args()

    via_layers = via_cuts(args.start)
    via_layers.update(via_cuts(args.final))
    start, start_cells = shapes(args.start, via_layers)
    final, final_cells = shapes(args.final, via_layers)
    if not start or not final:
        print("MASK DIFF FAIL: no routing read from %s or %s" % (args.start, args.final))
        return 1

    differ = Counter()
    nets = set()
    for item in set(start) | set(final):
        if start[item] != final[item]:
            differ[(item[0], item[1])] += abs(start[item] - final[item])
            if item[1] == "NETS":
                nets.add(item[2])
    layers = sorted({layer for layer, _ in differ})
    print("%-12s %10s %10s %10s" % ("layer", "wires", "special", "fill"))
    for layer in layers:
        print("%-12s %10d %10d %10d" % (layer, differ[(layer, "NETS")], differ[(layer, "SPECIALNETS")],
                                        differ[(layer, "FILLS")]))
    cells_equal = start_cells == final_cells
    print("nets with changed routing: %d" % len(nets))
    print("components: %s" % ("equal" if cells_equal else "differ"))
    print("MASK DIFF: layers changed: %s" % (" ".join(layers) if layers else "none"))
    return 0


if __name__ == "__main__":
    sys.exit(main())
