#!/usr/bin/env python3
import argparse
import collections
import csv
import json
import math
import os
import re
import sys

VOLTAGE_HEADER = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]
CURRENT_HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location", "Node1 Layer", "Node1 X location",
                  "Node1 Y location", "Current"]
POWER_HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
CLASSES = ["leaf clock buffers", "other clock buffers", "clock gates", "flip-flops", "ACS logic", "other"]
CLOCK_BUFFER = re.compile(r"(clkbuf|clkinv|clkload|delaybuf)_")
METAL = re.compile(r"M(\d+)$")
CUT = re.compile(r"V(\d+)$")

# node coordinates in tenths of a nanometre, so that equal points compare equal
SCALE = 10000

# a stack is every via of the net on a rail within this distance of its M1 landing, in um
STACK_REACH = 0.6


def fail(message):
    print(f"error: {message}", file=sys.stderr)
    sys.exit(1)


def number(text, where):
    try:
        value = float(text)
    except ValueError:
        fail(f"{where}: {text!r} is not a number")
    if not math.isfinite(value):
        fail(f"{where}: {text!r} is not a finite number")
    return value


def read_rows(path, header, delimiter=","):
    if not os.path.isfile(path):
        fail(f"{path}: no such file")
    with open(path, newline="") as handle:
        rows = list(csv.reader(handle, delimiter=delimiter))
    if not rows or [field.strip() for field in rows[0]] != header:
        fail(f"{path}:1: header {rows[0] if rows else 'missing'}, {header} expected")
    if len(rows) < 2:
        fail(f"{path}: no rows below the header")
    for line, row in enumerate(rows[1:], 2):
        if len(row) != len(header):
            fail(f"{path}:{line}: {len(row)} fields, {len(header)} expected")
    return rows[1:]


def point(x, y, where):
    return round(number(x, where) * SCALE), round(number(y, where) * SCALE)


def read_voltages(path):
    pins = {}
    for line, row in enumerate(read_rows(path, VOLTAGE_HEADER), 2):
        where = f"{path}:{line}"
        name = row[0].replace("\\", "")
        if name in pins:
            fail(f"{where}: {name} stands twice")
        pins[name] = (row[2], *point(row[3], row[4], where), number(row[5], where))
    return pins


def read_currents(path):
    segments = {}
    for line, row in enumerate(read_rows(path, CURRENT_HEADER), 2):
        where = f"{path}:{line}"
        ends = ((row[0], *point(row[1], row[2], where)), (row[3], *point(row[4], row[5], where)))
        current = number(row[6], where)
        if current < 0:
            fail(f"{where}: negative current")
        segments[ends] = segments.get(ends, 0.0) + current
    return segments


def read_power(path):
    power = {}
    for line, row in enumerate(read_rows(path, POWER_HEADER, "\t"), 2):
        watts = number(row[5], f"{path}:{line}")
        if watts < 0:
            fail(f"{path}:{line}: negative power")
        power[row[0]] = (row[1], watts)
    return power


def read_solver_settings(path):
    """Ohms a square or a cut and the supply, as the run's solver script set them."""
    if not os.path.isfile(path):
        fail(f"{path}: no such file")
    text = open(path).read()
    ohms = re.search(r"^set ::so::ohms \[list (.*)\]$", text, re.M)
    volts = re.search(r'^set ::so::volts "([^"]+)"$', text, re.M)
    if not ohms or not volts:
        fail(f"{path}: no resistances or supply voltage")
    values = re.findall(r'"([^"]*)"', ohms.group(1))
    if len(values) % 2:
        fail(f"{path}: the resistance list is odd")
    return ({values[i]: number(values[i + 1], path) for i in range(0, len(values), 2)},
            number(volts.group(1), path))


