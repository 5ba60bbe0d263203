#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# cir_model.py   Bit-exact reference model of the CIR tracker
# ------------------------------------------------------------------------------

import itertools
from collections import defaultdict
from dataclasses import dataclass, field

import numpy as np

# ------------------------------------------------------------------------------
# Constants
# ------------------------------------------------------------------------------

SEGMENT        = 832
SWEEPS         = 5
LAG_LIMIT      = 48
WAIT_LIMIT     = 256
HISTORY        = 4096
HISTORY_WORDS  = HISTORY // 8
SEGMENT_CYCLES = 8890
RESET_STAGES   = 2
STEP_RESET     = 10
STEP_LOW       = 6
STEP_HIGH      = 14

SWEEP_LOW  = 832
SWEEP_HIGH = 847

SAMPLE_BITS  = 10
TAP_BITS     = 16
PARTIAL_BITS = 24
ERROR_BITS   = 12
GRADIENT_BITS = 26

# Register offsets
CTRL        = 0x00
STEP        = 0x04
STATUS      = 0x08
SEGMENTS    = 0x0C
SKIPPED     = 0x10
ABORTED     = 0x14
SWEEP_MAX   = 0x18
LATENCY     = 0x1C
LATENCY_MAX = 0x20
CONFIG      = 0x24
LIMIT       = 0x28

# Releases. 1.1 maps LATENCY_LIMIT at 0x28 and adds STATUS.LATE. 1.2.1 and
# 1.4.1 hold the sweep timer at 0xFFFF, so SWEEP_MAX saturates there.
RELEASES     = ("1.0", "1.1", "1.2.1", "1.4.1")
LIMIT_RESET  = 0x2260
LATENCY_WRAP = 1 << 16

SWEEP_SATURATING = ("1.2.1", "1.4.1")
SWEEP_CEILING    = 0xFFFF

# STATUS bits
BUSY          = 0
CLEAR_PENDING = 1
SKIP          = 2
ABORT         = 3
LENGTH_ERR    = 4
PAIR_ERR      = 5
FIELD_ERR     = 6
LATE          = 7
STICKY_MASK   = 0x7C

# A snapshot's STATUS word sets this bit where the timing corners leave LATE open
LATE_OPEN     = 31


# ------------------------------------------------------------------------------
# Arithmetic
# ------------------------------------------------------------------------------

def limits(bits):
    return -(1 << (bits - 1)), (1 << (bits - 1)) - 1


def saturate(value, bits):
    low, high = limits(bits)
    if isinstance(value, np.ndarray):
        return np.clip(value, low, high)
    return max(low, min(high, value))


def round_shift(value, shift):
    """Round half up of value / 2^shift; >> floors for negative values too."""
    return (value + (1 << (shift - 1))) >> shift


def level(code):
    return 2 * code - 7


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def level_matrix(window, taps):
    """Row n, column k holds L[n - k]; window[i] is L[i - taps + 1]."""
    rows = np.arange(SEGMENT)[:, None]
    columns = np.arange(taps)[None, :]
    return np.asarray(window, dtype=np.int64)[taps - 1 + rows - columns]


def prediction_sweeps(taps, samples, matrix, lanes):
    """Five prediction sweeps with saturation after each, then the error."""
    partial = np.zeros(SEGMENT, dtype=np.int64)
    for sweep in range(SWEEPS):
        group = slice(lanes * sweep, lanes * (sweep + 1))
        products = matrix[:, group] @ taps[group]
        partial = saturate(partial + products, PARTIAL_BITS)
    errors = saturate((256 * samples - partial + 128) >> 8, ERROR_BITS)
    return partial, errors


def gradients(matrix, errors):
    accumulators = matrix.T @ errors
    low, high = limits(GRADIENT_BITS)
    assert accumulators.min() >= low and accumulators.max() <= high
    return accumulators


def updated_taps(taps, accumulators, step):
    return saturate(taps + round_shift(accumulators, step), TAP_BITS)


def segment_update(taps, samples, window, step, cleared, lanes):
    """One segment of block LMS. Returns new taps and the internal sums."""
    count = SWEEPS * lanes
    taps = np.zeros(count, dtype=np.int64) if cleared else np.asarray(taps, dtype=np.int64)
    samples = np.asarray(samples, dtype=np.int64)
    matrix = level_matrix(window, count)
    partial, errors = prediction_sweeps(taps, samples, matrix, lanes)
    accumulators = gradients(matrix, errors)
    return updated_taps(taps, accumulators, step), partial, errors, accumulators


def sticky_mask(release):
    return STICKY_MASK | 1 << LATE if release != "1.0" else STICKY_MASK


def sweep_register(cycles, release):
    """SWEEP_MAX after a sweep of the given cycles; releases before 1.2.1 wrap it at 2^16."""
    if release in SWEEP_SATURATING:
        return min(cycles, SWEEP_CEILING)
    return cycles % (SWEEP_CEILING + 1)


def limit_write(limit, data, strobe):
    """LIMIT after a write to LATENCY_LIMIT; strobes 3:2 are ignored."""
    if strobe & 1:
        limit = (limit & 0xFF00) | (data & 0x00FF)
    if strobe & 2:
        limit = (limit & 0x00FF) | (data & 0xFF00)
    return limit


def is_late(latency, limit):
    """The whole latency against LIMIT, so 2^16 cycles or more is always late."""
    return latency >= LATENCY_WRAP or latency > limit


