"""A timing model with a margin on its port arcs: later setup, hold and latest clock-to-output, earlier earliest clock-to-output.

The latest clock-to-output may carry a margin of its own (--late-output-margin-ns), which defaults to --margin-ns."""

import argparse
import re
import sys

TIME_UNITS_NS = {"1ps": 0.001, "1ns": 1.0}
TABLES = ("cell_rise", "cell_fall", "rise_constraint", "fall_constraint")
GROUP = re.compile(r"^\s*(\w+)\s*\(")
ATTRIBUTE = re.compile(r"^\s*(\w+)\s*:\s*\"?([^\";]*)\"?\s*;")
VALUES = re.compile(r"values\s*\((.*?)\)\s*;", re.S)
NUMBER = re.compile(r"-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?")


def shifted(text, offset):
    return NUMBER.sub(lambda match: f"{float(match.group(0)) + offset:.6g}", text)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--margin-ns", type=float, required=True)
    parser.add_argument("--late-output-margin-ns", type=float)
    parser.add_argument("source")
    parser.add_argument("target")
    arguments = parser.parse_args()

    text = open(arguments.source).read()
    unit = re.search(r"^\s*time_unit\s*:\s*\"?(\w+)\"?\s*;", text, re.M)
    if not unit or unit.group(1) not in TIME_UNITS_NS:
        sys.exit(f"{arguments.source}: time unit not known")
    late_output_ns = arguments.margin_ns if arguments.late_output_margin_ns is None else arguments.late_output_margin_ns
    if arguments.margin_ns < 0 or late_output_ns < 0:
        sys.exit("a margin is never negative")
    margin = arguments.margin_ns / TIME_UNITS_NS[unit.group(1)]
    late_output = late_output_ns / TIME_UNITS_NS[unit.group(1)]

    # the sign of the margin for each table, from the timing group around it
    lines = text.splitlines(keepends=True)
    output = []
    kind = None
    early = False
    counts = {"later": 0, "earlier": 0}
    position = 0
    while position < len(lines):
        line = lines[position]
        group = GROUP.match(line)
        attribute = ATTRIBUTE.match(line)
        if group and group.group(1) == "timing":
            kind = None
            early = False
        elif attribute and attribute.group(1) == "timing_type":
            kind = attribute.group(2).strip()
        elif attribute and attribute.group(1) == "sdf_cond":
            early = True
        elif group and group.group(1) in TABLES and kind and re.match(r"(setup|hold)_|(rising|falling)_edge$", kind):
            block = []
            while True:
                block.append(lines[position])
                if "}" in lines[position]:
                    break
                position += 1
            sign = -1 if early and kind.endswith("_edge") else 1
            offset = late_output if kind.endswith("_edge") and not early else margin
            body = "".join(block)
            values = VALUES.search(body)
            if not values:
                sys.exit(f"{arguments.source}: a {group.group(1)} table without values")
            body = body[:values.start(1)] + shifted(values.group(1), sign * offset) + body[values.end(1):]
            output.append(body)
            counts["earlier" if sign < 0 else "later"] += 1
            position += 1
            continue
        output.append(line)
        position += 1

    text = "".join(output)
    note = (f"setup and hold {arguments.margin_ns:g} ns later, latest clock-to-output {late_output_ns:g} ns later and"
            f" earliest clock-to-output {arguments.margin_ns:g} ns earlier than written from the routed block")
    text = re.sub(r'^(\s*comment\s*:\s*)"[^"]*"', lambda match: f'{match.group(1)}"{note}"', text, count=1, flags=re.M)
    if not counts["later"]:
        sys.exit(f"{arguments.source}: no port arc")
    with open(arguments.target, "w") as target:
        target.write(text)
    print(f"{arguments.target}: {counts['later']} tables later ({arguments.margin_ns:g} ns, latest clock-to-output"
          f" {late_output_ns:g} ns), {counts['earlier']} earlier")


if __name__ == "__main__":
    main()
