"""Power spectra and expected results for the rate search unit test."""

import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", ".."))

from model import config  # noqa: E402
from model.search import search  # noqa: E402


def noise_floor(generator, level):
    return [[generator.randrange(level) for _ in range(256)] for _ in range(8)]


def add_chirp(power, start_bin, rate_bins, value):
    """Add a line that moves rate_bins per segment, rounded like the chirp offsets."""
    for segment in range(8):
        position = start_bin + rate_bins * segment
        power[segment][int(position + 0.5) % 256 if position >= 0 else int(position - 0.5) % 256] += value


def case_rate_edge(generator):
    power = noise_floor(generator, 4000)
    add_chirp(power, 0, -1, 300000)
    return power, [5, 5, 4, 5, 6, 5, 5, 5], config.make()


def case_full_scale(generator):
    power = noise_floor(generator, 1 << 20)
    for segment in range(8):
        power[segment][(100 + 3 * segment) % 256] = 1 << 31
    return power, [9] * 8, config.make(fourth_power=0)


def case_last_hypothesis(generator):
    power = noise_floor(generator, 2000)
    add_chirp(power, 250, 15, 60000)
    return power, [3, 3, 3, 3, 3, 3, 3, 3], config.make()


def case_noise_only(generator):
    power = noise_floor(generator, 1 << 31)
    exponents = [generator.randrange(16) for _ in range(8)]
    exponents[3] = 15
    exponents[6] = 0
    return power, exponents, config.make()


def case_window(generator):
    power = noise_floor(generator, 5000)
    add_chirp(power, 40, 2, 900000)
    add_chirp(power, 200, -3, 500000)
    cfg = config.make(fourth_power=0, doppler_low=(-70 << 24) + 1, doppler_high=(-50 << 24) - 1)
    return power, [7] * 8, cfg


def case_fraction(generator):
    power = noise_floor(generator, 3000)
    add_chirp(power, 17, 1.75, 200000)
    cfg = config.make(rate_base=0x0150, rate_step=0x0004, threshold=0x0100, doppler_low=-(1 << 29), doppler_high=1 << 28)
    return power, [2, 2, 2, 2, 2, 2, 2, 2], cfg


def case_tie(generator):
    power = [[0] * 256 for _ in range(8)]
    for segment in range(8):
        power[segment][(200 + 9 * segment) % 256] = 80000
        power[segment][(10 + 9 * segment) % 256] = 80000
        power[segment][generator.randrange(256)] += 1000
    return power, [1] * 8, config.make(fourth_power=0)


def threshold_power(generator):
    """Peak exactly half the noise sum: a still line of 8 x 10000 and 8 scattered values of 10000."""
    power = [[0] * 256 for _ in range(8)]
    for segment in range(8):
        power[segment][77] = 80000
        power[segment][generator.randrange(128, 256)] = 80000
    return power


def case_threshold_equal(generator):
    return threshold_power(generator), [0] * 8, config.make(fourth_power=0, threshold=0x8000)


def case_threshold_below(generator):
    return threshold_power(generator), [0] * 8, config.make(fourth_power=0, threshold=0x7FFF)


def case_empty_window(generator):
    power = noise_floor(generator, 3000)
    add_chirp(power, 3, 0, 200000)
    cfg = config.make(doppler_low=1 << 30, doppler_high=(1 << 30) - 1)
    return power, [4] * 8, cfg


def fraction(value):
    """DOPPLER_* word of a fraction of the sample rate, bits 15:0 clear."""
    return int(round(value * 65536)) << 16 & 0xFFFFFFFF


def quarter_power(generator):
    """Fourth-power line in word 205 (-0.2 of the sample rate) and a stronger one in word 120."""
    power = noise_floor(generator, 3000)
    add_chirp(power, 205, 0, 300000)
    add_chirp(power, 120, 0, 600000)
    return power


def case_quarter(generator):
    cfg = config.make(doppler_low=fraction(0.15), doppler_high=fraction(0.22))
    return quarter_power(generator), [4] * 8, cfg


def case_quarter_negative(generator):
    cfg = config.make(doppler_low=fraction(-0.1), doppler_high=fraction(0.1))
    return quarter_power(generator), [4] * 8, cfg


def case_quarter_wide(generator):
    """Window 0.3 of the sample rate wide (more than 255 bins): every word, the stronger line wins."""
    cfg = config.make(doppler_low=fraction(-0.1), doppler_high=fraction(0.2))
    return quarter_power(generator), [4] * 8, cfg


CASES = {
    "rate_edge": case_rate_edge,
    "full_scale": case_full_scale,
    "last_hypothesis": case_last_hypothesis,
    "noise_only": case_noise_only,
    "window": case_window,
    "fraction": case_fraction,
    "tie": case_tie,
    "threshold_equal": case_threshold_equal,
    "threshold_below": case_threshold_below,
    "empty_window": case_empty_window,
    "quarter": case_quarter,
    "quarter_negative": case_quarter_negative,
    "quarter_wide": case_quarter_wide,
}


def write_case(name, directory, seed=1):
    generator = random.Random(f"{name}-{seed}")
    power, exponents, cfg = CASES[name](generator)
    power = [[min(value, 0xFFFFFFFF) for value in row] for row in power]
    result = search(power, exponents, cfg)

    # capture buffer order: macro {s[2], b[7]}, word {s[1:0], b[6:0]}
    memory = [0] * 2048
    for segment in range(8):
        for bin_index in range(256):
            address = ((segment >> 2) << 10) | ((bin_index >> 7) << 9) | ((segment & 3) << 7) | (bin_index & 127)
            memory[address] = power[segment][bin_index]
    with open(os.path.join(directory, name + ".mem"), "w") as handle:
        handle.writelines(f"{value:08x}\n" for value in memory)

    exponent_word = sum(exponent << (4 * segment) for segment, exponent in enumerate(exponents))
    words = [
        exponent_word,
        cfg["fourth_power"],
        cfg["doppler_low"],
        cfg["doppler_high"],
        cfg["rate_base"],
        cfg["rate_step"],
        cfg["threshold"],
        result["bin"] & 0xFF,
        result["rate"],
        result["peak"],
        result["noise"] & 0xFFFFFFFF,
        result["noise"] >> 32,
        int(result["detect"]),
    ]
    with open(os.path.join(directory, name + ".param"), "w") as handle:
        handle.writelines(f"{value & 0xFFFFFFFF:08x}\n" for value in words)
    return result


if __name__ == "__main__":
    target = sys.argv[1]
    os.makedirs(target, exist_ok=True)
    for case_name in sys.argv[2:] or CASES:
        print(case_name, write_case(case_name, target))
