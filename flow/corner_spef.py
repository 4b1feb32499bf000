"""A corner's copy of the extracted parasitics, with every capacitance scaled through the C_UNIT line."""

import argparse
import shutil


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--factors", default="", help="corner and capacitance factor pairs; a corner not named keeps 1")
    parser.add_argument("--corner", required=True)
    parser.add_argument("source")
    parser.add_argument("target")
    arguments = parser.parse_args()

    words = arguments.factors.split()
    factors = dict(zip(words[0::2], (float(word) for word in words[1::2])))
    factor = factors.get(arguments.corner, 1.0)

    with open(arguments.source) as source, open(arguments.target, "w") as target:
        for line in source:
            words = line.split()
            if words[:1] == ["*C_UNIT"]:
                target.write(f"*C_UNIT {float(words[1]) * factor:g} {words[2]}\n")
                break
            if line.startswith("*NAME_MAP") or line.startswith("*D_NET"):
                raise SystemExit(f"{arguments.source}: no *C_UNIT line in the header")
            target.write(line)
        else:
            raise SystemExit(f"{arguments.source}: no *C_UNIT line in the header")
        shutil.copyfileobj(source, target, 1 << 20)
    print(f"{arguments.target}: capacitance {factor:g} times the extraction's")


if __name__ == "__main__":
    main()
