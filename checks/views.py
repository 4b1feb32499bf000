#!/usr/bin/env python3
"""Reads the hand-off views back: the timing models must differ as their corners do, and every view must have the RTL's ports."""

import argparse
import bisect
import fnmatch
import json
import os
import re
import subprocess
import sys
import tempfile

# pin sides of the ports and registers document, first match wins
PIN_SIDES = [
    ("llr_*", "west"),
    ("ext_*", "east"),
    ("mac_*", "east"),
    ("clk", "north"),
    ("rst_n", "north"),
    ("p*", "north"),
    ("test_mode", "south"),
    ("scan_*", "south"),
]

# timing types of the port arcs that are compared with flat timing
ARC_CLASSES = {
    "setup_rising": "setup",
    "setup_falling": "setup",
    "hold_rising": "hold",
    "hold_falling": "hold",
    "rising_edge": "clock_to_output",
    "falling_edge": "clock_to_output",
}

LIBERTY_TOKEN = re.compile(r'\s*(?:(/\*.*?\*/)|("(?:[^"\\]|\\.)*")|(\\\n)|([{}();:,])|([^\s{}();:,"]+))', re.S)


class Unreadable(Exception):
    pass


class Group:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]

    def name(self):
        return self.arguments[0] if self.arguments else ""


def liberty_tokens(text, path):
    position = 0
    while position < len(text):
        match = LIBERTY_TOKEN.match(text, position)
        if not match or match.end() == position:
            if text[position:].strip():
                raise Unreadable(f"{path}: cannot read past offset {position}")
            return
        position = match.end()
        comment, string, continuation, punctuation, word = match.groups()
        if comment or continuation:
            continue
        if string is not None:
            yield string[1:-1].replace("\\\n", "")
        elif punctuation:
            yield ("punctuation", punctuation)
        else:
            yield word


