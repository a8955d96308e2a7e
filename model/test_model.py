"""Checks of the reference model, the filter and the generated cases."""

import dataclasses
import math
import re
from pathlib import Path

import numpy as np
import pytest

import dbf_model as model
import design_filter
import gen_cases

REPOSITORY = Path(__file__).resolve().parent.parent
CASE_NAMES = ("workload", "steps", "swap", "coefrw", "smp_reset", "idle_restart")
EXTRA_CASE_NAMES = ("short_low", "short_high")
FIRST_SYNC = 300

# Element counts of the six-element block and of E8
ELEMENT_COUNTS = (6, 8)


# Small stimuli

def quiet_rows():
    return [model.TrackRow(dstart=0x1000, dstep=0, pstart=0, pstep=0, mstart=0, mstep=0)] * 64


def make_stimulus(rows, samples, period=36, ctrl=0x1F, writes=(), resets=(), after_reset=()):
    setup = []
    for index, row in enumerate(rows):
        if row is None:
            continue
        word = row.word()
        setup += [(model.TABLE_BASE + 8 * index, word & 0xFFFFFFFF),
                  (model.TABLE_BASE + 8 * index + 4, word >> 32)]
    setup.append((model.CTRL_ADDRESS, ctrl))
    return model.Stimulus(samples=samples, first_sync=FIRST_SYNC, period=period,
                          coefficients=design_filter.read_hex(design_filter.CASES / "coef.hex"),
                          setup=setup, writes=list(writes), resets=list(resets),
                          after_reset=list(after_reset))


def silence(count, elements=model.ELEMENTS):
    return np.zeros((count, elements, 2), dtype=np.int64)


def tone_samples(count, frequency, amplitude, sounding=(0,), elements=model.ELEMENTS):
    time = np.arange(count)
    samples = np.zeros((count, elements, 2), dtype=np.int64)
    for element in sounding:
        samples[:, element, 0] = np.round(amplitude * np.cos(2 * np.pi * frequency * time))
        samples[:, element, 1] = np.round(amplitude * np.sin(2 * np.pi * frequency * time))
    return samples


# Number formats and arithmetic

def test_sign_extend_and_saturation():
    assert model.sign_extend(0x3FF, 10) == -1
    assert model.sign_extend(0x200, 10) == -512
    assert model.sign_extend(0x1FF, 10) == 511
    assert model.sat16(40000) == 32767
    assert model.sat16(-40000) == -32768
    assert model.round_half_away(2.5) == 3
    assert model.round_half_away(-2.5) == -3
    assert model.round_half_away(-2.49) == -2


def test_interpolator_rounding():
    unity = [0, 0, 0, 256, 0, 0]
    assert model.interpolate(unity, [0, 0, 0, 127, 0, 0]) == 1016
    assert model.interpolate(unity, [0, 0, 0, -128, 0, 0]) == -1024
    assert model.interpolate([1, 0, 0, 0, 0, 0], [15, 0, 0, 0, 0, 0]) == 0
    assert model.interpolate([1, 0, 0, 0, 0, 0], [16, 0, 0, 0, 0, 0]) == 1
    assert model.interpolate([1, 0, 0, 0, 0, 0], [-16, 0, 0, 0, 0, 0]) == 0
    assert model.interpolate([1, 0, 0, 0, 0, 0], [-17, 0, 0, 0, 0, 0]) == -1
    largest = model.interpolate([-512] * 6, [-128] * 6)
    assert largest == (6 * 512 * 128 + 16) >> 5 and largest < 1 << 15


def test_beam_word_rounding_and_saturation():
    word, saturated = model.beam_word([(1016, 0, 511, 0)])
    assert word == (1016 * 511 + 256) >> 9 and not saturated
    word, _ = model.beam_word([(0, -1, 0, 1)])
    assert word == 0
    word, _ = model.beam_word([(0, 1016, 511, 0)])
    assert word >> 16 == 1014 and word & 0xFFFF == 0
    word, saturated = model.beam_word([(-12000, 12000, 1000, 0)] * model.ELEMENTS)
    assert saturated and word & 0xFFFF == 0x8000 and word >> 16 == 0x7FFF


