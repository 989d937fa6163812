import math
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "model"))

import pgc_model as pm


def test_atan_table():
    assert pm.ATAN == [round(math.atan(2.0 ** -i) * (1 << 17) / math.pi) for i in range(16)]


def test_sat20_edges():
    assert pm.sat20(524287) == 524287
    assert pm.sat20(524288) == 524287
    assert pm.sat20(-524288) == -524288
    assert pm.sat20(-524289) == -524288


def test_shift_saturate():
    assert pm.shift_saturate(0x7FFFFFFF, 0) == 524287
    assert pm.shift_saturate(0x80000000, 0) == -524288
    assert pm.shift_saturate(0x7FFFFFFF, 12) == 524287
    assert pm.shift_saturate(0x80000000, 12) == -524288
    assert pm.shift_saturate(0x80000000, 15) == -65536
    assert pm.shift_saturate(0xFFFFFFFF, 3) == -1
    assert pm.shift_saturate(-9, 1) == -5
    assert pm.shift_saturate(1 << 20, 1) == 524287
    assert pm.shift_saturate((1 << 20) - 1, 1) == 524287
    assert pm.shift_saturate((1 << 20) - 3, 1) == 524286


def test_gain_rounds_half_up():
    half = 8192
    assert pm.apply_gain(1, half) == 1
    assert pm.apply_gain(-1, half) == 0
    assert pm.apply_gain(3, half) == 2
    assert pm.apply_gain(-3, half) == -1
    assert pm.apply_gain(12345, 0x4000) == 12345
    assert pm.apply_gain(-12345, 0x4000) == -12345
    assert pm.apply_gain(524287, 0xFFFF) == 524287
    assert pm.apply_gain(-524288, 0xFFFF) == -524288
    assert pm.apply_gain(-524288, 0) == 0


def test_lowpass_between_input_and_state():
    rng = random.Random(5)
    for _ in range(2000):
        x = rng.randint(pm.SAT20_MIN, pm.SAT20_MAX)
        s = rng.randint(pm.SAT20_MIN, pm.SAT20_MAX)
        k = rng.randint(0, 15)
        y = pm.lowpass(x, s, k)
        assert min(x, s) <= y <= max(x, s)
    assert pm.lowpass(100, 0, 0) == 100
    assert pm.lowpass(-1, 0, 4) == -1
    assert pm.lowpass(1, 0, 4) == 0


def test_normalize_edges():
    assert pm.normalize(0, 0) == (0, 0)
    assert pm.normalize(1 << 39, 0) == (1 << 20, 0)
    assert pm.normalize(-(1 << 39), 0) == (-(1 << 21), 0)
    assert pm.normalize(1, 0) == (1 << 20, 0)
    assert pm.normalize(-2, 0) == (-(1 << 21), 0)
    assert pm.normalize(0, -2) == (0, -(1 << 21))
    assert pm.normalize(-(1 << 20), 1) == (-(1 << 21), 2)
    x0, y0 = pm.normalize(3 << 10, -(5 << 9))
    assert -(1 << 21) <= x0 < (1 << 21) and -(1 << 21) <= y0 < (1 << 21)


def test_quadrant_edges():
    assert pm.quadrant(-1, 0) == (0, 1, 65536)
    assert pm.quadrant(-1, -1) == (1, -1, -65536)
    assert pm.quadrant(0, -1) == (0, -1, 0)
    assert pm.quadrant(-(1 << 21), -(1 << 21)) == (1 << 21, -(1 << 21), -65536)


def test_phase_step_wrap():
    assert pm.phase_step(131071) == 131071
    assert pm.phase_step(131072) == -131072
    assert pm.phase_step(-131072) == -131072
    assert pm.phase_step(-131073) == 131071
    assert pm.phase_step(65536 + 72730) == 65536 + 72730 - (1 << 18)


def unit_product(y_i, y_q, s_i, s_q):
    return all(part in (-1, 0) for part in pm.complex_product(y_i, y_q, s_i, s_q))


def angle_error(y_i, y_q, s_i, s_q):
    got = pm.step_angle(y_i, y_q, s_i, s_q)
    z_r, z_i = pm.complex_product(y_i, y_q, s_i, s_q)
    error = got - pm.angle_of(z_r, z_i)
    return (error + (1 << 17)) % (1 << 18) - (1 << 17)