def read_def(path, net):
    """Via cuts by name, and the net's follow-pin rails and via placements, in DEF units."""
    if not os.path.isfile(path):
        fail(f"{path}: no such file")
    units = None
    vias = {}
    rails = {}
    placed = []
    section = None
    statement = ""
    inside = False
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = int(words[3])
            elif words[0] in ("VIAS", "SPECIALNETS"):
                section = words[0]
            elif words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
            elif section == "VIAS":
                statement += line
                if line.rstrip().endswith(";"):
                    name = statement.split()[1]
                    vias[name] = via_cuts(statement, path)
                    statement = ""
            elif section == "SPECIALNETS":
                if words[0] == "-":
                    inside = words[1] == net
                    continue
                if not inside:
                    continue
                wire = re.search(r"(?:ROUTED|NEW) (\w+) (\d+) \+ SHAPE (\w+) \( (-?\d+) (-?\d+) \) \( (\S+) (\S+) \)", line)
                via = re.search(r"(?:ROUTED|NEW) (\w+) (\d+) \+ SHAPE (\w+) \( (-?\d+) (-?\d+) \) (\S+)\s*;?\s*$", line)
                if wire and wire.group(1) == "M1" and wire.group(3) == "FOLLOWPIN":
                    rails[int(wire.group(5))] = (int(wire.group(2)), int(wire.group(4)), int(wire.group(6)))
                elif via and not wire:
                    placed.append((int(via.group(4)), int(via.group(5)), via.group(6)))
    if units is None:
        fail(f"{path}: no UNITS DISTANCE MICRONS")
    if not rails:
        fail(f"{path}: no M1 follow-pin rails of {net}")
    for x, y, name in placed:
        if name not in vias:
            fail(f"{path}: via {name} of {net} is not defined")
    return units, vias, rails, placed


def via_cuts(statement, path):
    """Cut layer and number of cuts of a via definition."""
    rule = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", statement)
    if rule:
        rows = re.search(r"\+ ROWCOL (\d+) (\d+)", statement)
        return rule.group(2), int(rows.group(1)) * int(rows.group(2)) if rows else 1
    cuts = collections.Counter(layer for layer in re.findall(r"\+ RECT (\S+)", statement) if CUT.match(layer))
    if len(cuts) != 1:
        fail(f"{path}: via {statement.split()[1]} has {len(cuts)} cut layers")
    return cuts.most_common(1)[0]


def classify(name, cell, gate, flop):
    if name.startswith("clkbuf_leaf_"):
        return "leaf clock buffers"
    if CLOCK_BUFFER.match(name):
        return "other clock buffers"
    if gate.match(cell):
        return "clock gates"
    if flop.match(cell):
        return "flip-flops"
    if name.startswith("u_acs_array."):
        return "ACS logic"
    return "other"


class Net:
    """One supply net of a sign-off run: its pins, segments, rails and stacks."""

    def __init__(self, name, run, layout, power, arguments):
        self.name = name
        self.ohms, self.volts = read_solver_settings(os.path.join(run, "ir", f"{name}.tcl"))
        for layer in ["M1", "M2"] + [f"V{level}" for level in range(1, 9)]:
            if layer not in self.ohms:
                fail(f"{run}/ir/{name}.tcl: no resistance for {layer}")
        self.supply = self.volts if arguments.power_net == name else 0.0
        self.pins = read_voltages(os.path.join(run, "ir", f"{name}.voltage.csv"))
        self.segments = read_currents(os.path.join(run, "ir", f"{name}.current.csv"))
        units, vias, rails, placed = read_def(layout, name)
        to_node = SCALE // units

        missing = sorted(set(power) - set(self.pins))
        if missing or len(power) != len(self.pins):
            fail(f"{name}: {len(self.pins)} pins in the voltage file against {len(power)} instances with power, "
                 f"such as {missing[0] if missing else sorted(set(self.pins) - set(power))[0]}")
        self.current = {pin: power[pin][1] / self.volts for pin in self.pins}
        total = sum(self.current.values())

        # every M9 node is a source, so the straps carry no current and the stacks carry it all
        top = [current for ends, current in self.segments.items() if ends[0][0] == ends[1][0] == arguments.top_layer]
        if not top:
            fail(f"{name}: no {arguments.top_layer} segments in the current file")
        if max(top) > 1e-3 * total:
            fail(f"{name}: the {arguments.top_layer} straps carry up to {max(top) * 1e6:.2f} uA, so the net is not fed "
                 "along them, which this split assumes")
        fed = sum(current for ends, current in self.segments.items()
                  if {ends[0][0], ends[1][0]} == {f"M{arguments.top_layer_number - 1}", arguments.top_layer})
        if abs(fed - total) > 0.01 * total:
            fail(f"{name}: the stacks carry {fed * 1e3:.3f} mA into {arguments.top_layer}, the cells draw "
                 f"{total * 1e3:.3f} mA at {self.volts} V")

        self.width = {y * to_node: width / units for y, (width, _, _) in rails.items()}
        self.extent = (min(left for _, left, _ in rails.values()) * to_node,
                       max(right for _, _, right in rails.values()) * to_node)
        self.rail_ohms = self.ohms["M1"] / min(self.width.values())
        if len(set(self.width.values())) != 1:
            fail(f"{name}: rails of {sorted(set(self.width.values()))} um width")
        for pin, (layer, x, y, volts) in self.pins.items():
            if layer != "M1" or y not in self.width:
                fail(f"{name}: pin of {pin} at ({x / SCALE}, {y / SCALE}) on {layer} is on no rail")

        # stacks: the vias of the net on a rail, grouped around their V1 via
        by_rail = collections.defaultdict(list)
        for x, y, via in placed:
            if y * to_node in self.width:
                by_rail[y * to_node].append((x * to_node, vias[via]))
        self.stacks = {}
        for y, found in by_rail.items():
            landings = sorted(x for x, (layer, cuts) in found if layer == "V1")
            stacks = []
            for landing in landings:
                levels = collections.Counter()
                for x, (layer, cuts) in found:
                    if abs(x - landing) <= STACK_REACH * SCALE:
                        levels[layer] += cuts
                if sorted(levels) != [f"V{level}" for level in range(1, 9)]:
                    fail(f"{name}: stack at ({landing / SCALE}, {y / SCALE}) has the cut layers {sorted(levels)}")
                stacks.append((landing, dict(levels)))
            self.stacks[y] = stacks
        for y in self.width:
            if not self.stacks.get(y):
                fail(f"{name}: rail at y = {y / SCALE} um has no stack")

    def drop(self, pin):
        return abs(self.pins[pin][3] - self.supply)


