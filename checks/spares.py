#!/usr/bin/env python3

import argparse
import bisect
import json
import os
import re
import sys
from collections import Counter, defaultdict

SPARE_PREFIX = "spare_"
TIE_FUNCTIONS = ("tielo", "tiehi")
TIE_MASTER = re.compile(r"(?i)(^|_)tie(lo|hi)")
TREE_MASTER = re.compile(r"(?i)(^|_)(ck|clk)?(buf|inv)")
SUPPLY_USES = {"POWER", "GROUND"}

# the spare list gives the layout tool's own orientation names
ORIENTS = {"R0": "N", "R90": "W", "R180": "S", "R270": "E", "MY": "FN", "MYR90": "FE", "MX": "FS", "MXR90": "FW"}
ORIENTS.update({name: name for name in ORIENTS.values()})
TURNED = {"W", "E", "FW", "FE"}

SHOWN = 10


class Unreadable(Exception):
    pass


def read_text(path):
    if not os.path.isfile(path):
        raise Unreadable(f"{path}: no such file")
    text = open(path).read()
    if not text.strip():
        raise Unreadable(f"{path}: empty")
    return text


def plural(count, word):
    return f"{count} {word}" if count == 1 else f"{count} {word}s"


# cell sizes and pin directions

def read_lefs(paths):
    masters = {}
    for path in paths:
        macro = None
        pin = None
        properties = False
        for number, line in enumerate(read_text(path).splitlines(), start=1):
            words = line.split("#", 1)[0].replace(";", " ; ").split()
            if not words:
                continue
            keyword = words[0].upper()
            if properties or keyword == "PROPERTYDEFINITIONS":
                properties = keyword != "END" or words[-1].upper() != "PROPERTYDEFINITIONS"
                continue
            if macro is None:
                if keyword == "MACRO" and len(words) >= 2:
                    macro = words[1]
                    masters[macro] = {"size": None, "pins": {}}
                continue
            if pin is not None:
                if keyword == "END" and len(words) >= 2 and words[1] == pin:
                    pin = None
                elif keyword == "DIRECTION" and len(words) >= 2:
                    masters[macro]["pins"][pin][0] = words[1].upper()
                elif keyword == "USE" and len(words) >= 2:
                    masters[macro]["pins"][pin][1] = words[1].upper()
                continue
            if keyword == "END" and len(words) >= 2 and words[1] == macro:
                macro = None
            elif keyword == "PIN" and len(words) >= 2:
                pin = words[1]
                masters[macro]["pins"][pin] = ["", "SIGNAL"]
            elif keyword == "SIZE":
                try:
                    if words[2].upper() != "BY":
                        raise ValueError
                    masters[macro]["size"] = (float(words[1]), float(words[3]))
                except (IndexError, ValueError):
                    raise Unreadable(f"{path}:{number}: unparsed size {line.strip()!r}")
        if macro is not None:
            raise Unreadable(f"{path}: macro {macro} has no end")
    if not masters:
        raise Unreadable("no macro in the LEF files")
    return masters


# layouts

def def_section(text, path, name):
    match = re.search(rf"^\s*{name}\s+\d+\s*;(.*?)^\s*END\s+{name}\b", text, re.M | re.S)
    if not match:
        raise Unreadable(f"{path}: no {name} section")
    return [statement.strip() for statement in match.group(1).split(";") if statement.strip()]


def read_def(path):
    text = read_text(path)
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    if not units:
        raise Unreadable(f"{path}: no UNITS DISTANCE MICRONS")
    layout = {"path": path, "units": int(units.group(1)), "components": {}, "ports": {}, "nets": {}, "pin_net": {}}

    for statement in def_section(text, path, "COMPONENTS"):
        words = statement.split()
        if len(words) < 3 or words[0] != "-":
            raise Unreadable(f"{path}: unparsed component {statement[:80]!r}")
        place = ("UNPLACED", None, None, None)
        for index in range(3, len(words)):
            if words[index - 1] != "+" or words[index] not in ("FIXED", "PLACED", "COVER"):
                continue
            try:
                if words[index + 1] != "(" or words[index + 4] != ")" or words[index + 5] not in ORIENTS:
                    raise ValueError
                place = (words[index], int(words[index + 2]), int(words[index + 3]), words[index + 5])
            except (IndexError, ValueError):
                raise Unreadable(f"{path}: unparsed placement of {words[1]}")
        layout["components"][words[1]] = (words[2],) + place

    for statement in def_section(text, path, "PINS"):
        words = statement.split()
        if len(words) < 2 or words[0] != "-":
            raise Unreadable(f"{path}: unparsed pin {statement[:80]!r}")
        direction = words[words.index("DIRECTION") + 1] if "DIRECTION" in words[:-1] else "INPUT"
        layout["ports"][words[1]] = direction

    for statement in def_section(text, path, "NETS"):
        if "SYNTHESIZED" in statement:
            statement = re.sub(r"\+\s*SYNTHESIZED\s*\)", ")", statement)
        words = statement.split("+", 1)[0].split()
        if len(words) < 2 or words[0] != "-" or (len(words) - 2) % 4:
            raise Unreadable(f"{path}: unparsed net {statement[:80]!r}")
        name = words[1]
        pins = []
        for index in range(2, len(words), 4):
            if words[index] != "(" or words[index + 3] != ")":
                raise Unreadable(f"{path}: unparsed pin of net {name}")
            pins.append((words[index + 1], words[index + 2]))
            layout["pin_net"][pins[-1]] = name
        layout["nets"][name] = pins
    return layout


