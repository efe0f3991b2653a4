"""Fourth-power stage of the capture write path, bit-exact with rtl/fourth_power.v."""

import numpy as np


def round_shift(value, shift):
    """Arithmetic right shift with round-half-up, on int64 arrays."""
    if shift == 0:
        return value
    return (value + (1 << (shift - 1))) >> shift


def saturate16(value):
    return np.clip(value, -32768, 32767)


def fourth_power(i, q, gain):
    """Return (i4, q4) = z^4 of z = i + jq, renormalized to 16 bits.

    i, q: integer arrays of 16-bit signed samples. gain: CONFIG.power_gain (0..15).
    The first squaring is taken as Q15 with a gain of 2^gain, the second as plain Q15,
    and each result is rounded half up and saturated to 16 bits.
    """
    i = np.asarray(i, dtype=np.int64)
    q = np.asarray(q, dtype=np.int64)
    gain = int(gain) & 15

    square_re = i * i - q * q
    square_im = 2 * i * q
    w_re = saturate16(round_shift(square_re, 15 - gain))
    w_im = saturate16(round_shift(square_im, 15 - gain))

    fourth_re = w_re * w_re - w_im * w_im
    fourth_im = 2 * w_re * w_im
    i4 = saturate16(round_shift(fourth_re, 15))
    q4 = saturate16(round_shift(fourth_im, 15))
    return i4, q4
