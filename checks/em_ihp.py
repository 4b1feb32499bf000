#!/usr/bin/env python3
"""Current density of every IHP power-grid segment and via, from the sign-off command's static analysis, against the
process specification's electromigration limits."""

import argparse
import csv
import math
import os
import re
import sys
from collections import defaultdict

# the process specification's limits (SG13G2 Process Specification, section Maximum Current Densities), for
# 11 years at 105 C. A wire has a fixed current in mA up to a width in um, and mA per um of width above it.
WIRE_LIMITS = {
    "Metal1": (0.36, 0.36, 1.0),
    "Metal2": (0.3, 0.6, 2.0),
    "Metal3": (0.3, 0.6, 2.0),
    "Metal4": (0.3, 0.6, 2.0),
    "Metal5": (0.3, 0.6, 2.0),
    "TopMetal1": (0.0, 0.0, 15.0),
    "TopMetal2": (0.0, 0.0, 16.0),
}
# cuts, mA per contact or via
CUT_LIMITS = {"Cont": 0.3, "Via1": 0.4, "Via2": 0.4, "Via3": 0.4, "Via4": 0.4, "TopVia1": 1.4, "TopVia2": 10.0}
LIMIT_BASIS = "the process specification's maximum current densities, 11 years at 105 C"

CSV_HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location", "Node1 Layer", "Node1 X location",
              "Node1 Y location", "Current"]

# positions to the nanometre, wires and vias in buckets of 20 um
SNAP_UM = 0.001
BUCKET_UM = 20.0
VIA_MATCH_UM = 5.0


class Unreadable(Exception):
    pass


def need(path):
    if not os.path.isfile(path):
        raise Unreadable(f"{path}: no such file")
    return path


def read_lef(path):
    """Layers in stack order with their type and DC current density, and the fixed vias."""
    layers = {}
    order = []
    vias = {}
    block = None
    via_layer = None
    for number, line in enumerate(open(need(path)), start=1):
        text = line.split("#", 1)[0].strip()
        if not text:
            continue
        words = text.rstrip(";").split()
        keyword = words[0].upper()
        if block is None:
            if text.endswith(";") or keyword == "END":
                continue
            block = (keyword, words[1] if len(words) > 1 else words[0])
            if keyword == "LAYER":
                layers[block[1]] = {"type": None, "dc": None}
                order.append(block[1])
            elif keyword == "VIA":
                vias[block[1]] = {"rects": defaultdict(list)}
                via_layer = None
            continue
        if keyword == "END" and len(words) == 2 and words[1] == block[1]:
            block = None
            continue
        if block[0] == "LAYER":
            if keyword == "TYPE":
                layers[block[1]]["type"] = words[1].upper()
            elif keyword == "DCCURRENTDENSITY":
                if len(words) != 3 or words[1].upper() != "AVERAGE":
                    raise Unreadable(f"{path}:{number}: unparsed current density {text!r}")
                layers[block[1]]["dc"] = float(words[2])
        elif block[0] == "VIA":
            if keyword == "LAYER":
                via_layer = words[1]
            elif keyword == "RECT":
                if via_layer is None or len(words) < 5:
                    raise Unreadable(f"{path}:{number}: unparsed via shape {text!r}")
                x0, y0, x1, y1 = (float(value) for value in words[-4:])
                vias[block[1]]["rects"][via_layer].append((abs(x1 - x0), abs(y1 - y0)))
    if not order:
        raise Unreadable(f"{path}: no layers")
    return layers, order, vias


def via_from_rects(name, rects, layers, order):
    cuts = [layer for layer in rects if layers.get(layer, {}).get("type") == "CUT"]
    if len(cuts) != 1:
        raise Unreadable(f"via {name}: {len(cuts)} cut layers")
    cut = cuts[0]
    position = order.index(cut)
    width, height = rects[cut][0]
    return {"bottom": order[position - 1], "cut": cut, "top": order[position + 1], "cuts": len(rects[cut]),
            "cut_area": width * height}


def def_statements(text, section):
    match = re.search(rf"^\s*{section}\s+\d+\s*;(.*?)^\s*END\s+{section}\b", text, re.M | re.S)
    if not match:
        return None
    return [statement.split() for statement in match.group(1).split(";") if statement.strip()]


