#!/usr/bin/env python3
"""Global-route wire estimate against extracted parasitics."""

import argparse
import bisect
import collections
import json
import math
import os
import re
import statistics
import sys
from pathlib import Path

LAYERS = ["M2", "M3", "M4", "M5", "M6", "M7"]
REPAIR_PREFIXES = ("place", "rebuffer", "split", "wire", "clone", "hold", "max_length", "fanout", "load_slew",
                   "max_cap", "eco_split", "input", "output")
POINT = re.compile(r"^\s*((?:-?[\d.]+\s+)*)([v^])\s+(\S+)\s+\((\S+)\)\s*$")
CLOCK_DELAY = re.compile(r"^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+clock network delay")
CRPR = re.compile(r"^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+clock reconvergence pessimism")
SETUP = re.compile(r"^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+library setup time")
EXTERNAL = re.compile(r"^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+output external delay")
SLACK = re.compile(r"^\s*(-?[\d.]+)\s+slack \((MET|VIOLATED)\)")
ENDPOINT_LINE = re.compile(r"^(\S+) \((\S+)\)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+) \((MET|VIOLATED)\)")


class CheckError(Exception):
    pass


def progress(text):
    print(f"rc_correlation: {text}", flush=True)


# Parse full path reports

def parse_paths(path):
    if not path.is_file():
        raise CheckError(f"missing path report {path}")
    reports = []
    current = None
    side = None
    for line in path.read_text().splitlines():
        if line.startswith("Startpoint:"):
            current = {"startpoint": line.split()[1], "points": [], "launch": 0.0, "capture": 0.0, "crpr": 0.0,
                       "setup": 0.0, "external": 0.0}
            side = "launch"
            reports.append(current)
            continue
        if current is None:
            continue
        if line.startswith("Endpoint:"):
            current["endpoint"] = line.split()[1]
        elif line.startswith("Path Group:"):
            current["group"] = line.split(":", 1)[1].strip()
        elif "data arrival time" in line and side == "launch":
            side = "capture"
        elif match := CLOCK_DELAY.match(line):
            current[side] = float(match.group(1))
        elif match := CRPR.match(line):
            current["crpr"] = float(match.group(1))
        elif match := SETUP.match(line):
            current["setup"] = float(match.group(1))
        elif match := EXTERNAL.match(line):
            current["external"] = float(match.group(1))
        elif match := SLACK.match(line):
            current["slack"] = float(match.group(1))
            current = None
        elif side == "launch" and (match := POINT.match(line)):
            numbers = [float(value) for value in match.group(1).split()]
            if len(numbers) < 2:
                raise CheckError(f"unparsed path line in {path}: {line}")
            point = {"pin": match.group(3), "edge": match.group(2), "cell": match.group(4),
                     "delay": numbers[-2], "time": numbers[-1]}
            if len(numbers) >= 3:
                point["slew"] = numbers[-3]
            if len(numbers) >= 4:
                point["cap"] = numbers[-4]
            if len(numbers) >= 5:
                point["fanout"] = numbers[-5]
            current["points"].append(point)
    for report in reports:
        if "slack" not in report or not report["points"]:
            raise CheckError(f"incomplete path in {path}: {report['startpoint']}")
        # the clock pin of the launching register carries the clock, not the data
        if report["points"][0]["pin"].endswith("/CLK"):
            report["points"] = report["points"][1:]
    return reports


def parse_endpoints(path):
    if not path.is_file():
        raise CheckError(f"missing endpoint report {path}")
    slacks = {}
    for line in path.read_text().splitlines():
        if match := ENDPOINT_LINE.match(line):
            slacks[match.group(1)] = min(float(match.group(5)), slacks.get(match.group(1), math.inf))
    if not slacks:
        raise CheckError(f"no endpoint in {path}")
    return slacks


# Write the pin-for-pin reports for the other stage

def tcl_object(pin, cell):
    if cell in ("in", "out", "inout"):
        return f"[get_ports {{{pin}}}]"
    return f"[get_pins {{{pin}}}]"


