#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# check_floorplan.py
# Placed design held to the floorplan and scan targets
# -----------------------------------------------------------------------------
import argparse
import os
import re
import sys

UTILIZATION_TARGET = 0.50
UTILIZATION_FLOOR = 0.40
SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
SUPPLY_LAYERS = SIGNAL_LAYERS + ["TopMetal1"]
OUTPUT_PINS = {"Q", "Q_N", "X", "Y", "GCLK", "L_HI", "L_LO"}
EDGE = 0.01

results = []


def report(passed, name, text):
    results.append(passed)
    print("%s %s: %s" % ("PASS" if passed else "FAIL", name, text))


def section(text, name):
    match = re.search(r"^%s\s+\d+\s*;(.*?)^END %s" % (name, name), text, re.S | re.M)
    if not match:
        raise ValueError("no %s section" % name)
    return [item.strip() for item in re.findall(r"^\s*-\s+(.*?);\s*$", match.group(1), re.S | re.M)]


def plain(name):
    return name.replace("\\", "")


def config_values(path):
    values = {}
    for line in open(path):
        included = re.match(r"\s*include\s+(\S+)\s*$", line)
        if included:
            values.update(config_values(included.group(1)))
            continue
        match = re.match(r"\s*(?:export\s+)?(\w+)\s*[:?+]?=\s*(.*?)\s*$", line)
        if match:
            values[match.group(1)] = match.group(2)
    return values


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        for name, width, height in re.findall(r"^MACRO\s+(\S+).*?^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)",
                                              open(path).read(), re.S | re.M):
            sizes[name] = (float(width), float(height))
    return sizes


def oriented(rect, orientation):
    x0, y0, x1, y1 = rect
    turns = {
        "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y),
        "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
        "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
        "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
    }[orientation]
    corners = [turns(x0, y0), turns(x1, y1)]
    return (min(c[0] for c in corners), min(c[1] for c in corners),
            max(c[0] for c in corners), max(c[1] for c in corners))


