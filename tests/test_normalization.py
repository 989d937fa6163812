import itertools
import random
import re
import sys

import pytest

import icarus
from icarus import CASES, ROOT

sys.path.insert(0, str(ROOT / "model"))

import pgc_model as pm  # noqa: E402

BENCH = CASES / "normalization_tb.v"
TOLERANCE = 8
ZERO_STEP = sum(pm.ATAN)

# product z: the bin's first dump (s) and its second dump (y), K 0, SHIFT 0, unit GAIN
PRODUCTS = {
    (-1, 0): ((-1, 0), (1, 0)),
    (0, -1): ((-1, 0), (0, 1)),
    (-1, -1): ((-1, 0), (1, 1)),
    (1, 0): ((1, 0), (1, 0)),
    (0, 1): ((1, 0), (0, 1)),
    (0, 0): ((1, 0), (0, 0)),
}
MISSED_BY_OLD_SHIFT = {(-1, 0), (0, -1), (-1, -1)}
SMALL_VECTORS = list(itertools.product((-1, 0, 1), repeat=2))


def old_normalize(z_r, z_i):
    u = ((z_r ^ (z_r >> 40)) | (z_i ^ (z_i >> 40))) & ((1 << 40) - 1)
    shift = 39 - (u.bit_length() - 1) if u else 0
    return (z_r << shift) >> 19, (z_i << shift) >> 19


def product_of(first, second):
    return pm.complex_product(*second, *first)


def model_words(first, second):
    phase_first, fade_first, _, state = pm.backend_word(*first, None, 0, 0x4000, 0, 0, True)
    phase, fade, _, _ = pm.backend_word(*second, state, 0, 0x4000, 0, 0, False)
    return (phase_first, fade_first), (phase, fade)


def model_step(first, second):
    return pm.signed(model_words(first, second)[1][0], 24)


def step_error(product, step):
    # (0, 0) has no angle, and its step stays the sum of the table
    if product == (0, 0):
        return step - ZERO_STEP
    return pm.signed(round(step - pm.angle_of(*product)), 18)


# model

@pytest.mark.parametrize("product", PRODUCTS, ids=lambda z: f"z{z[0]}{z[1]:+d}j")
def test_model_step_is_the_arctangent(product):
    first, second = PRODUCTS[product]
    assert product_of(first, second) == product
    step = model_step(first, second)
    assert abs(step_error(product, step)) <= TOLERANCE, f"step {step}, exact {pm.angle_of(*product):.1f}"


def test_model_small_vectors_step_by_the_arctangent():
    wrong = []
    for first, second in itertools.product(SMALL_VECTORS, repeat=2):
        product = product_of(first, second)
        step = model_step(first, second)
        if abs(step_error(product, step)) > TOLERANCE:
            wrong.append((first, second, product, step))
    assert not wrong


def test_zero_product_keeps_its_step():
    assert pm.normalize(0, 0) == (0, 0)
    assert model_step((1, 0), (0, 0)) == model_step((0, 0), (1, 0)) == ZERO_STEP


def test_normalize_keeps_every_other_product():
    # products of random 20-bit vectors, then random 41-bit parts
    rng = random.Random(0x4E0)

    def part(bits):
        return rng.randint(-(1 << bits), (1 << bits) - 1)

    products = []
    for _ in range(20000):
        bits = rng.randint(1, 19)
        products.append(product_of((part(bits), part(bits)), (part(bits), part(bits))))
    for _ in range(20000):
        bits = rng.randint(0, 40)
        products.append((part(bits), part(bits)))

    others = [z for z in products if z not in MISSED_BY_OLD_SHIFT | {(0, 0)}]
    assert len(others) > 39000
    assert [pm.normalize(*z) for z in others] == [old_normalize(*z) for z in others]


def test_model_check_catches_the_old_shift(monkeypatch):
    monkeypatch.setattr(pm, "normalize", old_normalize)
    wrong = {product for product, (first, second) in PRODUCTS.items()
             if abs(step_error(product, model_step(first, second))) > TOLERANCE}
    assert wrong == MISSED_BY_OLD_SHIFT


# rtl

def bin_pairs():
    # pairs of vectors with parts of -1, 0 or 1, then random pairs from one LSB to near full scale
    pairs = list(itertools.product(SMALL_VECTORS, repeat=2))
    rng = random.Random(0x4E1)
    for _ in range(300):
        bits = rng.randint(1, 19)
        low, high = -(1 << bits), (1 << bits) - 1
        pairs.append(((rng.randint(low, high), rng.randint(low, high)),
                      (rng.randint(low, high), rng.randint(low, high))))
    return pairs


def dump_line(first, bin_index, vector, drain=False):
    dump_i, dump_q = (value & 0xFFFFFFFF for value in vector)
    return f"{int(drain) << 76 | int(first) << 75 | bin_index << 64 | dump_i << 32 | dump_q:020x}"


def run_bench(folder, backend, pairs):
    lines = [dump_line(True, b, first) for b, (first, _) in enumerate(pairs)]
    lines += [dump_line(False, b, second, drain=b == 0) for b, (_, second) in enumerate(pairs)]
    dumps = folder / "dumps.hex"
    dumps.write_text("\n".join(lines) + "\n")

    sources = [BENCH, backend, ROOT / "rtl" / "pgc_clock_gate.v", ROOT / "rtl" / "pgc_state_ram.v"]
    return icarus.run_bench(folder, "normalization_tb", sources, [f"+dumps={dumps}", f"+count={len(lines)}"])


def bench_words(output, pairs):
    words = {}
    done = None
    for line in output.splitlines():
        word = re.fullmatch(r"word (\d+) (\d+) ([01])", line)
        end = re.fullmatch(r"NORMALIZATION BENCH DONE (\d+) words", line)
        if word:
            words.setdefault(int(word[1]), []).append((int(word[2]), int(word[3])))
        elif end:
            done = int(end[1])
        elif not re.search(r"\$finish called at", line):
            raise AssertionError(f"unparsed bench line: {line}")
    assert done == 2 * len(pairs), output[-2000:]
    assert sorted(words) == list(range(len(pairs)))
    return words


def rtl_problems(output, pairs):
    problems = []
    for b, words in bench_words(output, pairs).items():
        first, second = pairs[b]
        product = product_of(first, second)
        expected = list(model_words(first, second))
        if words != expected:
            problems.append((product, f"bin {b} {first} then {second}: words {words}, model {expected}"))
        step = pm.signed(words[-1][0], 24)
        if first in SMALL_VECTORS and second in SMALL_VECTORS and abs(step_error(product, step)) > TOLERANCE:
            problems.append((product, f"bin {b} {first} then {second}: step {step} for z = {product}"))
    return problems


def test_rtl_steps_match_the_model_and_the_arctangent(tmp_path):
    pairs = bin_pairs()
    problems = rtl_problems(run_bench(tmp_path, ROOT / "rtl" / "pgc_backend.v", pairs), pairs)
    assert not problems, "\n".join(text for _, text in problems)


def test_rtl_check_catches_the_old_shift(tmp_path):
    backend = icarus.changed_copy(tmp_path, "pgc_backend.v", r"(\blead_shift\s*=\s*)6'd39\s*;", r"\g<1>6'd0;")
    pairs = bin_pairs()
    problems = rtl_problems(run_bench(tmp_path, backend, pairs), pairs)
    assert {product for product, _ in problems} == MISSED_BY_OLD_SHIFT
