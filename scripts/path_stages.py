#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# path_stages.py
# The worst paths of scripts/path_stages.tcl as tables of stages
# -----------------------------------------------------------------------------
"""Reads the JSON of scripts/path_stages.tcl and prints each path as an RST
table with one row per stage: the launching register, then each cell that
the path passes, with its instance, cell master and drive size, the arc and
its edges, the fanout of its output net, that net's load (pin plus wire
capacitance), the slew at the cell's input, the wire delay into that input,
the cell's delay, the path's delay so far from the launching clock pin, the
Manhattan reach from the cell's output to the next stage's input, and the
cell's place. Under each table: slack, latency, launch, cells, wires and the
wires' share, setup time, uncertainty and reconvergence, levels of logic
and the wire capacitance's share of the loads. With --report, the text report
of the same run gives the rise and fall edges."""

import argparse
import json
import re
import sys

NS = 1e9
FF = 1e15
UM = 1e6


def clean(name):
    return (name or "").replace("\\", "")


def load(path):
    try:
        data = json.load(open(path))
    except (OSError, ValueError) as error:
        sys.exit("path_stages: %s unreadable: %s" % (path, error))
    if not data.get("checks"):
        sys.exit("path_stages: %s holds no path" % path)
    return data


def edges(report):
    """Rise (^) or fall (v) of each pin, by path, from the text report."""
    if not report:
        return []
    try:
        text = open(report).read()
    except OSError as error:
        sys.exit("path_stages: %s unreadable: %s" % (report, error))
    paths = []
    for block in text.split("Startpoint:")[1:]:
        found = {}
        data = block.split("data arrival time")[0]
        for match in re.finditer(r"\s([\^v])\s+(\S+)\s+\(", data):
            found[clean(match.group(2))] = "r" if match.group(1) == "^" else "f"
        match = re.search(r"(-?[0-9.]+)\s+-?[0-9.]+\s+clock uncertainty", block)
        if match:
            found["(uncertainty)"] = abs(float(match.group(1)))
        paths.append(found)
    return paths


def size(cell):
    """Drive size of a cell master: the number after its last underscore."""
    match = re.search(r"_(\d+)$", cell or "")
    return match.group(1) if match else "-"


def short(name, width):
    name = clean(name)
    return name if len(name) <= width else "..." + name[-(width - 3):]


def stages(check, data, edge):
    """Rows of one path: the launching register, then a row per cell."""
    points = check["source_path"]
    clock = check.get("source_clock_path") or []
    nets = {clean(name): value for name, value in data.get("nets", {}).items()}
    places = {clean(name): value for name, value in data.get("instances", {}).items()}
    rows = []
    launch_pin = clock[-1] if clock else None
    start = launch_pin["arrival"] if launch_pin else points[0]["arrival"]

    def row(inp, out, wire):
        instance = clean(out.get("instance") or out["pin"])
        net = nets.get(clean(out.get("net")), {})
        place = places.get(instance, {})
        pin_in = clean(inp["pin"]).split("/")[-1] if inp else "-"
        pin_out = clean(out["pin"]).split("/")[-1]
        arc = "%s%s>%s%s" % (pin_in, edge.get(clean(inp["pin"]), "") if inp else "",
                             pin_out, edge.get(clean(out["pin"]), ""))
        return {
            "instance": instance, "cell": out.get("cell", "(port)"), "size": size(out.get("cell")),
            "arc": arc, "fanout": net.get("fanout"),
            "load": out.get("capacitance", net.get("total_cap", 0.0)) * FF,
            "pin_cap": net.get("pin_cap", 0.0) * FF, "wire_cap": net.get("wire_cap", 0.0) * FF,
            "slew": inp["slew"] * NS if inp else 0.0, "wire": wire * NS,
            "delay": (out["arrival"] - inp["arrival"]) * NS if inp else 0.0,
            "cumulative": (out["arrival"] - start) * NS,
            "x": out.get("x", 0.0) * UM, "y": out.get("y", 0.0) * UM,
            "origin": (place.get("x_um"), place.get("y_um")), "net": clean(out.get("net")),
            "out_slew": out.get("slew", 0.0) * NS,
        }

    # Launch: clock pin to output, or an input port
    first = points[0]
    if launch_pin and launch_pin.get("instance") == first.get("instance"):
        rows.append(row(launch_pin, first, 0.0))
    else:
        rows.append(row(None, first, 0.0))
    previous = driver = first
    index = 1
    while index < len(points):
        point = points[index]
        wire = point["arrival"] - previous["arrival"]
        following = points[index + 1] if index + 1 < len(points) else None
        if following and following.get("instance") and following.get("instance") == point.get("instance"):
            stage = row(point, following, wire)
            index += 2
            previous = following
        else:
            # The endpoint's input pin
            stage = {"instance": clean(point.get("instance") or point["pin"]), "cell": point.get("cell", "(port)"),
                     "size": size(point.get("cell")), "arc": clean(point["pin"]).split("/")[-1]
                     + edge.get(clean(point["pin"]), ""), "fanout": None, "load": 0.0, "pin_cap": 0.0,
                     "wire_cap": 0.0, "slew": point["slew"] * NS, "wire": wire * NS, "delay": 0.0,
                     "cumulative": (point["arrival"] - start) * NS, "x": point.get("x", 0.0) * UM,
                     "y": point.get("y", 0.0) * UM, "origin": (None, None), "net": "", "endpoint": True}
            index += 1
            previous = point
        # Reach: Manhattan distance from the last stage's output pin to this input pin
        rows[-1]["reach"] = (abs(point.get("x", 0.0) - driver.get("x", 0.0))
                             + abs(point.get("y", 0.0) - driver.get("y", 0.0))) * UM
        driver = previous
        rows.append(stage)
    return rows


