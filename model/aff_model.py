#!/usr/bin/env python3
"""AFF reference model, and the writer of the quadrant testbench's cases."""

import argparse
import random
import sys
from dataclasses import dataclass, field
from pathlib import Path

# Array and quadrant geometry
QUAD_WIDTH = 640
QUAD_HEIGHT = 360
GROUP_COLUMNS = 160
GROUP_ROWS = 90
BANKS = 8
WORDS = 225
REGION_GRID = {16: (4, 4), 32: (8, 4), 48: (8, 6)}
REGIONS = 16

# Word types
PIXEL = 0
TIME_BASE = 1

# Entry rules
EMPTY_AGE = 2048
COUNT_MAX = 3

# Sample slot: cycles from one load to the next
SAMPLE_SPACING = 8

# A table write driven in cycle w is seen by an event offered and taken in cycle c when w < c + TABLE_LOOKUP.
# D reads the table in the cycle after the event is taken, so a write in that cycle comes too late for it.
TABLE_LOOKUP = 1

# Reset values of the configuration registers
ENABLE_RESET = 1
BURST_RESET = 8
PHASE_TOL_RESET = 20
LOCK_RESET = 0x0800_0408


def wrap12(value):
    return value % 4096


def signed12(value):
    value %= 4096
    return value - 4096 if value >= 2048 else value


# Event word

def pixel_word(tick, x, y, polarity, micro=0, high=0, middle=0):
    return ((PIXEL << 62) | (high << 56) | ((tick % (1 << 20)) << 36) | (micro << 32) | (middle << 22)
            | (polarity << 21) | (y << 11) | x)


def other_word(kind, tick, low=0, high=0):
    return (kind << 62) | (high << 56) | ((tick % (1 << 20)) << 36) | (low & 0xF_FFFF_FFFF)


def word_type(word):
    return word >> 62


def word_tick(word):
    return (word >> 36) & 0xFFFFF


def word_polarity(word):
    return (word >> 21) & 1


def word_x(word):
    return word & 0x7FF


def word_y(word):
    return (word >> 11) & 0x3FF


# Group mapping