def split(net, arguments, classes, report):
    loads = [pin for pin in net.pins if net.current[pin] > 0]
    worst = max(loads, key=net.drop)
    _, wx, wy, _ = net.pins[worst]
    worst_drop = net.drop(worst)
    stated = re.search(r"([\d.]+) mV at (\S+) \(", report.get(f"drop/{net.name}", ""))
    if not stated or stated.group(2) != worst or abs(float(stated.group(1)) - worst_drop * 1e3) > 0.06:
        fail(f"{net.name}: the worst pin is {worst} at {worst_drop * 1e3:.3f} mV, the report says "
             f"{report.get(f'drop/{net.name}', 'nothing')}")

    # rail nodes, their neighbours and the landings of the stacks
    neighbours = collections.defaultdict(dict)
    landings = set()
    for (one, other), current in net.segments.items():
        if one[0] == other[0] == "M1" and one[2] == other[2] == wy:
            neighbours[one[1]][other[1]] = current
            neighbours[other[1]][one[1]] = current
        for low, high in ((one, other), (other, one)):
            if low[0] == "M1" and high[0] == "M2" and low[2] == wy:
                landings.add(low[1])
    nodes = sorted(neighbours)
    if not nodes or not landings:
        fail(f"{net.name}: no rail nodes or stack landings at y = {wy / SCALE} um in the current file")
    start = nodes[max(0, bisect(nodes, wx + 1) - 1)]

    # pin voltages by rail node, since the solver joins each pin to the last node at or before it
    measured = collections.defaultdict(list)
    for pin, (_, x, y, volts) in net.pins.items():
        if y == wy:
            measured[nodes[max(0, bisect(nodes, x + 1) - 1)]].append(abs(volts - net.supply))

    stacks = net.stacks[wy]
    sides = []
    for direction in (-1, 1):
        index = nodes.index(start)
        drop = worst_drop
        length = 0.0
        checked = 0
        error = 0.0
        first = None
        while nodes[index] not in landings:
            following = index + direction
            if not 0 <= following < len(nodes) or nodes[following] not in neighbours[nodes[index]]:
                fail(f"{net.name}: the rail at y = {wy / SCALE} um ends at x = {nodes[index] / SCALE} um before a stack")
            current = neighbours[nodes[index]][nodes[following]]
            first = current if first is None else first
            span = abs(nodes[following] - nodes[index]) / SCALE
            drop -= current * net.rail_ohms * span
            length += span
            index = following
            for seen in measured.get(nodes[index], []):
                error = max(error, abs(seen - drop))
                checked += 1
        landing = nodes[index]
        if checked and error > arguments.tolerance * worst_drop:
            fail(f"{net.name}: the rail model is {error * 1e3:.3f} mV off the pin voltages toward x = {landing / SCALE}")
        stack_x, levels = min(stacks, key=lambda stack: abs(stack[0] - landing))
        if abs(stack_x - landing) > STACK_REACH * SCALE:
            fail(f"{net.name}: landing at x = {landing / SCALE} um has no stack in the DEF")

        # current of each via level of this stack, summed over the solver's connections
        level_current = collections.Counter()
        for (one, other), current in net.segments.items():
            low, high = sorted((one, other), key=lambda end: int(METAL.match(end[0]).group(1)))
            lower, upper = int(METAL.match(low[0]).group(1)), int(METAL.match(high[0]).group(1))
            if upper == lower + 1 and low[2] == wy and abs(low[1] - stack_x) <= STACK_REACH * SCALE:
                level_current[f"V{lower}"] += current
        parts = [(f"M1 rail, at {net.rail_ohms:.1f} ohm/um", worst_drop - drop)]
        vias = 0.0
        for level in range(1, 9):
            layer = f"V{level}"
            resistance = net.ohms[layer] / levels[layer]
            vias += level_current[layer] * resistance
            cuts = f"{levels[layer]} cut" + ("s" if levels[layer] != 1 else "")
            parts.append((f"{layer}, {cuts}, {resistance:.2f} ohm", level_current[layer] * resistance))
        parts.append(("landing pads M2 to M7 and the share of cuts (rest of the stack)", drop - vias))
        parts.append((f"M8 ties and {arguments.top_layer} straps (every strap node is a source)", 0.0))
        sides.append({"toward": stack_x, "parts": parts, "total": worst_drop, "first": first or 0.0,
                      "stack": level_current["V5"], "checked": checked, "error": error, "rail": length})

    print(f"{net.name}: worst {worst_drop * 1e3:.2f} mV ({100 * worst_drop / net.volts:.3f} %) at {worst} "
          f"({wx / SCALE:g}, {wy / SCALE:g}), {net.current[worst] * 1e6:.1f} uA, rail y = {wy / SCALE:g} um "
          f"between stacks at x = {sides[0]['toward'] / SCALE:g} and {sides[1]['toward'] / SCALE:g} um")
    header = ["part of the drop (mV)"] + [f"toward x = {side['toward'] / SCALE:g}" for side in sides]
    rows = []
    for index, (label, _) in enumerate(sides[0]["parts"]):
        rows.append([label] + [f"{side['parts'][index][1] * 1e3:.3f}" for side in sides])
    rows.append(["total"] + [f"{side['total'] * 1e3:.3f}" for side in sides])
    rows.append(["rail length to the stack (um)"] + [f"{side['rail']:.2f}" for side in sides])
    rows.append(["current from the worst node this way (uA)"] + [f"{side['first'] * 1e6:.1f}" for side in sides])
    rows.append(["current of the stack (uA)"] + [f"{side['stack'] * 1e6:.1f}" for side in sides])
    rows.append(["pin voltages checked on the way, largest error (mV)"]
                + [f"{side['checked']}, {side['error'] * 1e3:.4f}" for side in sides])
    print(table(rows, header))

    neighbourhood(net, worst, sides, arguments, classes)
    return worst, sides