# spare list and floorplan

def read_list(path):
    lines = read_text(path).splitlines()
    if not lines[0].startswith("#"):
        raise Unreadable(f"{path}: no header line")
    spares = {}
    for number, line in enumerate(lines[1:], start=2):
        if not line.strip():
            continue
        try:
            island, function, instance, master, x_um, y_um, orient = line.split()
            x_um = float(x_um)
            y_um = float(y_um)
        except ValueError:
            raise Unreadable(f"{path}:{number}: unparsed line {line!r}")
        if orient not in ORIENTS:
            raise Unreadable(f"{path}:{number}: unknown orientation {orient}")
        if instance in spares:
            raise Unreadable(f"{path}:{number}: {instance} listed twice")
        spares[instance] = {"island": island, "function": function, "master": master, "x": x_um, "y": y_um,
                            "orient": ORIENTS[orient]}
    if not spares:
        raise Unreadable(f"{path}: no spares")
    return spares


def read_changes(path, spares):
    # instance, pin and net of each connection that an engineering change makes, spares only
    used = defaultdict(dict)
    for number, line in enumerate(read_text(path).splitlines(), start=1):
        words = line.split("#", 1)[0].split()
        if not words:
            continue
        if len(words) != 3:
            raise Unreadable(f"{path}:{number}: unparsed line {line!r}")
        instance, pin, net = words
        if instance in spares:
            used[instance][pin] = net
    if not used:
        raise Unreadable(f"{path}: no spare is used")
    return used


def read_boxes(bands_path, floorplan_path, control_names):
    try:
        bands = {name: [float(value) for value in entry["box"]]
                 for name, entry in json.loads(read_text(bands_path))["bands"].items()}
        core = [float(value) for value in json.loads(read_text(floorplan_path))["core"]]
    except (KeyError, TypeError, ValueError, AttributeError) as error:
        raise Unreadable(f"{bands_path} or {floorplan_path}: unreadable box ({error})")
    for box in list(bands.values()) + [core]:
        if len(box) != 4 or box[2] <= box[0] or box[3] <= box[1]:
            raise Unreadable(f"box {box} is not a rectangle")
    missing = [name for name in control_names if name not in bands]
    if missing:
        raise Unreadable(f"{bands_path}: no band {' '.join(missing)}")
    return core, bands


# helpers

def is_tie(spare, master):
    return spare["function"] in TIE_FUNCTIONS or bool(TIE_MASTER.search(master))


def region_of(island):
    # islands are named spare_REGION_ROW_COLUMN
    return island[len(SPARE_PREFIX):].rsplit("_", 2)[0]


def flop_clock(spare, masters, clocks):
    """The clock port of a spare flop, by the region of its island, or None for a cell without a clock."""
    if clocks["pin"] not in masters.get(spare["master"], {"pins": {}})["pins"]:
        return None
    return clocks["by_region"].get(region_of(spare["island"]), clocks["default"])


def signal_pins(masters, master, *directions):
    return [pin for pin, (direction, use) in masters[master]["pins"].items()
            if use not in SUPPLY_USES and direction.startswith(directions)]


def centre(layout, masters, name):
    master, _, x, y, orient = layout["components"][name]
    width, height = masters[master]["size"]
    if orient in TURNED:
        width, height = height, width
    units = layout["units"]
    return x / units + width / 2, y / units + height / 2


