#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# scale_spef.py
# Capacitance of a SPEF file times a corner factor
# -----------------------------------------------------------------------------
"""Write a copy of a SPEF file with every capacitance, ground and coupling,
and every net total multiplied by one factor. Resistances are unchanged."""

import argparse
import sys


def scale(lines, factor):
    section = None
    nets = caps = 0
    for number, line in enumerate(lines, 1):
        fields = line.split()
        if fields and fields[0].startswith("*"):
            keyword = fields[0]
            if keyword == "*D_NET":
                if len(fields) != 3:
                    sys.exit("scale_spef: line %d: unreadable *D_NET" % number)
                fields[2] = "%.6g" % (float(fields[2]) * factor)
                line = " ".join(fields) + "\n"
                nets += 1
                section = None
            elif keyword in ("*CAP", "*RES", "*CONN", "*END", "*INDUC"):
                section = keyword
            yield line
            continue

        if section == "*CAP" and fields:
            if len(fields) not in (3, 4):
                sys.exit("scale_spef: line %d: unreadable capacitance" % number)
            fields[-1] = "%.6g" % (float(fields[-1]) * factor)
            line = " ".join(fields) + "\n"
            caps += 1
        yield line

    if nets == 0 or caps == 0:
        sys.exit("scale_spef: no net or no capacitance found")
    print("scale_spef: %d nets, %d capacitances times %g" % (nets, caps, factor))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("spef")
    parser.add_argument("factor", type=float)
    parser.add_argument("output")
    args = parser.parse_args()

    with open(args.spef) as source:
        lines = list(scale(source, args.factor))
    with open(args.output, "w") as out:
        out.writelines(lines)


if __name__ == "__main__":
    main()
