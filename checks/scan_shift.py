#!/usr/bin/env python3
"""Shift a pattern through every scan chain of a netlist in Verilator, in test mode with scan_en high."""

import argparse
import os
import random
import re
import subprocess
import sys

# flops past the longest chain, so that every chain shows a long stretch of its pattern
EXTRA_CYCLES = 300


class Unreadable(Exception):
    pass


def read_chains(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise Unreadable(f"{path}: {error}")
    if not lines or not lines[0].split()[:3] == ["chain", "clock", "flops"]:
        raise Unreadable(f"{path}: no chain table header")
    chains = []
    for number, line in enumerate(lines[1:], start=2):
        if not line.strip():
            break
        match = re.match(r"^(\d+)\s+(\S+)\s+(\d+)\s+(\S+)\s+/\s+(\S+)\s*$", line)
        if not match:
            raise Unreadable(f"{path}:{number}: unparsed chain line {line!r}")
        chains.append({"index": int(match.group(1)), "clock": match.group(2), "flops": int(match.group(3)),
                       "first": match.group(4), "last": match.group(5)})
    if not chains:
        raise Unreadable(f"{path}: no chain listed")
    if [chain["index"] for chain in chains] != list(range(len(chains))):
        raise Unreadable(f"{path}: chains are not numbered 0 to {len(chains) - 1}")
    return chains


def shift_periods(sdc_path, time_unit_ns, clocks):
    try:
        text = open(sdc_path).read()
    except OSError as error:
        raise Unreadable(f"{sdc_path}: {error}")
    periods = {}
    for match in re.finditer(r"^\s*create_clock\b(.*)$", text, re.M):
        line = match.group(1)
        period = re.search(r"-period\s+([\d.]+)", line)
        port = re.search(r"\[get_ports\s+\{?(\w+)\}?\]", line)
        if period and port:
            periods[port.group(1)] = float(period.group(1)) * time_unit_ns
    missing = [clock for clock in clocks if clock not in periods]
    if missing:
        raise Unreadable(f"{sdc_path}: no create_clock on {' '.join(missing)}")
    return periods


def patterns(chains, length, seed):
    generator = random.Random(seed)
    return [[generator.randint(0, 1) for _ in range(length)] for _ in chains]


def bench(chains, pattern, periods, cycles):
    count = len(chains)
    clocks = sorted(periods)
    lines = ["`timescale 1ns/1ps", "module scan_shift_tb;"]
    lines.append("  logic clk = 0, pclk = 0;")
    for clock in clocks:
        lines.append(f"  always #({periods[clock] / 2:.4f}) {clock} = ~{clock};")
    lines.append(f"  logic [{count - 1}:0] scan_in, scan_out;")
    lines.append(f"  logic [{count - 1}:0] pattern [0:{cycles - 1}];")
    lines.append(f"  bit [{count - 1}:0] observed [0:{cycles - 1}];")
    lines.append("  sova dut (.clk(clk), .pclk(pclk), .rst_n(1'b1), .presetn(1'b1), .test_mode(1'b1), .scan_en(1'b1),")
    lines.append("    .scan_in(scan_in), .scan_out(scan_out),")
    lines.append("    .llr_valid(1'b0), .llr_a(5'd0), .llr_b(5'd0), .llr_erase_a(1'b0), .llr_erase_b(1'b0), .llr_last(1'b0),")
    lines.append("    .llr_ready(), .ext_valid(), .ext_ready(1'b1), .ext_a(), .ext_b(), .ext_last(), .ext_first(),")
    lines.append("    .mac_valid(), .mac_ready(1'b1), .mac_llr(), .mac_last(), .mac_first(),")
    lines.append("    .paddr(12'd0), .psel(1'b0), .penable(1'b0), .pwrite(1'b0), .pwdata(32'd0), .pstrb(4'd0), .pprot(3'd0),")
    lines.append("    .prdata(), .pready(), .pslverr());")
    lines.append("  initial begin")
    for cycle in range(cycles):
        word = "".join(str(pattern[chain][cycle]) for chain in reversed(range(count)))
        lines.append(f"    pattern[{cycle}] = {count}'b{word};")
    # inputs change and outputs are sampled at the falling edge, half a period from either rising edge
    lines.append("    scan_in = pattern[0];")
    lines.append(f"    for (int cycle = 0; cycle < {cycles}; cycle++) begin")
    lines.append("      @(negedge clk);")
    lines.append("      observed[cycle] = scan_out;")
    lines.append(f"      if (cycle + 1 < {cycles}) scan_in = pattern[cycle + 1];")
    lines.append("    end")
    lines.append(f"    for (int chain = 0; chain < {count}; chain++) begin")
    lines.append("      string bits;")
    lines.append("      bits = \"\";")
    lines.append(f"      for (int cycle = 0; cycle < {cycles}; cycle++) bits = {{bits, observed[cycle][chain] ? \"1\" : \"0\"}};")
    lines.append("      $display(\"observed %0d %s\", chain, bits);")
    lines.append("    end")
    lines.append("    $display(\"shift done\");")
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def judge(chain, sent, seen, inverting):
    """Whether the chain gives back its pattern after exactly its flop count, with the polarity its flops set."""
    flops = chain["flops"]
    invert = flops % 2 if inverting else 0
    own = sent[chain["index"]]
    compared = range(flops - 1, len(seen))
    errors = [cycle for cycle in compared if seen[cycle] != own[cycle - flops + 1] ^ invert]
    if not errors:
        return True, f"{flops} flops, pattern back {'inverted' if invert else 'true'} after {flops} cycles, {len(compared)} bits compared"
    return False, f"{flops} flops listed, {len(errors)} of {len(compared)} bits wrong from cycle {errors[0]}, {found(sent, seen, chain['index'])}"


def found(sent, seen, index):
    """Which pattern the output shows instead, and after how many stages, for the report."""
    for length in range(1, len(seen) - 64):
        for source in [index] + [other for other in range(len(sent)) if other != index]:
            for polarity in (0, 1):
                if all(seen[cycle] == sent[source][cycle - length + 1] ^ polarity for cycle in range(length - 1, len(seen))):
                    whose = "its pattern" if source == index else f"the pattern of chain {source}"
                    return f"it gives back {whose}{' inverted' if polarity else ''} after {length} cycles"
    return "no pattern comes back"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--models", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--time-unit-ns", type=float, required=True)
    parser.add_argument("--inverting", action="store_true", help="scan flops pass on QN, so each stage inverts")
    parser.add_argument("--work", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--jobs", type=int, default=4)
    arguments = parser.parse_args()

    try:
        for path in (arguments.netlist, arguments.models):
            if not os.path.isfile(path):
                raise Unreadable(f"{path}: no such file")
        chains = read_chains(arguments.chains)
        periods = shift_periods(arguments.sdc, arguments.time_unit_ns, ["clk", "pclk"])
    except Unreadable as error:
        print(f"FAIL scan shift: {error}")
        return 1

    cycles = max(chain["flops"] for chain in chains) + EXTRA_CYCLES
    sent = patterns(chains, cycles, arguments.seed)
    os.makedirs(arguments.work, exist_ok=True)
    bench_path = os.path.join(arguments.work, "scan_shift_tb.sv")
    with open(bench_path, "w") as handle:
        handle.write("// generated by checks/scan_shift.py\n" + bench(chains, sent, periods, cycles))

    objects = os.path.join(arguments.work, "obj")
    build = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN",
             "--top-module", "scan_shift_tb", "--Mdir", objects, "-MAKEFLAGS", "OPT_FAST=-O1", "-j", str(arguments.jobs), "-o", "scan_shift",
             arguments.models, arguments.netlist, bench_path]
    with open(os.path.join(arguments.work, "build.log"), "w") as log:
        if subprocess.run(build, stdout=log, stderr=subprocess.STDOUT).returncode != 0:
            print(f"FAIL scan shift: Verilator build failed, see {log.name}")
            return 1
    run_log = os.path.join(arguments.work, "run.log")
    try:
        with open(run_log, "w") as log:
            result = subprocess.run([os.path.join(objects, "scan_shift")], stdout=log, stderr=subprocess.STDOUT, timeout=600)
    except subprocess.TimeoutExpired:
        print("FAIL scan shift: simulation timed out")
        return 1
    output = open(run_log).read()
    if result.returncode != 0 or "shift done" not in output:
        print(f"FAIL scan shift: simulation did not finish, see {run_log}")
        return 1

    seen = {}
    for line in output.splitlines():
        match = re.match(r"^observed (\d+) ([01]+)$", line)
        if match:
            seen[int(match.group(1))] = [int(bit) for bit in match.group(2)]
    failing = 0
    print(f"{arguments.netlist}: shift at {periods['clk']:g} ns on clk and {periods['pclk']:g} ns on pclk, {cycles} cycles,"
          " test_mode 1, scan_en 1, resets released")
    for chain in chains:
        bits = seen.get(chain["index"])
        if bits is None or len(bits) != cycles:
            print(f"FAIL chain {chain['index']}: no output read")
            failing += 1
            continue
        good, text = judge(chain, sent, bits, arguments.inverting)
        failing += not good
        print(f"{'pass' if good else 'FAIL'} chain {chain['index']} ({chain['clock']}): {text}")
    print(f"FIGURE scan_chains {len(chains)}")
    print(f"FIGURE scan_chains_failing {failing}")
    print(f"FIGURE scan_flops {sum(chain['flops'] for chain in chains)}")
    return 1 if failing else 0


if __name__ == "__main__":
    sys.exit(main())
