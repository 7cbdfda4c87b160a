#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# check_grid.py
# Every piece of a supply net's special wiring joined to the net's main piece
# -----------------------------------------------------------------------------
# Reads the special wiring of a DEF after the grid stage: wire segments (layer,
# width, flush ends) and vias placed at a point, whose metal shapes come from
# the DEF's VIAS section or the technology LEF. Shapes on one layer that touch
# or overlap are joined, and a via joins its shapes on all its layers. Each
# power or ground net must form one piece; any other piece fails with its
# bounding box. A line of the SPECIALNETS or VIAS section that the script
# cannot read fails too, so that a construct it does not know is never
# passed over.
#
#   check_grid.py DEF [--lef TECH.lef ...] [--nets VDD VSS]
import argparse
import re
import sys
from collections import defaultdict

BUCKET = 10000  # database units per side of a search bucket
MAX_LISTED = 20  # pieces listed per net


def fail(text):
    print("FAIL " + text)
    sys.exit(1)


def lef_vias(paths, units):
    """Metal shapes of the fixed vias and the routing layers of the LEFs."""
    vias, routing = {}, set()
    for path in paths:
        layer = via = kind = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "LAYER" and via is None and len(words) == 2:
                layer, kind = words[1], None
            elif words[0] == "TYPE" and layer is not None and via is None:
                if words[1].rstrip(";") == "ROUTING":
                    routing.add(layer)
            elif words[0] == "VIA" and len(words) >= 2 and words[1] != "GENERATE":
                via, kind = words[1], None
                vias[via] = []
            elif via is not None and words[0] == "LAYER":
                kind = words[1]
            elif via is not None and words[0] == "RECT":
                x0, y0, x1, y1 = (round(float(v) * units) for v in words[1:5])
                vias[via].append((kind, (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))))
            elif via is not None and words[0] == "END" and words[1:2] == [via]:
                via = None
            elif words[0] == "END" and layer is not None and words[1:2] == [layer]:
                layer = None
    return vias, routing


def rule_via(name, words):
    """Metal shapes of a DEF via given by its via rule parameters."""
    values = {}
    i = 0
    while i < len(words):
        if words[i] != "+":
            fail("VIAS: cannot read '%s' in via %s" % (" ".join(words[i:i + 4]), name))
        key = words[i + 1]
        count = {"VIARULE": 1, "CUTSIZE": 2, "LAYERS": 3, "CUTSPACING": 2, "ENCLOSURE": 4,
                 "ROWCOL": 2, "ORIGIN": 2, "OFFSET": 4, "PATTERN": 1}.get(key)
        if count is None:
            fail("VIAS: cannot read '+ %s' in via %s" % (key, name))
        values[key] = words[i + 2:i + 2 + count]
        i += 2 + count
    for key in ("CUTSIZE", "LAYERS", "CUTSPACING", "ENCLOSURE"):
        if key not in values:
            fail("VIAS: via %s has a rule but no %s" % (name, key))
    cut_x, cut_y = map(int, values["CUTSIZE"])
    space_x, space_y = map(int, values["CUTSPACING"])
    rows, cols = map(int, values.get("ROWCOL", ["1", "1"]))
    bot_x, bot_y, top_x, top_y = map(int, values["ENCLOSURE"])
    origin_x, origin_y = map(int, values.get("ORIGIN", ["0", "0"]))
    off = list(map(int, values.get("OFFSET", ["0", "0", "0", "0"])))
    half_x = (cols * cut_x + (cols - 1) * space_x) / 2
    half_y = (rows * cut_y + (rows - 1) * space_y) / 2
    bottom, _, top = values["LAYERS"]
    shapes = []
    for layer, ex, ey, dx, dy in ((bottom, bot_x, bot_y, off[0], off[1]), (top, top_x, top_y, off[2], off[3])):
        cx, cy = origin_x + dx, origin_y + dy
        shapes.append((layer, (cx - half_x - ex, cy - half_y - ey, cx + half_x + ex, cy + half_y + ey)))
    return shapes


def rect_via(name, words):
    """Metal shapes of a DEF via given by rectangles."""
    shapes = []
    i = 0
    while i < len(words):
        if words[i:i + 1] == ["+"] and words[i + 1:i + 2] == ["RECT"] and len(words) >= i + 11 \
                and words[i + 3] == "(" and words[i + 6:i + 8] == [")", "("] and words[i + 10] == ")":
            x0, y0, x1, y1 = map(int, (words[i + 4], words[i + 5], words[i + 8], words[i + 9]))
            shapes.append((words[i + 2], (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))))
            i += 11
        else:
            fail("VIAS: cannot read '%s' in via %s" % (" ".join(words[i:i + 4]), name))
    return shapes