def read_liberty(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise Unreadable(f"{path}: {error}")
    stream = list(liberty_tokens(text, path))
    position = 0

    def take():
        nonlocal position
        if position >= len(stream):
            raise Unreadable(f"{path}: ends inside a group")
        position += 1
        return stream[position - 1]

    def statement(parent):
        kind = take()
        mark = take()
        if mark == ("punctuation", ":"):
            words = []
            while (word := take()) != ("punctuation", ";"):
                words.append(word)
            parent.attributes[kind] = " ".join(words)
            return
        if mark != ("punctuation", "("):
            raise Unreadable(f"{path}: cannot read the statement {kind}")
        arguments = []
        while (word := take()) != ("punctuation", ")"):
            if word != ("punctuation", ","):
                arguments.append(word)
        if position < len(stream) and stream[position] == ("punctuation", "{"):
            take()
            group = Group(kind, arguments)
            while position < len(stream) and stream[position] != ("punctuation", "}"):
                statement(group)
            take()
            parent.groups.append(group)
        else:
            if position < len(stream) and stream[position] == ("punctuation", ";"):
                take()
            parent.attributes[kind] = arguments

    root = Group("root", [])
    while position < len(stream):
        statement(root)
    libraries = root.find("library")
    if len(libraries) != 1:
        raise Unreadable(f"{path}: {len(libraries)} library groups")
    return libraries[0]


def numbers(text):
    return [float(word) for word in text.split(",") if word.strip()]


def interpolate(axis, values, point):
    if len(axis) == 1:
        return values[0]
    index = max(1, min(len(axis) - 1, bisect.bisect_left(axis, point)))
    low, high = axis[index - 1], axis[index]
    return values[index - 1] + (values[index] - values[index - 1]) * (point - low) / (high - low)


class Model:
    """One timing model: its units, the cell's pins and the value of every arc at one slew and load."""

    def __init__(self, path, slew_ns, load_ff):
        self.path = path
        library = read_liberty(path)
        self.library = library.name()
        self.time_ns = {"1ps": 0.001, "1ns": 1.0}.get(library.attributes.get("time_unit"))
        load_unit = library.attributes.get("capacitive_load_unit", [])
        self.load_ff = {("1", "ff"): 1.0, ("1", "pf"): 1000.0}.get(tuple(word.lower() for word in load_unit))
        if self.time_ns is None or self.load_ff is None:
            raise Unreadable(f"{path}: units {library.attributes.get('time_unit')} and {load_unit} not known")
        self.templates = {template.name(): template for template in library.find("lu_table_template")}
        self.types = {group.name(): group for group in library.find("type")}
        cells = library.find("cell")
        if len(cells) != 1:
            raise Unreadable(f"{path}: {len(cells)} cells, a block model has one")
        self.cell = cells[0]
        self.point = {
            "input_net_transition": slew_ns / self.time_ns,
            "related_pin_transition": slew_ns / self.time_ns,
            "constrained_pin_transition": slew_ns / self.time_ns,
            "total_output_net_capacitance": load_ff / self.load_ff,
        }
        self.pins = {}
        self.arcs = {}
        self.timing = {}
        self.early_groups = "Early times stand in the groups with an sdf_cond" in open(path).read(4096)
        for pin, direction in self.each_pin():
            self.pins[pin.name()] = direction
            # A timer loads an output with the pin's own capacitance, the block's wire to it, on top of the chip's.
            own = float(pin.attributes.get("capacitance", 0)) if direction == "output" else 0.0
            for timing in pin.find("timing"):
                self.add_arc(pin.name(), timing, own)

    def each_pin(self):
        for pin in self.cell.find("pin"):
            yield pin, pin.attributes.get("direction")
        for bus in self.cell.find("bus"):
            bus_type = self.types.get(bus.attributes.get("bus_type"))
            if bus_type is None:
                raise Unreadable(f"{self.path}: bus {bus.name()} has no type")
            first, last = int(bus_type.attributes["bit_from"]), int(bus_type.attributes["bit_to"])
            if abs(first - last) + 1 != int(bus_type.attributes["bit_width"]):
                raise Unreadable(f"{self.path}: bus {bus.name()} has a width that its range does not give")
            bits = {f"{bus.name()}[{index}]" for index in range(min(first, last), max(first, last) + 1)}
            members = {pin.name(): pin for pin in bus.find("pin")}
            if set(members) - bits:
                raise Unreadable(f"{self.path}: bus {bus.name()} has pins outside its range: {sorted(set(members) - bits)}")
            for bit in sorted(bits):
                pin = members.get(bit, Group("pin", [bit]))
                pin.attributes.setdefault("direction", bus.attributes.get("direction"))
                if "capacitance" in bus.attributes:
                    pin.attributes.setdefault("capacitance", bus.attributes["capacitance"])
                yield pin, pin.attributes["direction"]

    def table_value(self, table, own_load=0.0):
        template = self.templates.get(table.name())
        values = table.attributes.get("values")
        if values is None:
            raise Unreadable(f"{self.path}: a {table.kind} table has no values")
        rows = [numbers(row) for row in values]
        variables = []
        if template is not None:
            variables = [template.attributes.get(key) for key in ("variable_1", "variable_2") if key in template.attributes]
        elif table.name() != "scalar":
            raise Unreadable(f"{self.path}: no template {table.name()}")
        if not variables:
            return rows[0][0]
        axes = []
        for number in range(1, len(variables) + 1):
            axis = table.attributes.get(f"index_{number}") or template.attributes.get(f"index_{number}")
            axes.append(numbers(axis[0]))
        if variables[0] not in self.point or (len(variables) > 1 and variables[1] not in self.point):
            raise Unreadable(f"{self.path}: a table over {variables} cannot be read")
        point = {**self.point, "total_output_net_capacitance": self.point["total_output_net_capacitance"] + own_load}
        if len(variables) == 1:
            line = rows[0] if len(rows) == 1 else [row[0] for row in rows]
            return interpolate(axes[0], line, point[variables[0]])
        inner = [interpolate(axes[1], row, point[variables[1]]) for row in rows]
        return interpolate(axes[0], inner, point[variables[0]])

    def add_arc(self, pin, timing, own_load):
        kind = timing.attributes.get("timing_type", "combinational")
        related = timing.attributes.get("related_pin", "")
        tables = [table for table in timing.groups if table.kind in ("cell_rise", "cell_fall", "rise_constraint", "fall_constraint")]
        if not tables:
            return
        value = max(self.table_value(table, own_load) for table in tables) * self.time_ns
        # early and late times may stand in two groups of one arc; the late one is kept
        key = (pin, related, kind)
        self.arcs[key] = max(value, self.arcs.get(key, value))

        side = ARC_CLASSES.get(kind)
        if side is None:
            return
        for table in tables:
            transition = "rise" if table.kind in ("cell_rise", "rise_constraint") else "fall"
            value = self.table_value(table, own_load) * self.time_ns
            if side == "clock_to_output":
                classes = ["clock_to_output_min"] if "sdf_cond" in timing.attributes else ["clock_to_output_max"]
                if not self.early_groups:
                    classes = ["clock_to_output_min", "clock_to_output_max"]
            else:
                classes = [side]
            for name in classes:
                key = (pin, related, name, transition)
                if key in self.timing:
                    worse = min if name == "clock_to_output_min" else max
                    value = worse(value, self.timing[key])
                self.timing[key] = value


def rtl_ports(top, files, cell_liberty):
    """Ports of the top module, elaborated from the RTL with the kit's cells as black boxes."""
    with tempfile.TemporaryDirectory() as folder:
        output = os.path.join(folder, "ports.json")
        script = "".join(f"read_liberty -lib {path}; " for path in cell_liberty)
        script += f"read_slang --top {top} {' '.join(files)}; select -module {top}; write_json -selected {output}"
        result = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True)
        if result.returncode != 0 or not os.path.exists(output):
            raise Unreadable(f"the RTL does not elaborate: {(result.stdout + result.stderr).strip()[-400:]}")
        module = json.load(open(output))["modules"].get(top)
    if module is None:
        raise Unreadable(f"the RTL has no module {top}")
    bits = {}
    widths = {}
    for name, port in module["ports"].items():
        width = len(port["bits"])
        offset = port.get("offset", 0)
        widths[name] = (port["direction"], width)
        if width == 1 and "offset" not in port:
            bits[name] = port["direction"]
        else:
            for index in range(offset, offset + width):
                bits[f"{name}[{index}]"] = port["direction"]
    return bits, widths


