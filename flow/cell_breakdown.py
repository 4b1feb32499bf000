"""Instance counts of netlists and DEFs by function and by the step that added each cell."""

import argparse
import gzip
import re
import sys

# Each class takes the cells of its kinds whose last name part fits its pattern, or all of them
# without one. A cell must fit exactly one class.
SYNTHESIS = r"_\d+_"
SPARE = r"spare_\w+"
NOT_SPARE = r"(?!spare_).+"
CLASSES = [
    ("flip-flops", {"flop"}, NOT_SPARE),
    ("clock gates", {"clock_gate"}, None),
    ("logic from synthesis", {"logic"}, SYNTHESIS),
    ("logic added in layout", {"logic", "buffer", "inverter"}, r"(remap|clone)\d+|scan_out_gate_\d+"),
    ("buffers from synthesis", {"buffer"}, SYNTHESIS),
    ("inverters from synthesis", {"inverter"}, SYNTHESIS),
    ("repair buffers and inverters", {"buffer", "inverter"}, r"(rebuffer|fanout|load_slew|max_cap|wire|split)\d+"),
    ("hold buffers", {"buffer", "inverter"}, r"hold\d+"),
    ("clock tree buffers and inverters", {"buffer", "inverter"}, r"(clkbuf|clkinv|clkload|delaybuf)_\w+"),
    ("port buffers", {"buffer", "inverter"}, r"(input|output)\d+|\w+_port\d*|scan_out_buffer_\d+"),
    ("tie cells", {"tie"}, NOT_SPARE),
    ("spare cells", {"logic", "buffer", "inverter", "flop", "tie"}, SPARE),
    ("antenna diodes", {"antenna"}, None),
    ("taps", {"tap"}, None),
    ("fill", {"fill"}, None),
    ("decap", {"decap"}, None),
]
PHYSICAL = {"taps", "fill", "decap"}


def lef_classes(paths):
    """Kind of each macro that its LEF class makes a physical or tie cell, None for the rest."""
    kinds = {}
    for path in paths:
        name = None
        with open(path) as handle:
            for line in handle:
                words = line.replace(";", " ").split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    kinds[name] = None
                elif words[0] == "CLASS" and name:
                    kind = words[2] if len(words) > 2 else ""
                    if kind in ("WELLTAP", "ENDCAP") or words[1] == "ENDCAP":
                        kinds[name] = "tap"
                    elif kind == "SPACER":
                        kinds[name] = "decap" if "decap" in name.lower() else "fill"
                    elif kind == "ANTENNACELL":
                        kinds[name] = "antenna"
                    elif kind in ("TIEHIGH", "TIELOW"):
                        kinds[name] = "tie"
                elif words[0] == "END" and len(words) > 1 and words[1] == name:
                    name = None
    return kinds


def open_text(path):
    return gzip.open(path, "rt") if path.endswith(".gz") else open(path)


GROUP = re.compile(r"^\s*(\w+)\s*\(\s*\"?([^\")]*)\"?\s*\)\s*\{")
ATTRIBUTE = re.compile(r"^\s*(\w+)\s*:\s*\"?([^\";]*)\"?\s*;")


def liberty_kinds(paths):
    """Kind of each cell from its Liberty groups and pin functions."""
    kinds = {}
    for path in paths:
        depth = 0
        cell = pin = None
        with open_text(path) as handle:
            for line in handle:
                opened = line.count("{")
                if depth == 1 and opened:
                    match = GROUP.match(line)
                    if match and match.group(1) == "cell":
                        cell = {"name": match.group(2), "pins": {}, "groups": set(), "gate": False}
                elif depth == 2 and cell:
                    match = GROUP.match(line)
                    if match:
                        if match.group(1) == "pin":
                            pin = cell["pins"].setdefault(match.group(2), {})
                        else:
                            cell["groups"].add(match.group(1))
                    else:
                        match = ATTRIBUTE.match(line)
                        if match and match.group(1) == "clock_gating_integrated_cell":
                            cell["gate"] = True
                elif depth == 3 and pin is not None:
                    match = ATTRIBUTE.match(line)
                    if match and match.group(1) in ("direction", "function"):
                        pin[match.group(1)] = match.group(2).strip()
                depth += opened - line.count("}")
                if depth < 3:
                    pin = None
                if depth < 2 and cell:
                    kinds[cell["name"]] = cell_kind(cell)
                    cell = None
    return kinds


