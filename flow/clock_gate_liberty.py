"""A run-time copy of a Liberty file in which the clock arc of each enabled clock gate has no condition."""

import argparse
import gzip
import re
import sys

CELL = re.compile(r"^\s*cell\s*\(\s*\"?([^\s\")]+)")
GROUP = re.compile(r"^\s*(\w+)\s*\(")
# The timer reads this condition against a test enable held at 1 and then passes no rising edge, which leaves the
# registers behind the gate untimed in shift. Only the line's text is removed, so line numbers stay those of the kit.
CONDITION = re.compile(r"^(\s*)when\s*:\s*\"\(ENA\) \+ \(!ENA \* SE\)\"\s*;\s*$")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cells", default="ICG", help="prefix of the clock gate cells")
    parser.add_argument("source")
    parser.add_argument("target")
    arguments = parser.parse_args()

    opener = gzip.open if arguments.source.endswith(".gz") else open
    with opener(arguments.source, "rt") as source:
        lines = source.read().splitlines(keepends=True)

    cell = None
    depth = 0
    timing_depth = None
    kind = None
    blanked = 0
    for number, line in enumerate(lines):
        if (match := CELL.match(line)):
            cell = match.group(1)
        group = GROUP.match(line)
        if group and "{" in line and group.group(1) == "timing":
            timing_depth = depth
            kind = None
        if timing_depth is not None and "timing_type" in line:
            kind = line.split(":")[1].strip().rstrip(";").strip()
        match = CONDITION.match(line)
        if match and timing_depth is not None and cell and cell.startswith(arguments.cells) and kind and kind.startswith("combinational"):
            lines[number] = match.group(1) + "\n"
            blanked += 1
        depth += line.count("{") - line.count("}")
        if timing_depth is not None and depth <= timing_depth:
            timing_depth = None

    if not blanked:
        sys.exit(f"{arguments.source}: no clock gate arc with an enable condition")
    with open(arguments.target, "w") as target:
        target.writelines(lines)
    print(f"{arguments.target}: {blanked} clock gate arcs without their condition")


if __name__ == "__main__":
    main()
