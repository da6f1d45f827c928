# ---------------------------------------------------------------------------
# hpu_model.py  Reference model of the peak search unit
# ---------------------------------------------------------------------------

from bisect import bisect_left
from collections import deque

# ---------------------------------------------------------------------------
# Time base, in units of 0.1 ps
# ---------------------------------------------------------------------------

# clk edges fall on multiples of 10 units and rd_clk edges on odd multiples of
# 5, so an edge of one clock never coincides with an edge or a drive point of
# the other, and the testbench orders them the same way as the model.
CLK_PERIOD = 83330
CLK_FIRST = 41670
RD_PERIOD = 100000
RD_FIRST = 29005
DRIVE_DELAY = 10000
MIN_RESET_EDGES = 8


def clk_edge(k):
    return CLK_FIRST + k * CLK_PERIOD


# A speed grade runs clk at another period. The first edge falls at half the
# period, rounded to 1 ps as the testbench rounds it.
def set_clk_period(period_ns):
    global CLK_PERIOD, CLK_FIRST
    period = round(period_ns * 10000)
    if period % 10 or abs(period - period_ns * 10000) > 1e-6 or not 40000 <= period <= 200000:
        raise ValueError("clk period %r ns is not a whole number of ps from 4 to 20 ns" % period_ns)
    CLK_PERIOD = period
    CLK_FIRST = int(period_ns * 500.0 + 0.5) * 10


# rd_clk may change its period part way through a run. The new period
# starts at the first rd_clk edge after the change is applied.
class ReadClock:
    def __init__(self):
        self.steps = [(0, RD_FIRST, RD_PERIOD)]

    def change(self, time, period):
        index = self.first_edge_after(time)
        if index < self.steps[-1][0]:
            raise ValueError("rd_clk period changes out of order")
        self.steps.append((index, self.edge(index), period))

    def edge(self, j):
        for index, time, period in reversed(self.steps):
            if index <= j:
                break
        return time + (j - index) * period

    def first_edge_after(self, t):
        if t < RD_FIRST:
            return 0
        for index, time, period in reversed(self.steps):
            if time <= t:
                return index + (t - time) // period + 1


def clk_cycle_at(t):
    if t < CLK_FIRST:
        return -1
    return (t - CLK_FIRST) // CLK_PERIOD


def first_clk_edge_after(t):
    return clk_cycle_at(t) + 1


# ---------------------------------------------------------------------------
# Registers, opcodes and packet words
# ---------------------------------------------------------------------------

OP_WRITE = 0x01
OP_READ = 0x02
OP_COMMIT = 0x03
OP_START = 0x04
OP_STOP = 0x05
OP_CLEAR = 0x06
OPCODES = (OP_WRITE, OP_READ, OP_COMMIT, OP_START, OP_STOP, OP_CLEAR)

REG_ID = 0x00
REG_STATUS = 0x01
REG_AMBIENT_SCALE = 0x0A

REVISIONS = ("base", "final")
ID_VALUES = {"base": 0x53430001, "final": 0x53430002}

CONFIG_FIELDS = {
    0x04: ("first_offset", 0xFFF, 0),
    0x05: ("step", 0xFFF, 32),
    0x06: ("subframes", 0xFF, 1),
    0x07: ("threshold", 0xFFFF, 1),
    0x08: ("group_enable", 0xF, 0xF),
    0x09: ("frames", 0xFFFF, 0),
}
FINAL_FIELDS = dict(CONFIG_FIELDS)
FINAL_FIELDS[REG_AMBIENT_SCALE] = ("ambient_scale", 0xFF, 0x10)
REVISION_FIELDS = {"base": CONFIG_FIELDS, "final": FINAL_FIELDS}
CONFIG_BY_NAME = {name: addr for addr, (name, _, _) in FINAL_FIELDS.items()}
COUNTER_ADDRESSES = tuple(range(0x10, 0x20))


def readable_addresses(fields):
    return (REG_ID, REG_STATUS) + tuple(fields) + COUNTER_ADDRESSES

STATUS_CLEARING = 1 << 0
STATUS_RUNNING = 1 << 1
STATUS_FRAME_OPEN = 1 << 2
STATUS_ERROR = 1 << 3
STATUS_OVERRUN = 1 << 4
STATUS_DROPPED = 1 << 5
STATUS_FLUSH_LOSS = 1 << 6

ERROR_OPCODE = 1
ERROR_REGISTER = 2
ERROR_LENGTH = 3
ERROR_CONFIG = 4
ERROR_READ_ONLY = 5

STATUS_WORD = 0xF0000000
ABORT_WORD = 0xF0000001
FRAME_WORDS = 515
# Edge at which the clearing pass after rst_n has ended, counted from the
# first edge at which rst_n is sampled high (Interface Specification,
# Section 3.2)
CLEAR_END = 517
COUNT_MAX = 0xFFFF
CANDIDATES = 3
LIST_ENTRIES = 4
ZONES = 128
BINS = 32


def default_config(fields=CONFIG_FIELDS):
    return {name: reset for (name, _, reset) in fields.values()}


def config_legal(config):
    last_start = config["first_offset"] + (config["subframes"] - 1) * config["step"]
    return (config["step"] >= 32 and 1 <= config["subframes"] <= 128
            and last_start <= 4064)


def command_word(opcode, address=0):
    return ((opcode & 0xFF) << 24) | ((address & 0xFF) << 16)


class Ambiguous(Exception):
    pass


# ---------------------------------------------------------------------------
# Peaks and best lists
# ---------------------------------------------------------------------------

def find_peaks(counts, threshold):
    peaks = []
    first = 0
    while first < BINS:
        last = first
        while last + 1 < BINS and counts[last + 1] == counts[first]:
            last += 1
        count = counts[first]
        left = counts[first - 1] if first > 0 else 0
        right = counts[last + 1] if last < BINS - 1 else 0
        if count > left and count > right and count >= threshold:
            peaks.append((count, first, last))
        first = last + 1
    return peaks


