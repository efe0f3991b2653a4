"""Random search results and their NCO words for the handoff unit test."""

import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", ".."))

from model import config  # noqa: E402
from model.acquisition import handoff_words  # noqa: E402

EDGES = [
    (0, 0, 0xF000, 0x0100, 1),
    (-128, 31, 0x7FFF, 0x7FFF, 0),
    (127, 31, 0x8000, 0xFFFF, 1),
    (-1, 15, 0xF000, 0x0100, 0),
    (64, 1, 0x0001, 0x8000, 0),
]


def write_vectors(path, lanes, count=200, seed=7):
    generator = random.Random(seed * 10 + lanes)
    rows = list(EDGES)
    while len(rows) < count:
        rows.append((generator.randrange(-128, 128), generator.randrange(32), generator.randrange(1 << 16),
                     generator.randrange(1 << 16), generator.randrange(2)))
    with open(path, "w") as handle:
        for bin_index, hypothesis, base, step, fourth in rows:
            cfg = config.make(rate_base=base, rate_step=step, fourth_power=fourth)
            freq, rate = handoff_words(bin_index, hypothesis, cfg, lanes)
            packed = (bin_index & 0xFF) | (hypothesis << 8) | (fourth << 16)
            handle.write(f"{packed:08x}\n{base:08x}\n{step:08x}\n{freq:08x}\n{rate:08x}\n")
    return len(rows)


if __name__ == "__main__":
    print(write_vectors(sys.argv[1], int(sys.argv[2])))