def bisect(nodes, x):
    low, high = 0, len(nodes)
    while low < high:
        middle = (low + high) // 2
        if nodes[middle] < x:
            low = middle + 1
        else:
            high = middle
    return low


def neighbourhood(net, worst, sides, arguments, classes):
    _, wx, wy, _ = net.pins[worst]
    left, right = sorted(side["toward"] for side in sides)
    rails = sorted(net.width)
    index = rails.index(wy)
    window = set(rails[max(0, index - arguments.rows):index + arguments.rows + 1])
    on_rail = collections.defaultdict(lambda: [0, 0.0])
    around = collections.defaultdict(lambda: [0, 0.0])
    largest = []
    for pin, (_, x, y, _) in net.pins.items():
        if not left < x < right or y not in window or net.current[pin] <= 0:
            continue
        kind = classes[pin]
        around[kind][0] += 1
        around[kind][1] += net.current[pin]
        if y == wy:
            on_rail[kind][0] += 1
            on_rail[kind][1] += net.current[pin]
            largest.append((net.current[pin], pin, kind, x))
    span = (right - left) / SCALE
    total_rail = sum(value[1] for value in on_rail.values())
    total_around = sum(value[1] for value in around.values())
    rows = []
    for kind in CLASSES:
        count, current = on_rail[kind]
        count_around, current_around = around[kind]
        rows.append([kind, f"{count}", f"{current * 1e6:.1f}", f"{100 * current / total_rail:.1f}" if total_rail else "-",
                     f"{count_around}", f"{current_around * 1e6:.1f}",
                     f"{100 * current_around / total_around:.1f}" if total_around else "-"])
    rows.append(["total", f"{sum(v[0] for v in on_rail.values())}", f"{total_rail * 1e6:.1f}", "100.0",
                 f"{sum(v[0] for v in around.values())}", f"{total_around * 1e6:.1f}", "100.0"])
    rows.append(["per um of rail (uA)", "", f"{total_rail * 1e6 / span:.2f}", "", "",
                 f"{total_around * 1e6 / span / len(window):.2f}", ""])
    print(f"{net.name}: current drawn between x = {left / SCALE:g} and {right / SCALE:g} um, on the rail at "
          f"y = {wy / SCALE:g} um and on the {len(window)} {net.name} rails from y = {min(window) / SCALE:g} to "
          f"{max(window) / SCALE:g} um (the rows around)")
    print(table(rows, ["class", "on the rail", "uA", "%", "rows around", "uA", "%"]))
    rows = [[pin, kind, f"{x / SCALE:g}", f"{current * 1e6:.1f}"] for current, pin, kind, x in sorted(largest, reverse=True)[:arguments.list]]
    print(f"{net.name}: largest loads on that rail segment")
    print(table(rows, ["instance", "class", "x (um)", "uA"]))


