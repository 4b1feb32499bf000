"""Placement picture of a final DEF with every cell coloured by its unit and a legend below the die."""

import argparse
import collections
import re

import klayout.db as db
import klayout.lay as lay

import netlist

# units by the first part of the instance name, as flow/bands.py places them
UNITS = [
    ("input", 0xD62728, "INPUT: LLR_INPUT BRANCH_METRIC PASS_CONTROL", ["u_llr_input", "u_branch_metric", "u_pass_control"]),
    ("acs", 0x1F5FB4, "ACS COLUMN: ACS_ARRAY", ["u_acs_array"]),
    ("best", 0x9467BD, "BEST-STATE SEARCH: BEST_STATE", ["u_best_state"]),
    ("exchange", 0x2CA02C, "REGISTER EXCHANGE: REA_ARRAY SLICES", ["u_rea_array"]),
    ("output", 0xFF7F0E, "OUTPUT: ROW_SELECT OUTPUT_STAGE", ["u_row_select", "u_output_stage"]),
    ("fifo", 0xC89B00, "STREAM_FIFO: EXT, MAC (LIGHT)", ["u_ext_fifo", "u_mac_fifo"]),
    ("store", 0x8C564B, "LLR_STORE", ["u_llr_store"]),
    ("control", 0xE377C2, "APB: APB_REGS CONFIG_SYNC RESET_SYNC", ["u_apb_regs", "u_config_sync", "u_clk_reset", "u_pclk_reset"]),
]

# second shades, for every other register-exchange slice and for the MAC buffer
SHADES = {"exchange": 0x98DF8A, "fifo": 0xF5DC5A}
CLOCK = 0x333333
SPARE = 0x00BCD4
REPAIR = 0x999999
PIN = 0x000000
ROW = 0xF2F2F2
TEXT = 0x000000

PHYSICAL_CELL = re.compile(r"fill|decap|tapcell", re.I)
PHYSICAL_NAME = re.compile(r"^(FILLER_|TAP_|PHY_)")
CLOCK_NAME = re.compile(r"^(clkbuf|clkload)")
SPARE_NAME = re.compile(r"^spare_")
BUFFER_CELL = re.compile(r"^(BUF|INV|HB\d|sg13g2_(buf|inv|dlygate|antenna))")
SYNTHESIS_NAME = re.compile(r"^_\d+_$")
SLICE_NAME = re.compile(r"^u_rea_array\.slice\[(\d+)\]\.")

# nets with more pins than this (clocks, enables, broadcast decisions) say nothing about a cell's unit
LOCAL_FANOUT = 12


def read_def(path):
    """Die, rows, placed components, signal pin locations and the component pins of every net."""
    die = None
    per_micron = 1000
    rows = []
    components = []
    pins = []
    nets = []
    section = None
    statement = ""
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    per_micron = int(words[3])
                elif words[0] == "DIEAREA":
                    die = tuple(int(value) for value in words[2:4] + words[6:8])
                elif words[0] == "ROW":
                    rows.append((words[2], int(words[3]), int(words[4]), int(words[7]), int(words[11])))
                elif words[0] in ("COMPONENTS", "PINS", "NETS"):
                    section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue

            if section == "NETS":
                if words[0] == "-":
                    statement = line
                elif statement:
                    statement += line
                if statement and ("+" in words or ";" in words):
                    head = statement.split(" + ")[0].split(";")[0]
                    nets.append([name for name, _ in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head) if name != "PIN"])
                    statement = ""
                continue

            statement = line if words[0] == "-" else statement + line
            if ";" not in words and not line.rstrip().endswith(";"):
                continue
            fields = statement.split()
            statement = ""
            if section == "COMPONENTS":
                match = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", " ".join(fields))
                if match:
                    components.append((fields[1], fields[2], int(match.group(1)), int(match.group(2)), match.group(3)))
            elif section == "PINS":
                if "SPECIAL" in fields or "POWER" in fields or "GROUND" in fields:
                    continue
                match = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", " ".join(fields))
                if match:
                    pins.append((int(match.group(1)), int(match.group(2))))
    if die is None:
        raise SystemExit(f"{path}: no DIEAREA")
    return per_micron, die, rows, components, pins, nets


