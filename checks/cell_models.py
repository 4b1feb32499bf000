#!/usr/bin/env python3
"""Write zero-delay Verilog models of the cells that a netlist uses, from the functions in the kit's Liberty."""

import argparse
import gzip
import re
import sys

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg", "supply0", "supply1"}

# Integrated clock gates hold their enable in a latch that is open while the clock is low; their Liberty gives
# that as a statetable, which is not translated, so the behaviour is written here.
CLOCK_GATES = {
    "ICGx*_ASAP7_75t_*": ("CLK", ["ENA", "SE"], "GCLK"),
    "sg13g2_slgcp_*": ("CLK", ["GATE", "SCE"], "GCLK"),
    "sg13g2_lgcp_*": ("CLK", ["GATE"], "GCLK"),
}

PHYSICAL = re.compile(r"^(TAPCELL|FILLER|FILLERxp5|DECAP|sg13g2_fill|sg13g2_decap|sg13g2_antennanp)")


class Unreadable(Exception):
    pass


def open_text(path):
    try:
        if path.endswith(".gz"):
            return gzip.open(path, "rt").read()
        return open(path).read()
    except OSError as error:
        raise Unreadable(f"{path}: {error}")


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    for match in re.finditer(r'"[^"]*"|[{}();:,]|[^\s{}();:,"]+', text):
        yield match.group(0)


def parse_group(stream):
    """Attributes and subgroups of one group, after its opening brace, as a nested dict/list structure."""
    group = {"attributes": {}, "groups": []}
    pending = []
    for token in stream:
        if token == "}":
            return group
        if token == "{":
            name = pending[0] if pending else ""
            arguments = [item.strip('"') for item in pending[1:] if item not in ("(", ")", ",")]
            child = parse_group(stream)
            child["name"] = name
            child["arguments"] = arguments
            group["groups"].append(child)
            pending = []
        elif token == ";":
            if len(pending) >= 3 and pending[1] == ":":
                group["attributes"][pending[0]] = " ".join(pending[2:]).strip('"')
            pending = []
        else:
            pending.append(token)
    raise Unreadable("a group has no closing brace")