def read_def(path, nets, layers, order, lef_vias):
    text = open(need(path)).read()
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    if not units:
        raise Unreadable(f"{path}: no UNITS DISTANCE MICRONS")
    scale = 1.0 / int(units.group(1))

    via_defs = {}
    for name, definition in lef_vias.items():
        try:
            via_defs[name] = via_from_rects(name, definition["rects"], layers, order)
        except Unreadable:
            via_defs[name] = None
    for words in def_statements(text, "VIAS") or []:
        if words[0] != "-":
            raise Unreadable(f"{path}: unparsed via definition {' '.join(words[:6])!r}")
        name = words[1]
        options = " ".join(words[2:])
        if "+ VIARULE" in options:
            cut_size = re.search(r"\+ CUTSIZE (\d+) (\d+)", options)
            stack = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", options)
            rowcol = re.search(r"\+ ROWCOL (\d+) (\d+)", options)
            if not cut_size or not stack or "+ PATTERN" in options:
                raise Unreadable(f"{path}: unparsed via definition {name}")
            rows, columns = (int(value) for value in rowcol.groups()) if rowcol else (1, 1)
            via_defs[name] = {"bottom": stack.group(1), "cut": stack.group(2), "top": stack.group(3),
                              "cuts": rows * columns,
                              "cut_area": int(cut_size.group(1)) * int(cut_size.group(2)) * scale * scale}
        else:
            rects = defaultdict(list)
            for layer, x0, y0, x1, y1 in re.findall(r"\+ RECT (\S+)(?: \+ MASK \d+)? \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)",
                                                    options):
                rects[layer].append((abs(int(x1) - int(x0)) * scale, abs(int(y1) - int(y0)) * scale))
            if not rects or "+ POLYGON" in options:
                raise Unreadable(f"{path}: unparsed via definition {name}")
            via_defs[name] = via_from_rects(name, rects, layers, order)

    statements = def_statements(text, "SPECIALNETS")
    if statements is None:
        raise Unreadable(f"{path}: no SPECIALNETS")
    grids = {}
    for words in statements:
        if words[0] != "-":
            raise Unreadable(f"{path}: unparsed special net {' '.join(words[:6])!r}")
        if words[1] in nets:
            grids[words[1]] = read_wiring(path, words, scale, via_defs)
    for net in nets:
        if net not in grids:
            raise Unreadable(f"{path}: no special net {net}")
    return grids


def read_wiring(path, words, scale, via_defs):
    """Wire rectangles by layer and placed vias by their centre, of one special net."""
    net = words[1]
    wires = defaultdict(list)
    vias = {}
    position = 2

    def fail(reason):
        raise Unreadable(f"{path}: net {net}: {reason} near {' '.join(words[max(0, position - 4):position + 4])!r}")

    def add_wire(layer, width, start, end, extension):
        half = width / 2.0
        xs = sorted((start[0], end[0]))
        ys = sorted((start[1], end[1]))
        if start[1] == end[1]:
            rect = (xs[0] - extension, ys[0] - half, xs[1] + extension, ys[1] + half)
        elif start[0] == end[0]:
            rect = (xs[0] - half, ys[0] - extension, xs[1] + half, ys[1] + extension)
        else:
            fail("a diagonal wire")
        wires[layer].append(rect)

    while position < len(words) and words[position] != "+":
        position += 1
    while position < len(words):
        if words[position] != "+" and words[position] != "NEW":
            fail("an unexpected word")
        keyword = words[position + 1] if words[position] == "+" else "NEW"
        position += 2 if words[position] == "+" else 1
        if keyword == "RECT":
            layer = words[position]
            position += 1
            if words[position] == "+":
                position += 3
            numbers = [float(value) * scale for value in words[position:position + 8] if value not in "()"]
            if len(numbers) != 4:
                fail("an unparsed rectangle")
            wires[layer].append((min(numbers[0], numbers[2]), min(numbers[1], numbers[3]),
                                 max(numbers[0], numbers[2]), max(numbers[1], numbers[3])))
            position += 8
            continue
        if keyword == "POLYGON":
            fail("a polygon")
        if keyword not in ("ROUTED", "FIXED", "COVER", "SHIELD", "NEW"):
            while position < len(words) and words[position] not in ("+", "NEW"):
                position += 1
            continue
        if keyword == "SHIELD":
            position += 1
        layer = words[position]
        width = int(words[position + 1]) * scale
        position += 2
        while position < len(words) and words[position] == "+":
            if words[position + 1] not in ("SHAPE", "STYLE", "MASK"):
                break
            position += 3
        point = None
        while position < len(words) and words[position] not in ("+", "NEW"):
            if words[position] == "(":
                end = words.index(")", position)
                values = words[position + 1:end]
                if len(values) not in (2, 3):
                    fail("an unparsed point")
                x = point[0] if values[0] == "*" else int(values[0]) * scale
                y = point[1] if values[1] == "*" else int(values[1]) * scale
                extension = width / 2.0 if len(values) == 2 else int(values[2]) * scale
                if point is not None:
                    add_wire(layer, width, point, (x, y), extension)
                point = (x, y)
                position = end + 1
                continue
            name = words[position]
            if via_defs.get(name) is None or point is None:
                fail(f"an unknown via {name}")
            definition = via_defs[name]
            centres = [point]
            position += 1
            if position + 6 <= len(words) and words[position] == "DO":
                columns, rows = int(words[position + 1]), int(words[position + 3])
                step_x, step_y = int(words[position + 5]) * scale, int(words[position + 6]) * scale
                centres = [(point[0] + column * step_x, point[1] + row * step_y)
                           for column in range(columns) for row in range(rows)]
                position += 7
            for centre in centres:
                vias[(definition["bottom"], definition["top"], snap(centre[0]), snap(centre[1]))] = (name, definition)
            layer = definition["top"] if layer == definition["bottom"] else definition["bottom"]
    return {"wires": wires, "vias": vias}


