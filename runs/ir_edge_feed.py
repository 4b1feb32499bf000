#!/usr/bin/env python3
import argparse
import json
import re
import sys

NETS = ("VDD", "VSS")


def routing_layers(lef_paths):
    order = []
    for path in lef_paths:
        layer = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "LAYER":
                layer = words[1]
            elif layer and words[:2] == ["TYPE", "ROUTING"]:
                order.append(layer)
            elif layer and words[:2] == ["END", layer]:
                layer = None
    return order


def pin_shapes(def_path):
    text = open(def_path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(value) / units for value in re.search(r"DIEAREA\s*\(\s*(\S+)\s+(\S+)\s*\)\s*\(\s*(\S+)\s+(\S+)\s*\)", text).groups()]
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M).group(1)

    shapes = {net: [] for net in NETS}
    for statement in section.split(";"):
        net = re.search(r"\+ NET (\S+)", statement)
        if not net or net.group(1) not in NETS:
            continue
        for port in statement.split("+ PORT")[1:]:
            place = re.search(r"\+ (?:FIXED|PLACED|COVER) \( (\S+) (\S+) \) (\S+)", port)
            if place.group(3) != "N":
                sys.exit(f"pin of {net.group(1)} placed {place.group(3)}, only N is read")
            x0, y0 = float(place.group(1)), float(place.group(2))
            for layer, *box in re.findall(r"\+ LAYER (\S+) \( (\S+) (\S+) \) \( (\S+) (\S+) \)", port):
                left, bottom, right, top = (float(value) for value in box)
                shapes[net.group(1)].append((layer, (x0 + left) / units, (y0 + bottom) / units,
                                             (x0 + right) / units, (y0 + top) / units))
    return die, shapes


def inside(shape, other):
    return other[1] <= shape[1] and other[2] <= shape[2] and shape[3] <= other[3] and shape[4] <= other[4]


def strap_ends(shape):
    layer, left, bottom, right, top = shape
    width = min(right - left, top - bottom)

    # a point half a width in from each end, on the centre line
    if top - bottom > right - left:
        middle = (left + right) / 2
        return "vertical", [(middle, bottom + width / 2), (middle, top - width / 2)]
    middle = (bottom + top) / 2
    return "horizontal", [(left + width / 2, middle), (right - width / 2, middle)]


def write_sources(arguments):
    order = routing_layers(arguments.lef)
    die, shapes = pin_shapes(arguments.def_path)
    lines = [f"# written by runs/ir_edge_feed.py from {arguments.def_path}, {arguments.ends} ends of each top strap",
             "[power]"]
    for net in NETS:
        if not shapes[net]:
            sys.exit(f"{net} has no block pins in {arguments.def_path}")

        # sign-off feeds a net over its pins on their highest layer, so these are the straps
        top_layer = max({shape[0] for shape in shapes[net]}, key=order.index)
        on_top = [shape for shape in shapes[net] if shape[0] == top_layer]

        # a strap run to the die edge also carries a short pin shape at each end, inside the strap's own
        straps = sorted(shape for shape in on_top if not any(other != shape and inside(shape, other) for other in on_top))
        points = []
        for strap in straps:
            direction, ends = strap_ends(strap)
            points += ends if arguments.ends == "both" else ends[:1]
        lines.append(f"sources.{net} = [" + ", ".join(f'["{top_layer}", {x:.3f}, {y:.3f}]' for x, y in points) + "]")

        if direction == "vertical":
            gaps = [gap for strap in straps for gap in (strap[2] - die[1], die[3] - strap[4])]
        else:
            gaps = [gap for strap in straps for gap in (strap[1] - die[0], die[2] - strap[3])]
        print(f"{net}: {len(straps)} {direction} straps on {top_layer}, {len(points)} feed points, "
              f"strap ends {min(gaps):.3f} to {max(gaps):.3f} um from the die edge")

    with open(arguments.toml, "w") as output:
        output.write("\n".join(lines) + "\n")


# the drop is an analysis figure, so a limit it misses is printed, and only a drop that is missing fails
def summary(arguments):
    report = json.load(open(arguments.report))
    drops = {item["name"]: item for item in report["checks"].get("ir", {}).get("items", [])}
    missing = [net for net in NETS if f"drop/{net}" not in drops or "mV at" not in drops[f"drop/{net}"]["text"]]
    for note in report["checks"].get("ir", {}).get("notes", []):
        print(f"ir: {note}")
    for net in NETS:
        if f"drop/{net}" in drops:
            print(f"{net}: {drops[f'drop/{net}']['text']}")
    if missing:
        sys.exit(f"no drop for {', '.join(missing)} in {arguments.report}")
    if report["checks"].get("power", {}).get("status") != "pass":
        sys.exit(f"the power check did not pass in {arguments.report}")


def main():
    parser = argparse.ArgumentParser(description="feed points at the die-edge ends of the top supply straps, "
                                     "for the sign-off command's static drop as an analysis")
    commands = parser.add_subparsers(dest="command", required=True)
    sources = commands.add_parser("sources", help="write the feed points as a [power] table")
    sources.add_argument("--def", dest="def_path", required=True)
    sources.add_argument("--lef", nargs="+", required=True, help="technology LEF, for the order of the layers")
    sources.add_argument("--ends", choices=("both", "one"), default="both",
                         help="one feeds only the south end of vertical straps and the west end of horizontal ones")
    sources.add_argument("--toml", required=True)
    drop = commands.add_parser("summary", help="print the drop of each net from a sign-off report")
    drop.add_argument("report")
    arguments = parser.parse_args()

    if arguments.command == "sources":
        write_sources(arguments)
    else:
        summary(arguments)


if __name__ == "__main__":
    main()
