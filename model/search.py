"""Rate search: shifted accumulation of the segment power spectra over 32 rate hypotheses."""

from model.config import complete, signed

SEGMENTS = 8
POINTS = 256
HYPOTHESES = 32


def passes(lanes):
    return -(-HYPOTHESES // lanes)


def window_bins(cfg):
    """Lowest and highest search bin of the Doppler window, as signed numbers.

    Only bits 31:16 of the limits exist. With the fourth-power stage the limits are not
    clamped, because the window is taken modulo 256 bins.
    """
    shift = 22 if cfg["fourth_power"] else 24
    low = signed(cfg["doppler_low"] & 0xFFFF0000, 32)
    high = signed(cfg["doppler_high"] & 0xFFFF0000, 32)
    low_bin = -((-low) >> shift)
    high_bin = high >> shift
    if not cfg["fourth_power"]:
        low_bin = min(max(low_bin, -128), 128)
        high_bin = min(max(high_bin, -129), 127)
    return low_bin, high_bin


def window_words(cfg):
    """Accumulator words (0..255) inside the Doppler window.

    Word w is inside when (w - low_bin) mod 256 <= high_bin - low_bin. A negative span leaves
    no word and a span of 255 or more takes every word. Without the fourth-power stage the
    clamped limits make this the signed test low_bin <= w <= high_bin.
    """
    low_bin, high_bin = window_bins(cfg)
    span = high_bin - low_bin
    if span < 0:
        return [False] * POINTS
    return [((word - low_bin) & 0xFF) <= min(span, 255) for word in range(POINTS)]


def align(power_segments, exponents):
    """Power values scaled to the largest block exponent and shifted right by 3 more."""
    largest = max(exponents)
    aligned = []
    for segment in range(SEGMENTS):
        shift = 2 * (largest - exponents[segment]) + 3
        aligned.append([(int(p) & 0xFFFFFFFF) >> shift for p in power_segments[segment]])
    return aligned


def hypothesis_rate(cfg, hypothesis):
    """Q8.8 rate of one hypothesis, wrapped to 16 bits like the hardware."""
    return (cfg["rate_base"] + hypothesis * cfg["rate_step"]) & 0xFFFF


def chirp_offset(rate, segment):
    """Rounded rate * segment modulo 256, halves rounded up."""
    return (((rate * segment + 128) & 0xFFFF) >> 8) & 0xFF


def accumulate(aligned, rate):
    """One lane's accumulator after segment 7, and the order its words are written in."""
    words = [0] * POINTS
    for segment in range(SEGMENTS):
        offset = chirp_offset(rate, segment)
        for point in range(POINTS):
            word = (point - offset) & 0xFF
            if segment == 0:
                words[word] = aligned[segment][point]
            else:
                words[word] = (words[word] + aligned[segment][point]) & 0xFFFFFFFF
    last_offset = chirp_offset(rate, SEGMENTS - 1)
    order = [(point - last_offset) & 0xFF for point in range(POINTS)]
    return words, order


def search(power_segments, exponents, cfg, lanes=4):
    """Search 32 rate hypotheses over 8 x 256 power values.

    power_segments: 8 lists of 256 unsigned 32-bit powers in natural bin order.
    exponents: 8 block exponents (right shifts of each segment's FFT).
    cfg: register fields (see model.config). lanes only decides the number of passes,
    the result does not depend on it.
    Returns dict(bin, rate, peak, noise, detect, found, low_bin, high_bin).
    """
    cfg = complete(cfg)
    aligned = align(power_segments, exponents)
    noise = sum(sum(row) for row in aligned) & ((1 << 48) - 1)
    low_bin, high_bin = window_bins(cfg)
    inside = window_words(cfg)

    # hypotheses in pass order, lane order inside a pass: a tie keeps the lower index
    best = {"found": False, "peak": 0, "bin": 0, "rate": 0}
    for hypothesis in range(min(passes(lanes) * lanes, HYPOTHESES)):
        words, order = accumulate(aligned, hypothesis_rate(cfg, hypothesis))
        found = False
        peak = 0
        peak_word = 0
        for word in order:
            if not inside[word]:
                continue
            if not found or words[word] > peak:
                found = True
                peak = words[word]
                peak_word = word
        if found and (not best["found"] or peak > best["peak"]):
            best = {"found": True, "peak": peak, "bin": peak_word, "rate": hypothesis}

    detect = best["found"] and (best["peak"] << 16) > cfg["threshold"] * noise
    bin_signed = best["bin"] - 256 if best["bin"] >= 128 else best["bin"]
    return {
        "bin": bin_signed,
        "rate": best["rate"],
        "peak": best["peak"],
        "noise": noise,
        "detect": bool(detect),
        "found": best["found"],
        "low_bin": low_bin,
        "high_bin": high_bin,
    }
