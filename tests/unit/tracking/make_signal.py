#!/usr/bin/env python3
"""Chirped QPSK test signals and stimulus files for the tracking unit testbench."""

import argparse
import math
import random

SAMPLE_LIMIT = 32767

# 10-sample symbols of amplitude 8000, chirping at 2 FFT bins (of 256) per 256-sample
# segment, handed off a quarter bin high with the rate 10% low.
FREQUENCY_STEP = 0.004

BASE = {
    "seed": 7,
    "length": 15600,
    "dump_length": 10,
    "symbol_shift": 2,
    "amplitude": 8000,
    "frequency": 0.031,
    "chirp": 2.0 / (256 * 256 * 4),
    "frequency_offset": 0.25 / 256,
    "chirp_scale": 0.9,
    "phase": 0.7,
    "pll_from": 300,
    "handoffs": [(300, None)],
    "frequency_steps": [],
    "gap_from": 4300,
    "valid_percent": 70,
    "late_marks": [],
    "expect_slips": False,
    "expect_lock": True,
}

CASES = {
    # Clean signal: lock, no slip
    "clean": dict(BASE),
    # A frequency step while locked drives the phase error across the 45-degree boundary
    "slip": dict(BASE, seed=11, length=12300, frequency_steps=[(9000, FREQUENCY_STEP)],
                 expect_slips=True),
    # Dump length below the minimum, a marked sample during tracking, a stop and a
    # second handoff
    "restart": dict(BASE, seed=5, length=14000, dump_length=8, pll_from=100,
                    handoffs=[(200, 2200), (2450, None)], late_marks=[1200],
                    gap_from=1000, valid_percent=80),
    # Clipped input and a symbol shift that saturates the derotator and the dump register
    "saturation": dict(BASE, seed=3, length=4000, amplitude=40000, dump_length=12,
                       symbol_shift=1, pll_from=50, handoffs=[(100, None)], gap_from=2000,
                       expect_lock=False),
}


def signal(case):
    """Integer I and Q samples, with symbol boundaries every D samples from the first handoff."""
    rng = random.Random(case["seed"])
    dump = max(10, case["dump_length"])
    first = case["handoffs"][0][0]
    symbols = [rng.randrange(4) for _ in range(case["length"] // dump + 2)]
    samples_i = []
    samples_q = []
    for n in range(case["length"]):
        offset = sum(2 * math.pi * step * (n - position)
                     for position, step in case["frequency_steps"] if n >= position)
        symbol = symbols[(n - first) // dump] if n >= first else 0
        angle = (2 * math.pi * (case["frequency"] * n + 0.5 * case["chirp"] * n * n)
                 + case["phase"] + offset + math.pi / 4 + symbol * math.pi / 2)
        value_i = round(case["amplitude"] * math.cos(angle))
        value_q = round(case["amplitude"] * math.sin(angle))
        samples_i.append(max(-SAMPLE_LIMIT - 1, min(SAMPLE_LIMIT, value_i)))
        samples_q.append(max(-SAMPLE_LIMIT - 1, min(SAMPLE_LIMIT, value_q)))
    return samples_i, samples_q


def handoff_words(case, position):
    """NCO frequency and rate words for a handoff at array position."""
    frequency = case["frequency"] + case["chirp"] * position + case["frequency_offset"]
    freq = round(frequency * 2**32) & 0xFFFFFFFF
    rate = round(case["chirp"] * case["chirp_scale"] * 2**32) & 0xFFFFFFFF
    return freq, rate


def write_stimulus(case, path):
    """One line per cycle: stop, load, valid, mark, I and Q as a 36-bit hex word."""
    rng = random.Random(case["seed"] + 1)
    samples_i, samples_q = signal(case)
    marks = {position for position, _ in case["handoffs"]} | set(case["late_marks"])
    stops = {stop for _, stop in case["handoffs"] if stop is not None}
    lines = []
    for n in range(len(samples_i)):
        if n in stops:
            lines.append("%09x" % (1 << 35))
        if n >= case["gap_from"]:
            while rng.randrange(100) >= case["valid_percent"]:
                lines.append("%09x" % (1 << 34))
        word = (1 << 34) | (1 << 33) | (int(n in marks) << 32)
        word |= (samples_i[n] & 0xFFFF) << 16 | (samples_q[n] & 0xFFFF)
        lines.append("%09x" % word)
    for _ in range(64):
        lines.append("%09x" % 0)
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return len(lines)


def write_settings(case, path, cycles):
    with open(path, "w") as handle:
        handle.write("%d %d %d %d %d\n" % (cycles, case["dump_length"], case["symbol_shift"],
                                           case["pll_from"], len(case["handoffs"])))
        for position, _ in case["handoffs"]:
            handle.write("%d %d\n" % handoff_words(case, position))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("case", choices=sorted(CASES))
    parser.add_argument("folder")
    arguments = parser.parse_args()
    case = CASES[arguments.case]
    cycles = write_stimulus(case, arguments.folder + "/stimulus.hex")
    write_settings(case, arguments.folder + "/settings.txt", cycles)


if __name__ == "__main__":
    main()