def test_complex_gain():
    assert model.complex_gain(0, 128 << 8) == (511, 0)
    assert model.complex_gain(256 << 6, 128 << 8) == (0, 511)
    assert model.complex_gain(512 << 6, 128 << 8) == (-511, 0)
    assert model.complex_gain(0, 255 << 8) == ((255 * 511 + 64) >> 7, 0)
    assert model.complex_gain(0, 0xFF) == (0, 0)
    assert model.complex_gain(63, 128 << 8) == (511, 0)


def test_sine_quarter_table_matches_formula():
    quarter = [model.round_half_away(511 * math.sin(2 * math.pi * index / 1024)) for index in range(257)]
    for index in range(1024):
        quadrant, offset = divmod(index, 256)
        sine = quarter[offset] if quadrant % 2 == 0 else quarter[256 - offset]
        cosine = quarter[256 - offset] if quadrant % 2 == 0 else quarter[offset]
        sine = -sine if quadrant >= 2 else sine
        cosine = -cosine if quadrant in (1, 2) else cosine
        assert model.cos_sin(index) == (cosine, sine), index


def test_sine_rom_of_the_rtl_matches_model():
    text = (REPOSITORY / "rtl" / "dbf_sine_rom.sv").read_text()
    entries = {int(offset): int(value) for offset, value in
               re.findall(r"8'd(\d+)\s*:\s*quarter\s*=\s*9'd(\d+)", text)}
    assert len(entries) == 256
    for offset, value in entries.items():
        assert model.cos_sin(offset)[1] == value, offset


# Track rows and registers

def test_track_row_fields_match_interface():
    row = model.TrackRow(dstart=0xABCD, dstep=-2, pstart=0x2A5, pstep=-3, mstart=0x81, mstep=-1)
    word = row.word()
    assert word & 0xFFFF == 0xABCD
    assert (word >> 16) & 0x3FFF == 0x3FFE
    assert (word >> 30) & 0x3FF == 0x2A5
    assert (word >> 40) & 0xFFF == 0xFFD
    assert (word >> 52) & 0xFF == 0x81
    assert word >> 60 == 0xF
    assert model.TrackRow.from_word(word) == row
    with pytest.raises(ValueError):
        model.TrackRow(0, 0x2000, 0, 0, 0, 0).word()


def test_register_map():
    registers = model.Registers([0] * 256)
    registers.write(1, 0x1000 + 8 * 37, 0x89ABCDEF)
    registers.write(2, 0x1000 + 8 * 37 + 4, 0x01234567)
    assert registers.table[37].at(3) == 0x0123456789ABCDEF
    assert registers.read(3, 0x1000 + 8 * 37 + 4) == 0x01234567

    # Low half held, written with whatever high half comes next
    registers.write(4, 0x1000, 0x11111111)
    registers.write(5, 0x1000 + 8 * 5 + 4, 0x22222222)
    assert registers.table[5].at(6) == 0x2222222211111111
    assert registers.table[0].at(6) is None

    registers.write(7, 0x8000 + 0x800 + 8 * 9, 0xAAAAAAAA)
    registers.write(8, 0x8000 + 0x800 + 8 * 9 + 4, 0x5)
    for slice_index in range(model.BEAMS):
        assert registers.coefficients[slice_index][1][9].at(9) == 0x5AAAAAAAA
        assert registers.read(9, 0x4000 + 0x1000 * slice_index + 0x800 + 8 * 9 + 4) == 0x5
    registers.write(10, 0x4000 + 0x1000 * 2 + 8 * 3, 0x1)
    registers.write(11, 0x4000 + 0x1000 * 2 + 8 * 3 + 4, 0x2)
    assert registers.coefficients[2][0][3].at(12) == 0x200000001
    assert registers.coefficients[1][0][3].at(12) == 0

    registers.write(13, model.CTRL_ADDRESS, 0xFFFFFFFF)
    assert registers.read(14, model.CTRL_ADDRESS) == 0x3F
    with pytest.raises(model.ModelError):
        registers.write(15, 0x2000, 0)


