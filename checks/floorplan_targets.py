#!/usr/bin/env python3
"""Hold a placed DEF and the flow's settings to the floorplan and scan targets."""

import argparse
import fnmatch
import re
import sys

KITS = {
    "asap7": {
        "signal_layers": ["M1", "M2", "M3", "M4", "M5", "M6", "M7"],
        "top_signal_layer": "M7",
        "supply_layers": ["M8", "M9"],
        "scan_input_pins": ["SI"],
        "scan_enable_pins": ["SE"],
    },
    "ihp": {
        "signal_layers": ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"],
        "top_signal_layer": "Metal5",
        "supply_layers": ["TopMetal1", "TopMetal2"],
        "scan_input_pins": ["SCD"],
        "scan_enable_pins": ["SCE"],
    },
}

PIN_SIDES = [
    ("llr_*", "west"),
    ("ext_*", "east"),
    ("mac_*", "east"),
    ("clk", "north"),
    ("rst_n", "north"),
    ("p*", "north"),
    ("test_mode", "south"),
    ("scan_*", "south"),
]

CLOCK_PORTS = ["clk", "pclk"]
SCAN_CHAINS = 9
UTILIZATION_PCT = 52.0
ASPECT_RATIO = 1.4
ASPECT_TOLERANCE = 0.02


class Unreadable(Exception):
    pass


def bare(name):
    return name.replace("\\", "")


def read_lef(paths):
    sites = {}
    masters = {}
    for path in paths:
        try:
            lines = open(path).read().splitlines()
        except OSError as error:
            raise Unreadable(f"{path}: {error}")
        site = None
        master = None
        pin = None
        for line in lines:
            words = line.split()
            if not words:
                continue
            if words[0] == "SITE" and master is None and len(words) == 2:
                site = words[1]
            elif words[0] == "MACRO" and len(words) == 2:
                master = {"area": 0.0, "class": ["CORE"], "pins": {}}
                masters[words[1]] = master
            elif words[0] == "END" and len(words) == 2:
                if site == words[1]:
                    site = None
                elif pin == words[1]:
                    pin = None
                elif master is not None and masters.get(words[1]) is master:
                    master = None
            elif words[0] == "SIZE" and len(words) >= 4:
                width, height = float(words[1]), float(words[3])
                if site is not None:
                    sites[site] = (width, height)
                elif master is not None and pin is None:
                    master["area"] = width * height
            elif master is not None and words[0] == "CLASS" and pin is None:
                master["class"] = [word for word in words[1:] if word != ";"]
            elif master is not None and words[0] == "PIN":
                pin = words[1]
                master["pins"][pin] = "INPUT"
            elif pin is not None and words[0] == "DIRECTION":
                master["pins"][pin] = words[1]
    if not masters:
        raise Unreadable("no cell in the LEF files")
    return sites, masters


def statements(text, section):
    start = re.search(rf"^\s*{section}\s+\d+\s*;", text, re.M)
    if not start:
        return []
    end = re.search(rf"^\s*END\s+{section}\b", text[start.end():], re.M)
    if not end:
        raise Unreadable(f"section {section} has no end")
    body = text[start.end():start.end() + end.start()]
    return [item.split() for item in body.split(";") if item.strip()]


