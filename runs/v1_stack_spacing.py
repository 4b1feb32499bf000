#!/usr/bin/env python3
import argparse
import collections
import math
import os
import sys

import klayout.db as db

# ASAP7 V1.S.3: 30 nm corner to corner between two V1 cuts without an M2 end cap
CORNER_NM = 30.0
M1 = (19, 0)
V1 = (21, 0)

# a top-level M1 shape at least this long is a rail
RAIL_UM = 1.0


def shapes(layout, cell, layer, recursive):
    index = layout.find_layer(*layer)
    if index is None:
        return
    if recursive:
        iterator = cell.begin_shapes_rec(index)
        while not iterator.at_end():
            box = iterator.shape().bbox().transformed(iterator.trans())
            yield box, iterator.cell().name
            iterator.next()
    else:
        for shape in cell.shapes(index).each():
            yield shape.bbox(), cell.name


def origin(name):
    return "routed via" if name.startswith("VIA") else name


def main():
    parser = argparse.ArgumentParser(
        description="corner-to-corner space between the V1 cuts of the rail stacks and every other V1 cut, "
        "over the whole die")
    parser.add_argument("gds")
    parser.add_argument("--space", type=float, default=CORNER_NM, help="corner-to-corner space in nm")
    parser.add_argument("--list", type=int, default=20, help="pairs to print")
    arguments = parser.parse_args()

    if not os.path.isfile(arguments.gds):
        print(f"FAIL {arguments.gds}: no such file")
        return 1
    layout = db.Layout()
    layout.read(arguments.gds)
    tops = layout.top_cells()
    if len(tops) != 1:
        print(f"FAIL {arguments.gds}: {len(tops)} top cells")
        return 1
    top = tops[0]
    dbu_nm = layout.dbu * 1000.0
    space = round(arguments.space / dbu_nm)

    rails = db.Region()
    for box, _ in shapes(layout, top, M1, recursive=False):
        if box.width() * layout.dbu >= RAIL_UM:
            rails.insert(box)
    stacks = []
    others = []
    for box, name in shapes(layout, top, V1, recursive=True):
        if rails.interacting(db.Region(box)).is_empty():
            others.append((box, origin(name)))
        else:
            stacks.append(box)
    if not rails.count() or not stacks:
        print(f"FAIL {arguments.gds}: {rails.count()} rails and {len(stacks)} rail stack cuts")
        return 1

    # other cuts by grid square, a square as wide as the space searched and a cut
    square = space + max(box.width() for box in stacks)
    grid = collections.defaultdict(list)
    for entry in others:
        box = entry[0]
        for gx in range(box.left // square, box.right // square + 1):
            for gy in range(box.bottom // square, box.top // square + 1):
                grid[(gx, gy)].append(entry)

    corners = []
    sides = []
    for stack in stacks:
        seen = set()
        for gx in range((stack.left - space) // square, (stack.right + space) // square + 1):
            for gy in range((stack.bottom - space) // square, (stack.top + space) // square + 1):
                for box, name in grid.get((gx, gy), []):
                    if id(box) in seen:
                        continue
                    seen.add(id(box))
                    gap_x = max(box.left - stack.right, stack.left - box.right)
                    gap_y = max(box.bottom - stack.top, stack.bottom - box.top)
                    if gap_x < 0 or gap_y < 0:
                        distance = max(gap_x, gap_y, 0)
                        target = sides
                    else:
                        distance = math.hypot(gap_x, gap_y)
                        target = corners
                    if distance < space:
                        target.append((distance * dbu_nm, stack, box, name))

    print(f"{arguments.gds}: {rails.count()} rails, {len(stacks)} rail stack cuts, {len(others)} other V1 cuts")
    corners.sort(key=lambda pair: pair[0])
    for distance, stack, box, name in corners[:arguments.list]:
        centre = stack.center()
        print(f"corner {distance:.1f} nm at ({centre.x * layout.dbu:.3f}, {centre.y * layout.dbu:.3f}) um, "
              f"stack cut {stack.to_dtype(layout.dbu)} and {name} cut {box.to_dtype(layout.dbu)}")
    by_origin = collections.Counter(name for _, _, _, name in corners)
    for name, count in by_origin.most_common():
        print(f"corner pairs with {name}: {count}")
    if sides:
        closest = min(distance for distance, _, _, _ in sides)
        print(f"note: {len(sides)} aligned pairs closer than {arguments.space:g} nm (closest {closest:.1f} nm), "
              f"which V1.S.1 governs")
    print(f"FIGURE v1_stack_corner_pairs {len(corners)}")
    if corners:
        print(f"FAIL {len(corners)} pairs of a rail stack cut and another V1 cut closer than {arguments.space:g} nm "
              f"corner to corner, closest {corners[0][0]:.1f} nm")
        return 1
    print(f"PASS no V1 cut within {arguments.space:g} nm corner to corner of a rail stack cut")
    return 0


if __name__ == "__main__":
    sys.exit(main())
