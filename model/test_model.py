import pathlib
import random
import subprocess
import sys
import tempfile

import numpy as np

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

import gen_cases
import sova_model

GENERATOR = pathlib.Path(__file__).resolve().parent / "gen_cases.py"


def noiseless_steps(bits, rate, magnitude=8):
    steps = []
    for index, (coded_a, coded_b) in enumerate(sova_model.encode(bits)):
        llr_b = 0 if sova_model.punctured_b(rate, index) else (-magnitude if coded_b else magnitude)
        steps.append((-magnitude if coded_a else magnitude, llr_b, 0, 0))
    return steps


def check_decoded(expected, decoded):
    errors = [index for index, (want, got) in enumerate(zip(expected, decoded)) if want != got]
    if len(expected) != len(decoded) or errors:
        raise AssertionError(f"{len(errors)} bit errors, first at {errors[:4]}, lengths {len(expected)} {len(decoded)}")


def gap_edges(generator, length, longest):
    edges = []
    edge = 0
    for _ in range(length):
        edges.append(edge)
        edge += 1 + (generator.randint(0, longest) if generator.random() < 0.3 else 0)
    return edges


def test_noiseless_decodes_without_errors():
    generator = random.Random(1)
    for window in (12, 16, 24):
        for rate in (0, 1):
            for terminated in (True, False):
                bits = gen_cases.information_bits(generator, 300, terminated)
                trellis = sova_model.Trellis(window)
                rows, selected, outputs = sova_model.decode_pass(
                    trellis, noiseless_steps(bits, rate), rate, 6, terminated)
                check_decoded(bits, [choice["bit"] for choice in selected])
                # the last six steps of a timed-out pass leave with reliability 0
                checked = len(bits) if terminated else len(bits) - 6
                for k, (coded, row, output) in enumerate(zip(sova_model.encode(bits)[:checked], rows, outputs)):
                    assert (output["ext_a"] + row["masked_a"] > 0) == (coded[0] == 0)
                    if not sova_model.punctured_b(rate, k):
                        assert (output["ext_b"] + row["masked_b"] > 0) == (coded[1] == 0)


def test_pass_of_n_steps_gives_n_outputs():
    generator = random.Random(2)
    window = 16
    trellis = sova_model.Trellis(window)
    drained = 0
    for length in (1, 5, 15, 16, 17, 120):
        for terminated in (True, False):
            one_pass = gen_cases.channel_pass(generator, length, length % 2, 7, terminated, 0.6)
            edges = gap_edges(generator, length, 30)
            rows, selected, outputs = sova_model.decode_pass(
                trellis, one_pass["steps"], one_pass["rate"], one_pass["scale"], terminated, edges)
            assert len(rows) == len(selected) == len(outputs) == length
            assert [output["first"] for output in outputs] == [1] + [0] * (length - 1)
            assert [output["last"] for output in outputs] == [0] * (length - 1) + [1 if terminated else 0]
            for k, choice in enumerate(selected):
                assert 0 <= choice["depth"] <= window - 1
                assert k <= choice["newest"] < length
                if choice["depth"] < 6:
                    assert choice["rel"] == (7 if choice["terminal"] else 0)
                drained += choice["depth"] < min(window - 1, length - 1 - k)
    assert drained > 0


def test_position_six_reliability_is_delta():
    generator = random.Random(3)
    trellis = sova_model.Trellis(16)
    for rate, scale in ((0, 4), (1, 15), (0, 1)):
        one_pass = gen_cases.channel_pass(generator, 200, rate, scale, True, 0.7)
        rows = sova_model.run_pass(trellis, one_pass["steps"], rate, scale)
        for row in rows:
            best = row["best"]
            assert row["best_rels"][0] == row["delta"][best]
            assert row["best_bits"][0] == row["decision"][best]
            magnitude = abs(int(row["difference"][best]))
            assert row["delta"][best] == min(7, (magnitude * scale) >> 4)