def entry_word(range_bin, amplitude, edge, saturated, corrected=False):
    return (((range_bin & 0xFFF) << 20) | ((amplitude & 0xFFFF) << 4) | 0x8
            | (int(edge) << 2) | (int(saturated) << 1) | int(corrected))


def ambient_correction(counts, scale):
    return scale * sum(sorted(counts)[:4]) // 64


# Candidates are chosen by count in both revisions. With a multiple (final
# revision) each amplitude is then lowered by the zone's correction.
def zone_candidates(counts, offset, threshold, scale=None):
    peaks = sorted(find_peaks(counts, threshold), key=lambda p: (-p[0], p[1]))
    correction = ambient_correction(counts, scale) if scale else 0
    candidates = []
    for count, first, last in peaks[:CANDIDATES]:
        edge = first == 0 or last == BINS - 1
        amplitude = count - correction if count > correction else 0
        candidates.append((amplitude, offset + first,
                           entry_word(offset + first, amplitude, edge, count == COUNT_MAX,
                                      bool(scale))))
    return candidates


def merge_list(old, candidates):
    merged = sorted(old + candidates, key=lambda e: (-e[0], e[1]))
    return merged[:LIST_ENTRIES]


# ---------------------------------------------------------------------------
# Stimulus description
# ---------------------------------------------------------------------------

class Command:
    def __init__(self, index, cycle, words, mask=0xFFFFFFFF):
        self.index = index
        self.cycle = cycle
        self.words = words
        self.mask = mask


class Scenario:
    def __init__(self, name, revision="base"):
        if revision not in REVISIONS:
            raise ValueError("unknown revision %s" % revision)
        self.name = name
        self.revision = revision
        self.tdc = {}
        self.commands = []
        self.resets = []
        self.ready = []
        self.stalls = []
        self.garbage = None
        self.rd_clock = ReadClock()
        self.rd_periods = []
        self.end = 0
        self.quiet = 1500
        self.workload = False

    # TDC inputs
    def slot(self, cycle):
        if cycle not in self.tdc:
            self.tdc[cycle] = [0, [None, None, None, None]]
        return self.tdc[cycle]

    def marker(self, cycle):
        self.slot(cycle)[0] = 1

    def event(self, cycle, group, zone, time):
        slot = self.slot(cycle)
        if slot[1][group] is not None:
            raise ValueError("group %d already has an event at cycle %d" % (group, cycle))
        slot[1][group] = (zone & 0x7F, time & 0xFFF)

    def has_event(self, cycle, group):
        return cycle in self.tdc and self.tdc[cycle][1][group] is not None

    # Commands
    def command(self, cycle, words, mask=0xFFFFFFFF):
        command = Command(len(self.commands), cycle, words, mask)
        self.commands.append(command)
        return command

    def write(self, cycle, address, value):
        return self.command(cycle, [(command_word(OP_WRITE, address), 0),
                                    (value & 0xFFFFFFFF, 1)])

    def read(self, cycle, address, mask=0xFFFFFFFF):
        return self.command(cycle, [(command_word(OP_READ, address), 1)], mask)

    def simple(self, cycle, opcode):
        return self.command(cycle, [(command_word(opcode), 1)])

    def configure(self, cycle, spacing=4, **fields):
        for name, value in fields.items():
            self.write(cycle, CONFIG_BY_NAME[name], value)
            cycle += spacing
        self.simple(cycle, OP_COMMIT)
        return cycle + spacing

    # Resets and the consumer
    def reset(self, cycle, rst=True, rd=True, phase=0, extra_rst=0, extra_rd=0):
        lines = (1 if rst else 0) | (2 if rd else 0)
        self.resets.append((cycle, lines, phase, extra_rst, extra_rd))

    def rd_period(self, cycle, period):
        self.rd_clock.change(clk_edge(cycle - 1) + DRIVE_DELAY, period)
        self.rd_periods.append((cycle, period))

    def set_ready(self, cycle, mode, seed=1):
        self.ready.append((cycle, mode, seed))

    def stall(self, cycle, packet_type, word, until):
        self.stalls.append((cycle, packet_type, word, until))


READY_HIGH = 0
READY_LOW = 1
READY_PATTERN = 2


def lfsr_step(value):
    if value & 1:
        return (value >> 1) ^ 0xB400
    return value >> 1


def reset_times(cycle, phase, extra, rd_clock=None):
    rd_clock = rd_clock or ReadClock()
    assert_time = clk_edge(cycle - 1) + DRIVE_DELAY + phase
    k = cycle - 1
    while True:
        k += 1
        release = clk_edge(k) + DRIVE_DELAY
        clk_count = k - cycle + 1
        rd_count = rd_clock.first_edge_after(release) - rd_clock.first_edge_after(assert_time)
        if clk_count >= MIN_RESET_EDGES + extra and rd_count >= MIN_RESET_EDGES:
            return assert_time, release


# ---------------------------------------------------------------------------
# Timing corners
# ---------------------------------------------------------------------------

# The specification fixes results, not every internal latency. The model is
# run at several corners of the latencies that it leaves open, and a result
# that differs between corners is reported instead of guessed.
class Corner:
    def __init__(self, name, core_fast, readout_fast):
        self.name = name
        fast = core_fast
        self.accept_extra = 0 if fast else 2
        self.effect = 1 if fast else 5
        # A COMMIT acts one to nine cycles after its last word, and no word
        # is accepted before it has acted.
        self.commit_effect = 1 if fast else 9
        self.reply = 1 if fast else 3
        self.work = 518 if fast else 552
        self.own_release = 1 if fast else 3
        fast = readout_fast
        self.start = 1 if fast else 6
        self.reply_slots = 2 if fast else 1
        self.capacity = 18 if fast else 14
        self.write_to_read = 1 if fast else 3
        self.read_to_write = 1 if fast else 3
        self.cross_assert = 1 if fast else 3
        self.cross_release = 1 if fast else 3