def orient(rect, orientation):
    x0, y0, x1, y1 = rect
    corners = {"N": (x0, y0, x1, y1), "S": (-x1, -y1, -x0, -y0), "E": (-y1, x0, -y0, x1),
               "W": (y0, -x1, y1, -x0), "FN": (-x1, y0, -x0, y1), "FS": (x0, -y1, x1, -y0),
               "FE": (y0, x0, y1, x1), "FW": (-y1, -x1, -y0, -x0)}
    return corners[orientation]


def read_def(path):
    """Units, via definitions and each special net's statement as words."""
    units, vias, nets = None, {}, []
    section = None
    words = []
    with open(path) as stream:
        for line in stream:
            head = line.split(None, 2)
            if not head:
                continue
            if section is None:
                if head[0] == "UNITS":
                    units = int(head[2].split()[1])
                elif head[0] in ("VIAS", "SPECIALNETS"):
                    section = head[0]
                continue
            if head[0] == "END" and head[1:2] == [section]:
                if words:
                    fail("%s: statement not closed by ';': %s" % (section, " ".join(words[:6])))
                section = None
                continue
            words.extend(line.split())
            if words[-1] != ";":
                continue
            if words[0] != "-" or len(words) < 3:
                fail("%s: cannot read '%s'" % (section, " ".join(words[:6])))
            if section == "VIAS":
                name, body = words[1], words[2:-1]
                if "VIARULE" in body:
                    vias[name] = rule_via(name, body)
                else:
                    vias[name] = rect_via(name, body)
            else:
                nets.append(words)
            words = []
    if units is None:
        fail("no UNITS DISTANCE MICRONS line")
    return units, vias, nets


def net_shapes(words, vias, routing):
    """Wires and vias of one special net: a list of shape groups, each a list
    of (layer, rect), and the net's name and use."""
    name, use = words[1], None
    groups = []
    i = 2
    # Connections ( inst pin ) come first
    while words[i] == "(":
        close = words.index(")", i)
        i = close + 1
    while i < len(words) - 1:
        if words[i] != "+":
            fail("net %s: cannot read '%s'" % (name, " ".join(words[i:i + 6])))
        key = words[i + 1]
        i += 2
        if key == "USE":
            use = words[i]
            i += 1
        elif key in ("VOLTAGE", "WEIGHT", "SOURCE", "ORIGINAL", "PATTERN", "ESTCAP"):
            i += 1
        elif key in ("ROUTED", "FIXED", "COVER"):
            i = wiring(name, words, i, vias, routing, groups)
        elif key == "RECT":
            if words[i + 1] != "(" or words[i + 4:i + 6] != [")", "("] or words[i + 8] != ")":
                fail("net %s: cannot read '+ RECT %s'" % (name, " ".join(words[i:i + 9])))
            x0, y0, x1, y1 = map(int, (words[i + 2], words[i + 3], words[i + 6], words[i + 7]))
            groups.append([(words[i], (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))])
            i += 9
        else:
            fail("net %s: cannot read '+ %s'" % (name, key))
    return name, use, groups


def wiring(name, words, i, vias, routing, groups):
    """Reads layer width [+ SHAPE s] points... [NEW ...] from words[i]; returns
    the index of the next '+' or ';'."""
    while True:
        layer, width = words[i], int(words[i + 1])
        i += 2
        if words[i] == "+" and words[i + 1] == "SHAPE":
            i += 3
        elif words[i] == "+" and words[i + 1] == "MASK":
            i += 3
        if layer not in routing:
            fail("net %s: wire on %s, which is no routing layer of the LEF" % (name, layer))
        x = y = None
        while i < len(words):
            word = words[i]
            if word == "(":
                if words[i + 3] != ")":
                    fail("net %s: cannot read point '%s'" % (name, " ".join(words[i:i + 5])))
                nx = x if words[i + 1] == "*" else int(words[i + 1])
                ny = y if words[i + 2] == "*" else int(words[i + 2])
                if nx is None or ny is None:
                    fail("net %s: '*' in the first point of a wire" % name)
                if x is not None:
                    if nx != x and ny != y:
                        fail("net %s: diagonal wire on %s at (%d %d)" % (name, layer, nx, ny))
                    half = width // 2
                    if ny == y:
                        rect = (min(x, nx), y - half, max(x, nx), y + half)
                    else:
                        rect = (x - half, min(y, ny), x + half, max(y, ny))
                    groups.append([(layer, rect)])
                x, y = nx, ny
                i += 4
            elif word in ("NEW", "+", ";"):
                break
            else:
                if word not in vias:
                    fail("net %s: unknown via or word '%s'" % (name, word))
                if x is None:
                    fail("net %s: via %s with no point" % (name, word))
                i += 1
                orientation = "N"
                if words[i] in ("N", "S", "E", "W", "FN", "FS", "FE", "FW"):
                    orientation = words[i]
                    i += 1
                nx, ny, step_x, step_y = 1, 1, 0, 0
                if words[i] == "DO":
                    if words[i + 2] != "BY" or words[i + 4] != "STEP":
                        fail("net %s: cannot read '%s'" % (name, " ".join(words[i:i + 7])))
                    nx, ny, step_x, step_y = map(int, (words[i + 1], words[i + 3], words[i + 5], words[i + 6]))
                    i += 7
                for col in range(nx):
                    for row in range(ny):
                        ox, oy = x + col * step_x, y + row * step_y
                        group = []
                        for via_layer, rect in vias[word]:
                            if via_layer in routing:
                                r = orient(rect, orientation)
                                group.append((via_layer, (ox + r[0], oy + r[1], ox + r[2], oy + r[3])))
                        groups.append(group)
        if i >= len(words):
            fail("net %s: wiring runs past the statement" % name)
        if words[i] != "NEW":
            return i
        i += 1


