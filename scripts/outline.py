#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# outline.py
# L-shaped outline sized from the synthesis report
# -----------------------------------------------------------------------------
import argparse
import math
import re
import sys

SITE_WIDTH = 0.48
ROW_HEIGHT = 3.78


def snap(value, grid):
    return round(round(value / grid) * grid, 3)


def liberty_area(path, cell):
    text = open(path).read()
    match = re.search(r'cell\s*\(\s*"?%s"?\s*\)\s*\{.*?\barea\s*:\s*([0-9.]+)' % cell, text, re.S)
    if not match:
        sys.exit("outline: no area for %s in %s" % (cell, path))
    return float(match.group(1))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report", help="per-unit cell report of synthesis")
    parser.add_argument("liberty", help="cell library, for the scan flop's area")
    parser.add_argument("output", help="make include to write")
    parser.add_argument("--utilization", type=float, default=0.50)
    parser.add_argument("--aspect", type=float, default=1.7)
    parser.add_argument("--notch-share", type=float, default=0.20)
    # The first routed layout (run 05) grew by 8% from the scanned netlist,
    # through the clock tree, repair, antenna diodes and taps
    parser.add_argument("--growth", type=float, default=0.08,
                        help="clock tree and repair, as a share of cell area after scan")
    parser.add_argument("--scan-flop", default="sg13g2_sdfrbp_1")
    parser.add_argument("--margin", type=float, default=10.08)
    args = parser.parse_args()

    totals = None
    for line in open(args.report):
        fields = line.split()
        if fields and fields[0] == "total":
            totals = dict(zip(["cells", "flops", "macros", "cell_area", "flop_area", "macro_area"],
                              map(float, fields[1:7])))
    if totals is None:
        sys.exit("outline: %s has no total line" % args.report)
    if totals["macros"] == 0 or totals["flops"] == 0:
        sys.exit("outline: %s counts no macros or no flops" % args.report)

    # Cell area after scan, clock tree and repair
    scan_area = totals["flops"] * liberty_area(args.liberty, args.scan_flop)
    after_scan = totals["cell_area"] - totals["flop_area"] + scan_area
    cells = after_scan * (1.0 + args.growth)
    used = cells + totals["macro_area"]

    # L-shaped core: a rectangle less its northeast corner
    core_area = used / args.utilization
    rectangle = core_area / (1.0 - args.notch_share)
    height = snap(math.sqrt(rectangle / args.aspect), ROW_HEIGHT)
    width = snap(height * args.aspect, SITE_WIDTH)
    scale = math.sqrt(args.notch_share)
    notch_width = snap(width * scale, SITE_WIDTH)
    notch_height = snap(height * scale, ROW_HEIGHT)
    l_area = width * height - notch_width * notch_height

    # Die and notch in die coordinates
    margin_x = snap(args.margin, SITE_WIDTH)
    margin_y = snap(args.margin, ROW_HEIGHT)
    die_width = round(width + 2 * margin_x, 3)
    die_height = round(height + 2 * margin_y, 3)
    notch_x = round(margin_x + width - notch_width + margin_x, 3)
    notch_y = round(margin_y + height - notch_height + margin_y, 3)

    with open(args.output, "w") as out:
        out.write("# Written by scripts/outline.py from %s\n" % args.report)
        out.write("# cells %.0f um2 after scan %.0f and growth %.0f%%, macros %.0f um2\n"
                  % (totals["cell_area"], after_scan, args.growth * 100, totals["macro_area"]))
        out.write("# L-shaped core %.0f um2, %.1f%% used at this estimate\n" % (l_area, 100 * used / l_area))
        out.write("export DIE_AREA   = 0 0 %.3f %.3f\n" % (die_width, die_height))
        out.write("export CORE_AREA  = %.3f %.3f %.3f %.3f\n"
                  % (margin_x, margin_y, margin_x + width, margin_y + height))
        out.write("export NOTCH_AREA = %.3f %.3f %.3f %.3f\n" % (notch_x, notch_y, die_width, die_height))
    print("outline: core %.2f x %.2f um, notch %.2f x %.2f um, L-core %.0f um2"
          % (width, height, notch_width, notch_height, l_area))


if __name__ == "__main__":
    main()
