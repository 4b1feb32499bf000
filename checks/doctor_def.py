#!/usr/bin/env python3
"""Write a copy of a placed DEF with four planted faults, for the floorplan check to catch."""

import re
import sys


def main():
    source, target = sys.argv[1], sys.argv[2]
    text = open(source).read()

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
    text = text[:spare.start()] + spare.group(1) + str(int(spare.group(2)) + site) + spare.group(3) + text[spare.end():]

    open(target, "w").write(text)


if __name__ == "__main__":
    main()