def read_cells(paths, wanted):
    cells = {}
    for path in paths:
        text = open_text(path)
        for match in re.finditer(r"\bcell\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            if name not in wanted or name in cells:
                continue
            depth = 1
            for brace in re.compile(r"[{}]").finditer(text, match.end()):
                depth += 1 if brace.group(0) == "{" else -1
                if depth == 0:
                    break
            if depth:
                raise Unreadable(f"{path}: cell {name} has no closing brace")
            cells[name] = parse_group(tokens(text[match.end():brace.end()]))
    return cells


def expression(function, variables):
    """A Liberty boolean function as a fully parenthesized Verilog expression."""
    items = re.findall(r"[A-Za-z_][\w\[\]]*|[01]|[!'()*&+|^]|\S", function)
    position = 0

    def peek():
        return items[position] if position < len(items) else None

    def take():
        nonlocal position
        position += 1
        return items[position - 1]

    # precedence from low to high: or, and (also by juxtaposition), xor, not
    def disjunction():
        terms = [conjunction()]
        while peek() in ("+", "|"):
            take()
            terms.append(conjunction())
        return terms[0] if len(terms) == 1 else "(" + " | ".join(terms) + ")"

    def conjunction():
        terms = [exclusive()]
        while peek() is not None and peek() not in ("+", "|", ")", "^"):
            if peek() in ("*", "&"):
                take()
            terms.append(exclusive())
        return terms[0] if len(terms) == 1 else "(" + " & ".join(terms) + ")"

    def exclusive():
        terms = [negation()]
        while peek() == "^":
            take()
            terms.append(negation())
        return terms[0] if len(terms) == 1 else "(" + " ^ ".join(terms) + ")"

    def negation():
        if peek() == "!":
            take()
            return "(~" + negation() + ")"
        term = primary()
        while peek() == "'":
            take()
            term = "(~" + term + ")"
        return term

    def primary():
        item = take() if peek() is not None else None
        if item == "(":
            inner = disjunction()
            closing = take() if peek() is not None else None
            if closing != ")":
                raise Unreadable(f"function {function!r} has unbalanced parentheses")
            return inner
        if item in ("0", "1"):
            return "1'b" + item
        if item and (item[0].isalpha() or item[0] == "_"):
            if item not in variables:
                raise Unreadable(f"function {function!r} names {item}, which is no pin or state")
            return item
        raise Unreadable(f"function {function!r} has {item!r} where an operand belongs")

    result = disjunction()
    if position != len(items):
        raise Unreadable(f"function {function!r} is not read to its end")
    return result


def clock_gate_of(name):
    for pattern, pins in CLOCK_GATES.items():
        if re.fullmatch(pattern.replace("*", ".*"), name):
            return pins
    return None


def model(name, cell):
    gate = clock_gate_of(name)
    pins = {}
    for group in cell["groups"]:
        if group["name"] == "pin":
            for pin in group["arguments"]:
                pins[pin] = group["attributes"]
        elif group["name"] == "bus":
            raise Unreadable(f"{name} has a bus, which is not modelled")
    directions = {pin: attributes.get("direction", "").strip('"') for pin, attributes in pins.items()}
    ports = [pin for pin in pins if directions[pin] in ("input", "output", "inout")]
    inputs = [pin for pin in ports if directions[pin] == "input"]
    outputs = [pin for pin in ports if directions[pin] == "output"]
    declarations = [f"input wire {pin}" for pin in inputs] + [f"output wire {pin}" for pin in outputs]
    lines = [f"module {name} ({', '.join(declarations)});"]

    if gate:
        clock, enables, gated = gate
        if set(inputs + outputs) != {clock, gated, *enables}:
            raise Unreadable(f"{name} has pins {sorted(inputs + outputs)}, not those of its clock gate model")
        lines.append("  reg enabled;")
        lines.append(f"  always_latch if (!{clock}) enabled = {' | '.join(enables)};")
        lines.append(f"  assign {gated} = {clock} & enabled;")
        lines.append("endmodule")
        return "\n".join(lines)

    variables = set(inputs)
    states = []
    for group in cell["groups"]:
        if group["name"] in ("ff", "latch"):
            states.append(group)
            variables.update(group["arguments"])
        elif group["name"] in ("statetable", "ff_bank", "latch_bank"):
            raise Unreadable(f"{name} has a {group['name']}, which is not modelled")

    for group in states:
        state, inverse = (group["arguments"] + [None, None])[:2]
        attributes = group["attributes"]
        clear = attributes.get("clear")
        preset = attributes.get("preset")
        if group["name"] == "ff":
            clocked = attributes.get("clocked_on")
            next_state = attributes.get("next_state")
            if not clocked or not next_state:
                raise Unreadable(f"{name} has a flip-flop without clocked_on or next_state")
            edge = re.fullmatch(r"\(?\s*(!?)\s*([A-Za-z_]\w*)\s*\)?", clocked)
            if not edge:
                raise Unreadable(f"{name} is clocked on {clocked!r}, which is not one pin")
            events = [("negedge " if edge.group(1) else "posedge ") + edge.group(2)]
            # A flop whose Liberty state is the complement of D (ASAP7's IQN) keeps the true value in its
            # register, so that a two-state simulation starts it at 0 like the RTL's register.
            stored, low, high, value = state, "1'b0", "1'b1", expression(next_state, variables)
            if takes_complement(next_state, variables):
                stored, low, high, value = inverse or f"{state}_true", "1'b1", "1'b0", f"(~{value})"
                lines.append(f"  reg {stored};")
                lines.append(f"  wire {state} = ~{stored};")
                inverse = None
            else:
                lines.append(f"  reg {state};")
            body = []
            if clear:
                events.append(asynchronous_event(name, clear))
                body.append(f"if ({expression(clear, variables)}) {stored} <= {low};")
            if preset:
                events.append(asynchronous_event(name, preset))
                body.append(f"{'else ' if body else ''}if ({expression(preset, variables)}) {stored} <= {high};")
            body.append(f"{'else ' if body else ''}{stored} <= {value};")
            lines.append(f"  always @({' or '.join(events)}) {' '.join(body)}")
        else:
            lines.append(f"  reg {state};")
            enable = attributes.get("enable")
            data = attributes.get("data_in")
            if not enable or not data:
                raise Unreadable(f"{name} has a latch without enable or data_in")
            body = []
            if clear:
                body.append(f"if ({expression(clear, variables)}) {state} = 1'b0;")
            if preset:
                body.append(f"{'else ' if body else ''}if ({expression(preset, variables)}) {state} = 1'b1;")
            body.append(f"{'else ' if body else ''}if ({expression(enable, variables)}) {state} = {expression(data, variables)};")
            lines.append(f"  always_latch {' '.join(body)}")
        if inverse:
            lines.append(f"  wire {inverse} = ~{state};")

    for pin in outputs:
        function = pins[pin].get("function")
        if function is None:
            raise Unreadable(f"{name}: output {pin} has no function")
        lines.append(f"  assign {pin} = {expression(function, variables)};")
    lines.append("endmodule")
    return "\n".join(lines)


def takes_complement(function, variables):
    """Whether a next-state function gives the complement of the D input while every other input is low."""
    if "D" not in variables:
        return False
    text = expression(function, variables).replace("1'b1", "1").replace("1'b0", "0").replace("~", "1 ^ ")
    values = [eval(text, {"__builtins__": {}}, {**{name: 0 for name in variables}, "D": data}) for data in (0, 1)]
    return values == [1, 0]


def asynchronous_event(name, condition):
    match = re.fullmatch(r"\(?\s*(!?)\s*([A-Za-z_]\w*)\s*('?)\s*\)?", condition)
    if not match:
        raise Unreadable(f"{name} has a clear or preset {condition!r} that is not one pin")
    return ("negedge " if match.group(1) or match.group(3) else "posedge ") + match.group(2)


def used_cells(paths):
    used = set()
    for path in paths:
        try:
            handle = open(path)
        except OSError as error:
            raise Unreadable(f"{path}: {error}")
        with handle:
            for line in handle:
                match = INSTANCE.match(line)
                if match and match.group(1) not in KEYWORDS:
                    used.add(match.group(1))
    if not used:
        raise Unreadable(f"no cell instance in {' '.join(paths)}")
    return used


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--netlist", nargs="+", required=True)
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()
    try:
        wanted = used_cells(arguments.netlist)
        cells = read_cells(arguments.liberty, wanted)
        physical = {name for name in wanted - set(cells) if PHYSICAL.match(name)}
        missing = sorted(wanted - set(cells) - physical)
        if missing:
            raise Unreadable(f"no Liberty cell for {' '.join(missing)}")
        text = ["// generated by checks/cell_models.py from " + " ".join(arguments.liberty), "`timescale 1ns/1ps"]
        for name in sorted(cells):
            text.append(model(name, cells[name]))
        # taps and fillers that the Liberty lacks have no pins
        for name in sorted(physical):
            text.append(f"module {name} ();\nendmodule")
    except Unreadable as error:
        print(f"FAIL cell models: {error}")
        return 1
    with open(arguments.output, "w") as handle:
        handle.write("\n".join(text) + "\n")
    print(f"cell models: {len(cells)} cells from Liberty, {len(physical)} taps and fillers without Liberty as empty modules")
    return 0


if __name__ == "__main__":
    sys.exit(main())