def drivers(layout, masters, net):
    found = []
    for instance, pin in layout["nets"].get(net, []):
        if instance == "PIN":
            if layout["ports"].get(pin, "INPUT") == "INPUT":
                found.append((instance, pin))
            continue
        master = layout["components"].get(instance, ("",))[0]
        direction = masters.get(master, {"pins": {}})["pins"].get(pin, [""])[0]
        if direction.startswith(("OUTPUT", "INOUT")):
            found.append((instance, pin))
    return found


def show(instance, pin):
    if instance == "PIN":
        return f"port {pin}"
    plain = instance.replace("\\", "")
    return f"{plain} {pin}"


def print_details(lines):
    for line in lines[:SHOWN]:
        print(f"  {line}")
    if len(lines) > SHOWN:
        print(f"  and {len(lines) - SHOWN} more")


# part 1: content of the islands, and the list against the final DEF

def check_content(spares, final):
    functions = list(dict.fromkeys(spare["function"] for spare in spares.values()))
    islands = defaultdict(Counter)
    for spare in spares.values():
        islands[spare["island"]][spare["function"]] += 1

    name_width = max(len(name) for name in islands) + 2
    column = max(len(function) for function in functions + ["total"]) + 2

    def row(name, counts, total):
        return name.ljust(name_width) + "".join(f"{count:>{column}}" for count in counts) + f"{total:>{column}}"

    print(row("island", functions, "total"))
    for island in sorted(islands):
        counts = islands[island]
        print(row(island, [counts[function] for function in functions], sum(counts.values())))
    totals = Counter(spare["function"] for spare in spares.values())
    print(row("all", [totals[function] for function in functions], len(spares)))

    faults = []
    usual = {}
    for function in functions:
        usual[function] = Counter(islands[island][function] for island in islands).most_common(1)[0][0]
        for island in sorted(islands):
            count = islands[island][function]
            if count == 0:
                faults.append(f"{island} has no {function}, which other islands have")
            elif count != usual[function]:
                faults.append(f"{island} has {count} {function}, the other islands {usual[function]}")

    units = final["units"]
    for name, spare in sorted(spares.items()):
        if not name.startswith(spare["island"] + "_"):
            faults.append(f"{name} is not named after its island {spare['island']}")
        component = final["components"].get(name)
        if component is None:
            faults.append(f"{name} is listed but not in the final DEF")
            continue
        master, _, x, y, orient = component
        listed = (spare["master"], round(spare["x"] * units), round(spare["y"] * units), spare["orient"])
        if listed != (master, x, y, orient):
            where = "nowhere" if x is None else f"({x / units:.3f} {y / units:.3f}) {orient}"
            faults.append(f"{name} is listed as {spare['master']} at ({spare['x']:.3f} {spare['y']:.3f}) "
                          f"{spare['orient']}, the final DEF has {master} at {where}")
    for name in sorted(final["components"]):
        if name.startswith(SPARE_PREFIX) and name not in spares:
            faults.append(f"{name} is in the final DEF but not in the list")

    print(f"FIGURE spare_islands {len(islands)}")
    print(f"FIGURE spare_cells {len(spares)}")
    print_details(faults)
    if faults:
        print(f"FAIL content: {plural(len(faults), 'fault')} in the islands or between the list and the final DEF")
        return False
    mix = ", ".join(f"{usual[function]} {function}" for function in functions)
    print(f"PASS content: {len(islands)} islands each hold {mix}, and the list agrees with the final DEF on all "
          f"{len(spares)} spares")
    return True


# part 2: reach of each function over the core and the control bands

def farthest(points_x, points_y, sources, inside):
    # along each row, the nearest source from the left and from the right in one sweep each
    worst = (-1.0, None)
    count = len(points_x)
    for y in points_y:
        from_left = [float("inf")] * count
        from_right = [float("inf")] * count
        for source_x, source_y in sources:
            height = abs(y - source_y)
            right = bisect.bisect_left(points_x, source_x)
            if right < count:
                from_left[right] = min(from_left[right], height + points_x[right] - source_x)
            left = bisect.bisect_right(points_x, source_x) - 1
            if left >= 0:
                from_right[left] = min(from_right[left], height + source_x - points_x[left])
        for index in range(1, count):
            from_left[index] = min(from_left[index], from_left[index - 1] + points_x[index] - points_x[index - 1])
        for index in range(count - 2, -1, -1):
            from_right[index] = min(from_right[index], from_right[index + 1] + points_x[index + 1] - points_x[index])
        for index, x in enumerate(points_x):
            distance = min(from_left[index], from_right[index])
            if distance > worst[0] and inside(x, y):
                worst = (distance, (x, y))
    return worst


def axis(low, high, step, extra):
    values = {round(low + index * step, 6) for index in range(int((high - low) / step) + 1)}
    values.add(high)
    values.update(value for value in extra if low <= value <= high)
    return sorted(values)


