import heapq
import math

LANES = 2

SAT20_MIN = -(1 << 19)
SAT20_MAX = (1 << 19) - 1
PHASE_MOD = 1 << 24
ATAN = [32768, 19344, 10221, 5188, 2604, 1303, 652, 326, 163, 81, 41, 20, 10, 5, 3, 1]


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def sat20(value):
    return max(SAT20_MIN, min(SAT20_MAX, value))


def carrier_index(n, m):
    return (n % m) * 32 // m


def mix(sample, c1, c2):
    return (sample * c1) >> 4, (sample * c2) >> 4


# back-end steps

def shift_saturate(dump, shift):
    return sat20(signed(dump, 32) >> shift)


def apply_gain(x_q, gain):
    return sat20((x_q * gain + 8192) >> 14)


def lowpass(x, s, k):
    return s + ((x - s) >> k)


def complex_product(y_i, y_q, s_i, s_q):
    return y_i * s_i + y_q * s_q, y_q * s_i - y_i * s_q


def normalize(z_r, z_i):
    u = ((z_r ^ (z_r >> 40)) | (z_i ^ (z_i >> 40))) & ((1 << 40) - 1)
    shift = 39 - (u.bit_length() - 1) if u else 39
    return (z_r << shift) >> 19, (z_i << shift) >> 19


def quadrant(x0, y0):
    if x0 < 0:
        if y0 >= 0:
            return y0, -x0, 65536
        return -y0, x0, -65536
    return x0, y0, 0


def cordic(x, y, a):
    for i in range(16):
        if y >= 0:
            x, y, a = x + (y >> i), y - (x >> i), a + ATAN[i]
        else:
            x, y, a = x - (y >> i), y + (x >> i), a - ATAN[i]
        assert -(1 << 23) <= x < (1 << 23) and -(1 << 23) <= y < (1 << 23)
    return a


def phase_step(angle):
    return signed(angle, 18)


def power(y_i, y_q):
    return y_i * y_i + y_q * y_q


def is_fade(y_i, y_q, threshold):
    return int((power(y_i, y_q) >> 9) < threshold)


def step_angle(y_i, y_q, s_i, s_q):
    z_r, z_i = complex_product(y_i, y_q, s_i, s_q)
    x0, y0 = normalize(z_r, z_i)
    return phase_step(cordic(*quadrant(x0, y0)))


def judges_input(revision, first, hold):
    # From revision 4 on, a word with HOLD set that is not a first dump has its
    # fade judged on its input, so a held bin is released when its input returns.
    return revision >= 4 and hold and not first


def input_vector(dump_i, dump_q, shift, gain):
    return shift_saturate(dump_i, shift), apply_gain(shift_saturate(dump_q, shift), gain)


def backend_word(dump_i, dump_q, state, shift, gain, k, threshold, first, hold=0, revision=1):
    x_i, x_q = input_vector(dump_i, dump_q, shift, gain)

    if first:
        y_i, y_q = x_i, x_q
    else:
        s_i, s_q, old_phase = state
        y_i = lowpass(x_i, s_i, k)
        y_q = lowpass(x_q, s_q, k)

    # Revision 5 holds a word on its input alone, and flags it also when its
    # low-pass is weak, so no word with a weak y carries a clear flag.
    if judges_input(revision, first, hold):
        input_fade = is_fade(x_i, x_q, threshold)
        fade = input_fade | is_fade(y_i, y_q, threshold) if revision >= 5 else input_fade
        held = bool(input_fade)
    else:
        fade = is_fade(y_i, y_q, threshold)
        held = bool(hold and fade and not first)

    if first:
        phase = 0
    elif held:
        phase = old_phase
    else:
        phase = (old_phase + step_angle(y_i, y_q, s_i, s_q)) % PHASE_MOD
    return phase, fade, held, (y_i, y_q, phase)


def backend(dump_i, dump_q, state, shift, gain, k, threshold, first, hold=0, revision=1):
    phase, fade, _, new_state = backend_word(dump_i, dump_q, state, shift, gain, k, threshold, first, hold,
                                             revision)
    return phase, fade, new_state


def writes_state(revision, held):
    # From revision 3 on, a held word leaves its bin's state as it was.
    return revision < 3 or not held


def angle_of(x, y):
    return math.atan2(y, x) * (1 << 17) / math.pi


# stimulus commands

