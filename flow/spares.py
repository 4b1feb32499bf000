"""Islands of spare cells on a regular grid in each region of the floorplan's bands.

A region's grid has the fewest islands for which every point of the region lies within the region's
distance budget of its island's centre, measured as a wire runs (|dx| + |dy|). The budget is the kit's
reach target, or half of it in the control bands, less the island's own half extent, so that the
farthest cell of an island still meets the target.
"""

import argparse
import json
import math

import netlist

# the bands of the floorplan, by region of the spare grid; the control bands take half the reach
REGIONS = (
    ("datapath", ("acs", "best", "rea0", "rea1", "rea2", "rea3", "rea4", "rea5"), False),
    ("west", ("west",), True),
    ("east", ("east", "mac"), True),
    ("north", ("north",), True),
)


def union(boxes):
    return [min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[3] for b in boxes)]


def grid(width, height, budget):
    """Columns and rows with the fewest islands that keep half a cell's width and height within budget."""
    best = None
    for columns in range(1, 200):
        half_width = width / columns / 2
        if half_width >= budget:
            continue
        rows = max(1, math.ceil(height / (2 * (budget - half_width))))
        if best is None or columns * rows < best[0] * best[1]:
            best = (columns, rows)
    return best


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--floorplan", required=True)
    parser.add_argument("--bands", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--site", required=True)
    # function:master:count, one word each
    parser.add_argument("--cells", nargs="+", required=True)
    parser.add_argument("--reach-um", type=float, required=True)
    parser.add_argument("--rows", type=int, required=True)
    parser.add_argument("--json", required=True)
    parser.add_argument("--tcl", required=True)
    args = parser.parse_args()

    with open(args.floorplan) as handle:
        floorplan = json.load(handle)
    with open(args.bands) as handle:
        bands = json.load(handle)["bands"]
    sizes = netlist.cell_sizes(args.lef)
    _, row_height = netlist.site_size(args.lef, args.site)

    cells = []
    for word in args.cells:
        function, master, count = word.split(":")
        if master not in sizes:
            raise SystemExit(f"no LEF macro {master}")
        cells.append((function, master, int(count)))
    island_area = sum(sizes[m][0] * sizes[m][1] * n for _, m, n in cells)
    island_width = island_area / (row_height * args.rows)
    extent = island_width / 2 + row_height * args.rows / 2

    islands = []
    regions = []
    for region, names, control in REGIONS:
        box = union([bands[name]["box"] for name in names])
        width = box[2] - box[0]
        height = box[3] - box[1]
        reach = args.reach_um / 2 if control else args.reach_um
        budget = reach - extent
        columns, rows = grid(width, height, budget)
        regions.append({"region": region, "bands": list(names), "box": box, "reach_um": reach,
                        "columns": columns, "rows": rows,
                        "pitch_um": [round(width / columns, 3), round(height / rows, 3)]})
        for row in range(rows):
            for column in range(columns):
                x = box[0] + (column + 0.5) * width / columns
                y = box[1] + (row + 0.5) * height / rows
                islands.append({"name": f"spare_{region}_{row}_{column}", "region": region,
                                "x": round(x, 3), "y": round(y, 3)})

    core = floorplan["core"]
    summary = {"island_area_um2": round(island_area, 4), "island_width_um": round(island_width, 3),
               "island_extent_um": round(extent, 3), "islands": len(islands),
               "total_area_um2": round(island_area * len(islands), 3),
               "cells": [{"function": f, "master": m, "count": n} for f, m, n in cells],
               "regions": regions, "core": core, "sites": islands}
    with open(args.json, "w") as handle:
        json.dump(summary, handle, indent=1)

    with open(args.tcl, "w") as handle:
        handle.write(f"set spare_rows {args.rows}\n")
        handle.write("set spare_cells {\n")
        for function, master, count in cells:
            handle.write(f"  {{{function} {master} {count}}}\n")
        handle.write("}\nset spare_islands {\n")
        for island in islands:
            handle.write(f"  {{{island['name']} {island['x']} {island['y']} {island['region']}}}\n")
        handle.write("}\n")
    for region in regions:
        print(f"spares: {region['region']} {region['columns']} x {region['rows']} islands, pitch "
              f"{region['pitch_um'][0]} x {region['pitch_um'][1]} um, reach {region['reach_um']} um")
    print(f"spares: {len(islands)} islands of {island_area:.3f} um2, {island_area * len(islands):.1f} um2")


if __name__ == "__main__":
    main()