def lef_macro(path, top):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise Unreadable(f"{path}: {error}")
    size = None
    pins = {}
    inside = False
    pin = None
    layer = None
    for line in lines:
        words = line.replace(";", " ; ").split()
        if not words:
            continue
        if words[:2] == ["MACRO", top]:
            inside = True
        elif not inside:
            continue
        elif words[:2] == ["END", top]:
            break
        elif words[0] == "SIZE":
            size = (float(words[1]), float(words[3]))
        elif words[0] == "PIN" and pin is None:
            pin = {"direction": None, "use": "SIGNAL", "shapes": []}
            pins[words[1]] = pin
        elif pin is not None and words[0] == "DIRECTION":
            pin["direction"] = words[1].lower()
        elif pin is not None and words[0] == "USE":
            pin["use"] = words[1]
        elif pin is not None and words[0] == "LAYER":
            layer = words[1]
        elif pin is not None and words[0] == "RECT":
            pin["shapes"].append((layer, tuple(float(word) for word in words[1:5])))
        elif pin is not None and words[0] == "END" and len(words) > 1 and pins.get(words[1]) is pin:
            pin = None
    if not inside:
        raise Unreadable(f"{path}: no macro {top}")
    if size is None:
        raise Unreadable(f"{path}: macro {top} has no SIZE")
    return size, pins


def netlist_ports(path, top):
    try:
        text = open(path).read()
    except OSError as error:
        raise Unreadable(f"{path}: {error}")
    match = re.search(r"^module\s+" + re.escape(top) + r"\b.*?;(.*?)^endmodule", text, re.S | re.M)
    if not match:
        raise Unreadable(f"{path}: no module {top}")
    bits = {}
    declaration = re.compile(r"^\s*(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s+)?([^;]+);", re.M)
    for direction, high, low, names in declaration.findall(match.group(1)):
        for name in (word.strip() for word in names.split(",")):
            if high:
                for index in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                    bits[f"{name}[{index}]"] = direction
            else:
                bits[name] = direction
    return bits


def side_of(shape, size, tolerance=0.0015):
    x1, y1, x2, y2 = shape
    gaps = {"west": x1, "east": size[0] - x2, "south": y1, "north": size[1] - y2}
    touching = [side for side, gap in gaps.items() if gap <= tolerance]
    return touching[0] if len(touching) == 1 else None


class Report:
    def __init__(self):
        self.misses = 0

    def judge(self, ok, text):
        print(("pass " if ok else "FAIL ") + text)
        self.misses += not ok


