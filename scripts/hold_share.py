#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# hold_share.py
# Share of cell area taken by hold buffers
# -----------------------------------------------------------------------------
import argparse
import re
import sys

LIMIT_PCT = 8.0
PHYSICAL = re.compile(r"sg13g2_(fill|decap|antenna)\w*$")
DELAY_CELL = re.compile(r"sg13g2_dlygate\w*$")
INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+\s|[A-Za-z_]\w*)\s*\((.*?)\)\s*;", re.S | re.M)
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign"}


def lef_areas(paths):
    areas = {}
    for path in paths:
        text = open(path).read()
        for name, width, height in re.findall(r"^\s*MACRO\s+(\S+).*?^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)",
                                              text, re.S | re.M):
            areas[name] = float(width) * float(height)
    return areas


def def_cells(text):
    match = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not match:
        raise ValueError("no COMPONENTS section")
    items = [item.strip() for item in match.group(2).split(";") if item.strip()]
    cells = []
    for item in items:
        fields = item.split()
        if len(fields) < 3 or fields[0] != "-":
            raise ValueError("component not understood: %s" % item[:80])
        cells.append((fields[1].replace("\\", ""), fields[2]))
    if len(cells) != int(match.group(1)):
        raise ValueError("COMPONENTS says %s, %d read" % (match.group(1), len(cells)))
    return cells


def verilog_cells(text):
    match = re.search(r"^\s*module\s+\w+.*?^\s*endmodule", text, re.S | re.M)
    if not match:
        raise ValueError("no module")
    return [(name.strip().lstrip("\\"), master) for master, name, _ in INSTANCE.findall(match.group(0))
            if master not in KEYWORDS]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design", help="DEF or gate-level Verilog after hold repair")
    parser.add_argument("--lef", action="append", required=True, help="LEF with the cells' sizes")
    args = parser.parse_args()

    try:
        areas = lef_areas(args.lef)
        text = open(args.design).read()
        cells = def_cells(text) if re.search(r"^\s*DESIGN\s+\S+\s*;", text, re.M) else verilog_cells(text)
    except (OSError, ValueError) as error:
        print("HOLD SHARE FAIL: %s: %s" % (args.design, error))
        return 1
    if not cells:
        print("HOLD SHARE FAIL: no cells in %s" % args.design)
        return 1

    missing = sorted({master for _, master in cells if master not in areas})
    if missing:
        print("HOLD SHARE FAIL: no area for %d masters, such as %s" % (len(missing), missing[0]))
        return 1

    # Judged against the standard cells of the logic, without the SRAMs and
    # physical-only cells, which is the stricter reading of cell area
    standard = macro = hold = 0.0
    hold_count = 0
    for name, master in cells:
        if PHYSICAL.match(master):
            continue
        if not master.startswith("sg13g2_"):
            macro += areas[master]
            continue
        standard += areas[master]
        if name.startswith("hold") or DELAY_CELL.match(master):
            hold += areas[master]
            hold_count += 1
    if standard == 0.0:
        print("HOLD SHARE FAIL: no standard cells in %s" % args.design)
        return 1

    share = 100.0 * hold / standard
    print("hold buffers        %8d cells  %12.1f um2" % (hold_count, hold))
    print("standard cells                     %12.1f um2" % standard)
    print("macros                             %12.1f um2" % macro)
    print("share of standard-cell area        %11.2f %%" % share)
    print("share with the macros              %11.2f %%" % (100.0 * hold / (standard + macro)))
    verdict = "PASS" if share < LIMIT_PCT else "FAIL"
    print("HOLD SHARE %s: %.2f%% of cell area in %d hold buffers (limit %.0f%%) in %s"
          % (verdict, share, hold_count, LIMIT_PCT, args.design))
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