def snap(value):
    return round(value / SNAP_UM)


class WireIndex:
    def __init__(self, wires):
        self.buckets = defaultdict(list)
        for layer, rects in wires.items():
            for rect in rects:
                for bx in range(math.floor(rect[0] / BUCKET_UM), math.floor(rect[2] / BUCKET_UM) + 1):
                    for by in range(math.floor(rect[1] / BUCKET_UM), math.floor(rect[3] / BUCKET_UM) + 1):
                        self.buckets[(layer, bx, by)].append(rect)

    def width(self, layer, start, end):
        """Width across the current of the narrowest wire that holds the whole segment, or None."""
        middle = ((start[0] + end[0]) / 2.0, (start[1] + end[1]) / 2.0)
        bucket = (layer, math.floor(middle[0] / BUCKET_UM), math.floor(middle[1] / BUCKET_UM))
        horizontal = abs(end[0] - start[0]) >= abs(end[1] - start[1])
        best = None
        tolerance = SNAP_UM
        for rect in self.buckets.get(bucket, ()):
            if all(rect[0] - tolerance <= x <= rect[2] + tolerance and rect[1] - tolerance <= y <= rect[3] + tolerance
                   for x, y in (start, end)):
                across = rect[3] - rect[1] if horizontal else rect[2] - rect[0]
                best = across if best is None else min(best, across)
        return best


class ViaIndex:
    """The analysis joins a via to the nearest node of each layer, which may lie a few microns from its centre."""

    def __init__(self, vias):
        self.buckets = defaultdict(list)
        for (bottom, top, x, y), via in vias.items():
            centre = (x * SNAP_UM, y * SNAP_UM)
            self.buckets[(bottom, top, math.floor(centre[0] / BUCKET_UM), math.floor(centre[1] / BUCKET_UM))].append((centre, via))

    def near(self, layer0, layer1, nodes):
        found = {}
        for bottom, top in ((layer0, layer1), (layer1, layer0)):
            for node in nodes:
                for bx in range(math.floor((node[0] - VIA_MATCH_UM) / BUCKET_UM), math.floor((node[0] + VIA_MATCH_UM) / BUCKET_UM) + 1):
                    for by in range(math.floor((node[1] - VIA_MATCH_UM) / BUCKET_UM), math.floor((node[1] + VIA_MATCH_UM) / BUCKET_UM) + 1):
                        for centre, via in self.buckets.get((bottom, top, bx, by), ()):
                            if math.dist(centre, node) <= VIA_MATCH_UM:
                                found[centre] = via
        return list(found.values())


def wire_limit_ma(layer, width):
    knee, fixed, per_um = WIRE_LIMITS[layer]
    return fixed if width <= knee else per_um * width


def read_currents(path):
    handle = open(need(path), newline="")
    with handle:
        rows = csv.reader(handle)
        header = next(rows, None)
        if header != CSV_HEADER:
            raise Unreadable(f"{path}: unexpected header {header}")
        for number, row in enumerate(rows, start=2):
            if len(row) != 7:
                raise Unreadable(f"{path}:{number}: {len(row)} fields, 7 expected")
            try:
                values = [float(row[index]) for index in (1, 2, 4, 5, 6)]
            except ValueError:
                raise Unreadable(f"{path}:{number}: unparsed number in {','.join(row)!r}")
            yield number, row[0], (values[0], values[1]), row[3], (values[2], values[3]), values[4]