class AlarmEdges:
    """LIMIT, LATE and LATENCY from one clk edge to the next.

    Writes land at aclk edges and change LIMIT there, so a latency recorded at
    that same edge is compared with the old LIMIT. The core acts on a
    write-one-to-clear at the clk edge after its landing, and a record of a
    late latency at that edge keeps LATE set. A read accepted at an edge
    returns the registers as they stood before it. With trailing set, aclk
    trails clk in a simulation without clock-to-output delays, and a read
    then returns STATUS and LATENCY as the clk edge that it shares has just
    loaded them, while LIMIT stays as it stood before the edge.
    """

    def __init__(self, limit=LIMIT_RESET, late=False, latency=0, trailing=False):
        self.limit = limit
        self.late = late
        self.latency = latency
        self.trailing = trailing
        self.events = defaultdict(list)

    def land(self, edge, address, data, strobe=0xF):
        if address == LIMIT:
            self.events[edge].append(("limit", data, strobe))
        elif address == STATUS and strobe & 1 and data >> LATE & 1:
            self.events[edge + 1].append(("clear",))

    def record(self, edge, latency):
        self.events[edge].append(("record", latency))

    def read(self, edge, address):
        self.events[edge].append(("read", address))

    def run(self):
        """Values of the reads in edge order, as (edge, address, value)."""
        reads = []
        for edge in sorted(self.events):
            events = self.events[edge]
            addresses = [event[1] for event in events if event[0] == "read"]
            before = [self.value(address) for address in addresses]
            late = self.late and not any(event[0] == "clear" for event in events)
            for event in events:
                if event[0] == "record":
                    late |= is_late(event[1], self.limit)
                    self.latency = event[1] % LATENCY_WRAP
            self.late = late
            for address, value in zip(addresses, before):
                if self.trailing and address != LIMIT:
                    value = self.value(address)
                reads.append((edge, address, value))
            for event in events:
                if event[0] == "limit":
                    self.limit = limit_write(self.limit, event[1], event[2])
        return reads

    def value(self, address):
        if address == STATUS:
            return int(self.late) << LATE
        if address == LATENCY:
            return self.latency
        return self.limit


def beats_of(taps):
    """Four taps a beat, lowest tap in bits 15:0."""
    words = []
    for base in range(0, len(taps), 4):
        word = 0
        for offset in range(4):
            word |= (int(taps[base + offset]) & 0xFFFF) << (16 * offset)
        words.append(word)
    return words


# ------------------------------------------------------------------------------
# Port stimulus
# ------------------------------------------------------------------------------

@dataclass
class SampleBeat:
    data: int
    seg: bool = False
    field: bool = False


@dataclass
class DecisionBeat:
    code: int
    seg: bool = False
    field: bool = False


@dataclass
class Action:
    cycle: int
    kind: str
    address: int = 0
    data: int = 0
    strobe: int = 0xF


@dataclass
class Stimulus:
    samples: dict = field(default_factory=dict)
    decisions: dict = field(default_factory=dict)
    actions: list = field(default_factory=list)

    def core_resets(self):
        return [(a.cycle, a.cycle + a.data) for a in self.actions if a.kind == "core_reset"]

    def axi_resets(self):
        return [(a.cycle, a.cycle + a.data) for a in self.actions if a.kind == "axi_reset"]

    def test_windows(self):
        return [(a.cycle, a.cycle + a.data) for a in self.actions if a.kind == "test_mode"]


# ------------------------------------------------------------------------------
# Capture
# ------------------------------------------------------------------------------

# A sample or decision word is written to its bank within this many cycles of
# the beat that completes it. Test-mode windows are judged over that span.
WRITE_SPAN = 60

UNDECIDED = "undecided"


@dataclass
class Segment:
    ordinal: int
    armed: int
    field: bool
    previous: object = None
    samples: list = field(default_factory=list)
    codes: list = field(default_factory=list)
    dec_field: bool = False
    paired: int = None
    lag: int = None
    completed: int = None
    discarded: bool = False
    bank: int = 0
    stored: list = None
    base: int = 0

    def window(self, taps):
        """Levels of decisions -(taps-1) to 831, invalid history as level 0."""
        history = [0] * (taps - 1)
        if self.previous is not None:
            tail = [level(code) for code in self.previous.codes[-(taps - 1):]]
            history[len(history) - len(tail):] = tail
        return history + [level(code) for code in self.codes]