CORNERS = [Corner("fast", True, True), Corner("slow", False, False),
           Corner("fast_core", True, False), Corner("slow_core", False, True)]


# ---------------------------------------------------------------------------
# Results of one run
# ---------------------------------------------------------------------------

class Packet:
    def __init__(self, ident, words, masks=None):
        self.ident = ident
        self.words = words
        self.masks = masks or [0xFFFFFFFF] * len(words)
        self.taken = []
        self.fate = None
        self.unknown = [0] * len(words)


class Outcome:
    def __init__(self):
        self.packets = []
        self.fates = {}
        self.candidates = {}
        self.gates = []
        self.accepts = {}
        self.blocked = {}
        self.last_cycle = 0


class Frame:
    def __init__(self, run, number, config):
        self.run = run
        self.number = number
        self.config = config
        self.subframe = 0
        self.lists = {}
        self.overrun = False
        self.overrun_markers = 0
        self.scanned = 0


# ---------------------------------------------------------------------------
# Model
# ---------------------------------------------------------------------------

class Model:
    def __init__(self, scenario, corner):
        self.scenario = scenario
        self.corner = corner
        self.fields = REVISION_FIELDS[scenario.revision]
        self.readable = readable_addresses(self.fields)
        self.ident = ID_VALUES[scenario.revision]
        self.rd_clock = scenario.rd_clock
        self.outcome = Outcome()
        self.last_edge = scenario.end + 40000
        self._prepare_resets()
        self._prepare_consumer()

    # Reset windows seen by each side
    def _prepare_resets(self):
        corner = self.corner
        rd = self.rd_clock
        count = self.last_edge + 4
        rd_count = rd.first_edge_after(clk_edge(count)) + 4
        self.core_reset = bytearray(count)
        self.clk_sees_rd = bytearray(count)
        self.write_hold = bytearray(count)
        self.rd_reset = bytearray(rd_count)
        self.rd_sees_clk = bytearray(rd_count)
        self.rd_assertions = []
        self.rst_assertions = []
        first_rst = None
        first_rd = None
        # The FIFO takes no word until the clk side has seen the rd_clk side
        # leave its own reset and its view of rst_n.
        for cycle, lines, phase, extra_rst, extra_rd in sorted(self.scenario.resets):
            if phase >= CLK_PERIOD - DRIVE_DELAY - 30000:
                raise ValueError("reset phase too late in the cycle")
            if lines & 1:
                start, end = reset_times(cycle, phase, extra_rst, rd)
                first_rst = start if first_rst is None else first_rst
                self.rst_assertions.append(start)
                self._mark(self.core_reset, first_clk_edge_after(start),
                           first_clk_edge_after(end) + corner.own_release)
                held_until = rd.first_edge_after(end) + corner.cross_release
                self._mark(self.rd_sees_clk, rd.first_edge_after(start) + corner.cross_assert - 1,
                           held_until)
                self._mark(self.write_hold, first_clk_edge_after(start),
                           first_clk_edge_after(rd.edge(held_until)) + corner.cross_release)
            if lines & 2:
                start, end = reset_times(cycle, phase, extra_rd, rd)
                first_rd = start if first_rd is None else first_rd
                self.rd_assertions.append(start)
                held_until = rd.first_edge_after(end) + corner.own_release
                self._mark(self.rd_reset, rd.first_edge_after(start), held_until)
                self._mark(self.clk_sees_rd, first_clk_edge_after(start) + corner.cross_assert - 1,
                           first_clk_edge_after(end) + corner.cross_release)
                self._mark(self.write_hold, first_clk_edge_after(start) + corner.cross_assert - 1,
                           first_clk_edge_after(rd.edge(held_until)) + corner.cross_release)
        if first_rst is None or first_rd is None:
            raise ValueError("scenario never resets both domains")
        self._mark(self.core_reset, 0, first_clk_edge_after(first_rst))
        self._mark(self.rd_reset, 0, rd.first_edge_after(first_rd))
        self.first_reset_cycle = first_clk_edge_after(min(first_rst, first_rd))

    @staticmethod
    def _mark(array, begin, end):
        for index in range(max(begin, 0), min(end, len(array))):
            array[index] = 1

    # Consumer controls, ordered by the time at which the testbench applies them
    def _prepare_consumer(self):
        controls = []
        for cycle, mode, seed in self.scenario.ready:
            controls.append((clk_edge(cycle - 1) + DRIVE_DELAY, 0, (mode, seed)))
        for cycle, packet_type, word, until in self.scenario.stalls:
            controls.append((clk_edge(cycle - 1) + DRIVE_DELAY, 1, (packet_type, word, until)))
        controls.sort(key=lambda c: (c[0], c[1]))
        self.controls = deque(controls)
        self.ready_mode = READY_HIGH
        self.lfsr = 1
        self.stall_armed = None
        self.stall_bound = None

    # -----------------------------------------------------------------------
    # Core state after reset
    # -----------------------------------------------------------------------

    def _reset_core(self):
        self.staged = default_config(self.fields)
        self.active = default_config(self.fields)
        self.mode = "idle"
        self.clear_until = None
        self.start_pending = False
        self.stop_request = False
        self.frame = None
        self.next_config = None
        self.first_config = None
        self.frames_limit = 0
        self.frames_closed = 0
        self.subframe_open = False
        self.overrun = False
        self.offset = 0
        self.histogram = {}
        self.work_end = None
        self.scheduled = []
        self.sequence = 0
        self.wrong_zone = [0] * 4
        self.outside = [0] * 4
        self.overrun_drops = [0] * 4
        self.ignored_markers = 0
        self.overrun_markers = 0
        self.dropped_frames = 0
        self.sent_frames = 0
        self.sticky = 0
        self.drops_since = 0
        self.parse = []
        self.replies_open = 0
        self.unblock_edge = -1
        self.head_ready = None
        self.commit_done = 0
        self.status_clearing = False
        self.held_reply = None
        self.parked_reply = None
        self.unsettled = set()
        self.pending_frame = None
        self.readout = None
        self.gate = (0, 0)
        self._flush_writer()

    def _flush_writer(self):
        self.pushed = 0
        self.pushed_lasts = []
        self.removals = []

    def _enter_reset(self):
        fates = self.outcome.fates
        for _, _, action, arguments in self.scheduled:
            if action == self._frame_complete:
                frame = arguments[0]
                fates[("frame", frame.run, frame.number)] = "flushed"
            elif action == self._execute:
                fates[("cmd", arguments[0].index)] = "flushed"
                if arguments[1][0] in ("read", "error"):
                    words, _ = self._reply_words(arguments[1])
                    self.outcome.candidates.setdefault(
                        ("cmd", arguments[0].index), Packet(("cmd", arguments[0].index), words))
            elif action == self._reply_ready:
                fates[("cmd", arguments[0].index)] = "flushed"
                self.outcome.candidates.setdefault(
                    ("cmd", arguments[0].index), Packet(("cmd", arguments[0].index), arguments[1]))
        if self.pending_frame is not None:
            frame = self.pending_frame[0]
            fates[("frame", frame.run, frame.number)] = "flushed"
        if self.held_reply is not None:
            fates[self.held_reply[0].ident] = "flushed"
        if self.parked_reply is not None:
            fates[self.parked_reply.ident] = "flushed"
        if self.readout is not None:
            fates[self.readout["packet"].ident] = "flushed"

    def _schedule(self, edge, action, *arguments):
        self.sequence += 1
        self.scheduled.append((edge, self.sequence, action, arguments))

    def _count(self, value):
        return min(value + 1, COUNT_MAX)

    # -----------------------------------------------------------------------
    # Main loop
    # -----------------------------------------------------------------------

    def run(self):
        self.fifo = deque()
        self.run_count = 0
        self._reset_core()
        self.in_reset = True
        self.rd_hold_seen = False
        self.output = None
        self.open = False
        self.abort_pending = False
        self.abort_ident = None
        self.open_ident = None
        self.rd_time = 0
        self.consumer_packet = None
        self.consumer_words = 0
        self.observed_ids = set()
        self.packets_by_id = {}
        self.flush_active = False
        self.commands = deque()
        for command in self.scenario.commands:
            for position, (data, last) in enumerate(command.words):
                self.commands.append((command, position, data, last))
        self.gate_log = [(0, 0, 0, 0)]
        self.idle_since = None
        rd_assertions = deque(sorted(self.rd_assertions))

        k = 0
        j = 0
        while True:
            t_clk = clk_edge(k)
            t_rd = self.rd_clock.edge(j)
            if t_rd < t_clk:
                drive = self.rd_clock.edge(j - 1) + DRIVE_DELAY
                while rd_assertions and rd_assertions[0] < drive:
                    rd_assertions.popleft()
                    self._consumer_lost()
                self._rd_step(j, rd_assertions)
                j += 1
                continue
            self._clk_step(k)
            if k >= self.scenario.end and self._quiet():
                if self.idle_since is None:
                    self.idle_since = k
                elif k - self.idle_since > 200:
                    break
            else:
                self.idle_since = None
            if k >= self.last_edge:
                raise Ambiguous("model did not settle by cycle %d" % k)
            k += 1
        self.outcome.last_cycle = k
        self.outcome.gates = self.gate_log
        for ident, packet in self.packets_by_id.items():
            self.outcome.candidates.setdefault(ident, packet)
            if ident not in self.observed_ids:
                self.outcome.fates[ident] = "flushed"
        return self.outcome

    def _quiet(self):
        return (not self.scheduled and self.readout is None and self.held_reply is None
                and self.parked_reply is None
                and self.pending_frame is None and not self.fifo and self.output is None
                and not self.commands and not self.abort_pending)

    # -----------------------------------------------------------------------
    # clk domain
    # -----------------------------------------------------------------------

    def _clk_step(self, k):
        if self.core_reset[k]:
            if not self.in_reset:
                self._enter_reset()
            self.in_reset = True
            self._reset_core()
            if k >= self.first_reset_cycle:
                self._log_gate(k + 1, 1, 0, 0)
            self.flush_active = True
            return
        if self.in_reset:
            self.in_reset = False
            self.clear_until = k - self.corner.own_release + CLEAR_END

        # STATUS.clearing, as a READ sees it, is one edge behind the pass.
        self.status_clearing = self.clear_until is not None
        if self.clear_until is not None and k >= self.clear_until:
            self.clear_until = None
            if self.start_pending:
                self.start_pending = False
                self._begin_wait()

        # Flush of the writing side, held until the read side has left its reset
        flush = self.clk_sees_rd[k] != 0 or self.write_hold[k] != 0
        if flush and not self.flush_active:
            self._flush_readout(k)
        if not flush and self.flush_active:
            self._flush_writer()
            self.fifo.clear()
        self.flush_active = flush

        due = sorted(s for s in self.scheduled if s[0] <= k)
        self.scheduled = [s for s in self.scheduled if s[0] > k]
        for edge, _, action, arguments in due:
            action(k, *arguments)

        slot = self.scenario.tdc.get(k)
        if slot is not None:
            if slot[0]:
                self._marker(k)
            for group in range(4):
                if slot[1][group] is not None:
                    self._event(k, group, *slot[1][group])

        self._decoder(k)
        if not flush:
            self._readout(k)

    def _log_gate(self, cycle, check, gate, start):
        last = self.gate_log[-1]
        if last[0] == cycle:
            self.gate_log[-1] = (cycle, check, gate, start)
        elif last[1:] != (check, gate, start):
            self.gate_log.append((cycle, check, gate, start))

    def _set_gate(self, k, gate, start):
        self.gate = (gate, start)
        self._log_gate(k + 3, 1, gate, start)

    # Sequencer
    def _begin_wait(self):
        self.mode = "wait"
        self.first_config = dict(self.active)
        self.frames_limit = self.first_config["frames"]
        self.frames_closed = 0
        self.stop_request = False
        self.run_count += 1

    def _open_subframe(self, k, frame, subframe):
        self.frame = frame
        frame.subframe = subframe
        config = frame.config
        self.offset = config["first_offset"] + subframe * config["step"]
        self.histogram = {}
        self.subframe_open = True
        self.overrun = False
        if subframe == config["subframes"] - 1:
            self.next_config = dict(self.active)
        self._set_gate(k, config["group_enable"], self.offset)

    def _marker(self, k):
        if self.clear_until is not None or self.mode == "idle":
            self.ignored_markers = self._count(self.ignored_markers)
            return
        busy = self.work_end is not None and k < self.work_end
        if self.mode == "wait":
            # Closes no subframe, so the previous run's scan may still be busy
            self.mode = "run"
            self._open_subframe(k, Frame(self.run_count, 0, self.first_config), 0)
            return
        if busy:
            self.overrun_markers = self._count(self.overrun_markers)
            self.sticky |= STATUS_OVERRUN
            self.frame.overrun = True
            self.frame.overrun_markers = min(self.frame.overrun_markers + 1, 255)
            if not self.overrun:
                self.overrun = True
                self._set_gate(k, 0, self.gate[1])
            return

        # Close the open subframe
        frame = self.frame
        config = frame.config
        subframe = frame.subframe
        for zone in range(ZONES):
            counts = self.histogram.get(zone, [0] * BINS)
            candidates = zone_candidates(counts, self.offset, config["threshold"],
                                         config.get("ambient_scale"))
            if subframe == 0:
                frame.lists[zone] = merge_list([], candidates)
            elif candidates:
                frame.lists[zone] = merge_list(frame.lists.get(zone, []), candidates)
        frame.scanned += 1
        self.work_end = k + self.corner.work
        last = subframe == config["subframes"] - 1
        if not last:
            self._open_subframe(k, frame, subframe + 1)
            return
        self.frames_closed += 1
        self._schedule(self.work_end, self._frame_complete, frame)
        stopping = (self.frames_limit != 0 and self.frames_closed >= self.frames_limit) or \
                   (self.frames_limit == 0 and self.stop_request)
        if stopping:
            self.mode = "idle"
            self.subframe_open = False
            self.overrun = False
            self._set_gate(k, 0, self.gate[1])
            return
        self._open_subframe(k, Frame(frame.run, (frame.number + 1) & 0xFFFF, self.next_config), 0)

    def _event(self, k, group, zone, time):
        if self.mode != "run" or not self.subframe_open:
            return
        if not (self.frame.config["group_enable"] >> group) & 1:
            return
        wrong = (zone >> 5) != group
        local = time - self.offset
        outside = local < 0 or local > BINS - 1
        if self.overrun:
            if wrong or outside:
                raise Ambiguous("wrong-zone or outside event during overrun at %d" % k)
            self.overrun_drops[group] = self._count(self.overrun_drops[group])
        elif wrong:
            if outside:
                raise Ambiguous("event of another zone outside the segment at %d" % k)
            self.wrong_zone[group] = self._count(self.wrong_zone[group])
        elif outside:
            self.outside[group] = self._count(self.outside[group])
        else:
            counts = self.histogram.setdefault(zone, [0] * BINS)
            counts[local] = self._count(counts[local])

    # Command decoder
    def _decoder(self, k):
        if not self.commands:
            return
        command, position, data, last = self.commands[0]
        if command.cycle > k:
            return
        if self.head_ready is None:
            self.head_ready = max(k + self.corner.accept_extra, self.commit_done)
        if k < self.head_ready:
            return
        needs_reply = False
        if last:
            action = self._decode(self.parse + [(data, last)])
            needs_reply = action[0] in ("read", "error")
            if needs_reply and (self.replies_open > 0 or self.held_reply is not None):
                self.outcome.blocked[command.index] = True
                return
            if needs_reply and k < self.unblock_edge + 1 + self.corner.accept_extra:
                return
        self.commands.popleft()
        self.head_ready = None
        if not last:
            self.parse.append((data, last))
            return
        self.parse = []
        if position == len(command.words) - 1:
            self.outcome.accepts[command.index] = k
        if needs_reply:
            self.replies_open += 1
        effect = self.corner.effect
        if action == ("act", OP_COMMIT):
            effect = self.corner.commit_effect
            self.commit_done = k + effect
        self._schedule(k + effect, self._execute, command, action)

    def _decode(self, words):
        header = words[0][0]
        opcode = header >> 24
        address = (header >> 16) & 0xFF
        if opcode not in OPCODES:
            return ("error", ERROR_OPCODE, opcode)
        length = 2 if opcode == OP_WRITE else 1
        if opcode in (OP_READ, OP_WRITE):
            unknown = address not in self.readable
            if len(words) != length and unknown:
                raise Ambiguous("wrong length and unknown register in one packet")
        if len(words) != length:
            return ("error", ERROR_LENGTH, opcode)
        if opcode == OP_READ:
            if address not in self.readable:
                return ("error", ERROR_REGISTER, opcode)
            return ("read", address)
        if opcode == OP_WRITE:
            if address in self.fields:
                return ("write", address, words[1][0])
            if address in self.readable:
                return ("error", ERROR_READ_ONLY, opcode)
            return ("error", ERROR_REGISTER, opcode)
        return ("act", opcode)

    def _reply_words(self, action):
        if action[0] == "error":
            return [(3 << 28) | (action[1] << 8) | (action[2] & 0xFF), STATUS_WORD], [0, 0]
        value, unknown = self._register(action[1])
        return [(2 << 28) | action[1], value, STATUS_WORD], [0, unknown, 0]

    def _execute(self, k, command, action):
        kind = action[0]
        if kind in ("error", "read"):
            if kind == "error":
                self.sticky |= STATUS_ERROR
            words, unknown = self._reply_words(action)
            self._schedule(k + self.corner.reply, self._reply_ready, command, words, unknown)
        elif kind == "write":
            name, mask, _ = self.fields[action[1]]
            self.staged[name] = action[2] & mask
        else:
            self._act(k, command, action[1])

    def _act(self, k, command, opcode):
        if opcode == OP_COMMIT:
            if config_legal(self.staged):
                if self.mode in ("wait", "run") and self.staged["frames"] != self.active["frames"]:
                    raise Ambiguous("FRAMES changed while running")
                self.active = dict(self.staged)
            else:
                if self.replies_open > 0 or self.held_reply is not None:
                    raise Ambiguous("illegal COMMIT while a reply is held")
                self.sticky |= STATUS_ERROR
                header = (3 << 28) | (ERROR_CONFIG << 8) | OP_COMMIT
                self.replies_open += 1
                self._schedule(k + self.corner.reply, self._reply_ready, command,
                               [header, STATUS_WORD], [0, 0])
        elif opcode == OP_START:
            if self.mode in ("wait", "run"):
                return
            if self.clear_until is not None:
                self.start_pending = True
            else:
                self._begin_wait()
        elif opcode == OP_STOP:
            if self.start_pending:
                raise Ambiguous("STOP while a START waits for the clearing pass")
            if self.mode == "wait":
                self.mode = "idle"
            elif self.mode == "run":
                if self.frames_limit != 0:
                    raise Ambiguous("STOP with FRAMES set")
                self.stop_request = True
        elif opcode == OP_CLEAR:
            self.wrong_zone = [0] * 4
            self.outside = [0] * 4
            self.overrun_drops = [0] * 4
            self.ignored_markers = 0
            self.overrun_markers = 0
            self.dropped_frames = 0
            self.sent_frames = 0
            self.sticky = 0

    def _register(self, address):
        unknown = 0
        if address == REG_ID:
            return self.ident, 0
        if address == REG_STATUS:
            value = self.sticky
            if self.status_clearing:
                value |= STATUS_CLEARING
            if self.mode in ("wait", "run"):
                value |= STATUS_RUNNING
            if self.start_pending:
                unknown |= STATUS_RUNNING
            if self.mode == "run" and self.subframe_open:
                value |= STATUS_FRAME_OPEN
            return value, unknown
        if address in self.fields:
            return self.staged[self.fields[address][0]], 0
        offset = address - 0x10
        if offset < 4:
            return self.wrong_zone[offset], 0
        if offset < 8:
            return self.outside[offset - 4], 0
        if offset < 12:
            return self.overrun_drops[offset - 8], 0
        return [self.ignored_markers, self.overrun_markers,
                self.dropped_frames, self.sent_frames][offset - 12], 0

    def _reply_ready(self, k, command, words, unknown):
        self.outcome.candidates[("cmd", command.index)] = Packet(("cmd", command.index), words)
        if command.index in self.unsettled:
            self.unsettled.discard(command.index)
            self.outcome.fates[("cmd", command.index)] = "flushed"
            self.replies_open = max(self.replies_open - 1, 0)
            return

        # A reply that arrives during a flush waits for its end
        masks = [0xFFFFFFFF] * len(words)
        if len(words) == 3:
            masks[1] = command.mask
        packet = Packet(("cmd", command.index), words, masks)
        packet.unknown = unknown
        self.held_reply = (packet, k + self.corner.start)

    # Readout
    def _frame_complete(self, k, frame):
        if self.flush_active:
            raise Ambiguous("frame %d complete while the result FIFO is flushed" % frame.number)
        if self.readout is not None and self.readout["frame"]:
            self._drop(frame)
            return
        if self.pending_frame is not None or self.parked_reply is not None:
            raise Ambiguous("frame %d complete while another frame waits" % frame.number)
        self.pending_frame = (frame, k + self.corner.start)

    def _drop(self, frame):
        self.dropped_frames = self._count(self.dropped_frames)
        self.sticky |= STATUS_DROPPED
        self.drops_since = min(self.drops_since + 1, COUNT_MAX)
        self.outcome.fates[("frame", frame.run, frame.number)] = "dropped"

    def _frame_packet(self, frame):
        header = (1 << 28) | (int(frame.overrun) << 27) | (int(self.drops_since > 0) << 26) \
            | (frame.number & 0xFFFF)
        info = (min(self.drops_since, COUNT_MAX) << 16) | ((frame.scanned & 0xFF) << 8) \
            | min(frame.overrun_markers, 255)
        self.drops_since = 0
        words = [header, info]
        for zone in range(ZONES):
            entries = frame.lists.get(zone, [])
            for index in range(LIST_ENTRIES):
                words.append(entries[index][2] if index < len(entries) else 0)
        words.append(STATUS_WORD)
        return Packet(("frame", frame.run, frame.number), words)

    def _readout(self, k):
        # A second reply slot in the readout frees the decoder while a packet is written
        if self.readout is not None and self.corner.reply_slots > 1 and \
                self.parked_reply is None and self.held_reply is not None and \
                self.held_reply[1] <= k:
            self.parked_reply = self.held_reply[0]
            self.held_reply = None
            self.replies_open = max(self.replies_open - 1, 0)
            self.unblock_edge = k
        if self.readout is None:
            if self.parked_reply is not None:
                packet = self.parked_reply
                self.parked_reply = None
                self.readout = {"packet": packet, "index": 0, "frame": False}
            elif self.held_reply is not None and self.held_reply[1] <= k:
                packet = self.held_reply[0]
                self.held_reply = None
                self.replies_open = max(self.replies_open - 1, 0)
                self.unblock_edge = k
                self.readout = {"packet": packet, "index": 0, "frame": False}
            elif self.pending_frame is not None and self.pending_frame[1] <= k:
                frame = self.pending_frame[0]
                self.pending_frame = None
                self.readout = {"packet": self._frame_packet(frame), "index": 0,
                                "frame": True}
            else:
                return
            self.packets_by_id[self.readout["packet"].ident] = self.readout["packet"]
        seen = self._removals_seen(k)
        if self.pushed - seen >= self.corner.capacity:
            return
        packet = self.readout["packet"]
        index = self.readout["index"]
        last = index == len(packet.words) - 1
        self.fifo.append((packet.words[index], last, packet.ident, clk_edge(k)))
        self.pushed += 1
        if last:
            self.pushed_lasts.append(self.pushed - 1)
            if self.readout["frame"]:
                self.sent_frames = self._count(self.sent_frames)
            self.readout = None
        else:
            self.readout["index"] = index + 1

    def _removals_seen(self, k):
        return bisect_left(self.removals, clk_edge(k - self.corner.read_to_write + 1))

    def _flush_readout(self, k):
        # rd_clk reset seen on the clk side
        seen = self._removals_seen(k)
        if any(index >= seen for index in self.pushed_lasts):
            self.sticky |= STATUS_FLUSH_LOSS
        if self.readout is not None:
            ident = self.readout["packet"].ident
            if self.readout["frame"]:
                frame_ident = ident
                self.dropped_frames = self._count(self.dropped_frames)
                self.sticky |= STATUS_DROPPED
                self.drops_since = min(self.drops_since + 1, COUNT_MAX)
                self.outcome.fates[frame_ident] = "flushed"
            else:
                self.outcome.fates[ident] = "flushed"
            self.readout = None
        if self.held_reply is not None:
            self.outcome.fates[self.held_reply[0].ident] = "flushed"
            self.held_reply = None
            self.replies_open = max(self.replies_open - 1, 0)
        if self.parked_reply is not None:
            self.outcome.fates[self.parked_reply.ident] = "flushed"
            self.parked_reply = None

        # A reply still on its way to the decoder's output when the flush
        # starts may be sent or dropped. The model drops it, so that the
        # expected results mark it optional.
        for _, _, action, arguments in self.scheduled:
            if action in (self._execute, self._reply_ready):
                self.unsettled.add(arguments[0].index)
        if self.pending_frame is not None:
            raise Ambiguous("frame waiting for the readout at a rd_clk reset")
        self.fifo.clear()

    # -----------------------------------------------------------------------
    # rd_clk domain and the testbench's consumer
    # -----------------------------------------------------------------------

    def _consumer_lost(self):
        if self.consumer_packet is not None:
            self.consumer_packet.fate = "lost"
            self.consumer_packet = None
            self.consumer_words = 0

    def _ready(self, j):
        drive = self.rd_clock.edge(j - 1) + DRIVE_DELAY
        while self.controls and self.controls[0][0] < drive:
            _, kind, values = self.controls.popleft()
            if kind == 0:
                self.ready_mode = values[0]
                self.lfsr = values[1] or 1
            else:
                self.stall_armed = values
                self.stall_bound = None
        if self.ready_mode == READY_PATTERN:
            self.lfsr = lfsr_step(self.lfsr)
        base = {READY_HIGH: True, READY_LOW: False,
                READY_PATTERN: (self.lfsr & 3) != 0}[self.ready_mode]
        if self.stall_bound is not None:
            packet_type, word, until = self.stall_bound
            cycle = clk_cycle_at(drive)
            if cycle >= until or self.consumer_packet is None or self.consumer_words > word:
                self.stall_bound = None
            elif self.consumer_words == word:
                return False
        return base

    def _take(self, word, last, ident):
        if self.consumer_packet is None:
            if word == ABORT_WORD and last:
                packet = Packet(("abort", self._latest_rst_assertion()), [ABORT_WORD])
            else:
                packet = self.packets_by_id.get(ident)
                if packet is None or ident in self.observed_ids:
                    raise Ambiguous("packet %s seen twice" % (ident,))
            self.observed_ids.add(packet.ident)
            self.outcome.packets.append(packet)
            self.consumer_packet = packet
            self.consumer_words = 0
            if self.stall_armed is not None and self.stall_armed[0] == word >> 28:
                self.stall_bound = self.stall_armed
                self.stall_armed = None
        packet = self.consumer_packet
        if not packet.taken:
            packet.first_cycle = clk_cycle_at(self.rd_time)
        packet.taken.append(word)
        self.consumer_words += 1
        if last:
            if word == ABORT_WORD and packet.ident[0] != "abort":
                packet.fate = "cut"
            else:
                packet.fate = "complete"
            self.consumer_packet = None
            self.consumer_words = 0

    def _latest_rst_assertion(self):
        now = self.rd_time
        times = [t for t in self.rst_assertions if t < now]
        return max(times) if times else 0

    def _rd_step(self, j, rd_assertions):
        self.rd_time = self.rd_clock.edge(j)
        ready = self._ready(j)
        while rd_assertions and rd_assertions[0] < self.rd_time:
            rd_assertions.popleft()
            self._consumer_lost()
        if self.rd_reset[j]:
            self.output = None
            self.open = False
            self.abort_pending = False
            self.fifo.clear()
            return
        hold = self.rd_sees_clk[j] != 0
        if hold and not self.rd_hold_seen:
            self.fifo.clear()
            if self.open or self.output is not None:
                self.abort_pending = True
                self.abort_ident = self.output[2] if self.output is not None else self.open_ident
        self.rd_hold_seen = hold

        if self.output is not None and ready:
            word, last, ident = self.output
            self.output = None
            self._take(word, last, ident)
            self.open = not last
            self.open_ident = ident

        if self.output is None:
            if self.abort_pending:
                self.output = (ABORT_WORD, True, self.abort_ident)
                self.abort_pending = False
            elif not hold and self.fifo:
                word, last, ident, pushed = self.fifo[0]
                if j >= self.rd_clock.first_edge_after(pushed) + self.corner.write_to_read - 1:
                    self.fifo.popleft()
                    self.removals.append(self.rd_clock.edge(j))
                    self.output = (word, last, ident)