def check_reach(spares, final, masters, core, bands, control_names, reach, control_reach, step, used, spent, clocks):
    # the band edges join the grid, so that every band corner is a point of it
    points_x = axis(core[0], core[2], step, [box[index] for box in bands.values() for index in (0, 2)])
    points_y = axis(core[1], core[3], step, [box[index] for box in bands.values() for index in (1, 3)])

    def inside(names):
        boxes = [bands[name] for name in names]
        return lambda x, y: any(box[0] <= x <= box[2] and box[1] <= y <= box[3] for box in boxes)

    # A flop of another clock serves only the bands of its own islands, and the flops of the default clock serve
    # the rest of the core
    other_bands = sorted(clocks["by_region"])
    in_other = inside(other_bands)
    by_function = defaultdict(list)
    areas = {}
    for name, spare in spares.items():
        component = final["components"].get(name)
        if component is None or component[2] is None or is_tie(spare, component[0]) or name in used:
            continue
        clock = flop_clock(spare, masters, clocks)
        label = spare["function"] if clock is None else f"{spare['function']} {clock}"
        by_function[label].append(centre(final, masters, name))
        if clock is None:
            areas[label] = (spare["function"], lambda x, y: True, control_names)
        elif clock == clocks["default"]:
            areas[label] = (spare["function"], lambda x, y: not in_other(x, y),
                            [band for band in control_names if band not in other_bands])
        else:
            areas[label] = (spare["function"], None,
                            [band for band, port in clocks["by_region"].items() if port == clock])

    print(f"reach on a grid of {len(points_x)} x {len(points_y)} points, as |dx| + |dy| to the centre of the "
          f"nearest spare")
    if other_bands:
        print(f"flops of {' '.join(sorted(set(clocks['by_region'].values())))} over the bands of their islands "
              f"({' '.join(other_bands)}) alone, flops of {clocks['default']} over the rest of the core and the other "
              f"bands")
    print(f"{'function':12}{'spares':>7}{'core um':>10}  {'at':20}{'control um':>12}  at")
    worst_core = 0.0
    worst_control = 0.0
    faults = []
    excused = []
    notes = []
    for label, sources in by_function.items():
        function, in_core, control = areas[label]
        found = excused if function in spent else faults
        control_distance, control_point = farthest(points_x, points_y, sources, inside(control))
        control_at = f"({control_point[0]:.2f} {control_point[1]:.2f})"
        worst_control = max(worst_control, control_distance)
        if in_core is None:
            print(f"{label:12}{len(sources):>7}{'-':>10}  {'':20}{control_distance:>12.2f}  {control_at}")
        else:
            core_distance, core_point = farthest(points_x, points_y, sources, in_core)
            core_at = f"({core_point[0]:.2f} {core_point[1]:.2f})"
            worst_core = max(worst_core, core_distance)
            print(f"{label:12}{len(sources):>7}{core_distance:>10.2f}  {core_at:20}{control_distance:>12.2f}  "
                  f"{control_at}")
            if core_distance > reach + 1e-6:
                found.append(f"{label} is {core_distance:.2f} um from {core_at}, over {reach:g} um")
        if control_distance > control_reach + 1e-6:
            found.append(f"{label} is {control_distance:.2f} um from {control_at} in the bands {' '.join(control)}, "
                         f"over {control_reach:g} um")
        if other_bands and label == f"{function} {clocks['default']}":
            distance, point = farthest(points_x, points_y, sources, in_other)
            notes.append(f"{label} is up to {distance:.2f} um from points of the bands {' '.join(other_bands)}, at "
                         f"({point[0]:.2f} {point[1]:.2f}), where the flops of their own clock serve")
    for note in notes:
        print(note)
    if not by_function:
        faults.append("no placed spare other than ties")

    print(f"FIGURE spare_reach_core_um {worst_core:.2f}")
    print(f"FIGURE spare_reach_control_um {worst_control:.2f}")
    print_details(faults + excused)
    bands_named = " ".join(control_names)
    if excused:
        # a change may spend the reach of the functions that it names, and no other
        print(f"NOTE reach: after the change, {plural(len(excused), 'figure')} of {', '.join(sorted(spent))}, which the "
              f"change spends, over the reach")
    if faults:
        print(f"FAIL reach: {plural(len(faults), 'figure')} over the reach of {reach:g} um over the core or "
              f"{control_reach:g} um over the bands {bands_named}")
        return False
    if excused:
        print(f"PASS reach: every function but {', '.join(sorted(spent))} within {reach:g} um over the core and "
              f"{control_reach:g} um over the bands {bands_named}")
        return True
    print(f"PASS reach: every function within {worst_core:.2f} um over the core (reach {reach:g} um) and "
          f"{worst_control:.2f} um over the bands {bands_named} (reach {control_reach:g} um)")
    return True