def unit_of(name):
    top = name.split(".")[0] if "." in name else ""
    for unit, _, _, prefixes in UNITS:
        if top in prefixes:
            if unit == "exchange":
                match = SLICE_NAME.match(name)
                return unit + "_shade" if match and int(match.group(1)) % 2 else unit
            return unit + "_shade" if top == "u_mac_fifo" else unit
    return None


def classify(components, nets):
    """Unit or kind of every drawn component. Logic that synthesis or repair left outside the units
    takes the unit of most of its neighbours on local nets."""
    kind = {}
    for raw, cell, _, _, _ in components:
        name = raw.replace("\\", "")
        if PHYSICAL_CELL.search(cell) or PHYSICAL_NAME.match(name):
            continue
        unit = unit_of(name)
        if unit:
            kind[raw] = unit
        elif SPARE_NAME.match(name):
            kind[raw] = "spare"
        elif CLOCK_NAME.match(name):
            kind[raw] = "clock"
        elif BUFFER_CELL.search(cell) and not SYNTHESIS_NAME.match(name):
            kind[raw] = "repair"
        else:
            kind[raw] = None

    neighbours = collections.defaultdict(list)
    for members in nets:
        if len(members) > LOCAL_FANOUT:
            continue
        for member in members:
            if member in kind and kind[member] is None:
                neighbours[member].extend(other for other in members if other != member)
    loose = [name for name, unit in kind.items() if unit is None]
    for _ in range(6):
        changed = False
        for name in loose:
            if kind[name] is not None:
                continue
            votes = collections.Counter(kind[other] for other in neighbours[name]
                                        if kind.get(other) not in (None, "clock", "repair", "spare"))
            if votes:
                kind[name] = votes.most_common(1)[0][0]
                changed = True
        if not changed:
            break
    alone = [name for name in loose if kind[name] is None]
    kind.update((name, "repair") for name in alone)
    return kind, len(loose) - len(alone), len(alone)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="layout_def", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--width", type=int, default=800)
    parser.add_argument("--title", default="")
    parser.add_argument("--png", required=True)
    args = parser.parse_args()

    per_micron, die, rows, components, pins, nets = read_def(args.layout_def)
    sizes = netlist.cell_sizes(args.lef)
    kind, joined, alone = classify(components, nets)

    # every unit of the legend must be found, or the names no longer match the design
    counts = collections.Counter(kind.values())
    missing = [unit for unit, _, _, _ in UNITS if counts[unit] == 0]
    missing += [unit + "_shade" for unit in SHADES if counts[unit + "_shade"] == 0]
    if missing:
        raise SystemExit(f"{args.layout_def}: no cell of {' '.join(missing)}")
    unknown = sorted({cell for _, cell, _, _, _ in components if cell not in sizes})
    if unknown:
        raise SystemExit(f"cells without a LEF size: {' '.join(unknown[:10])}")

    layout = db.Layout()
    layout.dbu = 1.0 / per_micron
    top = layout.create_cell("floorplan")
    colours = {unit: colour for unit, colour, _, _ in UNITS}
    colours.update((unit + "_shade", colour) for unit, colour in SHADES.items())
    colours.update(clock=CLOCK, repair=REPAIR, spare=SPARE)
    order = ["row"] + list(colours) + ["pin", "text"]
    colours.update(row=ROW, pin=PIN, text=TEXT)
    layers = {name: layout.layer(number, 0) for number, name in enumerate(order, 1)}

    # rows, then cells by unit
    site_heights = {site: netlist.site_size(args.lef, site)[1] for site in {row[0] for row in rows}}
    for site, x, y, count, step in rows:
        top.shapes(layers["row"]).insert(db.Box(x, y, x + count * step, y + round(site_heights[site] * per_micron)))
    for raw, cell, x, y, orient in components:
        if raw not in kind:
            continue
        width, height = sizes[cell]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        top.shapes(layers[kind[raw]]).insert(db.Box(x, y, x + round(width * per_micron), y + round(height * per_micron)))

    # pins as marks on the die edge
    die_width = die[2] - die[0]
    die_height = die[3] - die[1]
    mark = die_width // 300
    for x, y in pins:
        top.shapes(layers["pin"]).insert(db.Box(x - mark, y - mark, x + mark, y + mark))
    outline = db.Region(db.Box(*die)) - db.Region(db.Box(*die).enlarged(-(mark // 2), -(mark // 2)))
    top.shapes(layers["pin"]).insert(outline)

    # legend in two columns below the die
    entries = [(unit, text) for unit, _, text, _ in UNITS] + [
        ("clock", "CLOCK TREE BUFFERS"), ("repair", "REPAIR BUFFERS"), ("spare", "SPARE ISLANDS"), ("pin", "SIGNAL PINS")]
    text_height = die_width * 0.014
    line = text_height * 1.7
    per_column = (len(entries) + 1) // 2
    generator = db.TextGenerator.default_generator()
    scale = text_height * layout.dbu / (generator.height() * generator.dbu())
    legend_top = die[1] - 2 * text_height
    for index, (unit, text) in enumerate(entries):
        column, position = divmod(index, per_column)
        x = die[0] + column * die_width / 2
        y = legend_top - (position + 1) * line
        swatch = db.Box(round(x), round(y), round(x + text_height), round(y + text_height))
        if unit in SHADES:
            half = db.Box(swatch.left, swatch.bottom, swatch.center().x, swatch.top)
            top.shapes(layers[unit]).insert(half)
            top.shapes(layers[unit + "_shade"]).insert(db.Box(half.right, swatch.bottom, swatch.right, swatch.top))
        else:
            top.shapes(layers[unit]).insert(swatch)
        glyphs = generator.text(text, layout.dbu, scale)
        top.shapes(layers["text"]).insert(glyphs.moved(round(x + 1.6 * text_height), round(y)))
    title = f"{args.title} {die_width / per_micron:.1f} X {die_height / per_micron:.1f} UM".upper()
    glyphs = generator.text(title, layout.dbu, scale)
    top.shapes(layers["text"]).insert(glyphs.moved(die[0], round(legend_top - (per_column + 1.4) * line)))
    legend_bottom = legend_top - (per_column + 1.4) * line - text_height

    view = lay.LayoutView()
    view.show_layout(layout, False)
    view.max_hier()
    view.clear_layers()
    for name in order:
        properties = lay.LayerPropertiesNode()
        properties.source_layer_index = layers[name]
        properties.fill_color = colours[name]
        properties.frame_color = colours[name]
        properties.dither_pattern = 0
        properties.width = 0
        view.insert_layer(view.end_layers(), properties)
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    margin = die_width * 0.01
    box = db.DBox(die[0] - margin, legend_bottom - margin, die[2] + margin, die[3] + margin).transformed(db.DCplxTrans(layout.dbu))
    height = round(args.width * box.height() / box.width())
    view.save_image_with_options(args.png, args.width, height, 0, 1, 0, box, False)

    placed = sum(1 for unit in kind.values() if unit not in ("clock", "repair", "spare"))
    print(f"{args.png}: {len(kind)} cells, {placed} in units ({joined} by their neighbours), "
          f"{counts['clock']} clock tree, {counts['repair'] - alone} repair buffers, {counts['spare']} spares, "
          f"{alone} logic of no unit")
    # where each unit sits, as the middle 90% of its cell centres in microns
    centres = collections.defaultdict(list)
    for raw, cell, x, y, _ in components:
        if raw in kind:
            width, height = sizes[cell]
            centres[kind[raw]].append((x / per_micron + width / 2, y / per_micron + height / 2))
    for unit in [unit for unit, _, _, _ in UNITS] + [unit + "_shade" for unit in SHADES] + ["clock", "spare"]:
        xs = sorted(point[0] for point in centres[unit])
        ys = sorted(point[1] for point in centres[unit])
        low, high = len(xs) // 20, len(xs) - 1 - len(xs) // 20
        print(f"  {unit}: {len(xs)} cells, x {xs[low]:.1f} to {xs[high]:.1f}, y {ys[low]:.1f} to {ys[high]:.1f}")


if __name__ == "__main__":
    main()