def write_forced(paths, script, report):
    lines = [f"file delete {report}"]
    for index, path in enumerate(paths):
        words = [f"-{'rise' if point['edge'] == '^' else 'fall'}_through {tcl_object(point['pin'], point['cell'])}"
                 for point in path["points"][:-1]]
        last = path["points"][-1]
        words.append(f"-{'rise' if last['edge'] == '^' else 'fall'}_to {tcl_object(last['pin'], last['cell'])}")
        lines.append(f"puts {{forced path {index}}}")
        lines.append(f"report_checks -path_delay max -fields {{input_pin cap slew fanout}} -digits 3 {' '.join(words)} "
                     f">> {report}")
    script.write_text("\n".join(lines) + "\n")


# Parse SPEF totals per net

def parse_spef(path):
    if not path.is_file():
        raise CheckError(f"missing SPEF {path}")
    names = {}
    nets = {}
    c_scale = r_scale = None
    section = None
    net = None
    with open(path) as file:
        for line in file:
            if line.startswith("*C_UNIT"):
                value, unit = line.split()[1:3]
                c_scale = float(value) * {"FF": 1.0, "PF": 1e3}[unit]
            elif line.startswith("*R_UNIT"):
                value, unit = line.split()[1:3]
                r_scale = float(value) * {"OHM": 1.0, "KOHM": 1e3}[unit]
            elif line.startswith("*NAME_MAP"):
                section = "names"
            elif line.startswith("*D_NET"):
                words = line.split()
                name = names.get(words[1], words[1]).replace("\\", "")
                net = nets[name] = {"total": float(words[2]) * c_scale, "ground": 0.0, "coupling": 0.0,
                                    "resistance": 0.0, "resistors": 0}
                section = None
            elif line.startswith("*CAP"):
                section = "cap"
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith("*END"):
                section = None
                net = None
            elif line.startswith("*CONN"):
                section = None
            elif section == "names" and line.startswith("*"):
                words = line.split()
                if len(words) == 2:
                    names[words[0]] = words[1]
            elif section == "cap" and net is not None:
                words = line.split()
                if len(words) == 3:
                    net["ground"] += float(words[2]) * c_scale
                elif len(words) == 4:
                    net["coupling"] += float(words[3]) * c_scale
                else:
                    raise CheckError(f"unparsed CAP line in {path}: {line.strip()}")
            elif section == "res" and net is not None:
                words = line.split()
                if len(words) != 4:
                    raise CheckError(f"unparsed RES line in {path}: {line.strip()}")
                net["resistance"] += float(words[3]) * r_scale
                net["resistors"] += 1
    if c_scale is None or r_scale is None or not nets:
        raise CheckError(f"no units or nets in {path}")
    return nets


# Parse the router's wire length by layer

def parse_wire_length(path):
    if not path.is_file():
        raise CheckError(f"missing wire length file {path}")
    lines = path.read_text().splitlines()
    header = lines[0].split()
    columns = {name[:-3]: index for index, name in enumerate(header) if name.endswith("_wl")}
    routes = {"grt:": {}, "drt:": {}}
    for line in lines[1:]:
        words = line.split()
        if len(words) != len(header):
            raise CheckError(f"unparsed wire length line: {line}")
        if words[0] not in routes:
            raise CheckError(f"unknown router in wire length line: {line}")
        routes[words[0]][words[1].replace("\\", "")] = {
            "length": float(words[2]), "pins": int(words[3]), "vias": int(words[4]),
            "layers": {layer: float(words[columns[layer]]) for layer in LAYERS if layer in columns}}
    return routes["grt:"], routes["drt:"]


def parse_driver_nets(path):
    if not path.is_file():
        raise CheckError(f"missing driver list {path}")
    drivers = {}
    for line in path.read_text().splitlines():
        words = line.replace("\\", "").split()
        if len(words) != 2:
            raise CheckError(f"unparsed driver line in {path}: {line}")
        drivers[words[0]] = words[1]
    return drivers


def routed_spef_of(source, folder):
    return Path(source) / folder.name / "objects" / "6_2_route.spef"


# Summaries

