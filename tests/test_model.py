import math
import random
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "model"))

import gen_cases
import pgc_model as pm
from gen_cases import Scenario, start

LSB = math.pi / (1 << 17)


def parse_hex(path):
    lines = [line for line in path.read_text().splitlines() if line and not line.startswith("//")]
    words = [int(line, 16) for line in lines]
    assert words[0] == len(words) - 1
    return words[1:]


def small_run(m_sel=0, bins=64, shots=40, threshold=0x07000000, seed=0x1234):
    sc = Scenario("unit", seed)
    sc.setup(m_sel=m_sel, bins=bins, k=1, shift=6, threshold=threshold)
    start(sc)
    sc.modulator(8 << m_sel)
    sc.shots(shots)
    sc.after(sc.adc_edge)
    return sc


def finished(sc):
    sc.end()
    return sc


# stimulus and expect formats

def test_xorshift_sequence():
    source = pm.Xorshift(1)
    assert [source.next() for _ in range(3)] == [270369, 67634689, 2647435461]
    source = pm.Xorshift(1)
    assert source.group(0, 1, 1) == [pm.signed(270369, 14), pm.signed(67634689, 14)]


def test_command_encoding():
    assert pm.adc(10, 1024, 1, 1, 3).encode() == [(1 << 60) | (10 << 32) | 1024 | 1 << 16 | 1 << 17 | 3 << 18]
    command = pm.write(20, pm.K, 0xFFFFFFF5, 0x3)
    command.resp = pm.SLVERR
    assert command.encode() == [(2 << 60) | (20 << 32) | 0x18 | 0x3 << 8 | 2 << 12, 0xFFFFFFF5]
    command = pm.read(28, pm.STATUS, mask=0xFFFFFFFE)
    command.expect = 0x3
    assert command.encode() == [(3 << 60) | (28 << 32) | 0x04, 0xFFFFFFFE << 32 | 0x2]
    assert pm.simple(pm.CFGRST, 7, 4).encode() == [(6 << 60) | (7 << 32) | 4]
    assert pm.write(20, pm.K, 1, wait=3).encode()[0] == (2 << 60) | (20 << 32) | 0x18 | 0xF << 8 | 3 << 15
    assert pm.read(28, pm.K, wait=2).encode()[0] == (3 << 60) | (28 << 32) | 0x18 | 2 << 12


def test_word_encoding():
    word = pm.Word(0x123456, 2047, 0xABCDEF, 1, 0, 1)
    word.optional = 1
    assert word.encode() == 0xABCDEF | 1 << 24 | 2047 << 26 | 1 << 37 | 1 << 38 | 0x123456 << 40
    assert pm.Word(99, end=1, last=1, untimed=1).encode() == 1 << 25 | 1 << 37 | 1 << 39 | 99 << 40


# whole block

def test_packet_structure():
    result = finished(small_run(m_sel=1, bins=96, shots=52)).run()
    m, bins = 16, 96
    shots = {}
    for word in result.words:
        shots.setdefault(word.shot, []).append(word)
    assert sorted(shots) == list(range(m, 52))
    for shot, words in shots.items():
        closing = [b for b in range(bins) if b % m == shot % m]
        assert [w.bin for w in words] == closing
        assert [w.last for w in words] == [0] * (len(closing) - 1) + [1]
        assert all(w.first == (shot < 2 * m) for w in words)
        if shot < 2 * m:
            assert all(w.phase == 0 for w in words)
    edges = [w.edge for w in result.words]
    assert edges == sorted(edges)


# samples that depend only on the shot and the group, whatever came before
class ShotSource:
    def __init__(self):
        self.shot = -1
        self.group_index = 0

    def group(self, amp, shot, sync):
        if shot:
            self.shot += 1
            self.group_index = 0
        self.group_index += 1
        return [pm.signed((self.shot * 7919 + self.group_index * 104729 + lane * 15485863) * 2654435761 >> 7, 14)
                for lane in range(pm.LANES)]


def test_priming_discards_earlier_samples():
    # a run that restarts after a short shot gives the words of a fresh run
    runs = []
    for early in (False, True):
        sc = Scenario("priming", 3)
        sc.setup(m_sel=0, bins=64, k=1, shift=6)
        sc.modulator(8)
        sc.adc_edge = 400
        if early:
            sc.enable(at=380)
        sc.shots(20)
        sc.shot(5)
        sc.shot()
        if not early:
            sc.enable(at=even_after(sc.adc_edge - 20))
        sc.shots(42)
        sc.after(sc.adc_edge)
        sc.end()
        runs.append(sc.run(ShotSource()).words)
    assert len(runs[0]) == 32 * 8
    assert [w.encode() for w in runs[0]] == [w.encode() for w in runs[1][-len(runs[0]):]]
    assert len(runs[1]) == 32 * 8 + 12 * 8 + 2


class PgcSource:
    def __init__(self, m, amplitude, depth, phase, carrier_offset=0.0):
        self.m = m
        self.amplitude = amplitude
        self.depth = depth
        self.phase = phase
        self.carrier_offset = carrier_offset
        self.shot = -1
        self.group_index = 0
        self.samples = {}

    def group(self, amp, shot, sync):
        if shot:
            self.shot += 1
            self.group_index = 0
        carrier = 2 * math.pi * self.shot / self.m + self.carrier_offset
        samples = []
        for lane in range(pm.LANES):
            b = self.group_index * pm.LANES + lane
            value = self.amplitude * math.cos(self.depth * math.cos(carrier) + self.phase(b, self.shot))
            samples.append(max(-8192, min(8191, round(value))))
            self.samples[b, self.shot] = samples[-1]
        self.group_index += 1
        return samples


def bessel(order, x):
    return sum((-1) ** k * (x / 2) ** (2 * k + order) / (math.factorial(k) * math.factorial(k + order))
               for k in range(30))


def slow_phase(b, shot):
    return 0.3 * b + 2.0 * math.sin(2 * math.pi * shot / 600 + b / 5)


