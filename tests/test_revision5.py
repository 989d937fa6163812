import math
import random
import sys
from collections import namedtuple
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "model"))

import pgc_model as pm
from gen_cases import Scenario, start

REVISION = 5
ZERO_STEP = sum(pm.ATAN)
HALF_TURN = 1 << 17
ROW_25 = [(1000, 0)] * 3 + [(0, 0)] * 30 + [(-1000, 0)] * 25

Out = namedtuple("Out", "phase fade held level input_level hold first state")


def bin_words(revision, vectors, k=0, threshold=1, hold=1):
    # one bin's words from its first dump on, SHIFT 0 and unit GAIN; k,
    # threshold and hold may also be given for each word
    def each(value):
        return value if isinstance(value, list) else [value] * len(vectors)

    state = None
    words = []
    for index, ((x_i, x_q), k_value, threshold_value, hold_value) in enumerate(
            zip(vectors, each(k), each(threshold), each(hold))):
        first = index == 0
        hold_value = hold_value if revision >= 2 else 0
        phase, fade, held, new_state = pm.backend_word(x_i, x_q, state, 0, 0x4000, k_value, threshold_value,
                                                       first, hold_value, revision)
        if pm.writes_state(revision, held):
            state = new_state
        words.append(Out(phase, fade, held, pm.power(*new_state[:2]) >> 9, pm.power(x_i, x_q) >> 9,
                         hold_value, first, state))
    return words


def follows_rule(word, threshold):
    # revision 5: with HOLD set and no first dump, held on the input and
    # flagged on the input or the low-pass, otherwise revision 1's flag
    if word.hold and not word.first:
        return (word.held == (word.input_level < threshold)
                and word.fade == (word.input_level < threshold or word.level < threshold))
    return not word.held and word.fade == (word.level < threshold)


# design review row 29

def test_faded_first_dump_at_k8_flags_every_later_word():
    # the low-pass at K = 8 never leaves (0, 0), because (250 - 0) >>> 8 = 0
    vectors = [(0, 0)] + [(250, 250)] * 400
    five = bin_words(REVISION, vectors, k=8, threshold=175)
    assert five[0].fade and five[0].phase == 0
    assert all(w.input_level == 244 and w.level == 0 for w in five[1:])
    assert all(w.fade and not w.held for w in five)
    assert all(w.state == (0, 0, w.phase) for w in five)
    assert all(w.phase == n * ZERO_STEP % pm.PHASE_MOD for n, w in enumerate(five))
    assert all(follows_rule(w, 175) for w in five)
    one = bin_words(1, vectors, k=8, threshold=175)
    assert [(w.phase, w.fade, w.state) for w in one] == [(w.phase, w.fade, w.state) for w in five]

    four = bin_words(4, vectors, k=8, threshold=175)
    assert not any(w.fade for w in four[1:])
    assert [w.phase for w in four] == [w.phase for w in five]


def test_row_25_return_flags_the_weak_low_pass():
    five = bin_words(REVISION, ROW_25, k=4, threshold=175)
    assert all(w.held and w.fade and w.phase == 0 for w in five[3:33])
    assert not any(w.held for w in five[33:])
    assert [w.level for w in five[39:49]] == [143, 71, 26, 4, 0, 13, 38, 73, 117, 167]
    assert [w.fade for w in five[33:]] == [0] * 6 + [1] * 10 + [0] * 9
    assert all(follows_rule(w, 175) for w in five)

    # the flags alone change: word 43 still takes its half-turn step from (-20, 0)
    four = bin_words(4, ROW_25, k=4, threshold=175)
    assert not any(w.fade for w in four[33:])
    assert [w[:1] + w[2:] for w in four] == [w[:1] + w[2:] for w in five]
    assert five[43].state[:2] == (-20, 0) and five[42].state[:2] == (46, 0)
    assert pm.signed(five[43].phase - five[42].phase, 18) == -HALF_TURN


def test_k15_return_flags_its_599_weak_words():
    vectors = [(1000, 0)] * 3 + [(0, 0)] * 30 + [(-1000, 0)] * 1600
    five = bin_words(REVISION, vectors, k=15, threshold=175)
    weak = [n for n in range(33, len(vectors)) if five[n].level < 175]
    assert len(weak) == 599 and weak == list(range(733, 1332))
    assert [n for n in range(33, len(vectors)) if five[n].fade] == weak
    assert all(follows_rule(w, 175) for w in five)

    one = bin_words(1, vectors, k=15, threshold=175)
    assert sum(w.fade for w in one[33:] if w.level < 175) == 599
    assert not any(w.fade for w in bin_words(4, vectors, k=15, threshold=175)[33:])