def stats(values):
    if not values:
        return "none"
    ordered = sorted(values)
    return (f"n {len(values)}, mean {statistics.fmean(values):+.2f}, median {statistics.median(values):+.2f}, "
            f"p90 {ordered[int(0.9 * (len(values) - 1))]:+.2f}, max {ordered[-1]:+.2f}, min {ordered[0]:+.2f}")


def driver_kind(pin):
    instance = pin.rsplit("/", 1)[0]
    if "/" not in pin:
        return "port"
    base = instance.rsplit(".", 1)[-1]
    if base.startswith(REPAIR_PREFIXES):
        return "repair buffer"
    if base.endswith("_reg"):
        return "register"
    if "clkbuf" in base or "clkinv" in base:
        return "clock buffer"
    return "logic"


def bin_of(value, edges, unit):
    index = bisect.bisect_right(edges, value)
    low = edges[index - 1] if index else 0
    high = edges[index] if index < len(edges) else None
    return f"{low:g}-{high:g} {unit}" if high is not None else f">= {low:g} {unit}"


def least_squares(rows, targets):
    """Ordinary least squares by normal equations, small and dense."""
    size = len(rows[0])
    matrix = [[0.0] * size for _ in range(size)]
    vector = [0.0] * size
    for row, target in zip(rows, targets):
        for i in range(size):
            if row[i] == 0.0:
                continue
            vector[i] += row[i] * target
            for j in range(size):
                matrix[i][j] += row[i] * row[j]
    for i in range(size):
        matrix[i][i] += 1e-9
    # Gaussian elimination with partial pivoting
    augmented = [matrix[i] + [vector[i]] for i in range(size)]
    for column in range(size):
        pivot = max(range(column, size), key=lambda row: abs(augmented[row][column]))
        augmented[column], augmented[pivot] = augmented[pivot], augmented[column]
        for row in range(size):
            if row != column and augmented[column][column] != 0.0:
                factor = augmented[row][column] / augmented[column][column]
                augmented[row] = [a - factor * b for a, b in zip(augmented[row], augmented[column])]
    return [augmented[i][size] / augmented[i][i] if augmented[i][i] else 0.0 for i in range(size)]


def stages_of(path):
    """Pairs of driver output and load input along a path, with their cell and wire delays."""
    stages = []
    points = path["points"]
    for index, point in enumerate(points):
        if index + 1 < len(points) and "cap" in point:
            load = points[index + 1]
            stages.append({"driver": point["pin"], "load": load["pin"], "cell_delay": point["delay"],
                           "wire_delay": load["delay"], "cap": point["cap"], "fanout": point.get("fanout", 0)})
    return stages


