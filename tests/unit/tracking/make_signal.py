#!/usr/bin/env python3
"""Chirped QPSK test signals and stimulus files for the tracking unit testbench."""

import argparse
import math
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", ".."))

from model import tracking  # noqa: E402

SAMPLE_LIMIT = 32767

# 10-sample symbols of amplitude 8000, chirping at 2 FFT bins (of 256) per 256-sample
# segment, handed off a quarter bin high with the rate 10% low.
FREQUENCY_STEP = 0.004

PLL_FAR = 65761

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
    "ends": [],
    "trace_from": 0,
    "expect_slips": False,
    "expect_lock": True,
    "holds": [],
    "slip_writes": [],
    "gains": [5632, 6144, 1024, 448, 9216],
    "steady_angles": None,
    "zero_gains": False,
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
    # A held load, then the load that starts tracking 1,536 samples later, as in the
    # frequency refinement
    "hold": dict(BASE, seed=13, length=9000, pll_from=200, handoffs=[(154, None), (1690, None)],
                 holds=[0], symbol_from=1690, gap_from=800),
    # DUMP_SLIP writes: 3 and 7 samples (back in step), then a write of 2 replaced by 5
    # before it applies, which leaves the dumps half a symbol off
    "dump_slip": dict(BASE, seed=17, length=10500, slip_writes=[(5000, 3, False), (6003, 7, True),
                                                                (7000, 2, False), (7001, 5, True)],
                      expect_lock=False, expect_slips=None),
    # All five gains 0: the frequency word only advances by the rate word
    "zero_gain": dict(BASE, seed=19, length=3000, pll_from=100, gains=[0, 0, 0, 0, 0],
                      gap_from=1500, zero_gains=True, expect_lock=False, expect_slips=None),
    # A steady Costas error of one sign drives the rate word and the frequency step into
    # their positive, then their negative limits
    "rate_limit": dict(BASE, seed=23, length=5000, pll_from=0, gains=[0, 0, 16384, 16384, 0],
                       handoffs=[(100, 2600), (2800, None)], steady_angles=[60.0, 30.0],
                       rate_words=[0x7FF00000, 0x80100000], gap_from=1200,
                       expect_lock=False, expect_slips=None),
    # End requests on marked samples: in the middle of a dump with the next sample in the next
    # cycle, and on the first sample of a dump among gaps. The unit steps each marked sample,
    # stops, and takes the load that follows.
    "end": dict(BASE, seed=29, length=9000, pll_from=150, handoffs=[(200, None), (3500, None), (6000, None)],
                ends=[(3015, 40), (5600, 300)], gap_from=4000),
    # PLL from dump P = 65,761, beyond the 16 bits of a dump count. The loop registers are traced
    # from dump 65,400 on, across dump 65,536 and P.
    "pll_far": dict(BASE, seed=31, length=100 + (PLL_FAR + 240) * 10, pll_from=PLL_FAR,
                    handoffs=[(100, None)], gap_from=100 + (PLL_FAR - 40) * 10, trace_from=65400 * 10),
}


def gain_config(case):
    names = ("fll_gain_acc", "fll_gain_vel", "pll_gain_acc", "pll_gain_vel", "pll_gain_phase")
    cfg = dict(zip(names, (gain & 0xFFFF for gain in case["gains"])))
    cfg["dump_length"] = case["dump_length"]
    cfg["symbol_shift"] = case["symbol_shift"]
    return cfg


def steady_signal(case):
    """Samples that follow the NCO's own phase at a fixed angle, so every symbol and the Costas
    error stay the same whatever the loop does. The model runs alongside to give the phase."""
    samples_i = [0] * case["length"]
    samples_q = [0] * case["length"]
    for index, (start, stop) in enumerate(case["handoffs"]):
        freq, rate = handoff_words(case, start)
        tracker = tracking.Tracker(freq, rate, gain_config(case), case["pll_from"])
        angle = math.radians(case["steady_angles"][index])
        for n in range(start, stop if stop is not None else case["length"]):
            address = tracker.r["phase"] >> 22
            phase = 2 * math.pi * (address + 0.5) / 1024 + angle
            samples_i[n] = round(case["amplitude"] * math.cos(phase))
            samples_q[n] = round(case["amplitude"] * math.sin(phase))
            tracker.step(samples_i[n], samples_q[n])
    return samples_i, samples_q


def signal(case):
    """Integer I and Q samples, with symbol boundaries every D samples from the first handoff."""
    if case["steady_angles"]:
        return steady_signal(case)
    rng = random.Random(case["seed"])
    dump = max(10, case["dump_length"])
    first = case.get("symbol_from", case["handoffs"][0][0])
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
    if "rate_words" in case:
        starts = [start for start, _ in case["handoffs"]]
        rate = case["rate_words"][starts.index(position)]
    return freq, rate


def write_stimulus(case, path):
    """One line per cycle as a 56-bit hex word: slip value (55:40), end request (38), slip write
    (37), hold (36), stop (35), load (34), valid (33), mark (32), I (31:16) and Q (15:0)."""
    rng = random.Random(case["seed"] + 1)
    samples_i, samples_q = signal(case)
    marks = {position for position, _ in case["handoffs"]} | set(case["late_marks"])
    marks |= {position for position, _ in case["ends"]}
    requests = {position - lead for position, lead in case["ends"]}
    holds = {case["handoffs"][index][0] for index in case["holds"]}
    stops = {stop for _, stop in case["handoffs"] if stop is not None}
    slips = {position: (value, alone) for position, value, alone in case["slip_writes"]}
    lines = []
    for n in range(len(samples_i)):
        if n in stops:
            lines.append("%014x" % (1 << 35))
        if n >= case["gap_from"]:
            while rng.randrange(100) >= case["valid_percent"]:
                lines.append("%014x" % (1 << 34))
        word = (1 << 34) | (1 << 33) | (int(n in marks) << 32) | (int(n in holds) << 36)
        word |= int(n in requests) << 38
        word |= (samples_i[n] & 0xFFFF) << 16 | (samples_q[n] & 0xFFFF)
        if n in slips:
            slip = (slips[n][0] << 40) | (1 << 37)
            if slips[n][1]:
                lines.append("%014x" % ((1 << 34) | slip))
            else:
                word |= slip
        lines.append("%014x" % word)
    for _ in range(64):
        lines.append("%014x" % 0)
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return len(lines)


def write_settings(case, path, cycles):
    with open(path, "w") as handle:
        handle.write("%d %d %d %d %d %d\n" % (cycles, case["dump_length"], case["symbol_shift"],
                                              case["pll_from"], len(case["handoffs"]), case["trace_from"]))
        handle.write(" ".join("%d" % gain for gain in case["gains"]) + "\n")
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
