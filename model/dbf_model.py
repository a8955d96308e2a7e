#!/usr/bin/env python3
"""Bit-exact, sample-level reference model of the tutsan-dbf beamformer."""

import argparse
import bisect
import functools
import math
from dataclasses import dataclass, field
from pathlib import Path

import numpy as np

from design_filter import hex_lines, read_hex, unpack

unpack_cached = functools.lru_cache(maxsize=None)(unpack)

# Array and arithmetic. ELEMENTS is the six-element block's count, and a
# stimulus of another width runs at its own count.
ELEMENTS = 6
BEAMS = 4
TAPS = 6
GAIN_ONE = 511
DR_RESET = 0x020000
DR_MIN = 0x020000
DR_MAX = 0xFEFFFF

# Frames and rounds, in samples and outputs
ROUND_SAMPLES = 9
ROUND_OUTPUTS = 6
SLOT_OUTPUT = (3, 4, 5, 7)
SLOT_SAMPLE = (4, 6, 8, 10)
HOLDBACK_SAMPLES = 272
REJOIN_HISTORY = 9

# A timed write reaches clk_smp within this many samples of its start
WRITE_LANDING = 16

# Register map
CTRL_ADDRESS = 0x0000
STATUS_ADDRESS = 0x0004
DROP_COUNT_ADDRESS = 0x0008
TABLE_BASE = 0x1000
TABLE_ROWS = 64
SLICE_COEF_BASE = 0x4000
SLICE_COEF_STRIDE = 0x1000
BROADCAST_BASE = 0x8000
MEMORY_STRIDE = 0x800
COEF_WORDS = 256
MEMORIES = 2
BANK_ROWS = 32

# CTRL fields
TRACK_EN = 1 << 4
BANK = 1 << 5
CTRL_MASK = 0x3F

# Word flags in the expected output
FLAG_DROPPED = 0
FLAG_WRITTEN = 1
FLAG_OPTIONAL = 2

# Timing spreads, in samples. The FIFO write of output k comes up to
# FIFO_LAG samples after sample 1.5k, because L + b is at most 24 cycles.
FIFO_LAG = 6
GATE_LAG = 1
RELEASE_SPREAD = 1
REJOIN_SPREAD = 2
SYNC_GUARD = 3

NEVER = -(1 << 40)


class ModelError(Exception):
    """The stimulus leads to a word that the specification leaves undefined."""