END, ADC, WRITE, READ, TREADY, RST, CFGRST, TRACE, SEED, MARK = range(10)
OKAY, SLVERR = 0, 2

CTRL = 0x00
STATUS = 0x04
CLEAR = 0x08
DROP_COUNT = 0x0C
M_SEL = 0x10
BINS = 0x14
K = 0x18
SHIFT = 0x1C
GAIN = 0x20
THRESHOLD = 0x24
INFO = 0x28
TABLE = 0x80

RESET_VALUES = {CTRL: 0, M_SEL: 0, BINS: 0x800, K: 0, SHIFT: 0, GAIN: 0x4000, THRESHOLD: 0}
FIELDS = {CTRL: 0x1, M_SEL: 0x3, BINS: 0xFFF, K: 0xF, SHIFT: 0xF, GAIN: 0xFFFF, THRESHOLD: 0xFFFFFFFF}
READ_ONLY = {STATUS, DROP_COUNT, INFO}
TABLE_ADDRESSES = range(TABLE, TABLE + 4 * 32, 4)

# revision 1 is release 1.0, revision 2 (release 1.1) adds HOLD in bit 8 of K,
# revision 3 (release 1.2) leaves the state of a held word's bin unwritten,
# revision 4 (release 1.3) judges the fade of a word with HOLD on its input,
# revision 5 (release 2.0) also flags such a word when its low-pass is weak
REVISIONS = (1, 2, 3, 4, 5)
K_SHIFT = 0xF
HOLD = 1 << 8


def fields(revision):
    if revision not in REVISIONS:
        raise ValueError(f"no revision {revision}")
    result = dict(FIELDS)
    if revision >= 2:
        result[K] |= HOLD
    return result


def info_value(revision):
    return revision << 16 | LANES


# RUNNING is taken as certainly high from three edges after a run starts until
# the edge before it stops, and from three to 17 edges after a word's capture.
# It may stay high for 35 edges after a stop or a capture.
RUNNING_SETTLE = 3
RUNNING_BUSY = 17
RUNNING_TAIL = 35
STATUS_SETTLE = 3
LOST_WINDOW = 40
DROP_SETTLE = 60
READY_BEFORE_RESET = 100


class ScenarioError(Exception):
    pass


class Command:
    def __init__(self, op, edge, **fields):
        self.op = op
        self.edge = edge
        self.groups = fields.get("groups", 0)
        self.shot = fields.get("shot", 0)
        self.sync = fields.get("sync", 0)
        self.amp = fields.get("amp", 0)
        self.address = fields.get("address", 0)
        self.data = fields.get("data", 0)
        self.strobes = fields.get("strobes", 0xF)
        self.value = fields.get("value", 0)
        self.mask = fields.get("mask", 0xFFFFFFFF)
        self.unchecked = fields.get("unchecked", 0)
        self.wait = fields.get("wait", 0)
        self.handshake = edge + 4
        self.taken = edge + 6
        self.resp = OKAY
        self.expect = 0
        self.drop = 0
        self.outcome = None

    def __repr__(self):
        names = ["END", "ADC", "WRITE", "READ", "TREADY", "RST", "CFGRST", "TRACE", "SEED", "MARK"]
        return f"{names[self.op]}@{self.edge}"

    def encode(self):
        head = (self.op << 60) | (self.edge << 32)
        if self.op == ADC:
            assert 1 <= self.groups < (1 << 16) and 0 <= self.amp < 16
            return [head | self.groups | self.shot << 16 | self.sync << 17 | self.amp << 18]
        if self.op == WRITE:
            arg = self.address | self.strobes << 8 | self.resp << 12 | self.unchecked << 14 | self.wait << 15
            return [head | arg, self.data & 0xFFFFFFFF]
        if self.op == READ:
            arg = self.address | self.resp << 8 | self.drop << 10 | self.unchecked << 11 | self.wait << 12
            return [head | arg, (self.mask << 32) | (self.expect & self.mask)]
        return [head | self.value]


def adc(edge, groups, shot=1, sync=0, amp=0):
    return Command(ADC, edge, groups=groups, shot=shot, sync=sync, amp=amp)


def write(edge, address, data, strobes=0xF, wait=0):
    return Command(WRITE, edge, address=address, data=data, strobes=strobes, wait=wait)


