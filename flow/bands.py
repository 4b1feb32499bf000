"""Placement regions of the data flow, with members found by instance name and by shared nets.

States stand in natural order from north to south in the ACS column and in every register-exchange
column, so that a state's two successors are neighbours and only the middle of the shuffle crosses.
The rotated order, kept for comparison, puts state s of column c in the row of s rotated right by c
bits, so that one predecessor of each row lies in the same row of the column to its west.
"""

import argparse
import collections
import fnmatch
import json
import re

import netlist

# bands by the first part of the instance name, first match wins; the data flows west to east
BANDS = [
    ("north", ["u_apb_regs", "u_config_sync", "u_pclk_reset"]),
    ("west", ["u_llr_input", "u_branch_metric", "u_pass_control"]),
    ("acs", ["u_acs_array"]),
    ("best", ["u_best_state"]),
    ("rea", ["u_rea_array"]),
    ("mac", ["u_mac_fifo"]),
    ("east", ["u_row_select", "u_output_stage", "u_llr_store", "u_*fifo*"]),
]
MIDDLE = ["west", "acs", "best", "rea", "east"]

# no band narrower than this share of the core, so that small units still get rows to spread in
LEAST_WIDTH = 0.015
TILE_STATES = 8
STATES = 64
STATE_BITS = 6

# a net with more pins than this (clocks, enables, broadcast decisions) says nothing about place
LOCAL_FANOUT = 12

# units whose registers stand in their band while their logic goes where its nets lead
BY_NEIGHBOURS = ["u_row_select"]
REGISTER = re.compile(r"^(DFF|SDF|sg13g2_s?dfrbp)")

STATE_NAME = re.compile(r"\.(?:unit|row)\[(\d+)\]\.")
COLUMN_NAME = re.compile(r"^u_rea_array\.slice\[(\d+)\]\.")


def row_of(state, column, order):
    """Row of a state in a register-exchange column, counted from the north."""
    if order == "natural":
        return state
    shift = column % STATE_BITS
    return ((state >> shift) | (state << (STATE_BITS - shift))) & (STATES - 1)


def band_of(name):
    unit = name.split(".")[0] if "." in name else ""
    for band, patterns in BANDS:
        if any(fnmatch.fnmatchcase(unit, pattern) for pattern in patterns):
            return band
    return None


def connections(netlist_path, outputs):
    """Nets of every instance, and the nets that it drives, from the pin lines of the flat netlist."""
    pins = collections.defaultdict(list)
    driven = collections.defaultdict(list)
    cell = None
    current = None
    pin = re.compile(r"^\s*\.(\w+)\((.*)\),?\s*$")
    with open(netlist_path) as handle:
        for line in handle:
            match = netlist.INSTANCE.match(line)
            if match and match.group(1) not in ("module",):
                cell = match.group(1)
                current = match.group(2).lstrip("\\")
                continue
            if current is None:
                continue
            if line.strip() == ");":
                current = None
                continue
            match = pin.match(line)
            if match:
                net = match.group(2).strip()
                pins[current].append(net)
                if match.group(1) in outputs.get(cell, ()):
                    driven[current].append(net)
    return pins, driven


def spread_labels(members, labels, pins):
    """Tile of each unlabelled cell from the labelled cells that share its local nets."""
    net_members = collections.defaultdict(list)
    for name in members:
        for net in pins.get(name, []):
            net_members[net].append(name)
    local = {net: names for net, names in net_members.items() if len(names) <= LOCAL_FANOUT}
    for _ in range(6):
        changed = False
        for name in members:
            if name in labels:
                continue
            votes = collections.Counter()
            for net in pins.get(name, []):
                for other in local.get(net, []):
                    if other in labels:
                        votes[labels[other]] += 1
            if votes:
                labels[name] = votes.most_common(1)[0][0]
                changed = True
        if not changed:
            break
    return labels


