"""Reading of the synthesized netlist and the kit's LEF, shared by the floorplan, pin and band scripts."""

import collections
import re

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(\s*$")
PORT = re.compile(r"^\s*(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?([^;]+);")


def cell_sizes(lef_paths):
    """Width and height of every macro in the LEF files, in microns."""
    sizes = {}
    for path in lef_paths:
        name = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                elif words[0] == "SIZE" and name:
                    sizes[name] = (float(words[1]), float(words[3]))
                elif words[0] == "END" and len(words) > 1 and words[1] == name:
                    name = None
    return sizes


def output_pins(lef_paths):
    """Output pins of every macro in the LEF files."""
    outputs = collections.defaultdict(set)
    for path in lef_paths:
        macro = None
        pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and pin and words[1] == "OUTPUT":
                    outputs[macro].add(pin)
                elif words[0] == "END" and len(words) > 1 and words[1] in (pin, macro):
                    pin = None
    return outputs


def site_size(lef_paths, site):
    for path in lef_paths:
        with open(path) as handle:
            text = handle.read()
        match = re.search(r"SITE\s+%s\b.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)" % re.escape(site), text, re.S)
        if match:
            return float(match.group(1)), float(match.group(2))
    raise SystemExit(f"site {site} not found in {lef_paths}")


def instances(netlist_path):
    """Pairs of (cell, instance name) of the flat netlist, names without the escape."""
    found = []
    with open(netlist_path) as handle:
        for line in handle:
            match = INSTANCE.match(line)
            if match and match.group(1) not in ("module", "input", "output", "wire", "inout"):
                found.append((match.group(1), match.group(2).lstrip("\\")))
    return found


def ports(netlist_path, top=None):
    """Port bits of the top module in the order of the text, as (direction, name)."""
    bits = []
    inside = top is None
    with open(netlist_path) as handle:
        for line in handle:
            if line.startswith("module "):
                name = line.split()[1].split("(")[0]
                inside = top is None or name == top
                continue
            if line.startswith("endmodule"):
                if inside and bits:
                    break
                continue
            if not inside:
                continue
            match = PORT.match(line)
            if not match:
                continue
            direction, high, low, names = match.groups()
            for name in (word.strip() for word in names.split(",")):
                if high is None:
                    bits.append((direction, name))
                    continue
                step = -1 if int(high) >= int(low) else 1
                for index in range(int(high), int(low) + step, step):
                    bits.append((direction, f"{name}[{index}]"))
    return bits