def read(edge, address, mask=0xFFFFFFFF, wait=0):
    return Command(READ, edge, address=address, mask=mask, wait=wait)


def simple(op, edge, value=0):
    return Command(op, edge, value=value)


class Word:
    def __init__(self, edge, bin_index=0, phase=0, fade=0, end=0, last=0, untimed=0):
        self.edge = edge
        self.bin = bin_index
        self.phase = phase
        self.fade = fade
        self.end = end
        self.last = last
        self.optional = 0
        self.untimed = untimed
        self.shot = None
        self.hold = 0
        self.first = False
        self.vector = None
        self.power = None
        self.level = None
        self.input = None
        self.input_level = None

    def data_bits(self):
        return self.phase | self.fade << 24 | self.end << 25 | self.bin << 26 | self.last << 37

    def encode(self):
        return (self.data_bits() | self.optional << 38 | self.untimed << 39 | self.edge << 40)

    def __repr__(self):
        kind = "end" if self.end else f"bin {self.bin} phase {self.phase:#08x} fade {self.fade}"
        return f"<word @{self.edge} {kind}{' last' if self.last else ''}{' opt' if self.optional else ''}>"


class Xorshift:
    def __init__(self, seed):
        if not seed:
            raise ScenarioError("xorshift seed must be nonzero")
        self.state = seed & 0xFFFFFFFF

    def next(self):
        x = self.state
        x ^= (x << 13) & 0xFFFFFFFF
        x ^= x >> 17
        x ^= (x << 5) & 0xFFFFFFFF
        self.state = x
        return x

    def group(self, amp, shot, sync):
        return [signed(self.next(), 14) >> amp for _ in range(LANES)]


class Result:
    def __init__(self, words, commands, end_edge):
        self.words = words
        self.commands = commands
        self.end_edge = end_edge


# event priorities within one clk edge
P_READ, P_CFG, P_CLEAR, P_CORE, P_AFTER = 0, 1, 2, 3, 9

WAIT, RUN = 0, 1


class History:
    def __init__(self):
        self.records = [(-(1 << 40), 0, True)]

    def value(self):
        return self.records[-1][1]

    def set(self, edge, value, exact):
        if value != self.value() or exact:
            self.records.append((edge, value, exact))

    def at(self, t):
        for edge, value, exact in reversed(self.records):
            if edge <= t:
                if not exact and edge > t - STATUS_SETTLE:
                    return None
                return value
        return 0


