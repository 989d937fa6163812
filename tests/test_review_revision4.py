import math
import random
import sys
from collections import namedtuple
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "model"))

import pgc_model as pm

TURN = 1 << 18
HALF_TURN = 1 << 17
ZERO_STEP = sum(pm.ATAN)
ROW_25 = [(1000, 0)] * 3 + [(0, 0)] * 30 + [(-1000, 0)] * 25

Out = namedtuple("Out", "phase fade held y level input_level state")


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
        y = new_state[:2]
        words.append(Out(phase, fade, held, y, pm.power(*y) >> 9,
                         pm.power(x_i, x_q) >> 9, state))
    return words


def turns(later, earlier):
    return pm.signed(later - earlier, 24) / TURN


def flag_follows_input(words, threshold):
    # the revision 4 meaning of the flag with HOLD set: set exactly on held
    # words, and clear exactly when the input is at or above THRESHOLD
    return all(w.fade == w.held == (w.input_level < threshold) for w in words[1:])


# design review row 29 (open)

def test_open_row_29_clear_flag_on_a_weak_low_pass():
    # Characterization of the open row 29. With HOLD set the flag follows the
    # input, so words whose filtered vector stays below THRESHOLD read fade
    # clear. A fix of the row turns these assertions over.

    # a faded first dump and an input that the low-pass at K = 8 never follows
    vectors = [(0, 0)] + [(250, 250)] * 400
    four = bin_words(4, vectors, k=8, threshold=175)
    assert four[0].fade and four[0].phase == 0
    assert all(w.input_level == 244 and w.y == (0, 0) and not w.fade for w in four[1:])
    assert [w.phase for w in four[1:4]] == [0x011C1A, 0x023834, 0x03544E]
    assert all(w.phase == n * ZERO_STEP % pm.PHASE_MOD for n, w in enumerate(four))
    assert flag_follows_input(four, 175)
    assert all(w.fade for w in bin_words(1, vectors, k=8, threshold=175))
    assert all(w.held and w.phase == 0 for w in bin_words(3, vectors, k=8, threshold=175)[1:])

    # row 25's return: ten weak words unflagged, one of them the half-turn step
    four = bin_words(4, ROW_25, k=4, threshold=175)
    assert [w.level for w in four[39:49]] == [143, 71, 26, 4, 0, 13, 38, 73, 117, 167]
    assert not any(w.fade for w in four[33:])
    assert four[43].y == (-20, 0) and four[42].state[:2] == (46, 0)
    assert pm.signed(four[43].phase - four[42].phase, 18) == -HALF_TURN
    assert flag_follows_input(four, 175)
    one = bin_words(1, ROW_25, k=4, threshold=175)
    assert [w.fade for w in one[33:]] == [1] * 7 + [0] * 18

    # K = 15: 599 weak words unflagged, and two steps of the zero vector
    vectors = [(1000, 0)] * 3 + [(0, 0)] * 30 + [(-1000, 0)] * 1600
    four = bin_words(4, vectors, k=15, threshold=175)
    weak = [n for n in range(33, len(vectors)) if four[n].level < 175]
    assert len(weak) == 599 and not any(four[n].fade for n in weak)
    assert weak == list(range(weak[0], weak[0] + 599))
    assert four[1032].y == (0, 0) and four[-1].phase == 2 * ZERO_STEP
    assert flag_follows_input(four, 175)
    one = bin_words(1, vectors, k=15, threshold=175)
    weak = [w for w in one[33:] if w.level < 175]
    assert len(weak) == 599 and all(w.fade for w in weak)


# design review row 30 (open)

SIGMA = 150
THRESHOLDS = (2, 5, 10, 20, 40, 80, 120, 160, 240, 320, 480)


def noisy(rng, amplitude, angle):
    return (round(amplitude * math.cos(2 * math.pi * angle) + rng.gauss(0, SIGMA)),
            round(amplitude * math.sin(2 * math.pi * angle) + rng.gauss(0, SIGMA)))


def fade_trial(trial, amplitude):
    # 60 dumps with signal, 200 of noise alone, 120 with the signal back at its
    # old angle, so the true change across the fade is zero
    rng = random.Random(7919 * trial + 17)
    angle = rng.random()
    vectors = [noisy(rng, amplitude, angle) for _ in range(60)]
    vectors += [noisy(rng, 0, angle) for _ in range(200)]
    vectors += [noisy(rng, amplitude, angle) for _ in range(120)]
    return vectors


def fades(revision, amplitude, threshold, trials=30):
    # turn slips, and the share of settled signal words (three filter lengths
    # after the start and after the return) that are held
    slips = 0
    held = 0.0
    for trial in range(trials):
        words = bin_words(revision, fade_trial(trial, amplitude), k=4, threshold=threshold)
        slips += abs(turns(words[-1].phase, words[59].phase)) > 0.5
        signal = words[48:60] + words[308:]
        held += sum(w.held for w in signal) / len(signal)
    return slips, held / trials