def test_held_halves_across_a_reset():
    registers = model.Registers([0] * 256)
    registers.write(1, 0x1000, 0x11111111)
    registers.write(2, 0x4000 + 0x1000 * 2, 0x33333333)
    registers.reset(3)
    registers.write(4, 0x1000 + 8 * 5 + 4, 0x22222222)
    registers.write(5, 0x4000 + 0x1000 * 2 + 8 * 7 + 4, 0x44444444)
    assert registers.table[5].at(6) == 0x2222222200000000
    assert registers.coefficients[2][0][7].at(6) == 0x4444444433333333


@pytest.mark.parametrize("elements", ELEMENT_COUNTS)
def test_table_rows_of_element_beams(elements):
    """Row 32k + Eb + e feeds element e of beam b, and the rows past 4E in a bank are never read."""
    rows = [None] * model.TABLE_ROWS
    for bank in range(2):
        for beam in range(model.BEAMS):
            for element in range(elements):
                delay = 0x1000 + 0x100 * (elements * beam + element) + 0x40 * bank
                rows[model.BANK_ROWS * bank + elements * beam + element] = model.TrackRow(
                    dstart=delay, dstep=0, pstart=0, pstep=0, mstart=128, mstep=0)
    assert rows.count(None) == 2 * (model.BANK_ROWS - model.BEAMS * elements)
    period = 36
    stimulus = make_stimulus(rows, silence(1000, elements), period=period, ctrl=0x1F,
                             writes=[(FIRST_SYNC + 3 * period + 5, model.CTRL_ADDRESS, 0x3F)])
    result = model.Model(stimulus).run()
    assert result.loads == [0, 4 * period // model.ROUND_SAMPLES]
    assert len(result.updates[0]) == elements
    for beam in range(model.BEAMS):
        for element in range(elements):
            delays = [update.delay for update in result.updates[beam][element][1:]]
            slot = elements * beam + element
            assert delays[0] == (0x1000 + 0x100 * slot) << 8
            assert delays[-1] == (0x1000 + 0x100 * slot + 0x40) << 8


@pytest.mark.parametrize("elements", ELEMENT_COUNTS)
def test_coefficient_memory_of_each_element(elements):
    """Memory 0 serves the lower half of the elements (0 to 2, or 0 to 3 in E8), memory 1 the upper half."""
    rows = [model.TrackRow(dstart=0x1000, dstep=0, pstart=0, pstep=0, mstart=128, mstep=0)] * model.TABLE_ROWS
    changed = design_filter.pack([0, 0, 0, 0, 256, 0])
    outcomes = {}
    for memory in range(model.MEMORIES):
        for element in range(elements):
            samples = tone_samples(700, 0.05, 100, sounding=(element,), elements=elements)
            stimulus = make_stimulus(rows, samples, ctrl=0x11)
            stimulus.setup[:0] = [(model.BROADCAST_BASE + model.MEMORY_STRIDE * memory, changed & 0xFFFFFFFF),
                                  (model.BROADCAST_BASE + model.MEMORY_STRIDE * memory + 4, changed >> 32)]
            plain = make_stimulus(rows, samples, ctrl=0x11)
            words = model.Model(stimulus).run().words[0]
            outcomes[memory, element] = not np.array_equal(words, model.Model(plain).run().words[0])
    half = elements // 2
    for element in range(elements):
        assert outcomes[element // half, element] and not outcomes[1 - element // half, element], element


def test_load_requests():
    registers = model.Registers([0] * 256)
    registers.write(1, model.CTRL_ADDRESS, 0x0F)
    registers.write(2, model.CTRL_ADDRESS, 0x2F)
    registers.write(3, model.CTRL_ADDRESS, 0x3F)
    registers.write(4, model.CTRL_ADDRESS, 0x1F)
    registers.write(5, model.CTRL_ADDRESS, 0x1E)
    assert registers.load_requests == [3, 4]


# Delay clamp

def test_clamp_limits():
    assert model.clamp_delay(0x01FFFF) == (0x020000, True)
    assert model.clamp_delay(0x020000) == (0x020000, False)
    assert model.clamp_delay(0xFEFFFF) == (0xFEFFFF, False)
    assert model.clamp_delay(0xFF0000) == (0xFEFFFF, True)


def test_clamp_in_generator():
    rows = quiet_rows()
    rows[0] = model.TrackRow(dstart=0x0280, dstep=-4000, pstart=0, pstep=0, mstart=128, mstep=0)
    rows[1] = model.TrackRow(dstart=0xFE00, dstep=4000, pstart=0, pstep=0, mstart=128, mstep=0)
    rows[2] = model.TrackRow(dstart=0x0100, dstep=0, pstart=0, pstep=0, mstart=128, mstep=0)
    rows[3] = model.TrackRow(dstart=0xFFFF, dstep=0, pstart=0, pstep=0, mstart=128, mstep=0)
    stimulus = make_stimulus(rows, silence(700))
    result = model.Model(stimulus).run()
    delays = [[update.delay for update in result.updates[0][element][1:]] for element in range(4)]
    assert delays[0][0] == 0x028000
    assert delays[0][1] == 0x028000 - 4000
    assert min(delays[0]) == 0x020000 and delays[0][-1] == 0x020000
    assert max(delays[1]) == 0xFEFFFF and delays[1][-1] == 0xFEFFFF
    assert set(delays[2]) == {0x020000}
    assert set(delays[3]) == {0xFEFFFF}
    assert result.clamps > 0


# Update timing

@pytest.mark.parametrize("beam", range(model.BEAMS))
def test_update_output_is_first_at_or_after_update_sample(beam):
    for round_index in range(20):
        update_sample = model.ROUND_SAMPLES * round_index + 2 * beam + 4
        first = model.ROUND_OUTPUTS * round_index + model.SLOT_OUTPUT[beam]
        assert model.reference_sample(first) >= update_sample
        assert model.reference_sample(first - 1) < update_sample


@pytest.mark.parametrize("elements", ELEMENT_COUNTS)
def test_update_takes_effect_at_slot_output(elements):
    rows = quiet_rows()
    for beam in range(model.BEAMS):
        rows[elements * beam + elements - 1] = model.TrackRow(dstart=0x1000, dstep=256, pstart=0, pstep=0,
                                                              mstart=128, mstep=0)
    stimulus = make_stimulus(rows, silence(700, elements))
    result = model.Model(stimulus).run()
    for beam in range(model.BEAMS):
        updates = result.updates[beam][elements - 1][1:]
        assert [update.output for update in updates[:3]] == [model.SLOT_OUTPUT[beam] + 6 * r for r in range(3)]
        assert [update.sample - FIRST_SYNC for update in updates[:3]] == [2 * beam + 4 + 9 * r for r in range(3)]
        assert [update.delay for update in updates[:3]] == [0x100000, 0x100100, 0x100200]


def test_load_at_next_sync_drops_six_outputs():
    rows = quiet_rows()
    period = 36
    write_sample = FIRST_SYNC + 3 * period + 5
    stimulus = make_stimulus(rows, silence(1000), period=period, ctrl=0x0F,
                             writes=[(write_sample, model.CTRL_ADDRESS, 0x1F)])
    for landing in (0, 16):
        result = model.Model(stimulus, landing).run()
        load_round = 4 * period // model.ROUND_SAMPLES
        assert result.loads == [load_round]
        for beam in range(model.BEAMS):
            first = model.ROUND_OUTPUTS * load_round + model.SLOT_OUTPUT[beam]
            assert result.flags[beam, first - 1] == model.FLAG_WRITTEN
            assert list(result.flags[beam, first:first + 6]) == [model.FLAG_DROPPED] * 6
            assert result.flags[beam, first + 6] == model.FLAG_WRITTEN


def test_load_request_counts_for_the_sync_after_its_landing_sample():
    sync = FIRST_SYNC + 36 * 4
    for landing, load_round in ((sync - 1, 16), (sync, 20)):
        stimulus = make_stimulus(quiet_rows(), silence(1000), ctrl=0x0F,
                                 writes=[(landing, model.CTRL_ADDRESS, 0x1F)])
        assert model.Model(stimulus).run().loads == [load_round]


# Window rule

@pytest.mark.parametrize("parity", (0, 1))
def test_window_interpolates_the_stated_time(parity):
    for fraction in range(256):
        for integer in (2, 17, 254):
            delay_register = integer << 16 | fraction << 8
            output = 40 + parity
            lag, phase = model.window_lag_and_phase(output, delay_register)
            point = model.reference_sample(output) - lag - 2 - phase / 256
            assert point == pytest.approx(1.5 * output - 2 - (integer + fraction / 256))
            assert lag - integer == (1 if parity and fraction >= 128 else 0)


# Filter

def test_filter_file_matches_design():
    words = design_filter.read_hex(design_filter.CASES / "coef.hex")
    assert words == design_filter.words()
    assert all(word >> 60 == 0 for word in words)
    assert design_filter.unpack(words[0]) == [0, 0, 0, 256, 0, 0]
    for word in words:
        assert abs(sum(design_filter.unpack(word)) - 256) <= 6


def test_filter_peak_error():
    exact = design_filter.design()
    quantized = np.array(design_filter.quantize(exact)) / 256
    band = 0.95 * design_filter.ALPHA
    assert 0.015 < design_filter.peak_error(exact, band) < 0.021
    assert design_filter.peak_error(quantized, band) < 0.025


# Review case R1: a delay ramp across integer boundaries against an ideal delay

TONE_FREQUENCY = 0.3
TONE_AMPLITUDE = 100

# A unity tap gives yr = 256 x / 32, eight times the sample
UNITY_TAP_GAIN = 8


class BrokenStream(model.Model):
    """Delay line without the step fix: it repeats a sample on a rise and skips one on a fall."""

    def window(self, beam, element, output, lag):
        updates = self.updates[beam][element]
        samples = [update.sample for update in updates]
        carry = lag - (self.in_force_delay(beam, element, output) >> 16)
        newest = self.sample_of(output) - carry
        window = []
        for sample in range(newest - 5, newest + 1):
            update = updates[np.searchsorted(samples, sample, side="right") - 1]
            window.append(self.samples[sample - (update.delay >> 16), element])
        return np.array(window)

    def in_force_delay(self, beam, element, output):
        index = np.searchsorted(self.update_outputs[beam][element], output, side="right") - 1
        return self.updates[beam][element][index].delay


def ramp_stimulus():
    rows = quiet_rows()
    rows[0] = model.TrackRow(dstart=0x0AC0, dstep=2900, pstart=0, pstep=0, mstart=128, mstep=0)
    rows[model.ELEMENTS] = model.TrackRow(dstart=0x1140, dstep=-2900, pstart=0, pstep=0, mstart=128, mstep=0)
    samples = tone_samples(FIRST_SYNC + 1500, TONE_FREQUENCY, TONE_AMPLITUDE)
    return make_stimulus(rows, samples, ctrl=0x13)


def ramp_errors(model_class):
    stimulus = ramp_stimulus()
    engine = model_class(stimulus)
    result = engine.run()
    errors = {}
    for beam in (0, 1):
        updates = result.updates[beam][0]
        outputs = [update.output for update in updates]
        worst = 0.0
        for output in np.flatnonzero(result.flags[beam] == model.FLAG_WRITTEN):
            update = updates[np.searchsorted(outputs, output, side="right") - 1]
            delay = update.delay / 65536
            point = FIRST_SYNC + 1.5 * output - 2 - delay
            gain = complex(*model.complex_gain(update.phase, update.magnitude)) / 512
            ideal = UNITY_TAP_GAIN * gain * TONE_AMPLITUDE * np.exp(2j * np.pi * TONE_FREQUENCY * point)
            word = int(result.words[beam, output])
            actual = complex(model.sign_extend(word, 16), model.sign_extend(word >> 16, 16))
            worst = max(worst, abs(actual - ideal))
        errors[beam] = worst
    return errors, result


def ramp_bound():
    taps = np.array(design_filter.quantize(design_filter.design())) / 256
    filter_error = design_filter.peak_error(taps, 2 * TONE_FREQUENCY, points=3)
    largest_sum = max(np.sum(np.abs(row)) for row in taps)
    rounding = 0.5 * math.sqrt(2) * (largest_sum + 1 / 8)
    gain = 511 / 512
    return UNITY_TAP_GAIN * gain * (TONE_AMPLITUDE * filter_error + rounding) + 0.5 * math.sqrt(2) + 0.5


def test_ramp_crosses_integer_boundaries_both_ways():
    _, result = ramp_errors(model.Model)
    rising = {update.delay >> 16 for update in result.updates[0][0][1:]}
    falling = {update.delay >> 16 for update in result.updates[1][0][1:]}
    assert {10, 11, 12, 13} <= rising
    assert {17, 16, 15, 14} <= falling
    assert len({(update.delay >> 8) & 0xFF for update in result.updates[0][0][1:]}) > 100


def test_ramp_stays_within_filter_error():
    errors, _ = ramp_errors(model.Model)
    bound = ramp_bound()
    assert 2 < bound < 30
    for beam, error in errors.items():
        assert error <= bound, f"beam {beam}: error {error:.2f} over bound {bound:.2f}"


@pytest.mark.parametrize("beam", (0, 1), ids=("repeated_sample", "skipped_sample"))
def test_broken_stream_exceeds_filter_error(beam):
    errors, _ = ramp_errors(BrokenStream)
    assert errors[beam] > 3 * ramp_bound()


# Reset, hold-back and rejoin

def test_holdback_after_reset():
    rows = quiet_rows()
    for slot in range(model.BANK_ROWS):
        rows[slot] = model.TrackRow(dstart=0x1800, dstep=0, pstart=0, pstep=0, mstart=128, mstep=0)
    reset_sample = FIRST_SYNC + 36 * 5 + 1
    stimulus = make_stimulus(rows, tone_samples(1400, 0.1, 60), resets=[(reset_sample, 40)],
                             after_reset=[(model.CTRL_ADDRESS, 0x1F)])
    result = model.Model(stimulus).run()
    release = reset_sample + 10
    for output in range(result.flags.shape[1]):
        fifo = FIRST_SYNC + 1.5 * output
        if reset_sample + 1 <= fifo < release + model.HOLDBACK_SAMPLES - 1 - model.FIFO_LAG - 1:
            assert (result.flags[:, output] == model.FLAG_DROPPED).all(), output
        if fifo >= release + model.HOLDBACK_SAMPLES + 1:
            assert (result.flags[:, output] == model.FLAG_WRITTEN).all(), output


def large_delay_reset_stimulus():
    rows = quiet_rows()
    for slot in range(model.BANK_ROWS):
        rows[slot] = model.TrackRow(dstart=0xFE00, dstep=0, pstart=0, pstep=0, mstart=128, mstep=0)
    return make_stimulus(rows, tone_samples(1400, 0.1, 60), resets=[(FIRST_SYNC + 36 * 5 + 1, 40)],
                         after_reset=[(model.CTRL_ADDRESS, 0x1F)])


def test_large_delay_after_reset_reads_only_fresh_memory():
    model.Model(large_delay_reset_stimulus()).run()


def test_memory_depth_alone_is_too_short_a_holdback(monkeypatch):
    monkeypatch.setattr(model, "HOLDBACK_SAMPLES", 256)
    with pytest.raises(model.ModelError):
        model.Model(large_delay_reset_stimulus()).run()


def test_rejoin_at_first_output_of_next_sync():
    rows = quiet_rows()
    period = 36
    enable = FIRST_SYNC + 6 * period + 2
    stimulus = make_stimulus(rows, silence(1000), ctrl=0x1D,
                             writes=[(enable, model.CTRL_ADDRESS, 0x1F)])
    result = model.Model(stimulus, 16).run()
    first = model.ROUND_OUTPUTS * (7 * period // model.ROUND_SAMPLES) + model.SLOT_OUTPUT[1]
    assert (result.flags[1, :first] == model.FLAG_DROPPED).all()
    assert (result.flags[1, first:] == model.FLAG_WRITTEN).all()


def test_generator_runs_with_every_beam_stopped():
    rows = quiet_rows()
    rows[0] = model.TrackRow(dstart=0x1000, dstep=256, pstart=0, pstep=64, mstart=128, mstep=1)
    stimulus = make_stimulus(rows, silence(700), ctrl=0x10)
    result = model.Model(stimulus).run()
    updates = result.updates[0][0][1:]
    assert len(updates) > 40
    assert updates[40].delay == 0x100000 + 40 * 256
    assert updates[40].phase == 40 * 64 and updates[40].magnitude == (128 << 8) + 40
    assert (result.flags == model.FLAG_DROPPED).all()


def test_element_count_must_fit_memories_and_banks():
    for elements in (7, 10):
        with pytest.raises(model.ModelError):
            model.Model(make_stimulus(quiet_rows(), silence(700, elements)))


# Generated cases

def case_folder(name, elements):
    folders = gen_cases.EXTRA_FOLDERS if name in EXTRA_CASE_NAMES else gen_cases.CASE_FOLDERS
    return folders[elements] / name


@pytest.mark.parametrize("elements", ELEMENT_COUNTS)
@pytest.mark.parametrize("name", CASE_NAMES + EXTRA_CASE_NAMES)
def test_case_files_agree_with_model(name, elements):
    folder = case_folder(name, elements)
    stimulus = model.parse_stimulus(folder, elements)
    assert stimulus.elements == elements
    expected = model.parse_expect(folder / "expect.txt")
    result = model.Model(stimulus).run()
    assert len(expected) == result.flags.size
    for (output, beam), (flag, data, alternative) in expected.items():
        mine = result.flags[beam, output]
        if flag != model.FLAG_OPTIONAL:
            assert mine == flag, (output, beam)
        if flag != model.FLAG_DROPPED and mine != model.FLAG_DROPPED:
            assert result.words[beam, output] in (data, alternative), (output, beam)
    reads = [line.split() for line in (folder / "stimulus.txt").read_text().splitlines()
             if line.startswith("at ") and line.split()[2] == "read"]
    assert [int(fields[4], 16) for fields in reads] == result.reads


def test_case_check_fails_on_a_late_coefficient_rewrite():
    folder = design_filter.CASES / "coefrw"
    stimulus = model.parse_stimulus(folder)
    expected = model.parse_expect(folder / "expect.txt")
    result = model.Model(stimulus, landing=60).run()
    differ = sum(1 for (output, beam), (flag, data, alternative) in expected.items()
                 if flag == model.FLAG_WRITTEN and result.words[beam, output] not in (data, alternative))
    assert differ > 0


@pytest.mark.parametrize("elements", ELEMENT_COUNTS)
def test_case_files_name_their_generator_and_coefficients(elements):
    command = "model/gen_cases.py" + ("" if elements == model.ELEMENTS else f" --elements {elements}")
    for name in CASE_NAMES + ("stops",) + EXTRA_CASE_NAMES:
        folder = case_folder(name, elements)
        for file_name, comment in (("stimulus.txt", "#"), ("expect.txt", "#"), ("elm.hex", "//")):
            first = (folder / file_name).open().readline()
            assert first == f"{comment} Generated by {command} from the reference model. Do not edit.\n", folder
        coef = [line.split()[1] for line in (folder / "stimulus.txt").read_text().splitlines()
                if line.startswith("coef ")]
        assert len(coef) == 1 and (folder / coef[0]).resolve() == design_filter.CASES / "coef.hex"


@pytest.mark.parametrize("elements", ELEMENT_COUNTS)
def test_short_syncs_take_every_element_in_turn(elements):
    covered = set()
    for builder in (gen_cases.short_low, gen_cases.short_high):
        case = builder(elements)
        result = model.Model(case.stimulus()).run()
        found = gen_cases.short_syncs(case, result)
        turns = [element for _, element in found]
        assert len(found) >= 16
        assert all(len(set(turns[index:index + 4])) == 4 for index in range(len(turns) - 3))
        covered |= set(turns)
    assert covered == set(range(elements))


@pytest.mark.parametrize("elements", ELEMENT_COUNTS)
def test_extra_case_folders_hold_what_their_builders_write(elements):
    """The committed extra cases are what their builders write, so the turns above hold for them."""
    for name in EXTRA_CASE_NAMES:
        written = model.parse_stimulus(case_folder(name, elements), elements)
        built = gen_cases.EXTRA_BUILDERS[name](elements)
        assert written.setup == built.setup
        assert np.array_equal(written.samples, built.samples)


@pytest.mark.parametrize("elements", ELEMENT_COUNTS)
def test_short_check_fails_on_a_second_rising_element(elements):
    case = gen_cases.short_low(elements)
    words = [low | high << 32 for (_, low), (_, high) in zip(case.setup[0::2], case.setup[1::2])]
    first = model.TrackRow.from_word(words[0])

    # The last element of beam 0 rises together with element 0
    last = elements - 1
    word = dataclasses.replace(first, dstart=first.dstart + 20 * 256).word()
    case.setup[2 * last:2 * last + 2] = [(gen_cases.row_address(last), word & 0xFFFFFFFF),
                                         (gen_cases.row_address(last) + 4, word >> 32)]
    result = model.Model(case.stimulus()).run()
    with pytest.raises(ValueError):
        gen_cases.check_short_elements(case, result, (0, 1, 2, 3))


def test_element_file_of_another_width_is_refused(tmp_path):
    folder = design_filter.CASES / "workload"
    lines = (folder / "elm.hex").read_text().splitlines()
    assert lines[0].startswith("//")
    assert len(model.parse_elements(folder / "elm.hex")) == len(lines) - 1
    wide = tmp_path / "elm.hex"
    wide.write_text("".join(f"0000{line}\n" for line in lines[1:]))
    with pytest.raises(ValueError):
        model.parse_elements(wide)


def test_element_files_of_six_and_eight_elements_are_told_apart():
    six = design_filter.CASES / "workload" / "elm.hex"
    eight = gen_cases.CASE_FOLDERS[8] / "workload" / "elm.hex"
    assert len(eight.read_text().splitlines()[1]) == 32
    assert model.parse_elements(eight, 8).shape[1:] == (8, 2)
    with pytest.raises(ValueError):
        model.parse_elements(eight)
    with pytest.raises(ValueError):
        model.parse_elements(six, 8)
