import argparse
import math
import pathlib
import random
import sys

import sova_model

REPOSITORY = pathlib.Path(__file__).resolve().parent.parent
TIMEOUT_CYCLES = 64
FIELDS = ("first rate scale timeout llr_a llr_b erase_a erase_b last end masked_a masked_b best best_bits best_rels "
          "term_bits term_rels bit rel ext_a ext_b mac_llr out_first out_last")


def gaussian(generator):
    # box-muller on random() alone, whose sequence is fixed across python versions
    first = generator.random()
    second = generator.random()
    return math.sqrt(-2.0 * math.log(1.0 - first)) * math.cos(2.0 * math.pi * second)


def information_bits(generator, length, terminated):
    if terminated:
        bits = [generator.getrandbits(1) for _ in range(max(0, length - 6))]
        return bits + [0] * (length - len(bits))
    return [generator.getrandbits(1) for _ in range(length)]


def de_bruijn(order=6):
    # every order-bit word appears once in a cycle of 2**order bits, so the encoder visits every state
    sequence = []
    word = [0] * (order + 1)

    def extend(position, period):
        if position > order:
            if order % period == 0:
                sequence.extend(word[1:period + 1])
            return
        word[position] = word[position - period]
        extend(position + 1, period)
        for value in range(word[position - period] + 1, 2):
            word[position] = value
            extend(position + 1, position)

    extend(1, 1)
    return sequence


def channel_pass(generator, length, rate, scale, terminated, sigma, gain=3.0, erasure=0.02, bits=None):
    if bits is None:
        bits = information_bits(generator, length, terminated)
    steps = []
    for index, coded in enumerate(sova_model.encode(bits)):
        values = []
        erased = []
        for coded_bit in coded:
            received = (1.0 - 2.0 * coded_bit) + sigma * gaussian(generator)
            values.append(sova_model.clamp(int(round(received * gain)), -16, 15))
            erased.append(1 if generator.random() < erasure else 0)
        if sova_model.punctured_b(rate, index):
            values[1] = 0
            erased[1] = 0
        steps.append((values[0], values[1], erased[0], erased[1]))
    return make_pass(steps, rate, scale, terminated)


def random_pass(generator, length, rate, scale, terminated, erasure=0.1):
    steps = []
    for _ in range(length):
        steps.append((
            generator.randint(-16, 15),
            generator.randint(-16, 15),
            1 if generator.random() < erasure else 0,
            1 if generator.random() < erasure else 0,
        ))
    return make_pass(steps, rate, scale, terminated)


def start_state_pass(generator, state, first_bit, length, scale, low=12, high=15):
    # a codeword from encoder start state `state` with strong LLRs, so the path from that offset state wins
    bits = [first_bit] + information_bits(generator, length - 1, True)
    steps = []
    for coded in sova_model.encode(bits, state):
        values = [-generator.randint(low, high) if coded_bit else generator.randint(low, high) for coded_bit in coded]
        steps.append((values[0], values[1], 0, 0))
    return make_pass(steps, 0, scale, True)


def constant_pass(steps, rate, scale, terminated=True):
    return make_pass(steps, rate, scale, terminated)


def make_pass(steps, rate, scale, terminated):
    return {"steps": steps, "rate": rate, "scale": scale, "terminated": terminated}


def case_sustained(generator):
    settings = [(0, 4, 0.75), (1, 3, 0.55), (0, 2, 0.8), (1, 6, 0.5), (0, 12, 0.7), (1, 1, 0.55)]
    lengths = [300, 280, 320, 260, 240, 300]
    return [channel_pass(generator, length, rate, scale, True, sigma)
            for length, (rate, scale, sigma) in zip(lengths, settings)]


def case_random(generator):
    passes = []
    for _ in range(6):
        length = generator.randint(20, 200)
        passes.append(random_pass(generator, length, generator.getrandbits(1), generator.randint(0, 15), True))
    return passes


def case_pauses(generator):
    return [
        channel_pass(generator, 150, 0, 3, True, 0.75),
        channel_pass(generator, 40, 1, 5, True, 0.55),
        channel_pass(generator, 200, 0, 4, True, 0.7),
    ]


def case_settings(generator):
    settings = [(0, 4), (1, 12), (0, 0), (1, 15)]
    return [channel_pass(generator, 250, rate, scale, True, 0.55 if rate else 0.75) for rate, scale in settings]


def case_short_after_long(generator):
    return [
        channel_pass(generator, 250, 0, 5, True, 0.75),
        channel_pass(generator, 8, 0, 5, True, 0.75),
        channel_pass(generator, 1, 0, 5, True, 0.75),
        channel_pass(generator, 12, 0, 5, True, 0.75),
        channel_pass(generator, 6, 0, 5, True, 0.75),
        channel_pass(generator, 250, 0, 5, True, 0.75),
        channel_pass(generator, 15, 1, 4, True, 0.55),
        channel_pass(generator, 3, 1, 4, True, 0.55),
        channel_pass(generator, 40, 1, 4, True, 0.55),
    ]


def case_extreme(generator):
    bits = information_bits(generator, 100, True)
    codeword = [(-16 if a else 15, -16 if b else 15, 0, 0) for a, b in sova_model.encode(bits)]
    random_extremes = [(generator.choice((-16, 15)), generator.choice((-16, 15)), 0, 0) for _ in range(100)]
    return [
        constant_pass(codeword, 0, 15),
        constant_pass(random_extremes, 1, 15),
        constant_pass([(-16, -16, 0, 0)] * 30, 0, 15),
        constant_pass([(15, 15, 0, 0)] * 30, 1, 15),
        constant_pass([(15, -16, 0, 0)] * 30, 0, 8),
    ]