def pgc_words(m=8, shots=30, carrier_offset=0.0, shift=7):
    depth = 2.63
    gain = round(bessel(1, depth) / bessel(2, depth) * (1 << 14))
    sc = Scenario("pgc", 1, table_offset=0.0)
    sc.setup(m_sel=m.bit_length() - 4, bins=64, k=0, shift=shift, gain=gain)
    start(sc)
    sc.modulator(m)
    sc.shots(shots * m)
    sc.after(sc.adc_edge)
    sc.end()
    source = PgcSource(m, 6000, depth, slow_phase, carrier_offset)
    return sc.run(source).words, source, gain


def float_angle(source, table, b, shot, shift, gain):
    m = source.m
    sum_i = sum_q = 0.0
    for n in range(shot - m + 1, shot + 1):
        index = carrier_index(n, m)
        sum_i += source.samples[b, n] * table[index] / 16
        sum_q += source.samples[b, n] * table[2 * index % 32] / 16
    return math.atan2(sum_q * gain / (1 << 14), sum_i)


def carrier_index(n, m):
    return (n % m) * 32 // m


def wrapped(angle):
    return (angle + math.pi) % (2 * math.pi) - math.pi


def test_pgc_signal_matches_float_demodulation():
    shift = 7
    words, source, gain = pgc_words(shift=shift)
    table = gen_cases.cosine_table(0.0)
    last = {}
    total = {}
    worst = 0.0
    for word in words:
        angle = float_angle(source, table, word.bin, word.shot, shift, gain)
        if word.first:
            total[word.bin] = 0.0
        else:
            total[word.bin] += wrapped(angle - last[word.bin])
            error = (word.phase - total[word.bin] / LSB + (1 << 23)) % (1 << 24) - (1 << 23)
            worst = max(worst, abs(error) * LSB)
        last[word.bin] = angle
    assert max(abs(t) for t in total.values()) > math.pi
    assert worst < 0.005


def test_pgc_signal_phase_recovered():
    words, _, _ = pgc_words()
    m = 8
    assert len(words) == 29 * 64

    # the demodulated vector is -(sin phi, cos phi), so the phase word tracks -phi
    reference = {}
    worst = 0.0
    for word in words:
        expected = -slow_phase(word.bin, word.shot - (m - 1) / 2)
        if word.first:
            reference[word.bin] = expected
            assert word.phase == 0
            continue
        target = (expected - reference[word.bin]) / LSB
        error = (word.phase - target + (1 << 23)) % (1 << 24) - (1 << 23)
        worst = max(worst, abs(error) * LSB)
    assert worst < 0.08


def test_pgc_signal_catches_wrong_carrier():
    m = 8
    words, _, _ = pgc_words(shots=12, carrier_offset=1.0)
    reference = {w.bin: -slow_phase(w.bin, w.shot - (m - 1) / 2) for w in words if w.first}
    errors = []
    for word in words:
        if not word.first:
            target = (-slow_phase(word.bin, word.shot - (m - 1) / 2) - reference[word.bin]) / LSB
            errors.append(abs((word.phase - target + (1 << 23)) % (1 << 24) - (1 << 23)) * LSB)
    assert max(errors) > 0.3


# refusals of ambiguous timing

def test_read_of_falling_running_is_refused():
    sc = small_run()
    stop = sc.disable()
    sc.read_at(even_after(stop + 26), pm.STATUS)
    sc.end()
    with pytest.raises(pm.ScenarioError, match="RUNNING"):
        sc.run()


def test_masked_running_is_accepted():
    sc = small_run()
    stop = sc.disable()
    handshake = sc.read_at(even_after(stop + 10), pm.STATUS, mask=gen_cases.NOT_RUNNING)
    sc.end()
    result = sc.run()
    status = [c for c in result.commands if c.op == pm.READ and c.edge + 4 == handshake][0]
    assert status.expect & status.mask == 0


def test_locked_write_while_falling_is_refused():
    sc = small_run()
    stop = sc.disable()
    sc.write_at(even_after(stop + 24), pm.BINS, 128)
    sc.end()
    with pytest.raises(pm.ScenarioError, match="locked"):
        sc.run()


def test_locked_write_outcomes():
    sc = small_run()
    stop = sc.disable()
    busy = sc.write_at(stop + 8, pm.BINS, 128)
    sc.after(stop + 60)
    free = sc.write(pm.BINS, 128)
    sc.end()
    result = sc.run()
    responses = {c.edge + 4: c.resp for c in result.commands if c.op == pm.WRITE}
    assert responses[busy] == pm.SLVERR and responses[free] == pm.OKAY


def test_request_during_cfg_reset_is_refused():
    sc = small_run()
    sc.serial()
    fall = even_after(sc.next_write) + 1
    sc.add(pm.CFGRST, fall, 4)
    sc.after(fall + 4)
    sc.read(pm.CTRL)
    sc.end()
    with pytest.raises(pm.ScenarioError, match="reset"):
        sc.run()


def test_clear_next_to_event_is_refused():
    sc = small_run(shots=20)
    sc.shot(3)
    event = sc.next_shot()
    if event % 2 == 0:
        sc.idle(1)
        event += 1
    sc.write_at(event + 1, pm.CLEAR, 1)
    sc.shot()
    sc.after(sc.adc_edge)
    sc.end()
    with pytest.raises(pm.ScenarioError, match="clear"):
        sc.run()


def test_event_in_the_cycle_of_a_clear_is_counted():
    outcomes = []
    for offset in (0, 1, -3):
        sc = small_run(shots=20)
        sc.shot(3)
        sc.idle(8)
        event = sc.next_shot()
        if (event - offset) % 2:
            sc.idle(1)
            event += 1
        sc.write_at(event - offset, pm.CLEAR, 1)
        sc.shot()
        sc.after(event + 8)
        handshake = sc.read(pm.STATUS, mask=gen_cases.NOT_RUNNING)
        sc.fill(sc.next_read)
        sc.end()
        result = sc.run()
        status = [c for c in result.commands if c.op == pm.READ and c.edge + 4 == handshake][0]
        outcomes.append(status.expect >> 1 & 1)
    assert outcomes == [1, 1, 0]