Stack = collections.namedtuple("Stack", "x landings branch rest")


def solve(points, stacks, rail_ohms, second=None):
    """Drop at each load of one rail. Loads are (x, amperes). A stack joins each of its landings on the rail
    through its share of the V1 cuts (branch ohms) to one node, and that node to the supply (rest ohms).
    A second rail (ohms per um, stitches as (x, ohms)) runs over the first and joins each stack node."""
    stitches = second[1] if second else []
    places = sorted({x for x, _ in points} | {stack.x + offset for stack in stacks for offset in stack.landings}
                    | {x for x, _ in stitches})
    order = []
    first = {min(stack.x + offset for offset in stack.landings): stack for stack in stacks}
    for x in places:
        order.append(("rail", x))
        if second:
            order.append(("upper", x))
        if x in first:
            order.append(("stack", first[x].x))
    index = {key: i for i, key in enumerate(order)}
    links = []
    for one, other in zip(places, places[1:]):
        links.append((index["rail", one], index["rail", other], SCALE / (rail_ohms * (other - one))))
        if second:
            links.append((index["upper", one], index["upper", other], SCALE / (second[0] * (other - one))))
    for x, ohms in stitches:
        links.append((index["rail", x], index["upper", x], 1.0 / ohms))
    size = len(order)
    diagonal = [0.0] * size
    load = [0.0] * size
    for stack in stacks:
        middle = index["stack", stack.x]
        diagonal[middle] += 1.0 / max(stack.rest, 1e-6)
        for offset in stack.landings:
            links.append((index["rail", stack.x + offset], middle, 1.0 / max(stack.branch, 1e-6)))
            if second:
                links.append((index["upper", stack.x + offset], middle, 1e6))
    width = max(abs(one - other) for one, other, _ in links)
    band = [[0.0] * (2 * width + 1) for _ in range(size)]
    for i in range(size):
        band[i][width] = diagonal[i]
    for one, other, conductance in links:
        band[one][width] += conductance
        band[other][width] += conductance
        band[one][width + other - one] -= conductance
        band[other][width + one - other] -= conductance
    for x, amperes in points:
        load[index["rail", x]] += amperes

    # banded elimination, the matrix being symmetric and diagonally dominant
    for pivot in range(size):
        for row in range(pivot + 1, min(size, pivot + width + 1)):
            factor = band[row][width + pivot - row] / band[pivot][width]
            if factor:
                for column in range(pivot, min(size, pivot + width + 1)):
                    band[row][width + column - row] -= factor * band[pivot][width + column - pivot]
                load[row] -= factor * load[pivot]
    drop = [0.0] * size
    for row in range(size - 1, -1, -1):
        total = load[row]
        for column in range(row + 1, min(size, row + width + 1)):
            total -= band[row][width + column - row] * drop[column]
        drop[row] = total / band[row][width]
    return {x: drop[index["rail", x]] for x, _ in points}