def test_modulo_metrics_match_integer_metrics():
    generator = random.Random(4)
    passes = gen_cases.case_extreme(generator) + gen_cases.case_sustained(generator)[:2]
    for one_pass in passes:
        trellis = sova_model.Trellis(16)
        metrics = None
        for index, (llr_a, llr_b, erase_a, erase_b) in enumerate(one_pass["steps"]):
            masked_a = sova_model.mask_llr(llr_a, erase_a, False)
            masked_b = sova_model.mask_llr(llr_b, erase_b, sova_model.punctured_b(one_pass["rate"], index))
            if index == 0:
                metrics = np.where(np.arange(64) == 0, 0, -128)
            metric = sova_model.branch_metrics(masked_a, masked_b)
            state = np.arange(64)
            candidate_0 = metrics[state >> 1] + metric
            candidate_1 = metrics[(state >> 1) + 32] - metric
            decision = (candidate_0 < candidate_1).astype(np.int64)
            metrics = np.where(decision == 1, candidate_1, candidate_0)
            assert metrics.max() - metrics.min() < 429
            result = trellis.step(masked_a, masked_b, index == 0, one_pass["scale"])
            assert np.array_equal(result["decision"], decision)
            best = int(np.flatnonzero(metrics == metrics.max())[0])
            assert result["best"] == best


def tournament(metrics):
    def beats(a, b):
        return sova_model.to_signed(int(metrics[a]) - int(metrics[b]), 10) > 0

    def node(group):
        # a lower state wins a tie, a higher one must beat every lower one
        for candidate in group:
            lower = all(beats(candidate, other) for other in group if other < candidate)
            higher = all(not beats(other, candidate) for other in group if other > candidate)
            if lower and higher:
                return candidate
        raise AssertionError("node without a winner")

    level = list(range(64))
    while len(level) > 1:
        level = [node(level[index:index + 4]) for index in range(0, len(level), 4)]
    return level[0]


def test_search_ties_go_to_lower_state():
    generator = random.Random(5)
    for _ in range(300):
        base = generator.randint(0, 1023)
        metrics = np.array([(base - generator.choice((0, 0, 1, 5, 100, 400))) % 1024 for _ in range(64)])
        assert sova_model.best_state(metrics) == tournament(metrics)
    assert sova_model.best_state(np.full(64, 1000)) == 0


def test_wrong_input_fails_checks():
    bits = gen_cases.information_bits(random.Random(6), 100, True)
    trellis = sova_model.Trellis(16)
    rows, selected, outputs = sova_model.decode_pass(trellis, noiseless_steps(bits, 0), 0, 6, True)
    decoded = [choice["bit"] for choice in selected]
    check_decoded(bits, decoded)
    wrong = list(bits)
    wrong[40] ^= 1
    try:
        check_decoded(wrong, decoded)
    except AssertionError:
        pass
    else:
        raise AssertionError("a flipped bit passed the decoding check")

    with tempfile.TemporaryDirectory() as directory:
        subprocess.run([sys.executable, str(GENERATOR), "--output", directory], check=True, capture_output=True)
        path = pathlib.Path(directory) / "random.txt"
        lines = path.read_text().split("\n")
        fields = lines[10].split(" ")
        fields[5] = f"{(int(fields[5], 16) + 1) & 0x1f:02x}"
        lines[10] = " ".join(fields)
        path.write_text("\n".join(lines))
        result = subprocess.run([sys.executable, str(GENERATOR), "--output", directory, "--check"],
                                capture_output=True, text=True)
        assert result.returncode == 1 and "FAIL" in result.stdout, result.stdout


# the specification's examples of the extrinsic scaling, v = 1, 3, 4, -4, 12, 24, 29 for EXT_SCALE 0 to 3
SCALING_EXAMPLES = {
    0: (1, 3, 4, -4, 12, 15, 15),
    1: (1, 3, 4, -4, 11, 15, 15),
    2: (1, 2, 3, -3, 9, 15, 15),
    3: (1, 2, 3, -3, 8, 15, 15),
}
SATURATION_START = {0: 15, 1: 17, 2: 20, 3: 24}


def check_scaling(function):
    for ext_scale, expected in SCALING_EXAMPLES.items():
        got = tuple(function(value, ext_scale) for value in (1, 3, 4, -4, 12, 24, 29))
        if got != expected:
            raise AssertionError(f"EXT_SCALE {ext_scale}: {got}, specification {expected}")
        for value in range(-29, 30):
            if function(-value, ext_scale) != -function(value, ext_scale):
                raise AssertionError(f"EXT_SCALE {ext_scale}: v = {value} and -v differ in more than sign")
            if (abs(function(value, ext_scale)) == 15) != (abs(value) >= SATURATION_START[ext_scale]):
                raise AssertionError(f"EXT_SCALE {ext_scale}: v = {value} saturation starts elsewhere")
            if ext_scale == 0 and function(value, 0) != sova_model.clamp(value, -15, 15):
                raise AssertionError(f"EXT_SCALE 0: v = {value} is not the release 1.1 function")


