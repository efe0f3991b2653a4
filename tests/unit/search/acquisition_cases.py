"""Sample streams and expected acquisition results for the front-end-to-handoff test."""

import os
import sys

import numpy as np

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", ".."))

from model import carrier_model, config  # noqa: E402
from model.acquisition import SEGMENT, WINDOW, acquire, epoch, handoff_words, peak_bin  # noqa: E402
from model.tracking import track  # noqa: E402

EXTRA = 64


def carrier(count, bin_start, rate_bins, amplitude, noise, seed):
    """Carrier starting in bin_start and moving rate_bins per 256-sample segment."""
    generator = np.random.default_rng(seed)
    n = np.arange(count)
    cycles = bin_start / 256 * n + 0.5 * rate_bins / 65536 * n * n
    i = amplitude * np.cos(2 * np.pi * cycles) + generator.normal(0, noise, count)
    q = amplitude * np.sin(2 * np.pi * cycles) + generator.normal(0, noise, count)
    return np.clip(np.round(i), -32768, 32767).astype(np.int64), np.clip(np.round(q), -32768, 32767).astype(np.int64)


def qpsk(count, bin_start, rate_bins, amplitude, symbol, seed):
    """QPSK with symbol samples per symbol on a moving carrier, no noise."""
    generator = np.random.default_rng(seed)
    n = np.arange(count)
    symbols = generator.integers(0, 4, count // symbol + 1)
    data = np.repeat(np.exp(1j * (np.pi / 4 + np.pi / 2 * symbols)), symbol)[:count]
    cycles = bin_start / 256 * n + 0.5 * rate_bins / 65536 * n * n
    z = amplitude * data * np.exp(2j * np.pi * cycles)
    return np.round(z.real).astype(np.int64), np.round(z.imag).astype(np.int64)


def fraction(value):
    """DOPPLER_* word of a fraction of the sample rate, bits 15:0 clear."""
    return int(round(value * 65536)) << 16 & 0xFFFFFFFF


CASES = {
    "carrier": lambda count: (carrier(count, 37.3, -1.0, 9000, 2000, 5), config.make(fourth_power=0)),
    "qpsk": lambda count: (qpsk(count, -6.2, 0.5, 12000, 10, 6), config.make(fourth_power=1, power_gain=2)),
    # fourth-power rate 2.5 bins per segment, half-way between hypotheses 18 and 19
    "half_step": lambda count: (qpsk(count, 10.3, 0.625, 12000, 10, 7), config.make(fourth_power=1, power_gain=2)),
    # a quarter of the sample rate apart, both at fourth-power word 205
    "quarter": lambda count: (qpsk(count, 0.20 * 256, 0.0, 12000, 10, 8),
                              config.make(fourth_power=1, power_gain=2, doppler_low=fraction(0.15),
                                          doppler_high=fraction(0.22))),
    "quarter_negative": lambda count: (qpsk(count, -0.05 * 256, 0.0, 12000, 10, 9),
                                       config.make(fourth_power=1, power_gain=2, doppler_low=fraction(-0.1),
                                                   doppler_high=fraction(0.1))),
}


def expected(i, q, cfg, lanes):
    """Search result with the refinement bin and the words loaded at nC and nL."""
    result = acquire(i, q, 0, cfg, lanes)
    held = track(i, q, result["refine_index"], result["coarse_freq"], result["rate_word"], cfg, None, 0,
                 hold_samples=SEGMENT)
    result["rotated"] = list(zip(held["rot_i"], held["rot_q"]))
    result["refine_bin"] = peak_bin(held["rot_i"], held["rot_q"], cfg) if result["detect"] else 0
    result["freq"], _ = handoff_words(result["bin"], result["rate"], cfg, lanes, result["refine_bin"])
    return result


# Streams that end one sample before and at the last sample that the refinement needs
# (nC + 259, since the derotator gives out sample n when sample n + 4 is accepted), with
# the phase that the model leaves them in
STREAM_ENDS = {
    "end_refine_short": ("half_step", 258, carrier_model.PHASE_REFINE),
    "end_refine": ("half_step", 259, carrier_model.PHASE_HANDOFF),
}


def write_case(name, directory, lanes):
    count = WINDOW + epoch(lanes) + EXTRA
    source, last, phase = STREAM_ENDS.get(name, (name, None, None))
    (i, q), cfg = CASES[source](count)
    result = expected(i, q, cfg, lanes)
    end = {"phase": 0, "registers": {"REFINE_RESULT": 0, "HANDOFF_FREQ": 0}}
    if last is not None:
        count = result["refine_index"] + last + 1
        end = carrier_model.run(i[:count], q[:count], cfg, lanes)
        if end["phase"] != phase:
            raise SystemExit(f"{name}: the model ends in phase {end['phase']}, not {phase}")
    with open(os.path.join(directory, f"{name}_{lanes}.samples"), "w") as handle:
        handle.writelines(f"{(int(a) & 0xFFFF):04x}{(int(b) & 0xFFFF):04x}\n" for a, b in zip(i, q))
    with open(os.path.join(directory, f"{name}_{lanes}.rotated"), "w") as handle:
        handle.writelines(f"{(int(a) & 0xFFFF):04x}{(int(b) & 0xFFFF):04x}\n" for a, b in result["rotated"])
    words = [count, cfg["fourth_power"], cfg["power_gain"], result["bin"] & 0xFF, result["rate"], result["peak"],
             result["noise"] & 0xFFFFFFFF, result["noise"] >> 32, int(result["detect"]), result["freq"],
             result["rate_word"], result["handoff_index"], cfg["doppler_low"] >> 16, cfg["doppler_high"] >> 16,
             result["coarse_freq"], result["refine_index"], result["refine_bin"] & 0xFF, end["phase"],
             end["registers"]["REFINE_RESULT"], end["registers"]["HANDOFF_FREQ"]]
    with open(os.path.join(directory, f"{name}_{lanes}.param"), "w") as handle:
        handle.writelines(f"{word & 0xFFFFFFFF:08x}\n" for word in words)
    return result


if __name__ == "__main__":
    for case_name in list(CASES) + list(STREAM_ENDS):
        result = write_case(case_name, sys.argv[1], int(sys.argv[2]))
        print(case_name, {key: result[key] for key in ("bin", "rate", "peak", "detect", "freq", "refine_bin")})
