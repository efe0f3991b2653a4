"""Acquisition of one window: fourth power, segment FFTs, rate search, handoff words, epochs."""

import numpy as np

from model.config import complete, signed
from model.fft import fft_segment
from model.fourth_power import fourth_power
from model.search import passes, search, hypothesis_rate

WINDOW = 2048
SEGMENT = 256
RESIDUAL_SPAN = 256 + 2048
MINIMUM_DUMP = 10


def epoch(lanes=4):
    """Samples from the end of the window to the NCO load."""
    return 10752 + passes(lanes) * 2048


def handoff_index(window_index, lanes=4):
    """nL, the sample index at which the NCO is loaded."""
    return (window_index + WINDOW + epoch(lanes)) & 0xFFFFFFFF


def elapsed(lanes=4):
    """nL - (n0 + 128): samples from the middle of segment 0 to the load."""
    return WINDOW + epoch(lanes) - SEGMENT // 2


def handoff_words(bin_index, hypothesis, cfg, lanes=4):
    """NCO frequency and rate words (unsigned 32-bit) for a search result."""
    cfg = complete(cfg)
    rate_q8 = signed(hypothesis_rate(cfg, hypothesis), 16)
    if cfg["fourth_power"]:
        rate_word = rate_q8 << 6
        bin_word = bin_index << 22
    else:
        rate_word = rate_q8 << 8
        bin_word = bin_index << 24
    freq = (bin_word + rate_word * elapsed(lanes)) & 0xFFFFFFFF
    return freq, rate_word & 0xFFFFFFFF


def spectra(i, q, cfg, segments):
    """Power spectra and block exponents of `segments` segments of i, q as the capture stores them."""
    cfg = complete(cfg)
    i = np.asarray(i, dtype=np.int64)
    q = np.asarray(q, dtype=np.int64)
    if cfg["fourth_power"]:
        i, q = fourth_power(i, q, cfg["power_gain"])
    powers = []
    exponents = []
    for segment in range(segments):
        part = slice(segment * SEGMENT, (segment + 1) * SEGMENT)
        power, exponent = fft_segment(i[part], q[part])
        powers.append([int(value) for value in power])
        exponents.append(int(exponent))
    return powers, exponents


def acquire(i, q, window_index, cfg, lanes=4):
    """Search the window that starts at array position window_index.

    Returns the search result (model.search) with the handoff words and indices added:
    freq, rate_word, capture_index (n0) and handoff_index (nL).
    """
    cfg = complete(cfg)
    part = slice(window_index, window_index + WINDOW)
    powers, exponents = spectra(i[part], q[part], cfg, 8)
    result = search(powers, exponents, cfg, lanes)
    freq, rate_word = handoff_words(result["bin"], result["rate"], cfg, lanes)
    result.update({
        "freq": freq,
        "rate_word": rate_word,
        "exponents": exponents,
        "capture_index": window_index & 0xFFFFFFFF,
        "handoff_index": handoff_index(window_index, lanes),
    })
    return result


def dump_length(cfg):
    return max(MINIMUM_DUMP, complete(cfg)["dump_length"] & 0xFFFF)


def residual_dumps(cfg):
    """(S, P): dump of the residual capture and first dump with the PLL."""
    cfg = complete(cfg)
    length = dump_length(cfg)
    settle = cfg["fll_settle"]
    return settle, settle + -(-RESIDUAL_SPAN // length)


def residual_check(rot_i, rot_q, cfg):
    """Residual peak of 256 derotated samples: (signed bin, pass).

    A tie between equal powers goes to the lower natural bin index (0..255).
    """
    cfg = complete(cfg)
    powers, _ = spectra(rot_i[:SEGMENT], rot_q[:SEGMENT], cfg, 1)
    power = powers[0]
    best = 0
    for bin_index in range(1, SEGMENT):
        if power[bin_index] > power[best]:
            best = bin_index
    bin_signed = best - 256 if best >= 128 else best
    return bin_signed, abs(bin_signed) <= cfg["residual_bins"]
