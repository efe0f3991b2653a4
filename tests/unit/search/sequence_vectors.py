"""Search results, residual bins and expected handoff for the sequencer unit test."""

import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", ".."))

from model import config  # noqa: E402
from model.acquisition import WINDOW, epoch, handoff_words, residual_dumps, dump_length  # noqa: E402

SETTINGS = {
    4: dict(dump_length=20, fll_settle=64, residual_bins=2, fourth_power=1),
    3: dict(dump_length=7, fll_settle=3, residual_bins=0, fourth_power=0),
    2: dict(dump_length=33, fll_settle=0, residual_bins=5, fourth_power=1),
}

# detect, residual bin (natural index): no detection, residual too large, good lock
ATTEMPTS = [
    (0, 0),
    (1, 250),
    (1, 254),
]


def write_vectors(path, lanes, seed=3):
    generator = random.Random(seed * 10 + lanes)
    cfg = config.make(rate_base=generator.randrange(1 << 16), rate_step=generator.randrange(1 << 16),
                      **SETTINGS[lanes])
    settle, first_pll = residual_dumps(cfg)
    words = [WINDOW + epoch(lanes), first_pll * dump_length(cfg), cfg["fll_settle"], cfg["dump_length"],
             cfg["residual_bins"], cfg["rate_base"], cfg["rate_step"], cfg["fourth_power"]]
    for detect, residual_bin in ATTEMPTS:
        bin_index = generator.randrange(-128, 128)
        hypothesis = generator.randrange(32)
        freq, rate = handoff_words(bin_index, hypothesis, cfg, lanes)
        if residual_bin == 254 and cfg["residual_bins"] < 2:
            residual_bin = 0
        residual_pass = int(abs(residual_bin - 256 if residual_bin >= 128 else residual_bin) <= cfg["residual_bins"])
        words += [bin_index & 0xFF, hypothesis, generator.randrange(1 << 32), generator.randrange(1 << 32),
                  generator.randrange(1 << 16), detect, residual_bin, freq, rate, residual_pass]
    with open(path, "w") as handle:
        handle.writelines(f"{word & 0xFFFFFFFF:08x}\n" for word in words)


if __name__ == "__main__":
    write_vectors(sys.argv[1], int(sys.argv[2]))