def spread_by_loads(members, labels, pins, driven):
    """Tile of each unlabelled cell from the labelled cells on the local nets that it drives."""
    net_members = collections.defaultdict(list)
    for name in members:
        for net in pins.get(name, []):
            net_members[net].append(name)
    changed = True
    while changed:
        changed = False
        for name in members:
            if name in labels:
                continue
            votes = collections.Counter()
            for net in driven.get(name, []):
                loads = net_members.get(net, [])
                if len(loads) > LOCAL_FANOUT:
                    continue
                for other in loads:
                    if other in labels:
                        votes[labels[other]] += 1
            if votes:
                labels[name] = votes.most_common(1)[0][0]
                changed = True
    return labels


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--floorplan", required=True)
    parser.add_argument("--json", required=True)
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--state-order", choices=["natural", "rotated"], default="natural")
    args = parser.parse_args()

    with open(args.floorplan) as handle:
        plan = json.load(handle)
    x0, y0, x1, y1 = plan["core"]
    sizes = netlist.cell_sizes(args.lef)
    cells = netlist.instances(args.netlist)
    area = {name: sizes[cell][0] * sizes[cell][1] for cell, name in cells}
    pins, driven = connections(args.netlist, netlist.output_pins(args.lef))

    # band of each cell by its unit, the register-exchange array by column
    members = collections.defaultdict(list)
    for cell, name in cells:
        if name.split(".")[0] in BY_NEIGHBOURS and not REGISTER.match(cell):
            continue
        band = band_of(name)
        if band == "rea":
            match = COLUMN_NAME.match(name)
            band = f"rea{int(match.group(1))}" if match else None
        if band:
            members[band].append(name)
    columns = sorted((band for band in members if re.fullmatch(r"rea\d+", band)), key=lambda band: int(band[3:]))
    order = [band for band in MIDDLE if band in members and band != "rea"]
    if "east" in order:
        order[order.index("east"):order.index("east")] = columns
    else:
        order += columns

    # tiles of eight states in the ACS column and in each register-exchange column, by the state in
    # the name and then by the nets that a cell shares with its state's cells
    labels = {}
    for band, names in members.items():
        if band != "acs" and band not in columns:
            labels.update((name, band) for name in names)
            continue
        tiles = {}
        column = int(band[3:]) if band in columns else 0
        state_order = args.state_order if band in columns else "natural"
        for name in names:
            match = STATE_NAME.search(name)
            if match:
                tiles[name] = row_of(int(match.group(1)), column, state_order) // TILE_STATES
        # Synthesis shares the compare of a predecessor pair between the pair's two successors and
        # leaves it outside both units. A vote of all neighbours splits it between the tiles of the
        # two predecessors, so in the ACS column a cell follows its loads, which lie in one tile.
        if band == "acs":
            spread_by_loads(names, tiles, pins, driven)
        spread_labels(names, tiles, pins)
        labels.update((name, f"{band}_{tile}") for name, tile in tiles.items())

    # The placer keeps cells of no region out of every region, so the rest join the region of their
    # neighbours. The row select's logic goes this way too, into the columns whose bits it selects, so
    # that only the selected bits run east to its registers.
    everyone = [name for _, name in cells]
    by_name = len(labels)
    spread_labels(everyone, labels, pins)
    largest = collections.Counter(labels.values()).most_common(1)[0][0]
    loose = [name for name in everyone if name not in labels]
    labels.update((name, largest) for name in loose)
    band_area = collections.Counter()
    for name, label in labels.items():
        band_area[label.split("_")[0]] += area[name]
    total = sum(area.values())
    if "mac" in band_area:
        band_area["east"] += band_area["mac"]

    # north and south strips across the whole width, by their share of the cell area
    boxes = {}
    heights = {}
    for band in ("north", "south"):
        share = band_area[band] / total
        heights[band] = (y1 - y0) * max(LEAST_WIDTH, share) if band in members else 0.0
    middle_low = y0 + heights["south"]
    middle_high = y1 - heights["north"]
    if "south" in members:
        boxes["south"] = (x0, y0, x1, middle_low)
    if "north" in members:
        boxes["north"] = (x0, middle_high, x1, y1)

    # middle bands from west to east, each as wide as its share of the remaining area
    middle_area = sum(band_area[band] for band in order)
    shares = {band: max(LEAST_WIDTH, band_area[band] / middle_area) for band in order}
    x = x0
    for band in order:
        width = (x1 - x0) * shares[band] / sum(shares.values())
        boxes[band] = (x, middle_low, x + width, middle_high)
        x += width

    # The MAC buffer takes the south end of the east band, beside the MAC pins, which the pin
    # placement puts below the extrinsic ones; left free, the placer put it at the north end on IHP.
    # Its part of the band follows its share of the band's cell area, so that the rest of the band,
    # which holds the LLR store too, is no denser than the band as a whole.
    if "mac" in members and "east" in boxes:
        mac_share = max(LEAST_WIDTH, band_area["mac"] / band_area["east"])
        east_x0, _, east_x1, _ = boxes["east"]
        mac_top = middle_low + (middle_high - middle_low) * mac_share
        boxes["mac"] = (east_x0, middle_low, east_x1, mac_top)
        boxes["east"] = (east_x0, mac_top, east_x1, middle_high)

    regions = {}
    tile_height = (middle_high - middle_low) / (STATES // TILE_STATES)
    for band, box in boxes.items():
        if band != "acs" and band not in columns:
            regions[band] = {"box": box, "members": []}
            continue
        for tile in range(STATES // TILE_STATES):
            top = middle_high - tile * tile_height
            regions[f"{band}_{tile}"] = {"box": (box[0], top - tile_height, box[2], top), "members": []}
    for name in everyone:
        regions[labels[name]]["members"].append(name)

    summary = {
        "cells": len(cells),
        "by_name": by_name,
        "by_neighbours": len(cells) - by_name - len(loose),
        "loose": len(loose),
        "bands": {band: {"box": [round(value, 3) for value in box],
                         "area_um2": round(band_area[band], 2)} for band, box in boxes.items()},
    }
    with open(args.json, "w") as handle:
        json.dump(summary, handle, indent=2)
        handle.write("\n")

    with open(args.tcl, "w") as handle:
        handle.write(f"# generated by flow/bands.py: {len(cells)} cells in {len(regions)} regions\n")
        for region, content in regions.items():
            if not content["members"]:
                continue
            box = " ".join(f"{value:.3f}" for value in content["box"])
            names = " ".join("{%s}" % name for name in content["members"])
            handle.write(f"set region_box({region}) {{{box}}}\n")
            handle.write(f"set region_members({region}) [list {names}]\n")
    print(json.dumps({key: summary[key] for key in ("cells", "by_name", "by_neighbours", "loose")}))
    print(" ".join(f"{band}:{boxes[band][2] - boxes[band][0]:.1f}" for band in order))


if __name__ == "__main__":
    main()
