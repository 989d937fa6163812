import math
import random
import statistics
import sys
from collections import namedtuple
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "model"))

import gen_cases
import pgc_model as pm

ZERO_STEP = sum(pm.ATAN)
HALF_TURN = 1 << 17

Out = namedtuple("Out", "phase fade held level input_level reference state")


def bin_words(revision, vectors, k=0, threshold=1, hold=1):
    # one bin's words from its first dump on, SHIFT 0 and unit GAIN; k may
    # also be given for each word. reference is the stored state that the
    # word's low-pass and step are taken against (None for the first dump).
    each_k = k if isinstance(k, list) else [k] * len(vectors)
    state = None
    words = []
    for index, ((x_i, x_q), k_value) in enumerate(zip(vectors, each_k)):
        first = index == 0
        phase, fade, held, new_state = pm.backend_word(x_i, x_q, state, 0, 0x4000, k_value, threshold, first,
                                                       hold if revision >= 2 else 0, revision)
        reference = state
        if pm.writes_state(revision, held):
            state = new_state
        words.append(Out(phase, fade, held, pm.power(*new_state[:2]) >> 9, pm.power(x_i, x_q) >> 9,
                         reference, state))
    return words


def level(state):
    return pm.power(*state[:2]) >> 9


def steps_against_weak_state(words, threshold):
    # words after the first dump with a clear flag whose step is taken
    # against a stored state below THRESHOLD
    return [n for n, w in enumerate(words)
            if n and not w.fade and level(w.reference) < threshold]


def fade_trial(seed, amplitude, sigma=150):
    # design review row 30's noise model: 60 dumps with signal, 200 of noise
    # alone, 120 with the signal back at its old angle
    rng = random.Random(7919 * seed + 17)
    angle = rng.random()

    def noisy(size):
        return (round(size * math.cos(2 * math.pi * angle) + rng.gauss(0, sigma)),
                round(size * math.sin(2 * math.pi * angle) + rng.gauss(0, sigma)))

    return ([noisy(amplitude) for _ in range(60)] + [noisy(0) for _ in range(200)]
            + [noisy(amplitude) for _ in range(120)])


# design review row 34 (open)

def test_open_row_34_clear_flag_steps_against_a_weak_state():
    # Characterization of the open row 34. A flagged word that is not held
    # writes its weak y as the state, and the next word whose x and y are
    # both at or above THRESHOLD carries a clear flag with a step taken
    # against it. A flag that also judged the stored state turns these over.

    # the K = 8 case of row 29: the input jumps after ten flagged words
    vectors = [(0, 0)] + [(250, 250)] * 10 + [(100000, 0)] * 3
    five = bin_words(5, vectors, k=8, threshold=175)
    assert all(w.fade and not w.held for w in five[:11])
    assert steps_against_weak_state(five, 175) == [11]
    assert five[11].reference[:2] == (0, 0) and five[11].level == 297
    assert five[11].phase - five[10].phase == ZERO_STEP

    # Row 25's return at K = 4. Words 44 to 48 are flagged, not held, and
    # keep the phase, as held words do. Word 49 is clear and steps against
    # (-293, 0), level 167.
    returning = [(1000, 0)] * 3 + [(0, 0)] * 30 + [(-1000, 0)] * 20
    five = bin_words(5, returning, k=4, threshold=175)
    assert not any(w.held for w in five[33:])
    assert steps_against_weak_state(five, 175) == [49]
    assert five[49].reference[:2] == (-293, 0) and level(five[49].reference) == 167

    # A bin held through a fade shows the same flags and phases, and its
    # clear word steps against the kept state (1000, 0), level 1953.
    faded = [(1000, 0)] * 3 + [(0, 0)] * 5 + [(1000, 0)]
    held = bin_words(5, faded, k=4, threshold=175)
    assert all(w.held for w in held[3:8])
    assert steps_against_weak_state(held, 175) == []
    assert held[8].reference[:2] == (1000, 0) and level(held[8].reference) == 1953

    def seen(words, start):
        return [(w.fade, w.phase == words[start - 1].phase) for w in words[start:start + 6]]

    assert seen(five, 44) == seen(held, 3) == [(1, True)] * 5 + [(0, True)]

    # row 30's 30 fades at -3 dB, K = 4, THRESHOLD = 10
    counts = {}
    for revision in (1, 3, 4, 5):
        counts[revision] = sum(len(steps_against_weak_state(
            bin_words(revision, fade_trial(seed, 150), k=4, threshold=10), 10)) for seed in range(30))
    assert counts == {1: 152, 3: 1, 4: 4865, 5: 147}


