#!/usr/bin/env python3
"""Functional patch of a routed start netlist towards a newly synthesized one, written as an odb script."""

import argparse
import collections
import json
import os
import random
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "checks"))
import cell_models  # noqa: E402

PATTERNS = 4096
MASK = (1 << PATTERNS) - 1
# a net that is 1 or 0 in fewer patterns than this is too rare to be matched by its patterns alone
RARE = 24
# a net of the start serves the patch only where its function is proved equal over at most this many leaves
SUPPORT_LIMIT = 20

TOKEN = re.compile(r"\\\S+\s|[A-Za-z_][\w$]*(?:\[\d+\])?|\d+'[bh][0-9a-fA-FxzXZ]+|[(),.;{}=\[\]:]|\S")


class Netlist:
    """Flat gate-level netlist: ports, instances with their pin nets, and nets joined by assigns."""

    def __init__(self, path):
        self.ports = {}
        self.instances = {}
        self.masters = {}
        alias = {}
        text = re.sub(r"/\*.*?\*/|//[^\n]*", " ", open(path).read(), flags=re.S)
        statements = text.split(";")
        for statement in statements:
            words = statement.split()
            if not words:
                continue
            head = words[0]
            if head in ("module", "endmodule", "wire"):
                continue
            if head in ("input", "output", "inout"):
                match = re.match(r"\s*\w+\s+(?:wire\s+)?(?:\[(\d+):(\d+)\])?\s*(.*)", statement, re.S)
                for name in match.group(3).replace(",", " ").split():
                    if match.group(1) is None:
                        self.ports[name] = head
                    else:
                        high, low = int(match.group(1)), int(match.group(2))
                        for bit in range(min(high, low), max(high, low) + 1):
                            self.ports[f"{name}[{bit}]"] = head
                continue
            if head == "assign":
                left, right = statement.split("assign", 1)[1].split("=")
                alias[net_name(left)] = net_name(right)
                continue
            match = re.match(r"\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", statement, re.S)
            if not match:
                continue
            master, name, body = match.groups()
            pins = {}
            for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)", body):
                if net.strip():
                    pins[pin] = net_name(net)
            name = name.lstrip("\\")
            self.instances[name] = pins
            self.masters[name] = master
        self.alias = alias
        for pins in self.instances.values():
            for pin, net in pins.items():
                pins[pin] = self.resolve(net)

    def resolve(self, net):
        seen = 0
        while net in self.alias and seen < 100:
            net = self.alias[net]
            seen += 1
        return net


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        return text[1:].strip()
    return text


class Library:
    """Output functions, sequential state and pin directions of the cells in use."""

    def __init__(self, paths, wanted):
        cells = cell_models.read_cells(paths, wanted)
        missing = set(wanted) - set(cells)
        if missing:
            raise SystemExit(f"no Liberty for {sorted(missing)[:5]}")
        self.cells = {}
        for name, group in cells.items():
            pins = {}
            state = None
            next_state = None
            gate = "clock_gating_integrated_cell" in group["attributes"]
            for sub in group["groups"]:
                if sub["name"] == "pin":
                    for pin in sub["arguments"]:
                        pins[pin] = sub["attributes"]
                elif sub["name"] in ("ff", "latch"):
                    state = sub["arguments"]
                    next_state = sub["attributes"].get("next_state") or sub["attributes"].get("data_in")
                elif sub["name"] == "statetable":
                    gate = True
            outputs = {pin: attributes.get("function") for pin, attributes in pins.items()
                       if attributes.get("direction") == "output"}
            inputs = [pin for pin, attributes in pins.items() if attributes.get("direction") == "input"]
            clock = [pin for pin, attributes in pins.items() if attributes.get("clock") == "true"]
            self.cells[name] = {"outputs": outputs, "inputs": inputs, "state": state, "next": next_state,
                                "gate": gate, "clock": clock}
        self.compiled = {}

    def sequential(self, master):
        cell = self.cells[master]
        return cell["state"] is not None or cell["gate"]

    def evaluate(self, master, pin, values):
        key = (master, pin)
        if key not in self.compiled:
            cell = self.cells[master]
            function = cell["outputs"][pin]
            if function is None:
                raise SystemExit(f"{master}/{pin} has no function")
            variables = set(cell["inputs"])
            text = cell_models.expression(function, variables)
            text = text.replace("1'b1", "M").replace("1'b0", "0").replace("(~", "(M ^ ")
            self.compiled[key] = eval("lambda M, " + ", ".join(sorted(variables) or ["_unused"]) + ": " + text)
        arguments = {pin_name: values[pin_name] for pin_name in self.cells[master]["inputs"]}
        if not arguments:
            arguments = {"_unused": 0}
        return self.compiled[key](MASK, **arguments)


