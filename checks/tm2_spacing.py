#!/usr/bin/env python3
"""IHP TopMetal2 spacing of wide lines (the kit's TM2.bR) on a DEF or a GDS, measured with KLayout's region operations."""

import argparse
import os
import sys

import klayout.db as db

# the specification's rule: 5 um between TopMetal2 lines where one is wider than 5 um and they run side by side
# for over 50 um
SPACE_UM = 5.0
WIDE_UM = 5.0
RUN_UM = 50.0

# spacings up to this distance are reported, so that the closest qualifying pair gives the figure
SEARCH_UM = 100.0


class Unreadable(Exception):
    pass


def load(arguments):
    layout = db.Layout()
    options = db.LoadLayoutOptions()
    if arguments.def_file:
        path = arguments.def_file
        config = db.LEFDEFReaderConfiguration()
        config.map_file = arguments.map
        config.lef_files = arguments.lef
        config.read_lef_with_def = False
        config.produce_cell_outlines = False
        options.lefdef_config = config
    else:
        path = arguments.gds
    for name in [path] + (arguments.lef or []) + ([arguments.map] if arguments.def_file else []):
        if not os.path.isfile(name):
            raise Unreadable(f"{name}: no such file")
    try:
        layout.read(path, options)
    except RuntimeError as error:
        raise Unreadable(f"{path}: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        raise Unreadable(f"{path}: {len(tops)} top cells")
    layer, datatype = (int(part) for part in arguments.layer.split("/"))
    index = layout.find_layer(layer, datatype)
    if index is None:
        raise Unreadable(f"{path}: no layer {arguments.layer}")
    return layout, tops[0], index


def main():
    parser = argparse.ArgumentParser()
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--def", dest="def_file")
    source.add_argument("--gds")
    parser.add_argument("--lef", nargs="+", help="technology and cell LEF, for a DEF")
    parser.add_argument("--map", help="the kit's layer map from DEF purposes to GDS layers, for a DEF")
    parser.add_argument("--layer", default="134/0", help="TopMetal2 drawing")
    arguments = parser.parse_args()
    if arguments.def_file and (not arguments.lef or not arguments.map):
        print("FAIL tm2 spacing: a DEF needs --lef and --map")
        return 1

    try:
        layout, top, index = load(arguments)
    except Unreadable as error:
        print(f"FAIL tm2 spacing: {error}")
        return 1

    dbu = layout.dbu
    metal = db.Region(top.begin_shapes_rec(index))
    metal.merge()
    if metal.is_empty():
        print(f"FAIL tm2 spacing: no TopMetal2 shape on layer {arguments.layer}")
        return 1

    # the parts of the metal wider than the limit, found by shrinking and growing back by half of it
    half = int(round(WIDE_UM / 2 / dbu))
    wide = metal.sized(-half).sized(half) & metal

    # unshielded, because every wide part lies on its own metal and would hide its neighbours
    pairs = metal.separation_check(wide, int(round(SEARCH_UM / dbu)), metrics=db.Metrics.Projection,
                                   min_projection=int(round(RUN_UM / dbu)) + 1, shielded=False)
    # each place is found from both of its sides
    places = {}
    for pair in pairs.each():
        places.setdefault(str(pair.bbox()), (pair.distance() * dbu, pair.bbox()))
    distances = sorted(distance for distance, _ in places.values())
    violations = sorted((item for item in places.values() if item[0] < SPACE_UM - 1e-9), key=lambda item: item[0])

    print(f"{arguments.def_file or arguments.gds}: {metal.count()} TopMetal2 polygons, {wide.count()} wider than {WIDE_UM:g} um")
    if distances:
        print(f"{len(distances)} places within {SEARCH_UM:g} um where a line runs beside a wide line for over {RUN_UM:g} um,"
              f" closest {distances[0]:.3f} um")
    else:
        print(f"no wide line has a neighbour within {SEARCH_UM:g} um over a run of more than {RUN_UM:g} um")
    for distance, box in violations[:10]:
        print(f"  {distance:.3f} um at ({box.left * dbu:.2f} {box.bottom * dbu:.2f}) ({box.right * dbu:.2f} {box.top * dbu:.2f})")
    good = not violations
    print(f"{'pass' if good else 'FAIL'} TM2.bR: {len(violations)} {'place' if len(violations) == 1 else 'places'} closer than {SPACE_UM:g} um")
    print(f"FIGURE tm2_wide_space_violations {len(violations)}")
    print(f"FIGURE tm2_wide_min_space_um {distances[0]:.3f}" if distances else f"FIGURE tm2_wide_min_space_um {SEARCH_UM:g}")
    return 0 if good else 1


if __name__ == "__main__":
    sys.exit(main())
