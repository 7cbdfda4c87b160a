#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# power_units.py
# Power by unit from the sign-off's instance table
# -----------------------------------------------------------------------------
import argparse
import collections
import re
import sys

UNITS = [
    ("compaction network", r"^u_compactor\."),
    ("code tables",        r"^u_code_tables\."),
    ("frame store",        r"^u_frame_store\."),
    ("encoders",           r"^gen_lane\[\d\]\.u_encoder\."),
    ("SRAMs",              r"^gen_lane\[\d\]\.u_lane\.u_sram\.u_macro$"),
    ("lanes",              r"^gen_lane\[\d\]\.u_lane\."),
    ("register file",      r"^u_reg_file\."),
    ("spare cells",        r"^spare_\d+_"),
]


def unit_of(name, cell):
    # Clock tree buffers carry the tree builder's names; gates stay in units
    if name.startswith(("clkbuf_", "clkload")) or (cell.startswith("sg13g2_buf") and "_root_buffer" in name):
        return "clock tree buffers"
    for unit, pattern in UNITS:
        if re.match(pattern, name):
            return unit
    return "everything else"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("table", help="power/instances.tsv of a sign-off run")
    args = parser.parse_args()

    power = collections.Counter()
    flops = collections.Counter()
    gates = collections.Counter()
    buffers = 0
    rows = 0
    with open(args.table) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header[:2] != ["instance", "cell"] or header[-1] != "total_w":
            sys.exit(f"{args.table}: unexpected header {header}")
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                sys.exit(f"{args.table}: unparsed line: {line.strip()}")
            name, cell, total = fields[0], fields[1], float(fields[-1])
            unit = unit_of(name, cell)
            power[unit] += total
            rows += 1
            if re.match(r"sg13g2_s?df", cell):
                flops[unit] += 1
            if cell.startswith("sg13g2_slgcp"):
                gates[unit] += 1
            if unit == "clock tree buffers":
                buffers += 1
    if not rows:
        sys.exit(f"{args.table}: no instance")

    total = sum(power.values())
    order = [unit for unit, _ in UNITS] + ["clock tree buffers", "everything else"]
    print(f"{'unit':22s} {'mW':>7s} {'share':>6s} {'flops':>6s} {'gates':>6s}")
    for unit in order:
        print(f"{unit:22s} {power[unit] * 1e3:7.2f} {power[unit] / total:6.1%} {flops[unit]:6d} {gates[unit]:6d}")
    print(f"{'total':22s} {total * 1e3:7.2f} {1:6.1%} {sum(flops.values()):6d} {sum(gates.values()):6d}")
    print(f"clock tree buffers: {buffers}")


if __name__ == "__main__":
    main()