def test_clear_flag_after_flagged_words_steps_against_their_state():
    # Characterization. The flag judges the word's own y, while the step is
    # taken against the stored state, which flagged words that are not held
    # write. The first strong y after the K = 8 case steps from (0, 0).
    vectors = [(0, 0)] + [(250, 250)] * 10 + [(100000, 0)] * 3
    five = bin_words(REVISION, vectors, k=8, threshold=175)
    assert all(w.fade and not w.held for w in five[:11])
    assert five[10].state[:2] == (0, 0) and five[11].state[:2] == (390, 0)
    assert five[11].level == 297 and not five[11].fade
    assert five[11].phase - five[10].phase == ZERO_STEP
    assert five[12].phase == five[13].phase == five[11].phase


# design review row 30

def fade_trial(seed, amplitude, sigma=150):
    # row 30's noise model: 60 dumps with signal, 200 of noise alone, 120
    # with the signal back at its old angle
    rng = random.Random(7919 * seed + 17)
    angle = rng.random()

    def noisy(level):
        return (round(level * math.cos(2 * math.pi * angle) + rng.gauss(0, sigma)),
                round(level * math.sin(2 * math.pi * angle) + rng.gauss(0, sigma)))

    return ([noisy(amplitude) for _ in range(60)] + [noisy(0) for _ in range(200)]
            + [noisy(amplitude) for _ in range(120)])


def test_row_30_fade_is_flagged_but_not_held():
    # the hold is still judged on x, so the faded words are held as in
    # revision 4 and the phase loses a turn, though most of them are flagged
    vectors = fade_trial(0, 150)
    five = bin_words(REVISION, vectors, k=4, threshold=10)
    four = bin_words(4, vectors, k=4, threshold=10)
    assert sum(w.held for w in five[60:260]) == 27
    assert sum(w.fade for w in five[60:260]) == 170
    assert sum(w.fade for w in four[60:260]) == 27
    assert [w[:1] + w[2:] for w in four] == [w[:1] + w[2:] for w in five]
    turns = pm.signed(five[-1].phase - five[59].phase, 24) / (1 << 18)
    assert 1.0 < turns < 1.02
    assert all(follows_rule(w, 10) for w in five)


# random single bins

