#!/usr/bin/env python3

import argparse
import collections
import re
import statistics

STATES = 64
UNIT = re.compile(r"^u_acs_array\.unit\[(\d+)\]\.")
METRIC = re.compile(r"^u_acs_array\.unit\[(\d+)\]\.u_acs\.metric\[(\d+)\]\$_DFF_P_$")
SHARED = re.compile(r"^u_acs_array\._\d+_$")


def read_regions(path):
    text = open(path).read()
    regions = {}
    for match in re.finditer(r"set region_members\((\S+)\) \[list (.*?)\]\n", text, re.S):
        for name in re.findall(r"\{([^}]*)\}", match.group(2)):
            regions[name] = match.group(1)
    return regions


def read_def(path):
    places = {}
    nets = {}
    section = None
    statement = ""
    for line in open(path):
        word = line.split()[:1]
        if word and word[0] in ("COMPONENTS", "NETS"):
            section = word[0]
            continue
        if word and word[0] == "END":
            section = None
            continue
        if section is None:
            continue
        statement += " " + line.strip()
        if not statement.rstrip().endswith(";"):
            continue
        parts = statement.split()
        statement = ""
        if parts[0] != "-":
            continue
        name = parts[1].replace("\\", "")
        if section == "COMPONENTS":
            match = re.search(r"\( (-?\d+) (-?\d+) \)", " ".join(parts))
            if match:
                places[name] = (int(match.group(1)), int(match.group(2)))
        else:
            pins = re.findall(r"\( (\S+) (\S+) \)", " ".join(parts))
            nets[name] = [(inst.replace("\\", ""), pin) for inst, pin in pins if inst != "PIN"]
    return places, nets


def distance(a, b, scale):
    return (abs(a[0] - b[0]) + abs(a[1] - b[1])) / scale


def main():
    parser = argparse.ArgumentParser(description="where the ACS units and their shared compare logic stand in a placed DEF")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--bands", required=True, help="bands.tcl of the placement")
    parser.add_argument("--dbu", type=float, default=1000.0)
    args = parser.parse_args()

    regions = read_regions(args.bands)
    places, nets = read_def(args.def_file)

    # metric registers of each unit, and the reach to its two successors
    metric_places = collections.defaultdict(list)
    for name, place in places.items():
        match = METRIC.match(name)
        if match:
            metric_places[int(match.group(1))].append(place)
    centres = {}
    for state, points in metric_places.items():
        centres[state] = (statistics.mean(p[0] for p in points), statistics.mean(p[1] for p in points))
    reach = []
    for state in range(STATES):
        for successor in (2 * state % STATES, (2 * state + 1) % STATES):
            reach.append(distance(centres[state], centres[successor], args.dbu))
    pair_reach = [distance(centres[s], centres[s + STATES // 2], args.dbu) for s in range(STATES // 2)]
    print("metric register centres, state: x y (um)")
    for state in range(0, STATES, 8):
        row = "  ".join(f"{s}: {centres[s][0] / args.dbu:.0f} {centres[s][1] / args.dbu:.0f}" for s in range(state, state + 8))
        print(f"  {row}")
    print(f"metric to successor: mean {statistics.mean(reach):.0f} um, max {max(reach):.0f} um")
    print(f"predecessor pair s and s + 32: mean {statistics.mean(pair_reach):.0f} um, "
          f"min {min(pair_reach):.0f} um, max {max(pair_reach):.0f} um")

    # the compare logic that synthesis shares between the two successors of a predecessor pair
    shared = [name for name in places if SHARED.match(name)]
    print(f"shared ACS cells outside the units: {len(shared)}")
    tiles = collections.Counter(regions.get(name, "none") for name in shared)
    print("  by region: " + " ".join(f"{tile} {count}" for tile, count in sorted(tiles.items())))

    # nets among the shared cells alone: in one tile or across two
    within = []
    across = []
    for name, pins in nets.items():
        cells = {inst for inst, _ in pins}
        if len(cells) < 2 or not all(SHARED.match(cell) for cell in cells):
            continue
        xs = [places[cell][0] for cell in cells]
        ys = [places[cell][1] for cell in cells]
        length = (max(xs) - min(xs) + max(ys) - min(ys)) / args.dbu
        if len({regions.get(cell) for cell in cells}) > 1:
            across.append(length)
        else:
            within.append(length)
    total = len(within) + len(across)
    if not within or not across:
        print(f"nets among shared cells: {total}")
        return
    print(f"nets among shared cells: {total}, in one region {len(within)} "
          f"(mean {statistics.mean(within):.0f} um), across regions {len(across)} "
          f"(mean {statistics.mean(across):.0f} um, {sum(length > 200 for length in across)} over 200 um)")


if __name__ == "__main__":
    main()