# ---------------------------------------------------------------------------
# Expected results over every corner
# ---------------------------------------------------------------------------

FLAG_FIRST = 0x01
FLAG_OPTIONAL = 0x02
FLAG_CUT = 0x04
FLAG_LOST = 0x08


class Expected:
    def __init__(self):
        self.packets = []
        self.gates = []
        self.windows = {}
        self.last_cycle = 0


def evaluate(scenario, corners=CORNERS):
    outcomes = []
    for corner in corners:
        outcome = Model(scenario, corner).run()
        outcome.corner = corner.name
        outcomes.append(outcome)
    expected = Expected()
    expected.last_cycle = max(o.last_cycle for o in outcomes)

    # Gates must not depend on the corner
    for outcome in outcomes[1:]:
        if outcome.gates != outcomes[0].gates:
            difference = [pair for pair in zip(outcome.gates, outcomes[0].gates)
                          if pair[0] != pair[1]][:2]
            raise Ambiguous("%s: window gates differ between corners %s and %s: %s" % (
                scenario.name, outcomes[0].corner, outcome.corner, difference))
    expected.gates = outcomes[0].gates

    # Packets that every corner delivers must come in one order
    strict = None
    for outcome in outcomes:
        everywhere = [p.ident for p in outcome.packets
                      if all(any(q.ident == p.ident and q.fate == "complete" for q in o.packets)
                             for o in outcomes)]
        if strict is None:
            strict = everywhere
        elif everywhere != strict:
            moved = [pair for pair in zip(strict, everywhere) if pair[0] != pair[1]][:1]
            raise Ambiguous("%s: packet order differs between corners %s and %s: %s" % (
                scenario.name, outcomes[0].corner, outcome.corner, moved))

    # Packets, merged in order of appearance
    order = []
    for outcome in outcomes:
        position = 0
        for packet in outcome.packets:
            if packet.ident in order:
                position = order.index(packet.ident) + 1
            else:
                order.insert(position, packet.ident)
                position += 1
    # Packets that every corner loses to a reset may still leave a faster design
    lost = {}
    for outcome in outcomes:
        for ident, packet in outcome.candidates.items():
            if ident not in order and all(o.fates.get(ident) == "flushed" for o in outcomes):
                lost.setdefault(ident, packet)
    for ident in sorted(lost, key=lambda i: (i[0] != "cmd", i[1:])):
        if ident[0] == "cmd":
            position = 0
            for index, other in enumerate(order):
                if other[0] == "cmd" and other[1] < ident[1]:
                    position = index + 1
            order.insert(position, ident)
    for ident in order:
        if ident in lost:
            packet = lost[ident]
            expected.packets.append({"ident": ident, "words": packet.words,
                                     "masks": list(packet.masks),
                                     "flags": FLAG_OPTIONAL | FLAG_CUT | FLAG_LOST})
            continue
        versions = []
        for outcome in outcomes:
            found = [p for p in outcome.packets if p.ident == ident]
            versions.append(found[0] if found else None)
        expected.packets.append(_merge_packet(scenario, ident, versions, outcomes))

    # An optional packet equal to the next packet that must come is moved
    # behind it, so that the testbench matches the required one first.
    packets = expected.packets
    moved = True
    while moved:
        moved = False
        for index in range(len(packets) - 1):
            packet = packets[index]
            if not packet["flags"] & FLAG_OPTIONAL:
                continue
            following = index + 1
            while following < len(packets) and packets[following]["flags"] & FLAG_OPTIONAL:
                following += 1
            if following < len(packets) and packets[following]["words"] == packet["words"] \
                    and packets[following]["masks"] == packet["masks"]:
                packets.insert(following, packets.pop(index))
                moved = True
                break

    # Command acceptance windows
    for command in scenario.commands:
        times = [o.accepts.get(command.index) for o in outcomes]
        if any(t is None for t in times):
            if all(t is None for t in times):
                continue
            raise Ambiguous("%s: command %d accepted in some corners only" % (
                scenario.name, command.index))
        blocked = all(o.blocked.get(command.index) for o in outcomes)
        expected.windows[command.index] = (min(times), max(times), blocked)
    return expected


