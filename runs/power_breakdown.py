#!/usr/bin/env python3
"""Full-load power, instances and cell area of a final layout by unit and by class, from sign-off's
power of every instance."""

import argparse
import collections
import json
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow"))
import cell_breakdown
import netlist

HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
PHYSICAL = {"taps", "fill", "decap"}
LAYOUT_BUFFERS = {"repair buffers and inverters", "hold buffers", "port buffers", "tie cells"}
SYNTHESIS_CLASSES = {"logic from synthesis", "buffers from synthesis", "inverters from synthesis"}
TREE_UNIT = re.compile(r"^clk(?:buf|load|inv)_\w*?_(u_[a-z_]+?)_(?:_\d+_|slice_\d+__u_column__\d+_)$")
LOCAL_FANOUT = 12
ROUNDING_MW = 0.0005
ROUNDING_UM2 = 0.005


def fail(message):
    print(f"error: {message}", file=sys.stderr)
    sys.exit(1)


def read_power(path):
    """Power in watts of every instance, as (cell, internal, switching, leakage, total)."""
    power = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if number == 1:
                if fields != HEADER:
                    fail(f"{path}:1: header {fields} is not {HEADER}")
                continue
            if len(fields) != len(HEADER):
                fail(f"{path}:{number}: {len(fields)} fields, {len(HEADER)} expected: {line.strip()}")
            try:
                values = [float(value) for value in fields[2:]]
            except ValueError:
                fail(f"{path}:{number}: a power figure is not a number: {line.strip()}")
            if min(values) < 0 or abs(sum(values[:3]) - values[3]) > 1e-12 + 1e-6 * values[3]:
                fail(f"{path}:{number}: the figures are negative or do not add up: {line.strip()}")
            if fields[0] in power:
                fail(f"{path}:{number}: instance {fields[0]} stands twice")
            power[fields[0]] = (fields[1], *values)
    return power


def read_connections(path):
    """Cell and pin-to-net map of every instance of a flat netlist."""
    cells = {}
    pins = {}
    statement = None
    with open(path) as handle:
        for line in handle:
            if statement is None:
                match = cell_breakdown.VERILOG_INSTANCE.match(line)
                if not match or match.group(1) in cell_breakdown.VERILOG_KEYWORDS:
                    continue
                name = match.group(2).lstrip("\\")
                cells[name] = match.group(1)
                statement = line
            else:
                statement += line
            if ";" in line:
                pins[name] = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", statement)}
                statement = None
    return cells, pins


def liberty_outputs(paths):
    """Output pins of every cell."""
    outputs = collections.defaultdict(set)
    for path in paths:
        cell = pin = None
        with cell_breakdown.open_text(path) as handle:
            for line in handle:
                match = cell_breakdown.GROUP.match(line)
                if match and match.group(1) == "cell":
                    cell = match.group(2)
                elif match and match.group(1) == "pin" and cell:
                    pin = match.group(2)
                else:
                    match = cell_breakdown.ATTRIBUTE.match(line)
                    if match and match.group(1) == "direction" and pin and match.group(2).strip() == "output":
                        outputs[cell].add(pin)
    return outputs


def classify(name, cell, kinds, patterns):
    leaf = name.rsplit(".", 1)[-1]
    kind = kinds.get(cell)
    fits = [label for label, cell_kinds, pattern in patterns
            if kind in cell_kinds and (pattern is None or pattern.fullmatch(leaf))]
    if len(fits) != 1:
        fail(f"{name} ({cell}, {kind or 'unknown cell'}) fits {len(fits)} classes{': ' if fits else ''}{', '.join(fits)}")
    return fits[0]


def unit_of(name, kind):
    if kind == "spare cells":
        return kind
    if "." in name:
        return name.split(".", 1)[0]
    if kind in SYNTHESIS_CLASSES:
        return "top level from synthesis"
    return "added in layout"


def class_row(kind, unit):
    if kind == "flip-flops":
        return "registers"
    if kind in ("clock gates", "clock tree buffers and inverters", "spare cells") or kind in LAYOUT_BUFFERS:
        return kind
    if kind == "logic added in layout":
        return "logic rebuilt or added in layout"
    if unit == "top level from synthesis":
        return "logic at the top level from synthesis"
    return f"logic of {unit}"


def nets_of(pins, outputs, cells):
    """Driver and loads of every net."""
    drivers = {}
    loads = collections.defaultdict(list)
    for name, connections in pins.items():
        for pin, net in connections.items():
            if not net or net.startswith(("1'b", "{")):
                continue
            if pin in outputs[cells[name]]:
                drivers[net] = (name, pin)
            else:
                loads[net].append((name, pin))
    return drivers, loads


