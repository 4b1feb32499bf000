"""Print one field of a design JSON for make: top, files, includes, defines or sdc."""

import json
import sys


def main():
    path, field = sys.argv[1], sys.argv[2]
    with open(path) as handle:
        design = json.load(handle)
    if field == "top":
        values = [design["top"]]
    elif field == "files":
        values = design["files"]
    elif field == "includes":
        values = design.get("inc") or []
    elif field == "defines":
        defines = design.get("defines") or {}
        if isinstance(defines, dict):
            values = [f"{name}={value}" for name, value in defines.items()]
        else:
            values = list(defines)
    elif field == "sdc":
        values = (design.get("flow") or {}).get("sdc") or []
    else:
        sys.exit(f"unknown field {field}")
    print(" ".join(values))


if __name__ == "__main__":
    main()