def random_vectors(rng, length):
    # stretches of signal at one angle, faded stretches and turns, so that
    # the low-pass often lags a strong input
    scale = rng.choice([30, 100, 300, 1000, 10000, 300000])
    vectors = []
    while len(vectors) < length:
        angle = rng.random()
        amplitude = rng.choice([scale, scale, scale // 10, scale // 100, 0])
        for _ in range(rng.randint(1, 25)):
            noise = max(1, amplitude // 20)
            vectors.append((round(amplitude * math.cos(2 * math.pi * angle)) + rng.randint(-noise, noise),
                            round(amplitude * math.sin(2 * math.pi * angle)) + rng.randint(-noise, noise)))
    return vectors[:length], scale


def random_bin(rng):
    length = rng.randint(2, 120)
    vectors, scale = random_vectors(rng, length)
    if rng.random() < 0.5:
        k = rng.randint(0, 15)
    else:
        k = [rng.choice([0, 1, 2, 4, 8, 15]) for _ in range(length)]
    level = (scale * scale) >> 9
    threshold = rng.choice([0, 1, 175, 0xFFFFFFFF, level // 4, level // 4, level // 30, level + 1])
    hold = [int(rng.random() < 0.9) for _ in range(length)]
    return vectors, k, threshold, hold


def test_random_bins_flag_every_weak_low_pass():
    rng = random.Random(0x5005)
    counts = {"weak y, strong x": 0, "held": 0, "flag changed": 0, "hold clear": 0}
    for _ in range(3000):
        vectors, k, threshold, hold = random_bin(rng)
        five = bin_words(REVISION, vectors, k=k, threshold=threshold, hold=hold)
        four = bin_words(4, vectors, k=k, threshold=threshold, hold=hold)

        # with HOLD set, no weak y has a clear flag and no strong input is held
        for word in five:
            if word.hold and not word.first:
                assert word.fade or word.level >= threshold
                assert not word.held or word.input_level < threshold
            assert follows_rule(word, threshold)

        # revision 4 holds the same words, with the same phases and states
        assert [w[:1] + w[2:] for w in four] == [w[:1] + w[2:] for w in five]
        counts["weak y, strong x"] += sum(w.hold and not w.first and w.level < threshold <= w.input_level
                                          for w in five)
        counts["held"] += sum(w.held for w in five)
        counts["flag changed"] += sum(a.fade != b.fade for a, b in zip(four, five))

        # with HOLD clear, revision 1 word for word
        clear = bin_words(REVISION, vectors, k=k, threshold=threshold, hold=0)
        assert clear == bin_words(1, vectors, k=k, threshold=threshold, hold=0)
        counts["hold clear"] += sum(w.fade for w in clear)
    assert min(counts.values()) >= 2000, counts


# random runs

def recorded_run(seed, revision, hold_values, monkeypatch):
    # a run with K, HOLD and THRESHOLD written at random and amplitudes that
    # fade some dumps; each dump's back-end call is recorded with its settings
    def build(threshold):
        rng = random.Random(seed)
        sc = Scenario("random-revision5", seed, table_offset=rng.random())
        sc.revision = revision
        sc.setup(m_sel=0, bins=64, k=rng.choice(hold_values) | rng.choice([1, 2, 4]), shift=6,
                 threshold=threshold)
        start(sc)
        sc.modulator(8)
        sc.shots(16)
        for n in range(64):
            sc.after(sc.next_shot() - 12)
            if rng.random() < 0.3:
                sc.write(pm.K, rng.choice(hold_values) | rng.choice([0, 1, 2, 4, 8, 15]))
            elif rng.random() < 0.3:
                sc.write(pm.THRESHOLD, max(1, threshold * rng.choice([1, 1, 2, 4]) // rng.choice([1, 2, 4, 8])))

            # a short shot ends the run with an end word, and the next one primes again
            sc.shot(groups=3 if n == 40 else None, amp=rng.choice([0, 0, 1, 2, 3, 5, 8]))
        sc.after(sc.adc_edge)
        sc.read(pm.K)
        sc.read(pm.INFO)
        sc.end()
        return sc

    levels = sorted(w.input_level for w in build(0).run().words if not w.end)
    calls = []

    def backend_word(dump_i, dump_q, state, shift, gain, k, threshold, first, hold=0, revision=1):
        result = original(dump_i, dump_q, state, shift, gain, k, threshold, first, hold, revision)
        phase, fade, held, new_state = result
        x = pm.input_vector(dump_i, dump_q, shift, gain)
        calls.append((threshold, Out(phase, fade, held, pm.power(*new_state[:2]) >> 9, pm.power(*x) >> 9,
                                     hold, first, new_state)))
        return result

    original = pm.backend_word
    with monkeypatch.context() as patch:
        patch.setattr(pm, "backend_word", backend_word)
        result = build(levels[len(levels) // 2]).run()
    return result, calls


def reads(result, address):
    return [c.expect for c in result.commands if c.op == pm.READ and c.address == address]


@pytest.mark.parametrize("seed", [0x51, 0x52, 0x53, 0x54])
def test_random_runs_flag_every_weak_low_pass(seed, monkeypatch):
    result, calls = recorded_run(seed, REVISION, [pm.HOLD, pm.HOLD, 0], monkeypatch)
    words = [w for w in result.words if not w.end]
    assert len(words) == len(calls) >= 400
    assert [w.fade for w in words] == [word.fade for _, word in calls]
    for threshold, word in calls:
        if word.hold and not word.first:
            assert word.fade or word.level >= threshold
            assert not word.held or word.input_level < threshold
        assert follows_rule(word, threshold)
    ends = [w for w in result.words if w.end]
    assert len(ends) == 1 and ends[0].fade == ends[0].phase == 0
    assert sum(w.first and w.hold for _, w in calls) >= 20
    assert sum(w.hold and not w.first and w.level < t <= w.input_level for t, w in calls) >= 10
    assert sum(w.held for _, w in calls) >= 20
    assert reads(result, pm.INFO) == [pm.info_value(REVISION)] == [0x00050002]

    # with HOLD never set, the words of revision 1
    clear, _ = recorded_run(seed, REVISION, [0], monkeypatch)
    one, _ = recorded_run(seed, 1, [0], monkeypatch)
    assert [w.encode() for w in clear.words] == [w.encode() for w in one.words]
    assert sum(w.fade for w in clear.words) >= 50
    assert reads(clear, pm.K) == reads(one, pm.K)
