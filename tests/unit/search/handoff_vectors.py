"""Random search results and their NCO words for the handoff unit test."""

import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", ".."))

from model import config  # noqa: E402
from model.acquisition import coarse_words, handoff_words  # noqa: E402

# bin, hypothesis, RATE_BASE, RATE_STEP, fourth power, DOPPLER_LOW and DOPPLER_HIGH bits 31:16, refinement bin
EDGES = [
    (0, 0, 0xF000, 0x0100, 1, 0x8000, 0x7FFF, 0),
    (-128, 31, 0x7FFF, 0x7FFF, 0, 0x8000, 0x7FFF, -128),
    (127, 31, 0x8000, 0xFFFF, 1, 0x8000, 0x7FFF, 127),
    (-1, 15, 0xF000, 0x0100, 0, 0x8000, 0x7FFF, -1),
    (64, 1, 0x0001, 0x8000, 0, 0x8000, 0x7FFF, 5),
    (-51, 10, 0xF000, 0x0100, 1, 0x2666, 0x3851, 3),
    (-51, 10, 0xF000, 0x0100, 1, 0xE667, 0x1999, -3),
    (0, 0, 0x0000, 0x0000, 1, 0x7FFF, 0x8000, 0),
    (128 - 256, 0, 0x0000, 0x0000, 1, 0x0000, 0x3FFF, -128),
    (127, 0, 0x0000, 0x0000, 1, 0xC000, 0x0000, 1),
]


def write_vectors(path, lanes, count=200, seed=7):
    generator = random.Random(seed * 10 + lanes)
    rows = list(EDGES)
    while len(rows) < count:
        rows.append((generator.randrange(-128, 128), generator.randrange(32), generator.randrange(1 << 16),
                     generator.randrange(1 << 16), generator.randrange(2), generator.randrange(1 << 16),
                     generator.randrange(1 << 16), generator.randrange(-128, 128)))
    with open(path, "w") as handle:
        for bin_index, hypothesis, base, step, fourth, low, high, refine_bin in rows:
            cfg = config.make(rate_base=base, rate_step=step, fourth_power=fourth, doppler_low=low << 16,
                              doppler_high=high << 16)
            coarse, rate = coarse_words(bin_index, hypothesis, cfg, lanes)
            freq, _ = handoff_words(bin_index, hypothesis, cfg, lanes)
            refined, _ = handoff_words(bin_index, hypothesis, cfg, lanes, refine_bin)
            packed = (bin_index & 0xFF) | (hypothesis << 8) | (fourth << 16) | ((refine_bin & 0xFF) << 24)
            words = [packed, base, step, (high << 16) | low, coarse, freq, refined, rate]
            handle.writelines(f"{word:08x}\n" for word in words)
    return len(rows)


if __name__ == "__main__":
    print(write_vectors(sys.argv[1], int(sys.argv[2])))
