#!/usr/bin/env python3
"""Signal nets whose wiring differs between the start layout and the layout of an engineering change, apart
from the nets whose pins the change moved, against the share of the start's signal nets that the change may
route again beyond its own."""

import argparse
import re
import sys


def nets(path):
    """Pins and wiring of every signal net in a DEF, by name."""
    text = open(path).read()
    match = re.search(r"^NETS\s+\d+\s*;(.*?)^END NETS", text, re.S | re.M)
    if not match:
        raise SystemExit(f"FAIL {path}: no NETS section")
    found = {}
    for entry in match.group(1).split(";"):
        entry = entry.strip()
        if not entry.startswith("-"):
            continue
        head, _, wiring = entry.partition("+ ROUTED")
        name = head.split()[1]
        pins = " ".join(sorted(re.findall(r"\(\s*(\S+\s+\S+)\s*\)", head)))
        found[name] = (pins, " ".join(wiring.split()))
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--start", required=True, help="DEF of the start layout")
    parser.add_argument("--final", required=True, help="DEF of the changed layout")
    parser.add_argument("--patch-nets", required=True, help="nets whose pins the change moved, one a line")
    parser.add_argument("--limit-pct", type=float, default=2.0)
    arguments = parser.parse_args()

    start = nets(arguments.start)
    final = nets(arguments.final)
    patch = {line.strip() for line in open(arguments.patch_nets) if line.strip()}
    if not start or not final:
        raise SystemExit("FAIL a DEF has no signal nets")

    changed = {name for name in final if name in start and final[name][1] != start[name][1]}
    own = {name for name in changed if name in patch or final[name][0] != start[name][0]}
    beyond = sorted(changed - own)
    share = 100.0 * len(beyond) / len(start)
    print(f"start signal nets {len(start)}, rerouted {len(changed)}, of them with moved pins {len(own)}, "
          f"new nets {len(set(final) - set(start))}, removed nets {len(set(start) - set(final))}")
    for name in beyond[:10]:
        print(f"  rerouted beyond the patch: {name}")
    print(f"FIGURE eco_nets_rerouted_beyond {len(beyond)}")
    print(f"FIGURE eco_nets_rerouted_beyond_pct {share:.2f}")
    if share >= arguments.limit_pct:
        print(f"FAIL {len(beyond)} nets ({share:.2f}%) rerouted beyond the patch, at most {arguments.limit_pct}%")
        sys.exit(1)
    print(f"pass {len(beyond)} nets ({share:.2f}%) rerouted beyond the patch, under {arguments.limit_pct}%")


if __name__ == "__main__":
    main()