def compare_ports(report, what, found, wanted):
    missing = sorted(set(wanted) - set(found))
    extra = sorted(set(found) - set(wanted))
    turned = sorted(name for name in set(found) & set(wanted) if found[name] != wanted[name])
    details = [f"missing {', '.join(missing)}"] if missing else []
    details += [f"not in the RTL {', '.join(extra)}"] if extra else []
    details += [f"direction {', '.join(f'{name} {found[name]} for {wanted[name]}' for name in turned)}"] if turned else []
    report.judge(not details, f"{what}: {len(found)} pins for the RTL's {len(wanted)} port bits"
                 + "".join(f"\n     {text}" for text in details))


def check_models(report, mode, paths, corners, slew_ns, load_ff):
    models = [Model(path, slew_ns, load_ff) for path in paths]
    names = [model.library for model in models]
    report.judge(len(set(names)) == len(names), f"{mode}: library names {', '.join(names)}, one for each corner")
    keys = set(models[0].arcs)
    for model, corner in zip(models[1:], corners[1:]):
        report.judge(set(model.arcs) == keys, f"{mode} {corner}: the same {len(keys)} arcs as at {corners[0]}"
                     + "".join(f"\n     only in one: {key}" for key in sorted(set(model.arcs) ^ keys)[:10]))

    def ordered(key):
        values = [model.arcs.get(key) for model in models]
        return None not in values and all(slower > faster for slower, faster in zip(values, values[1:]))

    def listed(keys):
        return "".join(f"\n     {pin} {'from ' + related if related else kind.replace('_', ' ')}: " + ", ".join(f"{model.arcs.get((pin, related, kind), float('nan')):.4f}"
                       for model in models) + " ns" for pin, related, kind in sorted(keys)[:10])

    order = " > ".join(corners)
    outputs = sorted(key for key in keys if key[2] in ("rising_edge", "falling_edge"))
    unordered = [key for key in outputs if not ordered(key)]
    report.judge(outputs and not unordered, f"{mode}: clock-to-output of {len(outputs)} output arcs, {order} on every arc"
                 + listed(unordered))

    clocks = sorted({key[1] for key in keys if key[2] == "setup_rising"})
    for clock in clocks:
        setups = [key for key in keys if key[2] == "setup_rising" and key[1] == clock]
        worst = [max(model.arcs[key] for key in setups) for model in models]
        report.judge(all(slower > faster for slower, faster in zip(worst, worst[1:])),
                     f"{mode}: largest setup at the {clock} inputs, {len(setups)} arcs: "
                     + ", ".join(f"{value:.4f}" for value in worst) + f" ns, {order}")
        for corner, value in zip(corners, worst):
            print(f"FIGURE {mode}_{corner}_{clock}_setup_ns {value:.4f}")
    setups = [key for key in keys if key[2] == "setup_rising"]
    alike = [key for key in setups
             if any(abs(first.arcs[key] - second.arcs[key]) < 1e-6 for first, second in zip(models, models[1:]))]
    report.judge(setups and not alike, f"{mode}: setup of {len(setups)} input arcs differs between every two neighbouring corners"
                 + listed(alike))
    signed = sum(ordered(key) for key in setups)
    print(f"{mode}: setup ordered {order} on {signed} of {len(setups)} input arcs; the rest are negative, where the clock tree outgrows the input path")

    trees = sorted(key for key in keys if key[2] in ("max_clock_tree_path", "min_clock_tree_path"))
    unordered = [key for key in trees if not ordered(key)]
    report.judge(trees and not unordered, f"{mode}: clock insertion of {len(trees)} clock arcs, {order}" + listed(unordered))

    for corner, model in zip(corners, models):
        for clock in sorted({key[1] for key in outputs}):
            latest = max(model.arcs[key] for key in outputs if key[1] == clock)
            print(f"FIGURE {mode}_{corner}_{clock}_clock_to_output_ns {latest:.4f}")
        for clock in sorted({key[1] for key in keys if key[2] == "hold_rising"}):
            longest = max(model.arcs[key] for key in keys if key[2] == "hold_rising" and key[1] == clock)
            print(f"FIGURE {mode}_{corner}_{clock}_hold_ns {longest:.4f}")
        for key in trees + sorted(key for key in keys if key[2] == "minimum_period"):
            print(f"FIGURE {mode}_{corner}_{key[0]}_{key[2]}_ns {model.arcs[key]:.4f}")
    return models