def truncated(value, ext_scale):
    return int(value * (8 - ext_scale) / 8)


def ties_towards_zero(value, ext_scale):
    magnitude = min(15, (abs(value) * (8 - ext_scale) + 3) // 8)
    return -magnitude if value < 0 else magnitude


def test_extrinsic_scaling_follows_examples():
    check_scaling(sova_model.scale_extrinsic)
    for wrong in (truncated, ties_towards_zero):
        try:
            check_scaling(wrong)
        except AssertionError:
            pass
        else:
            raise AssertionError(f"{wrong.__name__} passed the examples")


def test_ext_scale_case_meets_every_value():
    every_value = set(range(-29, 30))
    passes = gen_cases.case_ext_scale(random.Random(gen_cases.CASES["ext_scale"][1]))
    seen = set()
    for one_pass in passes:
        rate = one_pass["rate"]
        ext_scale = one_pass["ext_scale"]
        factor = 8 - ext_scale
        seen.add((ext_scale, rate))
        results = gen_cases.posteriors(one_pass)
        steps = one_pass["steps"]
        if len(steps) < 200:
            continue
        assert any(step[2] for step in steps) and any(step[3] for k, step in enumerate(steps)
                                                     if not sova_model.punctured_b(rate, k))
        assert rate == 0 or all(results[k][1] is None for k in range(1, len(steps), 2))
        for which in (0, 1):
            values = {pair[which][1] for pair in results if pair[which]}
            if rate == 0:
                assert values == every_value, (ext_scale, which, sorted(every_value - values))
            for sign in (1, -1):
                signed = {sign * value for value in values if sign * value > 0}
                assert max(signed) >= SATURATION_START[ext_scale], (ext_scale, rate, which, sign)
                assert SATURATION_START[ext_scale] - 1 in signed or rate == 1, (ext_scale, which, sign)
                assert factor == 8 or any(value * factor % 8 == 4 for value in signed), (ext_scale, rate, which, sign)
    assert seen == {(ext_scale, rate) for ext_scale in range(4) for rate in (0, 1)}


def test_case_files_match_generator():
    result = subprocess.run([sys.executable, str(GENERATOR), "--check"], capture_output=True, text=True)
    assert result.returncode == 0, result.stdout


def settings(registers):
    return (registers.rate, registers.scale, registers.ext_scale, registers.timeout, registers.transfers)


def test_unprivileged_writes_change_nothing():
    generator = random.Random(31)
    registers = sova_model.Registers()
    registers.write(sova_model.OFFSET_TIMEOUT, 0x1234, 3, 1)
    offsets = [4 * index for index in range(8)] + [1, 2, 3, 0x7FC, 0xFFF]
    for offset in offsets:
        for strobes in range(16):
            for prot in (0, 2, 4, 6):
                before = settings(registers)
                assert registers.write(offset, generator.getrandbits(32), strobes, prot), (offset, strobes, prot)
                assert settings(registers) == before, (offset, strobes, prot)


def test_privileged_writes_and_every_read():
    registers = sova_model.Registers(window=12, depth=32)
    for prot in range(8):
        error = registers.write(sova_model.OFFSET_SCALE, 0x20 | prot, 1, prot)
        assert error == (not prot & 1), prot
        for offset, expected in ((sova_model.OFFSET_CTRL, 0), (sova_model.OFFSET_INFO, 0x200C)):
            assert registers.read(offset, prot) == (expected, False), (offset, prot)
        assert registers.read(0x014, prot) == (0, True), prot
    assert (registers.scale, registers.ext_scale, registers.transfers) == (7, 2, 4)
    assert registers.write(sova_model.OFFSET_TIMEOUT, 0x0005, 1, 1) is False
    assert registers.timeout == sova_model.TIMEOUT_MINIMUM
    assert registers.write(sova_model.OFFSET_STATUS, 0, 15, 1) is True


def main():
    failures = 0
    for name, function in sorted(globals().items()):
        if name.startswith("test_") and callable(function):
            try:
                function()
                print(f"PASS {name}")
            except Exception as error:
                failures += 1
                print(f"FAIL {name}: {error!r}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
