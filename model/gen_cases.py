import argparse
import math
import pathlib
import random
import sys

import sova_model

REPOSITORY = pathlib.Path(__file__).resolve().parent.parent
TIMEOUT_CYCLES = 64
FIELDS = ("first rate scale ext_scale timeout llr_a llr_b erase_a erase_b last end masked_a masked_b best best_bits "
          "best_rels term_bits term_rels bit rel ext_a ext_b mac_llr out_first out_last")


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


def make_pass(steps, rate, scale, terminated, ext_scale=0):
    return {"steps": steps, "rate": rate, "scale": scale, "ext_scale": ext_scale, "terminated": terminated}


def posteriors(one_pass):
    # (app, app - L) of both coded bits of every step at nominal timing, None where b is punctured
    trellis = sova_model.Trellis()
    rows, selected, outputs = sova_model.decode_pass(
        trellis, one_pass["steps"], one_pass["rate"], one_pass["scale"], one_pass["terminated"],
        ext_scale=one_pass["ext_scale"])
    results = []
    for k, (row, output) in enumerate(zip(rows, outputs)):
        pair = [(output["v_a"] + row["masked_a"], output["v_a"]), (output["v_b"] + row["masked_b"], output["v_b"])]
        if sova_model.punctured_b(one_pass["rate"], k):
            pair[1] = None
        results.append(pair)
    return results


def scaling_pass(generator, length, rate, scale, ext_scale, spacing, share=0.15, low=12, high=15, erasure=0.05,
                 rounds=0):
    # a strong codeword in which single LLRs are set so that v = app - L takes chosen values at reliability 7,
    # where app is 14 or -14; each round decodes the pass and aims again at the values that it still lacks
    coded = sova_model.encode(information_bits(generator, length, True))
    llrs = {}
    erasures = {}
    for index, coded_bits in enumerate(coded):
        for which, bit in enumerate(coded_bits):
            llrs[index, which] = -generator.randint(low, high) if bit else generator.randint(low, high)
            erasures[index, which] = 1 if generator.random() < erasure else 0
            if which == 1 and sova_model.punctured_b(rate, index):
                llrs[index, which] = generator.randint(-16, 15)

    def usable(index, which):
        return not (which == 1 and sova_model.punctured_b(rate, index))

    def aim(place, app, value):
        llr = app - value
        llrs[place] = -16 if llr == -15 and generator.getrandbits(1) else llr
        erasures[place] = 0

    queues = {}
    against_places = {}
    for index in range(length):
        for which in (0, 1):
            app = -14 if coded[index][which] else 14
            against = index % spacing == 0 and (index // spacing) % 2 == which
            if not usable(index, which) or not (against or (index % spacing != 0 and generator.random() < share)):
                continue
            if not queues.get((which, app, against)):
                if against:
                    queues[which, app, against] = list(range(-29, -14) if app < 0 else range(15, 30))
                else:
                    queues[which, app, against] = list(range(-14, 2) if app < 0 else range(-1, 15))
                generator.shuffle(queues[which, app, against])
            value = queues[which, app, against].pop()
            aim((index, which), app, value)
            if against:
                against_places[index, which] = value

    # first and last steps leave beside steps of other passes, and |v| of 15 to 19 differs at every factor
    for index in sorted({0, length - 1}):
        for which in (0, 1):
            if usable(index, which):
                app = -14 if coded[index][which] else 14
                aim((index, which), app, (1 if app > 0 else -1) * generator.randint(15, 19))

    every_value = set(range(-29, 30))
    for round_number in range(rounds + 1):
        steps = [(llrs[index, 0], llrs[index, 1], erasures[index, 0], erasures[index, 1]) for index in range(length)]
        one_pass = make_pass(steps, rate, scale, True, ext_scale)
        if round_number == rounds:
            break
        results = posteriors(one_pass)
        lacking = [every_value - {pair[which][1] for pair in results if pair[which]} for which in (0, 1)]
        if not lacking[0] and not lacking[1]:
            break
        # an aim against the coded bit replaces one that missed or is met twice, or keeps three steps clear
        counts = {}
        for pair in results:
            for which in (0, 1):
                if pair[which]:
                    counts[which, pair[which][1]] = counts.get((which, pair[which][1]), 0) + 1
        near = {index + offset for index, _ in against_places for offset in range(-3, 4)}
        for which in (0, 1):
            for value in sorted(lacking[which]):
                app = 14 if value >= 0 else -14
                if abs(value) >= 15:
                    places = [(index, other) for (index, other), target in against_places.items() if other == which
                              and results[index][which][0] == app
                              and (results[index][which][1] != target or counts[which, target] > 1)]
                    if not places:
                        places = [(index, which) for index in range(length) if results[index][which]
                                  and results[index][which][0] == app and index not in near]
                else:
                    places = [(index, which) for index in range(length) if results[index][which]
                              and results[index][which][0] == app and (index, which) not in against_places]
                if places:
                    place = generator.choice(places)
                    aim(place, app, value)
                    if abs(value) >= 15:
                        against_places[place] = value
                        near.update(range(place[0] - 3, place[0] + 4))
    return one_pass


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


def case_ext_scale(generator):
    # every factor at both rates, each pass's factor and rate unlike the pass before; the punctured code
    # decodes aims against the coded bit less well within the window, so rate 2/3 takes them more sparsely
    settings = [(1, 0, 8), (3, 1, 15), (2, 0, 12), (0, 1, 6), (3, 0, 4), (1, 1, 15), (0, 0, 5), (2, 1, 9)]
    passes = [scaling_pass(generator, 360 if rate == 0 else 240, rate, scale, ext_scale, 16 if rate else 4, rounds=6)
              for ext_scale, rate, scale in settings]
    short = [(12, 1, 0), (5, 3, 1), (3, 3, 1), (9, 2, 0), (1, 0, 0), (14, 0, 0)]
    passes += [scaling_pass(generator, length, rate, 7, ext_scale, 4) for length, ext_scale, rate in short]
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
    "ext_scale": (case_ext_scale, 1212),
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
            trellis, steps, one_pass["rate"], one_pass["scale"], one_pass["terminated"],
            ext_scale=one_pass["ext_scale"])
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
                f"{one_pass['ext_scale']:x}",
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