def sign_extend(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def sat16(value):
    return max(-32768, min(32767, value))


def round_half_away(value):
    return int(math.copysign(math.floor(abs(value) + 0.5), value))


@functools.lru_cache(maxsize=None)
def cos_sin(index):
    angle = 2 * math.pi * index / 1024
    return round_half_away(GAIN_ONE * math.cos(angle)), round_half_away(GAIN_ONE * math.sin(angle))


def complex_gain(phase_register, magnitude_register):
    cosine, sine = cos_sin(phase_register >> 6)
    magnitude = magnitude_register >> 8
    return (magnitude * cosine + 64) >> 7, (magnitude * sine + 64) >> 7


def clamp_delay(delay):
    """Delay register held to 2.0 .. 254 + 65535/65536, and whether the clamp acted."""
    if delay < DR_MIN:
        return DR_MIN, True
    if delay > DR_MAX:
        return DR_MAX, True
    return delay, False


def reference_sample(output):
    """Sample n, counted from a sync, that output k refers to."""
    return 3 * (output // 2) + 2 * (output % 2)


def window_lag_and_phase(output, delay_register):
    """Lag of w5 behind the reference sample, and the coefficient phase."""
    integer = delay_register >> 16
    fraction = (delay_register >> 8) & 0xFF
    if output % 2 == 0:
        return integer, fraction
    carry = 1 if fraction >= 128 else 0
    return integer + carry, (fraction + 128) & 0xFF


def interpolate(taps, window):
    """Six-tap product with w0 oldest, rounded to 16 bits."""
    total = sum(tap * sample for tap, sample in zip(taps, window))
    return (total + 16) >> 5


def beam_word(products):
    """Sum of rotated element outputs, rounded and saturated, packed Q:I."""
    sum_i = sum(yr_i * gain_i - yr_q * gain_q for yr_i, yr_q, gain_i, gain_q in products)
    sum_q = sum(yr_i * gain_q + yr_q * gain_i for yr_i, yr_q, gain_i, gain_q in products)
    out_i = (sum_i + 256) >> 9
    out_q = (sum_q + 256) >> 9
    saturated = sat16(out_i) != out_i or sat16(out_q) != out_q
    return ((sat16(out_q) & 0xFFFF) << 16) | (sat16(out_i) & 0xFFFF), saturated


@dataclass(frozen=True)
class TrackRow:
    dstart: int
    dstep: int
    pstart: int
    pstep: int
    mstart: int
    mstep: int

    @classmethod
    def from_word(cls, word):
        return cls(
            dstart=word & 0xFFFF,
            dstep=sign_extend(word >> 16, 14),
            pstart=(word >> 30) & 0x3FF,
            pstep=sign_extend(word >> 40, 12),
            mstart=(word >> 52) & 0xFF,
            mstep=sign_extend(word >> 60, 4),
        )

    def word(self):
        limits = ((self.dstart, 0, 0xFFFF), (self.dstep, -0x2000, 0x1FFF), (self.pstart, 0, 0x3FF),
                  (self.pstep, -0x800, 0x7FF), (self.mstart, 0, 0xFF), (self.mstep, -8, 7))
        for value, low, high in limits:
            if not low <= value <= high:
                raise ValueError(f"track row field {value} outside {low}..{high}")
        return ((self.dstart & 0xFFFF)
                | (self.dstep & 0x3FFF) << 16
                | (self.pstart & 0x3FF) << 30
                | (self.pstep & 0xFFF) << 40
                | (self.mstart & 0xFF) << 52
                | (self.mstep & 0xF) << 60)


@dataclass
class Stimulus:
    samples: np.ndarray
    first_sync: int
    period: int
    coefficients: list
    setup: list = field(default_factory=list)
    writes: list = field(default_factory=list)
    reads: list = field(default_factory=list)
    resets: list = field(default_factory=list)
    after_reset: list = field(default_factory=list)

    @property
    def sample_count(self):
        return len(self.samples)

    @property
    def elements(self):
        return np.shape(self.samples)[1]

    def sync_samples(self):
        return range(self.first_sync, self.sample_count, self.period)


class History:
    """Value of one register or memory word over sample time."""

    def __init__(self, value):
        self.times = [NEVER]
        self.values = [value]

    def set(self, time, value):
        self.times.append(time)
        self.values.append(value)

    def at(self, time):
        """Value seen by an action at sample `time`; a write landing then is not yet seen."""
        return self.values[bisect.bisect_left(self.times, time) - 1]

    def last(self):
        return self.values[-1]


@dataclass
class Reset:
    assert_sample: int
    release_sample: int


class Registers:
    """The clk_smp side of the APB map, replayed from the writes in landing order."""

    def __init__(self, coefficients):
        self.ctrl = History(0)
        self.table = [History(None) for _ in range(TABLE_ROWS)]
        self.coefficients = [[[History(coefficients[word]) for word in range(COEF_WORDS)]
                              for _ in range(MEMORIES)] for _ in range(BEAMS)]
        self.table_held = 0
        self.slice_held = [0] * BEAMS
        self.load_requests = []

    def write(self, time, address, data):
        data &= 0xFFFFFFFF
        if address == CTRL_ADDRESS:
            self.write_ctrl(time, data & CTRL_MASK)
        elif address in (STATUS_ADDRESS, DROP_COUNT_ADDRESS):
            pass
        elif TABLE_BASE <= address < TABLE_BASE + 8 * TABLE_ROWS:
            row = (address - TABLE_BASE) >> 3
            if address & 4:
                self.table[row].set(time, data << 32 | self.table_held)
            else:
                self.table_held = data
        elif SLICE_COEF_BASE <= address < BROADCAST_BASE:
            offset = address - SLICE_COEF_BASE
            self.write_coefficient(time, [offset // SLICE_COEF_STRIDE], offset % SLICE_COEF_STRIDE, data)
        elif BROADCAST_BASE <= address < BROADCAST_BASE + SLICE_COEF_STRIDE:
            self.write_coefficient(time, range(BEAMS), address - BROADCAST_BASE, data)
        else:
            raise ModelError(f"write to unmapped address {address:#06x}")

    def write_ctrl(self, time, value):
        old = self.ctrl.last()
        track_rise = value & TRACK_EN and not old & TRACK_EN
        bank_change = value & TRACK_EN and (value ^ old) & BANK
        if track_rise or bank_change:
            self.load_requests.append(time)
        self.ctrl.set(time, value)

    def write_coefficient(self, time, slices, offset, data):
        memory = offset // MEMORY_STRIDE
        word = (offset % MEMORY_STRIDE) >> 3
        for slice_index in slices:
            if offset & 4:
                value = data << 32 | self.slice_held[slice_index]
                self.coefficients[slice_index][memory][word].set(time, value)
            else:
                self.slice_held[slice_index] = data

    # The table's held half is cleared, and a slice's is kept
    def reset(self, time):
        self.ctrl.set(time, 0)
        self.table_held = 0

    def read(self, time, address):
        if address == CTRL_ADDRESS:
            return self.ctrl.at(time)
        if TABLE_BASE <= address < TABLE_BASE + 8 * TABLE_ROWS:
            word = self.table[(address - TABLE_BASE) >> 3].at(time)
            if word is None:
                raise ModelError(f"read of unwritten table row at {address:#06x}")
        elif SLICE_COEF_BASE <= address < BROADCAST_BASE:
            offset = address - SLICE_COEF_BASE
            slice_index, offset = divmod(offset, SLICE_COEF_STRIDE)
            memory, offset = divmod(offset, MEMORY_STRIDE)
            word = self.coefficients[slice_index][memory][offset >> 3].at(time)
        else:
            raise ModelError(f"no expected value for a read of {address:#06x}")
        return (word >> 32 if address & 4 else word) & 0xFFFFFFFF


@dataclass
class Update:
    output: int
    sample: int
    delay: int
    phase: int
    magnitude: int


@dataclass
class Result:
    flags: np.ndarray
    words: np.ndarray
    reads: list
    loads: list
    clamps: int
    saturations: int
    updates: list


class Model:
    """Replays one stimulus with every timed write landing `landing` samples after it starts."""

    def __init__(self, stimulus, landing=0):
        self.stimulus = stimulus
        self.landing = landing
        self.first_sync = stimulus.first_sync
        self.period = stimulus.period
        if self.period % ROUND_SAMPLES or self.period < 27:
            raise ModelError("the sync period must be a multiple of 9 and at least 27")
        self.samples = np.asarray(stimulus.samples, dtype=np.int64)
        self.elements = stimulus.elements
        if self.elements % MEMORIES or BEAMS * self.elements > BANK_ROWS:
            raise ModelError(f"{self.elements} elements do not fit the coefficient memories and the table banks")
        self.memory_elements = self.elements // MEMORIES
        self.output_count = self.last_output() + 1
        self.registers = Registers(stimulus.coefficients)
        self.resets = []
        self.replay_writes()

    def last_output(self):
        """Last output whose reference lies 16 samples or more before the last sample sent."""
        last_reference = self.stimulus.sample_count - 17 - self.first_sync
        output = 2 * (last_reference // 3) + 1
        while reference_sample(output) > last_reference:
            output -= 1
        return output

    def sample_of(self, output):
        return self.first_sync + reference_sample(output)

    # Register replay

    def replay_writes(self):
        events = []
        for order, (address, data) in enumerate(self.stimulus.setup):
            events.append((NEVER + order, order, "write", (address, data)))
        # Landings outside 0 to WRITE_LANDING move only coefficient writes,
        # standing in for the fetch cycle falling a little before or after the
        # reference sample
        register_landing = min(max(self.landing, 0), WRITE_LANDING)
        for sample, address, data in self.stimulus.writes:
            coefficient = address >= SLICE_COEF_BASE
            land = sample + (self.landing if coefficient else register_landing)
            events.append((land, len(events), "write", (address, data)))
        for sample, cycles in self.stimulus.resets:
            release = sample + -(-cycles // 4)
            events.append((sample, len(events), "reset", (sample, release)))
            for address, data in self.stimulus.after_reset:
                events.append((release + register_landing, len(events), "write", (address, data)))
        for time, _, kind, payload in sorted(events):
            if kind == "write":
                self.registers.write(time, *payload)
            else:
                self.registers.reset(time)
                self.resets.append(Reset(*payload))

    def last_reset_before(self, time):
        found = None
        for reset in self.resets:
            if reset.assert_sample <= time:
                found = reset
        return found

    # Track generator

    def run_generator(self):
        elements = self.elements
        updates = [[[Update(NEVER, NEVER, DR_RESET, 0, 0)] for _ in range(elements)] for _ in range(BEAMS)]
        delay = [DR_RESET] * (BEAMS * elements)
        phase = [0] * (BEAMS * elements)
        magnitude = [0] * (BEAMS * elements)
        generator_bank = 0
        running = False
        consumed_request = NEVER
        loads = []
        clamps = 0
        previous_start = NEVER
        round_index = 0

        while True:
            start = self.first_sync + ROUND_SAMPLES * round_index
            if start >= self.stimulus.sample_count:
                break
            at_sync = (start - self.first_sync) % self.period == 0

            # Reset between rounds
            for reset in self.resets:
                if previous_start < reset.assert_sample <= start:
                    delay = [DR_RESET] * (BEAMS * elements)
                    phase = [0] * (BEAMS * elements)
                    magnitude = [0] * (BEAMS * elements)
                    generator_bank = 0
                    running = False
                    consumed_request = reset.assert_sample
                    first_lost = self.first_output_at(reset.assert_sample)
                    for beam_updates in updates:
                        for element_updates in beam_updates:
                            while element_updates[-1].output >= first_lost:
                                element_updates.pop()
                            element_updates.append(Update(first_lost, reset.assert_sample, DR_RESET, 0, 0))
            previous_start = start

            # Rounds restart at the first sync after a release
            if at_sync and not running:
                reset = self.last_reset_before(start)
                if reset is not None and abs(start - reset.release_sample) <= SYNC_GUARD:
                    raise ModelError(f"sync at sample {start} too close to a reset release")
                running = reset is None or start > reset.release_sample
            if not running:
                round_index += 1
                continue

            # Load carried out at the first sync after the request. A write
            # landing at sample l is in the register by the edge that begins
            # sample l + 1, so it counts for a sync at l + 1 or later.
            pending = [time for time in self.registers.load_requests if consumed_request < time < start]
            if pending and at_sync:
                load = True
                consumed_request = max(pending)
            else:
                load = False

            ctrl = self.registers.ctrl.at(start)
            tracking = bool(ctrl & TRACK_EN)
            if load:
                generator_bank = 1 if ctrl & BANK else 0
                loads.append(round_index)

            for beam in range(BEAMS):
                for element in range(elements):
                    slot = elements * beam + element
                    if not (load or tracking):
                        updates[beam][element].append(Update(
                            ROUND_OUTPUTS * round_index + SLOT_OUTPUT[beam], start + SLOT_SAMPLE[beam],
                            delay[slot], phase[slot], magnitude[slot]))
                        continue
                    row_index = BANK_ROWS * generator_bank + slot
                    word = self.registers.table[row_index].at(start)
                    if word is None:
                        raise ModelError(f"round {round_index} reads unwritten row {row_index}")
                    row = TrackRow.from_word(word)
                    if load:
                        delay[slot], clamped = clamp_delay(row.dstart * 256)
                        phase[slot] = row.pstart * 64
                        magnitude[slot] = row.mstart * 256
                    else:
                        delay[slot], clamped = clamp_delay(delay[slot] + row.dstep)
                        phase[slot] = (phase[slot] + row.pstep) & 0xFFFF
                        magnitude[slot] = min(0xFFFF, max(0, magnitude[slot] + row.mstep))
                    clamps += clamped
                    updates[beam][element].append(Update(
                        ROUND_OUTPUTS * round_index + SLOT_OUTPUT[beam], start + SLOT_SAMPLE[beam],
                        delay[slot], phase[slot], magnitude[slot]))
            round_index += 1

        return updates, loads, clamps

    def first_output_at(self, sample):
        """First output whose reference sample is at or after `sample`."""
        output = max(0, 2 * ((sample - self.first_sync) // 3) - 2)
        while self.sample_of(output) < sample:
            output += 1
        return output

    # Word flags

    def fifo_window(self, output):
        """Earliest and latest sample in which the word can reach the FIFO."""
        earliest = self.first_sync + 1.5 * output
        return earliest, earliest + FIFO_LAG

    def enable_intervals(self, beam):
        """(on, off, first joined output, first certainly joined output) of every run of a beam."""
        intervals = []
        history = self.registers.ctrl
        enabled_since = None
        for time, value in zip(history.times, history.values):
            is_on = bool(value >> beam & 1)
            if is_on and enabled_since is None:
                enabled_since = time
            elif not is_on and enabled_since is not None:
                intervals.append((enabled_since, time))
                enabled_since = None
        if enabled_since is not None:
            intervals.append((enabled_since, float("inf")))

        runs = []
        for on, off in intervals:
            reset = self.last_reset_before(on)
            syncs = [sync for sync in self.stimulus.sync_samples()
                     if sync > on and (reset is None or sync > reset.release_sample)]
            if not syncs or syncs[0] >= off:
                runs.append((on, off, None, None))
                continue
            sync = syncs[0]
            if sync - on <= SYNC_GUARD:
                raise ModelError(f"beam {beam} enabled too close to the sync at sample {sync}")
            round_index = (sync - self.first_sync) // ROUND_SAMPLES
            first = ROUND_OUTPUTS * round_index + SLOT_OUTPUT[beam]
            history_samples = self.sample_of(first) - max(on, 0)
            if history_samples >= REJOIN_HISTORY + REJOIN_SPREAD:
                runs.append((on, off, first, first))
            elif history_samples < REJOIN_HISTORY - REJOIN_SPREAD:
                runs.append((on, off, first + ROUND_OUTPUTS, first + ROUND_OUTPUTS))
            else:
                runs.append((on, off, first, first + ROUND_OUTPUTS))
        return runs

    def enable_flag(self, runs, output):
        earliest, latest = self.fifo_window(output)
        flag = FLAG_DROPPED
        for on, off, first, certain in runs:
            if first is None or output < first or earliest >= off + GATE_LAG:
                continue
            if output >= certain and latest < off:
                return FLAG_WRITTEN
            flag = FLAG_OPTIONAL
        return flag

    def holdback_flag(self, output):
        earliest, latest = self.fifo_window(output)
        reset = self.last_reset_before(earliest)
        release = 0 if reset is None else reset.release_sample
        if earliest >= release + RELEASE_SPREAD + HOLDBACK_SAMPLES:
            return FLAG_WRITTEN
        if latest < release - RELEASE_SPREAD + HOLDBACK_SAMPLES - 1:
            return FLAG_DROPPED
        return FLAG_OPTIONAL

    def first_fresh_sample(self, output):
        """First sample certainly in the delay memories when output k is formed."""
        reset = self.last_reset_before(self.sample_of(output))
        return 0 if reset is None else reset.release_sample + RELEASE_SPREAD

    # Beam words

    def window(self, beam, element, output, lag):
        """Six stream samples, w0 first, for one element of output k."""
        newest = self.sample_of(output) - lag
        oldest = newest - (TAPS - 1)
        if oldest < self.first_fresh_sample(output):
            raise ModelError(f"beam {beam} output {output} reads sample {oldest}, "
                             "older than the delay memories hold")
        return self.samples[oldest:newest + 1, element]

    def compute_word(self, beam, output):
        reference = self.sample_of(output)
        products = []
        for element in range(self.elements):
            index = bisect.bisect_right(self.update_outputs[beam][element], output) - 1
            update = self.updates[beam][element][index]
            lag, phase = window_lag_and_phase(output, update.delay)
            window = self.window(beam, element, output, lag)
            memory = element // self.memory_elements
            taps = unpack_cached(self.registers.coefficients[beam][memory][phase].at(reference))
            yr_i = interpolate(taps, [int(value) for value in window[:, 0]])
            yr_q = interpolate(taps, [int(value) for value in window[:, 1]])
            gain_i, gain_q = complex_gain(update.phase, update.magnitude)
            products.append((yr_i, yr_q, gain_i, gain_q))
        return beam_word(products)

    def run(self):
        updates, loads, clamps = self.run_generator()
        self.updates = updates
        self.update_outputs = [[[update.output for update in element_updates] for element_updates in beam_updates]
                               for beam_updates in updates]
        flags = np.zeros((BEAMS, self.output_count), dtype=np.int8)
        words = np.zeros((BEAMS, self.output_count), dtype=np.int64)
        saturations = 0

        dropped_by_load = set()
        for round_index in loads:
            for beam in range(BEAMS):
                first = ROUND_OUTPUTS * round_index + SLOT_OUTPUT[beam]
                dropped_by_load.update((beam, output) for output in range(first, first + ROUND_OUTPUTS))

        for beam in range(BEAMS):
            runs = self.enable_intervals(beam)
            for output in range(self.output_count):
                conditions = [self.enable_flag(runs, output), self.holdback_flag(output)]
                if (beam, output) in dropped_by_load:
                    conditions.append(FLAG_DROPPED)
                if FLAG_DROPPED in conditions:
                    continue
                flags[beam, output] = FLAG_OPTIONAL if FLAG_OPTIONAL in conditions else FLAG_WRITTEN
                words[beam, output], saturated = self.compute_word(beam, output)
                saturations += saturated

        reads = [self.registers.read(sample + self.landing, address)
                 for sample, address in self.stimulus.reads]
        return Result(flags, words, reads, loads, clamps, saturations, updates)


# Case files

def element_word(samples_row):
    word = 0
    for element, (value_i, value_q) in enumerate(samples_row):
        word |= ((int(value_q) & 0xFF) << 8 | (int(value_i) & 0xFF)) << (16 * element)
    return word


def parse_elements(path, elements=ELEMENTS):
    rows = []
    for line in hex_lines(path):
        if len(line) != 4 * elements:
            raise ValueError(f"{path}: '{line}' is not {4 * elements} hex digits, {elements} elements")
        word = int(line, 16)
        rows.append([(sign_extend(word >> (16 * element), 8), sign_extend(word >> (16 * element + 8), 8))
                     for element in range(elements)])
    return np.array(rows, dtype=np.int64)


def parse_stimulus(folder, elements=ELEMENTS):
    """Rebuild a Stimulus from a case folder."""
    folder = Path(folder)
    settings = {}
    setup, writes, reads, resets, after_reset = [], [], [], [], []
    for line in (folder / "stimulus.txt").read_text().splitlines():
        fields = line.split("#", 1)[0].split()
        if not fields:
            continue
        if fields[0] in ("samples", "period", "first_sync"):
            settings[fields[0]] = int(fields[1])
        elif fields[0] == "coef":
            settings["coef"] = folder / fields[1]
        elif fields[0] == "setup" and fields[1] == "write":
            setup.append((int(fields[2], 16), int(fields[3], 16)))
        elif fields[0] == "at" and fields[2] == "write":
            writes.append((int(fields[1]), int(fields[3], 16), int(fields[4], 16)))
        elif fields[0] == "at" and fields[2] == "read":
            reads.append((int(fields[1]), int(fields[3], 16)))
        elif fields[0] == "at" and fields[2] == "smp_reset":
            resets.append((int(fields[1]), int(fields[3])))
        elif fields[0] == "after_reset" and fields[1] == "write":
            after_reset.append((int(fields[2], 16), int(fields[3], 16)))
        else:
            raise ValueError(f"{folder / 'stimulus.txt'}: cannot parse '{line}'")
    samples = parse_elements(folder / "elm.hex", elements)
    if len(samples) != settings["samples"]:
        raise ValueError(f"{folder}: elm.hex has {len(samples)} samples, stimulus says {settings['samples']}")
    return Stimulus(samples=samples, first_sync=settings["first_sync"], period=settings["period"],
                    coefficients=read_hex(settings["coef"]), setup=setup, writes=writes,
                    reads=reads, resets=resets, after_reset=after_reset)


def parse_expect(path):
    entries = {}
    for line in Path(path).read_text().splitlines():
        fields = line.split("#", 1)[0].split()
        if fields:
            output, beam, flag = int(fields[0]), int(fields[1]), int(fields[2])
            entries[(output, beam)] = (flag, int(fields[3], 16), int(fields[4], 16))
    return entries


def main():
    parser = argparse.ArgumentParser(description="Recompute a case folder with the model at one landing time.")
    parser.add_argument("case", type=Path)
    parser.add_argument("--landing", type=int, default=0)
    parser.add_argument("--elements", type=int, default=ELEMENTS, help="element count of the case")
    arguments = parser.parse_args()

    stimulus = parse_stimulus(arguments.case, arguments.elements)
    result = Model(stimulus, arguments.landing).run()
    expected = parse_expect(arguments.case / "expect.txt")

    mismatches = 0
    for beam in range(BEAMS):
        for output in range(result.flags.shape[1]):
            flag, data, alternative = expected[(output, beam)]
            mine = int(result.flags[beam, output])
            if mine == FLAG_DROPPED and flag == FLAG_WRITTEN or mine == FLAG_WRITTEN and flag == FLAG_DROPPED:
                mismatches += 1
            elif mine != FLAG_DROPPED and flag != FLAG_DROPPED and result.words[beam, output] not in (data, alternative):
                mismatches += 1
    print(f"{arguments.case.name}: {result.flags.size} words, {mismatches} differ from expect.txt")
    raise SystemExit(1 if mismatches else 0)


if __name__ == "__main__":
    main()