def read_flat(path):
    """Port timing of the flat layout: pin, clock, class, transition and time in ns on each line."""
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise Unreadable(f"{path}: {error}")
    timing = {}
    for number, line in enumerate(lines, 1):
        words = line.split("\t")
        if len(words) != 5 or words[2] not in FLAT_CLASSES or words[3] not in ("rise", "fall"):
            raise Unreadable(f"{path}:{number}: cannot read {line!r}")
        timing[tuple(words[:4])] = float(words[4])
    if not timing:
        raise Unreadable(f"{path}: no arcs")
    return timing


# A model is pessimistic when its setup, hold and latest clock-to-output are no less than the flat figures and its
# earliest clock-to-output is no more.
FLAT_CLASSES = {"setup": 1, "hold": 1, "clock_to_output_max": 1, "clock_to_output_min": -1}


def read_derates(path):
    """The early and late cell delay derates of a mode's constraints."""
    try:
        text = open(path).read()
    except OSError as error:
        raise Unreadable(f"{path}: {error}")
    derates = {}
    for line in text.splitlines():
        words = line.split()
        if words[:1] == ["set_timing_derate"] and "-cell_delay" in words:
            for side in ("-early", "-late"):
                if side in words:
                    derates[side[1:]] = float(words[-1])
    if set(derates) != {"early", "late"}:
        raise Unreadable(f"{path}: no early and late cell delay derates")
    return derates


