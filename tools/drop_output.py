"""Copy a flat Verilog netlist with one output port turned into an inner wire."""

import re
import sys


def main():
    port = sys.argv[1]
    text = sys.stdin.read()
    header_end = text.index(");")
    header = text[:header_end]
    header = re.sub(r",\s*%s\b" % re.escape(port), "", header, count=1)
    header = re.sub(r"\b%s\s*,\s*" % re.escape(port), "", header, count=1)
    body = text[header_end:]
    body, count = re.subn(r"^(\s*)output(\s+(?:\[[^]]*\]\s*)?%s\s*;)" % re.escape(port), r"\1wire\2", body,
                          count=1, flags=re.M)
    if count != 1:
        sys.exit(f"no output {port}")
    sys.stdout.write(header + body)


if __name__ == "__main__":
    main()