def test_cordic_against_atan2():
    rng = random.Random(11)
    worst = 0.0
    for _ in range(20000):
        vector = [rng.randint(pm.SAT20_MIN, pm.SAT20_MAX) for _ in range(4)]
        if vector[0] == vector[1] == 0 or vector[2] == vector[3] == 0:
            continue
        worst = max(worst, abs(angle_error(*vector)))
    assert worst < 5.0


def test_cordic_small_and_axis_vectors():
    rng = random.Random(12)
    cases = [(1, 0, 1, 0), (-1, 0, 1, 0), (0, 1, 1, 0), (0, -1, 1, 0),
             (1, 1, 1, 0), (-1, -1, 1, 0), (-1, 1, 1, 0), (1, -1, 1, 0),
             (pm.SAT20_MIN, pm.SAT20_MIN, pm.SAT20_MIN, pm.SAT20_MIN),
             (pm.SAT20_MAX, pm.SAT20_MIN, pm.SAT20_MIN, pm.SAT20_MAX)]
    cases += [tuple(rng.randint(-3, 3) for _ in range(4)) for _ in range(400)]
    for vector in cases:
        if vector[0] == vector[1] == 0 or vector[2] == vector[3] == 0 or unit_product(*vector):
            continue
        assert abs(angle_error(*vector)) < 5.0, vector


# a product whose parts are both -1 or 0 is shifted by 39 like any other
def test_unit_product_is_normalized():
    assert pm.normalize(-1, 0) == (-(1 << 20), 0)
    assert pm.normalize(-1, -1) == (-(1 << 20), -(1 << 20))
    assert pm.normalize(0, 0) == (0, 0)


def test_zero_product_angle():
    assert pm.step_angle(0, 0, 5, 5) == pm.phase_step(sum(pm.ATAN))


def test_mix_fits_26_bits():
    for x in (-8192, 8191):
        for c in (-32768, 32767):
            p_i, p_q = pm.mix(x, c, c)
            assert -(1 << 25) <= p_i < (1 << 25) and p_i == p_q
    assert pm.mix(-1, 1, 16) == (-1, -1)
    assert pm.mix(-8192, -32768, 32767) == (1 << 24, (-8192 * 32767) >> 4)


def test_carrier_index():
    assert [pm.carrier_index(n, 8) for n in range(9)] == [0, 4, 8, 12, 16, 20, 24, 28, 0]
    assert pm.carrier_index(31, 32) == 31
    assert pm.carrier_index(17, 16) == 2


def test_backend_first_and_normal():
    phase, fade, state = pm.backend(1000 << 4, 0, (0, 0, 0), 4, 0x4000, 0, 1000 * 1000 >> 9, True)
    assert (phase, fade, state) == (0, 0, (1000, 0, 0))
    phase, fade, state = pm.backend(0, 1000 << 4, state, 4, 0x4000, 0, 0, False)
    assert fade == 0 and state[:2] == (0, 1000)
    assert abs(phase - 65536) <= 2
    phase, fade, state = pm.backend(-(1000 << 4), 0, state, 4, 0x4000, 0, 0, False)
    assert abs(phase - 131072) <= 4
    phase, fade, state = pm.backend(0, -(1000 << 4), state, 4, 0x4000, 0, 0, False)
    assert abs(phase - 196608) <= 6
    phase, fade, state = pm.backend(1000 << 4, 0, state, 4, 0x4000, 0, 0, False)
    assert abs(phase - 262144) <= 8


def test_phase_wraps_modulo_2_24():
    state = (0, 1000, pm.PHASE_MOD - 10)
    phase, _, _ = pm.backend(-1000, 0, state, 0, 0x4000, 0, 0, False)
    assert phase == (pm.PHASE_MOD - 10 + pm.step_angle(-1000, 0, 0, 1000)) % pm.PHASE_MOD
    assert phase < 65536


def test_fade_compare():
    y_i, y_q = 3000, -4000
    level = pm.power(y_i, y_q) >> 9
    assert pm.is_fade(y_i, y_q, level + 1) == 1
    assert pm.is_fade(y_i, y_q, level) == 0
    assert pm.is_fade(y_i, y_q, level - 1) == 0
    assert pm.is_fade(pm.SAT20_MIN, pm.SAT20_MIN, 0xFFFFFFFF) == 1
    assert pm.is_fade(0, 0, 0) == 0
    assert pm.power(pm.SAT20_MIN, pm.SAT20_MIN) == 1 << 39