class Model:
    """Each rail with its loads and stacks alone, since every strap node is a source."""

    def __init__(self, net, classes):
        self.net = net
        self.classes = classes
        nodes = collections.defaultdict(set)
        landings = collections.defaultdict(set)
        for one, other in net.segments:
            if one[0] == other[0] == "M1" and one[2] == other[2]:
                nodes[one[2]].update((one[1], other[1]))
            for low, high in ((one, other), (other, one)):
                if low[0] == "M1" and high[0] == "M2":
                    landings[low[2]].add(low[1])
        nodes = {y: sorted(found) for y, found in nodes.items()}

        # each load on the solver's own rail node
        self.loads = collections.defaultdict(list)
        for pin, (_, x, y, _) in net.pins.items():
            if net.current[pin] > 0:
                if y not in nodes:
                    fail(f"{net.name}: the rail at y = {y / SCALE} um has no nodes in the current file")
                node = nodes[y][max(0, bisect(nodes[y], x + 1) - 1)]
                self.loads[y].append((pin, node, net.current[pin]))

        # the stacks' landings as the solver has them, with the V1 cuts shared evenly between them
        self.stacks = {}
        for y, stacks in net.stacks.items():
            found = []
            for x, levels in stacks:
                near = sorted(at - x for at in landings[y] if abs(at - x) <= STACK_REACH * SCALE)
                if not near:
                    fail(f"{net.name}: stack at ({x / SCALE}, {y / SCALE}) has no landing in the current file")
                found.append(self.stack(x, near, levels))
            self.stacks[y] = found
        self.levels = next(iter(net.stacks.values()))[0][1]
        self.landings = min(self.stacks.values(), key=len)[0].landings

    def stack(self, x, landings, levels, least=1, factor=1.0):
        cuts = {layer: max(count, least) for layer, count in levels.items()}
        branch = self.net.ohms["V1"] * len(landings) / cuts["V1"] * factor
        rest = sum(self.net.ohms[layer] / count for layer, count in cuts.items() if layer != "V1") * factor
        return Stack(x, tuple(landings), branch, rest)

    def worst(self, rail_ohms=None, stacks=None, move=None, scale=None, extra=None, second=None):
        rail_ohms = rail_ohms or self.net.rail_ohms
        found = (0.0, None)
        drops = {}
        for y, loads in self.loads.items():
            rail_stacks = stacks(self.stacks[y]) if stacks else self.stacks[y]
            if extra:
                rail_stacks = rail_stacks + extra.get(y, [])
            points = []
            for pin, x, amperes in loads:
                kind = self.classes[pin]
                if move and kind in move:
                    nearest = min(rail_stacks, key=lambda stack: abs(stack.x - x)).x
                    if abs(x - nearest) > move[kind] * SCALE:
                        x = nearest + round(math.copysign(move[kind] * SCALE, x - nearest))
                if scale and kind in scale:
                    amperes *= scale[kind]
                points.append((x, amperes))
            result = solve(points, rail_stacks, rail_ohms, second(y) if second else None)
            for (pin, _, _), (x, _) in zip(loads, points):
                drops[pin] = result[x]
                if result[x] > found[0]:
                    found = (result[x], pin)
        return found, drops


