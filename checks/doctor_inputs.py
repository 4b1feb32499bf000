#!/usr/bin/env python3
"""Copies of a netlist, DEF or hand-off view with one planted fault each, for the project's checks to catch."""

import argparse
import re
import sys


def instance_span(text, name):
    match = re.search(r"^\s*\S+\s+" + re.escape("\\" + name) + r"\s+\(.*?\);", text, re.M | re.S)
    if not match:
        sys.exit(f"no instance {name}")
    return match


def crossed_chains(arguments):
    """The first flops of chains 1 and 2 take each other's scan input."""
    text = open(arguments.source).read()
    firsts = {}
    for line in open(arguments.chains).read().splitlines()[1:]:
        words = line.split()
        if len(words) >= 6 and words[0].isdigit():
            firsts[int(words[0])] = words[3].replace("\\", "")
    spans = [instance_span(text, firsts[chain]) for chain in (1, 2)]
    pin = re.compile(r"\." + arguments.scan_in_pin + r"\(([^()]*)\)")
    nets = [pin.search(span.group(0)).group(1) for span in spans]
    edited = [pin.sub(f".{arguments.scan_in_pin}({other})", span.group(0), count=1) for span, other in zip(spans, reversed(nets))]
    for span, new in sorted(zip(spans, edited), key=lambda item: -item[0].start()):
        text = text[:span.start()] + new + text[span.end():]
    open(arguments.target, "w").write(text)


def slvt_netlist(arguments):
    """The most used RVT inverters, AO32 gates and scan flops turned into SLVT."""
    text = open(arguments.source).read()
    text, count = re.subn(r"^(\s*(?:INVx1|AO32x1|SDFHx1))_ASAP7_75t_R\b", r"\1_ASAP7_75t_SL", text, flags=re.M)
    if count == 0:
        sys.exit("no RVT cell to turn into SLVT")
    open(arguments.target, "w").write(text)