def judge(net, path, grid, layers, scale):
    index = WireIndex(grid["wires"])
    via_index = ViaIndex(grid["vias"])
    worst = {}
    counts = defaultdict(int)
    for number, layer0, node0, layer1, node1, amperes in read_currents(path):
        milliamperes = abs(amperes) * 1000.0 * scale
        if layer0 == layer1:
            if layer0 not in WIRE_LIMITS:
                raise Unreadable(f"{path}:{number}: no limit for wires on {layer0}")
            width = index.width(layer0, node0, node1)
            if width is not None:
                limit = wire_limit_ma(layer0, width)
                lef = layers[layer0]["dc"]
                lef_ratio = None if lef is None else milliamperes / (lef * width)
                key = layer0
                what = f"{layer0} {width:g} um wide"
            else:
                # a segment that leaves the grid's wires runs into a cell's supply pin, whose width the DEF does not
                # give, so it is held to the figure of the narrowest line
                limit = WIRE_LIMITS[layer0][1]
                if limit <= 0.0:
                    raise Unreadable(f"{path}:{number}: no {layer0} wire of {net} in the DEF holds this segment")
                lef_ratio = None
                key = f"{layer0} into cell pins"
                what = f"{layer0} of the narrowest width"
            item = (milliamperes / limit, milliamperes, limit, what, node0, node1, lef_ratio)
        else:
            found = via_index.near(layer0, layer1, (node0, node1))
            if len(found) != 1:
                raise Unreadable(f"{path}:{number}: {len(found)} vias of {net} from {layer0} to {layer1} in the DEF "
                                 f"within {VIA_MATCH_UM:g} um of the segment's nodes, one expected")
            name, definition = found[0]
            cut = definition["cut"]
            if cut not in CUT_LIMITS:
                raise Unreadable(f"{path}:{number}: no limit for {cut}")
            per_cut = milliamperes / definition["cuts"]
            limit = CUT_LIMITS[cut]
            lef = layers[cut]["dc"]
            lef_limit = None if lef is None else lef * definition["cut_area"]
            key = cut
            item = (per_cut / limit, per_cut, limit, f"{cut}, {definition['cuts']} cuts of {name}", node0, node1,
                    None if lef_limit is None else per_cut / lef_limit)
        counts[key] += 1
        if key not in worst or item[0] > worst[key][0]:
            worst[key] = item
    if not counts:
        raise Unreadable(f"{path}: no segments")
    return worst, counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--current", nargs=2, action="append", required=True, metavar=("NET", "CSV"),
                        help="the sign-off command's current of each grid segment and via, in amperes")
    parser.add_argument("--def", dest="def_file", required=True, help="the layout that the analysis read")
    parser.add_argument("--lef", required=True, help="technology LEF, for the stack and its own current densities")
    parser.add_argument("--scale", type=float, required=True,
                        help="factor from the analysis's currents to those of the corner that draws most")
    parser.add_argument("--basis", required=True, help="that corner and the source of the factor, for the report")
    arguments = parser.parse_args()

    try:
        layers, order, lef_vias = read_lef(arguments.lef)
        nets = [net for net, _ in arguments.current]
        grids = read_def(arguments.def_file, nets, layers, order, lef_vias)
        results = {net: judge(net, path, grids[net], layers, arguments.scale) for net, path in arguments.current}
    except (Unreadable, OSError) as error:
        print(f"FAIL current density: {error}")
        return 1
    except (ValueError, IndexError) as error:
        print(f"FAIL current density: unparsed input, {error}")
        return 1

    print(f"currents of the sign-off analysis times {arguments.scale:g}, {arguments.basis}")
    print(f"limits: {LIMIT_BASIS}; vias share their current evenly between their cuts")
    failed = 0
    overall = {"wire": None, "via": None}
    lef_worst = {"wire": 0.0, "via": 0.0}
    for net, (worst, counts) in results.items():
        for key in sorted(worst, key=lambda key: (order.index(key.split()[0]), key)):
            ratio, current, limit, what, node0, node1, lef_ratio = worst[key]
            kind = "via" if key in CUT_LIMITS else "wire"
            unit = "mA per cut" if kind == "via" else "mA"
            verdict = "pass" if ratio <= 1.0 else "FAIL"
            failed += ratio > 1.0
            print(f"{verdict} {net} {key}: {current:.4f} {unit} against {limit:.4g}, {100.0 * ratio:.2f} % of the limit, "
                  f"{what}, ({node0[0]:.3f}, {node0[1]:.3f}) to ({node1[0]:.3f}, {node1[1]:.3f}), {counts[key]} judged")
            if overall[kind] is None or ratio > overall[kind][0]:
                overall[kind] = (ratio, net, key, current, limit)
            if lef_ratio is not None:
                lef_worst[kind] = max(lef_worst[kind], lef_ratio)
    for kind in ("wire", "via"):
        if overall[kind] is None:
            print(f"FAIL current density: no {kind} in the analysis")
            return 1
        ratio, net, key, current, limit = overall[kind]
        print(f"FIGURE em_worst_{kind}_pct {100.0 * ratio:.2f}")
        print(f"FIGURE em_worst_{kind}_ma {current:.4f}")
        print(f"FIGURE em_worst_{kind}_limit_ma {limit:.4g}")
    # the kit's LEF gives a cut layer's density per square micron of cut, as LEF defines it
    print(f"FIGURE em_worst_wire_lef_pct {100.0 * lef_worst['wire']:.2f}")
    print(f"FIGURE em_worst_via_lef_cut_area_pct {100.0 * lef_worst['via']:.2f}")
    print(f"FIGURE em_limits_failing {failed}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