def candidates(nets, models, arguments):
    target = arguments.target / 100 * max(net.volts for net in nets)
    beside = {"leaf clock buffers": arguments.beside, "clock gates": arguments.beside}
    all_beside = dict(beside, **{"other clock buffers": arguments.beside})

    def halve(model):
        def apply(stacks):
            return stacks + [model.stack((one.x + other.x) // 2, one.landings, model.levels)
                             for one, other in zip(stacks, stacks[1:])]
        return apply

    # a stack one pitch beyond the outer stacks, but within the rail, where a rail end is over half a pitch away
    def ends(model, pitch):
        def apply(stacks):
            left, right = model.net.extent
            inner = min(stack.x for stack in stacks), max(stack.x for stack in stacks)
            added = []
            for edge, outer, sign in ((left, inner[0], -1), (right, inner[1], 1)):
                if abs(outer - edge) > pitch * SCALE / 2:
                    place = outer + sign * round(pitch * SCALE)
                    place = max(place, left) if sign < 0 else min(place, right)
                    added.append(model.stack(place, model.landings, model.levels))
            return stacks + added
        return apply

    def both(*changes):
        def apply(stacks):
            for change in changes:
                stacks = change(stacks)
            return stacks
        return apply

    def recut(model, least=1, factor=1.0, pitch=None):
        def apply(stacks):
            stacks = pitch(stacks) if pitch else stacks
            return [model.stack(stack.x, stack.landings, model.levels, least, factor) for stack in stacks]
        return apply

    def m2_rail(model, pitch):
        """An M2 rail of the M1 rail's width, joined to it by one V1 cut every pitch um and at the stacks."""
        net = model.net
        ohms = net.ohms["M2"] / min(net.width.values())
        left, right = net.extent
        count = int((right - left) / (pitch * SCALE)) if pitch else -1
        stitches = [(left + round(i * pitch * SCALE), net.ohms["V1"]) for i in range(count + 1)]
        return lambda y: (ohms, stitches)

    options = [
        ("as built (rail model)", lambda model: {}),
        ("stacks every 7.5 um for each net", lambda model: {"stacks": halve(model)}),
        ("stacks every 7.5 um, rail ends within 3.75 um of one",
         lambda model: {"stacks": both(halve(model), ends(model, 7.5))}),
        ("every stack via at 4 cuts or more (V5 from 1)", lambda model: {"stacks": recut(model, least=4)}),
        ("twice the cuts on every stack via", lambda model: {"stacks": recut(model, factor=0.5)}),
        ("stacks of no resistance (bound)", lambda model: {"stacks": recut(model, factor=0.0)}),
        (f"leaf clock buffers and clock gates {arguments.beside:g} um from a stack", lambda model: {"move": beside}),
        (f"every clock buffer and clock gate {arguments.beside:g} um from a stack", lambda model: {"move": all_beside}),
        ("leaf clock buffers at half their current", lambda model: {"scale": {"leaf clock buffers": 0.5}}),
        ("M2 follow-pin rail, one V1 cut every 0.5 um", lambda model: {"second": m2_rail(model, 0.5)}),
        ("M2 follow-pin rail, one V1 cut every 2 um", lambda model: {"second": m2_rail(model, 2.0)}),
        ("M2 follow-pin rail, joined at the stacks only", lambda model: {"second": m2_rail(model, None)}),
        ("stacks every 7.5 um and an M2 rail, V1 every 2 um",
         lambda model: {"stacks": halve(model), "second": m2_rail(model, 2.0)}),
        ("stacks every 7.5 um with V5 at 4 cuts, clock cells beside a stack",
         lambda model: {"stacks": recut(model, least=4, pitch=halve(model)), "move": all_beside}),
    ]
    header = ["candidate"] + [f"{net.name} (mV, %)" for net in nets] + ["worst point"]
    rows = []
    for label, settings in options:
        row = [label]
        worse = (0.0, "", None)
        for net, model in zip(nets, models):
            (drop, pin), _ = model.worst(**settings(model))
            row.append(f"{drop * 1e3:.2f}, {100 * drop / net.volts:.2f}")
            if drop > worse[0]:
                worse = (drop, pin, net)
        row.append(f"{worse[2].name} {worse[1]}")
        rows.append(row)
    print(f"static drop of the rail model by candidate, target {target * 1e3:.1f} mV")
    print(table(rows, header))

    # extra stacks at the worst point, a whole column (every rail of the net) or one rail at a time
    rows = []
    for net, model in zip(nets, models):
        for scope in ("column", "rail"):
            extra = collections.defaultdict(list)
            steps = []
            places = []
            for _ in range(arguments.greedy):
                (drop, pin), _ = model.worst(extra=extra)
                steps.append(drop)
                if drop <= target:
                    break
                _, x, y, _ = net.pins[pin]
                places.append(f"{x / SCALE:.1f}" if scope == "column" else f"({x / SCALE:.1f}, {y / SCALE:.2f})")
                for rail in (model.stacks if scope == "column" else [y]):
                    extra[rail].append(model.stack(x, model.landings, model.levels))
            added = len(steps) - 1
            rows.append([net.name, scope, f"{steps[1] * 1e3:.2f}" if len(steps) > 1 else "-",
                         f"{added}" if steps[-1] <= target else f"over {added}", f"{steps[-1] * 1e3:.2f}"])
            print((f"{net.name}: columns added at x = " if scope == "column" else f"{net.name}: stacks added at ")
                  + ", ".join(places))
    print(f"\nstacks added one at a time at the worst point, until the rail model reads {target * 1e3:.1f} mV")
    print(table(rows, ["net", "added as", "worst after the first (mV)", "added", "worst after the last (mV)"]))


def table(rows, header):
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    lines = []
    for row in [header] + rows:
        lines.append("  ".join(f"{str(value):<{widths[i]}}" if i == 0 else f"{str(value):>{widths[i]}}"
                               for i, value in enumerate(row)))
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(
        description="split the worst static drop of each supply net of a sign-off run along its path to the feed, "
        "and give the current near it by cell class (ASAP7 grid of M1 rails and M1 to M9 via stacks)")
    parser.add_argument("run", help="sign-off output folder with ir/ and power/")
    parser.add_argument("--def", dest="layout", required=True, help="the DEF that the run read")
    parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
    parser.add_argument("--power-net", default="VDD", help="the net at the supply voltage; the others are at 0 V")
    parser.add_argument("--top-layer", default="M9")
    parser.add_argument("--rows", type=int, default=2, help="rails of the net on each side that count as the rows around")
    parser.add_argument("--list", type=int, default=8, help="largest loads to list")
    parser.add_argument("--gate-cells", default=r"ICG", help="pattern of clock gate cells")
    parser.add_argument("--flop-cells", default=r"(SDF|DFF|DHL|DLL|ASYNC)", help="pattern of flip-flop cells")
    parser.add_argument("--tolerance", type=float, default=0.01,
                        help="largest error of the rail walk against the pin voltages, as a share of the worst drop")
    parser.add_argument("--model-tolerance", type=float, default=0.02,
                        help="largest error of the rail model at a pin, as a share of the worst drop")
    parser.add_argument("--candidates", action="store_true", help="estimate the candidate grid changes by the rail model")
    parser.add_argument("--target", type=float, default=1.5, help="drop target in percent of the supply")
    parser.add_argument("--beside", type=float, default=1.8, help="distance from a stack of a clock cell placed beside it, in um")
    parser.add_argument("--greedy", type=int, default=60, help="most stacks to add one at a time")
    arguments = parser.parse_args()
    match = METAL.match(arguments.top_layer)
    if not match:
        fail(f"top layer {arguments.top_layer} is not a metal")
    arguments.top_layer_number = int(match.group(1))

    power = read_power(os.path.join(arguments.run, "power", "instances.tsv"))
    gate, flop = re.compile(arguments.gate_cells), re.compile(arguments.flop_cells)
    classes = {name: classify(name, cell, gate, flop) for name, (cell, _) in power.items()}
    for kind in CLASSES:
        if not any(value == kind for value in classes.values()):
            fail(f"no instance of the class {kind}")

    report_path = os.path.join(arguments.run, "report.json")
    if not os.path.isfile(report_path):
        fail(f"{report_path}: no such file")
    try:
        with open(report_path) as handle:
            items = json.load(handle)["checks"]["ir"]["items"]
        report = {item["name"]: item["text"] for item in items}
    except (ValueError, KeyError, TypeError) as error:
        fail(f"{report_path}: no ir items ({error})")

    nets = [Net(name, arguments.run, arguments.layout, power, arguments) for name in arguments.nets]
    models = []
    for net in nets:
        split(net, arguments, classes, report)
        model = Model(net, classes)
        (drop, pin), drops = model.worst()
        error = max(abs(drops[name] - net.drop(name)) for name in drops)
        measured = max(net.drop(name) for name in drops)
        print(f"{net.name}: rail model worst {drop * 1e3:.3f} mV at {pin}, against {measured * 1e3:.3f} mV; "
              f"largest error at a pin {error * 1e3:.3f} mV\n")
        if error > arguments.model_tolerance * measured:
            fail(f"{net.name}: the rail model is {error * 1e3:.3f} mV off the solver at a pin")
        models.append(model)
    if arguments.candidates:
        candidates(nets, models, arguments)


if __name__ == "__main__":
    main()