def overlap(a, b):
    return max(0.0, min(a[2], b[2]) - max(a[0], b[0])) * max(0.0, min(a[3], b[3]) - max(a[1], b[1]))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("config")
    parser.add_argument("--unstitched", action="store_true", help="a floorplan, before the chains exist")
    parser.add_argument("--utilization", type=float, nargs=2, default=[UTILIZATION_FLOOR, UTILIZATION_TARGET],
                        metavar=("FLOOR", "TARGET"), help="bounds of the L-shaped core's utilization")
    parser.add_argument("--die-area", type=float, help="largest bounding box in um2")
    parser.add_argument("--aspect", type=float, nargs=2, metavar=("LOW", "HIGH"), help="bounds of width over height")
    parser.add_argument("--notch", type=float, nargs=2, metavar=("WIDTH", "HEIGHT"), help="size of the notch")
    args = parser.parse_args()

    config = config_values(args.config)
    sram = config["SRAM"]
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2", "lef")
    sram_lef = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lef", sram + ".lef")
    sizes = lef_sizes([os.path.join(platform, "sg13g2_stdcell.lef"), sram_lef])

    text = open(args.def_file).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = tuple(float(v) / units for v in re.search(
        r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups())

    # Outline
    width, height = die[2] - die[0], die[3] - die[1]
    if args.die_area is not None:
        report(width * height <= args.die_area, "outline", "bounding box %.2f x %.2f um, %.0f um2 (at most %.0f)"
               % (width, height, width * height, args.die_area))
    if args.aspect is not None:
        report(args.aspect[0] <= width / height <= args.aspect[1], "outline", "aspect %.3f:1 (%.1f to %.1f)"
               % (width / height, args.aspect[0], args.aspect[1]))

    # Core from the rows, keep-out from the placement blockage in the northeast corner
    rows = []
    for x, y, count, step in re.findall(r"^ROW\s+\S+\s+\S+\s+(\d+)\s+(\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+1\s+STEP\s+(\d+)", text, re.M):
        x, y = float(x) / units, float(y) / units
        rows.append((x, y, x + int(count) * float(step) / units))
    row_height = sizes[next(name for name in sizes if name.startswith("sg13g2_inv_1"))][1]
    core = (min(r[0] for r in rows), min(r[1] for r in rows), max(r[2] for r in rows), max(r[1] for r in rows) + row_height)
    keep_out = None
    for item in section(text, "BLOCKAGES"):
        match = re.search(r"PLACEMENT.*?RECT\s*\(\s*(\d+)\s+(\d+)\s*\)\s*\(\s*(\d+)\s+(\d+)\s*\)", item, re.S)
        if match:
            box = tuple(float(v) / units for v in match.groups())
            if abs(box[2] - die[2]) < EDGE and abs(box[3] - die[3]) < EDGE:
                keep_out = box
    if keep_out is None:
        report(False, "keep-out", "no placement blockage covers the northeast corner")
        return finish()

    # Components
    components = {}
    for item in section(text, "COMPONENTS"):
        match = re.match(r"(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", item, re.S)
        if not match:
            report(False, "placement", "component %s has no place" % item.split()[0])
            continue
        name, master, x, y, orientation = match.groups()
        width, height = sizes[master]
        x, y = float(x) / units, float(y) / units
        if orientation in ("E", "W", "FE", "FW"):
            width, height = height, width
        components[plain(name)] = (master, (x, y, x + width, y + height), orientation)

    # The SRAMs lie in the core, which has no rows beside them where the gaps
    # are narrower than the macro halo
    for master, box, _ in components.values():
        if master == sram:
            core = (min(core[0], box[0]), min(core[1], box[1]), max(core[2], box[2]), max(core[3], box[3]))

    # Utilization of the L-shaped core
    l_core = (core[2] - core[0]) * (core[3] - core[1]) - overlap(core, keep_out)
    used = sum((box[2] - box[0]) * (box[3] - box[1]) for master, box, _ in components.values()
               if not master.startswith(("sg13g2_fill", "sg13g2_decap")))
    utilization = used / l_core
    floor, target = args.utilization
    report(floor <= utilization <= target, "utilization",
           "%.1f%% of the L-shaped core of %.0f um2 (target %.0f%%, floor %.0f%%)"
           % (100 * utilization, l_core, 100 * target, 100 * floor))

    # Notch
    if args.notch is not None:
        # The blockage stands one core margin back from the notch's edges
        notch_size = (die[2] - keep_out[0] - (core[0] - die[0]), die[3] - keep_out[1] - (core[1] - die[1]))
        report(all(abs(a - b) < EDGE for a, b in zip(notch_size, args.notch)), "outline",
               "notch %.2f x %.2f um (%.2f x %.2f)" % (notch_size + tuple(args.notch)))

    # Keep-out
    inside = [name for name, (_, box, _) in components.items() if overlap(box, keep_out) > EDGE * EDGE]
    report(not inside, "keep-out", "%d cells in the notch%s" % (len(inside), (", such as " + inside[0]) if inside else ""))
    notch = keep_out
    wires = re.search(r"^SPECIALNETS\s+\d+\s*;(.*?)^END SPECIALNETS", text, re.S | re.M).group(1)
    notch_die = None
    for layer, x0, y0, x1, y1 in re.findall(r"(?:ROUTED|NEW)\s+(\w+)\s+\d+.*?\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+|\*)\s+(-?\d+|\*)", wires):
        x1 = x0 if x1 == "*" else x1
        y1 = y0 if y1 == "*" else y1
        box = tuple(float(v) / units for v in (min(int(x0), int(x1)), min(int(y0), int(y1)), max(int(x0), int(x1)), max(int(y0), int(y1))))
        if box[0] > notch[0] + EDGE and box[1] > notch[1] + EDGE and box[0] < die[2] and box[1] < die[3]:
            notch_die = (layer, box)
            break
    report(notch_die is None, "keep-out", "no supply wire in the notch" if notch_die is None
           else "a %s supply wire lies in the notch at %.1f %.1f" % (notch_die[0], notch_die[1][0], notch_die[1][1]))

    # Macros
    srams = {name: (box, orientation) for name, (master, box, orientation) in components.items() if master == sram}
    north = [n for n, (box, o) in srams.items() if abs(box[3] - core[3]) < EDGE and o == "N"]
    south = [n for n, (box, o) in srams.items() if abs(box[1] - core[1]) < EDGE and o == "FS"]
    stray = sorted(set(srams) - set(north) - set(south))
    report(len(north) == 4 and len(south) == 4 and not stray, "macros",
           "%d north in R0 and %d south in MX, flush with the core edge%s"
           % (len(north), len(south), "; misplaced: " + ", ".join(stray) if stray else ""))
    south_row_end = max((srams[n][0][2] for n in south), default=core[0])
    band = (max((srams[n][0][3] for n in south), default=core[1]), min((srams[n][0][1] for n in north), default=core[3]))

    # A derivative with other SRAMs keeps its release's pins, on the band
    # between rows of SRAMs PIN_SRAM_HEIGHT tall
    if "PIN_SRAM_HEIGHT" in config:
        height = float(config["PIN_SRAM_HEIGHT"])
        band = (core[1] + height, core[3] - height)

    # Pins by side
    pins = {}
    for item in section(text, "PINS"):
        name = item.split()[0]
        if re.search(r"\+\s+USE\s+(POWER|GROUND)", item):
            continue
        layer = re.search(r"LAYER\s+(\w+)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", item)
        place = re.search(r"(?:PLACED|FIXED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", item)
        if not layer or not place:
            pins[plain(name)] = None
            continue
        rect = oriented(tuple(float(v) / units for v in layer.groups()[1:]), place.group(3))
        x, y = float(place.group(1)) / units, float(place.group(2)) / units
        pins[plain(name)] = (layer.group(1), (x + rect[0], y + rect[1], x + rect[2], y + rect[3]))

    def west(box):
        return box[0] <= die[0] + EDGE and band[0] <= box[1] and box[3] <= band[1]

    def on_notch(box):
        margin_x = core[0] - die[0]
        margin_y = core[1] - die[1]
        edge_x = notch[0] + margin_x
        edge_y = notch[1] + margin_y
        return ((abs(box[2] - edge_x) < EDGE and box[1] >= edge_y - EDGE)
                or (abs(box[3] - edge_y) < EDGE and box[0] >= edge_x - EDGE))

    def south_edge(box):
        return box[1] <= die[1] + EDGE and box[0] >= south_row_end

    groups = [("west", re.compile(r"^stub_(ch\d+\[\d+\]|strobe)$"), west),
              ("notch", re.compile(r"^frame_(data\[\d+\]|valid|start)$"), on_notch),
              ("south", re.compile(r"^(clk|rst_n|reg_.*|scan_.*|test_mode)$"), south_edge)]
    wrong = []
    for name, pin in sorted(pins.items()):
        group = next((g for g in groups if g[1].match(name)), None)
        if group is None or pin is None or not group[2](pin[1]):
            wrong.append("%s (%s)" % (name, group[0] if group else "no group"))
    report(not wrong, "pin side", "%d pins, all on their edges" % len(pins) if not wrong
           else "%d pins off their edge: %s" % (len(wrong), ", ".join(wrong[:5])))

    # Routing layers
    layers_ok = config.get("MAX_ROUTING_LAYER") == "Metal5" and config.get("MIN_ROUTING_LAYER") == "Metal2"
    supply = set(re.findall(r"(?:ROUTED|NEW)\s+(\w+)", wires))
    pin_layers = {pin[0] for pin in pins.values() if pin}
    report(layers_ok and pin_layers <= set(SIGNAL_LAYERS), "routing layers",
           "signals on %s to %s, pins on %s" % (config.get("MIN_ROUTING_LAYER"), config.get("MAX_ROUTING_LAYER"),
                                               " ".join(sorted(pin_layers))))
    report(supply <= set(SUPPLY_LAYERS) and {"Metal5", "TopMetal1"} <= supply, "grid layers",
           "supply wires on %s" % " ".join(sorted(supply)))
    # Rule definitions name every layer, so only shapes on TopMetal2 count
    top_shapes = re.search(r"(LAYER|ROUTED|NEW|RECT)\s+TopMetal2\s+(\(|\d|RECT)", text)
    report(not top_shapes, "grid layers", "TopMetal2 unused" if not top_shapes else "TopMetal2 is used")

    # Scan
    plain_flops = [n for n, (m, _, _) in components.items() if re.match(r"sg13g2_dfrbp", m)]
    report(not plain_flops, "scan flops", "%d flops without scan%s" % (len(plain_flops), (", such as " + plain_flops[0]) if plain_flops else ""))
    check_chains(text, components, args.unstitched)
    return finish()


def check_chains(text, components, unstitched):
    nets = {}
    ports = {}
    for item in section(text, "NETS"):
        name = plain(item.split()[0])
        # Connections come before the first '+'; routed wires follow it
        connections = item.split("+", 1)[0]
        members = [(plain(a), b) for a, b in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", connections)]
        nets[name] = members
        for owner, pin in members:
            if owner == "PIN":
                ports[plain(pin)] = name
    pin_net = {}
    for name, members in nets.items():
        for owner, pin in members:
            if owner != "PIN":
                pin_net[(owner, pin)] = name

    scan_flops = {n for n, (m, _, _) in components.items() if m.startswith("sg13g2_sdf")}
    stitched = any(pin == "SCD" for name in nets for _, pin in nets[name])
    if not stitched:
        report(unstitched, "chains", "not stitched yet" + ("" if unstitched else ", but the design is placed"))
        return

    def driver(net):
        for owner, pin in nets.get(net, []):
            if owner != "PIN" and (pin in OUTPUT_PINS):
                return owner
        return None

    def domain(flop):
        net = pin_net.get((flop, "CLK"))
        for _ in range(32):
            if net is None:
                return None
            for owner, pin in nets[net]:
                if owner == "PIN":
                    return plain(pin)
            source = driver(net)
            if source is None:
                return None
            net = pin_net.get((source, "CLK"), pin_net.get((source, "A")))
        return None

    def first_stage(flop):
        if "sync" not in flop.lower():
            return False
        source = driver(pin_net.get((flop, "D")))
        return source is None or "sync" not in source.lower()

    # A chain may pass port and repair buffers between its flops
    def reach(net):
        loads, ends, queue = [], [], [net]
        while queue:
            current = queue.pop()
            for owner, pin in nets.get(current, []):
                if owner == "PIN":
                    ends.append(plain(pin))
                elif pin == "SCD":
                    loads.append(owner)
                elif pin == "A" and components[owner][0].startswith(("sg13g2_buf", "sg13g2_inv", "sg13g2_dlygate")):
                    queue.append(pin_net.get((owner, "X"), pin_net.get((owner, "Y"))))
        return loads, ends

    chains = []
    problems = []
    seen = set()
    index = 0
    while "scan_in[%d]" % index in ports:
        net = ports["scan_in[%d]" % index]
        chain = []
        while len(chain) <= len(scan_flops):
            loads, ends = reach(net)
            if "scan_out[%d]" % index in ends:
                break
            if len(loads) != 1:
                problems.append("chain %d breaks after %d flops%s" % (index, len(chain), (" at " + chain[-1]) if chain else ""))
                break
            chain.append(loads[0])
            seen.add(loads[0])
            net = pin_net.get((loads[0], "Q"))
        chains.append(chain)
        index += 1

    if len(chains) != 9:
        problems.append("%d chains, not 9" % len(chains))
    # Spare flops are created after stitching with every input tied low; one
    # is left out only while its clock is still tied, so that a spare taken
    # into use by an ECO counts like any other flop
    def tied_low(net):
        source = driver(net)
        return source is not None and components[source][0] == "sg13g2_tielo"

    spares = {f for f in scan_flops if f.startswith("spare_") and tied_low(pin_net.get((f, "CLK")))}
    missing = scan_flops - seen - spares
    if missing:
        problems.append("%d scan flops on no chain" % len(missing))
    for number, chain in enumerate(chains):
        wanted = "reg_clk" if number == 8 else "clk"
        foreign = [f for f in chain if domain(f) != wanted]
        if foreign:
            problems.append("chain %d holds %d flops not clocked by %s" % (number, len(foreign), wanted))
        if chain and first_stage(chain[-1]):
            problems.append("chain %d ends on synchronizer stage %s" % (number, chain[-1]))
    core = [len(c) for c in chains[:8]]
    if core and max(core) - min(core) > 2 + 0.01 * max(core):
        problems.append("clk chains range from %d to %d flops" % (min(core), max(core)))
    report(not problems, "chains", "; ".join(problems) if problems else
           "9 chains, %s flops on clk and %d on reg_clk" % ("/".join(map(str, core)), len(chains[8])))

    loads = [o for o, p in nets.get(ports.get("scan_en"), []) if o != "PIN"]
    report(len(loads) <= 8, "scan enable", "the port drives %d loads%s" % (len(loads), "" if len(loads) <= 8 else ", not a tree"))


def finish():
    failed = results.count(False)
    print("%d passed, %d failed" % (len(results) - failed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, KeyError, ValueError, AttributeError, StopIteration) as error:
        print("FAIL check: cannot run: %s" % error)
        print("0 passed, 1 failed")
        sys.exit(2)