def joined_units(units, kinds, cells, pins, drivers, loads):
    """Unit of each cell, with cells outside the units given the unit of most of their neighbours on
    local nets, and clock-tree cells the unit whose gated clock they carry."""
    joined = dict(units)
    members = collections.defaultdict(set)
    for net, driver in drivers.items():
        group = [driver[0]] + [load for load, _ in loads.get(net, [])]
        if len(group) <= LOCAL_FANOUT:
            for name in group:
                members[name].update(group)
    loose = []
    for name, unit in units.items():
        if unit not in ("added in layout", "top level from synthesis"):
            continue
        if kinds[name] == "clock tree buffers and inverters":
            match = TREE_UNIT.match(name)
            joined[name] = match.group(1) if match else "clock tree above the gates"
        else:
            joined[name] = None
            loose.append(name)
    for _ in range(8):
        changed = False
        for name in loose:
            if joined[name] is not None:
                continue
            votes = collections.Counter(joined[other] for other in sorted(members[name])
                                        if other != name and joined.get(other) and joined[other].startswith("u_"))
            if votes:
                joined[name] = votes.most_common(1)[0][0]
                changed = True
        if not changed:
            break
    for name in loose:
        if joined[name] is None:
            joined[name] = units[name]
    return joined


def polarity_inverters(kinds, cell_kinds, cells, pins, outputs, drivers, loads, power, scan_in):
    """Inverters whose input is a register output, and those whose register output reaches nothing else
    but other inverters and scan inputs, which only restore its polarity."""
    found = collections.Counter()
    watts = collections.Counter()
    for name, kind in kinds.items():
        if cell_kinds.get(cells[name]) != "inverter":
            continue
        inputs = [net for pin, net in pins[name].items() if pin not in outputs[cells[name]]]
        driver = drivers.get(inputs[0]) if inputs else None
        if not driver or kinds.get(driver[0]) != "flip-flops":
            continue
        origin = "synthesis" if kind in SYNTHESIS_CLASSES else "layout"
        only = all(cell_kinds.get(cells[load]) == "inverter" or pin == scan_in for load, pin in loads[inputs[0]])
        for scope in ("all", "only") if only else ("all",):
            found[scope, origin] += 1
            watts[scope, origin] += power[name][4]
    return found, watts