# part 3: inputs on the island's ties, clocks on the tree, outputs open

def clock_trace(final, masters, net, clock_port, root_allowed):
    # None for a net of the clock port's tree, else the reason why not
    seen = set()
    while net not in seen:
        seen.add(net)
        found = drivers(final, masters, net)
        if len(found) != 1:
            return f"on net {net} with {len(found)} drivers"
        instance, pin = found[0]
        if instance == "PIN":
            if pin != clock_port:
                return f"traces to port {pin}"
            if len(seen) == 1 and not root_allowed:
                return f"on the root net {net}, outside the tree"
            return None
        master = final["components"][instance][0]
        if TIE_MASTER.search(master):
            return f"on tie net {net}"
        inputs = signal_pins(masters, master, "INPUT")
        if not TREE_MASTER.search(master) or len(inputs) != 1:
            return f"traces to {show(instance, pin)} ({master}), not a buffer or inverter"
        net = final["pin_net"].get((instance, inputs[0]))
        if net is None:
            return f"traces to {show(instance, inputs[0])}, which is unconnected"
    return f"loops at net {net}"


def check_tie_off(spares, final, masters, clocks, tie_fanout, root_allowed, used):
    clock_pin = clocks["pin"]
    off_tie = []
    off_tree = []
    loaded = []
    tie_faults = []
    off_change = []
    input_count = 0
    clock_count = Counter()
    tie_count = 0
    change_count = 0
    for name, spare in sorted(spares.items()):
        if name not in final["components"]:
            continue
        master = final["components"][name][0]

        if is_tie(spare, master):
            tie_count += 1
            for pin in signal_pins(masters, master, "OUTPUT"):
                net = final["pin_net"].get((name, pin))
                loads = [other for other in final["nets"].get(net, []) if other != (name, pin)]
                if len(loads) > tie_fanout:
                    tie_faults.append(f"{name} drives {len(loads)} pins on {net}, over {tie_fanout}")
                foreign = [show(*other) for other in loads if spares.get(other[0], {}).get("island") != spare["island"]]
                if foreign:
                    tie_faults.append(f"{name} drives {', '.join(foreign[:3])}, outside its island")
            continue

        for pin in signal_pins(masters, master, "INPUT", "OUTPUT", "INOUT"):
            if pin not in used.get(name, {}):
                continue
            net = final["pin_net"].get((name, pin))
            change_count += 1
            if net != used[name][pin]:
                off_change.append(f"{name} {pin} on {net}, the change connects it to {used[name][pin]}")

        for pin in signal_pins(masters, master, "INPUT"):
            if pin in used.get(name, {}):
                continue
            net = final["pin_net"].get((name, pin))
            if pin == clock_pin:
                clock_port = flop_clock(spare, masters, clocks)
                clock_count[clock_port] += 1
                reason = "unconnected" if net is None else clock_trace(final, masters, net, clock_port, root_allowed)
                if reason:
                    off_tree.append(f"{name} {pin} {reason}, not on the {clock_port} tree")
                continue
            input_count += 1
            if net is None:
                off_tie.append(f"{name} {pin} unconnected")
                continue
            found = drivers(final, masters, net)
            if len(found) != 1:
                off_tie.append(f"{name} {pin} on {net}, which has {len(found)} drivers")
                continue
            instance = found[0][0]
            driver_master = final["components"].get(instance, ("a port",))[0]
            if instance == "PIN" or not TIE_MASTER.search(driver_master):
                off_tie.append(f"{name} {pin} on {net}, driven by {show(*found[0])} ({driver_master}), not a tie")
            elif not instance.startswith(spare["island"] + "_") or \
                    spares.get(instance, {}).get("island") != spare["island"]:
                off_tie.append(f"{name} {pin} on {net}, tied by {instance}, not a spare tie of {spare['island']}")

        for pin in signal_pins(masters, master, "OUTPUT", "INOUT"):
            if pin in used.get(name, {}):
                continue
            net = final["pin_net"].get((name, pin))
            if net is not None and len(final["nets"][net]) > 1:
                others = [show(*other) for other in final["nets"][net] if other != (name, pin)]
                loaded.append(f"{name} {pin} on {net} with {plural(len(others), 'other pin')} "
                              f"({', '.join(others[:3])})")

    print(f"FIGURE spare_inputs_off_tie {len(off_tie)}")
    print(f"FIGURE spare_clocks_off_tree {len(off_tree)}")
    print(f"FIGURE spare_outputs_loaded {len(loaded)}")
    if used:
        print(f"FIGURE spare_pins_changed {change_count}")
    print_details(off_tie + off_tree + loaded + tie_faults + off_change)
    listed = sum(len(pins) for pins in used.values())
    trees = " and ".join(f"{count} on the {port} tree" for port, count in sorted(clock_count.items()))
    if off_tie or off_tree or loaded or tie_faults or off_change or change_count != listed:
        print(f"FAIL tie-off: {len(off_tie)} of {input_count} inputs off their island's ties, {len(off_tree)} of "
              f"{sum(clock_count.values())} clock pins off their clock's tree, {plural(len(loaded), 'output')} loaded, "
              f"{plural(len(tie_faults), 'tie fault')}, {len(off_change)} of {listed} changed pins off their nets"
              f"{'' if change_count == listed else f', {listed - change_count} changed pins not found'}")
        return False
    changed = f", {change_count} pins of {len(used)} used spares on the nets of the change" if used else ""
    print(f"PASS tie-off: {input_count} inputs on {tie_count} ties of their islands, at most {tie_fanout} pins a tie, "
          f"clock pins {trees}, every output open{changed}")
    return True