def test_open_row_34_at_k0_only_a_faded_first_dump_leaves_a_weak_state():
    # With HOLD set from the first dump and K = 0, y equals x, so a word
    # whose y is below THRESHOLD is held and writes nothing. A clear word can
    # then step against a weak state only where the first dump faded.
    rng = random.Random(0x3434)
    found = 0
    for _ in range(300):
        length = rng.randint(5, 60)
        vectors = []
        while len(vectors) < length:
            size = rng.choice([0, 3, 30, 300, 3000])
            angle = 2 * math.pi * rng.random()
            vector = (round(size * math.cos(angle)), round(size * math.sin(angle)))
            vectors += [vector] * rng.randint(1, 8)
        vectors = vectors[:length]
        threshold = rng.choice([1, 10, 175, 2000])
        five = bin_words(5, vectors, k=0, threshold=threshold)
        for n in steps_against_weak_state(five, threshold):
            assert five[n].reference is five[0].state
            found += 1
    assert found >= 20


# design review row 34, accepted for release 2.1

def clear_words_after_flags(words, k):
    # Runs the back end again over each bin's words of a section, from their
    # input vectors, which are already shifted and scaled (SHIFT 0 and unit
    # GAIN here). Returns each first clear word after flagged words with the
    # word before it, the stored state that its step is taken against and
    # the word that wrote that state.
    found = []
    for run in gen_cases.bin_runs(words).values():
        state = writer = None
        for index, word in enumerate(run):
            phase, fade, held, new_state = pm.backend_word(*word.input, state, 0, 0x4000, k, word.threshold,
                                                           word.first, word.hold, 5)
            assert (phase, fade, held) == (word.phase, word.fade, gen_cases.is_held(word))
            if index and not fade and run[index - 1].fade:
                found.append((word, run[index - 1], state, writer))
            if pm.writes_state(5, held):
                state, writer = new_state, word
    return found


def wrapped(angle):
    return (angle + HALF_TURN) % (2 * HALF_TURN) - HALF_TURN


def test_row_34_crawl_clear_words_step_against_a_state_just_below_threshold():
    # The hold run's crawl section at revision 5: K = 15 and THRESHOLD = 175
    # in every round, 64 bins from (300, 0) through a fade to (-2400, 0).
    plan = gen_cases.hold_crawl_rounds()
    assert {(settings[pm.K], settings[pm.THRESHOLD]) for settings, _ in plan} == {(pm.HOLD | 15, 175)}
    scenario = gen_cases.hold(5)
    words = gen_cases.section_words(scenario.run().words, scenario.sections, "crawl")
    found = clear_words_after_flags(words, 15)

    # one such word in each bin, stepping against (-299, 0)
    assert len(found) == 64 and {word.bin for word, _, _, _ in found} == set(range(64))
    assert all(state[:2] == (-299, 0) for _, _, state, _ in found)

    # stored level against THRESHOLD: every one below it, none below half
    ratios = sorted(level(state) / word.threshold for word, _, state, _ in found)
    assert [round(value, 3) for value in (ratios[0], statistics.median(ratios), ratios[-1])] == [0.994] * 3
    assert sum(value < 1 for value in ratios) == 64 and sum(value < 0.5 for value in ratios) == 0
    amplitudes = {math.hypot(*state[:2]) / math.sqrt(512 * word.threshold) for word, _, state, _ in found}
    assert {round(value, 3) for value in amplitudes} == {0.999}

    # The input is exact in this section, so its angle is the true phase.
    # Each step is taken against the input angle of the word that wrote the
    # state, and the error is the difference.
    errors = []
    for word, before, state, writer in found:
        step = wrapped(word.phase - before.phase)
        turned = wrapped(round(pm.angle_of(*word.input) - pm.angle_of(*writer.input)))
        errors.append(wrapped(step - turned))
    assert errors == [0] * 64

    # The input turned by half a turn, and the phase moved on by two steps of
    # the zero vector, both taken on flagged words as y passed (0, 0).
    runs = gen_cases.bin_runs(words)
    for word, _, _, _ in found:
        run = runs[word.bin]
        index = run.index(word)
        assert run[0].input == (300, 0) and word.input == (-2400, 0)
        moved = [(after, wrapped(after.phase - before.phase)) for before, after in zip(run[:index], run[1:index])]
        assert sorted(step for _, step in moved if step) == [ZERO_STEP, ZERO_STEP]
        assert all(after.fade for after, step in moved if step)
        assert word.phase == 2 * ZERO_STEP
    assert 2 * ZERO_STEP - HALF_TURN == 14388