def report(args):
    folder = Path(args.folder)
    out = []

    def say(text=""):
        out.append(text)
        print(text, flush=True)

    route_paths = [path for path in parse_paths(folder / "route_paths.txt") if path["group"] == args.group]
    forced = parse_paths(folder / f"forced_{args.estimate}.txt")
    estimate_slacks = parse_endpoints(folder / f"{args.estimate}_endpoints.txt")
    route_slacks = parse_endpoints(folder / "route_endpoints.txt")
    if args.paths:
        route_paths = route_paths[:args.paths]
        forced = forced[:args.paths]
    progress(f"{len(route_paths)} routed paths, {len(forced)} of them timed on the estimate")
    if len(forced) != len(route_paths):
        raise CheckError(f"{len(route_paths) - len(forced)} routed paths have no estimated counterpart")

    # endpoint slack
    say(f"Level {folder.name}, estimate '{args.estimate}' against the routed extraction")
    say(f"worst setup slack: estimate {min(estimate_slacks.values()):+.2f} ps, routed {min(route_slacks.values()):+.2f} ps")
    worst_routed = sorted(route_slacks, key=route_slacks.get)[:args.count]
    deltas = [estimate_slacks[end] - route_slacks[end] for end in worst_routed if end in estimate_slacks]
    say(f"slack estimate minus routed, worst {args.count} routed endpoints: {stats(deltas)}")
    worst_estimated = sorted(estimate_slacks, key=estimate_slacks.get)[:args.count]
    deltas_estimated = [estimate_slacks[end] - route_slacks[end] for end in worst_estimated if end in route_slacks]
    say(f"slack estimate minus routed, worst {args.count} estimated endpoints: {stats(deltas_estimated)}")

    # split each path's change into clock and data parts
    parts = collections.defaultdict(list)
    net_delta = collections.defaultdict(list)
    stage_rows = []
    for routed, estimated in zip(route_paths, forced):
        if [p["pin"] for p in routed["points"]] != [p["pin"] for p in estimated["points"]]:
            raise CheckError(f"estimated path to {routed['endpoint']} takes other pins")
        parts["slack"].append(estimated["slack"] - routed["slack"])
        parts["launch clock"].append(routed["launch"] - estimated["launch"])
        parts["capture clock and pessimism"].append(estimated["capture"] + estimated["crpr"]
                                                    - routed["capture"] - routed["crpr"])
        parts["setup time"].append(estimated["setup"] - routed["setup"])
        wire = cell = 0.0
        for routed_stage, estimated_stage in zip(stages_of(routed), stages_of(estimated)):
            cell_change = routed_stage["cell_delay"] - estimated_stage["cell_delay"]
            wire_change = routed_stage["wire_delay"] - estimated_stage["wire_delay"]
            cell += cell_change
            wire += wire_change
            net_delta[routed_stage["driver"]].append(cell_change + wire_change)
            stage_rows.append((routed_stage, estimated_stage))
        first = routed["points"][0]
        parts["data, launch cell"].append(first["delay"] - estimated["points"][0]["delay"] if "cap" not in first else 0)
        parts["data, cell arcs"].append(cell)
        parts["data, wire arcs"].append(wire)
    say()
    say("Slack change of the same path, estimate minus routed (ps; a positive part means the estimate is optimistic)")
    for name, values in parts.items():
        say(f"  {name:30s} {stats(values)}")

    # load the per-net data
    estimate_spef = parse_spef(folder / f"{args.estimate}.spef")
    routed_spef = parse_spef(routed_spef_of(args.source, folder))
    global_lengths, detailed_lengths = parse_wire_length(folder / "wire_length.csv")
    progress(f"{len(estimate_spef)} estimated nets, {len(routed_spef)} extracted nets, "
             f"{len(detailed_lengths)} routed nets with lengths")
    net_of_driver = {}
    for routed_stage, estimated_stage in stage_rows:
        net_of_driver[routed_stage["driver"]] = routed_stage

    # per stage: load capacitance and delay change, grouped
    driver_nets = parse_driver_nets(folder / "driver_nets.txt")
    say()
    say("Stages on the worst routed paths, grouped (each stage counted once; delay change is routed minus estimate)")
    groups = {"routed length": collections.defaultdict(list), "main routed layer": collections.defaultdict(list),
              "fanout": collections.defaultdict(list), "driver": collections.defaultdict(list)}
    rows = []
    for driver, changes in net_delta.items():
        net = driver_nets.get(driver)
        if net is None or net not in routed_spef or net not in estimate_spef:
            continue
        routed_net = detailed_lengths.get(net)
        global_net = global_lengths.get(net)
        if routed_net is None:
            continue
        delay = statistics.fmean(changes)
        stage = net_of_driver[driver]
        length = routed_net["length"]
        main = max(routed_net["layers"], key=routed_net["layers"].get) if length > 0 else "none"
        row = {"driver": driver, "net": net, "delay": delay, "paths": len(changes), "length": length,
               "global_length": global_net["length"] if global_net else 0.0, "layer": main,
               "fanout": stage["fanout"], "kind": driver_kind(driver),
               "c_routed": routed_spef[net]["total"],
               "c_estimate": estimate_spef[net]["total"],
               "r_routed": routed_spef[net]["resistance"], "r_estimate": estimate_spef[net]["resistance"]}
        rows.append(row)
        groups["routed length"][bin_of(length, [5, 10, 20, 40, 80], "um")].append(row)
        groups["main routed layer"][main].append(row)
        groups["fanout"][bin_of(row["fanout"], [2, 3, 5, 9, 17], "loads")].append(row)
        groups["driver"][row["kind"]].append(row)
    for title, group in groups.items():
        say(f"  by {title}:")
        say(f"    {'group':14s} {'nets':>5s} {'delay ps':>9s} {'sum ps':>8s} {'C est fF':>9s} {'C ext fF':>9s} "
            f"{'R est':>8s} {'R ext':>8s} {'GR um':>7s} {'DR um':>7s}")
        for key in sorted(group, key=lambda key: -sum(row["delay"] for row in group[key])):
            members = group[key]
            say(f"    {key:14s} {len(members):5d} {statistics.fmean(r['delay'] for r in members):+9.2f} "
                f"{sum(r['delay'] for r in members):+8.1f} {statistics.fmean(r['c_estimate'] for r in members):9.2f} "
                f"{statistics.fmean(r['c_routed'] for r in members):9.2f} "
                f"{statistics.fmean(r['r_estimate'] for r in members):8.0f} "
                f"{statistics.fmean(r['r_routed'] for r in members):8.0f} "
                f"{statistics.fmean(r['global_length'] for r in members):7.1f} "
                f"{statistics.fmean(r['length'] for r in members):7.1f}")
    say("  stages with the largest delay change:")
    for row in sorted(rows, key=lambda row: -row["delay"])[:args.top]:
        say(f"    {row['driver']:45s} {row['delay']:+7.2f} ps on {row['paths']:3d} paths, fanout {row['fanout']:3.0f}, "
            f"C {row['c_estimate']:6.2f} -> {row['c_routed']:6.2f} fF, R {row['r_estimate']:5.0f} -> "
            f"{row['r_routed']:5.0f} ohm, GR {row['global_length']:6.1f} um, DR {row['length']:6.1f} um on {row['layer']}")

    # the whole level: capacitance and resistance against routed and global lengths
    say()
    say("All signal nets with both routes")
    total = {"c_estimate": 0.0, "c_routed": 0.0, "c_coupling": 0.0, "r_estimate": 0.0, "r_routed": 0.0}
    global_layers = collections.Counter()
    detailed_layers = collections.Counter()
    global_vias = detailed_vias = 0
    fit_rows = []
    for net, routed_net in detailed_lengths.items():
        global_net = global_lengths.get(net)
        if global_net is None or net not in routed_spef or net not in estimate_spef:
            continue
        if routed_net["length"] <= 0 or global_net["length"] <= 0:
            continue
        total["c_estimate"] += estimate_spef[net]["total"]
        total["c_routed"] += routed_spef[net]["total"]
        total["c_coupling"] += routed_spef[net]["coupling"]
        total["r_estimate"] += estimate_spef[net]["resistance"]
        total["r_routed"] += routed_spef[net]["resistance"]
        global_layers.update(global_net["layers"])
        detailed_layers.update(routed_net["layers"])
        global_vias += global_net["vias"]
        detailed_vias += routed_net["vias"]
        fit_rows.append((net, global_net, routed_net))
    say(f"  nets {len(fit_rows)}")
    say(f"  wire capacitance: estimate {total['c_estimate'] / 1e3:.2f} pF, extracted {total['c_routed'] / 1e3:.2f} pF "
        f"({total['c_routed'] / total['c_estimate']:.3f}x), of which coupling {total['c_coupling'] / 1e3:.2f} pF")
    say(f"  wire resistance (sum of segments): estimate {total['r_estimate'] / 1e6:.2f} Mohm, "
        f"extracted {total['r_routed'] / 1e6:.2f} Mohm ({total['r_routed'] / total['r_estimate']:.3f}x)")
    say(f"  vias: global {global_vias}, detailed {detailed_vias}")
    say(f"    {'layer':6s} {'GR um':>10s} {'DR um':>10s} {'DR/GR':>6s}")
    for layer in LAYERS:
        if global_layers[layer] or detailed_layers[layer]:
            ratio = detailed_layers[layer] / global_layers[layer] if global_layers[layer] else math.inf
            say(f"    {layer:6s} {global_layers[layer]:10.0f} {detailed_layers[layer]:10.0f} {ratio:6.3f}")
    layers = [layer for layer in LAYERS if detailed_layers[layer] > 0]

    for line in fit_text(fit_rows, routed_spef, layers)[0]:
        say(line)

    # long nets mostly on one layer
    kit = read_kit(args.kit or Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/setRC.tcl")
    say()
    say("Nets of 50 um or more with at least 70% of their routed length on one layer (medians; 90th percentile of "
        "extracted over estimated C)")
    say(f"    {'layer':6s} {'nets':>5s} {'clock':>5s} {'ext fF/um':>9s} {'kit fF/um':>9s} {'coupling':>8s} "
        f"{'ext/est':>7s} {'p90':>6s} {'GR/DR':>6s}")
    for layer in layers:
        chosen = [(net, global_net, routed_net) for net, global_net, routed_net in fit_rows
                  if routed_net["length"] >= 50 and routed_net["layers"].get(layer, 0.0) >= 0.7 * routed_net["length"]]
        if not chosen:
            continue
        ratios = sorted(routed_spef[net]["total"] / estimate_spef[net]["total"] for net, _, _ in chosen)
        say(f"    {layer:6s} {len(chosen):5d} {sum('clk' in net for net, _, _ in chosen):5d} "
            f"{statistics.median(routed_spef[net]['total'] / routed['length'] for net, _, routed in chosen):9.3f} "
            f"{kit[layer][1]:9.3f} "
            f"{statistics.median(routed_spef[net]['coupling'] / routed_spef[net]['total'] for net, _, _ in chosen):8.2f} "
            f"{statistics.median(ratios):7.3f} {ratios[int(0.9 * (len(ratios) - 1))]:6.3f} "
            f"{statistics.median(g['length'] / r['length'] for _, g, r in chosen):6.3f}")

    # the longest clock nets
    say()
    say("Longest clock nets")
    clock_rows = sorted((row for row in fit_rows if "clk" in row[0]), key=lambda row: -row[2]["length"])
    for net, global_net, routed_net in clock_rows[:args.top]:
        say(f"    {net:40s} GR {global_net['length']:6.1f} um, DR {routed_net['length']:6.1f} um, "
            f"C {estimate_spef[net]['total']:6.2f} -> {routed_spef[net]['total']:6.2f} fF, "
            f"R {estimate_spef[net]['resistance']:5.0f} -> {routed_spef[net]['resistance']:5.0f} ohm")
    (folder / f"report_{args.estimate}.txt").write_text("\n".join(out) + "\n")
    progress(f"report written to {folder / f'report_{args.estimate}.txt'}")


def fit_text(fit_rows, routed_spef, layers):
    """Fit extracted C and R per um of each layer, on routed and on global lengths."""
    lines = []
    fits = {}
    c_targets = [routed_spef[row[0]]["total"] for row in fit_rows]
    r_targets = [routed_spef[row[0]]["resistance"] for row in fit_rows]
    for source, index in (("detailed", 2), ("global", 1)):
        lengths = [[row[index]["layers"].get(layer, 0.0) for layer in layers] for row in fit_rows]
        c_per_um = least_squares(lengths, c_targets)
        with_vias = [length + [row[index]["vias"]] for length, row in zip(lengths, fit_rows)]
        r_per_um = least_squares(with_vias, r_targets)
        c_error = [100 * (sum(a * b for a, b in zip(c_per_um, length)) / target - 1)
                   for length, target in zip(lengths, c_targets) if target > 2.0]
        fits[source] = {"capacitance": dict(zip(layers, c_per_um)), "resistance": dict(zip(layers, r_per_um[:-1])),
                        "via": r_per_um[-1]}
        lines.append(f"  extracted wire C per um of {source} route length (fF/um), error on nets over 2 fF in %: "
                     f"{stats(c_error)}")
        lines.append("    " + ", ".join(f"{name} {value:.4f}" for name, value in fits[source]["capacitance"].items()))
        lines.append(f"  extracted R per um of {source} route length (ohm/um) and per via (ohm):")
        lines.append("    " + ", ".join(f"{name} {value:.1f}" for name, value in fits[source]["resistance"].items())
                     + f", via {fits[source]['via']:.1f}")
    return lines, fits


def both_routes(folder, source, estimate):
    """Nets with global and detailed routes and both parasitics, and the extracted parasitics."""
    estimate_spef = parse_spef(folder / f"{estimate}.spef")
    routed_spef = parse_spef(routed_spef_of(source, folder))
    global_lengths, detailed_lengths = parse_wire_length(folder / "wire_length.csv")
    rows = []
    for net, routed_net in detailed_lengths.items():
        global_net = global_lengths.get(net)
        if global_net is None or net not in routed_spef or net not in estimate_spef:
            continue
        if routed_net["length"] > 0 and global_net["length"] > 0:
            rows.append((net, global_net, routed_net))
    return rows, routed_spef, estimate_spef


def read_kit(path):
    kit = {}
    for line in Path(path).read_text().splitlines():
        if match := re.match(r"set_layer_rc -layer (M\d) -resistance (\S+) -capacitance (\S+)", line):
            kit[match.group(1)] = (float(match.group(2)), float(match.group(3)))
    if not kit:
        raise CheckError(f"no layer values in {path}")
    return kit


def scale_fit(rows, routed_spef, estimate_spef, kit, layers, fitted):
    """Factors on the fitted layers' shares of the estimated capacitance that best give the extracted capacitance.
    The other layers keep their share unscaled."""
    shares = []
    targets = []
    fixed = []
    for net, global_net, routed_net in rows:
        weights = [kit[layer][1] * global_net["layers"].get(layer, 0.0) for layer in layers]
        total = sum(weights)
        if total <= 0:
            continue
        share = [estimate_spef[net]["total"] * weight / total for weight in weights]
        shares.append([value for layer, value in zip(layers, share) if layer in fitted])
        fixed.append(sum(value for layer, value in zip(layers, share) if layer not in fitted))
        targets.append(routed_spef[net]["total"])
    factors = least_squares(shares, [target - rest for target, rest in zip(targets, fixed)])
    error = [100 * ((sum(a * b for a, b in zip(factors, share)) + rest) / target - 1)
             for share, rest, target in zip(shares, fixed, targets) if target > 2.0]
    before = [100 * ((sum(share) + rest) / target - 1)
              for share, rest, target in zip(shares, fixed, targets) if target > 2.0]
    return dict(zip([layer for layer in layers if layer in fitted], factors)), before, error


def fit(args):
    rows = []
    routed = {}
    estimated = {}
    for name in args.folders:
        folder = Path(name)
        level_rows, routed_spef, estimate_spef = both_routes(folder, args.source, args.estimate)
        if args.path_nets:
            drivers = parse_driver_nets(folder / "driver_nets.txt")
            paths = [path for path in parse_paths(folder / "route_paths.txt") if path["group"] == args.group]
            on_paths = {drivers.get(stage["driver"]) for path in paths for stage in stages_of(path)}
            level_rows = [row for row in level_rows if row[0] in on_paths]
        rows += [(f"{folder.name}:{net}", global_net, routed_net) for net, global_net, routed_net in level_rows]
        routed.update({f"{folder.name}:{net}": value for net, value in routed_spef.items()})
        estimated.update({f"{folder.name}:{net}": value for net, value in estimate_spef.items()})
        progress(f"{len(level_rows)} nets from {folder}")
    layers = [layer for layer in LAYERS if any(row[1]["layers"].get(layer, 0) > 0 for row in rows)]
    kit = read_kit(args.kit or Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/setRC.tcl")
    fitted = [layer for layer in layers if layer in (args.layers or layers)
              and sum(row[1]["layers"].get(layer, 0.0) for row in rows) >= args.min_length]
    factors, before, after = scale_fit(rows, routed, estimated, kit, layers, fitted)
    print(f"  estimate against extraction, error on nets over 2 fF in %: {stats(before)}")
    print(f"  after the layer factors: {stats(after)}")
    print("  factors: " + ", ".join(f"{layer} {value:.3f}" for layer, value in factors.items()))
    text = ["# Global-route layer capacitance scaled to extraction", ""]
    for layer in layers:
        factor = factors.get(layer, 1.0)
        text.append(f"set_layer_rc -layer {layer} -resistance {kit[layer][0]:.5E} "
                    f"-capacitance {kit[layer][1] * factor:.5E}")
    Path(args.out).write_text("\n".join(text) + "\n")
    progress(f"wrote {args.out}")


def compare(args):
    folder = Path(args.folder)
    route_slacks = parse_endpoints(folder / "route_endpoints.txt")
    worst_routed = sorted(route_slacks, key=route_slacks.get)[:args.count]
    print(f"{folder.name}: routed WNS {min(route_slacks.values()):+.2f} ps; slack estimate minus routed in ps")
    print(f"  {'estimate':16s} {'WNS':>8s} {'worst routed endpoints':>45s} {'worst estimated endpoints':>45s}")
    for label in args.labels:
        slacks = parse_endpoints(folder / f"{label}_endpoints.txt")
        worst_estimated = sorted(slacks, key=slacks.get)[:args.count]
        cells = []
        for ends in (worst_routed, worst_estimated):
            deltas = sorted(slacks[end] - route_slacks[end] for end in ends if end in slacks and end in route_slacks)
            cells.append(f"mean {statistics.fmean(deltas):+6.1f} p90 {deltas[int(0.9 * (len(deltas) - 1))]:+6.1f} "
                         f"max {deltas[-1]:+6.1f} min {deltas[0]:+6.1f}")
        print(f"  {label:16s} {min(slacks.values()):+8.2f} {cells[0]:>45s} {cells[1]:>45s}")


def force(args):
    folder = Path(args.folder)
    paths = [path for path in parse_paths(folder / "route_paths.txt") if path["group"] == args.group]
    write_forced(paths, folder / f"forced_{args.estimate}.tcl", folder / f"forced_{args.estimate}.txt")
    progress(f"wrote {len(paths)} paths to time on the estimate in {folder / f'forced_{args.estimate}.tcl'}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    force_parser = commands.add_parser("force", help="write the routed paths as reports for the estimate session")
    report_parser = commands.add_parser("report", help="compare the estimate with the extraction")
    for sub in (force_parser, report_parser):
        sub.add_argument("folder")
        sub.add_argument("--estimate", default="kit", help="label of the estimate session")
        sub.add_argument("--group", default="clk_core")
    report_parser.add_argument("--source", required=True, help="build folder of the routed databases")
    report_parser.add_argument("--kit", help="the kit's layer values (default: the ASAP7 platform under FLOW_HOME)")
    report_parser.add_argument("--paths", type=int, help="compare only the worst routed paths, this many")
    report_parser.add_argument("--count", type=int, default=500)
    report_parser.add_argument("--top", type=int, default=25)
    fit_parser = commands.add_parser("fit", help="fit layer values on the nets of one or more levels")
    fit_parser.add_argument("folders", nargs="+")
    fit_parser.add_argument("--source", required=True, help="build folder of the routed databases")
    fit_parser.add_argument("--kit", help="the kit's layer values (default: the ASAP7 platform under FLOW_HOME)")
    fit_parser.add_argument("--out", required=True)
    fit_parser.add_argument("--estimate", default="kit", help="label of the estimate session on the kit's values")
    fit_parser.add_argument("--min-length", type=float, default=1000.0,
                            help="keep the kit's value on a layer with less global route than this (um)")
    fit_parser.add_argument("--layers", nargs="+", help="scale only these layers")
    fit_parser.add_argument("--path-nets", action="store_true", help="fit only the nets of the worst routed paths")
    fit_parser.add_argument("--group", default="clk_core")
    compare_parser = commands.add_parser("compare", help="endpoint slack of several estimates against extraction")
    compare_parser.add_argument("folder")
    compare_parser.add_argument("labels", nargs="+")
    compare_parser.add_argument("--count", type=int, default=500)
    args = parser.parse_args()
    try:
        {"force": force, "report": report, "fit": fit, "compare": compare}[args.command](args)
    except CheckError as error:
        print(f"rc_correlation: FAIL {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