# part 4: the spares of the placed DEF in the final DEF

def check_placement(spares, placed, final):
    def spare_names(layout):
        return {name for name in layout["components"] if name in spares or name.startswith(SPARE_PREFIX)}

    def where(layout, x, y):
        return "nowhere" if x is None else f"({x / layout['units']:.3f} {y / layout['units']:.3f})"

    before = spare_names(placed)
    after = spare_names(final)
    faults = Counter()
    details = []
    for name in sorted(before):
        master, status, x, y, orient = placed["components"][name]
        if name not in after:
            faults["missing"] += 1
            details.append(f"{name} is missing from the final DEF")
            continue
        final_master, final_status, final_x, final_y, final_orient = final["components"][name]
        if final_master != master:
            faults["resized"] += 1
            details.append(f"{name} resized from {master} to {final_master}")
        if x is None or final_x is None or \
                (x * final["units"], y * final["units"]) != (final_x * placed["units"], final_y * placed["units"]):
            faults["moved"] += 1
            details.append(f"{name} moved from {where(placed, x, y)} to {where(final, final_x, final_y)}")
        if final_orient != orient:
            faults["re-oriented"] += 1
            details.append(f"{name} re-oriented from {orient} to {final_orient}")
        if status != "FIXED" or final_status != "FIXED":
            faults["not fixed"] += 1
            details.append(f"{name} is {status} in the placed DEF and {final_status} in the final one")
    for name in sorted(after - before):
        faults["added"] += 1
        details.append(f"{name} is in the final DEF but not in the placed one")

    print(f"FIGURE spare_placement_faults {sum(faults.values())}")
    print_details(details)
    if not before:
        print(f"FAIL placement: no spare in the placed DEF {placed['path']}")
        return False
    if faults:
        kinds = ("moved", "resized", "re-oriented", "not fixed", "missing", "added")
        print(f"FAIL placement: {', '.join(f'{faults[kind]} {kind}' for kind in kinds)}, of {len(before)} spares "
              f"of the placed DEF")
        return False
    print(f"PASS placement: all {len(before)} spares of the placed DEF stand fixed in the final DEF with the same "
          f"cell, place and orientation")
    return True


# part 5: a register of the band's clock in each island of a band whose flops take another clock

def clock_tree(final, masters, port):
    """Each net of the port's buffer tree, from the root net, with its driver."""
    root = final["pin_net"].get(("PIN", port))
    if root is None:
        return {}
    tree = {root: ("PIN", port)}
    pending = [root]
    while pending:
        net = pending.pop()
        for instance, pin in final["nets"][net]:
            master = final["components"].get(instance, ("",))[0]
            if instance == "PIN" or master not in masters or TIE_MASTER.search(master) or \
                    not TREE_MASTER.search(master):
                continue
            if signal_pins(masters, master, "INPUT") != [pin]:
                continue
            for output in signal_pins(masters, master, "OUTPUT"):
                following = final["pin_net"].get((instance, output))
                if following is not None and following not in tree:
                    tree[following] = (instance, output)
                    pending.append(following)
    return tree


def distance(first, second):
    return abs(first[0] - second[0]) + abs(first[1] - second[1])


