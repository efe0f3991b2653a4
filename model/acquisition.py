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
REFINE_LEAD = 1536


def epoch(lanes=4):
    """Samples from the end of the window to the NCO load."""
    return 10752 + passes(lanes) * 2048


def handoff_index(window_index, lanes=4):
    """nL, the sample index at which the NCO is loaded."""
    return (window_index + WINDOW + epoch(lanes)) & 0xFFFFFFFF


def elapsed(lanes=4):
    """nL - (n0 + 128): samples from the middle of segment 0 to the load."""
    return WINDOW + epoch(lanes) - SEGMENT // 2


def refine_index(window_index, lanes=4):
    """nC = nL - 1536, the sample at which the NCO is loaded for the refinement."""
    return (handoff_index(window_index, lanes) - REFINE_LEAD) & 0xFFFFFFFF


def segment_word(bin_index, cfg):
    """Frequency word of search word bin_index at the middle of segment 0 (f0).

    With the fourth-power stage the bin is a quarter of the carrier's, so four words fit. We
    take the one within [ref, ref + 2^30), ref lying 2^29 below the centre of the Doppler window.
    """
    cfg = complete(cfg)
    if not cfg["fourth_power"]:
        return (signed(bin_index, 8) << 24) & 0xFFFFFFFF
    low = cfg["doppler_low"] & 0xFFFF0000
    high = cfg["doppler_high"] & 0xFFFF0000
    reference = (low + (((high - low) & 0xFFFFFFFF) >> 1) - (1 << 29)) & 0xFFFFFFFF
    return (reference + ((((bin_index & 0xFF) << 22) - reference) & 0x3FFFFFFF)) & 0xFFFFFFFF


def rate_word(hypothesis, cfg):
    """NCO rate word (unsigned 32-bit) of a rate hypothesis."""
    cfg = complete(cfg)
    rate_q8 = signed(hypothesis_rate(cfg, hypothesis), 16)
    return (rate_q8 << (6 if cfg["fourth_power"] else 8)) & 0xFFFFFFFF


def refine_word(refine_bin, cfg):
    """Frequency step of a refinement bin: 2^22 per bin with the fourth-power stage, else 2^24."""
    shift = 22 if complete(cfg)["fourth_power"] else 24
    return (signed(refine_bin, 8) << shift) & 0xFFFFFFFF


def coarse_words(bin_index, hypothesis, cfg, lanes=4):
    """NCO words loaded at nC: f_C = f0 + r (nC - n0 - 128), and r."""
    rate = rate_word(hypothesis, cfg)
    freq = (segment_word(bin_index, cfg) + rate * (elapsed(lanes) - REFINE_LEAD)) & 0xFFFFFFFF
    return freq, rate


def handoff_words(bin_index, hypothesis, cfg, lanes=4, refine_bin=0):
    """NCO words loaded at nL: f_L = f_C + 1536 r + refinement step, and r."""
    coarse, rate = coarse_words(bin_index, hypothesis, cfg, lanes)
    freq = (coarse + rate * REFINE_LEAD + refine_word(refine_bin, cfg)) & 0xFFFFFFFF
    return freq, rate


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
    coarse_freq (f_C, loaded at nC), freq (the word at nL before the refinement), rate_word,
    capture_index (n0), refine_index (nC) and handoff_index (nL).
    """
    cfg = complete(cfg)
    part = slice(window_index, window_index + WINDOW)
    powers, exponents = spectra(i[part], q[part], cfg, 8)
    result = search(powers, exponents, cfg, lanes)
    coarse_freq, rate_word = coarse_words(result["bin"], result["rate"], cfg, lanes)
    freq, _ = handoff_words(result["bin"], result["rate"], cfg, lanes)
    result.update({
        "coarse_freq": coarse_freq,
        "freq": freq,
        "rate_word": rate_word,
        "exponents": exponents,
        "capture_index": window_index & 0xFFFFFFFF,
        "refine_index": refine_index(window_index, lanes),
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


def peak_bin(rot_i, rot_q, cfg):
    """Signed peak bin of 256 derotated samples, through the capture path.

    A tie between equal powers goes to the lower natural bin index (0..255).
    """
    powers, _ = spectra(rot_i[:SEGMENT], rot_q[:SEGMENT], cfg, 1)
    power = powers[0]
    best = 0
    for bin_index in range(1, SEGMENT):
        if power[bin_index] > power[best]:
            best = bin_index
    return best - 256 if best >= 128 else best


def residual_check(rot_i, rot_q, cfg):
    """Residual peak of 256 derotated samples: (signed bin, pass)."""
    cfg = complete(cfg)
    bin_signed = peak_bin(rot_i, rot_q, cfg)
    return bin_signed, abs(bin_signed) <= cfg["residual_bins"]