class Signatures:
    """Random-pattern values of every net, from ports and register states drawn by name."""

    def __init__(self, netlist, library, seed):
        self.netlist = netlist
        self.library = library
        self.seed = seed
        self.driver = {}
        for name, pins in netlist.instances.items():
            cell = library.cells[netlist.masters[name]]
            for pin, net in pins.items():
                if pin in cell["outputs"]:
                    self.driver[net] = (name, pin)
        self.values = {}

    def variable(self, key):
        return random.Random(f"{self.seed}:{key}").getrandbits(PATTERNS)

    def of(self, net):
        if net in self.values:
            return self.values[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            value = self.leaf(current)
            if value is not None:
                self.values[current] = value
                stack.pop()
                continue
            name, pin = self.driver[current]
            pins = self.netlist.instances[name]
            master = self.netlist.masters[name]
            pending = [pins[input_pin] for input_pin in self.library.cells[master]["inputs"]
                       if pins.get(input_pin) is not None and pins[input_pin] not in self.values]
            if pending:
                stack.extend(pending)
                continue
            values = {input_pin: self.values[pins[input_pin]] if input_pin in pins else 0
                      for input_pin in self.library.cells[master]["inputs"]}
            self.values[current] = self.library.evaluate(master, pin, values)
            stack.pop()
        return self.values[net]

    def leaf(self, net):
        if net in ("1'b0", "1'h0"):
            return 0
        if net in ("1'b1", "1'h1"):
            return MASK
        if net in self.netlist.ports and net not in self.driver:
            return self.variable("port:" + net)
        if net not in self.driver:
            return 0
        name, pin = self.driver[net]
        master = self.netlist.masters[name]
        cell = self.library.cells[master]
        if cell["gate"]:
            return self.variable("gate:" + name)
        if cell["state"] is not None:
            state = self.variable("state:" + name)
            function = cell["outputs"][pin].strip()
            if function == cell["state"][0]:
                return state
            if function == cell["state"][1]:
                return MASK ^ state
            raise SystemExit(f"{master}/{pin} gives {function}, which is no state of the cell")
        return None


class Cone:
    """Support and exhaustive value of a net's cone over the register outputs and ports that feed it."""

    def __init__(self, signatures, limit):
        self.signatures = signatures
        self.limit = limit
        self.supports = {}

    def leaf_key(self, net):
        values = self.signatures
        if net in ("1'b0", "1'h0", "1'b1", "1'h1"):
            return ()
        if net not in values.driver:
            return ("port:" + net,) if net in values.netlist.ports else ()
        name, pin = values.driver[net]
        cell = values.library.cells[values.netlist.masters[name]]
        if cell["gate"]:
            return ("gate:" + name,)
        if cell["state"] is not None:
            return ("state:" + name,)
        return None

    def support(self, net):
        """The leaf names of the cone, or None where there are more than the limit."""
        if net in self.supports:
            return self.supports[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.supports:
                stack.pop()
                continue
            leaf = self.leaf_key(current)
            if leaf is not None:
                self.supports[current] = frozenset(leaf)
                stack.pop()
                continue
            name, _ = self.signatures.driver[current]
            pins = self.signatures.netlist.instances[name]
            inputs = [pins[pin] for pin in self.signatures.library.cells[self.signatures.netlist.masters[name]]["inputs"]
                      if pins.get(pin) is not None]
            pending = [item for item in inputs if item not in self.supports]
            if pending:
                stack.extend(pending)
                continue
            result = frozenset()
            for item in inputs:
                part = self.supports[item]
                if part is None:
                    result = None
                    break
                result = result | part
                if len(result) > self.limit:
                    result = None
                    break
            self.supports[current] = result
            stack.pop()
        return self.supports[net]

    def exhaustive(self, net, order):
        """The net's truth table over the leaves in order, as one integer of 2**len(order) bits."""
        size = 1 << len(order)
        full = (1 << size) - 1
        patterns = {}
        for index, key in enumerate(order):
            block = 1 << index
            unit = ((1 << block) - 1) << block
            value = 0
            for start in range(0, size, 2 * block):
                value |= unit << start
            patterns[key] = value
        values = {}
        stack = [net]
        while stack:
            current = stack[-1]
            if current in values:
                stack.pop()
                continue
            if current in ("1'b0", "1'h0"):
                values[current] = 0
            elif current in ("1'b1", "1'h1"):
                values[current] = full
            else:
                leaf = self.leaf_key(current)
                if leaf is not None:
                    if not leaf:
                        values[current] = 0
                    else:
                        key = leaf[0]
                        if key.startswith("state:"):
                            name, pin = self.signatures.driver[current]
                            cell = self.signatures.library.cells[self.signatures.netlist.masters[name]]
                            function = cell["outputs"][pin].strip()
                            values[current] = patterns[key] if function == cell["state"][0] else full ^ patterns[key]
                        else:
                            values[current] = patterns[key]
                    stack.pop()
                    continue
                name, pin = self.signatures.driver[current]
                master = self.signatures.netlist.masters[name]
                pins = self.signatures.netlist.instances[name]
                inputs = self.signatures.library.cells[master]["inputs"]
                pending = [pins[item] for item in inputs if pins.get(item) is not None and pins[item] not in values]
                if pending:
                    stack.extend(pending)
                    continue
                arguments = {item: values[pins[item]] if item in pins else 0 for item in inputs}
                key = (master, pin)
                library = self.signatures.library
                if key not in library.compiled:
                    library.evaluate(master, pin, {item: 0 for item in inputs})
                values[current] = library.compiled[key](full, **(arguments or {"_unused": 0}))
            stack.pop()
        return values[net]


def rare(value):
    ones = bin(value).count("1")
    return min(ones, PATTERNS - ones) < RARE


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--new", required=True, help="synthesized netlist of the changed RTL")
    parser.add_argument("--start", required=True, help="final netlist of the start layout")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--scan-from", required=True, help="pattern of the plain flip-flops")
    parser.add_argument("--scan-to", required=True, help="their scan twins, with the pattern's groups")
    parser.add_argument("--tie", nargs=2, action="append", default=[], metavar=("CELL", "PIN"))
    parser.add_argument("--changed", nargs="+", default=[],
                        help="registers whose next state the change alters, by name with * as wildcard")
    parser.add_argument("--whole", nargs="*", default=[],
                        help="new registers whose cones are copied whole up to registers and ports, so that layout can size them as one")
    parser.add_argument("--seed", default="eco")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--json", required=True)
    arguments = parser.parse_args()

    new = Netlist(arguments.new)
    start = Netlist(arguments.start)
    library = Library(arguments.liberty, set(new.masters.values()) | set(start.masters.values()))
    new_values = Signatures(new, library, arguments.seed)
    start_values = Signatures(start, library, arguments.seed)
    new_cones = Cone(new_values, SUPPORT_LIMIT)
    start_cones = Cone(start_values, SUPPORT_LIMIT)

    def proven(new_net, start_net):
        """Whether two nets with equal patterns compute the same function, by every value of their leaves."""
        support = new_cones.support(new_net)
        other = start_cones.support(start_net)
        if support is None or other is None or support != other:
            return False
        order = sorted(support)
        return new_cones.exhaustive(new_net, order) == start_cones.exhaustive(start_net, order)

    def registers(netlist):
        return {name for name, master in netlist.masters.items()
                if library.cells[master]["state"] is not None and not library.cells[master]["gate"]}

    new_registers = registers(new)
    start_registers = registers(start)
    removed = sorted(start_registers - new_registers)

    # registers whose next state changed, input pin by input pin apart from the clock and scan pins
    added = sorted(new_registers - start_registers)
    changed = []
    for name in sorted(new_registers & start_registers):
        master = new.masters[name]
        for pin in library.cells[master]["inputs"]:
            if pin in ("CLK", "CLK_N") or pin not in new.instances[name]:
                continue
            if new_values.of(new.instances[name][pin]) != start_values.of(start.instances[name][pin]):
                changed.append(name)
                break

    # Random patterns miss a change that shows under a rare condition only, such as one address, so the
    # changed registers are named, and a change that the patterns show must be among them.
    listed = [re.compile("^" + re.escape(pattern).replace("\\*", ".*") + "$") for pattern in arguments.changed]
    unlisted = [name for name in changed if not any(pattern.match(name) for pattern in listed)]
    if unlisted:
        raise SystemExit(f"{len(unlisted)} registers changed that are not listed, such as {unlisted[0]}")
    for pattern in listed:
        matched = [name for name in sorted(new_registers & start_registers) if pattern.match(name)]
        if not matched:
            raise SystemExit(f"listed register {pattern.pattern} matches no register of both netlists")
        changed.extend(name for name in matched if name not in changed)

    # start nets by their values; a net is matched only where its value is not rare
    by_value = {}
    for net in list(start_values.driver) + [port for port, kind in start.ports.items() if kind == "input"]:
        value = start_values.of(net)
        if rare(value):
            continue
        name, pin = start_values.driver.get(net, (None, None))
        master = start.masters.get(name)
        if master and library.cells[master]["gate"]:
            continue
        if value not in by_value or (by_value[value][0] is None and name is not None):
            by_value[value] = (name, pin, net)

    scan_from = re.compile("^" + arguments.scan_from + "$")
    whole_patterns = [re.compile("^" + re.escape(pattern).replace("\\*", ".*") + "$") for pattern in arguments.whole]

    def whole_cone(name):
        return any(pattern.match(name) for pattern in whole_patterns)
    tie_cells = dict(arguments.tie)

    lines = ["set block [ord::get_db_block]", "set db [ord::get_db]", ""]
    created = {}
    copies = {}
    net_count = 0
    reused = 0

    def start_reference(name, pin, net):
        if name is None:
            return f"[[$block findBTerm {{{net}}}] getNet]"
        return f"[start_net {{{name}}} {pin}]"

    def new_net():
        nonlocal net_count
        net_count += 1
        lines.append(f"set eco_net({net_count}) [odb::dbNet_create $block eco_net_{net_count}]")
        return f"$eco_net({net_count})"

    # A cone is copied up to registers and ports, and stops earlier at a net of the start whose function
    # is proved the same over every value of its leaves.
    def resolve(net, whole=False):
        nonlocal reused
        key = (net, "whole") if whole else net
        if key in created:
            return created[key]
        if net in new_values.driver:
            name, pin = new_values.driver[net]
            if name in added:
                reference = register_output(name, pin)
                created[net] = reference
                return reference
        value = new_values.of(net)
        match = by_value.get(value)
        boundary = match is not None and (match[0] is None or library.cells[start.masters[match[0]]]["state"] is not None)
        if match and not rare(value) and (boundary or not whole) and proven(net, match[2]):
            reused += 1
            created[key] = start_reference(*match)
            return created[key]
        if net not in new_values.driver:
            if net in ("1'b0", "1'b1"):
                return tie(net == "1'b1")
            raise SystemExit(f"net {net} has no driver and no match in the start")
        name, pin = new_values.driver[net]
        if name in start_registers:
            created[net] = f"[start_net {{{name}}} {pin}]"
            return created[net]
        if library.sequential(new.masters[name]):
            raise SystemExit(f"register output {name}/{pin} has no match in the start")
        copy(name, whole)
        return created[key]

    def tie(high):
        key = "tie_high" if high else "tie_low"
        if key in created:
            return created[key]
        cell, pin = arguments.tie[0] if high else arguments.tie[1]
        reference = new_net()
        index = len(copies)
        lines.append(f"set inst [odb::dbInst_create $block [$db findMaster {cell}] eco_tie_{index}]")
        lines.append(f"[$inst findITerm {pin}] connect {reference}")
        copies[f"eco_tie_{index}"] = cell
        created[key] = reference
        return reference

    def copy(name, whole):
        master = new.masters[name]
        pins = new.instances[name]
        cell = library.cells[master]
        outputs = {}
        for pin in cell["outputs"]:
            if pin in pins:
                outputs[pin] = new_net()
                created[(pins[pin], "whole") if whole else pins[pin]] = outputs[pin]
        instance = f"eco_{len(copies)}"
        copies[instance] = master
        inputs = {pin: resolve(pins[pin], whole) for pin in cell["inputs"] if pin in pins}
        lines.append(f"set inst [odb::dbInst_create $block [$db findMaster {master}] {instance}]")
        for pin, reference in list(outputs.items()) + list(inputs.items()):
            lines.append(f"[$inst findITerm {pin}] connect {reference}")

    flops = {}

    def register_output(name, pin):
        key = ("register", name, pin)
        if key not in created:
            created[key] = new_net()
            flops.setdefault(name, {})[pin] = created[key]
        return created[key]

    # new registers: the scan twin of each, its data pins from the copied cones
    plan = {"added": [], "changed": changed, "removed_from": []}
    for name in added:
        master = new.masters[name]
        if not scan_from.match(master):
            raise SystemExit(f"new register {name} is a {master}, which has no scan twin")
        twin = scan_from.sub(arguments.scan_to, master)
        pins = new.instances[name]
        for pin in library.cells[master]["outputs"]:
            if pin in pins:
                created[pins[pin]] = register_output(name, pin)
        clock_net = pins.get("CLK")
        siblings = sorted(other for other, other_pins in new.instances.items()
                          if other != name and other in start_registers and other_pins.get("CLK") == clock_net)
        if not siblings:
            raise SystemExit(f"new register {name} shares its clock with no register of the start")
        plan["added"].append({"name": name, "master": twin, "siblings": siblings})
    for entry in plan["added"]:
        name = entry["name"]
        pins = new.instances[name]
        lines.append(f"set inst [odb::dbInst_create $block [$db findMaster {entry['master']}] {{{name}}}]")
        for pin, reference in flops.get(name, {}).items():
            lines.append(f"[$inst findITerm {pin}] connect {reference}")
        for pin in library.cells[new.masters[name]]["inputs"]:
            if pin == "CLK" or pin not in pins:
                continue
            lines.append(f"[[$block findInst {{{name}}}] findITerm {pin}] connect {resolve(pins[pin], whole_cone(name))}")

    # Changed registers: where the start's driver of a data pin is the same cell as the new one and feeds
    # that pin alone, only its inputs that differ move; otherwise the pin moves to the copied cone.
    rewired = 0
    start_pin_count = collections.Counter(net for pins in start.instances.values() for net in pins.values())
    for name in changed:
        pins = new.instances[name]
        for pin in library.cells[new.masters[name]]["inputs"]:
            if pin == "CLK" or pin not in pins:
                continue
            start_net = start.instances[name].get(pin)
            if pin != "D" and new_values.of(pins[pin]) == start_values.of(start_net):
                continue
            driver = new_values.driver.get(pins[pin])
            old = start_values.driver.get(start_net)
            loads = start_pin_count[start_net]
            if (driver and old and new.masters[driver[0]] == start.masters[old[0]] and driver[1] == old[1]
                    and not library.sequential(new.masters[driver[0]]) and loads == 2
                    and len(library.cells[new.masters[driver[0]]]["outputs"]) == 1):
                new_pins = new.instances[driver[0]]
                old_pins = start.instances[old[0]]
                for input_pin in library.cells[new.masters[driver[0]]]["inputs"]:
                    if input_pin not in new_pins or input_pin not in old_pins:
                        continue
                    if proven(new_pins[input_pin], old_pins[input_pin]):
                        continue
                    reference = resolve(new_pins[input_pin])
                    lines.append(f"move_pin [[$block findInst {{{old[0]}}}] findITerm {input_pin}] {reference}")
                created[pins[pin]] = start_reference(old[0], old[1], start_net)
                rewired += 1
                continue
            reference = resolve(pins[pin])
            lines.append(f"move_pin [[$block findInst {{{name}}}] findITerm {pin}] {reference}")

    # registers that the new netlist no longer has, once their loads have moved
    for name in removed:
        lines.append(f"remove_register {{{name}}}")
    plan["removed_registers"] = removed

    header = [
        "set ::eco_pin_nets 0",
        "proc start_net {name pin} {",
        "  set iterm [[[ord::get_db_block] findInst $name] findITerm $pin]",
        "  set net [$iterm getNet]",
        "  if {$net eq \"NULL\"} {",
        "    set net [odb::dbNet_create [ord::get_db_block] eco_pin_[incr ::eco_pin_nets]]",
        "    $iterm connect $net",
        "  }",
        "  return $net",
        "}",
        "",
    ]
    # the new registers and their clock siblings, for the clock and scan steps of the stage
    lines.append("set ::eco_added {}")
    for entry in plan["added"]:
        siblings = " ".join("{" + name + "}" for name in entry["siblings"])
        lines.append(f"lappend ::eco_added [list {{{entry['name']}}} [list {siblings}]]")
    with open(arguments.tcl, "w") as handle:
        handle.write("\n".join(header + [escape_line(line) for line in lines]) + "\n")
    plan["copies"] = copies
    plan["nets"] = net_count
    with open(arguments.json, "w") as handle:
        json.dump(plan, handle, indent=1)
    print(f"registers: {len(added)} new, {len(changed)} changed ({rewired} by their drivers' inputs), {len(removed)} removed; "
          f"cells copied: {len(copies)}; "
          f"nets created: {net_count}; start nets reused: {reused}")


def escape_line(line):
    # odb names keep the bus brackets of escaped Verilog names as \[ and \]
    def fix(match):
        inner = match.group(1)
        inner = re.sub(r"(?<!\\)\[", r"\\[", inner)
        inner = re.sub(r"(?<!\\)\]", r"\\]", inner)
        return "{" + inner + "}"
    return re.sub(r"\{([^{}\s]*[.$][^{}\s]*)\}", fix, line)


if __name__ == "__main__":
    main()