class Capture:
    """Pairing, length and field checks on the two valid-only streams.

    Every beat of a cycle is judged against the state before that cycle. Stores
    that are not errors themselves count, so a segment can complete in a cycle
    that also has an error. Any error discards every segment still being
    captured, and the smp_seg of that cycle arms a new segment only when the
    cycle has no error besides the one its own arrival causes (short segment or
    second smp_seg). A dec_seg in that cycle then pairs with the new segment
    and takes the history as it stood before the cycle.
    """

    def __init__(self, stimulus):
        self.stimulus = stimulus
        self.segments = []
        self.errors = []
        self.completions = []
        self.resets = []
        self.problems = []
        self.word_writes = []
        self.windows = stimulus.test_windows()
        self.run()

    def clear_state(self):
        for segment in (self.sample_segment, self.decision_segment, self.awaiting):
            if segment is not None and segment.completed is None:
                segment.discarded = True
        self.sample_segment = None
        self.decision_segment = None
        self.awaiting = None
        self.history = None

    def wipe(self):
        self.clear_state()
        self.banks = [{}, {}]
        self.next_bank = 0
        self.completed_bank = 1
        self.next_word = 0

    def run(self):
        self.sample_segment = None
        self.decision_segment = None
        self.awaiting = None
        self.wipe()

        dropped = set()
        assertions = {}
        for start, end in self.stimulus.core_resets():
            assertions[start] = end
            dropped.update(range(start + 1, end + RESET_STAGES))
        cycles = sorted(set(self.stimulus.samples) | set(self.stimulus.decisions) | set(assertions))

        for cycle in cycles:
            if cycle in assertions:
                self.resets.append(cycle)
                self.wipe()
            if cycle in dropped:
                continue
            self.step(cycle, self.stimulus.samples.get(cycle), self.stimulus.decisions.get(cycle))

    def step(self, cycle, sample, decision):
        current = self.sample_segment
        waiting = self.awaiting
        paired = self.decision_segment
        history = self.history
        flags = []
        other = False
        sample_seg = sample is not None and sample.seg
        sample_store = decision_store = accept = False

        # Sample beat
        if sample is not None and current is not None:
            if sample_seg and waiting is current:
                flags += [PAIR_ERR, LENGTH_ERR]
            elif sample_seg and len(current.samples) < SEGMENT:
                flags.append(LENGTH_ERR)
            elif not sample_seg and len(current.samples) == SEGMENT:
                flags.append(LENGTH_ERR)
                other = True
            elif not sample_seg:
                sample_store = True

        # Decision beat
        if decision is not None and decision.seg:
            if sample_seg or waiting is not None:
                field = sample.field if sample_seg else waiting.field
                if paired is not None and len(paired.codes) < SEGMENT:
                    flags.append(LENGTH_ERR)
                    other = True
                elif decision.field != field:
                    flags.append(FIELD_ERR)
                    other = True
                else:
                    accept = True
            elif current is not None:
                flags.append(PAIR_ERR)
                other = True
        elif decision is not None and paired is not None:
            if len(paired.codes) == SEGMENT:
                flags.append(LENGTH_ERR)
                other = True
            else:
                decision_store = True

        # Lag limit
        if waiting is not None and sample_store and not accept and len(waiting.samples) + 1 > LAG_LIMIT:
            flags.append(PAIR_ERR)
            other = True

        # Test mode must not meet a decision write
        if (decision_store or accept) and self.write_meets_window(cycle)[0]:
            self.problems.append(f"decision at cycle {cycle} may be written in test mode")

        # Stores and completion
        if sample_store:
            self.store_sample(cycle, current, sample.data)
        if decision_store:
            paired.codes.append(decision.code)
            index = len(paired.codes) - 1
            if index % 8 == 7:
                self.word_writes.append((cycle, (paired.base + index // 8) % HISTORY_WORDS))
        for segment in {id(s): s for s in (current, paired) if s is not None}.values():
            if (segment.completed is None and len(segment.samples) == SEGMENT
                    and len(segment.codes) == SEGMENT):
                self.complete(cycle, segment)

        # Errors discard every pair still being captured
        if flags:
            for kind in sorted(set(flags)):
                self.errors.append((cycle, kind))
            self.clear_state()
            self.next_bank = 1 - self.completed_bank

        # A sample flag arms, and a decision flag of the same cycle pairs with it
        if sample_seg and not other:
            current = self.arm(cycle, sample)
        if accept and not other:
            target = current if sample_seg else waiting
            target.paired = cycle
            target.lag = len(target.samples) - int(sample_seg or sample_store)
            target.codes.append(decision.code)
            target.dec_field = decision.field
            target.previous = history
            target.base = self.next_word
            self.decision_segment = target
            self.awaiting = None

    def arm(self, cycle, beat):
        segment = Segment(len(self.segments), cycle, beat.field, bank=self.next_bank)
        self.segments.append(segment)
        self.next_bank = 1 - segment.bank
        self.sample_segment = segment
        self.awaiting = segment
        self.store_sample(cycle, segment, beat.data)
        return segment

    def store_sample(self, cycle, segment, data):
        segment.samples.append(data)
        index = len(segment.samples) - 1
        if index % 2 == 0:
            return
        word = index // 2
        value = (segment.samples[index - 1], data)
        bank = self.banks[segment.bank]
        touched, covered = self.write_meets_window(cycle)
        if not touched:
            bank[word] = value
        elif not covered and bank.get(word) != value:
            bank[word] = UNDECIDED

    def write_meets_window(self, cycle):
        """Whether a write after a beat at cycle may fall in test mode, and whether it must."""
        first, last = cycle + 1, cycle + WRITE_SPAN
        touched = any(start <= last and end > first for start, end in self.windows)
        covered = any(start <= first and end > last for start, end in self.windows)
        return touched, covered

    def overwrite_time(self, segment, lanes):
        """Port cycle of the decision that completes the word just below the segment's oldest window word."""
        target = (segment.base - (SWEEPS * lanes + 7) // 8 - 1) % HISTORY_WORDS
        for cycle, word in self.word_writes:
            if cycle > segment.completed and word == target:
                return cycle
        return 1 << 40

    def complete(self, cycle, segment):
        segment.completed = cycle
        self.completions.append(segment)
        self.history = segment
        self.next_word = (segment.base + SEGMENT // 8) % HISTORY_WORDS
        self.completed_bank = segment.bank
        bank = self.banks[segment.bank]
        stored = []
        for word in range(SEGMENT // 2):
            value = bank.get(word, UNDECIDED)
            stored += [None, None] if value == UNDECIDED else list(value)
        segment.stored = stored


# ------------------------------------------------------------------------------
# Schedule
# ------------------------------------------------------------------------------

@dataclass
class Timing:
    """Ranges of what the specification leaves to the implementation."""
    occupancy: tuple = (8350, 8588)
    start_delay: tuple = (0, 40)
    axi_delay: tuple = (0, 40)
    flag_delay: tuple = (0, 20)
    jitter: tuple = (0, 80)
    tail: tuple = (1, 100)
    abort_early: int = 0
    last_hold: tuple = (0, 0)
    first_beat: tuple = (4200, 5500)
    margin: int = 300
    occupancy_margin: int = 150

    def corners(self):
        """Every corner of the ranges widened by the margin."""
        margin = self.margin
        occupancy_margin = self.occupancy_margin
        ranges = {
            "occupancy":   (self.occupancy[0] - occupancy_margin, self.occupancy[1] + occupancy_margin),
            "start_delay": self.start_delay,
            "axi_delay":   (self.axi_delay[0], self.axi_delay[1] + margin),
            "flag_delay":  (self.flag_delay[0], self.flag_delay[1] + margin),
            "jitter":      self.jitter,
            "tail":        (self.tail[0], self.tail[1] + margin),
            "abort":       (-self.abort_early - margin, margin),
            "last_hold":   (self.last_hold[0] - margin, self.last_hold[1] + margin),
            "first_beat":  (self.first_beat[0] - margin, self.first_beat[1] + margin),
            "stall_loose": (False, True),
        }
        names = list(ranges)
        for values in itertools.product(*(ranges[name] for name in names)):
            yield dict(zip(names, values))


@dataclass
class Outcome:
    segment: int
    kind: str
    cleared: bool = False
    step: int = STEP_RESET


@dataclass
class Stalls:
    """Ready lows that meet a running segment, and the sweeps that they hold.

    A held sweep is (low start, low end, latest start of the sweep), and it
    ends after the low does.
    """
    lows: list
    held: list
    end: int
    outcome: Outcome

    def meet(self, cleared):
        """Whether a SWEEP_MAX clear at cleared can fall among sweeps that the lows delay."""
        return any(low_start - (SWEEP_HIGH + 60) <= cleared < self.end for low_start, _ in self.lows)

    def held_after(self, cleared):
        return self.outcome.kind == "processed" and any(low_end > cleared for _, low_end, _ in self.held)


# ------------------------------------------------------------------------------
# Latency probes
# ------------------------------------------------------------------------------

# A probe holds the last beat of a packet and releases it at least PROBE_LEAD
# cycles after the beat is offered, at the cycle parity that its collision
# needs. The testbench finds the edge at which the latency is recorded, R, with
# the calibration probes, and places the other collisions relative to R. A
# calibration probe makes the latency late and lets a write-one-to-clear act
# at an edge of its choice, which LATE survives only at or before R, so four
# of them search 16 edges. Each probe ends by writing LIMIT back and clearing
# LATE within PROBE_TAIL cycles.
PROBE_LEAD = 40
PROBE_TAIL = 200

PROBE_CALIBRATE = 1
PROBE_LIMIT     = 2
PROBE_CLEAR     = 3

PROBE_REGISTERS = {0: None, 1: STATUS, 2: LATENCY}


@dataclass
class Probe:
    kind: int
    offset: int
    old: int = 0
    new: int = 0
    register: int = None
    read_offset: int = 0
    restore: int = LIMIT_RESET


def signed4(value):
    return to_signed(value, 4)


def probe_action(cycle, probe, late=False, read_new=False):
    code = {register: code for code, register in PROBE_REGISTERS.items()}[probe.register]
    data = (probe.restore | (probe.offset & 0xF) << 16 | (probe.old & 0xF) << 20 | (probe.new & 0xF) << 24
            | int(late) << 28 | int(read_new) << 29)
    return Action(cycle, "late_probe", probe.kind | code << 4, data, probe.read_offset & 0xF)


def probe_of(action):
    data = action.data
    return Probe(action.address & 0xF, signed4(data >> 16), signed4(data >> 20), signed4(data >> 24),
                 PROBE_REGISTERS[action.address >> 4], signed4(action.strobe), data & 0xFFFF)


def probe_outcome(probe, latency, limit, trailing=False):
    """LATE after the probe's record, and whether its read returns the new value.

    The record is at edge R. A LIMIT probe lands its second LIMIT at R plus
    its offset, and a clear probe's write-one-to-clear acts at R plus its
    offset. LIMIT before the probe is the latency plus old, and LATE is clear.
    What a calibration probe leaves depends on R, so its LATE is given as
    clear and the testbench does not judge it against the case. Trailing is
    the clock model of AlarmEdges.
    """
    if probe.kind == PROBE_CALIBRATE:
        return False, None
    record = 100
    previous = (latency + 7) % LATENCY_WRAP
    alarm = AlarmEdges(limit=(latency + probe.old) % LATENCY_WRAP, latency=previous, trailing=trailing)
    if probe.kind == PROBE_LIMIT:
        alarm.land(record + probe.offset, LIMIT, (latency + probe.new) % LATENCY_WRAP, 0x3)
    else:
        alarm.land(record + probe.offset - 1, STATUS, 1 << LATE, 0x1)
    alarm.record(record, latency)
    if probe.register is not None:
        alarm.read(record + probe.read_offset, probe.register)
    reads = alarm.run()
    read_new = None
    if reads:
        value = reads[0][2]
        read_new = bool(value >> LATE & 1) if probe.register == STATUS else value == latency % LATENCY_WRAP
    return alarm.late, read_new


class Schedule:
    """Segment-level schedule for one corner of the timing ranges."""

    def __init__(self, capture, stimulus, corner, lanes, release="1.0", trailing=False):
        self.capture = capture
        self.stimulus = stimulus
        self.corner = corner
        self.lanes = lanes
        self.release = release
        self.trailing = trailing
        self.alarm = release != "1.0"
        self.sticky = sticky_mask(release)
        self.changes = []
        self.outcomes = []
        self.spans = []
        self.problems = []
        self.held = {}
        self.probe_results = {}
        self.limit_restore = None
        self.last_end = None
        self.run()

    def record(self, time, name, value):
        self.changes.append((time, name, value))

    def value(self, time, name, default=0):
        """Latest value recorded at or before time; records can come out of order."""
        latest, result = None, default
        for when, what, value in self.changes:
            if what == name and when <= time and (latest is None or when >= latest):
                latest, result = when, value
        return result

    def flags_at(self, time):
        """Sticky flags replayed in time order, since a skip can be recorded after a later event.

        A flag set in the cycle of its write-one-to-clear stays set.
        """
        order = {"flag_clear": 0, "flag_set": 1}
        events = sorted((when, order[what], value) for when, what, value in self.changes
                        if what in order and when <= time)
        flags = 0
        for _, kind, mask in events:
            flags = flags | mask if kind else flags & ~mask
        return flags

    def ready_lows(self):
        lows = [(a.cycle, a.cycle + a.data) for a in self.stimulus.actions
                if a.kind == "ready_low" or (a.kind == "ready_hold" and not self.holds_last_beat(a))]
        return sorted(lows)

    def holds_last_beat(self, action):
        return action.kind == "late_probe" or (action.kind == "ready_hold"
                                               and action.address == SWEEPS * self.lanes // 4 - 1)

    def last_beat_holds(self):
        """Holds of a packet's last beat, which stall nothing but that beat.

        A hold armed before the beat is offered releases it exactly, so the
        latency is known to the cycle. A probe releases it PROBE_LEAD cycles
        or a few more after it is offered.
        """
        return [a for a in self.stimulus.actions if self.holds_last_beat(a)]

    def jitter_active(self, time):
        active = False
        for action in sorted(self.stimulus.actions, key=lambda a: a.cycle):
            if action.kind == "ready_random" and action.cycle <= time:
                active = bool(action.data)
        return active

    def overwrite_time(self, segment):
        return self.capture.overwrite_time(segment, self.lanes)

    def run(self):
        corner = self.corner
        events = []
        for segment in self.capture.completions:
            events.append((segment.completed, 2, "complete", segment))
        for start in self.capture.resets:
            events.append((start, 0, "core_reset", None))
        for cycle, kind in self.capture.errors:
            events.append((cycle + corner["flag_delay"], 1, "flag", kind))
        for action in self.stimulus.actions:
            if action.kind == "axi_reset":
                events.append((action.cycle + 4, 0, "axi_reset", action))
            elif action.kind in ("write", "write_error", "read_write", "write_beside"):
                events.append((action.cycle + corner["axi_delay"], 1, "write", action))
        events.sort(key=lambda event: (event[0], event[1]))

        self.enable = 0
        self.step = STEP_RESET
        self.clear = False
        self.counts = {"segments": 0, "skipped": 0, "aborted": 0}
        self.flags = 0
        self.running = None
        self.limit = LIMIT_RESET
        self.record(0, "step", STEP_RESET)
        self.record(0, "enable", 0)
        self.record(0, "limit", LIMIT_RESET)

        pending = list(events)
        while pending:
            time, _, kind, item = pending.pop(0)
            self.finish_until(time)
            if kind == "complete":
                self.complete(time, item)
            elif kind == "core_reset":
                self.core_reset(time)
            elif kind == "axi_reset":
                self.enable = 0
                self.step = STEP_RESET
                self.record(time, "enable", 0)
                self.record(time, "step", STEP_RESET)
                self.set_limit(time, LIMIT_RESET)
            elif kind == "flag":
                self.set_flag(time, item)
            elif kind == "write":
                self.write(time, item)
        self.finish_until(1 << 40)

    def set_flag(self, time, bit):
        self.flags |= 1 << bit
        self.record(time, "flag_set", 1 << bit)

    def count(self, time, name):
        self.counts[name] = (self.counts[name] + 1) & 0xFFFF
        self.record(time, name, self.counts[name])

    def set_clear(self, time, value):
        self.clear = value
        self.record(time, "clear", int(value))

    def set_limit(self, time, value):
        self.limit = value
        self.record(time, "limit", value)

    def write(self, time, action):
        if action.kind == "write_error":
            return
        address = action.address & 0xFC
        data = action.data
        if address == CTRL and action.strobe & 1:
            self.enable = data & 1
            self.record(time, "enable", self.enable)
            if data & 2:
                self.set_clear(time, True)
        elif address == STEP and action.strobe & 1:
            assert STEP_LOW <= (data & 0xF) <= STEP_HIGH
            self.step = data & 0xF
            self.record(time, "step", self.step)
        elif address == STATUS and action.strobe & 1:
            self.flags &= ~(data & self.sticky)
            self.record(time, "flag_clear", data & self.sticky)
        elif address == SWEEP_MAX:
            self.record(time, "sweep_cleared", time)
        elif address == LIMIT and self.alarm and self.limit is not None:
            self.set_limit(time, limit_write(self.limit, data, action.strobe))

    def core_reset(self, time):
        if self.running is not None:
            segment, start, end, outcome = self.running
            self.record(start, "sweeping", (start, min(time, start + SWEEPS * 2 * SWEEP_LOW)))
            self.changes.remove((start, "sweeping", self.sweeping))
            first_beat = start + self.corner["first_beat"]
            outcome.kind = "truncated" if first_beat < time else "abandoned"
            self.record(time, "busy", 0)
            self.spans[-1][1] = time
            self.running = None
        self.waiting = None
        self.flags = 0
        self.record(time, "flag_clear", self.sticky)
        for name in self.counts:
            self.counts[name] = 0
            self.record(time, name, 0)
        self.record(time, "sweep_cleared", time)
        self.set_clear(time, True)

    def occupancy_end(self, segment, start):
        corner = self.corner
        end = start + corner["occupancy"]
        if self.jitter_active(start) or self.jitter_active(end):
            end += corner["jitter"]
        stalled = False
        for low_start, low_end in self.ready_lows():
            if low_start < end and low_end > start:
                stalled = True
                if corner["stall_loose"]:
                    end += low_end - max(low_start, start)
                elif low_start < self.last_hold(start) < low_end:
                    end = max(end, low_end + SWEEP_LOW + 2 * self.lanes + 12)
                else:
                    end = max(end, low_end + 1)
        aborted = False
        abort_time = self.overwrite_time(segment) + corner["abort"]
        if end > abort_time and self.held_before_last_sweep(start):
            low_end = max((e for s, e in self.ready_lows() if s < abort_time), default=abort_time)
            end = max(low_end, abort_time) + corner["tail"]
            aborted = True
        return self.hold_last_beat(segment, end), aborted, stalled, abort_time

    def hold_last_beat(self, segment, end):
        """End of a packet whose last beat a hold or probe armed before it catches."""
        for action in self.last_beat_holds():
            if action.cycle in self.held or action.cycle > end:
                continue
            self.held[action.cycle] = segment.ordinal
            if action.cycle + 100 > end or (self.last_end is not None and self.last_end + 100 > action.cycle):
                self.problems.append(f"the hold at {action.cycle} is armed within 100 cycles of a last beat")
            if action.kind == "late_probe":
                return end + PROBE_LEAD + 1
            release = action.cycle + action.data
            if end + 100 > release:
                self.problems.append(f"the hold at {action.cycle} ends within 100 cycles of its last beat")
            return release
        return end

    def last_hold(self, start):
        """Last cycle at which a stall still holds the boundary into the last sweep.

        That is the end of the drain during sweep 8. A stall that begins later
        lets the last sweep run, so the segment fetches no more decisions and
        is never aborted. A stall that holds the boundary leaves at least the
        last sweep and the flush to run after it.
        """
        drained = (self.lanes + 3) + 8 * SWEEP_LOW + 5 + (2 * self.lanes + 12)
        return start + drained + self.corner["last_hold"]

    def held_before_last_sweep(self, start):
        cutoff = self.last_hold(start)
        return any(low_start < cutoff < low_end for low_start, low_end in self.ready_lows())

    def held_sweeps(self, start, end):
        """Sweeps of the segment running from start that ready lows hold.

        The beats of tap groups 0 to 3 are formed in gradient sweeps 1 to 4.
        A low that begins before the last sweep therefore holds the sweep in
        which the update unit first waits on a formed beat, until the low
        ends. That sweep begins at most one sweep after the later of the
        low's start and the first beat, and no later than the last sweep. A
        hold armed at a beat count is left out, because its start is not known.
        """
        last_sweep = start + self.corner["occupancy"] - (2 * self.lanes + 12) - SWEEP_LOW
        first_beat = start + self.corner["first_beat"]
        held = []
        for action in self.stimulus.actions:
            if action.kind != "ready_low":
                continue
            low_start, low_end = action.cycle, action.cycle + action.data
            if low_end <= start or low_start >= min(end, last_sweep):
                continue
            latest = min(max(low_start, first_beat) + SWEEP_HIGH, last_sweep)
            if low_end > latest:
                held.append((low_start, low_end, latest))
        return held

    def start(self, time, segment):
        outcome = Outcome(segment.ordinal, "processed", self.clear, self.step)
        self.outcomes.append(outcome)
        self.set_clear(time, False)
        end, aborted, stalled, abort_time = self.occupancy_end(segment, time)
        if aborted:
            outcome.kind = "aborted"
            self.abort_at = abort_time
        self.running = (segment, time, end, outcome)
        self.spans.append([time, end])
        lows = [(low, high) for low, high in self.ready_lows() if low < end and high > time]
        if lows:
            self.record(time, "stalls", Stalls(lows, self.held_sweeps(time, end), end, outcome))
        self.record(time, "busy", 1)
        self.sweeping = (time, time + SWEEPS * 2 * SWEEP_LOW)
        self.record(time, "sweeping", self.sweeping)
        if stalled or self.jitter_active(time):
            self.record(time, "stalled", end)

    def restore_limit(self, time):
        if self.limit_restore is not None and self.limit_restore[0] <= time:
            self.set_limit(*self.limit_restore)
            self.limit_restore = None

    def finish_until(self, time):
        while self.running is not None and self.running[2] <= time:
            segment, start, end, outcome = self.running
            self.restore_limit(end)
            self.last_end = end
            self.running = None
            self.record(end, "busy", 0)
            if outcome.kind == "aborted":
                self.count(self.abort_at, "aborted")
                self.set_flag(self.abort_at, ABORT)
            else:
                self.count(end, "segments")
                if self.alarm:
                    self.record_latency(end, segment)
            waiting = getattr(self, "waiting", None)
            if waiting is not None:
                self.waiting = None
                completed = waiting.completed
                begin = end + self.corner["start_delay"]
                if begin > completed + WAIT_LIMIT:
                    self.skip(completed + WAIT_LIMIT, waiting)
                else:
                    self.start(begin, waiting)
        waiting = getattr(self, "waiting", None)
        if waiting is not None and self.running is not None and waiting.completed + WAIT_LIMIT <= time:
            self.waiting = None
            self.skip(waiting.completed + WAIT_LIMIT, waiting)
        self.restore_limit(time)

    def record_latency(self, end, segment):
        """LATE at the record of a latency, end being the cycle of the last beat."""
        latency = end - segment.completed
        probe = next((a for a in self.stimulus.actions if a.kind == "late_probe"
                      and self.held.get(a.cycle) == segment.ordinal), None)
        if probe is None:
            if self.limit is None:
                self.problems.append(f"segment {segment.ordinal} records a latency while a probe holds LIMIT")
            elif is_late(latency, self.limit):
                self.set_flag(end, LATE)
            return
        late, read_new = probe_outcome(probe_of(probe), latency, self.limit, self.trailing)
        self.probe_results[probe.cycle] = (late, read_new)
        if late:
            self.set_flag(end, LATE)
        self.flags &= ~(1 << LATE)
        self.record(end + PROBE_TAIL, "flag_clear", 1 << LATE)
        self.limit = None
        self.limit_restore = (end + PROBE_TAIL, probe_of(probe).restore)

    def skip(self, time, segment):
        self.outcomes.append(Outcome(segment.ordinal, "skipped"))
        self.count(time, "skipped")
        self.set_flag(time, SKIP)

    def complete(self, time, segment):
        if segment.field:
            self.set_clear(time, True)
        if not self.enable:
            self.outcomes.append(Outcome(segment.ordinal, "ignored"))
            return
        if self.running is None:
            self.start(time + self.corner["start_delay"], segment)
        else:
            assert getattr(self, "waiting", None) is None, "two segments waiting"
            self.waiting = segment

    def snapshot(self, time):
        """Register values expected at a read that starts at time."""
        busy = self.value(time, "busy")
        flags = self.flags_at(time)
        status = busy | (self.value(time, "clear") << CLEAR_PENDING) | flags
        cleared = self.value(time, "sweep_cleared", 0)
        seen = unsure = False
        stalls = {when: value for when, what, value in self.changes if what == "stalls"}
        for when, what, value in self.changes:
            if what == "sweeping":
                # After a clear among delayed sweeps only a held sweep is known to end
                stall = stalls.get(value[0])
                if stall is not None and stall.meet(cleared):
                    if time >= stall.end and stall.held_after(cleared):
                        seen = True
                    else:
                        unsure = True
                    continue
                low = max(cleared, value[0] + SWEEP_LOW)
                high = min(time, value[1])
                seen |= high - low >= SWEEP_HIGH + 60 or (low == value[0] + SWEEP_LOW and high >= low + 80)
                unsure |= high >= low - 60
        stalled = any(what == "stalled" and when <= time and value > cleared
                      for when, what, value in self.changes)
        if seen:
            sweep_class = 2 if stalled else 1
        else:
            sweep_class = 3 if unsure else 0
        return (self.value(time, "segments"), self.value(time, "skipped"), self.value(time, "aborted"),
                status, self.value(time, "enable"), self.value(time, "step", STEP_RESET), sweep_class)

    def read(self, time, address):
        """Value of a register read accepted at time."""
        if address == STATUS:
            return self.snapshot(time)[3]
        if address == LIMIT:
            return self.value(time, "limit", LIMIT_RESET)
        if address == CTRL:
            return self.value(time, "enable")
        if address == STEP:
            return self.value(time, "step", STEP_RESET)
        if address == SWEEP_MAX:
            return self.sweep_max(time)
        raise ValueError(f"no read model for offset {address:#x}")

    def sweep_max(self, time):
        """SWEEP_MAX at time where a held sweep of 0xFFFF cycles or more ends after the clear, else None."""
        cleared = self.value(time, "sweep_cleared", 0)
        longest = 0
        for when, what, value in self.changes:
            if what == "stalls" and value.outcome.kind == "processed" and value.end <= time:
                longest = max([longest] + [low_end - latest for _, low_end, latest in value.held if low_end > cleared])
        if longest < SWEEP_CEILING:
            return None
        if self.release not in SWEEP_SATURATING:
            self.problems.append(f"SWEEP_MAX wraps in release {self.release}, so its read at {time} "
                                 f"after a sweep of 0xFFFF cycles or more has no known value")
            return None
        return sweep_register(longest, self.release)


# ------------------------------------------------------------------------------
# Run
# ------------------------------------------------------------------------------

# A stall aborts a segment only once the update unit waits on a formed beat,
# so the packet switches from updated to old taps at tap 4 or later.
ABORT_SWITCH_LOW = 4


def store_after_abort(new, old):
    """Tap store after an aborted packet, or None while it depends on the switch tap."""
    if np.array_equal(new[ABORT_SWITCH_LOW:], old[ABORT_SWITCH_LOW:]):
        return np.asarray(new)
    return None


@dataclass
class Packet:
    segment: int
    completion: int
    kind: str
    cleared: bool
    step: int
    beats: list
    old_beats: list = None


class RunModel:
    """Capture, schedule over every timing corner, and the estimates."""

    SNAPSHOT_SPAN = 200

    def __init__(self, stimulus, lanes, timing, snapshots=(), release="1.0", queries=(), trailing=False):
        self.stimulus = stimulus
        self.lanes = lanes
        self.taps = SWEEPS * lanes
        self.timing = timing
        self.release = release
        self.trailing = trailing
        self.capture = Capture(stimulus)
        self.problems = list(self.capture.problems)
        self.notes = []
        self.schedule_all(snapshots, queries)
        self.estimate()

    def schedule_all(self, snapshots, queries):
        signatures = {}
        self.snapshots = []
        snapshot_values = {time: set() for time in snapshots}
        query_values = {query: set() for query in queries}
        probe_values = defaultdict(set)
        reference = None
        for corner in self.timing.corners():
            schedule = Schedule(self.capture, self.stimulus, corner, self.lanes, self.release, self.trailing)
            signature = tuple(sorted((o.segment, o.kind, o.cleared, o.step) for o in schedule.outcomes))
            signatures.setdefault(signature, corner)
            if reference is None:
                reference = schedule
            self.check_windows(schedule)
            for time in snapshots:
                for moment in (time, time + self.SNAPSHOT_SPAN):
                    snapshot_values[time].add(schedule.snapshot(moment))
            for query in queries:
                query_values[query].add(schedule.read(*query))
            for problem in schedule.problems:
                if problem not in self.problems:
                    self.problems.append(problem)
            for action in self.stimulus.actions:
                if action.kind == "late_probe":
                    probe_values[action.cycle].add(schedule.probe_results.get(action.cycle))
        if len(signatures) > 1:
            variants = list(signatures.items())
            self.problems.append("schedule depends on timing within the margin:\n" + "\n".join(
                f"  {corner} -> {[s for s in signature]}" for signature, corner in variants[:2]))
        self.outcomes = sorted(reference.outcomes, key=lambda outcome: outcome.segment)
        for time in snapshots:
            values = self.late_open(snapshot_values[time])
            if len(values) > 1:
                self.notes.append(f"snapshot at {time} dropped, not decided: {sorted(values)}")
            else:
                self.snapshots.append((time, values.pop()))
        self.queries = {}
        for query, values in query_values.items():
            if None in values:
                self.problems.append(f"read of {query[1]:#04x} at {query[0]} not decided in every corner")
                self.queries[query] = None
                continue
            if len(values) > 1:
                self.problems.append(f"read of {query[1]:#04x} at {query[0]} not decided: {sorted(values)}")
            self.queries[query] = min(values)
        self.probe_results = {}
        for cycle, values in probe_values.items():
            if len(values) > 1 or None in values:
                self.problems.append(f"probe at {cycle} not decided or holds no processed segment: {values}")
            self.probe_results[cycle] = min(values, key=str)

    def late_open(self, values):
        """Snapshot values that differ in LATE alone, merged with LATE marked open."""
        if len(values) < 2 or self.release == "1.0":
            return values
        mask = ~(1 << LATE)
        merged = {value[:3] + (value[3] & mask,) + value[4:] for value in values}
        if len(merged) > 1:
            return values
        value = merged.pop()
        return {value[:3] + (value[3] | 1 << LATE_OPEN,) + value[4:]}

    def check_windows(self, schedule):
        """Test mode blocks every SRAM, so no segment may run inside a window."""
        margin = 100
        for start, end in self.capture.windows:
            for begin, finish in schedule.spans:
                if start < finish + margin and end > begin - margin:
                    problem = f"test-mode window at {start} meets a segment running from {begin}"
                    if problem not in self.problems:
                        self.problems.append(problem)

    def estimate(self):
        taps = None
        by_ordinal = {segment.ordinal: segment for segment in self.capture.segments}
        self.packets = []
        for outcome in self.outcomes:
            if outcome.kind in ("skipped", "ignored"):
                continue
            segment = by_ordinal[outcome.segment]
            if not outcome.cleared and taps is None:
                self.problems.append(f"segment {segment.ordinal} depends on an unknown tap store")
                continue
            if None in segment.stored:
                self.problems.append(f"segment {segment.ordinal} reads sample words that test mode leaves undecided")
                continue
            new, _, _, _ = segment_update(taps, segment.stored, segment.window(self.taps),
                                          outcome.step, outcome.cleared, self.lanes)
            old = np.zeros(self.taps, dtype=np.int64) if outcome.cleared else np.asarray(taps)
            completion = self.capture.completions.index(segment)
            if outcome.kind == "processed":
                self.packets.append(Packet(segment.ordinal, completion, "normal", outcome.cleared,
                                           outcome.step, beats_of(new)))
                taps = new
            elif outcome.kind == "aborted":
                self.packets.append(Packet(segment.ordinal, completion, "aborted", outcome.cleared,
                                           outcome.step, beats_of(new), beats_of(old)))
                taps = store_after_abort(new, old)
            elif outcome.kind == "truncated":
                self.packets.append(Packet(segment.ordinal, completion, "truncated", outcome.cleared,
                                           outcome.step, beats_of(new)))
                taps = None
            else:
                taps = None