def check_registers(spares, final, masters, clocks, leaf_fanout, leaf_reach, root_allowed, used):
    clock_pin = clocks["pin"]
    room_rule = f"holds fewer than {leaf_fanout} sinks" if leaf_fanout else \
        "may hold any number of sinks, as no fanout limit is set"
    faults = []
    island_count = 0
    by_flop = 0
    for port in sorted(set(clocks["by_region"].values())):
        regions = sorted(region for region, clock in clocks["by_region"].items() if clock == port)
        tree = clock_tree(final, masters, port)
        if not tree:
            faults.append(f"no net on port {port}")
            continue

        # a leaf is a net of the tree driven by a buffer that drives no other buffer of the tree
        buffers = {driver[0] for driver in tree.values()}
        leaves = {}
        sinks = 0
        for net, driver in tree.items():
            loads = [pin for pin in final["nets"][net] if pin != driver]
            sinks += sum(1 for instance, _ in loads if instance not in buffers)
            if driver[0] != "PIN" and loads and not any(instance in buffers for instance, _ in loads):
                leaves[net] = (len(loads), centre(final, masters, driver[0]))
        fanouts = sorted((fanout for fanout, _ in leaves.values()), reverse=True)
        print(f"{port} tree: {sinks} sinks, {len(leaves)} {'leaf' if len(leaves) == 1 else 'leaves'}"
              + (f" of {' '.join(str(fanout) for fanout in fanouts)} sinks" if fanouts else ""))
        print(f"FIGURE {port}_tree_sinks {sinks}")
        print(f"FIGURE {port}_leaves {len(leaves)}")
        if leaf_fanout:
            room = sum(max(0, leaf_fanout - fanout) for fanout in fanouts)
            print(f"FIGURE {port}_leaf_room {room}")
        with_room = [(net, fanout, point) for net, (fanout, point) in leaves.items()
                     if not leaf_fanout or fanout < leaf_fanout]

        print(f"registers of {port} in the {' '.join(regions)} islands: a spare flop of {port}, or else a {port} leaf "
              f"whose buffer stands within {leaf_reach:g} um of the island's flop (centres, |dx| + |dy|) and that "
              f"{room_rule}")
        print(f"{'island':20}{port + ' flop':12}{'its leaf':24}{'sinks':>6}{'um':>8}  {'nearest leaf with room':24}"
              f"{'sinks':>6}{'um':>8}")
        flop_count = 0
        islands = sorted({spare["island"] for spare in spares.values() if region_of(spare["island"]) in regions})
        if not islands:
            faults.append(f"no island in {' '.join(regions)}")
        for island in islands:
            island_count += 1
            members = [name for name, spare in sorted(spares.items()) if spare["island"] == island
                       and name in final["components"] and final["components"][name][2] is not None]
            flops = [name for name in members if clock_pin in masters[final["components"][name][0]]["pins"]]
            if flops:
                point = centre(final, masters, flops[0])
            elif members:
                points = [centre(final, masters, name) for name in members]
                point = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))
            else:
                faults.append(f"{island} has no placed cell")
                continue

            own = []
            for flop in flops:
                if flop in used:
                    continue
                net = final["pin_net"].get((flop, clock_pin))
                if net not in tree or clock_trace(final, masters, net, port, root_allowed):
                    continue
                driver = tree[net][0]
                fanout = len(final["nets"][net]) - 1
                reach = None if driver == "PIN" else \
                    distance(centre(final, masters, driver), centre(final, masters, flop))
                own.append((flop, net, fanout, reach))
            nearest = min(((distance(leaf_point, point), net, fanout) for net, fanout, leaf_point in with_room),
                          default=None)

            if own:
                flop, net, fanout, reach = own[0]
                flop_count += 1
                own_text = (f"{flop[len(island) + 1:]:12}{net:24}{fanout:>6}"
                            + (f"{'root':>8}" if reach is None else f"{reach:>8.1f}"))
            else:
                own_text = f"{'-':12}{'-':24}{'-':>6}{'-':>8}"
            near_text = "-" if nearest is None else f"{nearest[1]:24}{nearest[2]:>6}{nearest[0]:>8.1f}"
            print(f"{island:20}{own_text}  {near_text}")
            if not own and (nearest is None or nearest[0] > leaf_reach + 1e-6):
                beyond = "no leaf with room" if nearest is None else \
                    f"its nearest leaf with room, {nearest[1]}, {nearest[0]:.1f} um away"
                faults.append(f"{island} has no spare flop of {port}, and {beyond}")
        print(f"FIGURE spare_{port}_flops {flop_count}")
        by_flop += flop_count

    print(f"FIGURE spare_islands_without_register {len(faults)}")
    print_details(faults)
    if faults:
        print(f"FAIL registers: {len(faults)} of {island_count} islands without a spare flop of their band's clock "
              f"or a leaf of it with room within {leaf_reach:g} um")
        return False
    print(f"PASS registers: each of {island_count} islands takes a register of its band's clock, {by_flop} from a "
          f"spare flop of that clock and {island_count - by_flop} from a leaf of it with room within {leaf_reach:g} um")
    return True


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--final", required=True, help="DEF of the final layout")
    parser.add_argument("--placed", required=True, help="DEF after spare insertion and legalization")
    parser.add_argument("--list", required=True, help="the flow's spare list")
    parser.add_argument("--bands", required=True)
    parser.add_argument("--floorplan", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--reach-um", type=float, required=True)
    parser.add_argument("--control-bands", nargs="+", required=True)
    parser.add_argument("--control-fraction", type=float, required=True, help="of the reach, in the control bands")
    parser.add_argument("--step-um", type=float, required=True, help="pitch of the grid of the reach")
    parser.add_argument("--tie-fanout", type=int, required=True)
    parser.add_argument("--clock-port", default="clk", help="clock of the spare flops but for those of --flop-clocks")
    parser.add_argument("--clock-pin", default="CLK")
    parser.add_argument("--flop-clocks", nargs="+", required=True, metavar="REGION:PORT",
                        help="clock of the spare flops of the islands of a region, which is also a control band")
    parser.add_argument("--leaf-fanout", type=int, default=0, help="fanout limit of a clock leaf, 0 for none")
    parser.add_argument("--leaf-reach-um", type=float, required=True,
                        help="from the island's flop to the buffer of a leaf with room")
    parser.add_argument("--before-tree", action="store_true", help="the layout has no clock tree yet, so a clock may sit on the root net")
    parser.add_argument("--changes", help="change list of an engineering change, whose spare pins are held to its nets")
    parser.add_argument("--spent", nargs="*", default=[], help="functions whose reach the change may spend")
    arguments = parser.parse_args()

    try:
        if min(arguments.step_um, arguments.reach_um, arguments.control_fraction, arguments.tie_fanout,
               arguments.leaf_reach_um) <= 0 or arguments.leaf_fanout < 0:
            raise Unreadable("the step, reaches, control fraction and tie fanout must be positive")
        clocks = {"pin": arguments.clock_pin, "default": arguments.clock_port, "by_region": {}}
        for word in arguments.flop_clocks:
            region, _, port = word.partition(":")
            if not port or region not in arguments.control_bands:
                raise Unreadable(f"--flop-clocks {word}: not REGION:PORT with a control band as the region")
            clocks["by_region"][region] = port
        masters = read_lefs(arguments.lef)
        spares = read_list(arguments.list)
        core, bands = read_boxes(arguments.bands, arguments.floorplan, arguments.control_bands)
        used = read_changes(arguments.changes, spares) if arguments.changes else {}
        if arguments.spent and not used:
            raise Unreadable("--spent applies only with --changes")
        final = read_def(arguments.final)
        placed = read_def(arguments.placed)
        for layout in (final, placed):
            for name, component in layout["components"].items():
                if name not in spares and not name.startswith(SPARE_PREFIX):
                    continue
                if component[0] not in masters or masters[component[0]]["size"] is None:
                    raise Unreadable(f"{layout['path']}: {name} is a {component[0]}, which no LEF gives with its size")
    except Unreadable as error:
        print(f"FAIL spares: cannot run: {error}")
        return 1

    print(f"final {arguments.final}, placed {arguments.placed}, list {arguments.list}")
    results = {
        "content": check_content(spares, final),
        "reach": check_reach(spares, final, masters, core, bands, arguments.control_bands, arguments.reach_um,
                             arguments.reach_um * arguments.control_fraction, arguments.step_um, used,
                             set(arguments.spent), clocks),
        "tie-off": check_tie_off(spares, final, masters, clocks, arguments.tie_fanout, arguments.before_tree, used),
        "placement": check_placement(spares, placed, final),
        "registers": check_registers(spares, final, masters, clocks, arguments.leaf_fanout, arguments.leaf_reach_um,
                                     arguments.before_tree, used),
    }
    failed = [part for part, good in results.items() if not good]
    if failed:
        print(f"FAIL spares: {', '.join(failed)}")
        return 1
    print(f"PASS spares: all {len(results)} parts")
    return 0


if __name__ == "__main__":
    sys.exit(main())
