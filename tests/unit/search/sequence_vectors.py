"""Search results, residual bins and expected handoff for the sequencer unit test."""

import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", ".."))

from model import config  # noqa: E402
from model.acquisition import WINDOW, coarse_words, epoch, handoff_words, residual_dumps, dump_length  # noqa: E402

SETTINGS = {
    4: dict(dump_length=20, fll_settle=64, residual_bins=2, fourth_power=1, doppler_low=0x26660000,
            doppler_high=0x38510000),
    3: dict(dump_length=7, fll_settle=3, residual_bins=0, fourth_power=0),
    2: dict(dump_length=33, fll_settle=0, residual_bins=5, fourth_power=1, doppler_low=0xE6670000,
            doppler_high=0x19990000),
}

# FLL_SETTLE and D that put dump P beyond 16 bits
FAR = dict(dump_length=10, fll_settle=65530)
FAR_PLL_FROM = 65761

# detect, residual bin and refinement bin (natural indices): no detection, residual too
# large, good lock, and a last one that is aborted during the refinement
ATTEMPTS = [
    (0, 0, 0),
    (1, 250, 200),
    (1, 254, 37),
    (1, 0, 128),
]


def write_vectors(path, lanes, seed=3, far=False):
    generator = random.Random(seed * 10 + lanes)
    settings = dict(SETTINGS[lanes], **(FAR if far else {}))
    cfg = config.make(rate_base=generator.randrange(1 << 16), rate_step=generator.randrange(1 << 16), **settings)
    settle, first_pll = residual_dumps(cfg)
    if far and first_pll != FAR_PLL_FROM:
        raise SystemExit(f"P is {first_pll} with FLL_SETTLE {settle}, not {FAR_PLL_FROM}")
    words = [WINDOW + epoch(lanes), first_pll * dump_length(cfg), cfg["fll_settle"], cfg["dump_length"],
             cfg["residual_bins"], cfg["rate_base"], cfg["rate_step"], cfg["fourth_power"],
             cfg["doppler_low"] >> 16, cfg["doppler_high"] >> 16, first_pll]
    for detect, residual_bin, refine_bin in ATTEMPTS:
        bin_index = generator.randrange(-128, 128)
        hypothesis = generator.randrange(32)
        coarse, rate = coarse_words(bin_index, hypothesis, cfg, lanes)
        freq, _ = handoff_words(bin_index, hypothesis, cfg, lanes, refine_bin if detect else 0)
        if residual_bin == 254 and cfg["residual_bins"] < 2:
            residual_bin = 0
        residual_pass = int(abs(residual_bin - 256 if residual_bin >= 128 else residual_bin) <= cfg["residual_bins"])
        words += [bin_index & 0xFF, hypothesis, generator.randrange(1 << 32), generator.randrange(1 << 32),
                  generator.randrange(1 << 16), detect, residual_bin, freq, rate, residual_pass, refine_bin, coarse]
    with open(path, "w") as handle:
        handle.writelines(f"{word & 0xFFFFFFFF:08x}\n" for word in words)


if __name__ == "__main__":
    write_vectors(sys.argv[1], int(sys.argv[2]), far=len(sys.argv) > 3 and sys.argv[3] == "far")
