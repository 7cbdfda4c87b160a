#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# lef_outline.py
# L-shaped obstructions and outline for the abstract
# -----------------------------------------------------------------------------
"""The abstract writer blocks the whole die on every layer. The notch belongs
to the chip, so each die-wide obstruction is replaced by the two rectangles
of the L, and an OVERLAP layer gives the chip's placer the same outline."""

import argparse
import re
import sys

RECT = re.compile(r"^(\s*)RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s*;\s*$")


def l_rectangles(die, notch):
    die_x1, die_y1 = die
    notch_x0, notch_y0, notch_x1, notch_y1 = notch
    if notch_x1 != die_x1 or notch_y1 != die_y1:
        sys.exit("lef_outline: the notch must be at the northeast corner of the die")
    return [(0.0, 0.0, notch_x0, die_y1), (notch_x0, 0.0, die_x1, notch_y0)]


def inside(box, notch):
    x0, y0, x1, y1 = box
    return x0 >= notch[0] and y0 >= notch[1] and x1 <= notch[2] and y1 <= notch[3] and x1 > x0 and y1 > y0


def overlaps(box, notch):
    x0, y0, x1, y1 = box
    return x0 < notch[2] and x1 > notch[0] and y0 < notch[3] and y1 > notch[1]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lef")
    parser.add_argument("output")
    parser.add_argument("--notch", nargs=4, type=float, required=True,
                        metavar=("X0", "Y0", "X1", "Y1"))
    args = parser.parse_args()

    lines = open(args.lef).read().splitlines()
    size = [line for line in lines if line.strip().startswith("SIZE ")]
    if len(size) != 1:
        sys.exit("lef_outline: %s has %d SIZE lines" % (args.lef, len(size)))
    fields = size[0].split()
    die = (float(fields[1]), float(fields[3]))
    notch = tuple(args.notch)
    shape = l_rectangles(die, notch)

    section = None
    replaced = 0
    output = []
    for number, line in enumerate(lines, 1):
        stripped = line.strip()
        if stripped.startswith("PIN "):
            section = "pin"
        elif stripped == "OBS":
            section = "obs"
        elif stripped.startswith("END ") and section == "pin" and stripped != "END":
            section = None

        match = RECT.match(line)
        if match:
            box = tuple(float(value) for value in match.group(2, 3, 4, 5))
            if section == "pin" and overlaps(box, notch):
                sys.exit("lef_outline: line %d: a pin shape lies in the notch" % number)
            if section == "obs" and box == (0.0, 0.0) + die:
                indent = match.group(1)
                for rect in shape:
                    output.append("%sRECT  %g %g %g %g ;" % ((indent,) + rect))
                replaced += 1
                continue
            if section == "obs" and overlaps(box, notch):
                sys.exit("lef_outline: line %d: an obstruction reaches into the notch" % number)

        if stripped == "END" and section == "obs":
            output.append("    LAYER OVERLAP ;")
            for rect in shape:
                output.append("     RECT  %g %g %g %g ;" % rect)
            section = None
        output.append(line)

    if not replaced:
        sys.exit("lef_outline: no die-wide obstruction found in %s" % args.lef)
    with open(args.output, "w") as out:
        out.write("\n".join(output) + "\n")
    print("lef_outline: %d layers cut to the L, OVERLAP added" % replaced)


if __name__ == "__main__":
    main()