def _merge_packet(scenario, ident, versions, outcomes):
    present = [v for v in versions if v is not None]
    reference = present[0]
    for version in present:
        if len(version.words) != len(reference.words):
            raise Ambiguous("%s: packet %s differs in length between corners" % (
                scenario.name, ident))
    masks = list(reference.masks)
    for index in range(len(reference.words)):
        values = set()
        for version in present:
            unknown = version.unknown[index]
            if unknown & masks[index]:
                raise Ambiguous("%s: packet %s word %d has unknown bits %x under its mask" % (
                    scenario.name, ident, index, unknown))
            values.add(version.words[index] & masks[index])
        if len(values) > 1:
            raise Ambiguous("%s: packet %s word %d differs between corners: %s" % (
                scenario.name, ident, index, ", ".join("%08x" % v for v in sorted(values))))
    flags = 0
    for version, outcome in zip(versions, outcomes):
        if version is None:
            fate = outcome.fates.get(ident)
            if fate != "flushed" and ident[0] != "abort":
                raise Ambiguous("%s: packet %s missing at corner %s (%s)" % (
                    scenario.name, ident, outcome.corner, fate))
            flags |= FLAG_OPTIONAL
        elif version.fate == "cut":
            flags |= FLAG_CUT
        elif version.fate == "lost":
            flags |= FLAG_LOST
        elif version.fate != "complete":
            raise Ambiguous("%s: packet %s unfinished at corner %s" % (
                scenario.name, ident, outcome.corner))
    fates = set(v.fate if v is not None else "absent" for v in versions)
    if len(fates) > 1:
        # Where the corners disagree, the design may also end the packet part way
        flags |= FLAG_OPTIONAL | FLAG_CUT | FLAG_LOST
    words = reference.words
    if fates == {"cut"} and ident[0] != "abort" and all(v.taken for v in present):
        lengths = set(len(v.taken) for v in present)
        if len(lengths) == 1:
            # The same cut in every corner is checked word for word
            words = list(present[0].taken)
            masks = masks[:len(words) - 1] + [0xFFFFFFFF]
            if len(present) == len(versions):
                flags = 0
    return {"ident": ident, "words": words, "masks": masks, "flags": flags}