class Block:
    def __init__(self, source=None, revision=1):
        self.source = source
        self.revision = revision
        self.fields = fields(revision)

    # run

    def run(self, commands):
        self.commands = commands
        self.words = []
        self.regs = dict(RESET_VALUES)
        self.table = [None] * 32
        self.write_error = 0

        self.mode = WAIT
        self.core_reset_until = -1
        self.acc = {}
        self.state = {}
        self.short = History()
        self.sync = History()
        self.event_edges = []
        self.clear_edges = []
        self.intervals = []
        self.dump_edges = []
        self.end_edges = []
        self.group_edges = []
        self.core_resets = []
        self.tready = [(-(1 << 40), 1)]
        self.cfg_ready_edge = 0
        self.cfg_reset_windows = []
        self.pending = []
        self.marks = []

        self.events = []
        self.sequence = 0
        self.expand(commands)
        while self.events:
            edge, _, _, handler, payload = heapq.heappop(self.events)
            handler(edge, payload)

        end_edge = max(c.edge for c in commands if c.op == END)
        return Result(self.words, commands, end_edge)

    def add(self, edge, priority, handler, payload=None):
        heapq.heappush(self.events, (edge, priority, self.sequence, handler, payload))
        self.sequence += 1

    def expand(self, commands):
        add = self.add
        last_edge = -1
        last_adc_end = 0
        channels = {WRITE: (-(1 << 40), -(1 << 40), -(1 << 40)), READ: (-(1 << 40), -(1 << 40), -(1 << 40))}
        source = self.source
        ended = False
        marking = 0

        for command in commands:
            if ended:
                raise ScenarioError(f"{command} after END")
            if command.edge < last_edge:
                raise ScenarioError(f"{command} out of edge order")
            last_edge = command.edge
            if command.op == SEED:
                if command.edge != 0:
                    raise ScenarioError("SEED must be at edge 0")
                if self.source is None:
                    source = Xorshift(command.value)
            elif command.op == ADC:
                if command.edge < last_adc_end:
                    raise ScenarioError(f"{command} overlaps the previous ADC command")
                if source is None:
                    raise ScenarioError("ADC before SEED")
                last_adc_end = command.edge + command.groups
                for k in range(command.groups):
                    shot = command.shot if k == 0 else 0
                    sync = command.sync if k == 0 else 0
                    samples = source.group(command.amp, shot, sync)
                    add(command.edge + 1 + k, P_CORE, self.on_group, (shot, sync, samples))
            elif command.op in (WRITE, READ):
                if command.edge % 2:
                    raise ScenarioError(f"{command} at an odd edge")
                if command.address % 4 or command.address > 0xFC:
                    raise ScenarioError(f"{command} to an unaligned address")
                if not 0 <= command.wait <= 3:
                    raise ScenarioError(f"{command} waits {command.wait} cycles for its response")
                previous, previous_handshake, previous_taken = channels[command.op]
                if command.edge - previous < 8:
                    raise ScenarioError(f"{command} less than eight edges after the previous one")
                if command.edge < previous_handshake:
                    raise ScenarioError(f"{command} starts before the handshake of the previous one")

                # a response that the master has not taken holds off the next handshake
                command.handshake = max(command.edge + 4, previous_taken + 2)
                command.taken = command.handshake + 2 + 2 * command.wait
                channels[command.op] = (command.edge, command.handshake, command.taken)
                add(command.edge, P_AFTER, self.on_request, command)
                if command.op == WRITE:
                    add(command.handshake, P_CFG, self.on_write, command)
                else:
                    add(command.handshake, P_READ, self.on_read, command)
            elif command.op == TREADY:
                add(command.edge, P_AFTER, self.on_tready, command.value)
            elif command.op == RST:
                if command.value < 2:
                    raise ScenarioError(f"{command} shorter than two clk cycles")
                add(command.edge, P_AFTER, self.on_rst, command)
            elif command.op == CFGRST:
                if command.value < 4:
                    raise ScenarioError(f"{command} shorter than two cfg_clk cycles")
                for op, (previous, previous_handshake, previous_taken) in channels.items():
                    channels[op] = (previous, previous_handshake, min(previous_taken, command.edge))
                add(command.edge, P_AFTER, self.on_cfgrst, command)
            elif command.op == MARK:
                if command.value == marking:
                    raise ScenarioError(f"{command} does not alternate")
                marking = command.value
                self.marks.append((command.edge, command.value))
            elif command.op == END:
                ended = True
                if command.edge < last_adc_end:
                    raise ScenarioError("END before the last group")
        if not ended:
            raise ScenarioError("no END")
        if marking:
            raise ScenarioError("throughput window left open")

    # configuration domain

    def on_request(self, edge, command):
        if any(start < edge < stop for start, stop in self.cfg_reset_windows) or edge < self.cfg_ready_edge:
            raise ScenarioError(f"{command} starts while the configuration domain is in reset")
        self.pending.append(command)

    def on_cfgrst(self, fall, command):
        release = command.edge + command.value
        ready = release + 1 + (release + 1) % 2
        self.cfg_reset_windows.append((fall, ready + 2))
        self.cfg_ready_edge = ready + 2
        for pending in self.pending:
            if pending.edge == fall:
                raise ScenarioError(f"{pending} starts at the edge after which cfg_rst_n falls")
            if pending.outcome is None and pending.edge <= fall < pending.handshake:
                pending.outcome = "abandoned"
            elif pending.outcome == "done" and pending.handshake <= fall < pending.taken:
                if pending.op == READ:
                    raise ScenarioError(f"{pending} loses its data to cfg_rst_n")
                pending.outcome = "response lost"
        self.pending = [p for p in self.pending if p.taken > fall]
        self.write_error = 0
        synchronous = fall + 1 if fall % 2 else fall + 2
        self.add(synchronous, P_CFG, self.cfg_sync_reset)

    def cfg_sync_reset(self, edge, payload):
        # registers that the core reads take the reset at the next cfg_clk edge
        was_enabled = self.regs[CTRL] & 1
        self.regs = dict(RESET_VALUES)
        if was_enabled:
            self.core_stop(edge)

    def on_write(self, edge, command):
        if command.outcome == "abandoned":
            return
        command.outcome = "done"
        address = command.address
        data = command.data & 0xFFFFFFFF
        error = False

        if address == M_SEL and data & ~3 or address == BINS and data & ~0xFFF:
            raise ScenarioError(f"{command}: reserved bits of a checked field are left open")
        if command.strobes != 0xF:
            if address == CLEAR and data & 1:
                raise ScenarioError(f"{command}: CLEAR.CORE with partial strobes is left open")
            error = True
        elif address in READ_ONLY or not (address in self.fields or address == CLEAR or address in TABLE_ADDRESSES):
            error = True
        elif address == M_SEL and data == 3 or address == BINS and not 64 <= data <= 2048:
            error = True
        elif address in (M_SEL, BINS) or address in TABLE_ADDRESSES:
            if self.regs[CTRL] & 1:
                error = True
            else:
                running = self.running_at(edge - 1)
                if running is None:
                    raise ScenarioError(f"{command}: locked write while RUNNING may be falling")
                error = bool(running)

        if address == CLEAR and data & 2:
            self.write_error = 0
            if error:
                command.resp = SLVERR
                return
        if error:
            command.resp = SLVERR
            self.write_error = 1
            return

        command.resp = OKAY
        if address == CLEAR:
            if data & 1:
                self.check_drop_settled(command)
                self.add(edge, P_CLEAR, self.on_clear)
        elif address in TABLE_ADDRESSES:
            self.table[(address - TABLE) // 4] = signed(data, 16)
        else:
            before = self.regs[CTRL] & 1
            self.regs[address] = data & self.fields[address]
            if address == CTRL and before and not data & 1:
                self.core_stop(edge)

    def on_read(self, edge, command):
        if command.outcome == "abandoned":
            return
        command.outcome = "done"
        address = command.address
        t = edge - 1
        command.resp = OKAY
        if address == CTRL or address in (M_SEL, BINS, K, SHIFT, GAIN, THRESHOLD):
            value = self.regs[address]
        elif address == STATUS:
            bits = [self.running_at(t), self.short.at(t), self.sync.at(t), self.write_error]
            value = 0
            for index, bit in enumerate(bits):
                if bit is None:
                    if command.mask >> index & 1:
                        names = ["RUNNING", "SHORT_SHOT", "SYNC_ERROR", "WRITE_ERROR"]
                        raise ScenarioError(f"{command}: {names[index]} is not settled")
                    bit = 0
                value |= bit << index
        elif address == CLEAR:
            value = 0
        elif address == DROP_COUNT:
            self.check_drop_settled(command)
            command.drop = 1
            value = 0
        elif address == INFO:
            value = info_value(self.revision)
        elif address in TABLE_ADDRESSES:
            entry = self.table[(address - TABLE) // 4]
            if entry is None:
                raise ScenarioError(f"{command}: table entry never written")
            value = entry & 0xFFFF
        else:
            command.resp = SLVERR
            value = 0
        command.expect = value

    def on_tready(self, edge, mode):
        self.tready.append((edge, mode))

    def check_drop_settled(self, command):
        # the testbench counts a dropped word only once a later word passes it
        if all(mode == 1 for _, mode in self.tready):
            return
        if self.tready[-1][1] != 1:
            raise ScenarioError(f"{command}: phase_tready is not held high")
        since = self.tready[-1][0]
        for edge, mode in reversed(self.tready):
            if mode != 1:
                break
            since = edge
        limit = command.edge - DROP_SETTLE
        if not any(since + 2 <= w.edge <= limit and not w.optional for w in self.words[-256:]):
            raise ScenarioError(f"{command}: dropped words may not have been counted yet")

    # core domain

    def on_rst(self, fall, command):
        recent = [mode for edge, mode in self.tready if edge > fall - READY_BEFORE_RESET]
        if any(mode != 1 for mode in recent) or self.tready_at(fall - READY_BEFORE_RESET) != 1:
            raise ScenarioError(f"{command}: phase_tready must be high before a core reset")
        self.check_drop_settled(command)
        if self.core_reset_until >= fall:
            raise ScenarioError(f"{command} overlaps a core reset")
        self.core_resets.append(fall)
        self.core_reset_until = fall + command.value + 2
        for word in reversed(self.words):
            if word.edge <= fall - LOST_WINDOW:
                break
            word.optional = 1
        if self.mode == RUN:
            self.close_interval(fall + 1, True)
        self.mode = WAIT
        self.short.set(fall + 1, 0, True)
        self.sync.set(fall + 1, 0, True)

    def tready_at(self, edge):
        mode = 1
        for change, value in self.tready:
            if change <= edge:
                mode = value
        return mode

    def in_reset(self, edge):
        return edge <= self.core_reset_until

    def on_clear(self, edge, payload):
        for event in self.event_edges[-4:]:
            if edge - 2 <= event <= edge - 1:
                raise ScenarioError(f"clear at edge {edge} meets a status event at edge {event}")
        self.clear_edges.append(edge)
        if self.in_reset(edge):
            return
        self.short.set(edge, 0, False)
        self.sync.set(edge, 0, False)

    def status_event(self, edge, history):
        self.event_edges.append(edge)
        history.set(edge, 1, False)

    def close_interval(self, edge, by_reset):
        start, _, _ = self.intervals[-1]
        self.intervals[-1] = (start, edge, by_reset)

    def running_at(self, t):
        definite = possible = False
        for start, stop, by_reset in self.intervals:
            if start > t:
                continue
            end = stop if stop is not None else 1 << 40
            if start + RUNNING_SETTLE <= t <= end - 1:
                definite = True
            tail = end - 1 if by_reset else self.cap(stop, end + RUNNING_TAIL)
            if start <= t <= tail:
                possible = True
        for edge in reversed(self.dump_edges):
            if edge < t - RUNNING_TAIL:
                break
            if edge > t:
                continue
            cap = self.cap(edge, 1 << 40)
            if edge + RUNNING_SETTLE <= t <= min(edge + RUNNING_BUSY, cap):
                definite = True
            if t <= min(edge + RUNNING_TAIL, cap):
                possible = True
        exact = self.exact_running(t)
        if definite:
            assert exact != 0, f"RUNNING both certain and low after edge {t}"
            return 1
        if exact is not None:
            return exact
        return None if possible else 0

    def exact_running(self, t):
        # with no dump, end word or core reset in flight, RUNNING follows the run and the groups
        for edges in (self.dump_edges, self.end_edges, self.core_resets):
            for edge in reversed(edges):
                if edge < t - RUNNING_TAIL:
                    break
                if edge <= t:
                    return None
        running = any(start + 1 <= t - 1 and (stop is None or t - 1 <= stop) for start, stop, _ in self.intervals[-4:])
        for edge in reversed(self.group_edges):
            if edge < t - 4:
                break
            if edge <= t - 2:
                running = True
        return int(running)

    def cap(self, edge, limit):
        if edge is None:
            return limit
        for fall in self.core_resets:
            if fall >= edge:
                return min(limit, fall)
        return limit

    def core_stop(self, edge):
        if self.mode != RUN or self.in_reset(edge):
            return
        if self.shot_n >= self.run_m and not self.last_closed:
            self.end_word(edge)
        self.mode = WAIT
        self.close_interval(edge, False)

    def end_word(self, edge):
        word = Word(edge, end=1, last=1, untimed=1)
        word.shot = self.shot_n
        word.hold = self.settings[4]
        self.words.append(word)
        self.end_edges.append(edge)

    def start_run(self, edge):
        if any(entry is None for entry in self.table):
            raise ScenarioError(f"run starts at edge {edge} before the table is written")
        if self.mode != RUN:
            self.intervals.append((edge, None, False))
        self.mode = RUN
        self.run_m = 8 << self.regs[M_SEL]
        self.run_bins = self.regs[BINS]
        self.run_groups = -(-self.run_bins // LANES)
        self.shot_n = 0
        self.begin_shot(edge)

    def begin_shot(self, edge):
        self.group_n = 0
        self.last_closed = False
        residue = self.shot_n % self.run_m
        self.last_bin = residue + self.run_m * ((self.run_bins - 1 - residue) // self.run_m)
        if self.shot_n >= self.run_m:
            k = self.regs[K]
            self.settings = (self.regs[SHIFT], self.regs[GAIN], k & K_SHIFT, self.regs[THRESHOLD], int(bool(k & HOLD)))

    def on_group(self, edge, payload):
        shot, sync, samples = payload
        if self.in_reset(edge) or not self.regs[CTRL] & 1:
            return
        if self.mode == WAIT:
            if shot and sync:
                self.start_run(edge)
                self.process(edge, samples)
            return

        if shot:
            short = self.group_n < self.run_groups
            expected = (self.shot_n + 1) % self.run_m == 0
            if short:
                self.status_event(edge, self.short)
                if self.shot_n >= self.run_m and not self.last_closed:
                    self.end_word(edge)
            if sync != expected:
                self.status_event(edge, self.sync)
            if short or sync != expected:
                if sync:
                    self.start_run(edge)
                    self.process(edge, samples)
                else:
                    self.mode = WAIT
                    self.close_interval(edge, False)
                return
            self.shot_n += 1
            self.begin_shot(edge)
        elif self.group_n >= self.run_groups:
            return
        self.process(edge, samples)

    def process(self, edge, samples):
        self.group_edges.append(edge)
        n = self.shot_n
        m = self.run_m
        index = carrier_index(n, m)
        c1 = self.table[index]
        c2 = self.table[2 * index % 32]
        for lane, sample in enumerate(samples):
            b = self.group_n * LANES + lane
            if b >= self.run_bins:
                continue
            product_i, product_q = mix(sample, c1, c2)
            closes = b % m == n % m
            if n < m:
                if closes:
                    self.acc[b] = (0, 0)
                elif b in self.acc and b % m < n:
                    sum_i, sum_q = self.acc[b]
                    self.acc[b] = ((sum_i + product_i) & 0xFFFFFFFF, (sum_q + product_q) & 0xFFFFFFFF)
                continue
            sum_i, sum_q = self.acc[b]
            sum_i = (sum_i + product_i) & 0xFFFFFFFF
            sum_q = (sum_q + product_q) & 0xFFFFFFFF
            if closes:
                self.dump(edge, b, sum_i, sum_q, n < 2 * m)
                self.acc[b] = (0, 0)
            else:
                self.acc[b] = (sum_i, sum_q)
        if self.group_n * LANES <= self.last_bin < (self.group_n + 1) * LANES:
            self.last_closed = True
        self.group_n += 1

    def dump(self, edge, b, sum_i, sum_q, first):
        shift, gain, k, threshold, hold = self.settings
        phase, fade, held, state = backend_word(sum_i, sum_q, self.state.get(b), shift, gain, k, threshold,
                                                first, hold, self.revision)
        # from revision 3 on, a held word's bin keeps the state of its last word that was not held
        if writes_state(self.revision, held):
            self.state[b] = state
        word = Word(edge, b, phase, fade, last=int(b == self.last_bin))
        word.shot = self.shot_n
        word.first = first
        word.hold = hold
        word.vector = state[:2]
        word.power = power(state[0], state[1])
        word.level = word.power >> 9
        word.input = input_vector(sum_i, sum_q, shift, gain)
        word.input_level = power(*word.input) >> 9
        self.words.append(word)
        self.dump_edges.append(edge)


def encode_stim(commands):
    words = [w for command in commands for w in command.encode()]
    return [len(words)] + words


def encode_expect(words):
    return [len(words)] + [word.encode() for word in words]


def compare_words(expected, received):
    # received holds the data bits of each arriving word, and ("rst_n", edge) where rst_n falls
    problems = []
    position = 0
    for count, item in enumerate(received):
        if isinstance(item, tuple):
            fall = item[1]
            lost = position
            while lost < len(expected) and expected[lost].edge <= fall:
                lost += 1
            required = [w for w in expected[position:lost] if not w.optional]
            if required:
                problems.append(f"{len(required)} required words lost in the reset at edge {fall}")
            position = lost
            continue
        bits = item
        end = bits >> 25 & 1
        bin_index = bits >> 26 & 0x7FF
        match = position
        while match < len(expected):
            word = expected[match]
            if word.end == end and (end or word.bin == bin_index):
                break
            match += 1
        if match == len(expected):
            problems.append(f"received word {count} ({bits:#x}) matches no expected word")
            continue
        skipped = [w for w in expected[position:match] if not w.optional]
        if skipped:
            problems.append(f"received word {count} passes over {len(skipped)} expected words")
        if expected[match].data_bits() != bits:
            problems.append(f"received word {count}: {bits:#x}, expected {expected[match].data_bits():#x}")
        position = match + 1
    missing = [w for w in expected[position:] if not w.optional]
    if missing:
        problems.append(f"{len(missing)} expected words never arrived")
    return problems