def test_held_response_delays_the_next_handshake():
    sc = small_run(shots=12)
    edge = even_after(sc.next_write)
    sc.write(pm.THRESHOLD, 5, at=edge, wait=3)
    assert sc.write(pm.THRESHOLD, 6, at=edge + 8, early=True, wait=0) == edge + 14
    sc.read_at(edge + 14, pm.THRESHOLD)
    sc.after(edge + 40)
    sc.read(pm.THRESHOLD, wait=2)
    sc.end()
    result = sc.run()
    writes = [c for c in result.commands if c.op == pm.WRITE and c.edge >= edge]
    assert [(c.handshake, c.taken) for c in writes] == [(edge + 4, edge + 12), (edge + 14, edge + 16)]
    reads = [c for c in result.commands if c.op == pm.READ and c.edge >= edge]
    assert [c.expect for c in reads] == [5, 6]
    assert reads[1].taken == reads[1].handshake + 6


def test_request_before_the_previous_handshake_is_refused():
    # every write held for three cycles pushes the next handshake two edges later
    for count, refused in ((4, False), (5, True)):
        sc = small_run(shots=12)
        edge = even_after(sc.next_write)
        for index in range(count):
            sc.commands.append(pm.write(edge + 8 * index, pm.K, index, wait=3))
        sc.end()
        if refused:
            with pytest.raises(pm.ScenarioError, match="before the handshake"):
                sc.run()
        else:
            handshakes = [c.handshake - edge for c in sc.run().commands if c.op == pm.WRITE and c.edge >= edge]
            assert handshakes == [4, 14, 24, 34]


def test_held_read_data_lost_to_cfg_reset_is_refused():
    sc = small_run(shots=12)
    handshake = sc.read(pm.K, wait=3)
    sc.add(pm.CFGRST, handshake + 5, 4)
    sc.end()
    with pytest.raises(pm.ScenarioError, match="loses its data"):
        sc.run()


def test_running_is_exact_without_dumps():
    # a stop in priming with groups up to the disable edge
    sc = Scenario("exact", 7)
    sc.setup(m_sel=0, bins=64, k=1, shift=6)
    start(sc)
    sc.modulator(8)
    sc.shots(3)
    sc.align(0)
    first = sc.next_shot()
    stop = sc.disable(at=first + 12)
    sc.shot()
    sc.shots(2)
    sc.end()
    sc.commands.sort(key=lambda command: command.edge)
    block = pm.Block()
    block.run(sc.commands)
    assert [block.running_at(t) for t in range(stop - 2, stop + 7)] == [1, 1, 1, 1, 1, 1, 0, 0, 0]
    assert block.running_at(first - 1) == 1


def test_words_near_core_reset_are_optional():
    sc = small_run(shots=30)
    fall = sc.adc_edge - 20
    sc.add(pm.RST, fall, 2)
    sc.end()
    words = sc.run().words
    optional = [w for w in words if w.optional]
    assert optional and all(fall - pm.LOST_WINDOW < w.edge <= fall for w in optional)
    assert all(w.optional for w in words if fall - pm.LOST_WINDOW < w.edge <= fall)


def test_staggered_write_handshake():
    # the later channel sets the handshake, and a read at that edge returns the value before
    sc = small_run(shots=12)
    edge = even_after(sc.next_write)
    handshake = sc.write(pm.THRESHOLD, 77, at=edge, lead=5, data_first=1)
    assert handshake == edge + 14
    sc.read_at(handshake, pm.THRESHOLD)
    sc.serial()
    sc.read(pm.THRESHOLD)
    sc.end()
    result = sc.run()
    reads = [c for c in result.commands if c.op == pm.READ and c.start >= edge]
    assert [c.expect for c in reads] == [0x07000000, 77]
    write = [c for c in result.commands if c.op == pm.WRITE and c.start == edge][0]
    assert write.handshake == handshake and write.edge == handshake - 4


def test_long_hold_delays_the_next_handshake_only():
    sc = small_run(shots=12)
    edge = even_after(sc.next_write)
    first = sc.write(pm.GAIN, 0x4100, at=edge, wait=11)
    assert sc.read(pm.GAIN, at=first + 2) == first + 6
    assert sc.write(pm.GAIN, 0x4200, at=edge + 8, early=True) == first + 2 + 22 + 2
    sc.serial()
    sc.read(pm.GAIN)
    sc.end()
    result = sc.run()
    reads = [c for c in result.commands if c.op == pm.READ and c.start >= edge]
    assert [c.expect for c in reads] == [0x4100, 0x4200]
    assert [c.wait for c in result.commands if c.op == pm.WRITE and c.start >= edge] == [3, 0]


def test_access_encoding():
    command = gen_cases.Access(pm.WRITE, 40, lead=5, data_first=1, hold=12, address=pm.K, data=9, strobes=0x7)
    command.edge = 50
    command.resp = pm.SLVERR
    assert command.encode() == [(2 << 60) | (40 << 32) | 0x18 | 0x7 << 8 | 2 << 12 | 12 << 15 | 5 << 19 | 1 << 22, 9]
    command = gen_cases.Access(pm.READ, 44, hold=15, address=pm.K)
    command.expect = 3
    assert command.encode() == [(3 << 60) | (44 << 32) | 0x18 | 15 << 12, 0xFFFFFFFF << 32 | 3]
    assert command.wait == gen_cases.MODEL_WAIT


def test_stimulus_order_follows_the_start_edges():
    for build in (gen_cases.bus, gen_cases.reconfig):
        starts = [gen_cases.start_edge(c) for c in build().run().commands]
        assert starts == sorted(starts)


def test_bus_places_each_meeting():
    result = gen_cases.bus().run()
    commands = result.commands
    staggered = [c for c in commands if c.op == pm.WRITE and c.lead]
    assert {(c.lead, c.data_first) for c in staggered} >= {(lead, first) for lead in range(1, 8) for first in (0, 1)}
    assert max(c.hold for c in commands if c.op in (pm.WRITE, pm.READ)) == 15

    # held responses of both kinds when cfg_rst_n falls
    fall = [c.edge for c in commands if c.op == pm.CFGRST][1]
    held = [c for c in commands if c.op in (pm.WRITE, pm.READ) and c.handshake + 2 < fall < c.handshake + 2 + 2 * c.hold]
    assert {c.op for c in held} == {pm.WRITE, pm.READ}

    # a word waits on the port when rst_n falls, and all that can be lost is optional
    fall = [c.edge for c in commands if c.op == pm.RST][1]
    low = max(c.edge for c in commands if c.op == pm.TREADY and c.value == 0 and c.edge < fall)
    assert fall - 13 <= low < fall
    assert all(w.optional for w in result.words if low - 27 <= w.edge <= fall)

    # the end word is dropped inside a hold of phase_tready
    holds = [c.edge for c in commands if c.op == pm.TREADY]
    ends = [w.edge for w in result.words if w.end]
    assert any(holds[i] < edge < holds[i + 1] for edge in ends for i in range(3, len(holds) - 1, 2))