def compare_flat(report, mode, corner, model, flat, tolerance_ns, derates):
    # The chip's timer derates the model's delay arcs as it does any cell's, while its setup and hold arcs already
    # hold the derated paths inside the block.
    timing = dict(model.timing)
    for key in timing:
        if key[2] == "clock_to_output_max":
            timing[key] *= derates["late"]
        elif key[2] == "clock_to_output_min":
            timing[key] *= derates["early"]
    missing = sorted(set(flat) - set(timing))
    unjudged = sorted(set(timing) - set(flat))
    pessimism = {key: FLAT_CLASSES[key[2]] * (timing[key] - flat[key]) for key in set(flat) & set(timing)}
    optimistic = sorted(key for key, value in pessimism.items() if value < 0)
    loose = sorted(key for key, value in pessimism.items() if value > tolerance_ns)

    def arc(key):
        pin, clock, name, transition = key
        return f"{name.replace('_', ' ')} {pin} {transition} from {clock}"

    ranges = []
    for name in FLAT_CLASSES:
        values = [value for key, value in pessimism.items() if key[2] == name]
        if values:
            ranges.append(f"{name.replace('_', ' ')} {len(values)} arcs {min(values):+.4f} to {max(values):+.4f}")
            print(f"FIGURE flat_{mode}_{corner}_{name}_pessimism_ns {min(values):.4f} {max(values):.4f}")
    details = [f"optimistic by {-pessimism[key]:.4f} ns: {arc(key)}, model {timing[key]:.4f}, flat {flat[key]:.4f}" for key in optimistic]
    details += [f"pessimistic by {pessimism[key]:.4f} ns: {arc(key)}, model {timing[key]:.4f}, flat {flat[key]:.4f}" for key in loose]
    details += [f"not in the model: {arc(key)}, flat {flat[key]:.4f}" for key in missing]
    details += [f"no flat path: {arc(key)}, model {timing[key]:.4f}" for key in unjudged]
    report.judge(not details, f"{mode} {corner}: model against flat timing, pessimistic by 0 to {tolerance_ns:g} ns on every arc; "
                 + "; ".join(ranges) + " ns" + "".join(f"\n     {text}" for text in details))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", default="sova")
    parser.add_argument("--rtl", nargs="+", required=True, help="RTL files in compile order")
    parser.add_argument("--cell-liberty", nargs="*", default=[], help="Liberty of the kit cells that the RTL's wrappers instantiate")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--supply-layer", required=True)
    parser.add_argument("--corners", nargs="+", required=True, help="sign-off corners from the slowest to the fastest")
    parser.add_argument("--models", nargs="+", action="append", required=True, metavar="MODE LIB",
                        help="a mode and its models, one for each corner in the order of --corners")
    parser.add_argument("--flat", nargs=3, action="append", default=[], metavar=("MODE", "CORNER", "TIMING"),
                        help="flat port timing of the layout at one mode and corner, to hold its model against; one for each")
    parser.add_argument("--constraints", nargs=2, action="append", default=[], metavar=("MODE", "SDC"),
                        help="constraints from which a mode's models were written")
    parser.add_argument("--tolerance-ns", type=float, default=0.0, help="pessimism that a model may have over flat timing")
    parser.add_argument("--slew-ns", type=float, required=True)
    parser.add_argument("--load-ff", type=float, required=True)
    arguments = parser.parse_args()

    report = Report()
    try:
        bits, widths = rtl_ports(arguments.top, arguments.rtl, arguments.cell_liberty)
        print(f"RTL: {len(widths)} ports, {len(bits)} bits")
        print(f"models at {arguments.slew_ns:g} ns of input and clock slew and {arguments.load_ff:g} fF of load")

        flats = {(mode, corner): path for mode, corner, path in arguments.flat}
        constraints = dict(arguments.constraints)
        for mode, *paths in arguments.models:
            if len(paths) != len(arguments.corners):
                raise Unreadable(f"{mode}: {len(paths)} models for {len(arguments.corners)} corners")
            models = check_models(report, mode, paths, arguments.corners, arguments.slew_ns, arguments.load_ff)
            first = models[0]
            for corner, model in zip(arguments.corners, models):
                if (mode, corner) not in flats:
                    report.judge(False, f"{mode} {corner}: no flat timing to hold the model against")
                    continue
                if mode not in constraints:
                    raise Unreadable(f"no constraints of {mode}, whose derates the chip applies to the model")
                compare_flat(report, mode, corner, model, read_flat(flats[mode, corner]), arguments.tolerance_ns,
                             read_derates(constraints[mode]))
            compare_ports(report, f"{mode} model pins", first.pins, bits)
            buses = {bus.name(): int(first.types[bus.attributes["bus_type"]].attributes["bit_width"]) for bus in first.cell.find("bus")}
            wrong = [f"{name} {buses.get(name, 1) if name in buses or name in first.pins else 0} for {width}"
                     for name, (direction, width) in widths.items() if width > 1 and buses.get(name) != width]
            report.judge(not wrong, f"{mode} model buses: {len(buses)} with the RTL's widths" + "".join(f"\n     {text}" for text in wrong))

        size, pins = lef_macro(arguments.lef, arguments.top)
        signals = {name: pin["direction"] for name, pin in pins.items() if pin["use"] not in ("POWER", "GROUND")}
        compare_ports(report, "abstract pins", signals, bits)
        misplaced = []
        for name, pin in sorted(signals.items()):
            if name not in bits:
                continue
            base = name.split("[")[0]
            wanted = next((side for pattern, side in PIN_SIDES if fnmatch.fnmatchcase(base, pattern)), None)
            sides = {side_of(shape, size) for _, shape in pins[name]["shapes"]}
            if wanted is None:
                misplaced.append(f"{name} has no side in the ports document")
            elif sides != {wanted}:
                found = ", ".join(sorted(side or "inside" for side in sides)) or "no shape"
                misplaced.append(f"{name} on the {found} edge, stated {wanted}")
        report.judge(not misplaced, f"abstract pin sides: {len(signals)} pins on a {size[0]:g} x {size[1]:g} um outline"
                     + "".join(f"\n     {text}" for text in misplaced))
        supplies = {use: [name for name, pin in pins.items() if pin["use"] == use] for use in ("POWER", "GROUND")}
        for use, names in supplies.items():
            layers = {layer for name in names for layer, _ in pins[name]["shapes"]}
            shapes = sum(1 for name in names for layer, _ in pins[name]["shapes"] if layer == arguments.supply_layer)
            report.judge(len(names) == 1 and shapes > 0,
                         f"abstract {use.lower()} pin {', '.join(names) or 'missing'}: {shapes} shapes on {arguments.supply_layer},"
                         f" layers {', '.join(sorted(layers)) or 'none'}")

        compare_ports(report, "netlist ports", netlist_ports(arguments.netlist, arguments.top), bits)
    except (Unreadable, KeyError, ValueError, IndexError) as error:
        print(f"FAIL cannot read the views: {error}")
        return 1
    print(f"views: {report.misses} missed")
    return 1 if report.misses else 0


if __name__ == "__main__":
    sys.exit(main())