def read_def(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise Unreadable(f"{path}: {error}")
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    die = re.search(r"DIEAREA\s+((?:\(\s*-?\d+\s+-?\d+\s*\)\s*)+);", text)
    if not units or not die:
        raise Unreadable(f"{path}: no units or die area")
    scale = float(units.group(1))
    points = [(int(x) / scale, int(y) / scale) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", die.group(1))]
    xs = [point[0] for point in points]
    ys = [point[1] for point in points]
    design = {"die": (min(xs), min(ys), max(xs), max(ys)), "rows": [], "components": {}, "pins": {}, "nets": {}, "special_layers": set()}

    for match in re.finditer(r"^\s*ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)", text, re.M):
        site, x, y, count_x, count_y, step_x, step_y = match.groups()
        design["rows"].append((site, int(x) / scale, int(y) / scale, int(count_x), int(count_y), int(step_x) / scale, int(step_y) / scale))

    for words in statements(text, "COMPONENTS"):
        if words[0] != "-":
            continue
        placed = None
        status = None
        orient = None
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER") and words[index + 1] == "(":
                placed = (int(words[index + 2]) / scale, int(words[index + 3]) / scale)
                status = word
                orient = words[index + 5]
        design["components"][bare(words[1])] = {"master": words[2], "placed": placed, "status": status, "orient": orient}

    for words in statements(text, "PINS"):
        if words[0] != "-":
            continue
        pin = {"layers": [], "placed": None, "direction": None, "use": "SIGNAL"}
        for index, word in enumerate(words):
            if word == "LAYER":
                pin["layers"].append(words[index + 1])
            elif word in ("PLACED", "FIXED", "COVER") and words[index + 1] == "(":
                pin["placed"] = (int(words[index + 2]) / scale, int(words[index + 3]) / scale)
            elif word == "DIRECTION":
                pin["direction"] = words[index + 1]
            elif word == "USE":
                pin["use"] = words[index + 1]
        design["pins"][bare(words[1])] = pin

    for words in statements(text, "NETS"):
        if words[0] != "-":
            continue
        connections = []
        index = 2
        while index + 3 < len(words) and words[index] == "(":
            connections.append((bare(words[index + 1]), words[index + 2]))
            index += 4
        design["nets"][bare(words[1])] = connections

    for words in statements(text, "SPECIALNETS"):
        for index, word in enumerate(words):
            if word in ("ROUTED", "NEW", "FIXED", "COVER") and index + 1 < len(words) and not words[index + 1].startswith("("):
                design["special_layers"].add(words[index + 1])
            if word == "LAYER":
                design["special_layers"].add(words[index + 1])
    return design


def read_settings(paths):
    settings = {}
    for path in paths:
        try:
            lines = open(path).read().splitlines()
        except OSError as error:
            raise Unreadable(f"{path}: {error}")
        for line in lines:
            match = re.match(r"^\s*(?:export\s+)?([A-Z_][A-Z0-9_]*)\s*[:?]?=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


class Report:
    def __init__(self):
        self.misses = 0

    def judge(self, ok, text):
        print(("pass " if ok else "FAIL ") + text)
        if not ok:
            self.misses += 1


def pin_side(location, die):
    x, y = location
    gaps = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
    return min(gaps, key=gaps.get)


def check_floorplan(design, sites, masters, settings, kit, tolerance, report):
    die = design["die"]
    width = die[2] - die[0]
    height = die[3] - die[1]
    report.judge(abs(width / height - ASPECT_RATIO) <= ASPECT_TOLERANCE, f"outline {width:.2f} x {height:.2f} um, ratio {width / height:.3f} against {ASPECT_RATIO}")

    if not design["rows"]:
        raise Unreadable("no rows in the DEF")
    core_area = 0.0
    for site, x, y, count_x, count_y, step_x, step_y in design["rows"]:
        if site not in sites:
            raise Unreadable(f"site {site} is in no LEF")
        site_width, site_height = sites[site]
        core_area += count_x * max(step_x, site_width) * count_y * site_height
    cell_area = 0.0
    unknown = set()
    macros = []
    unplaced = 0
    for name, component in design["components"].items():
        master = masters.get(component["master"])
        if master is None:
            unknown.add(component["master"])
            continue
        if master["class"][0] == "BLOCK":
            macros.append(name)
        if master["class"][:2] == ["CORE", "SPACER"]:
            continue
        if component["placed"] is None:
            unplaced += 1
        cell_area += master["area"]
    if unknown:
        raise Unreadable(f"cells in no LEF: {' '.join(sorted(unknown)[:5])}")
    utilization = 100.0 * cell_area / core_area
    report.judge(abs(utilization - UTILIZATION_PCT) <= tolerance, f"utilization {utilization:.1f}% ({cell_area:.1f} um2 of cells in {core_area:.1f} um2 of rows) against {UTILIZATION_PCT:.0f} +- {tolerance:g}")
    setting = settings.get("DIE_SIZE")
    fixed = [float(value) for value in setting.split()] if setting else []
    report.judge(len(fixed) == 2 and abs(fixed[0] - width) < 1e-3 and abs(fixed[1] - height) < 1e-3, f"flow setting DIE_SIZE {setting} against the outline")
    report.judge(unplaced == 0, f"{unplaced} cells unplaced")
    report.judge(not macros, f"{len(macros)} macros, none planned")

    misplaced = []
    missing = []
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        port = re.sub(r"\[\d+\]$", "", name)
        wanted = next((side for pattern, side in PIN_SIDES if fnmatch.fnmatchcase(port, pattern)), None)
        if wanted is None:
            missing.append(f"{name} (no side planned)")
            continue
        if pin["placed"] is None:
            missing.append(f"{name} (unplaced)")
            continue
        side = pin_side(pin["placed"], die)
        if side != wanted:
            misplaced.append(f"{name} on the {side} edge, planned {wanted}")
    signal_pins = [name for name, pin in design["pins"].items() if pin["use"] not in ("POWER", "GROUND")]
    report.judge(not misplaced and not missing, f"{len(signal_pins)} pins on their sides" + "".join(f"\n     {text}" for text in misplaced + missing))

    layers = KITS[kit]
    wrong_layers = sorted({layer for name in signal_pins for layer in design["pins"][name]["layers"] if layer not in layers["signal_layers"]})
    report.judge(not wrong_layers, f"pin layers within {layers['signal_layers'][0]} to {layers['top_signal_layer']}" + (f", found {' '.join(wrong_layers)}" if wrong_layers else ""))
    signal_layers = settings.get("SIGNAL_LAYERS", "")
    top_layer = signal_layers.split("-")[-1] if signal_layers else None
    report.judge(top_layer == layers["top_signal_layer"], f"flow setting SIGNAL_LAYERS {signal_layers or None}, top {top_layer} against {layers['top_signal_layer']}")
    grid_layers = design["special_layers"]
    missing_supply = [layer for layer in layers["supply_layers"] if layer not in grid_layers]
    report.judge(not missing_supply, f"power grid on {' '.join(layers['supply_layers'])}" + (f", missing {' '.join(missing_supply)}" if missing_supply else ""))


def driver_of(net, design, masters):
    for instance, pin in design["nets"].get(net, []):
        if instance == "PIN":
            if design["pins"].get(pin, {}).get("direction") == "INPUT":
                return ("port", pin)
            continue
        master = masters[design["components"][instance]["master"]]
        if master["pins"].get(pin) == "OUTPUT":
            return (instance, pin)
    return None


def net_of(instance, pin, pin_nets):
    return pin_nets.get((instance, pin))


def clock_root(instance, design, masters, pin_nets):
    for _ in range(64):
        net = net_of(instance, "CLK", pin_nets)
        if net is None:
            return None
        driver = driver_of(net, design, masters)
        if driver is None:
            return None
        if driver[0] == "port":
            return driver[1]
        instance = driver[0]
        pins = masters[design["components"][instance]["master"]]["pins"]
        if "CLK" not in pins:
            net = next((net_of(instance, name, pin_nets) for name in ("A", "I") if name in pins), None)
            driver = driver_of(net, design, masters) if net else None
            if driver is None:
                return None
            if driver[0] == "port":
                return driver[1]
            instance = driver[0]
            if "CLK" not in masters[design["components"][instance]["master"]]["pins"]:
                return None
    return None


def reaches_port(net, port, design, masters, pin_nets, levels=3):
    """A chain's end reaches its scan output directly, or through a few gates such as the test_mode gate and port buffers."""
    connections = design["nets"].get(net, [])
    if any(instance == "PIN" and pin == port for instance, pin in connections):
        return True
    if levels == 0:
        return False
    for instance, pin in connections:
        if instance == "PIN":
            continue
        pins = masters[design["components"][instance]["master"]]["pins"]
        if "CLK" in pins or pins.get(pin) == "OUTPUT":
            continue
        for output, direction in pins.items():
            if direction == "OUTPUT":
                following = pin_nets.get((instance, output))
                if following and reaches_port(following, port, design, masters, pin_nets, levels - 1):
                    return True
    return False


def read_spares(path):
    spares = []
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise Unreadable(f"{path}: {error}")
    for line in lines:
        if not line.strip() or line.startswith("#"):
            continue
        words = line.split()
        if len(words) != 7:
            raise Unreadable(f"{path}: unreadable line '{line}'")
        island, function, name, master, x, y, orient = words
        spares.append({"island": island, "function": function, "name": name, "master": master,
                       "placed": (float(x), float(y)), "orient": orient})
    if not spares:
        raise Unreadable(f"{path}: no spares listed")
    return spares


def check_spares(design, spares, report):
    """Every listed spare fixed at its place with its cell, and every island alike."""
    wrong = []
    for spare in spares:
        component = design["components"].get(spare["name"])
        if component is None:
            wrong.append(f"{spare['name']} missing")
            continue
        placed = component["placed"]
        if (component["master"] != spare["master"] or component["status"] != "FIXED" or placed is None
                or abs(placed[0] - spare["placed"][0]) > 1e-3 or abs(placed[1] - spare["placed"][1]) > 1e-3
                or component["orient"] != spare["orient"]):
            wrong.append(f"{spare['name']} is {component['master']} {component['status']} at {placed} {component['orient']}, "
                         f"listed {spare['master']} at {spare['placed']} {spare['orient']}")
    islands = {}
    for spare in spares:
        contents = islands.setdefault(spare["island"], {})
        contents[spare["master"]] = contents.get(spare["master"], 0) + 1
    kinds = {tuple(sorted(contents.items())) for contents in islands.values()}
    report.judge(not wrong, f"{len(spares)} spares in {len(islands)} islands fixed where the flow placed them"
                 + "".join(f"\n     {text}" for text in wrong[:10]))
    report.judge(len(kinds) == 1, f"{len(islands)} islands with the same cells" + ("" if len(kinds) == 1 else f", {len(kinds)} different contents"))


def check_scan(design, masters, kit, spares, report):
    layers = KITS[kit]
    pin_nets = {}
    for net, connections in design["nets"].items():
        for instance, pin in connections:
            pin_nets[(instance, pin)] = net
    spare_names = {spare["name"] for spare in spares}
    spare_flops = [name for name, component in design["components"].items() if name in spare_names
                   and any(pin in masters[component["master"]]["pins"] for pin in layers["scan_input_pins"])]
    untied = []
    for flop in spare_flops:
        island = flop.rsplit("_", 2)[0]
        for pin in layers["scan_input_pins"] + layers["scan_enable_pins"]:
            net = net_of(flop, pin, pin_nets)
            if net is None or not net.startswith(island + "_tie"):
                untied.append(f"{flop}/{pin} on {net}")
    report.judge(bool(spare_flops) and not untied, f"{len(spare_flops)} spare flops outside the chains, scan inputs on their islands' ties"
                 + "".join(f"\n     {text}" for text in untied[:10]))
    scan_flops = [name for name, component in design["components"].items() if name not in spare_names
                  and any(pin in masters[component["master"]]["pins"] for pin in layers["scan_input_pins"])]
    report.judge(bool(scan_flops), f"{len(scan_flops)} scan flops")
    if not scan_flops:
        return

    scan_input = {}
    for flop in scan_flops:
        pins = masters[design["components"][flop]["master"]]["pins"]
        scan_input[flop] = next(pin for pin in layers["scan_input_pins"] if pin in pins)
    followers = {}
    for flop in scan_flops:
        net = pin_nets.get((flop, scan_input[flop]))
        if net is not None:
            followers.setdefault(net, []).append(flop)

    visited = set()
    chained = 0
    for chain in range(SCAN_CHAINS):
        port_in = f"scan_in[{chain}]"
        port_out = f"scan_out[{chain}]"
        net = pin_nets.get(("PIN", port_in))
        flops = []
        ended = False
        for _ in range(len(scan_flops) + 1):
            nexts = [flop for flop in followers.get(net, []) if flop not in visited]
            if reaches_port(net, port_out, design, masters, pin_nets):
                ended = True
            if not nexts:
                break
            if len(nexts) > 1:
                report.judge(False, f"chain {chain} forks at net {net}")
                break
            flop = nexts[0]
            visited.add(flop)
            flops.append(flop)
            pins = masters[design["components"][flop]["master"]]["pins"]
            output = next((pin for pin in ("Q", "QN") if pin in pins and pin_nets.get((flop, pin))), None)
            net = pin_nets.get((flop, output)) if output else None
            if net is None:
                break
        roots = {clock_root(flop, design, masters, pin_nets) for flop in flops}
        chained += len(flops)
        report.judge(bool(flops) and ended, f"chain {chain}: {len(flops)} flops from {port_in}" + (f" to {port_out}" if ended else ", not reaching its scan output"))
        report.judge(len(roots) == 1 and roots <= set(CLOCK_PORTS), f"chain {chain}: clock domain {' '.join(sorted(str(root) for root in roots)) or 'none'}")
    report.judge(chained == len(scan_flops), f"{chained} of {len(scan_flops)} scan flops on a chain")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--kit", choices=sorted(KITS), required=True)
    parser.add_argument("--def", dest="def_file", required=True, help="placed DEF")
    parser.add_argument("--lef", nargs="+", required=True, help="technology and cell LEF files")
    parser.add_argument("--settings", nargs="+", required=True, help="the flow's make settings")
    parser.add_argument("--spares", required=True, help="the flow's spare list")
    parser.add_argument("--tolerance", type=float, default=2.0, help="utilization tolerance in percentage points")
    arguments = parser.parse_args()

    report = Report()
    try:
        sites, masters = read_lef(arguments.lef)
        design = read_def(arguments.def_file)
        settings = read_settings(arguments.settings)
        check_floorplan(design, sites, masters, settings, arguments.kit, arguments.tolerance, report)
        spares = read_spares(arguments.spares)
        check_spares(design, spares, report)
        check_scan(design, masters, arguments.kit, spares, report)
    except Unreadable as error:
        print(f"FAIL cannot read the inputs: {error}")
        return 2
    print(f"floorplan targets: {report.misses} missed")
    return 1 if report.misses else 0


if __name__ == "__main__":
    sys.exit(main())
