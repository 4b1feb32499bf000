#!/usr/bin/env python3
"""Copies of a DEF with planted faults, for the floorplan check and the spare check to catch."""

import argparse
import re
import sys

import spares


def floorplan_faults(text):
    # square outline
    die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;", text)
    x1, y1, x2, y2 = (int(value) for value in die.groups())
    east = x1 + (y2 - y1)
    text = text[:die.start()] + f"DIEAREA ( {x1} {y1} ) ( {east} {y2} ) ;" + text[die.end():]

    # an llr pin on the east edge
    pin = re.search(r"^\s*-\s+llr_a\\?\[0\\?\]\s.*?;", text, re.M | re.S)
    moved = re.sub(r"(PLACED|FIXED)\s+\(\s*-?\d+\s+(-?\d+)\s*\)", rf"\1 ( {east} \2 )", pin.group(0))
    text = text[:pin.start()] + moved + text[pin.end():]

    # chain 0 cut from its scan input
    cut, count = re.subn(r"\(\s*PIN\s+scan_in\\?\[0\\?\]\s*\)", "", text[text.index("\nNETS "):])
    if count != 1:
        sys.exit(f"scan_in[0] is on {count} nets")
    text = text[:text.index("\nNETS ")] + cut

    # the first spare one site to the east
    spare = re.search(r"^(\s*-\s+spare_\S+\s+\S+\s+\+\s+FIXED\s+\(\s*)(-?\d+)(\s+-?\d+\s*\))", text, re.M)
    if not spare:
        sys.exit("no fixed spare in the DEF")
    site = int(re.search(r"^ROW\s.*STEP\s+(\d+)", text, re.M).group(1))
    return text[:spare.start()] + spare.group(1) + str(int(spare.group(2)) + site) + spare.group(3) + text[spare.end():]


def spare_clock_faults(text, path, arguments):
    """The island's spare flop moved onto the leaf of the nearest spare flop of the other clock, and every buffer of
    its own clock's tree moved south, out of the island's reach."""
    masters = spares.read_lefs(arguments.lef)
    layout = spares.read_def(path)
    units = layout["units"]
    tree = spares.clock_tree(layout, masters, arguments.clock)
    other_tree = spares.clock_tree(layout, masters, arguments.other_clock)

    def clock_pin_net(name):
        return layout["pin_net"].get((name, arguments.clock_pin))

    flops = sorted(name for name in layout["components"] if name.startswith(arguments.island + "_")
                   and clock_pin_net(name) in tree)
    if not flops:
        sys.exit(f"{arguments.island} has no flop on the {arguments.clock} tree")
    flop = flops[0]
    point = spares.centre(layout, masters, flop)
    others = [(spares.distance(point, spares.centre(layout, masters, name)), clock_pin_net(name))
              for name in layout["components"] if name.startswith(spares.SPARE_PREFIX)
              and clock_pin_net(name) in other_tree and other_tree[clock_pin_net(name)][0] != "PIN"]
    if not others:
        sys.exit(f"no spare flop on a buffered net of the {arguments.other_clock} tree")
    target = min(others)[1]

    nets_at = text.index("\nNETS ")
    head, nets = text[:nets_at], text[nets_at:]
    pin = f"( {flop} {arguments.clock_pin} )"
    nets, removed = re.subn(rf"\(\s*{re.escape(flop)}\s+{re.escape(arguments.clock_pin)}\s*\)", "", nets)
    nets, added = re.subn(rf"^(\s*-\s+{re.escape(target)})(\s)", rf"\1 {pin}\2", nets, count=1, flags=re.M)
    if removed != 1 or added != 1:
        sys.exit(f"{flop} {arguments.clock_pin} found {removed} times, net {target} {added} times")

    shift = round(arguments.shift_um * units)
    buffers = sorted({driver[0] for driver in tree.values() if driver[0] != "PIN"})
    for name in buffers:
        head, count = re.subn(rf"^(\s*-\s+{re.escape(name)}\s+\S+\s.*?(?:PLACED|FIXED)\s+\(\s*-?\d+\s+)(-?\d+)",
                              lambda match: match.group(1) + str(int(match.group(2)) - shift), head, count=1,
                              flags=re.M)
        if count != 1:
            sys.exit(f"no placement of {name}")
    print(f"{flop} {arguments.clock_pin} moved to {target}; {len(buffers)} buffers of {arguments.clock} moved "
          f"{arguments.shift_um:g} um south")
    return head + nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("fault", choices=("floorplan", "spare-clock"))
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--island", help="spare island whose flop leaves its clock")
    parser.add_argument("--clock", default="pclk")
    parser.add_argument("--other-clock", default="clk")
    parser.add_argument("--clock-pin", default="CLK")
    parser.add_argument("--shift-um", type=float, help="southward move of the buffers of the island's clock")
    parser.add_argument("--lef", nargs="+")
    arguments = parser.parse_args()

    text = open(arguments.source).read()
    if arguments.fault == "floorplan":
        text = floorplan_faults(text)
    else:
        if not (arguments.island and arguments.shift_um and arguments.lef):
            sys.exit("spare-clock needs --island, --shift-um and --lef")
        text = spare_clock_faults(text, arguments.source, arguments)
    open(arguments.target, "w").write(text)


if __name__ == "__main__":
    main()
