#!/usr/bin/env python3
"""Six-tap fractional-delay interpolator and its coefficient file."""

import argparse
from pathlib import Path

import numpy as np

TAPS = 6
PHASES = 256
TAP_BITS = 10
TAP_ONE = 256
TAP_MIN = -(1 << (TAP_BITS - 1))
TAP_MAX = (1 << (TAP_BITS - 1)) - 1
ALPHA = 0.67

CASES = Path(__file__).resolve().parent.parent / "tests" / "cases"


def tap_offsets(phase):
    """Position of each tap relative to the interpolated point, in samples."""
    return np.arange(TAPS) - 3 + phase / PHASES


def design_phase(phase, alpha=ALPHA):
    """Least-squares taps for a flat spectrum over |f| < alpha * Nyquist.

    The band-limited autocorrelation is sinc(alpha * t), so the normal
    equations are R h = r with R[i, j] = sinc(alpha (t_i - t_j)) and
    r[i] = sinc(alpha t_i).
    """
    offsets = tap_offsets(phase)
    matrix = np.sinc(alpha * (offsets[:, None] - offsets[None, :]))
    target = np.sinc(alpha * offsets)
    return np.linalg.solve(matrix, target)


def design(alpha=ALPHA):
    return np.array([design_phase(phase, alpha) for phase in range(PHASES)])


def round_half_away(value):
    return int(np.sign(value) * np.floor(abs(value) + 0.5))


def quantize(taps):
    """Taps as 10-bit integers with 256 standing for 1.0."""
    return [[min(TAP_MAX, max(TAP_MIN, round_half_away(TAP_ONE * tap))) for tap in row]
            for row in taps]


def pack(row):
    word = 0
    for index, tap in enumerate(row):
        word |= (tap & ((1 << TAP_BITS) - 1)) << (TAP_BITS * index)
    return word


def unpack(word):
    taps = []
    for index in range(TAPS):
        field = (word >> (TAP_BITS * index)) & ((1 << TAP_BITS) - 1)
        taps.append(field - (1 << TAP_BITS) if field >> (TAP_BITS - 1) else field)
    return taps


def words(alpha=ALPHA):
    return [pack(row) for row in quantize(design(alpha))]


def peak_error(taps, band=ALPHA, points=401):
    """Largest |H(f) - 1| over every phase and |f| < band * Nyquist.

    H is the filter's complex gain for a tone, relative to an ideal delay to
    the interpolated point. Frequencies are in cycles per sample.
    """
    frequencies = np.linspace(-band / 2, band / 2, points)
    worst = 0.0
    for phase in range(PHASES):
        offsets = tap_offsets(phase)
        response = np.exp(2j * np.pi * np.outer(frequencies, offsets)) @ np.asarray(taps[phase])
        worst = max(worst, float(np.max(np.abs(response - 1))))
    return worst


def write_hex(path, coefficient_words):
    path.write_text("".join(f"{word:016x}\n" for word in coefficient_words))


def read_hex(path):
    return [int(line, 16) for line in Path(path).read_text().split()]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--alpha", type=float, default=ALPHA)
    parser.add_argument("--output", type=Path, default=CASES / "coef.hex")
    arguments = parser.parse_args()

    exact = design(arguments.alpha)
    quantized = quantize(exact)
    scaled = np.array(quantized) / TAP_ONE

    # The memo quotes its 2% over 95% of the design band, so both are shown
    print(f"alpha {arguments.alpha}")
    for share in (0.95, 1.0):
        band = share * arguments.alpha
        print(f"peak_error band={band:.4f} float={peak_error(exact, band):.5f} "
              f"quantized={peak_error(scaled, band):.5f}")
    print(f"largest_tap {int(np.max(np.abs(quantized)))}")

    arguments.output.parent.mkdir(parents=True, exist_ok=True)
    write_hex(arguments.output, [pack(row) for row in quantized])
    print(f"wrote {arguments.output}")


if __name__ == "__main__":
    main()