def table(title, header, rows, rst):
    if rst:
        lines = [f".. list-table:: {title}", "   :header-rows: 1", ""]
        for row in [header] + rows:
            lines.append(f"   * - {row[0]}")
            lines += [f"     - {value}" for value in row[1:]]
        return "\n".join(lines) + "\n"
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    lines = [title]
    for row in [header] + rows:
        lines.append("  ".join(f"{str(value):<{widths[0]}}" if i == 0 else f"{str(value):>{widths[i]}}" for i, value in enumerate(row)))
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--power", required=True, help="sign-off's power/instances.tsv")
    parser.add_argument("--netlist", required=True, help="final netlist of the same layout")
    parser.add_argument("--report", required=True, help="sign-off's report.json, whose power and cell area the totals must equal")
    parser.add_argument("--lef", nargs="+", required=True, help="technology and cell LEF")
    parser.add_argument("--liberty", nargs="+", required=True, help="Liberty of the cells")
    parser.add_argument("--scan-in-pin", default="", help="scan data pin of the registers")
    parser.add_argument("--title", default="", help="name of the layout in the table titles")
    parser.add_argument("--rst", action="store_true", help="print list-tables")
    args = parser.parse_args()

    power = read_power(args.power)
    cells, pins = read_connections(args.netlist)
    if not cells:
        fail(f"{args.netlist}: no instances")
    sizes = netlist.cell_sizes(args.lef)
    kinds_by_cell = cell_breakdown.liberty_kinds(args.liberty)
    kinds_by_cell.update({cell: kind for cell, kind in cell_breakdown.lef_classes(args.lef).items() if kind})
    patterns = [(label, cell_kinds, re.compile(pattern) if pattern else None)
                for label, cell_kinds, pattern in cell_breakdown.CLASSES]
    outputs = liberty_outputs(args.liberty)

    # every instance of the power table in exactly one class, and the same cells as the netlist
    kinds = {}
    units = {}
    for name, (cell, *_) in power.items():
        if cell not in sizes:
            fail(f"{name}: cell {cell} has no LEF size")
        kind = classify(name, cell, kinds_by_cell, patterns)
        if kind in PHYSICAL:
            if power[name][4] != 0:
                fail(f"{name}: {kind} cell {cell} draws {power[name][4]} W")
            continue
        if cells.get(name) != cell:
            fail(f"{name}: {cell} in the power table, {cells.get(name, 'missing')} in {args.netlist}")
        kinds[name] = kind
        units[name] = unit_of(name, kind)
    missing = sorted(set(cells) - set(kinds))
    if missing:
        fail(f"{len(missing)} instances of {args.netlist} have no power, such as {missing[0]}")

    # totals against sign-off
    with open(args.report) as handle:
        figures = json.load(handle)["figures"]
    total_mw = sum(power[name][4] for name in kinds) * 1e3
    total_um2 = sum(sizes[cells[name]][0] * sizes[cells[name]][1] for name in kinds)
    if abs(total_mw - figures["power_mw"]) > ROUNDING_MW:
        fail(f"power {total_mw:.4f} mW is not sign-off's {figures['power_mw']:.4f} mW")
    if abs(total_um2 - figures["cell_area_um2"]) > ROUNDING_UM2:
        fail(f"cell area {total_um2:.3f} um2 is not sign-off's {figures['cell_area_um2']:.3f} um2")

    drivers, loads = nets_of(pins, outputs, cells)
    joined = joined_units(units, kinds, cells, pins, drivers, loads)

    def gather(key):
        sums = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0, 0.0])
        for name in kinds:
            row = sums[key(name)]
            width, height = sizes[cells[name]]
            row[0] += 1
            row[1] += width * height
            for i in range(3):
                row[2 + i] += power[name][1 + i] * 1e3
            row[5] += power[name][4] * 1e3
        return sums

    def rows(sums, order):
        if set(order) != set(sums):
            fail(f"rows {sorted(set(sums) - set(order))} left out of a table")
        out = []
        for label in order:
            count, area, internal, switching, leakage, total = sums[label]
            out.append([label, f"{count:,}", f"{area:,.1f}", f"{internal:.3f}", f"{switching:.3f}",
                        f"{leakage * 1e3:.1f}", f"{total:.3f}", f"{100 * total / total_mw:.1f}"])
        count = sum(sums[label][0] for label in order)
        area = sum(sums[label][1] for label in order)
        parts = [sum(sums[label][i] for label in order) for i in range(2, 6)]
        out.append(["total", f"{count:,}", f"{area:,.1f}", f"{parts[0]:.3f}", f"{parts[1]:.3f}",
                    f"{parts[2] * 1e3:.1f}", f"{parts[3]:.3f}", "100.0"])
        return out

    header = ["", "instances", "cell area (um2)", "internal (mW)", "switching (mW)", "leakage (uW)", "total (mW)", "share (%)"]
    name = f"{args.title}, " if args.title else ""
    by_unit = gather(lambda item: units[item])
    order = sorted((unit for unit in by_unit if unit.startswith("u_")), key=lambda unit: -by_unit[unit][5])
    order += [unit for unit in ("top level from synthesis", "added in layout", "spare cells") if unit in by_unit]
    print(table(f"{name}by unit", ["unit"] + header[1:], rows(by_unit, order), args.rst))

    by_class = gather(lambda item: class_row(kinds[item], units[item]))
    fixed = ["registers", "clock gates", "clock tree buffers and inverters", "repair buffers and inverters",
             "hold buffers", "port buffers", "tie cells", "spare cells", "logic rebuilt or added in layout"]
    logic = sorted((label for label in by_class if label.startswith(("logic of", "logic at"))), key=lambda label: -by_class[label][5])
    order = [label for label in fixed if label in by_class] + logic
    print(table(f"{name}by class", ["class"] + header[1:], rows(by_class, order), args.rst))

    by_joined = gather(lambda item: joined[item])
    order = sorted((unit for unit in by_joined if unit.startswith("u_")), key=lambda unit: -by_joined[unit][5])
    order += [unit for unit in ("clock tree above the gates", "top level from synthesis", "added in layout", "spare cells")
              if unit in by_joined]
    print(table(f"{name}by unit, with layout cells joined to their neighbours' unit", ["unit"] + header[1:],
                rows(by_joined, order), args.rst))

    found, watts = polarity_inverters(kinds, kinds_by_cell, cells, pins, outputs, drivers, loads, power, args.scan_in_pin)
    inverter_rows = []
    for scope, label in (("all", "inverters whose input is a register output"), ("only", "of them all that the register output reaches but scan inputs")):
        for origin in ("synthesis", "layout"):
            inverter_rows.append([f"{label}, from {origin}", f"{found[(scope, origin)]:,}", f"{watts[(scope, origin)] * 1e3:.3f}"])
    print(table(f"{name}inverters at register outputs", ["inverters", "instances", "total (mW)"], inverter_rows, args.rst))


if __name__ == "__main__":
    main()