def cell_kind(cell):
    if cell["gate"]:
        return "clock_gate"
    if cell["groups"] & {"ff", "ff_bank"}:
        return "flop"
    if cell["groups"] & {"latch", "latch_bank", "statetable"}:
        return "latch"
    inputs = [name for name, pin in cell["pins"].items() if pin.get("direction") == "input"]
    outputs = [pin.get("function", "") for pin in cell["pins"].values() if pin.get("direction") == "output"]
    functions = [re.sub(r"[\s()]", "", function) for function in outputs]
    if not outputs:
        return "none"
    if not inputs and all(function in ("0", "1") for function in functions):
        return "tie"
    if len(inputs) == 1 and len(functions) == 1:
        if functions[0] == inputs[0]:
            return "buffer"
        if functions[0] in (f"!{inputs[0]}", f"{inputs[0]}'"):
            return "inverter"
    return "logic"


VERILOG_KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1"}
VERILOG_INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")


def verilog_instances(path):
    """Pairs of (cell, instance name) of a flat netlist, in either writer's layout."""
    found = []
    with open(path) as handle:
        for line in handle:
            match = VERILOG_INSTANCE.match(line)
            if match and match.group(1) not in VERILOG_KEYWORDS:
                found.append((match.group(1), match.group(2).lstrip("\\")))
    return found


def def_instances(path):
    """Pairs of (cell, instance name) of the COMPONENTS section of a DEF."""
    found = []
    inside = False
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "COMPONENTS":
                inside = True
            elif words[:2] == ["END", "COMPONENTS"]:
                break
            elif inside and words[0] == "-":
                found.append((words[2], words[1].replace("\\", "")))
    if not inside:
        raise SystemExit(f"{path}: no COMPONENTS section")
    return found


def classify(instances, kinds):
    """Count of each class, and the cells that fit no class or several."""
    patterns = [(name, cell_kinds, re.compile(pattern) if pattern else None) for name, cell_kinds, pattern in CLASSES]
    counts = {name: 0 for name, _, _ in CLASSES}
    faults = []
    for cell, instance in instances:
        kind = kinds.get(cell)
        leaf = instance.rsplit(".", 1)[-1]
        fits = [name for name, cell_kinds, pattern in patterns
                if kind in cell_kinds and (pattern is None or pattern.fullmatch(leaf))]
        if len(fits) == 1:
            counts[fits[0]] += 1
        else:
            faults.append(f"{instance} ({cell}, {kind or 'unknown cell'}) fits {len(fits)} classes{': ' if fits else ''}{', '.join(fits)}")
    return counts, faults


def label(path):
    return "/".join(path.split("/")[-2:])


def table(columns, counts, rst):
    rows = [(name, [count[name] for count in counts]) for name, _, _ in CLASSES if name not in PHYSICAL]
    rows.append(("instances", [sum(count[name] for name, _, _ in CLASSES if name not in PHYSICAL) for count in counts]))
    rows += [(name, [count[name] for count in counts]) for name, _, _ in CLASSES if name in PHYSICAL]
    rows.append(("all cells", [sum(count.values()) for count in counts]))
    if rst:
        lines = [".. list-table::", "   :header-rows: 1", ""]
        for row in [("class", columns)] + [(name, [f"{value:,}" for value in values]) for name, values in rows]:
            lines.append(f"   * - {row[0]}")
            lines += [f"     - {value}" for value in row[1]]
        return "\n".join(lines)
    width = max(len(name) for name, _ in rows)
    column_width = max(10, *(len(column) for column in columns))
    lines = [f"{'class':<{width}}" + "".join(f"  {column:>{column_width}}" for column in columns)]
    for name, values in rows:
        lines.append(f"{name:<{width}}" + "".join(f"  {value:>{column_width},}" for value in values))
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", nargs="+", required=True, help="technology and cell LEF")
    parser.add_argument("--liberty", nargs="+", required=True, help="Liberty of the cells")
    parser.add_argument("--rst", action="store_true", help="print a list-table")
    parser.add_argument("--layouts", nargs="+", required=True, help="Verilog netlists (.v) and DEF files (.def)")
    args = parser.parse_args()

    kinds = liberty_kinds(args.liberty)
    kinds.update({cell: kind for cell, kind in lef_classes(args.lef).items() if kind})
    counts = []
    failed = False
    for path in args.layouts:
        instances = def_instances(path) if path.endswith(".def") else verilog_instances(path)
        if not instances:
            print(f"{path}: no instances", file=sys.stderr)
            failed = True
        count, faults = classify(instances, kinds)
        for fault in faults[:20]:
            print(f"{path}: {fault}", file=sys.stderr)
        if faults:
            print(f"{path}: {len(faults)} cells not in exactly one class", file=sys.stderr)
            failed = True
        counts.append(count)
    print(table([label(path) for path in args.layouts], counts, args.rst))
    if failed:
        sys.exit(1)


if __name__ == "__main__":
    main()