def pieces(groups):
    """Connected pieces of the shape groups, as lists of group indices."""
    parent = list(range(len(groups)))

    def find(a):
        while parent[a] != a:
            parent[a] = parent[parent[a]]
            a = parent[a]
        return a

    buckets = defaultdict(list)
    for index, group in enumerate(groups):
        for layer, (x0, y0, x1, y1) in group:
            for bx in range(int(x0 // BUCKET), int(x1 // BUCKET) + 1):
                for by in range(int(y0 // BUCKET), int(y1 // BUCKET) + 1):
                    buckets[(layer, bx, by)].append((x0, y0, x1, y1, index))
    for members in buckets.values():
        members.sort()
        for a in range(len(members)):
            ax0, ay0, ax1, ay1, ai = members[a]
            for b in range(a + 1, len(members)):
                bx0, by0, bx1, by1, bi = members[b]
                if bx0 > ax1:
                    break
                ox = min(ax1, bx1) - max(ax0, bx0)
                oy = min(ay1, by1) - max(ay0, by0)
                if ox >= 0 and oy >= 0 and (ox > 0 or oy > 0):
                    ra, rb = find(ai), find(bi)
                    if ra != rb:
                        parent[ra] = rb
    result = defaultdict(list)
    for index in range(len(groups)):
        result[find(index)].append(index)
    return list(result.values())


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--lef", action="append", default=[], help="technology LEF (layers, fixed vias)")
    parser.add_argument("--nets", nargs="*", help="nets to check; default all of USE POWER or GROUND")
    args = parser.parse_args()

    units, def_vias, nets = read_def(args.def_file)
    vias, routing = lef_vias(args.lef, units)
    if not routing:
        fail("no routing layers read from the LEF files %s" % args.lef)
    vias.update(def_vias)
    checked, failed = set(), 0
    for words in nets:
        name, use, groups = net_shapes(words, vias, routing)
        if args.nets is not None and name not in args.nets or args.nets is None and use not in ("POWER", "GROUND"):
            continue
        checked.add(name)
        if not groups:
            failed += 1
            print("FAIL %s: no special wiring" % name)
            continue
        parts = pieces(groups)

        def area(part):
            return sum((r[2] - r[0]) * (r[3] - r[1]) for g in part for _, r in groups[g])

        parts.sort(key=area, reverse=True)
        failed += len(parts) - 1
        if len(parts) > MAX_LISTED + 1:
            print("FAIL %s: %d pieces cut off from the main one, the %d largest follow"
                  % (name, len(parts) - 1, MAX_LISTED))
        for part in parts[1:MAX_LISTED + 1]:
            rects = [r for g in part for _, r in groups[g]]
            layers = sorted({layer for g in part for layer, _ in groups[g]})
            box = [min(r[0] for r in rects), min(r[1] for r in rects), max(r[2] for r in rects),
                   max(r[3] for r in rects)]
            print("FAIL %s: piece cut off from the main one: (%.3f, %.3f) - (%.3f, %.3f) um, %d shapes on %s"
                  % (name, box[0] / units, box[1] / units, box[2] / units, box[3] / units, len(rects),
                     " ".join(layers)))
        if len(parts) == 1:
            print("PASS %s: one piece of %d shapes" % (name, len(groups)))
    for name in set(args.nets or []) - checked:
        failed += 1
        print("FAIL %s: no such special net" % name)
    if not checked:
        fail("no supply net in the SPECIALNETS section")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