def close_strap(arguments):
    """A second TopMetal2 strap 4 um beside the first one, over its whole length."""
    text = open(arguments.source).read()
    match = re.search(r"(ROUTED|NEW) TopMetal2 (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if not match:
        sys.exit("no TopMetal2 stripe")
    width, x1, y1, x2, y2 = (int(value) for value in match.groups()[1:])
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    offset = width + 4 * units
    if y1 == y2:
        added = f"\n      NEW TopMetal2 {width} + SHAPE STRIPE ( {x1} {y1 - offset} ) ( {x2} {y2 - offset} )"
    else:
        added = f"\n      NEW TopMetal2 {width} + SHAPE STRIPE ( {x1 - offset} {y1} ) ( {x2 - offset} {y2} )"
    text = text[:match.end()] + added + text[match.end():]
    open(arguments.target, "w").write(text)


def close_strap_gds(arguments):
    """The same on the GDS: a copy of the first TopMetal2 polygon 4 um beside it."""
    import klayout.db as db
    layout = db.Layout()
    layout.read(arguments.source)
    top = layout.top_cells()[0]
    index = layout.find_layer(*(int(part) for part in arguments.layer.split("/")))
    metal = db.Region(top.begin_shapes_rec(index))
    metal.merge()
    first = next(iter(metal.each())).bbox()
    gap = int(round(4.0 / layout.dbu))
    if first.width() > first.height():
        moved = first.moved(0, -(first.height() + gap))
    else:
        moved = first.moved(-(first.width() + gap), 0)
    top.shapes(index).insert(moved)
    layout.write(arguments.target)


def fast_arcs(arguments):
    """A model with the arcs of another corner under its own library name and operating conditions."""
    text = open(arguments.source).read()
    header = open(arguments.header).read()
    keys = [r"library \((\S+)\)", r"nom_process : (\S+);", r"nom_temperature : (\S+);", r"nom_voltage : (\S+);",
            r'voltage_map\("VDD", (\S+)\);']
    for key in keys:
        own = re.search(key, header)
        if not own or not re.search(key, text):
            sys.exit(f"no {key} in both models")
        text = re.sub(key, lambda match: match.group(0).replace(match.group(1), own.group(1)), text, count=1)
    open(arguments.target, "w").write(text)


def optimistic_arcs(arguments):
    """A model whose setup at one input is 0.1 ns earlier and whose earliest clock-to-output at one output is 0.1 ns later."""
    text = open(arguments.source).read()
    unit = re.search(r'time_unit : "1(ps|ns)";', text)
    if not unit:
        sys.exit("no time unit")
    shift = 0.1 if unit.group(1) == "ns" else 100.0

    def moved(pin, kind, table, early, offset):
        nonlocal text
        group = re.search(r'^    pin\("' + re.escape(pin) + r'"\) \{\n.*?^    \}\n', text, re.M | re.S)
        if not group:
            sys.exit(f"no pin {pin}")
        for timing in re.finditer(r"^      timing\(\) \{\n.*?^      \}\n", group.group(0), re.M | re.S):
            body = timing.group(0)
            if f"timing_type : {kind};" not in body or ("sdf_cond" in body) != early:
                continue
            values = re.search(table + r"\(\w+\) \{\s*values\((.*?)\);", body, re.S)
            numbers = re.sub(r"-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?", lambda match: f"{float(match.group(0)) + offset:.6g}", values.group(1))
            body = body[:values.start(1)] + numbers + body[values.end(1):]
            start = group.start() + timing.start()
            text = text[:start] + body + text[group.start() + timing.end():]
            return
        sys.exit(f"no {kind} arc at {pin}")

    moved(arguments.setup, "setup_rising", "rise_constraint", False, -shift)
    moved(arguments.early, "rising_edge", "cell_rise", True, shift)
    open(arguments.target, "w").write(text)


def moved_pin(arguments):
    """An abstract with llr_a[0] moved from the west edge to the east edge and scan_out[8] left out."""
    text = open(arguments.source).read()
    width = float(re.search(r"^\s*SIZE (\S+) BY", text, re.M).group(1))
    pin = re.search(r"^  PIN llr_a\[0\]\n.*?^  END llr_a\[0\]\n", text, re.M | re.S)
    if not pin:
        sys.exit("no pin llr_a[0]")

    def to_east(match):
        x1, y1, x2, y2 = (float(value) for value in match.groups())
        return f"RECT  {width - (x2 - x1):g} {y1:g} {width:g} {y2:g} ;"

    moved = re.sub(r"RECT\s+(\S+) (\S+) (\S+) (\S+) ;", to_east, pin.group(0))
    text = text[:pin.start()] + moved + text[pin.end():]
    text, count = re.subn(r"^  PIN scan_out\[8\]\n.*?^  END scan_out\[8\]\n", "", text, flags=re.M | re.S)
    if count != 1:
        sys.exit("no pin scan_out[8]")
    open(arguments.target, "w").write(text)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("fault", choices=["crossed-chains", "slvt", "close-strap", "close-strap-gds", "fast-arcs", "optimistic-arcs", "moved-pin"])
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--chains")
    parser.add_argument("--scan-in-pin")
    parser.add_argument("--layer", default="134/0")
    parser.add_argument("--header", help="model whose library name and operating conditions the copy takes")
    parser.add_argument("--setup", help="input whose setup is made earlier")
    parser.add_argument("--early", help="output whose earliest clock-to-output is made later")
    arguments = parser.parse_args()
    faults = {"crossed-chains": crossed_chains, "slvt": slvt_netlist, "close-strap": close_strap, "close-strap-gds": close_strap_gds,
              "fast-arcs": fast_arcs, "optimistic-arcs": optimistic_arcs, "moved-pin": moved_pin}
    faults[arguments.fault](arguments)


if __name__ == "__main__":
    main()
