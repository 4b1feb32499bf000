#!/usr/bin/env python3
"""Share of ASAP7 cells by threshold voltage in a netlist, against the specification's Vt mix."""

import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
DECLARATION = re.compile(r"^\s*(module|input|output|inout|wire|assign|endmodule|supply0|supply1)\b")
CONNECTION = re.compile(r"^\s*\.")
VT_SUFFIX = re.compile(r"_ASAP7_75t_(R|L|SL)$")
NAMES = {"R": "RVT", "L": "LVT", "SL": "SLVT"}

# cells with no logic function, left out of the count
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|FILLERxp5|DECAPx)")

SLVT_MAX_PCT = 25.0
RVT_MIN_PCT = 35.0


class Unreadable(Exception):
    pass


def count(path):
    try:
        handle = open(path)
    except OSError as error:
        raise Unreadable(f"{path}: {error}")
    counts = {"R": 0, "L": 0, "SL": 0}
    physical = {}
    unknown = {}
    modules = 0
    with handle:
        statement_open = False
        for number, line in enumerate(handle, start=1):
            text = line.strip()
            if not text or text.startswith("//"):
                continue
            if statement_open:
                statement_open = not text.endswith(";")
                continue
            if DECLARATION.match(text):
                modules += text.startswith("module")
                statement_open = not text.endswith(";") and not text.startswith("endmodule")
                continue
            match = INSTANCE.match(text)
            if not match:
                raise Unreadable(f"{path}:{number}: unparsed line {text[:80]!r}")
            statement_open = not text.endswith(";")
            cell = match.group(1)
            if PHYSICAL.match(cell):
                physical[cell] = physical.get(cell, 0) + 1
                continue
            vt = VT_SUFFIX.search(cell)
            if vt:
                counts[vt.group(1)] += 1
            else:
                unknown[cell] = unknown.get(cell, 0) + 1
    if modules != 1:
        raise Unreadable(f"{path}: {modules} modules, a flat netlist has one")
    return counts, physical, unknown


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    arguments = parser.parse_args()
    try:
        counts, physical, unknown = count(arguments.netlist)
    except Unreadable as error:
        print(f"FAIL vt mix: {error}")
        return 1
    if unknown:
        print(f"FAIL vt mix: cells without a Vt suffix: {' '.join(f'{cell} {number}' for cell, number in sorted(unknown.items()))}")
        return 1
    total = sum(counts.values())
    if total == 0:
        print(f"FAIL vt mix: no cell counted in {arguments.netlist}")
        return 1
    shares = {vt: 100.0 * number / total for vt, number in counts.items()}
    left_out = sum(physical.values())
    print(f"{arguments.netlist}: {total} cells counted (every instance with a Vt suffix, sequential, clock gate, buffer and tie cells included),"
          f" {left_out} taps, fillers and decaps left out")
    for vt in ("R", "L", "SL"):
        print(f"{NAMES[vt]} {counts[vt]} cells, {shares[vt]:.1f} %")
    misses = 0
    slvt_ok = shares["SL"] <= SLVT_MAX_PCT
    rvt_ok = shares["R"] >= RVT_MIN_PCT
    print(f"{'pass' if slvt_ok else 'FAIL'} SLVT {shares['SL']:.1f} % of cells, at most {SLVT_MAX_PCT:g} %")
    print(f"{'pass' if rvt_ok else 'FAIL'} RVT {shares['R']:.1f} % of cells, at least {RVT_MIN_PCT:g} %")
    misses += (not slvt_ok) + (not rvt_ok)
    print(f"FIGURE vt_rvt_pct {shares['R']:.2f}")
    print(f"FIGURE vt_lvt_pct {shares['L']:.2f}")
    print(f"FIGURE vt_slvt_pct {shares['SL']:.2f}")
    print(f"FIGURE vt_cells {total}")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
