#!/usr/bin/env python3
# Timing-offset sweep of the cancel

import cmath
import math
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import ifd_model as ifd

PILOT_SPACING = 4
RB_SUBCARRIERS = 12
HYPOTHESIS = 9
SYMBOL = 3
CELLS = [17 + 61 * (h >> 1) for h in range(ifd.HYPOTHESES)]
PORTS = [h & 1 for h in range(ifd.HYPOTHESES)]

# The cancel must remove at least 75% of the interferer (6 dB) and the per-RB power must lie within 3 dB
MIN_REMOVED = 0.75
MAX_POWER_ERROR_DB = 3.0

OFFSETS_US = [0.0, 0.05, 0.1, 0.15, 0.2, 0.25, 0.3, 0.4, 0.5, 0.6, 0.8, 1.0]
SPACINGS_KHZ = [15, 30]


def cancel_figures(offset_us, spacing_khz, rb_count=273, amplitude=6000.0):
    # Cancel one noise-free interferer whose channel turns by a fixed phase from pilot to pilot
    words = ifd.sequence_words(SYMBOL, CELLS, PORTS, rb_count)
    pilots = ifd.PILOTS_PER_RB * rb_count
    reference = [complex(*s) for s in ifd.references(words, HYPOTHESIS, pilots)]
    turn = -2 * math.pi * spacing_khz * 1e3 * offset_us * 1e-6 * PILOT_SPACING
    gain = amplitude / math.sqrt(2)
    signal = [gain * cmath.exp(1j * turn * m) * reference[m] for m in range(pilots)]
    samples = [(round(y.real), round(y.imag)) for y in signal]

    lane = ifd.Lane()
    lane.store_symbol(0, samples)
    before = ifd.residual_power(lane.residual[0])
    results = lane.command(ifd.KIND_CANCEL, 0, 0, HYPOTHESIS, words)
    after = results[-1].data

    # Take the median of the interior RBs, since the two edge RBs use a shifted window
    interior = sorted(r.data * 256 for r in results[1:rb_count - 1])
    reported = interior[len(interior) // 2] / gain ** 2
    removed = 1 - after / before
    return {
        "offset_us": offset_us,
        "spacing_khz": spacing_khz,
        "turn_per_rb": abs(math.degrees(turn * RB_SUBCARRIERS / PILOT_SPACING)),
        "removed": removed,
        "depth_db": -10 * math.log10(after / before) if after else math.inf,
        "error_db": 10 * math.log10(reported) if reported else -math.inf,
    }


def meets(figures):
    return figures["removed"] >= MIN_REMOVED and abs(figures["error_db"]) <= MAX_POWER_ERROR_DB


def largest_offset(spacing_khz, step_us=0.005, limit_us=2.0):
    # Walk up in steps until the first offset that misses the criterion
    offset = 0.0
    while offset + step_us <= limit_us:
        if not meets(cancel_figures(offset + step_us, spacing_khz)):
            return offset
        offset = round(offset + step_us, 6)
    return offset


def main():
    print(f"criterion: removed >= {100 * MIN_REMOVED:.0f}% and |power error| <= {MAX_POWER_ERROR_DB} dB")
    for spacing in SPACINGS_KHZ:
        for offset in OFFSETS_US:
            figures = cancel_figures(offset, spacing)
            print(f"  {spacing:2d} kHz, {offset:4.2f} us: {figures['turn_per_rb']:6.1f} deg per RB, "
                  f"removed {100 * figures['removed']:7.1f}% ({figures['depth_db']:5.1f} dB), "
                  f"power error {figures['error_db']:6.1f} dB, {'meets' if meets(figures) else 'misses'}")

    print("largest offset that meets the criterion, in steps of 0.005 us")
    for spacing in SPACINGS_KHZ:
        offset = largest_offset(spacing)
        figures = cancel_figures(offset, spacing)
        print(f"  {spacing:2d} kHz: {offset:.3f} us ({figures['turn_per_rb']:.1f} deg per RB, "
              f"removed {100 * figures['removed']:.1f}%, power error {figures['error_db']:.2f} dB)")


if __name__ == "__main__":
    main()