def table(rows, width):
    header = ["Stage", "Instance", "Cell", "Arc", "Fanout", "Load fF", "(wire)", "Slew ns",
              "Wire ns", "Delay ns", "Cum. ns", "Reach um", "Out x,y um"]
    lines = []
    for number, stage in enumerate(rows):
        lines.append([
            str(number), short(stage["instance"], width), stage["cell"], stage["arc"],
            "-" if stage["fanout"] is None else str(stage["fanout"]),
            "-" if stage.get("endpoint") else "%.1f" % stage["load"],
            "-" if stage.get("endpoint") else "%.1f" % stage["wire_cap"],
            "%.3f" % stage["slew"], "%.3f" % stage["wire"], "%.3f" % stage["delay"], "%.3f" % stage["cumulative"],
            "-" if stage.get("reach") is None else "%.0f" % stage["reach"],
            "%.0f,%.0f" % (stage["x"], stage["y"]),
        ])
    widths = [max(len(h), *(len(line[i]) for line in lines)) for i, h in enumerate(header)]
    rule = "  ".join("=" * w for w in widths)
    out = [rule, "  ".join(h.ljust(w) for h, w in zip(header, widths)).rstrip(), rule]
    for line in lines:
        out.append("  ".join(cell.ljust(w) for cell, w in zip(line, widths)).rstrip())
    out.append(rule)
    return out


def summary(check, rows, edge):
    clock = check.get("source_clock_path") or []
    launch = rows[0]["delay"] if clock else 0.0
    latency = (clock[-1]["arrival"] - clock[0]["arrival"]) * NS if clock else 0.0
    cells = sum(stage["delay"] for stage in rows[1:])
    wires = sum(stage["wire"] for stage in rows)
    logic = [stage for stage in rows[1:] if not stage.get("endpoint")]
    buffers = [stage for stage in logic if re.match(r"sg13g2_(buf|inv)_", stage["cell"])]
    wire_cap = sum(stage["wire_cap"] for stage in rows if not stage.get("endpoint"))
    load = sum(stage["pin_cap"] + stage["wire_cap"] for stage in rows if not stage.get("endpoint"))
    margin = check.get("margin", 0.0) * NS
    crpr = check.get("crpr", 0.0) * NS
    uncertainty = edge.get("(uncertainty)")
    worst = sorted(logic, key=lambda stage: -stage["delay"])[:3]
    lines = [
        "Slack %+.3f ns: data arrival %.3f, required %.3f; launch clock latency %.3f, launch (clock to output) %.3f."
        % (check["slack"] * NS, check["data_arrival_time"] * NS, check["required_time"] * NS, latency, launch),
        "Data path after the launch: cells %.3f ns, wires %.3f ns (wire share %.1f%%), %d cells deep "
        "(%d of them buffers or inverters)." % (cells, wires, 100 * wires / max(cells + wires, 1e-12), len(logic),
                                                len(buffers)),
        "Loads on the path: %.1f fF, of which wire %.1f fF (%.0f%%). Setup time %.3f ns, uncertainty %s ns, "
        "reconvergence %+.3f ns." % (load, wire_cap, 100 * wire_cap / max(load, 1e-12), margin,
                                     "?" if uncertainty is None else "%.3f" % uncertainty, crpr),
        "Slowest stages: " + "; ".join("%s %s %.3f ns (load %.1f fF, out slew %.3f ns)" % (
            short(stage["instance"], 40), stage["cell"], stage["delay"], stage["load"], stage["out_slew"])
            for stage in worst) + ".",
    ]
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("json")
    parser.add_argument("--report", help="text report of the same run, for rise and fall edges")
    parser.add_argument("--count", type=int, default=1)
    parser.add_argument("--title", default="")
    parser.add_argument("--width", type=int, default=44, help="widest instance name")
    args = parser.parse_args()

    data = load(args.json)
    found = edges(args.report)
    checks = sorted(enumerate(data["checks"]), key=lambda item: item[1]["slack"])[:args.count]
    out = []
    for rank, (index, check) in enumerate(checks):
        edge = found[index] if index < len(found) else {}
        rows = stages(check, data, edge)
        title = "%s%s%s -> %s" % (args.title, ": " if args.title else "", clean(check["startpoint"]),
                                  clean(check["endpoint"]))
        if len(checks) > 1:
            title = "%d. %s" % (rank + 1, title)
        out += [title, "-" * len(title), ""]
        out += table(rows, args.width)
        out += [""] + summary(check, rows, edge) + [""]
    print("\n".join(out).rstrip())


if __name__ == "__main__":
    main()