def case_erased(generator):
    return [
        constant_pass([(generator.randint(-16, 15), generator.randint(-16, 15), 1, 1) for _ in range(40)], 0, 15),
        constant_pass([(generator.randint(-16, 15), generator.randint(-16, 15), 1, 1) for _ in range(40)], 1, 4),
    ]


def case_ties(generator):
    sparse = [(generator.choice((-1, 0, 0, 0, 1)), generator.choice((-1, 0, 0, 0, 1)), 0, 0) for _ in range(60)]
    return [
        constant_pass([(0, 0, 0, 0)] * 40, 0, 15),
        constant_pass([(0, 0, 0, 0)] * 40, 1, 15),
        constant_pass(sparse, 0, 15),
    ]


def case_timeout(generator):
    return [
        channel_pass(generator, 120, 0, 3, False, 0.75),
        channel_pass(generator, 60, 1, 9, True, 0.55),
        random_pass(generator, 10, 0, 12, False),
        channel_pass(generator, 30, 0, 4, True, 0.75),
    ]


def case_start_states(generator):
    return [start_state_pass(generator, state, first_bit, 14, 1)
            for _ in range(2) for state in range(64) for first_bit in (0, 1)]


def case_all_states(generator):
    sequence = de_bruijn()
    passes = []
    for index in range(12):
        bits = [sequence[(17 * index + i) % 64] for i in range(94)] + [0] * 6
        scale, sigma = ((2, 0.8), (3, 1.0))[index % 2]
        passes.append(channel_pass(generator, len(bits), 0, scale, True, sigma, bits=bits))
    return passes


CASES = {
    "sustained": (case_sustained, 101),
    "random": (case_random, 202),
    "pauses": (case_pauses, 303),
    "settings": (case_settings, 404),
    "short_after_long": (case_short_after_long, 505),
    "extreme": (case_extreme, 606),
    "erased": (case_erased, 707),
    "ties": (case_ties, 808),
    "timeout": (case_timeout, 909),
    "start_states": (case_start_states, 1010),
    "all_states": (case_all_states, 1111),
}


def hex_width(bits):
    return max(1, (bits + 3) // 4)


def pack(values, width):
    word = 0
    for index, value in enumerate(values):
        word |= (value & ((1 << width) - 1)) << (width * index)
    return word


def render(name, seed, passes, window):
    trellis = sova_model.Trellis(window)
    stored = window - 6
    bits_digits = hex_width(stored)
    rels_digits = hex_width(3 * stored)
    lines = []
    for one_pass in passes:
        steps = one_pass["steps"]
        rows, selected, outputs = sova_model.decode_pass(
            trellis, steps, one_pass["rate"], one_pass["scale"], one_pass["terminated"])
        timeout = 0 if one_pass["terminated"] else TIMEOUT_CYCLES
        last_index = len(steps) - 1
        for k, (llr_a, llr_b, erase_a, erase_b) in enumerate(steps):
            row = rows[k]
            choice = selected[k]
            output = outputs[k]
            is_end = k == last_index
            is_last = is_end and one_pass["terminated"]
            term_bits = pack(row["zero_bits"], 1) if is_last else 0
            term_rels = pack(row["zero_rels"], 3) if is_last else 0
            fields = [
                f"{1 if k == 0 else 0:x}",
                f"{one_pass['rate']:x}",
                f"{one_pass['scale']:x}",
                f"{timeout:04x}",
                f"{llr_a & 0x1f:02x}",
                f"{llr_b & 0x1f:02x}",
                f"{erase_a:x}",
                f"{erase_b:x}",
                f"{1 if is_last else 0:x}",
                f"{1 if is_end else 0:x}",
                f"{row['masked_a'] & 0x1f:02x}",
                f"{row['masked_b'] & 0x1f:02x}",
                f"{row['best']:02x}",
                f"{pack(row['best_bits'], 1):0{bits_digits}x}",
                f"{pack(row['best_rels'], 3):0{rels_digits}x}",
                f"{term_bits:0{bits_digits}x}",
                f"{term_rels:0{rels_digits}x}",
                f"{choice['bit']:x}",
                f"{choice['rel']:x}",
                f"{output['ext_a'] & 0x1f:02x}",
                f"{output['ext_b'] & 0x1f:02x}",
                f"{output['mac_llr'] & 0xf:x}",
                f"{output['first']:x}",
                f"{output['last']:x}",
            ]
            lines.append(" ".join(fields))
    header = [
        f"// generated by model/gen_cases.py (case {name}, seed {seed}, window {window}), do not edit",
        f"// {FIELDS}",
        f"{window:x} {len(lines):x} {len(passes):x}",
    ]
    return "\n".join(header + lines) + "\n"


def generate(window):
    texts = {}
    for name, (builder, seed) in CASES.items():
        passes = builder(random.Random(seed))
        texts[name] = render(name, seed, passes, window)
    return texts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--window", type=int, default=sova_model.DEFAULT_WINDOW)
    parser.add_argument("--output", type=pathlib.Path, default=REPOSITORY / "tests" / "cases")
    parser.add_argument("--check", action="store_true", help="compare with the files instead of writing them")
    arguments = parser.parse_args()
    if not 12 <= arguments.window <= 24:
        parser.error("window must be 12 to 24")

    texts = generate(arguments.window)
    failures = 0
    for name, text in texts.items():
        path = arguments.output / f"{name}.txt"
        if arguments.check:
            if not path.exists() or path.read_text() != text:
                print(f"FAIL {path} differs from the generator")
                failures += 1
            continue
        path.parent.mkdir(parents=True, exist_ok=True)
        path.write_text(text)
        print(f"{path.name}: {text.count(chr(10)) - 3} steps")
    if arguments.check:
        print(f"{'FAIL' if failures else 'PASS'} {len(texts) - failures} of {len(texts)} case files match")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