def locate(quad, x, y):
    """Group (gx, gy) of a pixel, or None when it lies outside the quadrant."""
    local_x = x - QUAD_WIDTH * (quad % 2)
    local_y = y - QUAD_HEIGHT * (quad // 2)
    if not (0 <= local_x < QUAD_WIDTH and 0 <= local_y < QUAD_HEIGHT):
        return None
    return local_x // 4, local_y // 4


def place(gx, gy):
    """Bank, word and slot of a group's entry."""
    index = gy * 20 + gx // 8
    return gx % 8, index // 8, index % 8


def group_at(bank, word, slot):
    index = word * 8 + slot
    return (index % 20) * 8 + bank, index // 20


def region_of(gx, gy, regions=None):
    columns, rows = REGION_GRID[regions or REGIONS]
    return (gy * rows // GROUP_ROWS) * columns + gx * columns // GROUP_COLUMNS


def pixel_of(quad, gx, gy, dx=0, dy=0):
    return QUAD_WIDTH * (quad % 2) + 4 * gx + dx, QUAD_HEIGHT * (quad // 2) + 4 * gy + dy


# Region table entry

@dataclass
class Estimate:
    lock: int = 0
    on_low: int = 0
    on_high: int = 0
    off_low: int = 0
    off_high: int = 0
    on_edge: int = 0
    off_edge: int = 0

    def pack(self):
        return ((self.lock << 72) | (self.on_low << 60) | (self.on_high << 48) | (self.off_low << 36)
                | (self.off_high << 24) | (self.on_edge << 12) | self.off_edge)

    @classmethod
    def unpack(cls, value):
        def bits(low):
            return (value >> low) & 0xFFF
        return cls((value >> 72) & 1, bits(60), bits(48), bits(36), bits(24), bits(12), bits(0))


def window(duration, tolerance_64ths):
    """Window bounds around a duration, as the top's broadcast computes them."""
    tolerance = duration * tolerance_64ths // 64
    return max(duration - tolerance, 0), min(duration + tolerance, 4095)


def in_window(interval, duration, tolerance_64ths):
    low, high = window(duration, tolerance_64ths)
    return duration != 0 and low <= interval <= high


def phase_near(tick, edge, tolerance):
    distance = wrap12(tick - edge)
    return distance <= tolerance or 4096 - distance <= tolerance


# Quadrant

@dataclass
class Entry:
    valid: int = 0
    polarity: int = 0
    count: int = 0
    time: int = 0
    tick: int = 0  # unwrapped, so that the model knows when the scrub must have cleared the entry


@dataclass
class Sample:
    region: int
    polarity: int
    interval: int
    tick: int


@dataclass
class Outcome:
    passed: bool = True
    suppressed: bool = False
    filtered: bool = False
    misrouted: bool = False
    sample: Sample = None
    rule: int = 0


class Quadrant:
    """One quadrant's filter decisions, taken in arrival order."""

    def __init__(self, quad, regions=None, scrub_reliant=False):
        self.quad = quad
        self.regions = regions or REGIONS
        self.scrub_reliant = scrub_reliant
        self.enable = ENABLE_RESET
        self.burst = BURST_RESET
        self.phase_tol = PHASE_TOL_RESET
        self.reset()

    def reset(self):
        self.entries = {}
        self.table = [0] * (self.regions + 1)
        self.tick = None
        self.last_word_tick = None

    def write_estimate(self, quad, index, data):
        if index == self.regions or (index < self.regions and quad == self.quad):
            self.table[index] = data

    def _unwrap(self, tick20):
        if self.tick is None:
            return tick20
        step = (tick20 - self.tick) % (1 << 20)
        return self.tick + step if step < (1 << 19) else self.tick - ((1 << 20) - step)

    def _follow(self, word):
        tick = self._unwrap(word_tick(word))
        if self.tick is not None and tick < self.tick:
            raise ValueError(f"tick {tick} steps back from {self.tick}, which would let the scrub clear live entries")
        if self.scrub_reliant and self.last_word_tick is not None and tick - self.last_word_tick > 1:
            raise ValueError(f"tick steps by {tick - self.last_word_tick} where the case relies on the scrub")
        self.tick = tick
        self.last_word_tick = tick
        return tick

    def decide(self, word):
        kind = word_type(word)
        if kind not in (PIXEL, TIME_BASE):
            return Outcome()
        tick = self._follow(word)
        if kind == TIME_BASE:
            return Outcome()

        group = locate(self.quad, word_x(word), word_y(word))
        if group is None:
            return Outcome(misrouted=True)
        gx, gy = group
        region = region_of(gx, gy, self.regions)
        polarity = word_polarity(word)
        t = wrap12(tick)
        entry = self.entries.setdefault(group, Entry())
        outcome = Outcome(filtered=True)

        # Rule 1: empty entry
        age = wrap12(t - entry.time)
        full_age = tick - entry.tick
        if entry.valid and full_age < 0:
            raise ValueError(f"event at tick {tick} is older than its entry ({entry.tick})")
        if entry.valid and full_age >= 2 * EMPTY_AGE and not self.scrub_reliant:
            raise ValueError(f"entry of group {group} is {full_age} ticks old, so the case would rely on the scrub")
        if not entry.valid or full_age >= EMPTY_AGE:
            self.entries[group] = Entry(1, polarity, 0, t, tick)
            outcome.rule = 1
            return outcome

        # Rule 2: transition
        if polarity != entry.polarity:
            selected = Estimate.unpack(self.table[region])
            if not selected.lock:
                selected = Estimate.unpack(self.table[self.regions])
            if polarity:
                edge, low, high = selected.on_edge, selected.on_low, selected.on_high
            else:
                edge, low, high = selected.off_edge, selected.off_low, selected.off_high
            match = bool(selected.lock) and phase_near(t, edge, self.phase_tol) and low <= age <= high
            count = min(entry.count + 1, COUNT_MAX) if match else 0
            self.entries[group] = Entry(1, polarity, count, t, tick)
            outcome.suppressed = match and bool(self.enable)
            outcome.sample = Sample(region, polarity, age, tick % (1 << 20))
            outcome.rule = 2
        # Rule 3: same edge
        elif age <= self.burst:
            outcome.suppressed = entry.count >= 1 and bool(self.enable)
            outcome.rule = 3
        # Rule 4: repeated polarity
        else:
            outcome.rule = 4
        outcome.passed = not outcome.suppressed
        return outcome



# Top: histogram, estimator and broadcast

def histogram_bin(interval, bins=16):
    """Bin of an interval from 8 to 2,047, or None outside that range."""
    if not 8 <= interval <= 2047:
        return None
    leading = interval.bit_length() - 1
    below = (interval >> (leading - 1)) & 1
    return 2 * (leading - 3) + below if bins == 16 else leading - 3


def histogram_place(quad, region, polarity, bin_number, regions=None):
    """Bank, word and lane of a histogram bin."""
    regions = regions or REGIONS
    base = 128 * (quad % 2)
    if regions <= 32:
        return quad // 2, base + 4 * region + 2 * (1 - polarity) + bin_number // 8, bin_number % 8
    return quad // 2, base + 2 * region + (1 - polarity), bin_number


def average(current, target):
    return current + (target - current + 2) // 4


@dataclass
class EstimatorWord:
    lock: int = 0
    on_duration: int = 0
    off_duration: int = 0
    on_edge: int = 0
    off_edge: int = 0
    score: int = 0
    peak_on: int = 0
    peak_off: int = 0
    peak_valid: int = 0
    last: int = 0

    def pack(self):
        value = ((self.lock << 63) | (self.on_duration << 52) | (self.off_duration << 41) | (self.on_edge << 29)
                 | (self.off_edge << 17))
        if self.lock:
            return value | (self.last << 5)
        return value | (self.score << 9) | (self.peak_on << 5) | (self.peak_off << 1) | self.peak_valid

    @classmethod
    def unpack(cls, value):
        word = cls((value >> 63) & 1, (value >> 52) & 0x7FF, (value >> 41) & 0x7FF, (value >> 29) & 0xFFF,
                   (value >> 17) & 0xFFF)
        if word.lock:
            word.last = (value >> 5) & 0xFFF
        else:
            word.score = (value >> 9) & 0xFF
            word.peak_on = (value >> 5) & 0xF
            word.peak_off = (value >> 1) & 0xF
            word.peak_valid = value & 1
        return word

    @property
    def period(self):
        return self.on_duration + self.off_duration

    def duration(self, polarity):
        return self.on_duration if polarity else self.off_duration

    def set_duration(self, polarity, value):
        if polarity:
            self.on_duration = value
        else:
            self.off_duration = value

    def edge(self, polarity):
        return self.on_edge if polarity else self.off_edge

    def set_edge(self, polarity, value):
        if polarity:
            self.on_edge = value
        else:
            self.off_edge = value

    def estimate(self, tolerance_64ths):
        """The region table entry that the broadcast sends for this word."""
        on_low, on_high = window(self.on_duration, tolerance_64ths)
        off_low, off_high = window(self.off_duration, tolerance_64ths)
        return Estimate(self.lock, on_low, on_high, off_low, off_high, self.on_edge, self.off_edge).pack()


class Top:
    """The top's sample handling at transaction level: each call is one operation taking effect."""

    def __init__(self, regions=None, lock=LOCK_RESET, phase_tol=PHASE_TOL_RESET):
        self.regions = regions or REGIONS
        self.bins = 16 if self.regions <= 32 else 8
        self.lock_register = lock
        self.phase_tol = phase_tol
        self.words = [EstimatorWord() for _ in range(256)]
        self.global_word = EstimatorWord()
        self.histogram = [[[0] * 8 for _ in range(256)] for _ in range(2)]
        self.now = None
        self.samples = 0
        self.lock_losses = 0

    @property
    def lock_count(self):
        return self.lock_register & 0xFF

    @property
    def tolerance_64ths(self):
        return (self.lock_register >> 8) & 0xFF

    @property
    def timeout(self):
        return (self.lock_register >> 16) & 0xFFF

    def tap(self, tick):
        tick = wrap12(tick)
        if self.now is None or 1 <= wrap12(tick - self.now) <= 2047:
            self.now = tick

    def region_words(self, quad, region):
        """Histogram (bank, word) pairs that hold one region."""
        if self.regions <= 32:
            return [(quad // 2, 128 * (quad % 2) + 4 * region + offset) for offset in range(4)]
        return [(quad // 2, 128 * (quad % 2) + 2 * region + offset) for offset in range(2)]

    def histogram_update(self, quad, region, polarity, interval):
        bin_number = histogram_bin(interval, self.bins)
        bank, word, lane = histogram_place(quad, region, polarity, bin_number, self.regions)
        value = min(self.histogram[bank][word][lane] + 1, 65535)
        self.histogram[bank][word][lane] = value
        if value == 65535:
            for bank, word in self.region_words(quad, region):
                self.histogram[bank][word] = [lane_value // 2 for lane_value in self.histogram[bank][word]]

    def clear_region(self, quad, region):
        for bank, word in self.region_words(quad, region):
            self.histogram[bank][word] = [0] * 8

    def take_sample(self, quad, region, polarity, interval, tick, estimator=True):
        """A sample that the arbiter takes. Returns the two broadcasts when it reached the estimator."""
        self.samples += 1
        if not 8 <= interval <= 2047:
            return []
        self.histogram_update(quad, region, polarity, interval)
        if not estimator:
            return []
        word = self.words[64 * quad + region]
        self.update(word, polarity, interval, tick, histogram=True)
        self.update(self.global_word, polarity, interval, tick, histogram=False)
        return [(quad, region, word.estimate(self.tolerance_64ths)),
                (0, self.regions, self.global_word.estimate(self.tolerance_64ths))]

    def update(self, word, polarity, interval, tick, histogram):
        tick = wrap12(tick)
        k = self.tolerance_64ths
        duration = word.duration(polarity)
        if not word.lock:
            if histogram:
                peak = word.peak_on if polarity else word.peak_off
                accepted = word.peak_valid and abs(histogram_bin(interval, self.bins) - peak) <= 1
            else:
                accepted = True
            if not accepted:
                word.score = max(word.score - 1, 0)
                return
            word.set_edge(polarity, tick)
            if in_window(interval, duration, k):
                word.score = min(word.score + 1, 255)
                word.set_duration(polarity, average(duration, interval))
            elif word.score == 0 or duration == 0:
                word.set_duration(polarity, interval)
            else:
                word.score -= 1
            if (word.score >= self.lock_count and word.on_duration and word.off_duration
                    and word.period <= 2047):
                word.lock = 1
                word.last = tick
                word.score = word.peak_on = word.peak_off = word.peak_valid = 0
            return

        offset = signed12(tick - word.edge(polarity))
        if not (in_window(interval, duration, k) and abs(offset) <= self.phase_tol):
            return
        word.set_edge(polarity, wrap12(word.edge(polarity) + (offset + 2) // 4))
        word.last = tick
        new_duration = average(duration, interval)
        other = word.duration(1 - polarity)
        if new_duration + other <= 2047:
            word.set_duration(polarity, new_duration)

    def peak_result(self, quad, region):
        """Peak search over one region, stored when the region is unlocked. Returns the result or None."""
        word = self.words[64 * quad + region]
        peaks = []
        for polarity in (1, 0):
            counts = [self.histogram[bank][address][lane]
                      for bank, address, lane in (histogram_place(quad, region, polarity, b, self.regions)
                                                  for b in range(self.bins))]
            largest = max(counts)
            peaks.append((counts.index(largest), largest))
        threshold = max(self.lock_count, 1)
        if not all(largest >= threshold for _, largest in peaks):
            return None
        if not word.lock:
            word.peak_on, word.peak_off, word.peak_valid = peaks[0][0], peaks[1][0], 1
        return peaks[0][0], peaks[1][0]

    def visit(self, word, quad=None, region=None):
        """One sweep visit. Returns True when the word lost lock."""
        if not word.lock or self.now is None:
            return False
        if self.timeout <= wrap12(self.now - word.last) <= 2047:
            for name, value in vars(EstimatorWord()).items():
                setattr(word, name, value)
            self.lock_losses += 1
            if quad is not None:
                self.clear_region(quad, region)
            return True
        for polarity in (1, 0):
            if word.period // 2 <= wrap12(self.now - word.edge(polarity)) <= 2047:
                word.set_edge(polarity, wrap12(word.edge(polarity) + word.period))
        return False

    def sweep(self):
        """A full sweep: every region word in order, then the global estimate. Returns the broadcasts."""
        sent = []
        for quad in range(4):
            for region in range(self.regions):
                word = self.words[64 * quad + region]
                self.visit(word, quad, region)
                sent.append((quad, region, word.estimate(self.tolerance_64ths)))
        self.visit(self.global_word)
        sent.append((0, self.regions, self.global_word.estimate(self.tolerance_64ths)))
        return sent


# Bench records
#
# A stimulus line is 128 bits: opcode 127:124, argument 123:96, flags 95:88 and a payload in 81:0 (an event word
# in 63:0 with an exact latency in 71:64, or an estimate write with quad 80:79, index 78:73 and data 72:0). An
# expectation line is 48 bits and belongs to the stimulus line of the same number.

OP_END = 0
OP_EVENT = 1
OP_ESTIMATE = 2
OP_IDLE = 3
OP_DRAIN = 4
OP_CONFIG = 5
OP_READY = 6
OP_RESET = 7
OP_SCAN = 8
OP_MEASURE = 9
OP_TICKS = 10
OP_TEMPLATE = 11
OP_EXACT_MARK = 15  # model only, never written

FLAG_TIMED = 1 << 88
FLAG_ATTACHED = 1 << 89
FLAG_LATENCY = 1 << 90

EXPECT_PASS = 1 << 0
EXPECT_SUPPRESS = 1 << 1
EXPECT_FILTERED = 1 << 2
EXPECT_MISROUTE = 1 << 3
EXPECT_CANDIDATE = 1 << 4
EXPECT_LOADED = 1 << 5
EXPECT_EXACT = 1 << 6
EXPECT_LATENCY = 1 << 46

ALWAYS = 256
BENCH_RECORDS = 16384
FAR = 1 << 20  # model cycles added where the bench waits for an unknown time


@dataclass
class Record:
    op: int
    argument: int = 0
    payload: int = 0
    flags: int = 0
    expect: int = 0
    cycle: int = 0
    rule: int = 0
    latency: int = 0

    def stimulus(self):
        return (self.op << 124) | (self.argument << 96) | self.flags | (self.latency << 64) | self.payload


@dataclass
class Case:
    """A bench run: the records that the bench plays, and the quadrant's setup."""

    name: str
    quad: int
    seed: int = 1
    scrub_reliant: bool = False
    records: list = field(default_factory=list)

    def __post_init__(self):
        self.random = random.Random(self.seed)

    def add(self, record):
        self.records.append(record)
        return record

    def event(self, word, gap=0, estimate=None, timed=False, latency=False):
        """latency: True for the unstalled six cycles, or the exact number of cycles to the evt_out edge"""
        if estimate is not None:
            quad, index, data = estimate
            self.add(Record(OP_ESTIMATE, payload=(1 << 81) | (quad << 79) | (index << 73) | data,
                            flags=FLAG_ATTACHED))
        record = Record(OP_EVENT, gap, word, FLAG_TIMED if timed else 0)
        record.expect = EXPECT_LATENCY if latency is True else 0
        if latency is not True and latency:
            record.flags |= FLAG_LATENCY
            record.latency = latency
        return self.add(record)

    def pixel(self, gx, gy, polarity, tick, gap=0, dx=None, dy=None, **options):
        dx = self.random.randrange(4) if dx is None else dx
        dy = self.random.randrange(4) if dy is None else dy
        x, y = pixel_of(self.quad, gx, gy, dx, dy)
        word = pixel_word(tick, x, y, polarity, self.random.randrange(10), self.random.randrange(64),
                          self.random.randrange(1024))
        return self.event(word, gap, **options)

    def time_base(self, tick, gap=0, **options):
        word = other_word(TIME_BASE, tick, self.random.getrandbits(36), self.random.randrange(64))
        return self.event(word, gap, **options)

    def ticks(self, first, count, gap=0, templates=()):
        """count time-base words for ticks first, first + 1, ..., each after gap idle cycles and followed by
        one pixel event at the same tick for each template (gx, gy, polarity)."""
        word = other_word(TIME_BASE, first, self.random.getrandbits(36), self.random.randrange(64))
        record = self.add(Record(OP_TICKS, count | (gap << 16) | (len(templates) << 24), word))
        for gx, gy, polarity in templates:
            x, y = pixel_of(self.quad, gx, gy, self.random.randrange(4), self.random.randrange(4))
            self.add(Record(OP_TEMPLATE, payload=pixel_word(0, x, y, polarity, self.random.randrange(10))))
        return record

    def estimate(self, index, data, quad=None):
        quad = self.quad if quad is None else quad
        return self.add(Record(OP_ESTIMATE, payload=(1 << 81) | (quad << 79) | (index << 73) | data))

    def idle(self, cycles):
        return self.add(Record(OP_IDLE, cycles))

    def drain(self, extra=4):
        return self.add(Record(OP_DRAIN, extra))

    def config(self, enable=ENABLE_RESET, burst=BURST_RESET, phase_tol=PHASE_TOL_RESET):
        return self.add(Record(OP_CONFIG, payload=enable | (burst << 8) | (phase_tol << 16)))

    def ready(self, output=ALWAYS, sample=ALWAYS, output_low=0):
        """Ready probabilities in 256ths, after output_low cycles with evt_out_ready low."""
        return self.add(Record(OP_READY, output_low, output | (sample << 16)))

    def reset(self, cycles, quad=None):
        self.quad = self.quad if quad is None else quad
        return self.add(Record(OP_RESET, cycles, self.quad))

    def scan(self, cycles):
        return self.add(Record(OP_SCAN, cycles))

    def measure(self, kind, cycles):
        return self.add(Record(OP_MEASURE, cycles, kind))

    def exact_samples(self, flag):
        """Samples of the following events are checked one for one: only without stalls and with smp_ready high."""
        return self.add(Record(OP_EXACT_MARK, int(flag)))


def expand(case):
    """The records with each tick run unrolled into its events, and the cycle of each as the bench plays it
    when nothing stalls."""
    played = []
    for position, record in enumerate(case.records):
        if record.op == OP_TICKS:
            count, gap, size = record.argument & 0xFFFF, (record.argument >> 16) & 0xFF, record.argument >> 24
            first = word_tick(record.payload)
            templates = case.records[position + 1:position + 1 + size]
            for step in range(count):
                tick = ((first + step) % (1 << 20)) << 36
                played.append((record, Record(OP_EVENT, gap, (record.payload & ~(0xFFFFF << 36)) | tick)))
                for template in templates:
                    played.append((record, Record(OP_EVENT, 0, (template.payload & ~(0xFFFFF << 36)) | tick)))
        elif record.op != OP_TEMPLATE:
            played.append((record, record))

    cycle = 0
    for position, (_, record) in enumerate(played):
        record.cycle = cycle
        if record.op == OP_EVENT:
            record.cycle = cycle + record.argument
            cycle = record.cycle + 1
        elif record.op == OP_ESTIMATE and record.flags & FLAG_ATTACHED:
            following = played[position + 1][1]
            if following.op != OP_EVENT:
                raise ValueError(f"{case.name}: an attached table write must come right before an event")
            record.cycle = cycle + following.argument
        elif record.op in (OP_ESTIMATE, OP_CONFIG):
            cycle += 1
        elif record.op in (OP_IDLE, OP_SCAN):
            cycle += record.argument
        elif record.op in (OP_DRAIN, OP_RESET):
            cycle += FAR
    return played


def estimate_fields(payload):
    return (payload >> 79) & 3, (payload >> 73) & 0x3F, payload & ((1 << 73) - 1)


def play(case):
    """Run a case through the model and fill in each record's expectation."""
    played = expand(case)
    quad = Quadrant(case.records[0].payload, scrub_reliant=case.scrub_reliant)

    # Writes take effect in cycle order against the events' lookups
    steps = []
    for order, (_, record) in enumerate(played):
        if record.op == OP_EVENT:
            steps.append((record.cycle + TABLE_LOOKUP - 1, 1, order))
        elif record.op == OP_ESTIMATE:
            steps.append((record.cycle, 0, order))
        else:
            steps.append((record.cycle, -1, order))
    steps.sort()

    exact = False
    sample_ready = True
    slot_full = False
    last_load = -FAR
    clearing = False
    for _, _, order in steps:
        source, record = played[order]
        if record.op == OP_ESTIMATE:
            if clearing:
                raise ValueError(f"{case.name}: table write before the memory clear is known to be over")
            quad.write_estimate(*estimate_fields(record.payload))
        elif record.op == OP_RESET:
            quad.quad = record.payload
            quad.reset()
            slot_full = False
            last_load = -FAR
            clearing = True
        elif record.op == OP_DRAIN:
            clearing = False
        elif record.op == OP_CONFIG:
            before = played[order - 1][1].op
            if before not in (OP_DRAIN, OP_RESET, OP_CONFIG, OP_READY, OP_EXACT_MARK):
                raise ValueError(f"{case.name}: configuration change without a drain before it")
            quad.enable = record.payload & 1
            quad.burst = (record.payload >> 8) & 0xFF
            quad.phase_tol = (record.payload >> 16) & 0xFFF
        elif record.op == OP_READY:
            sample_ready = (record.payload >> 16) == ALWAYS
            if sample_ready:
                slot_full = False
        elif record.op == OP_EXACT_MARK:
            exact = bool(record.argument)
        elif record.op == OP_EVENT:
            clearing = False
            outcome = quad.decide(record.payload)
            record.rule = outcome.rule
            expect = record.expect & EXPECT_LATENCY
            expect |= EXPECT_PASS if outcome.passed else 0
            expect |= EXPECT_SUPPRESS if outcome.suppressed else 0
            expect |= EXPECT_FILTERED if outcome.filtered else 0
            expect |= EXPECT_MISROUTE if outcome.misrouted else 0
            if outcome.sample is not None:
                sample = outcome.sample
                expect |= EXPECT_CANDIDATE | (sample.region << 7) | (sample.polarity << 13)
                expect |= (sample.interval << 14) | (sample.tick << 26)
                if not slot_full and record.cycle - last_load >= SAMPLE_SPACING:
                    expect |= EXPECT_LOADED
                    last_load = record.cycle
                    slot_full = not sample_ready
            if exact:
                expect |= EXPECT_EXACT
            if source is not record:
                fixed = EXPECT_PASS | (EXPECT_FILTERED if word_type(record.payload) == PIXEL else 0)
                if expect & ~EXPECT_EXACT != fixed:
                    raise ValueError(f"{case.name}: a word of a tick run needs an expectation of its own")
            record.expect = expect
    return quad, played


def bench_lines(case):
    return [record for record in case.records if record.op != OP_EXACT_MARK] + [Record(OP_END)]


def write_case(case, folder, command):
    play(case)
    header = f"// Generated by model/aff_model.py ({command}), case {case.name}; do not edit\n"
    lines = bench_lines(case)
    if len(lines) > BENCH_RECORDS:
        raise ValueError(f"{case.name}: {len(lines)} lines, the bench holds {BENCH_RECORDS}")
    for record in lines:
        if record.op == OP_TICKS:
            record.expect = EXPECT_PASS
        elif record.op == OP_TEMPLATE:
            record.expect = EXPECT_PASS | EXPECT_FILTERED
    stimulus = header + "".join(f"{record.stimulus():032x}\n" for record in lines)
    expected = header + "".join(f"{record.expect:012x}\n" for record in lines)
    (folder / f"{case.name}.stim.hex").write_text(stimulus)
    (folder / f"{case.name}.expect.hex").write_text(expected)
    return len(lines)


# Lights and the table entries that a locked estimate of them gives

@dataclass
class Light:
    region: int
    period: int
    duty: float
    phase: int
    groups: list = field(default_factory=list)

    @property
    def on_duration(self):
        """Dark time before an ON edge, the interval an ON sample reports."""
        return self.period - self.off_duration

    @property
    def off_duration(self):
        return round(self.period * self.duty)

    def duration_after(self, polarity):
        """Time from an edge of this polarity to the next edge."""
        return self.off_duration if polarity else self.on_duration

    def edges(self, polarity, start, stop):
        first = self.phase if polarity else self.phase + self.off_duration
        edge = first + ((start - first) // self.period) * self.period
        while edge < stop:
            if edge >= start:
                yield edge
            edge += self.period

    def nearest(self, polarity, now):
        """The edge that the top's sweep leaves in the table at tick now."""
        first = self.phase if polarity else self.phase + self.off_duration
        return first + ((now - self.period // 2 - first) // self.period + 1) * self.period

    def word(self, now):
        return EstimatorWord(1, self.on_duration, self.off_duration, wrap12(self.nearest(1, now)),
                             wrap12(self.nearest(0, now)))

    def estimate(self, now):
        return self.word(now).estimate(4)


def static_estimate(on_low, on_high, off_low, off_high, on_edge=0, off_edge=0, lock=1):
    return Estimate(lock, on_low, on_high, off_low, off_high, wrap12(on_edge), wrap12(off_edge)).pack()


def region_groups(region, regions=None):
    return [(gx, gy) for gy in range(GROUP_ROWS) for gx in range(GROUP_COLUMNS)
            if region_of(gx, gy, regions) == region]


def table_updates(lights, start, stop, global_light=None, regions=None):
    """(tick, index, data) for every change of the table entries that the lights need."""
    regions = regions or REGIONS
    updates = []
    for light in lights + ([global_light] if global_light else []):
        index = regions if light is global_light else light.region
        for polarity in (1, 0):
            for edge in light.edges(polarity, start - light.period, stop):
                tick = edge + light.period // 2
                if start < tick < stop:
                    updates.append((tick, index, light.estimate(tick)))
    return sorted(updates)


class Spreader:
    """Emits pixel events so that no two consecutive events use one bank, and so that nothing stalls."""

    def __init__(self, case):
        self.case = case
        self.last_bank = None
        self.pending_estimates = []

    def _take_estimate(self):
        return self.pending_estimates.pop(0) if self.pending_estimates else None

    def word(self, word, bank=None, **options):
        if "estimate" not in options:
            options["estimate"] = self._take_estimate()
        self.case.event(word, **options)
        self.last_bank = bank

    def time_base(self, tick, **options):
        self.word(other_word(TIME_BASE, tick, self.case.random.getrandbits(36)), None, **options)

    def pixels(self, items, tick, **options):
        """items: (gx, gy, polarity) all at one tick."""
        items = list(items)
        while items:
            for position, (gx, gy, polarity) in enumerate(items):
                if gx % 8 != self.last_bank:
                    break
            else:
                self.time_base(tick, **options)
                continue
            gx, gy, polarity = items.pop(position)
            dx, dy = self.case.random.randrange(4), self.case.random.randrange(4)
            x, y = pixel_of(self.case.quad, gx, gy, dx, dy)
            word = pixel_word(tick, x, y, polarity, self.case.random.randrange(10),
                              self.case.random.randrange(64), self.case.random.randrange(1024))
            self.word(word, gx % 8, **options)


class GroupAges:
    """Last tick at which each group was hit, so that noise never leans on the scrub."""

    def __init__(self):
        self.last = {}

    def usable(self, group, tick):
        return group not in self.last or tick - self.last[group] < 3000

    def hit(self, group, tick):
        self.last[group] = tick


def random_group(rng, ages, tick, bank=None, avoid=()):
    while True:
        gx = rng.randrange(GROUP_COLUMNS)
        if bank is not None:
            gx = gx - gx % 8 + bank
        group = (gx, rng.randrange(GROUP_ROWS))
        if group not in avoid and ages.usable(group, tick):
            return group


# Cases

def workload_case():
    case = Case("workload", 0, seed=101)
    rng = case.random
    case.reset(8, quad=0)
    case.drain()
    start = 20_000
    lights = [
        Light(2, 200, 0.5, start + 37),
        Light(9, 130, 0.3, start + 11),
        Light(12, 400, 0.25, start + 150),
        Light(15, 100, 0.5, start + 60),
    ]
    global_light = Light(0, 300, 0.5, start + 5)
    for light in lights:
        light.groups = rng.sample(region_groups(light.region), 20)
    light_groups = {group for light in lights for group in light.groups}

    # Table before traffic
    for light in lights:
        case.estimate(light.region, light.estimate(start))
    case.estimate(REGIONS, global_light.estimate(start))
    case.drain()
    case.ready()
    case.exact_samples(True)

    # Light edges and noise, at least eight words a tick
    stop = start + 1320
    updates = table_updates(lights, start, stop, global_light)
    table = {light.region: light for light in lights}
    ages = GroupAges()
    spreader = Spreader(case)
    refresh = 0
    events = 0
    measuring = False
    for tick in range(start, stop):
        while updates and updates[0][0] <= tick:
            _, index, data = updates.pop(0)
            spreader.pending_estimates.append((case.quad, index, data))
        items = []
        for light in lights:
            for polarity in (1, 0):
                for edge in light.edges(polarity, tick - 2, tick + 1):
                    for group in light.groups:
                        if tick == edge or rng.random() < 0.4:
                            items.append((*group, polarity))
                            ages.hit(group, tick)
        while len(items) < 8:
            group = random_group(rng, ages, tick, avoid=light_groups)
            ages.hit(group, tick)
            items.append((*group, rng.randrange(2)))
        if not spreader.pending_estimates and events % 4 == 0:
            index = refresh % (REGIONS + 1)
            refresh += 1
            if index in table:
                spreader.pending_estimates.append((case.quad, index, table[index].estimate(tick)))
            elif index == REGIONS:
                spreader.pending_estimates.append((case.quad, index, global_light.estimate(tick)))
        spreader.pixels(items, tick, latency=True)
        events += len(items)
        if events >= 300 and not measuring:
            case.measure(1, 10_000)
            measuring = True
    case.drain()
    return case


def single_bank_case():
    case = Case("single_bank", 1, seed=202)
    rng = case.random
    case.reset(8, quad=1)
    case.drain()

    # A tick lasts 10,000 cycles here, as it does at 1 GHz. With every event on one bank the scrub can only take
    # bank cycles from the events, and a faster tick would make its share look far larger than it is.
    start = 40_000
    case.estimate(4, static_estimate(0, 1, 0, 1, start + 1, start + 1))
    case.estimate(REGIONS, static_estimate(0, 1, 0, 1, start + 1, start + 1))
    case.drain()
    groups = [(gx, gy) for gx in range(0, GROUP_COLUMNS, 8) for gy in range(GROUP_ROWS)]
    busy = rng.sample(groups, 48)
    for number in range(5_500):
        tick = start if number < 100 else start + 1
        if number == 100:
            case.measure(2, 10_000)
        group = rng.choice(busy) if rng.random() < 0.7 else rng.choice(groups)
        case.pixel(*group, rng.randrange(2), tick)
    case.drain()
    return case


def flicker_case():
    case = Case("flicker", 2, seed=303)
    rng = case.random
    case.reset(8, quad=2)
    case.drain()
    start = 0
    stop = 8_200
    lights = [
        Light(0, 1000, 0.5, 250),
        Light(5, 833, 0.5, 100),
        Light(10, 200, 0.25, 30),
        Light(11, 100, 0.1, 7),
        Light(13, 400, 0.75, 190),
        Light(15, 2000, 0.5, 900),
    ]
    global_light = Light(14, 600, 0.4, 333)
    for light in lights + [global_light]:
        light.groups = rng.sample(region_groups(light.region), 6 if light.period >= 400 else 3)

    # Static entry with its ON edge just below the 12-bit wrap
    static_region = 6
    static_groups = rng.sample(region_groups(static_region), 8)
    for light in lights:
        case.estimate(light.region, light.estimate(start))
    case.estimate(REGIONS, global_light.estimate(start))
    case.estimate(static_region, static_estimate(100, 200, 100, 200, on_edge=4090, off_edge=2000))
    case.drain()

    timeline = []
    for tick, index, data in table_updates(lights, start, stop, global_light):
        timeline.append((tick, 0, "estimate", (index, data)))

    # Light edges, with bursts inside the burst window
    for light in lights + [global_light]:
        for polarity in (1, 0):
            for number, edge in enumerate(light.edges(polarity, start, stop)):
                for which, group in enumerate(light.groups):
                    offset = which % 3 if light.on_duration >= 64 and light.off_duration >= 64 else 0
                    timeline.append((edge + offset, 1, "pixel", (*group, polarity, None, None)))
                    if (number + which) % (3 if light.period >= 400 else 8) == 0:
                        for dx in range(4):
                            for dy in range(4):
                                if (dx, dy) != (0, 0):
                                    repeat = edge + offset + rng.randrange(BURST_RESET + 1)
                                    timeline.append((repeat, 1, "pixel", (*group, polarity, dx, dy)))
                    elif rng.random() < 0.5 and light.duration_after(polarity) > 48:
                        late = edge + offset + BURST_RESET + 1 + rng.randrange(30)
                        timeline.append((late, 1, "pixel", (*group, polarity, None, None)))

    # Pedestrians out of phase with the 100 Hz lamp (design review R3)
    walkers = [group for group in region_groups(0) if group not in lights[0].groups]
    walker = iter(rng.sample(walkers, 40))
    for base in (3000, 5000, 7000):
        group = next(walker)
        timeline += [(base, 1, "pixel", (*group, 1, None, None)), (base + 505, 1, "pixel", (*group, 0, None, None)),
                     (base + 1010, 1, "pixel", (*group, 1, None, None))]

    # Phase tolerance and window bounds around the lamp's ON edges
    for edge, delta, interval in ((2250, -21, 500), (2250, -20, 500), (3250, 20, 500), (3250, 21, 500),
                                  (4250, 0, 469), (4250, 0, 468), (5250, 0, 531), (5250, 0, 532),
                                  (6250, 0, 500)):
        group = next(walker)
        timeline += [(edge + delta - interval, 1, "pixel", (*group, 0, None, None)),
                     (edge + delta, 1, "pixel", (*group, 1, None, None))]

    # Phase check across the 12-bit wrap (ON edge at 4,090)
    for on_tick, interval in ((4101, 150), (4101, 99), (8188, 120), (8188, 201)):
        group = static_groups.pop()
        timeline += [(on_tick - interval, 1, "pixel", (*group, 0, None, None)),
                     (on_tick, 1, "pixel", (*group, 1, None, None))]

    # Time-base words every 16 ticks
    for tick in range(start, stop, 16):
        timeline.append((tick, 2, "time", None))

    timeline.sort(key=lambda item: (item[0], item[1]))
    for tick, _, kind, payload in timeline:
        if kind == "estimate":
            case.estimate(*payload)
        elif kind == "time":
            case.time_base(tick)
        else:
            gx, gy, polarity, dx, dy = payload
            case.pixel(gx, gy, polarity, tick, dx=dx, dy=dy)
    case.drain()
    return case


def ageing_case():
    case = Case("ageing", 3, seed=404, scrub_reliant=True)
    rng = case.random
    lamp_region = 9

    # Entries written at start hold 12-bit time 1,096, so their ages from 3,072 to 4,095 fall after the 12-bit
    # wrap of the current tick. Entries written at late hold time 500 and reach 3,072 before it.
    start = (1 << 20) - 3000
    late = start + 3500
    ages = [1, 500, 2047, 2048, 2049, 2100, 3071, 3072, 3073, 4095, 4096, 4097, 4596, 5000, 6143, 6144]

    # One probe per age, banks in turn, and a partner in another slot of the same word
    probes = {}
    others = region_groups(1) + region_groups(3)
    for number, age in enumerate(ages):
        pool = region_groups(lamp_region) if age == 4596 else others
        while True:
            group = rng.choice(pool)
            bank, word, slot = place(*group)
            partner = group_at(bank, word, slot ^ 1)
            if group[0] % 8 == number % 8 and group not in probes.values() and partner not in probes.values():
                probes[age] = group
                break
    partners = [group_at(*place(*group)[:2], place(*group)[2] ^ 1) for group in probes.values()]
    taken = {place(*group)[:2] for group in probes.values()}

    # Every slot of one word per bank for each start time, probed just past 4,096 ticks
    sweeps = []
    for _ in (start, late):
        words = []
        for bank in range(BANKS):
            word = rng.choice([word for word in range(WORDS) if (bank, word) not in taken])
            taken.add((bank, word))
            words += [group_at(bank, word, slot) for slot in range(8)]
        sweeps.append(words)

    schedule = {start: [(group, 1, 2) for group in list(probes.values()) + sweeps[0]],
                late: [(group, 1, 2) for group in sweeps[1]]}
    for age, group in probes.items():
        schedule.setdefault(start + age, []).append((group, 0, 8))
    for base, sweep in zip((start, late), sweeps):
        for number, group in enumerate(sweep):
            schedule.setdefault(base + 4100 + number, []).append((group, 0, 8))

    # The same traffic twice: once with idle cycles after each tick, once with the input busy every cycle
    for gap in (3, 0):
        case.reset(8, quad=3)
        case.drain()
        case.estimate(lamp_region, static_estimate(469, 531, 469, 531, start + 4596 - 500, start + 4596))
        case.drain()
        case.exact_samples(True)
        tick = start
        for event_tick in sorted(schedule):
            while tick < event_tick:
                count = min(4000, event_tick - tick)
                if gap:
                    case.ticks(tick, count, gap)
                else:
                    case.ticks(tick, count, templates=[(*partner, 1) for partner in partners[:7]])
                tick += count
            for group, polarity, spacing in schedule[event_tick]:
                case.pixel(*group, polarity, event_tick, gap=spacing)
            tick = event_tick + 1
        case.drain()
        case.exact_samples(False)
    return case


def hazards_case():
    case = Case("hazards", 0, seed=505)
    rng = case.random
    case.reset(8, quad=0)
    case.drain()
    case.config(phase_tol=2048)
    case.estimate(REGIONS, static_estimate(47, 53, 47, 53))
    case.drain()
    tick = 1000
    used = set()

    def fresh(bank=None, region=None, exclude_word=None):
        while True:
            gx = rng.randrange(GROUP_COLUMNS)
            if bank is not None:
                gx = gx - gx % 8 + bank
            group = (gx, rng.randrange(GROUP_ROWS))
            if group in used or (region is not None and region_of(*group) != region):
                continue
            if exclude_word is not None and place(*group)[:2] == exclude_word:
                continue
            used.add(group)
            return group

    def free_words(banks, count):
        """Words whose slots no earlier step has touched in any of the banks."""
        while True:
            words = rng.sample(range(WORDS), count)
            groups = [group_at(bank, word, slot) for bank in banks for word in words for slot in range(8)]
            if not used.intersection(groups):
                return words

    def filler(kind, bank, word, count, at):
        for _ in range(count):
            if kind == "other_bank":
                group = fresh(bank=rng.choice([b for b in range(BANKS) if b != bank]))
            else:
                group = fresh(bank=bank, exclude_word=(bank, word))
            case.pixel(*group, rng.randrange(2), at)

    def probe(groups, at):
        """Two spaced probes of each group show the entry that the hazard left."""
        case.drain()
        case.exact_samples(True)
        for polarity, offset in ((1, 0), (0, 60)):
            for group in groups:
                case.pixel(*group, polarity, at + offset, gap=8)
        case.drain()
        case.exact_samples(False)

    # Same group, and two slots of one word, at spacings 1 to 6 with each kind of filler
    for spacing in range(1, 7):
        for kind in ("idle", "other_bank", "same_bank"):
            for shared_word in (False, True):
                first = fresh()
                bank, word, slot = place(*first)
                groups = [first, group_at(bank, word, slot ^ 1)] if shared_word else [first]
                used.update(groups)
                steps = [(0, 1), (50, 0), (100, 1), (102, 1), (150, 0), (153, 0), (200, 1)]
                for offset, polarity in steps:
                    for group in groups:
                        gap = spacing - 1 if kind == "idle" else 0
                        case.pixel(*group, polarity, tick + offset, gap=gap)
                        if kind != "idle":
                            filler(kind, bank, word, spacing - 1, tick + offset)
                probe(groups, tick + 260)
                tick += 400

    # Design review R1, pixels (0, 0) and (32, 0) in consecutive cycles
    for polarity in (1, 0):
        case.event(pixel_word(tick, 0, 0, polarity))
        case.event(pixel_word(tick, 32, 0, polarity))
        tick += 50
    used.update([(0, 0), (8, 0)])
    probe([(0, 0), (8, 0)], tick + 60)
    tick += 200

    # Design review R1, one group twice, two cycles apart with a bubble in X
    group = fresh(bank=4)
    for offset, polarity in ((0, 0), (50, 1), (100, 0)):
        case.pixel(*group, polarity, tick + offset, gap=1)
    probe([group], tick + 160)
    tick += 300

    # Design review C1, one word twice with an event of another bank between
    for same_group in (True, False):
        first = fresh(bank=6)
        bank, word, slot = place(*first)
        second = first if same_group else group_at(bank, word, slot ^ 1)
        used.add(second)
        for offset, polarity in ((0, 1), (50, 0), (100, 1)):
            case.pixel(*first, polarity, tick + offset)
            case.pixel(*fresh(bank=2), 1, tick + offset)
            case.pixel(*second, polarity, tick + offset)
            case.pixel(*fresh(bank=3), 1, tick + offset)
        probe(sorted({first, second}), tick + 160)
        tick += 300

    # Full write buffer on bank 3
    row = [fresh(bank=3) for _ in range(4)]
    for offset, polarity in ((0, 1), (50, 0), (100, 1), (101, 1)):
        for group in row:
            case.pixel(*group, polarity, tick + offset)
    probe(row, tick + 160)
    tick += 300

    # Random traffic over two banks, two words and two slots at a time, with wider windows
    case.estimate(REGIONS, static_estimate(20, 60, 20, 60))
    case.drain()
    for banks, slots in (((2, 5), (3, 4)), ((0, 1), (0, 7)), ((3, 4), (1, 6)), ((6, 7), (2, 5)), ((5, 0), (5, 6))):
        words = free_words(banks, 2)
        small = [group_at(bank, word, slot) for bank in banks for word in words for slot in slots]
        used.update(small)
        for _ in range(400):
            if rng.random() < 0.85:
                case.pixel(*rng.choice(small), rng.randrange(2), tick, gap=rng.choice([0, 0, 0, 1, 2]))
            else:
                case.pixel(*fresh(bank=rng.choice([b for b in range(BANKS) if b not in banks])), 1, tick)
            tick += rng.choice([0, 1, 2, 3, 5, 8])
        probe(small, tick + 70)
        tick += 200

    # One bank kept busy, so that both write buffer entries can hold the same word
    for bank in range(BANKS):
        crowded = [group_at(bank, word, slot) for word in free_words([bank], 2) for slot in range(4)]
        used.update(crowded)
        patterns = [[0, 1], [0, 1, 2, 3], [0, 4, 1, 5], [0, 1, 2, 3, 0, 1], [4, 5, 0, 1], [0, 0, 1, 1], [0, 4, 4, 0]]
        for pattern in patterns if bank in (0, 3) else rng.sample(patterns, 3):
            for polarity in (1, 0):
                for which in pattern:
                    case.pixel(*crowded[which], polarity, tick)
                tick += 50
            probe(crowded, tick + 20)
            tick += 150
        for _ in range(60):
            case.pixel(*rng.choice(crowded), rng.randrange(2), tick)
            tick += rng.choice([0, 0, 1, 2, 4, 9])
        probe(crowded, tick + 70)
        tick += 200
    case.estimate(REGIONS, static_estimate(47, 53, 47, 53))
    case.drain()

    # Events sweep slowly through the words of every bank while the tick runs fast, so that scrub visits meet
    # event words on their way to the bank
    case.reset(8)
    case.drain()
    case.config(phase_tol=2048)
    case.estimate(REGIONS, static_estimate(20, 60, 20, 60))
    case.drain()
    tick += 100
    first = tick
    swept = {}
    for _ in range(300):
        word = (tick - first) // 4
        row = [group_at(bank, (word + rng.randrange(2)) % WORDS, rng.randrange(2)) for bank in range(BANKS)]
        for group in rng.sample(row, BANKS):
            swept[group] = 1 - swept.get(group, rng.randrange(2))
            case.pixel(*group, swept[group], tick)
        tick += 1
    case.drain()
    case.config(phase_tol=2048)
    case.estimate(REGIONS, static_estimate(47, 53, 47, 53))
    case.drain()

    # Region table writes against events of the same region
    region = 13
    case.exact_samples(True)
    locked = static_estimate(47, 53, 47, 53)
    unlocked = 0
    variants = [
        (unlocked, locked, "between", None),
        (unlocked, locked, "with_first", None),
        (unlocked, locked, "with_second", None),
        (unlocked, locked, "before", None),
        (locked, unlocked, "between", None),
        (locked, unlocked, "with_first", None),
        (unlocked, locked, "between", (case.quad + 1) % 4),
        (unlocked, locked, "between", "global"),
    ]
    for before, after, position, target in variants:
        first, second = fresh(bank=1, region=region), fresh(bank=2, region=region)
        case.estimate(REGIONS, 0)
        case.estimate(region, before)
        case.pixel(*first, 0, tick)
        case.pixel(*second, 0, tick)
        case.drain()
        if target == "global":
            write = (case.quad ^ 2, REGIONS, after)
        else:
            write = (case.quad if target is None else target, region, after)
        if position == "before":
            case.estimate(write[1], write[2], quad=write[0])
        case.pixel(*first, 1, tick + 50, timed=True, estimate=write if position == "with_first" else None)
        if position == "between":
            case.estimate(write[1], write[2], quad=write[0])
        case.pixel(*second, 1, tick + 50, timed=True, estimate=write if position == "with_second" else None)
        case.drain()
        tick += 100
    case.estimate(region, 0)
    case.estimate(REGIONS, static_estimate(47, 53, 47, 53))
    case.drain()

    # Sample loads 7, 8 and 9 cycles apart
    row = [fresh(bank=bank) for bank in range(BANKS)] + [fresh(bank=bank) for bank in range(BANKS)]
    for group in row:
        case.pixel(*group, 0, tick)
    case.drain()
    for group, gap in zip(row, [0, 6, 7, 8, 6, 6, 7, 15, 5, 7, 9, 6, 7, 7, 8, 8]):
        case.pixel(*group, 1, tick + 50, gap=gap)
    case.drain()
    tick += 100

    # Sample slot held while smp_ready is low
    case.ready(sample=0)
    for group in row[:6]:
        case.pixel(*group, 0, tick, gap=10)
    case.drain()
    case.ready()
    case.drain()
    case.exact_samples(False)

    def one_per_word(bank, count):
        groups = []
        while len(groups) < count:
            group = fresh(bank=bank)
            if group not in swept and all(place(*group)[1] != place(*other)[1] for other in groups):
                groups.append(group)
        return groups

    def period_start():
        """Moves tick to the start of a four-tick scrub period, after a word from the period before."""
        nonlocal tick
        tick += 12 - tick % 8
        case.time_base(tick - 1, gap=8)

    # A burst of events to one bank just as its free scrub visit starts. The burst follows the word that starts
    # the period after 0 to 8 other words, which moves it across the visit's read and write. Each event has a
    # word of its own, so a lost write-back cannot be repaired by forwarding, and the probe 50 ticks later is
    # suppressed only if the entry was written.
    tick += 100
    for bank in range(BANKS):
        for lead in range(9):
            period_start()
            case.time_base(tick, gap=8)
            for _ in range(lead):
                case.time_base(tick)
            burst = one_per_word(bank, 5)
            for group in burst:
                case.pixel(*group, 1, tick)
            case.drain()
            for group in burst:
                case.pixel(*group, 0, tick + 50, gap=8)
            case.drain()
            tick += 60

    # One bank busy through the first three ticks of a period, so that its visit is still pending, and forced, when
    # the last tick begins. Another 0 to 5 events of the third tick and six of the last fill the write buffer
    # around the visit.
    for bank in range(BANKS):
        for lead in range(6):
            period_start()
            busy = one_per_word(bank, 12 + lead)
            ticks = [tick + step // 2 for step in range(6)] + [tick + 2] * lead + [tick + 3] * 6
            for group, event_tick in zip(busy, ticks):
                case.pixel(*group, 1, event_tick)
            case.drain()
            for group in busy:
                case.pixel(*group, 0, tick + 53, gap=1)
            case.drain()
            tick += 60
    return case


def routing_case():
    case = Case("routing", 0, seed=606)
    rng = case.random
    columns, rows = REGION_GRID[REGIONS]
    for quad in (0, 1, 2, 3):
        case.reset(6, quad=quad)
        case.drain()
        case.config(phase_tol=2048)
        order = rng.sample(range(REGIONS), REGIONS)
        for region in order:
            case.estimate(region, static_estimate(59 + 3 * region, 61 + 3 * region, 0, 0))
        case.estimate(order[0], static_estimate(4000, 4001, 4000, 4001), quad=quad ^ 1)
        case.drain()
        case.exact_samples(True)
        tick = 7000 + 1000 * quad

        # Corner groups of every region, each region with its own window
        corners = set()
        for gx in range(GROUP_COLUMNS):
            for gy in range(GROUP_ROWS):
                if (region_of(gx - 1, gy) != region_of(gx, gy) if gx else True) or gx == GROUP_COLUMNS - 1 \
                        or gx % 20 == 19:
                    if gy in (0, GROUP_ROWS - 1) or region_of(gx, max(gy - 1, 0)) != region_of(gx, gy) or \
                            (gy < GROUP_ROWS - 1 and region_of(gx, gy + 1) != region_of(gx, gy)):
                        corners.add((gx, gy))
        corners = sorted(corners, key=lambda group: (region_of(*group), group))
        for group in corners:
            case.pixel(*group, 0, tick, dx=rng.choice([0, 3]), dy=rng.choice([0, 3]))
        for group in corners:
            case.pixel(*group, 1, tick + 60 + 3 * region_of(*group), gap=7)
        case.drain()
        tick += 300

        # Misrouted pixels next to groups that an unchecked address would reach
        base_x, base_y = QUAD_WIDTH * (quad % 2), QUAD_HEIGHT * (quad // 2)
        gy = rng.randrange(1, GROUP_ROWS - 2)
        targets = [(0, gy + 1), (0, gy), (GROUP_COLUMNS - 1, gy), (0, 0), (GROUP_COLUMNS - 1, GROUP_ROWS - 1),
                   (5, GROUP_ROWS - 1), (5, 0), (GROUP_COLUMNS - 1, 0)]
        for group in targets:
            case.pixel(*group, 0, tick)
        case.drain()
        outside = [(base_x + QUAD_WIDTH, base_y + 4 * gy), (base_x + QUAD_WIDTH + 3, base_y + 4 * gy + 2),
                   (base_x - 1, base_y + 4 * gy), (base_x + 20, base_y + QUAD_HEIGHT), (base_x + 20, base_y - 1),
                   (1280, base_y + 8), (2047, base_y + 8), (base_x + 8, 720), (base_x + 8, 1023),
                   (base_x + 2047 - 1279, base_y), (base_x + 636, base_y + 4 * GROUP_ROWS)]
        for x, y in outside:
            if 0 <= x < 2048 and 0 <= y < 1024:
                case.event(pixel_word(tick + 60, x, y, 1, rng.randrange(10), rng.randrange(64),
                                      rng.randrange(1024)))
            case.event(other_word(rng.choice([1, 2, 3]), tick + 60, rng.getrandbits(36), rng.randrange(64)))
        for kind in (2, 3, 2, 3):
            case.event(other_word(kind, tick + 60 + rng.randrange(4096), rng.getrandbits(36), rng.randrange(64)))
        case.time_base(tick + 60)
        for group in targets:
            case.pixel(*group, 1, tick + 100, gap=8)
        case.drain()
        case.exact_samples(False)
    return case


def config_case():
    case = Case("config", 1, seed=707)
    rng = case.random
    case.reset(8, quad=1)
    case.drain()
    edge = 2000
    case.estimate(REGIONS, static_estimate(47, 53, 47, 53, on_edge=edge, off_edge=edge - 50))
    case.drain()
    case.exact_samples(True)
    used = set()

    def group(bank):
        while True:
            gx = rng.randrange(GROUP_COLUMNS // 8) * 8 + bank
            candidate = (gx, rng.randrange(GROUP_ROWS))
            if candidate not in used:
                used.add(candidate)
                return candidate

    # Filter disabled, matches still counted
    case.config(enable=0, phase_tol=2048)
    counted = [group(bank) for bank in range(4)]
    plain = [group(bank) for bank in range(4, 8)]
    for members, polarity, tick in ((plain, 1, 980), (counted, 0, 1000), (counted, 1, 1050), (counted, 1, 1052),
                                    (plain, 0, 1053)):
        for member in members:
            case.pixel(*member, polarity, tick, gap=8)
    case.drain()
    case.config(enable=1, phase_tol=2048)
    for members, polarity, tick in ((counted, 1, 1055), (plain, 0, 1056)):
        for member in members:
            case.pixel(*member, polarity, tick, gap=8)
    case.drain()

    # Count saturation after four matches
    saturated, cleared = group(0), group(1)
    for offset, polarity in ((0, 0), (50, 1), (100, 0), (150, 1)):
        case.pixel(*saturated, polarity, 1200 + offset, gap=8)
        case.pixel(*cleared, polarity, 1200 + offset, gap=8)
    case.pixel(*saturated, 0, 1400, gap=8)
    case.pixel(*saturated, 0, 1403, gap=8)
    case.pixel(*cleared, 0, 1430, gap=8)
    case.pixel(*cleared, 0, 1433, gap=8)
    case.drain()

    # Burst window bounds
    tick = 1500
    for burst in (0, 8, 255, 1):
        case.config(enable=1, burst=burst, phase_tol=2048)
        inside, outside, unmatched = group(2), group(3), group(4)
        case.pixel(*unmatched, 0, tick - 30, gap=8)
        for member in (inside, outside):
            case.pixel(*member, 0, tick, gap=8)
        for member in (inside, outside, unmatched):
            case.pixel(*member, 1, tick + 50, gap=8)
        case.pixel(*unmatched, 1, tick + 50 + burst, gap=8)
        case.pixel(*inside, 1, tick + 50 + burst, gap=8)
        case.pixel(*outside, 1, tick + 51 + burst, gap=8)
        case.drain()
        tick += 400

    # Phase tolerance bounds against aliases of the ON edge at tick 2,000
    case.config(enable=1, burst=BURST_RESET, phase_tol=0)
    members = [group(5) for _ in range(3)]
    for member, delta in zip(members, (-1, 0, 1)):
        case.pixel(*member, 0, edge + 4096 + delta - 50, gap=8)
    for member, delta in zip(members, (-1, 0, 1)):
        case.pixel(*member, 1, edge + 4096 + delta, gap=8)
    case.drain()
    case.config(enable=1, burst=BURST_RESET, phase_tol=2047)
    early, late, outside = group(6), group(6), group(6)
    case.pixel(*early, 0, edge + 2 * 4096 - 2047 - 50, gap=8)
    case.pixel(*early, 1, edge + 2 * 4096 - 2047, gap=8)
    case.pixel(*late, 0, edge + 2 * 4096 + 2047 - 50, gap=8)
    case.pixel(*outside, 0, edge + 2 * 4096 + 2048 - 50, gap=8)
    case.pixel(*late, 1, edge + 2 * 4096 + 2047, gap=8)
    case.pixel(*outside, 1, edge + 2 * 4096 + 2048, gap=8)
    case.drain()
    case.config(enable=1, burst=BURST_RESET, phase_tol=2048)
    member = group(7)
    case.pixel(*member, 0, edge + 3 * 4096 + 2048 - 50, gap=8)
    case.pixel(*member, 1, edge + 3 * 4096 + 2048, gap=8)
    case.drain()
    case.config()

    # scan_mode holds the banks, and the entries survive it
    tick = 20_000
    held = [group(bank) for bank in range(BANKS)]
    for member in held:
        case.pixel(*member, 0, tick)
    case.drain()
    case.scan(64)
    case.idle(4)
    case.estimate(REGIONS, static_estimate(47, 53, 47, 53, on_edge=tick + 50, off_edge=tick))
    for member in held:
        case.pixel(*member, 1, tick + 50, gap=8)
    case.drain()
    return case


def backpressure_case():
    case = Case("backpressure", 2, seed=808)
    rng = case.random
    case.reset(8, quad=2)
    case.drain()
    start = 3000
    lights = [Light(3, 200, 0.5, start + 10), Light(7, 300, 0.3, start + 40)]
    for light in lights:
        light.groups = rng.sample(region_groups(light.region), 10)
        case.estimate(light.region, light.estimate(start))
    case.drain()
    ages = GroupAges()
    tick = start
    phases = [(128, 128, 0), (32, 200, 0), (240, 16, 0), (ALWAYS, 64, 150), (200, ALWAYS, 0), (8, ALWAYS, 0)]
    updates = table_updates(lights, start, start + 3000)
    for output, sample, low in phases:
        case.ready(output, sample, low)
        for _ in range(110):
            while updates and updates[0][0] <= tick:
                _, index, data = updates.pop(0)
                case.estimate(index, data)
            for light in lights:
                for polarity in (1, 0):
                    for _ in light.edges(polarity, tick, tick + 1):
                        for group in light.groups:
                            case.pixel(*group, polarity, tick)
                            ages.hit(group, tick)
            if rng.random() < 0.2:
                group = random_group(rng, ages, tick, bank=rng.randrange(BANKS))
                for _ in range(rng.randrange(2, 8)):
                    case.pixel(*group, rng.randrange(2), tick)
                ages.hit(group, tick)
            for _ in range(rng.randrange(1, 5)):
                group = random_group(rng, ages, tick)
                ages.hit(group, tick)
                case.pixel(*group, rng.randrange(2), tick, gap=rng.choice([0, 0, 0, 2]))
            tick += 2
        case.drain()
    return case


def reset_case():
    case = Case("reset", 3, seed=909)
    rng = case.random
    case.reset(8, quad=3)
    case.drain()
    start = 500
    light = Light(6, 200, 0.5, start + 20)
    light.groups = rng.sample(region_groups(light.region), 12)
    case.estimate(light.region, light.estimate(start))
    case.estimate(REGIONS, light.estimate(start))
    case.drain()
    ages = GroupAges()
    tick = start

    shadow = Light(light.region, light.period, light.duty, light.phase)
    updates = table_updates([light], start, start + 10_000, shadow)

    def traffic(count):
        nonlocal tick
        for _ in range(count):
            while updates and updates[0][0] <= tick:
                _, index, data = updates.pop(0)
                case.estimate(index, data)
            for polarity in (1, 0):
                for _ in light.edges(polarity, tick, tick + 1):
                    for group in light.groups:
                        case.pixel(*group, polarity, tick)
            group = random_group(rng, ages, tick)
            ages.hit(group, tick)
            case.pixel(*group, rng.randrange(2), tick)
            tick += 1

    # Build entries and a locked region, then reset under back-pressure with the sample slot held
    traffic(600)
    case.drain()
    for length, output in ((6, 64), (4, ALWAYS), (1, ALWAYS), (12, 16), (2, 128)):
        case.ready(output, 0)
        traffic(150)
        case.reset(length)
        case.ready()
        traffic(rng.randrange(20, 60))
        case.drain()
        case.estimate(light.region, light.estimate(tick))
        case.estimate(REGIONS, light.estimate(tick))
        case.drain()
        traffic(450)
        case.drain()

    # A second reset during the memory clear, then a long one from a quiet pipeline
    case.reset(5)
    case.idle(100)
    case.reset(4)
    traffic(40)
    case.drain()
    case.reset(40)
    traffic(40)
    case.drain()
    return case


def random_reset_case():
    case = Case("random_reset", 1, seed=1010)
    rng = case.random
    case.reset(4, quad=1)
    tick = 100
    small = [group_at(bank, word, slot) for bank in (0, 1, 7) for word in (3, 200) for slot in (0, 5)]
    for round_number in range(8):
        case.drain()
        case.config(enable=rng.choice([0, 1, 1]), burst=rng.choice([0, 3, 8, 40]),
                    phase_tol=rng.choice([20, 300, 2048, 2048]))
        low, high = sorted(rng.sample(range(5, 150), 2))
        case.estimate(REGIONS, static_estimate(low, high, low, high, rng.randrange(4096), rng.randrange(4096)))
        for region in rng.sample(range(REGIONS), 4):
            case.estimate(region, static_estimate(low, high, low // 2, high, rng.randrange(4096),
                                                  rng.randrange(4096), lock=rng.randrange(2)))
        case.ready(rng.choice([ALWAYS, 200, 100, 30]), rng.choice([ALWAYS, 150, 40]))
        for _ in range(rng.randrange(150, 400)):
            if rng.random() < 0.6:
                group = rng.choice(small)
            else:
                group = (rng.randrange(GROUP_COLUMNS), rng.randrange(GROUP_ROWS))
            case.pixel(*group, rng.randrange(2), tick, gap=rng.choice([0, 0, 0, 1, 3]))
            tick += rng.choice([0, 0, 1, 4, 20])
        case.reset(rng.choice([1, 2, 4, 4, 7]))
        if round_number % 3 == 2:
            case.idle(rng.randrange(10, 250))
            case.reset(rng.choice([1, 4]))
    case.ready()
    case.drain()
    return case


def directed_case():
    case = Case("directed", 0, seed=1111)

    def trace(rows):
        """One run of a bank pipeline model trace: rows of (edge, x, polarity, tick), x None for a time-base word,
        with edges counted from the first event and every word taken in the cycle it is offered."""
        case.reset(8, quad=0)
        case.drain()
        case.exact_samples(True)
        case.time_base(100)
        last = -41
        for edge, x, polarity, at in rows:
            word = other_word(TIME_BASE, at) if x is None else pixel_word(at, x, 0, polarity)
            case.event(word, gap=edge - last - 1, timed=True)
            last = edge
        case.drain()
        case.exact_samples(False)

    # Bank 3, word 1, slot 0 is pixel x 268; word 0, slots 0 and 1 are x 12 and x 44. After the time-base word of
    # tick 100 the scrub visits word 0 of every bank, so its next visits go to word 1.
    repeat_runs = [
        [(0, 12, 1, 100), (1, 12, 0, 101)],
        [(0, 12, 1, 100), (1, 44, 1, 100), (20, 12, 0, 101)],
    ]
    previous_word_runs = [
        [(0, 268, 1, 104), (30, 268, 0, 105)],
        [(0, 12, 1, 100), (2, 12, 0, 101)],
        [(0, 12, 1, 100), (2, 44, 1, 100), (20, 12, 0, 101)],
    ]
    r_bypass_runs = [
        [(0, 268, 1, 103), (3, None, 0, 104), (40, 268, 0, 105)],
        [(0, 12, 1, 100), (4, 12, 0, 101)],
        [(0, 12, 1, 100), (4, 44, 1, 100), (20, 12, 0, 101)],
        [(0, 12, 1, 100), (5, 12, 0, 101)],
        [(0, 12, 1, 100), (5, 44, 1, 100), (20, 12, 0, 101)],
    ]

    # The visit beside an event read of model_visit_read.txt is run a of model_previous_word.txt
    for rows in repeat_runs + previous_word_runs + r_bypass_runs:
        trace(rows)

    # Forced scrub visit against a stream on one bank, with the evt_out edge of each event fixed. E1 starts a
    # four-tick period and E2 to E4 belong to its last tick, so the visit of their bank is forced as soon as it is
    # pending. Edges count from E1's acceptance:
    #
    #   edge  bank inputs  in D  buffer after the edge
    #   2     E1 read      E2    -
    #   3     idle         E2    -          the visit waits for E1's read to leave the inputs
    #   4     visit read   E2    -          the bank is closed until this read is one edge past
    #   5     idle         E2    -          E2 issues
    #   6     E2 read      E3    E1         full, because the visit's word in R counts and nothing is written
    #   7     E1 write     E3    E1, visit  E3 issues
    #   8     E3 read      E4    visit      E4 issues
    #   9     E4 read      -     visit
    #
    # An event that issues in the cycle after edge i reaches evt_out at edge i + 5, so the latencies are 6, 9, 10
    # and 10. Without the visit's word in the full flag, E3 would issue a cycle early.
    case.reset(8, quad=0)
    case.drain()
    case.time_base(100)
    case.idle(40)
    stream = []
    tick = 104
    for bank in range(BANKS):
        groups = [group_at(bank, 20 + 4 * bank + n, 0) for n in range(4)]
        for group, at, latency in zip(groups, (tick, tick + 3, tick + 3, tick + 3), (6, 9, 10, 10)):
            case.pixel(*group, 1, at, timed=True, latency=latency)
        case.drain()
        stream += groups
        tick += 4

    # A forced visit followed right behind by an event read. The first event starts a period and the two time-base
    # words begin its last tick, which forces the visit. The second event starts the next period and reads right
    # behind the visit. If it reads another word, the visit is kept and counts for the new period as well, and the
    # third event, of the new period's last tick, finds the visit's read already past the bank. Every word then has
    # the unstalled latency. If it reads the visit's word, the visit is dropped and forced again with the third
    # event, which waits three cycles as E2 does above. Round n visits word 9 + n.
    for number in range(2 * BANKS):
        bank = number // 2
        groups = [group_at(bank, 60 + 3 * number + n, 1) for n in range(3)]
        if number % 2:
            groups[1] = group_at(bank, 9 + number, 5)
        case.pixel(*groups[0], 1, tick, timed=True, latency=True)
        case.time_base(tick + 3, timed=True, latency=True)
        case.time_base(tick + 3, timed=True, latency=True)
        case.pixel(*groups[1], 1, tick + 4, timed=True, latency=True)
        case.pixel(*groups[2], 1, tick + 7, timed=True, latency=9 if number % 2 else True)
        case.drain()
        stream += groups
        tick += 8

    # Probes of every entry written around the visits
    case.exact_samples(True)
    for group in stream:
        case.pixel(*group, 0, tick + 50, gap=8)
    case.drain()
    case.exact_samples(False)

    # A free visit of word W and an event E of W whose read is two behind the visit's. E takes the cleaned word from
    # the buffer and must replace the soft entry, which is otherwise written after E's word. F1 to F3 keep the bank
    # inputs busy until E's word arrives, and E's word is written before F1's arrives, so the soft entry would
    # stay. X, read before the visit, puts the soft entry into the other buffer entry. Time-base words fill the
    # other cycles, and the visit of round n goes to word 2n + 1. A free visit never delays an event, and the soft
    # entry is not counted in the full flag, so every word has the unstalled latency.
    case.reset(8, quad=0)
    case.drain()
    case.time_base(100)
    case.idle(40)
    probed = []
    tick = 104
    for number in range(2 * BANKS):
        bank = number // 2
        if number:
            case.time_base(tick - 4)
            case.idle(40)
        if number % 2:
            x_group = group_at(bank, 100 + 4 * number, 6)
            case.pixel(*x_group, 1, tick - 1, timed=True, latency=True)
            probed.append(x_group)
        e_group = group_at(bank, 2 * number + 1, 2)
        f_groups = [group_at(bank, 101 + 4 * number + n, 6) for n in range(3)]
        for _ in range(3):
            case.time_base(tick, timed=True, latency=True)
        case.pixel(*e_group, 1, tick, timed=True, latency=True)
        case.time_base(tick, timed=True, latency=True)
        for group in f_groups:
            case.pixel(*group, 1, tick, timed=True, latency=True)
        case.time_base(tick, timed=True, latency=True)
        case.drain()
        probed += [e_group] + f_groups
        tick += 8
    case.exact_samples(True)
    for group in probed:
        case.pixel(*group, 0, tick + 40, gap=8)
    case.drain()
    case.exact_samples(False)

    # Words of the reserved types do not move the current tick. Here they carry a tick 3,500 ahead of the entries
    # in word 1 of every bank, which the scrub visits next and would clear against that tick.
    case.reset(8, quad=0)
    case.drain()
    case.time_base(100)
    case.idle(40)
    entries = [group_at(bank, 1, 3) for bank in range(BANKS)]
    for group in entries:
        case.pixel(*group, 1, 101)
    case.event(other_word(2, 3601), gap=8)
    case.event(other_word(3, 3601))
    case.idle(40)
    case.exact_samples(True)
    for group in entries:
        case.pixel(*group, 0, 150, gap=8)
    case.drain()

    # The global entry with bounds that match, first unlocked and then locked. Unlocked, every event passes and
    # the repeat in the burst window finds the count still at 0.
    case.config(phase_tol=2048)
    groups = [group_at(bank, 60, 4) for bank in range(BANKS)]
    tick = 200
    for lock in (0, 1):
        case.estimate(REGIONS, static_estimate(47, 53, 47, 53, lock=lock))
        case.drain()
        for polarity, offset in ((1, 0), (0, 50), (0, 52)):
            for group in groups:
                case.pixel(*group, polarity, tick + offset, gap=8)
        case.drain()
        tick += 200
    case.exact_samples(False)

    # Every bit of every table entry, both ways. Each round writes one field of all entries with a value of their
    # own and probes it on both sides with a transition of each polarity: a low bound L at ages L - 1 and L, a high
    # bound H at H and H + 1, and an edge E at a tick of E with no phase tolerance. The values are a pattern, its
    # complement in 11 or 12 bits, and for the bounds one with bit 11 set, which only a bound stuck below 2,048 can
    # match. The global entry is probed through groups of region 0 once that region is unlocked.
    rng = case.random
    pools = {region: rng.sample(region_groups(region), len(region_groups(region))) for region in range(REGIONS)}
    case.reset(8, quad=0)
    case.drain()
    rounds = [("low", 0), ("low", 1), ("low", 2), ("high", 0), ("high", 1), ("high", 2), ("edge", 0), ("edge", 1)]
    tick = 1000
    for field, variant in rounds:
        case.config(phase_tol=0 if field == "edge" else 2048)
        for target in ("regions", "global"):
            values = {}
            for index in range(REGIONS + 1):
                if field == "edge":
                    pattern = (0x5A3 + 0x2C9 * index) % 4096
                    value = pattern ^ 0xFFF if variant else pattern
                    entry = static_estimate(0, 2047, 0, 2047, value, value)
                else:
                    pattern = (0x2B5 + 0x13D * index) % 0x7FD + 1
                    value = 2048 + 5 * index + 3 if variant == 2 else (pattern ^ 0x7FF if variant else pattern)
                    if field == "low":
                        entry = static_estimate(value, 2047, value, 2047)
                    else:
                        entry = static_estimate(0, value, 0, value)
                values[index] = value
                case.estimate(index, entry)
            if target == "global":
                case.estimate(0, 0)
            case.drain()

            probes = []
            owners = [(REGIONS, 0)] if target == "global" else [(region, region) for region in range(REGIONS)]
            for index, region in owners:
                value = values[index]
                if field == "low":
                    ages = [value - 2048] if value >= 2048 else [value - 1, value]
                elif field == "high":
                    ages = [2047] if value >= 2048 else [value, value + 1]
                else:
                    ages = [None]
                for age in ages:
                    for polarity in (1, 0):
                        group = pools[region].pop()
                        if age is None:
                            at = tick + 10 + (value - tick - 10) % 4096
                            probes += [(at - 10, group, 1 - polarity), (at, group, polarity)]
                        else:
                            probes += [(tick, group, 1 - polarity), (tick + age, group, polarity)]
            probes.sort(key=lambda probe: probe[0])
            for at, group, polarity in probes:
                case.pixel(*group, polarity, at)
            case.drain()
            tick = probes[-1][0] + 10
    return case


CASES = [workload_case, single_bank_case, flicker_case, ageing_case, hazards_case, routing_case, config_case,
         backpressure_case, reset_case, random_reset_case, directed_case]

OP_NAMES = {OP_END: "end", OP_EVENT: "event", OP_ESTIMATE: "estimate", OP_IDLE: "idle", OP_DRAIN: "drain",
            OP_CONFIG: "config", OP_READY: "ready", OP_RESET: "reset", OP_SCAN: "scan", OP_MEASURE: "measure",
            OP_TICKS: "ticks", OP_TEMPLATE: "template"}


def describe(case, quad):
    """One line per bench record, numbered as the bench reports them."""
    for number, record in enumerate(bench_lines(case)):
        text = f"{number:6d} {OP_NAMES[record.op]:9s} {record.argument:7d}"
        if record.op == OP_RESET:
            quad = record.payload
        if record.op == OP_EVENT:
            word = record.payload
            text += f"  {word:016x} type {word_type(word)} tick {word_tick(word)}"
            group = locate(quad, word_x(word), word_y(word)) if word_type(word) == PIXEL else None
            if group:
                bank, address, slot = place(*group)
                text += (f" group {group} bank {bank} word {address} slot {slot} region {region_of(*group)}"
                         f" polarity {word_polarity(word)} rule {record.rule}")
            text += " pass" if record.expect & EXPECT_PASS else " suppress"
            if record.flags & FLAG_LATENCY:
                text += f" latency {record.latency}"
            if record.expect & EXPECT_MISROUTE:
                text += " misrouted"
            if record.expect & EXPECT_CANDIDATE:
                text += f" sample interval {(record.expect >> 14) & 0xFFF}"
                text += " loaded" if record.expect & EXPECT_LOADED else " dropped"
        elif record.op == OP_ESTIMATE:
            owner, index, data = estimate_fields(record.payload)
            text += f"  quad {owner} index {index} {Estimate.unpack(data)}"
            text += " with the next event" if record.flags & FLAG_ATTACHED else ""
        print(text)


def main():
    global REGIONS
    parser = argparse.ArgumentParser(description="Write the quadrant testbench's cases from the reference model.")
    parser.add_argument("names", nargs="*", help="cases to write (default: all)")
    parser.add_argument("--folder", default="tests/cases", help="where the hex files go")
    parser.add_argument("--list", action="store_true", help="print the named cases' records instead")
    parser.add_argument("--regions", type=int, choices=sorted(REGION_GRID), default=REGIONS,
                        help="region count of the quadrant under test")
    arguments = parser.parse_args()
    folder = Path(arguments.folder)
    command = "python3 model/aff_model.py"
    if arguments.regions != REGIONS:
        command += f" --regions {arguments.regions}"
        REGIONS = arguments.regions
    for build in CASES:
        case = build()
        if arguments.names and case.name not in arguments.names:
            continue
        if arguments.list:
            play(case)
            describe(case, case.records[0].payload)
            continue
        folder.mkdir(parents=True, exist_ok=True)
        lines = write_case(case, folder, command)
        print(f"{case.name}: {lines} lines")
    return 0


if __name__ == "__main__":
    sys.exit(main())