def test_lane_count_is_restored():
    with gen_cases.lane_count(3):
        assert pm.LANES == 3 and pm.info_value(2) == 0x00020003
    assert pm.LANES == 2 and pm.info_value(1) == 0x00010002


def test_lanes_cover_the_full_range():
    for count in (1, 3):
        scenario = gen_cases.lanes(count)
        assert scenario.lanes == count and pm.LANES == 2
        result = scenario.run()
        adc = [c for c in result.commands if c.op == pm.ADC]
        assert adc[0].groups == -(-2048 // count)
        cut = min(c.edge for c in adc if c.groups != adc[0].groups)
        assert {w.bin for w in result.words if w.edge < cut} == set(range(2048))
        info = [c for c in result.commands if c.op == pm.READ and c.address == pm.INFO]
        assert info[-1].expect == gen_cases.REVISION << 16 | count


def even_after(edge):
    return edge + edge % 2


# HOLD (revision 2)

def held_pair(hold, threshold):
    # a first dump, then a dump a quarter turn away
    _, _, state = pm.backend(3000 << 6, 0, None, 6, 0x4000, 0, 0, True)
    state = (state[0], state[1], 0x123456)
    return state, pm.backend(0, 3000 << 6, state, 6, 0x4000, 1, threshold, False, hold)


def test_hold_keeps_the_phase_of_a_faded_word():
    state, (phase, fade, new_state) = held_pair(1, 1 << 20)
    assert fade == 1 and phase == 0x123456
    assert new_state == (1500, 1500, 0x123456)
    _, (phase, fade, unheld) = held_pair(0, 1 << 20)
    assert fade == 1 and phase == (0x123456 + (1 << 15)) % pm.PHASE_MOD
    assert unheld[:2] == new_state[:2]


def test_hold_leaves_an_unfaded_word_unchanged():
    state, held = held_pair(1, 0)
    assert held[1] == 0
    assert held == pm.backend(0, 3000 << 6, state, 6, 0x4000, 1, 0, False)


def test_hold_gives_a_faded_first_dump_phase_zero():
    phase, fade, state = pm.backend(3000 << 6, 0, (5, 5, 0x123456), 6, 0x4000, 0, 1 << 20, True, 1)
    assert (phase, fade, state) == (0, 1, (3000, 0, 0))


def hold_run(revision, k_value, drop=False):
    sc = Scenario("hold-unit", 0x4242)
    sc.revision = revision
    sc.setup(m_sel=0, bins=64, k=k_value, shift=6, threshold=0x07000000)
    start(sc)
    sc.modulator(8)
    sc.shots(20)
    if drop:
        sc.tready(0)
    sc.shots(6)
    sc.tready(1)
    sc.shots(10)
    sc.shot(3)
    sc.shot()
    sc.after(sc.adc_edge)
    sc.read(pm.K)
    sc.read(pm.INFO)
    sc.end()
    return sc.run()


def reads(result, address):
    return [c.expect for c in result.commands if c.op == pm.READ and c.address == address]


def test_revision_one_ignores_hold():
    plain = hold_run(1, 1)
    written = hold_run(1, 1 | pm.HOLD)
    assert [w.encode() for w in written.words] == [w.encode() for w in plain.words]
    assert reads(written, pm.K) == [1] and reads(written, pm.INFO) == [0x00010002]
    assert not any(w.hold for w in written.words)


def test_revision_two_holds_faded_words_only():
    plain = hold_run(1, 1)
    held = hold_run(2, 1 | pm.HOLD)
    assert reads(held, pm.K) == [0x101] and reads(held, pm.INFO) == [0x00020002]
    assert reads(hold_run(2, 1), pm.INFO) == [0x00020002]
    assert [w.encode() for w in hold_run(2, 1).words] == [w.encode() for w in plain.words]

    previous = {}
    faded = 0
    for old, new in zip(plain.words, held.words):
        assert (old.bin, old.fade, old.vector, old.end, old.edge) == (new.bin, new.fade, new.vector, new.end, new.edge)
        if new.end:
            assert new.hold and new.data_bits() == 1 << 25 | 1 << 37
        elif new.first:
            assert new.phase == 0
        elif new.fade:
            faded += 1
            assert new.phase == previous[new.bin].phase
        else:
            step = pm.step_angle(*new.vector, *previous[new.bin].vector)
            assert new.phase == (previous[new.bin].phase + step) % pm.PHASE_MOD
        previous[new.bin] = new
    assert faded > 20 and any(w.first and w.fade for w in held.words)


def test_dropped_held_word_keeps_the_state_phase():
    # the words do not depend on phase_tready, and the word after a held one
    # starts from the held phase
    result = gen_cases.hold().run()
    low, high = [c.edge for c in result.commands if c.op == pm.TREADY and c.edge > 0][:2]
    checked = 0
    for index, word in enumerate(result.words):
        if not (low + 96 <= word.edge <= high - 32 and word.hold and word.fade and not word.first):
            continue
        later = next(w for w in result.words[index + 1:] if w.bin == word.bin and not w.end)
        if later.hold and later.fade:
            assert later.phase == word.phase
        else:
            step = pm.step_angle(*later.vector, *word.vector)
            assert later.phase == (word.phase + step) % pm.PHASE_MOD
        checked += 1
    assert checked >= 3
    assert [w.encode() for w in hold_run(2, pm.HOLD, drop=True).words] == \
        [w.encode() for w in hold_run(2, pm.HOLD).words]


def test_hold_change_across_a_shot_start():
    # a handshake at the first group's capture edge applies to that shot, one
    # cfg_clk cycle later only to the next
    outcomes = []
    for offset in (-2, 0, 2):
        sc = Scenario("hold-edge", 0x77)
        sc.revision = 2
        sc.setup(m_sel=0, bins=64, k=1, shift=6, threshold=0x07000000)
        start(sc)
        sc.modulator(8)
        sc.shots(20)
        first = sc.next_shot()
        sc.write_at(first + offset, pm.K, pm.HOLD | 1)
        sc.shots(3)
        sc.after(sc.adc_edge)
        sc.end()
        words = sc.run().words
        shot = [w.hold for w in words if w.edge >= first and w.edge < first + 32]
        before = [w.hold for w in words if first - 32 <= w.edge < first]
        assert len(set(shot)) == 1 and before and not any(before)
        outcomes.append(shot[0])
    assert outcomes == [1, 1, 0]


def test_later_revisions_change_only_reads():
    # every case of release 1.0 keeps its words, and only reads of INFO and of K
    # after a write with bit 8 set change
    for build in gen_cases.SCENARIOS:
        if gen_cases.FIRST_REVISION.get(build.__name__, 1) > 1:
            continue
        results = {}
        for revision in pm.REVISIONS:
            scenario = build()
            scenario.revision = revision
            results[revision] = scenario.run()
        old = results[1]
        for revision in pm.REVISIONS[1:]:
            new = results[revision]
            assert [w.encode() for w in old.words] == [w.encode() for w in new.words], (build.__name__, revision)
            for before, after in zip(old.commands, new.commands):
                if before.encode() != after.encode():
                    assert before.op == pm.READ and before.address in (pm.INFO, pm.K), (build.__name__, before)
                    if before.address == pm.INFO:
                        assert (before.expect >> 16, after.expect >> 16) == (1, revision)
                        assert before.expect & 0xFF == after.expect & 0xFF
                    else:
                        assert after.expect == before.expect | pm.HOLD


# held words leave the state unwritten (revision 3)

def bin_words(revision, vectors, k=0, threshold=1, hold=1, states=None):
    # one bin's words, the first a first dump, with SHIFT 0 and unit gain; hold
    # and threshold may also be given for each word, and states collects the
    # bin's state after each word
    holds = hold if isinstance(hold, list) else [hold] * len(vectors)
    thresholds = threshold if isinstance(threshold, list) else [threshold] * len(vectors)
    state = None
    words = []
    for index, ((x_i, x_q), hold, threshold) in enumerate(zip(vectors, holds, thresholds)):
        first = index == 0
        phase, fade, held, new_state = pm.backend_word(x_i, x_q, state, 0, 0x4000, k, threshold, first, hold,
                                                       revision)
        if pm.writes_state(revision, held):
            state = new_state
        words.append((phase, fade))
        if states is not None:
            states.append(state)
    return words


def test_held_turn_returns_in_revision_three():
    vectors = [(1000, 0), (0, 10), (1000, 0)]
    assert bin_words(1, vectors, hold=0) == [(0, 0), (1 << 16, 1), (0, 0)]
    assert bin_words(2, vectors) == [(0, 0), (0, 1), (pm.PHASE_MOD - (1 << 16), 0)]
    assert bin_words(3, vectors) == [(0, 0), (0, 1), (0, 0)]
    assert bin_words(3, vectors, hold=0) == bin_words(1, vectors, hold=0)


def test_long_fade_takes_one_step_in_revision_three():
    faded = [(0, 10), (-7, 3), (4, -9), (-5, -5), (8, 1), (0, -6)]
    for k, back in ((0, (-200, 800)), (1, (-1000, 3000))):
        vectors = [(1000, 0), (900, 300)] + faded + [back]
        three = bin_words(3, vectors, k=k, threshold=1200)
        assert [fade for _, fade in three] == [0, 0] + [1] * len(faded) + [0]
        assert {phase for phase, _ in three[1:-1]} == {three[1][0]}
        assert three[-1] == bin_words(3, vectors[:2] + [back], k=k, threshold=1200)[-1]
        assert bin_words(2, vectors, k=k, threshold=1200)[-1] != three[-1]


def test_held_bin_stays_held_until_hold_clears():
    # design review row 25: the low-pass step from the kept state (308, 0)
    # toward the returned signal gives (226, 0), below THRESHOLD
    vectors = [(1000, 0)] * 3 + [(0, 0)] * 30 + [(-1000, 0)] * 40
    back = 33
    two = bin_words(2, vectors, k=4, threshold=175)
    three = bin_words(3, vectors, k=4, threshold=175)
    assert [fade for _, fade in two[:back]] == [fade for _, fade in three[:back]] == [0] * 21 + [1] * 12
    assert [fade for _, fade in two[back:]] == [1] * 7 + [0] * 33
    assert all(fade for _, fade in three[back:]) and {phase for phase, _ in three[20:]} == {three[20][0]}

    # the first word with HOLD clear is not held and writes the state, so the
    # bin goes on as a bin whose first dump is the kept state
    release = back + 20
    freed = bin_words(3, vectors, k=4, threshold=175, hold=[1] * release + [0] * 20)
    assert freed[:release] == three[:release]
    fresh = bin_words(1, [(308, 0)] + vectors[release:], k=4, threshold=175, hold=0)[1:]
    assert [fade for _, fade in freed[release:]] == [fade for _, fade in fresh] == [1] * 9 + [0] * 11
    assert [(phase - three[20][0]) % pm.PHASE_MOD for phase, _ in freed[release:]] == [phase for phase, _ in fresh]
    assert freed[-1][0] != three[-1][0]


def test_revision_three_with_hold_clear_is_revision_one():
    plain = hold_run(1, 1)
    clear = hold_run(3, 1)
    assert [w.encode() for w in clear.words] == [w.encode() for w in plain.words]
    assert reads(clear, pm.K) == [1] and reads(clear, pm.INFO) == [0x00030002]
    held = hold_run(3, 1 | pm.HOLD)
    assert reads(held, pm.K) == [0x101] and any(gen_cases.is_held(w) for w in held.words)
    assert [w.encode() for w in hold_run(3, pm.HOLD, drop=True).words] == \
        [w.encode() for w in hold_run(3, pm.HOLD).words]


@pytest.fixture(scope="module")
def hold_words():
    # the hold run of revision 3, played at every revision
    scenario = gen_cases.hold(3)
    words = {}
    for revision in pm.REVISIONS:
        scenario.revision = revision
        words[revision] = scenario.run().words
    return scenario.sections, words


section = gen_cases.section_words


def test_word_after_a_fade_steps_from_the_last_word_not_held(hold_words):
    _, words = hold_words
    spans = gen_cases.fades(words[3])
    assert len(spans) > 500
    for before, held, after in spans:
        assert all(w.phase == before.phase for w in held)
        step = pm.step_angle(*after.vector, *before.vector)
        assert after.phase == (before.phase + step) % pm.PHASE_MOD


def test_revision_three_hold_run_differs_from_revision_two(hold_words):
    sections, words = hold_words
    parts = dict(sections, hold=0)
    changed = {}
    for name in parts:
        old, new = section(words[2], parts, name), section(words[3], parts, name)
        assert len(old) == len(new)
        changed[name] = sum(before.encode() != after.encode() for before, after in zip(old, new))
    assert changed["hold"] >= 20 and changed["turn"] >= 128 and changed["fade"] >= 400, changed
    gen_cases.check_turn(section(words[3], sections, "turn"), 3)
    with pytest.raises(AssertionError):
        gen_cases.check_turn(section(words[2], sections, "turn"), 3)


def test_fade_situations_need_hold(hold_words):
    sections, words = hold_words
    gen_cases.check_fade(section(words[3], sections, "fade"), gen_cases.hold_fade_rounds())
    with pytest.raises(AssertionError):
        gen_cases.check_fade(section(words[1], sections, "fade"), gen_cases.hold_fade_rounds())


def test_lock_situation_needs_revision_three(hold_words):
    sections, words = hold_words
    reference = section(words[2], sections, "lock")
    gen_cases.check_lock(section(words[3], sections, "lock"), reference, gen_cases.hold_lock_rounds())
    with pytest.raises(AssertionError):
        gen_cases.check_lock(reference, reference, gen_cases.hold_lock_rounds())


# held bins released by their input (revision 4)

ROW_25 = [(1000, 0)] * 3 + [(0, 0)] * 30 + [(-1000, 0)] * 40
HALF_TURN = pm.PHASE_MOD - (1 << 17)


def test_return_at_the_opposite_angle_is_released():
    # design review row 25: revision 3 keeps the state (308, 0) and every later
    # word low-passes to (226, 0), revision 4 keeps (1000, 0) from the first
    # word at (0, 0) and releases the bin at the first word at (-1000, 0)
    back = 33
    assert all(pm.is_fade(*x, 175) for x in ROW_25[3:back]) and not pm.is_fade(*ROW_25[back], 175)
    one = bin_words(1, ROW_25, k=4, threshold=175, hold=0)
    assert [fade for _, fade in one[back:]] == [1] * 7 + [0] * 33
    three = bin_words(3, ROW_25, k=4, threshold=175)
    assert [fade for _, fade in three] == [0] * 21 + [1] * 52
    states = []
    four = bin_words(4, ROW_25, k=4, threshold=175, states=states)
    assert four[:back] == [(0, 0)] * 3 + [(0, 1)] * 30
    assert states[back - 1] == (1000, 0, 0)
    assert four[back] == (0, 0) and states[back] == (875, 0, 0)
    assert not any(fade for _, fade in four[back:]) and four[-1] == (HALF_TURN, 0)


def test_faded_first_dump_is_released_at_the_next_word():
    vectors = [(10, 0)] + [(1000, 0)] * 20
    ones = []
    one = bin_words(1, vectors, k=4, threshold=175, hold=0, states=ones)
    assert [fade for _, fade in one] == [1] * 6 + [0] * 15
    assert bin_words(3, vectors, k=4, threshold=175) == [(0, 1)] * 21
    fours = []
    assert bin_words(4, vectors, k=4, threshold=175, states=fours) == [(0, 1)] + [(0, 0)] * 20
    assert fours == ones and fours[1] == (71, 0, 0)


def test_hold_set_during_a_fade_written_with_hold_clear_is_released():
    back = 33
    hold = [0] * 31 + [1] * 42
    three = bin_words(3, ROW_25, k=4, threshold=175, hold=hold)
    assert all(fade for _, fade in three[21:]) and {phase for phase, _ in three[30:]} == {three[30][0]}
    states = []
    four = bin_words(4, ROW_25, k=4, threshold=175, hold=hold, states=states)
    assert four[:31] == bin_words(1, ROW_25[:31], k=4, threshold=175, hold=0)
    assert [fade for _, fade in four] == [0] * 21 + [1] * 12 + [0] * 40
    assert four[31:back] == [four[30]] * 2 and states[30:back] == [(159, 0, 0)] * 3
    assert states[back] == (86, 0, 0) and four[-1] == (HALF_TURN, 0)


def test_threshold_raised_during_a_fade_is_released():
    # the signal comes back at its old angle, which revision 3 leaves with
    # THRESHOLD as it was
    back = 33
    vectors = ROW_25[:back] + [(1000, 0)] * 40
    raised = [175] * 25 + [1000] * 48
    assert not bin_words(3, vectors, k=4, threshold=175)[back][1]
    three = bin_words(3, vectors, k=4, threshold=raised)
    assert [fade for _, fade in three] == [0] * 21 + [1] * 52
    four = bin_words(4, vectors, k=4, threshold=raised)
    assert four == [(0, 0)] * 3 + [(0, 1)] * 30 + [(0, 0)] * 40


def test_k15_is_released():
    # with K = 15 the low-pass moves one unit a dump, so revision 3 holds from
    # the first word below THRESHOLD to the end
    back = 713
    vectors = [(1000, 0)] * 3 + [(0, 0)] * 710 + [(-1000, 0)] * 60
    three = bin_words(3, vectors, k=15, threshold=175)
    assert [fade for _, fade in three] == [0] * 703 + [1] * 70
    states = []
    four = bin_words(4, vectors, k=15, threshold=175, states=states)
    assert four == [(0, 0)] * 3 + [(0, 1)] * 710 + [(0, 0)] * 60
    assert states[back] == (999, 0, 0) and states[-1] == (940, 0, 0)


def test_half_turn_without_a_fade_is_never_held():
    # the input never fades, but its low-pass passes near zero on a half-turn
    vectors = [(1000, 0)] * 3 + [(-1000, 0)] * 40
    three = bin_words(3, vectors, k=4, threshold=175)
    assert [fade for _, fade in three] == [0] * 9 + [1] * 34
    one = bin_words(1, vectors, k=4, threshold=175, hold=0)
    four = bin_words(4, vectors, k=4, threshold=175)
    assert four == [(phase, 0) for phase, _ in one] and four[-1] == (HALF_TURN, 0)


def steered_run(plan, m_sel=0, lanes=2, seed=0x2525):
    # the steering of the hold run's sections (flat table, samples 0 or -1),
    # one round of M shots for each entry of plan
    with gen_cases.lane_count(lanes):
        sc = Scenario("steered", seed)
        sc.table = [0x7FFF] * 32
        settings = plan[0]
        sc.setup(m_sel=m_sel, bins=64, k=settings[pm.K], shift=settings[pm.SHIFT], gain=settings[pm.GAIN],
                 threshold=settings[pm.THRESHOLD])
        sc.steering = dict(settings)
        start(sc)
        sc.modulator(8 << m_sel)
        for settings in plan:
            gen_cases.retune(sc, settings)
            sc.shots(8 << m_sel, amp=13)
        sc.after(sc.adc_edge)
        sc.end()
    return sc


def by_bin(words):
    result = {}
    for word in words:
        result.setdefault(word.bin, []).append(word)
    return result


@pytest.mark.parametrize("m_sel, lanes", [(0, 2), (2, 3)])
def test_full_run_lock_is_released(m_sel, lanes):
    # the lock section's plan, with SHIFT raised for the longer window
    plan = [{**settings, pm.SHIFT: settings[pm.SHIFT] + m_sel} for settings in gen_cases.hold_lock_rounds()]
    back = next(n for n, settings in enumerate(plan) if settings[pm.SHIFT] < 4 + m_sel and settings[pm.K] & pm.HOLD)
    free = next(n for n in range(back, len(plan)) if not plan[n][pm.K] & pm.HOLD)
    threshold = gen_cases.LOCK_THRESHOLD
    m = 8 << m_sel
    sc = steered_run(plan, m_sel, lanes)
    sc.revision = 3
    three = by_bin(sc.run().words)
    sc.revision = 4
    four = by_bin(sc.run().words)

    # revision 3 keeps bins held from the return until HOLD clears
    locked = [b for b, words in three.items() if all(gen_cases.is_held(w) for w in words if back <= w.shot // m < free)]
    assert len(locked) >= 32

    # revision 4 holds each of them until the first word whose input is at or above THRESHOLD
    for b in locked:
        words = [w for w in four[b] if w.shot // m >= back - 1]
        assert gen_cases.is_held(words[0])
        index = next(i for i, w in enumerate(words) if w.input_level >= threshold)
        assert words[index].shot // m == back
        assert all(gen_cases.is_held(w) for w in words[:index])
        assert not words[index].fade and not any(gen_cases.is_held(w) for w in words[index:])


def random_hold_run(seed, k_values, revision):
    # a short run with settings changed at random, THRESHOLD at the median
    # input level, and amplitudes that fade some dumps
    def build(threshold):
        rng = random.Random(seed)
        sc = Scenario("random-hold", seed, table_offset=rng.random())
        sc.revision = revision
        sc.setup(m_sel=0, bins=64, k=pm.HOLD | rng.choice(k_values), shift=6, threshold=threshold)
        start(sc)
        sc.modulator(8)
        sc.shots(16)
        for _ in range(32):
            sc.after(sc.next_shot() - 12)
            if rng.random() < 0.5:
                sc.write(pm.K, rng.choice([0, pm.HOLD]) | rng.choice(k_values))
            sc.shot(amp=rng.choice([0, 0, 1, 2, 3, 5, 8]))
        sc.after(sc.adc_edge)
        sc.end()
        return sc

    levels = sorted(w.input_level for w in build(0).run().words)
    threshold = levels[len(levels) // 2]
    return build(threshold).run().words, threshold


@pytest.mark.parametrize("seed", [0x41, 0x42, 0x43, 0x44])
def test_no_word_with_its_input_above_threshold_is_held(seed):
    words, threshold = random_hold_run(seed, [0, 1, 2, 4, 15], 4)
    assert 300 <= len(words) <= 600
    hold = [w for w in words if w.hold and not w.first]
    assert len(hold) >= 50 and any(gen_cases.is_held(w) for w in hold)
    assert not any(gen_cases.is_held(w) for w in hold if w.input_level >= threshold)
    assert all(gen_cases.is_held(w) for w in hold if w.input_level < threshold)
    assert all(w.fade == (w.level < threshold) for w in words if not w.end and (not w.hold or w.first))


def test_revision_four_at_k0_is_revision_three():
    for seed in (0x51, 0x52):
        three, _ = random_hold_run(seed, [0], 3)
        four, _ = random_hold_run(seed, [0], 4)
        assert any(gen_cases.is_held(w) for w in four)
        assert [w.encode() for w in four] == [w.encode() for w in three]
    held = hold_run(4, pm.HOLD)
    assert reads(held, pm.K) == [pm.HOLD] and reads(held, pm.INFO) == [0x00040002]
    assert [w.encode() for w in held.words] == [w.encode() for w in hold_run(3, pm.HOLD).words]


def test_bin_with_hold_clear_since_its_first_dump_is_revision_one():
    # HOLD is set for the first four shots of every round of eight from shot
    # 16 on, so it stays clear for bins 4 to 7 (mod 8)
    blocks = {}
    for revision in (1, 4):
        sc = Scenario("hold-clear", 0x4343)
        sc.revision = revision
        sc.setup(m_sel=0, bins=64, k=1, shift=6, threshold=0x07000000)
        start(sc)
        sc.modulator(8)
        sc.shots(16)
        for n in range(16, 48):
            first = sc.next_shot()
            assert first % 2 == 0
            if n % 4 == 0:
                sc.write_at(first, pm.K, (pm.HOLD if n % 8 == 0 else 0) | 1)
            sc.shot()
        sc.after(sc.adc_edge)
        sc.end()
        sc.commands.sort(key=lambda command: command.edge)
        block = pm.Block(None, revision)
        blocks[revision] = block, block.run(sc.commands).words
    (one, old), (four, new) = blocks[1], blocks[4]
    clear = [b for b in range(64) if b % 8 >= 4]
    assert all(w.hold for w in new if not w.first and w.bin % 8 < 4)
    assert not any(w.hold for w in new if w.bin in clear)
    assert [w.encode() for w in new if w.bin in clear] == [w.encode() for w in old if w.bin in clear]
    assert sum(w.fade for w in new if w.bin in clear) >= 20
    assert all(four.state[b] == one.state[b] for b in clear)
    assert any(gen_cases.is_held(w) for w in new if w.bin % 8 < 4)


@pytest.fixture(scope="module")
def hold4_words():
    # the hold run of revision 4, played at revisions 3 and 4
    scenario = gen_cases.hold(4)
    words = {}
    for revision in (3, 4):
        scenario.revision = revision
        words[revision] = scenario.run().words
    return scenario.sections, words


def test_revision_four_releases_the_bins_of_each_section(hold4_words):
    sections, words = hold4_words
    checks = [("lock", gen_cases.check_lock_released, gen_cases.hold_lock_rounds()),
              ("return", gen_cases.check_return, gen_cases.hold_return_rounds()),
              ("first", gen_cases.check_first, gen_cases.hold_first_rounds())]
    for name, check, plan in checks:
        reference = section(words[3], sections, name)
        check(section(words[4], sections, name), reference, plan)
        with pytest.raises(AssertionError):
            check(reference, reference, plan)
    gen_cases.check_turn(section(words[4], sections, "turn"), 4)
    assert [w.encode() for w in section(words[4], sections, "turn")] == \
        [w.encode() for w in section(words[3], sections, "turn")]


# generated cases

def test_generator_is_deterministic(tmp_path):
    first = tmp_path / "first"
    second = tmp_path / "second"
    gen_cases.generate(first)
    gen_cases.generate(second)
    names = sorted(p.name for p in first.iterdir() if p.is_dir())
    assert names == sorted(build.__name__ for build in gen_cases.SCENARIOS
                           if gen_cases.FIRST_REVISION.get(build.__name__, 1) <= gen_cases.REVISION)
    readme = (first / "README.rst").read_bytes()
    assert readme == (second / "README.rst").read_bytes()
    assert readme == (ROOT / "tests" / "cases" / "README.rst").read_bytes()
    for name in names:
        for file_name in ("stim.hex", "expect.hex"):
            generated = (first / name / file_name).read_bytes()
            assert generated == (second / name / file_name).read_bytes()
            assert generated == (ROOT / "tests" / "cases" / name / file_name).read_bytes(), \
                f"tests/cases/{name}/{file_name} is stale: run model/gen_cases.py"


def test_case_budgets():
    for build in gen_cases.SCENARIOS:
        result = (build(pm.REVISIONS[-1]) if build.__name__ in gen_cases.FIRST_REVISION else build()).run()
        # the hold run carries the 599 words of the K = 15 section
        limit = {"workload": 175000, "hold": 200000}.get(build.__name__, 60000)
        assert result.end_edge < limit, build.__name__
        assert len(result.words) > 0


def received_from(expected, resets=()):
    # every required word arrives, and each reset loses whatever is still in flight
    stream = []
    pending = sorted(resets)
    for word in expected:
        while pending and pending[0] < word.edge:
            stream.append(("rst_n", pending.pop(0)))
        if not word.optional:
            stream.append(word.data_bits())
    stream += [("rst_n", fall) for fall in pending]
    return stream


def resets_from_file(name):
    stim = parse_hex(ROOT / "tests" / "cases" / name / "stim.hex")
    falls = []
    index = 0
    while index < len(stim):
        op = stim[index] >> 60
        if op == pm.RST:
            falls.append(stim[index] >> 32 & 0xFFFFFFF)
        index += 2 if op in (pm.WRITE, pm.READ) else 1
    return falls


def expected_from_file(name):
    words = []
    for bits in parse_hex(ROOT / "tests" / "cases" / name / "expect.hex"):
        word = pm.Word(bits >> 40, bits >> 26 & 0x7FF, bits & 0xFFFFFF, bits >> 24 & 1, bits >> 25 & 1,
                       bits >> 37 & 1, bits >> 39 & 1)
        word.optional = bits >> 38 & 1
        words.append(word)
    return words


def test_compare_accepts_the_model():
    expected = expected_from_file("settings")
    assert pm.compare_words(expected, received_from(expected)) == []
    expected = expected_from_file("resets")
    resets = resets_from_file("resets")
    assert any(w.optional for w in expected) and len(resets) > 20
    assert pm.compare_words(expected, received_from(expected, resets)) == []


def test_compare_catches_a_required_word_lost_in_reset():
    expected = expected_from_file("resets")
    resets = resets_from_file("resets")
    stream = received_from(expected, resets)
    first_reset = next(i for i, item in enumerate(stream) if isinstance(item, tuple) and item[1] > 400)
    del stream[first_reset - 1]
    assert any("lost in the reset" in p for p in pm.compare_words(expected, stream))


def test_compare_catches_bad_words():
    expected = expected_from_file("settings")
    received = received_from(expected)

    flipped = list(received)
    flipped[100] ^= 1 << 3
    assert pm.compare_words(expected, flipped)

    faded = list(received)
    faded[7] ^= 1 << 24
    assert pm.compare_words(expected, faded)

    missing = received[:50] + received[51:]
    assert pm.compare_words(expected, missing)

    swapped = list(received)
    swapped[10], swapped[11] = swapped[11], swapped[10]
    assert pm.compare_words(expected, swapped)

    moved_last = [bits & ~(1 << 37) for bits in received]
    assert pm.compare_words(expected, moved_last)


def test_model_catches_a_corrupted_expect_file():
    result = gen_cases.settings().run()
    expected = expected_from_file("settings")
    assert pm.compare_words(expected, received_from(result.words)) == []

    corrupt = expected_from_file("settings")
    corrupt[200].phase ^= 0x800
    assert pm.compare_words(corrupt, received_from(result.words))


def test_model_catches_changed_stimulus():
    scenario = gen_cases.settings()
    seed = [c for c in scenario.commands if c.op == pm.SEED][0]
    seed.value ^= 1
    changed = scenario.run()
    expected = expected_from_file("settings")
    assert pm.compare_words(expected, received_from(changed.words))