def test_open_row_30_hold_loses_the_noise_gain_of_the_low_pass():
    # Characterization of the open row 30, with the noise model and seeds of
    # the figures that the specification cites: Gaussian noise of sigma 150 on
    # each part of every dump, K = 4, full 200-dump fades. THRESHOLD is
    # compared with x at revision 4, so a level that clears the noise of y
    # holds little of a fade at an input SNR per dump of 10 dB or less.

    # one fade at -3 dB, THRESHOLD 10: revision 4 holds 27 of 200 faded words
    # and slips a turn, revision 3 holds 65 and keeps its phase
    vectors = fade_trial(0, 150)
    four = bin_words(4, vectors, k=4, threshold=10)
    three = bin_words(3, vectors, k=4, threshold=10)
    assert sum(w.held for w in four[60:260]) == 27 and sum(w.held for w in three[60:260]) == 65
    assert 1.0 < turns(four[-1].phase, four[59].phase) < 1.02
    assert abs(turns(three[-1].phase, three[59].phase)) < 0.02

    # 30 fades at each SNR: revision 4's fewest slips over the THRESHOLD values
    # that hold at most 5% of the signal words (the share held grows with
    # THRESHOLD, so the search stops at the first value above 5%)
    best = {}
    without_hold = {}
    for amplitude in (150, 250, 350, 500, 700):
        for threshold in THRESHOLDS:
            slips, held = fades(4, amplitude, threshold)
            if held > 0.05:
                break
            if amplitude not in best or slips < best[amplitude][1]:
                best[amplitude] = (threshold, slips)
        without_hold[amplitude] = fades(1, amplitude, 10)[0]
        slips, held = fades(3, amplitude, 10)
        assert slips == 0 and held <= 0.05
    assert best == {150: (5, 17), 250: (2, 14), 350: (10, 14), 500: (120, 3), 700: (240, 0)}
    assert without_hold == {150: 16, 250: 15, 350: 15, 500: 17, 700: 17}


# design review row 31

def test_row_31_hold_cleared_during_a_fade():
    # HOLD set to word 32 and cleared from word 33, input zero from word 3
    vectors = [(1000, 0)] * 3 + [(0, 0)] * 60
    hold = [1] * 33 + [0] * 30
    four = bin_words(4, vectors, k=4, threshold=175, hold=hold)
    assert all(w.held and w.state == (1000, 0, 0) for w in four[3:33])
    assert [w.fade for w in four[33:]] == [0] * 18 + [1] * 12
    assert four[50].level >= 175 > four[51].level
    assert all(w.phase == 0 for w in four)
    assert all(w.fade for w in bin_words(3, vectors, k=4, threshold=175, hold=hold)[33:])
    assert [w.fade for w in bin_words(1, vectors, k=4, threshold=175)] == [0] * 21 + [1] * 42


# design review row 33

def polar(amplitude, angle):
    return (round(amplitude * math.cos(2 * math.pi * angle)), round(amplitude * math.sin(2 * math.pi * angle)))


def test_row_33_k0_gives_revision_three_only_from_the_first_dump():
    # row 25's fade and return at K = 4, a slow turn, then K = 0: revision 3
    # is held through the turn and ends a turn away from revision 4
    turn = [polar(1000, 0.5 - 0.005 * i) for i in range(61)]
    vectors = ROW_25[:33] + [(-1000, 0)] * 40 + turn + [turn[-1]] * 10
    k = [4] * (73 + 61) + [0] * 10
    three = bin_words(3, vectors, k=k, threshold=175)
    four = bin_words(4, vectors, k=k, threshold=175)
    assert three[125].held and not three[126].held and not any(w.held for w in four[33:])
    assert three[-1].phase == 0x00CCC8 and four[-1].phase == 0xFCCCE6
    assert round(turns(four[-1].phase, three[-1].phase), 3) == -1.0

    # K = 0 since the first dump: equal words and states, with THRESHOLD and
    # HOLD drawn for every word
    rng = random.Random(4)
    held = 0
    for _ in range(500):
        length = rng.randint(2, 60)
        scale = rng.choice([10, 100, 1000, 30000, 500000])
        vectors = [(rng.randint(-scale, scale), rng.randint(-scale, scale)) if rng.random() > 0.3 else
                   (rng.randint(-3, 3), rng.randint(-3, 3)) for _ in range(length)]
        threshold = [rng.choice([0, 1, 10, 175, 2000, 1 << 20, 0xFFFFFFFF]) for _ in range(length)]
        hold = [rng.randint(0, 1) for _ in range(length)]
        four = bin_words(4, vectors, threshold=threshold, hold=hold)
        assert bin_words(3, vectors, threshold=threshold, hold=hold) == four
        held += sum(w.held for w in four)
    assert held >= 1000
