#!/usr/bin/env python3
"""Test signals and expected results of the testbench runs, written to tests/cases/<run>/.

Signals are synthesized in floating point and rounded to 16 bits. Every value that the
testbench compares comes from the reference model run on those integers. With --revision eco
the cases of the second revision (frequency clamp) go to tests/cases/eco/<run>/, and with
--revision fast the speed grade's variant of rate_edge, with the same clamp, goes to tests/cases/fast/<run>/.
With --revision lanes2 the second revision's cases at two search lanes go to tests/cases/lanes2/<run>/.
"""

import argparse
import collections
import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.dirname(os.path.abspath(__file__))))

from model import acquisition  # noqa: E402
from model import carrier_model  # noqa: E402
from model import config  # noqa: E402
from model import tracking  # noqa: E402

SEGMENT = 256
FOLDER = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "tests", "cases")

# Revision that the cases are made for, and the search lanes, set from the command line
REVISION = "base"
LANES = 4

# Register fields with the reset values of the interface specification
FIELDS = {
    "fourth_power": (0x004, 0, 1, 1),
    "auto_restart": (0x004, 1, 1, 1),
    "power_gain": (0x004, 8, 4, 2),
    "threshold": (0x018, 0, 16, 0x0C00),
    "doppler_low": (0x01C, 0, 32, 0x80000000),
    "doppler_high": (0x020, 0, 32, 0x7FFF0000),
    "rate_base": (0x024, 0, 16, 0xF000),
    "rate_step": (0x028, 0, 16, 0x0100),
    "residual_bins": (0x02C, 0, 8, 2),
    "dump_length": (0x030, 0, 16, 20),
    "symbol_shift": (0x030, 16, 5, 3),
    "fll_settle": (0x034, 0, 16, 64),
    "fll_gain_acc": (0x038, 0, 16, 0x1600),
    "fll_gain_vel": (0x03C, 0, 16, 0x1800),
    "pll_gain_acc": (0x040, 0, 16, 0x0400),
    "pll_gain_vel": (0x044, 0, 16, 0x01C0),
    "pll_gain_phase": (0x048, 0, 16, 0x2400),
    "lock_threshold": (0x04C, 0, 16, 0x4000),
    "lock_count": (0x050, 0, 8, 16),
    "slip_threshold": (0x054, 0, 16, 0x8000),
}

# Bits 15:0 of the Doppler limits are not stored
KEPT_BITS = {
    "doppler_low": 0xFFFF0000,
    "doppler_high": 0xFFFF0000,
}

REGISTERS = {
    "CONFIG": 0x004,
    "COMMAND": 0x008,
    "STATUS": 0x00C,
    "IRQ_STATUS": 0x010,
    "IRQ_ENABLE": 0x014,
    "DOPPLER_LOW": 0x01C,
    "DOPPLER_HIGH": 0x020,
    "DUMP_LENGTH": 0x030,
    "FLL_SETTLE": 0x034,
    "DUMP_SLIP": 0x058,
    "RESULT_BIN": 0x080,
    "RESULT_RATE": 0x084,
    "RESULT_PEAK": 0x088,
    "RESULT_NOISE_LO": 0x08C,
    "RESULT_NOISE_HI": 0x090,
    "HANDOFF_FREQ": 0x094,
    "HANDOFF_RATE": 0x098,
    "HANDOFF_INDEX": 0x09C,
    "CAPTURE_INDEX": 0x0A0,
    "RESIDUAL_RESULT": 0x0A4,
    "REFINE_RESULT": 0x0AC,
    "DUMP_LEVEL": 0x0B0,
    "NCO_FREQ": 0x0C0,
    "NCO_RATE": 0x0C4,
    "SYMBOL_COUNT": 0x0C8,
    "SLIP_COUNT": 0x0CC,
}

EVENT_CODES = {
    "acq_done": 0,
    "acq_fail": 1,
    "residual_fail": 2,
    "lock_gained": 3,
    "lock_lost": 4,
    "slip": 5,
    "clamp": 6,
}

CLAMP_FLAG = 1 << EVENT_CODES["clamp"]

AT_END = 0xFFFFFFFF
FULL = 0xFFFFFFFF
READ = 0x80000000

# A read whose masked value the case gives, where the model has none
Known = collections.namedtuple("Known", ["mask", "value"])


def configuration(**changes):
    cfg = {name: field[3] for name, field in FIELDS.items()}
    for name, value in changes.items():
        if name not in FIELDS:
            raise KeyError(name)
        cfg[name] = value & ((1 << FIELDS[name][2]) - 1) & KEPT_BITS.get(name, FULL)
    return cfg


def register_words(cfg):
    words = {}
    for name, (address, lsb, width, _) in FIELDS.items():
        words[address] = words.get(address, 0) | ((cfg[name] & ((1 << width) - 1)) << lsb)
    return words


def settings(cfg):
    """(address, value) of every register that differs from its reset value."""
    reset = register_words(configuration())
    return [(address, value) for address, value in sorted(register_words(cfg).items())
            if value != reset[address]]


def restart(index, cfg, cfg_next):
    """Abort, the settings that change, and a start, all made before sample index."""
    names = {address: name for name, address in REGISTERS.items()}
    old = register_words(cfg)
    writes = [(index, names[address], value) for address, value in sorted(register_words(cfg_next).items())
              if value != old[address]]
    return [(index, "COMMAND", 0x2)] + writes + [(index, "COMMAND", 0x1)]


# Signal synthesis

def word(cycles):
    """Frequency word of a frequency in cycles per sample, bits 15:0 cleared as the limits keep them."""
    return round(cycles * 2**32) & 0xFFFF0000


def frequency(bins, fourth_power):
    """Carrier frequency in cycles per sample for a search bin, fractions allowed."""
    return bins / SEGMENT / (4 if fourth_power else 1)


def rate(bins_per_segment, fourth_power):
    """Carrier rate in cycles per sample squared for a search rate in bins per segment."""
    return bins_per_segment / SEGMENT / SEGMENT / (4 if fourth_power else 1)


def carrier(count, start, bins, bins_per_segment, fourth_power):
    """Unit phasor whose search bin is `bins` at the middle of segment 0 of a window at `start`."""
    offset = np.arange(count, dtype=np.float64) - (start + SEGMENT // 2)
    phase = (frequency(bins, fourth_power) * offset
             + 0.5 * rate(bins_per_segment, fourth_power) * offset * offset)
    return np.exp(2j * np.pi * phase)


def qpsk(count, symbol_length, boundary, generator):
    """QPSK with a symbol edge at every sample n where (n - boundary) is a multiple of the length."""
    symbols = count // symbol_length + 2
    points = ((generator.integers(0, 2, symbols) * 2 - 1)
              + 1j * (generator.integers(0, 2, symbols) * 2 - 1)) / np.sqrt(2.0)
    index = (np.arange(count) - boundary % symbol_length) // symbol_length + 1
    return points[index]


def to_samples(signal, amplitude, noise, generator):
    """Scale, add complex Gaussian noise of rms `noise` per component, round and saturate."""
    value = amplitude * signal
    if noise:
        value = value + noise * (generator.standard_normal(len(signal))
                                 + 1j * generator.standard_normal(len(signal)))
    i = np.clip(np.rint(value.real), -32768, 32767).astype(np.int64)
    q = np.clip(np.rint(value.imag), -32768, 32767).astype(np.int64)
    return i, q


def load_index(start, lanes=None):
    return start + acquisition.WINDOW + acquisition.epoch(lanes or LANES)


def check_dump(start, cfg):
    settle, first_pll = acquisition.residual_dumps(cfg)
    return load_index(start) + first_pll * acquisition.dump_length(cfg)


# Cases
#
# Every acquiring case puts its rate on the hypothesis grid. The handoff carries the rate
# from the middle of segment 0 to nL, so a rate error of r bins per segment becomes a
# frequency error of r x 29,056 / 256 bins there (45 bins for r = 0.4), which the residual
# check rejects.
#
# At two lanes nL comes 16,384 samples later (eight more passes of 2,048 samples), and every
# index taken from load_index or check_dump moves with it, so each run keeps its samples and
# symbols after the handoff. A moving carrier also moves for those samples, so where it would
# leave its window, or where a slip rests on one draw of the noise, the case gives its
# two-lane values beside the four-lane ones.

def case_workload():
    generator = np.random.default_rng(101)
    cfg = configuration(dump_length=10, symbol_shift=2)
    count = check_dump(0, cfg) + 300 * 10 + 7
    # At two lanes -3 bins per segment would carry the word past -0.5 during tracking, where the
    # clamp holds it. At -2 (hypothesis 14) the carrier is at -0.31 at nL, against -0.30.
    rate = -2.0 if LANES == 2 else -3.0
    signal = carrier(count, 0, 37.3, rate, True) * qpsk(count, 10, load_index(0), generator)
    i, q = to_samples(signal, 8000, 1200, generator)
    return {"i": i, "q": q, "cfg": cfg, "start": 0, "pll": True}


def case_qpsk_long():
    # At two lanes the noise and symbols come from another draw, in which the dump after the
    # phase step again lies just above the slip limit
    generator = np.random.default_rng(1338 if LANES == 2 else 1298)
    # SLIP_THRESHOLD sits just below the decision boundary (tangent 0.987, about 44.6
    # degrees). The Costas error of one dump after the phase step then lies less than 16
    # units above the slip limit (15 at four lanes, 5 at two), so the first slip is only
    # counted if the limit's bits from 2^20 up are right.
    cfg = configuration(dump_length=64, symbol_shift=6, fll_settle=24, slip_threshold=0xFCC0)
    count = check_dump(0, cfg) + 100 * 64 + 7
    signal = carrier(count, 0, -51.6, 2.0, True) * qpsk(count, 64, load_index(0), generator)

    # a 50 degree phase step after lock makes the loop slip
    signal[load_index(0) + 7316:] *= np.exp(1j * np.deg2rad(50.0))
    i, q = to_samples(signal, 8000, 1500, generator)

    # an abort after the last symbol, then 200 samples that must give no symbol
    tail_i, tail_q = to_samples(carrier(200, 0, 3.0, 0.0, False), 8000, 1500, generator)
    i = np.concatenate([i, tail_i])
    q = np.concatenate([q, tail_q])

    def check(result):
        require(any(name == "slip" for name, _ in result["events"]), "no slip after the phase step")

    return {"i": i, "q": q, "cfg": cfg, "start": 0, "pll": True, "abort": count, "checks": [check]}


def case_residual_carrier():
    generator = np.random.default_rng(303)
    # FLL_GAIN_ACC of 0x4600 sets bit 14 of the gain, which no other run does
    cfg = configuration(fourth_power=0, fll_settle=32, fll_gain_acc=0x4600)
    start_bin, rate = -23.4, 2.0
    if REVISION == "eco":
        # The carrier climbs from -0.20 at nL and passes DOPPLER_HIGH (-0.08) about 1,100
        # samples after the PLL starts. The frequency word then stays at the high limit under
        # a steady positive error. The flag is read before and after the first clamp, cleared,
        # read again, and read once more after further clamps.
        cfg = configuration(fourth_power=0, fll_settle=32, fll_gain_acc=0x4600,
                            doppler_low=word(-0.3), doppler_high=word(-0.08))
    if REVISION == "eco" and LANES == 2:
        # At 2 bins per segment the carrier would be at +0.30 at nL. At 3 (hypothesis 19) it
        # turns 2.08 times from the middle of segment 0 to nL, where it is at -0.27, and
        # passes DOPPLER_HIGH about 1,100 samples after the PLL starts. The window starts at
        # -0.4 so that it holds the carrier in segment 0 (-0.35).
        cfg = configuration(fourth_power=0, fll_settle=32, fll_gain_acc=0x4600,
                            doppler_low=word(-0.4), doppler_high=word(-0.08))
        start_bin, rate = -88.6, 3.0
    count = check_dump(0, cfg) + 150 * 20 + 7
    signal = carrier(count, 0, start_bin, rate, False)
    i, q = to_samples(signal, 8000, 1000, generator)
    case = {"i": i, "q": q, "cfg": cfg, "start": 0, "pll": True}
    if REVISION == "eco":
        case["late_accesses"] = flag_accesses
        case["checks"] = [lambda result: require(clamps_at(result, cfg, "high"), "no clamp at DOPPLER_HIGH")]
    return case


def case_full_scale():
    # A tone clipped at full scale that starts in bin -1 and climbs one bin per segment: every
    # segment boundary writes the winning word as the last value of one segment and reads it
    # as the first of the next. From nL on, the tone turns by a random multiple of 45 degrees
    # at every dump edge and starts at phase 0 against the NCO, so the clipped corners drive
    # the derotator, the symbols and the FLL error into saturation in both directions.
    generator = np.random.default_rng(404)
    cfg = configuration(fourth_power=0)
    load = load_index(0)
    count = load + 60 * 20 + 7
    signal = carrier(count, 0, -1.0, 1.0, False)
    signal *= np.conj(signal[load])
    turns = np.concatenate([np.zeros(load, dtype=np.int64),
                            np.repeat(generator.integers(0, 8, (count - load) // 20 + 1), 20)[:count - load]])
    signal *= np.exp(0.25j * np.pi * turns)
    i, q = to_samples(signal, 40000, 0, None)
    return {"i": i, "q": q, "cfg": cfg, "start": 0, "pll": False}


def case_rate_edge(doppler_low=0xE6810000):
    # Carrier in word 0 moving -1 bin per segment. The hypotheses run from -1.0 in steps of
    # 0.125, so hypothesis 7 (-0.125) has offset_h(7) = -1 and writes word 0 last in its pass.
    generator = np.random.default_rng(505)
    cfg = configuration(fourth_power=0, rate_base=0xFF00, rate_step=0x0020)
    if REVISION == "eco":
        # The carrier has left the window of about plus or minus 0.1 by nC (-0.42), so the held
        # load and every rate advance after it load DOPPLER_LOW. NCO_FREQ is read three times
        # while it is held there. The rate word is -65536, so each advance lands one step of
        # bits 31:16 below the limit, and DOPPLER_LOW - 1 (0xE680) has its low seven bits
        # clear, so a comparison that saw any of them set would let the word through.
        cfg = configuration(fourth_power=0, rate_base=0xFF00, rate_step=0x0020,
                            doppler_low=doppler_low, doppler_high=word(0.1))
    count = load_index(0) + 16
    rate = -1.0
    if REVISION == "eco" and LANES == 2:
        # At -1 bin per segment the carrier would turn past -0.5 by nC and load above the
        # window. At -0.625 (hypothesis 3) it is at -0.42 by nC as at four lanes, and each
        # advance of -40,960 lands at bits 31:16 of 0xE680 as before.
        rate = -0.625
    signal = carrier(count, 0, 0.0, rate, False)
    i, q = to_samples(signal, 12000, 800, generator)
    case = {"i": i, "q": q, "cfg": cfg, "start": 0, "pll": False}
    if REVISION == "eco":
        held = load_index(0) - acquisition.SEGMENT * 6
        case["accesses"] = [(held + offset, "NCO_FREQ", None) for offset in (201, 600, 1001)]
        case["checks"] = [lambda result: require(clamps_at(result, cfg, "low"), "no clamp at DOPPLER_LOW")]
    return case


def case_acq_fail():
    # Noise alone until the first window fails, then a carrier that the restarted window
    # finds. An abort in the FLL, CONFIG with auto_restart off and a new start then take a
    # window of noise again, and its failure leaves the sequencer in FAILED.
    generator = np.random.default_rng(606)
    cfg = configuration()
    cfg_stop = configuration(auto_restart=0)
    second = load_index(0)
    third = load_index(second) + 20 * 20 + 7
    count = load_index(third) + 64
    signal = carrier(count, second, 45.7, 2.0, True) * qpsk(count, 20, load_index(second), generator)
    signal[:second] = 0
    signal[third:] = 0
    i, q = to_samples(signal, 8000, 1500, generator)
    accesses = [(third, "STATUS", None)] + restart(third, cfg, cfg_stop)

    def check(result):
        outcomes = [attempt.get("outcome") for attempt in result["attempts"]]
        require(outcomes == ["acq_fail", "tracking", "acq_fail"], f"outcomes {outcomes}")
        require(result["phase"] == 10, f"phase {result['phase']} at the end")

    return {"i": i, "q": q, "cfg": cfg, "start": 0, "pll": False,
            "second": {"index": third, "cfg": cfg_stop}, "accesses": accesses, "checks": [check]}


def step(signal, index, bins):
    """The signal with its carrier moved by `bins` fourth-power bins after sample index."""
    offset = np.arange(len(signal)) - index
    return signal * np.exp(2j * np.pi * frequency(bins, True) * np.where(offset > 0, offset, 0))


def case_residual_fail():
    # The FLL is off and the carrier steps up by 5 bins of the residual FFT just after nL, where
    # the refinement can no longer see it, so the residual peak lies outside RESIDUAL_BINS and
    # the check fails at nR. The block restarts its capture there and is aborted in the search.
    # An abort in the FFT would hold the next start until that FFT ends, so the second window
    # would begin later than the model's. The second acquisition steps down by 5 bins with
    # auto_restart off, so its failed check leaves the sequencer in FAILED. Its DUMP_LENGTH of
    # 6 is below the minimum and runs as 10, and FLL_SETTLE is written during its FFT, which
    # must not move the check. NCO_FREQ and NCO_RATE are read at the end, where the stop right
    # after sample nR has left them.
    generator = np.random.default_rng(707)
    cfg = configuration(fll_gain_acc=0, fll_gain_vel=0, fll_settle=16)
    cfg_stop = configuration(auto_restart=0, fll_gain_acc=0, fll_gain_vel=0, fll_settle=16, dump_length=6)
    second = check_dump(0, cfg) + acquisition.WINDOW + 12000
    count = check_dump(second, cfg_stop) + 64
    signal = step(carrier(count, 0, -12.2, 1.0, True) * qpsk(count, 20, load_index(0), generator),
                  load_index(0) + 64, 5.0)
    later = step(carrier(count, second, 30.6, -4.0, True) * qpsk(count, 10, load_index(second), generator),
                 load_index(second) + 64, -5.0)
    signal[second:] = later[second:]
    i, q = to_samples(signal, 8000, 1000, generator)

    fft = second + acquisition.WINDOW + 64
    accesses = ([(second, "CAPTURE_INDEX", None), (second, "SYMBOL_COUNT", None), (second, "SLIP_COUNT", None),
                 (second, "STATUS", Known(0x0F, 3))]
                + restart(second, cfg, cfg_stop)
                + [(fft, "STATUS", Known(0x0F, 2)), (fft, "FLL_SETTLE", 0xC8)])

    def check(result):
        outcomes = [attempt.get("outcome") for attempt in result["attempts"]]
        require(outcomes == ["residual_fail", None, "residual_fail"], f"outcomes {outcomes}")
        require(result["phase"] == 10, f"phase {result['phase']} at the end")

    return {"i": i, "q": q, "cfg": cfg, "start": 0, "pll": False,
            "second": {"index": second, "cfg": cfg_stop}, "accesses": accesses, "checks": [check]}


def case_reset_core():
    generator = np.random.default_rng(808)
    cfg = configuration(threshold=0x0A00)
    if REVISION == "eco":
        # The held load at nC lies at +0.495 of the sample rate, above the window, so the clamp
        # flag is set before the bench's last core reset.
        cfg = configuration(threshold=0x0A00, doppler_low=word(-0.05), doppler_high=word(0.1))
    start = 600
    count = load_index(start) + 16
    signal = carrier(count, start, 20.8, -5.0, True) * qpsk(count, 20, load_index(start), generator)
    i, q = to_samples(signal, 8000, 1500, generator)
    return {"i": i, "q": q, "cfg": cfg, "start": start, "pll": False}


def case_reset_axi():
    generator = np.random.default_rng(909)
    cfg = configuration(fourth_power=0, doppler_low=0xF0000000, doppler_high=0x20000000)
    count = load_index(0) + 16
    signal = carrier(count, 0, 9.6, -2.0, False)
    i, q = to_samples(signal, 6000, 1500, generator)
    return {"i": i, "q": q, "cfg": cfg, "start": 0, "pll": False}


def case_axi_access():
    # Noise while the register tests and the aborts run, then a carrier for one complete
    # acquisition from sample 24,000 on.
    generator = np.random.default_rng(1001)
    cfg = configuration(fourth_power=0, auto_restart=0)
    start = 24000
    count = load_index(start) + 16
    signal = carrier(count, start, -70.3, -9.0, False)
    if REVISION == "eco":
        # With the reset window the held load at nC is at +0.49 of the sample rate and the
        # rate positive, so a rate advance after about 660 samples would overflow 32 bits and
        # loads 0x7FFF_FFFF instead.
        signal = carrier(count, start, 17.92, 1.0, False)
    if REVISION == "eco" and LANES == 2:
        # nC lies 0.67 of a turn further along the rate, so the carrier starts at -0.18 in
        # segment 0 for the same load at nC
        signal = carrier(count, start, -46.08, 1.0, False)
    signal[:start] = 0
    i, q = to_samples(signal, 4000, 1000, generator)
    case = {"i": i, "q": q, "cfg": cfg, "start": start, "pll": False}
    if REVISION == "eco":
        # NCO_FREQ is read three times while the advance is held at 0x7FFF_FFFF
        case["late_accesses"] = lambda result: [(result["clamps"][0][0] + offset, "NCO_FREQ", None)
                                                for offset in (101, 400, 801)]
        case["checks"] = [lambda result: require(clamps_at(result, cfg, "overflow"), "no rate advance past 32 bits")]
    return case


# The reset gains scaled to D = 32: the velocity and phase gains by 10/D and the acceleration
# gains by (10/D)^2, which keeps the loop's bandwidth per update.
GAINS_32 = {"fll_gain_acc": 550, "fll_gain_vel": 1920, "pll_gain_acc": 100, "pll_gain_vel": 140,
            "pll_gain_phase": 2880}


def require(condition, message):
    if not condition:
        raise SystemExit(f"case does not show what it is for: {message}")


# Clamp flag of the second revision

def clamps_at(result, cfg, kind):
    """Whether a clamp loaded the high limit, the low limit, or held a sum past 32 bits."""
    sums = [value for _, value in result["clamps"]]
    low, high = tracking.doppler_window(cfg)
    if kind == "overflow":
        return any(value >= 1 << 31 or value < -(1 << 31) for value in sums)
    if kind == "high":
        return any(value > (high << 16) + 0xFFFF for value in sums)
    return any(value < low << 16 for value in sums)


def flag_accesses(result):
    """IRQ_STATUS reads around the first clamp, a clear of the flag and reads after it."""
    first = result["clamps"][0][0]
    return [(first - 400, "IRQ_STATUS", None), (first + 100, "IRQ_STATUS", None),
            (first + 300, "IRQ_STATUS", None), (first + 300, "IRQ_STATUS", CLAMP_FLAG),
            (first + 300, "IRQ_STATUS", None), (first + 700, "IRQ_STATUS", None)]


def flag_before(case, result, position):
    """The clamp flag as the access at this position of the case's list reads it."""
    accesses = case.get("accesses", ())
    index = accesses[position][0]
    cleared = max([access[0] for access in accesses[:position]
                   if access[1] == "IRQ_STATUS" and isinstance(access[2], int) and access[2] & CLAMP_FLAG],
                  default=0)
    return CLAMP_FLAG if any(cleared <= clamp < index for clamp, _ in result["clamps"]) else 0


def clamped_word(case, result, index):
    """NCO_FREQ once sample index - 1 has stepped, where that step loaded a limit."""
    window = tracking.doppler_window(case["last_cfg"])
    for position, value in result["clamps"]:
        if position == index - 1:
            return tracking.clamp_frequency(value, *window)[0]
    raise ValueError(f"no model value for a read of NCO_FREQ at sample {index}")


def kept_events(case, result):
    """The events that the bench follows. Of the clamps, which can come at every sample, only
    the first and the first after each clear of the flag are kept."""
    clears = sorted(access[0] for access in case.get("accesses", ())
                    if access[1] == "IRQ_STATUS" and isinstance(access[2], int) and access[2] & CLAMP_FLAG)
    kept = []
    since = -1
    for name, index in result["events"]:
        if name == "clamp":
            latest = max([clear for clear in clears if clear <= index], default=-1)
            if latest == since and kept_clamp(kept):
                continue
            since = latest
        kept.append((name, index))
    return kept


def kept_clamp(events):
    return any(name == "clamp" for name, _ in events)


def handoff_attempts(result):
    return [attempt for attempt in result["attempts"] if attempt.get("outcome") not in (None, "acq_fail")]


def case_refinement():
    # A window of 0.15 to 0.22 of the sample rate with the carrier at 0.20, whose fourth power
    # lies in bin -51.2. Its rate lies half way between hypotheses 13 and 14 (-2.5 bins per
    # segment), so the coarse word is about 53 fourth-power bins off at nC. Without the
    # refinement the FLL would start about 1.7 cycles per dump off. After an abort, a window
    # of plus or minus 0.1 with the carrier at -0.05, which has the same fourth-power bin, so
    # only the window places the handoff.
    generator = np.random.default_rng(1401)
    cfg = configuration(doppler_low=0x26660000, doppler_high=0x38510000, dump_length=32, symbol_shift=4,
                        **GAINS_32)
    cfg_second = dict(cfg, doppler_low=0xE6660000, doppler_high=0x19990000)
    second = check_dump(0, cfg) + 200 * 32
    count = check_dump(second, cfg_second) + 100 * 32 + 7
    first_carrier, first_rate, second_carrier = 204.8, -2.5, -51.2
    # The carrier is at -0.077 of the sample rate at nL, so the first handoff lies in -0.09375
    # to -0.0625, and the second in -0.0625 to -0.03125.
    bands = [(0, 0xF8000000, 0xE8000000), (1, 0xF8000000, 0xF0000000)]
    if REVISION == "eco":
        # The clamp holds the frequency word inside the window at every sample, so the carrier
        # must stay in it from nC on. The first window is 0.12 to 0.24 with the carrier at 0.225
        # and a rate half way between hypotheses 15 and 16 (-0.5 bin per segment), which is at
        # 0.17 at nL (handoff in 0.15625 to 0.1875) and at 0.15 when the block is aborted. The
        # second carrier is at -0.025 (handoff in -0.03125 to 0), with the same fourth-power bin.
        cfg = dict(cfg, doppler_low=word(0.12), doppler_high=word(0.24))
        cfg_second = dict(cfg, doppler_low=0xE6660000, doppler_high=0x19990000)
        first_carrier, first_rate, second_carrier = 230.4, -0.5, -25.6
        bands = [(0, 0xF8000000, 0x28000000), (1, 0xF8000000, 0xF8000000)]
    if REVISION == "eco" and LANES == 2:
        # The first carrier starts at 0.257 in segment 0, so that it is at 0.17 at nL and 0.15
        # at the abort as at four lanes, and the window reaches 0.27 to hold it there
        cfg = dict(cfg, doppler_high=word(0.27))
        cfg_second = dict(cfg, doppler_low=0xE6660000, doppler_high=0x19990000)
        first_carrier = 262.9
    signal = carrier(count, 0, first_carrier, first_rate, True) * qpsk(count, 32, load_index(0), generator)
    signal[second:] = (carrier(count, second, second_carrier, 0.0, True)
                       * qpsk(count, 32, load_index(second), generator))[second:]
    i, q = to_samples(signal, 8000, 1000, generator)

    def check(result):
        attempts = handoff_attempts(result)
        require([attempt["outcome"] for attempt in attempts] == ["pll", "pll"], "both attempts reach the PLL")
        require(attempts[0]["refine_bin"] != 0, "refinement bin 0")
        for (which, mask, value), attempt in zip(bands, attempts):
            require(attempt["freq"] & mask == value, f"handoff 0x{attempt['freq']:08x} outside its band")
        locks = [index for name, index in result["events"] if name == "lock_gained"]
        require(any(index < second for index in locks) and any(index > second for index in locks),
                "no lock in one of the attempts")

    return {"i": i, "q": q, "cfg": cfg, "start": 0, "pll": True, "enabled": 0x3F,
            "second": {"index": second, "cfg": cfg_second}, "accesses": restart(second, cfg, cfg_second),
            "handoff_band": bands, "checks": [check]}


def case_symbol_offset():
    # Symbols of 10 samples whose edges lie 5 samples after the dump edges, with the reset
    # gains. Once the PLL runs, DUMP_LEVEL is read, DUMP_SLIP moves the dumps onto the symbols,
    # and DUMP_LEVEL is read again two blocks of 64 symbols later.
    generator = np.random.default_rng(1501)
    cfg = configuration(dump_length=10, symbol_shift=2)
    load = load_index(0)
    count = load + 600 * 10 + 7
    # the workload's carrier, with its two-lane rate
    rate = -2.0 if LANES == 2 else -3.0
    signal = carrier(count, 0, 37.3, rate, True) * qpsk(count, 10, load + 5, generator)
    i, q = to_samples(signal, 8000, 1200, generator)
    slip = load + 392 * 10 + 3
    accesses = [(load + 390 * 10, "DUMP_LEVEL", None), (slip, "DUMP_SLIP", 5),
                (load + 520 * 10, "DUMP_LEVEL", None)]

    def check(result):
        before = level_before(result, accesses[0][0])
        after = level_before(result, accesses[2][0])
        require(handoff_attempts(result)[0]["outcome"] == "pll", "PLL not reached")
        require(after > 1.6 * before, f"DUMP_LEVEL {before} before the slip and {after} after it")
        require(any(name == "lock_gained" and index > slip for name, index in result["events"]),
                "no lock after the slip")

    return {"i": i, "q": q, "cfg": cfg, "start": 0, "pll": True, "enabled": 0x3F, "accesses": accesses,
            "checks": [check]}


def case_half_dump():
    # Symbols of 16 samples whose edges lie half a dump after the dump edges, with the gains
    # scaled for D = 16 and auto-restart on. The residual check of the first window must pass,
    # and DUMP_SLIP then moves the dumps onto the symbols. A restart would meet the same
    # symbol phase, because D divides the restart period.
    generator = np.random.default_rng(1616)
    cfg = configuration(power_gain=4, dump_length=16, symbol_shift=3, fll_gain_acc=2200, fll_gain_vel=3840,
                        pll_gain_acc=400, pll_gain_vel=280, pll_gain_phase=5760)
    load = load_index(0)
    count = load + 600 * 16 + 7
    signal = carrier(count, 0, 0.0123 * SEGMENT * 4, 0.0, True) * qpsk(count, 16, load + 8, generator)
    i, q = to_samples(signal, 8000, 400, generator)
    slip = load + 392 * 16 + 3
    accesses = [(load + 390 * 16, "DUMP_LEVEL", None), (slip, "DUMP_SLIP", 8),
                (load + 520 * 16, "DUMP_LEVEL", None)]

    def check(result):
        before = level_before(result, accesses[0][0])
        after = level_before(result, accesses[2][0])
        outcomes = [attempt.get("outcome") for attempt in result["attempts"]]
        require(outcomes == ["pll"], f"outcomes {outcomes}")
        require(after > 1.6 * before, f"DUMP_LEVEL {before} before the slip and {after} after it")
        require(any(name == "lock_gained" and index > slip for name, index in result["events"]),
                "no lock after the slip")

    return {"i": i, "q": q, "cfg": cfg, "start": 0, "pll": True, "enabled": 0x3F, "accesses": accesses,
            "checks": [check]}


def tracking_case(seed, amplitude, noise, dump_length, symbol_shift, symbols):
    """Aligned QPSK at a fixed carrier with the reset gains, tracked for a number of symbols."""
    generator = np.random.default_rng(seed)
    cfg = configuration(power_gain=4, dump_length=dump_length, symbol_shift=symbol_shift)
    count = check_dump(0, cfg) + symbols * dump_length + 7
    signal = carrier(count, 0, 0.0123 * SEGMENT * 4, 0.0, True) * qpsk(count, dump_length, load_index(0), generator)
    i, q = to_samples(signal, amplitude, noise, generator)

    def check(result):
        outcomes = [attempt.get("outcome") for attempt in result["attempts"]]
        require(outcomes == ["pll"], f"outcomes {outcomes}")
        names = [name for name, _ in result["events"]]
        require(names.count("lock_gained") == 1, f"lock gained {names.count('lock_gained')} times")
        require("lock_lost" not in names and "slip" not in names, f"events {names}")

    return {"i": i, "q": q, "cfg": cfg, "start": 0, "pll": True, "enabled": 0x3F, "checks": [check]}


def case_low_snr():
    # Noise of 2500 per component (7 dB a sample). Each sample of the frequency detector is
    # noisy, and the loop must still lock once and hold lock without a slip.
    return tracking_case(2503, 8000, 2500, 10, 2, 600)


def case_high_amplitude():
    # Amplitude 20,000 with the symbol shift that puts the symbols near 2^14 (3 at D = 10).
    # The FLL error follows the symbols' scale, so the reset gains must still lock.
    return tracking_case(2000, 20000, 400, 10, 3, 600)


def case_lanes3():
    # Three lanes leave hypothesis 32 (+16 bins per segment) in the last pass. The carrier
    # moves 15.7 bins per segment, so that hypothesis would beat 31 if its lane were not
    # disabled.
    generator = np.random.default_rng(31)
    cfg = configuration(fourth_power=0)
    count = load_index(0, 3) + 16
    signal = carrier(count, 0, 40.0, 15.7, False)
    i, q = to_samples(signal, 8000, 1000, generator)
    return {"i": i, "q": q, "cfg": cfg, "start": 0, "pll": False, "lanes": 3}


def case_last_hypothesis():
    # Two lanes test hypotheses 30 and 31 in the last of 16 passes. The carrier moves 15 bins
    # per segment, which only hypothesis 31 matches, in lane 1. It starts at -0.08 so that the
    # held NCO stays below +0.5 from nC (-0.03) to nL (+0.32) and no clamp comes.
    generator = np.random.default_rng(32)
    cfg = configuration(fourth_power=0)
    count = load_index(0, 2) + 16
    signal = carrier(count, 0, -20.0, 15.0, False)
    i, q = to_samples(signal, 8000, 1000, generator)

    def check(result):
        require(result["attempts"][0]["rate"] == 31, f"hypothesis {result['attempts'][0]['rate']} wins")
        require([name for name, _ in result["events"]] == ["acq_done"], f"events {result['events']}")

    return {"i": i, "q": q, "cfg": cfg, "start": 0, "pll": False, "lanes": 2, "checks": [check]}


# The speed grade's own variant of one run. In rate_edge every rate advance lands one unit
# of bits 31:16 below DOPPLER_LOW and is clamped back to it. With the limit at 0xE682,
# whose bit 17 is set, a lower window test that saw the limit one or two units lower would
# let those advances through, which the three NCO_FREQ reads see. The second revision's
# limit 0xE681 has that bit clear, and its own run keeps that limit.
FAST_CASES = {
    "rate_edge": lambda: case_rate_edge(doppler_low=0xE6820000),
}


CASES = {
    "workload": case_workload,
    "qpsk_long": case_qpsk_long,
    "residual_carrier": case_residual_carrier,
    "full_scale": case_full_scale,
    "rate_edge": case_rate_edge,
    "acq_fail": case_acq_fail,
    "residual_fail": case_residual_fail,
    "reset_core": case_reset_core,
    "reset_axi": case_reset_axi,
    "axi_access": case_axi_access,
    "refinement": case_refinement,
    "symbol_offset": case_symbol_offset,
    "lanes3": case_lanes3,
    # run by the project's bench target with the bench's runs of those names
    "half_dump/symbol_offset": case_half_dump,
    "low_snr/qpsk_long": case_low_snr,
    "high_amplitude/qpsk_long": case_high_amplitude,
}

LANES2_CASES = dict(CASES, last_hypothesis=case_last_hypothesis)


# Expected values

def acquisition_registers(attempt):
    return {
        "RESULT_BIN": attempt["bin"] & FULL,
        "RESULT_RATE": attempt["rate"],
        "RESULT_PEAK": attempt["peak"],
        "RESULT_NOISE_LO": attempt["noise"] & FULL,
        "RESULT_NOISE_HI": attempt["noise"] >> 32,
        "HANDOFF_FREQ": attempt["freq"],
        "HANDOFF_RATE": attempt["rate_word"],
        "HANDOFF_INDEX": attempt["handoff_index"],
        "CAPTURE_INDEX": attempt["capture_index"],
    }


def final_tracking(i, q, attempt, cfg, slips):
    """NCO words after the last sample, with the PLL from dump P on and the DUMP_SLIP writes."""
    settle, first_pll = acquisition.residual_dumps(cfg)
    tracker = tracking.Tracker(attempt["freq"], attempt["rate_word"], cfg, first_pll)
    writes = dict(slips)
    for position in range(attempt["handoff_index"], len(i)):
        if position in writes:
            tracker.write_slip(writes[position])
        tracker.step(int(i[position]), int(q[position]))
    return tracker.r["freq"], tracker.r["rate"]


def stopped_tracking(i, q, attempt, cfg):
    """NCO words left by a failed residual check, which stops tracking right after sample nR."""
    settle, first_pll = acquisition.residual_dumps(cfg)
    check_index = attempt["handoff_index"] + first_pll * acquisition.dump_length(cfg)
    tracker = tracking.Tracker(attempt["freq"], attempt["rate_word"], cfg, None)
    for position in range(attempt["handoff_index"], check_index + 1):
        tracker.step(int(i[position]), int(q[position]))
    return tracker.r["freq"], tracker.r["rate"]


def level_before(result, index):
    """DUMP_LEVEL as a read sees it once every sample below index has stepped."""
    loads = [attempt["handoff_index"] for attempt in result["attempts"]
             if attempt.get("outcome") not in (None, "acq_fail")]
    since = max([load for load in loads if load < index], default=0)
    levels = [level for written, level in result["dump_levels"] if since <= written < index]
    return levels[-1] if levels else 0


def status_word(phase):
    return phase | ((phase not in (0, 10)) << 7) | ((phase == 9) << 6) | ((6 <= phase <= 8) << 5)


def counts_since_handoff(result, symbols):
    """SYMBOL_COUNT and SLIP_COUNT, which count from the last handoff and keep their values after it."""
    load = handoff_attempts(result)[-1]["handoff_index"]
    return len(symbols), sum(1 for name, index in result["events"] if name == "slip" and index >= load)


def read_before_restart(case, name):
    """Mask and value of a read made before the abort of a case that starts again."""
    first = case["first_result"]
    if name == "STATUS" and first["phase"] in (1, 6, 9, 10):
        return 0xEF, status_word(first["phase"])
    if name == "CAPTURE_INDEX":
        return FULL, first["registers"]["CAPTURE_INDEX"]
    if name in ("SYMBOL_COUNT", "SLIP_COUNT"):
        symbols, slips = counts_since_handoff(first, first["symbols"])
        return FULL, symbols if name == "SYMBOL_COUNT" else slips
    raise ValueError(f"no model value for a read of {name} before the restart")


def access_rows(case, result):
    """(sample index, address or READ, mask, value) of every access made between two samples."""
    rows = []
    restart_index = case.get("second", {}).get("index")
    for position, (index, name, value) in enumerate(case.get("accesses", ())):
        if name == "IRQ_STATUS" and value is None:
            rows.append((index, READ | REGISTERS[name], CLAMP_FLAG, flag_before(case, result, position)))
        elif name == "NCO_FREQ" and value is None:
            rows.append((index, READ | REGISTERS[name], FULL, clamped_word(case, result, index)))
        elif isinstance(value, Known):
            rows.append((index, READ | REGISTERS[name], value.mask, value.value))
        elif value is not None:
            rows.append((index, REGISTERS[name], FULL, value))
        elif name == "DUMP_LEVEL":
            rows.append((index, READ | REGISTERS[name], FULL, level_before(result, index)))
        elif index == restart_index:
            mask, expected = read_before_restart(case, name)
            rows.append((index, READ | REGISTERS[name], mask, expected))
        else:
            raise ValueError(f"no model value for a read of {name} at sample {index}")
    return rows


def expectations(case, result):
    """(event position or AT_END, address, mask, value) for every register the bench reads."""
    attempts = {attempt["handoff_index"]: attempt for attempt in result["attempts"]}
    rows = []
    latest = None
    for position, (name, index) in enumerate(result["events"]):
        if name in ("acq_done", "acq_fail"):
            latest = attempts[index]
            for register, value in acquisition_registers(latest).items():
                rows.append((position, REGISTERS[register], FULL, value))
        if name == "acq_done":
            rows.append((position, REGISTERS["REFINE_RESULT"], FULL, latest["refine_bin"] & 0xFF))
        if name == "residual_fail":
            residual = (int(latest["residual_pass"]) << 8) | (latest["residual_bin"] & 0xFF)
            rows.append((position, REGISTERS["RESIDUAL_RESULT"], FULL, residual))

    # HANDOFF_FREQ inside a band of its own, independent of the model
    done = [position for position, (name, _) in enumerate(result["events"]) if name == "acq_done"]
    for which, mask, value in case.get("handoff_band", ()):
        rows.append((done[which], REGISTERS["HANDOFF_FREQ"], mask, value))

    handoffs = handoff_attempts(result)
    if handoffs:
        symbols, slips = counts_since_handoff(result, result.get("last_symbols", result["symbols"]))
        rows.append((AT_END, REGISTERS["SYMBOL_COUNT"], FULL, symbols))
        rows.append((AT_END, REGISTERS["SLIP_COUNT"], FULL, slips))
    if case["pll"]:
        attempt = handoffs[-1]
        end = case.get("abort", len(case["i"]))
        settle, first_pll = acquisition.residual_dumps(case["last_cfg"])
        check_index = attempt["handoff_index"] + first_pll * acquisition.dump_length(case["last_cfg"])
        slips = [(index, value & 0xFFFF) for index, name, value in case.get("accesses", ())
                 if name == "DUMP_SLIP" and carrier_model.slip_taken(index, check_index)]
        nco_freq, nco_rate = final_tracking(case["i"][:end], case["q"][:end], attempt, case["last_cfg"], slips)
        rows.append((AT_END, REGISTERS["RESIDUAL_RESULT"], FULL, result["registers"]["RESIDUAL_RESULT"]))
        rows.append((AT_END, REGISTERS["REFINE_RESULT"], FULL, result["registers"]["REFINE_RESULT"]))
        rows.append((AT_END, REGISTERS["NCO_FREQ"], FULL, nco_freq))
        rows.append((AT_END, REGISTERS["NCO_RATE"], FULL, nco_rate))
    elif handoffs and handoffs[-1].get("outcome") == "residual_fail" and result["phase"] == 10:
        # The words stay as the stop after sample nR left them
        nco_freq, nco_rate = stopped_tracking(case["i"], case["q"], handoffs[-1], case["last_cfg"])
        rows.append((AT_END, REGISTERS["NCO_FREQ"], FULL, nco_freq))
        rows.append((AT_END, REGISTERS["NCO_RATE"], FULL, nco_rate))

    if case.get("abort"):
        rows.append((AT_END, REGISTERS["STATUS"], FULL, 0))
        return rows

    # The phase is only compared where it waits for samples, since the stream has ended
    phase = result["phase"]
    if phase in (1, 6, 9, 10):
        rows.append((AT_END, REGISTERS["STATUS"], 0xEF, status_word(phase)))
    return rows


# Files

def write_hex(path, words, width=8):
    with open(path, "w") as handle:
        for word in words:
            handle.write(f"{int(word) & ((1 << (4 * width)) - 1):0{width}x}\n")


def write_case(name, case, result):
    path = os.path.join(FOLDER, name)
    os.makedirs(path, exist_ok=True)
    for old in os.listdir(path):
        if old.endswith(".hex"):
            os.remove(os.path.join(path, old))

    samples = [((int(a) & 0xFFFF) << 16) | (int(b) & 0xFFFF) for a, b in zip(case["i"], case["q"])]
    symbols = [(int(lock) << 33) | (int(slip) << 32) | ((int(si) & 0xFFFF) << 16) | (int(sq) & 0xFFFF)
               for si, sq, lock, slip in result["symbols"]]
    writes = [word for pair in settings(case["cfg"]) for word in pair]
    events = [word for name_, index in result["events"] for word in (EVENT_CODES[name_], index)]
    expected = [word for row in expectations(case, result) for word in row]
    accesses = [word for row in access_rows(case, result) for word in row]
    info = [len(samples), len(symbols), case["start"], len(writes) // 2, len(expected) // 4,
            len(events) // 2, case.get("abort", 0), len(accesses) // 4, case.get("enabled", 0x07),
            config.id_value(case["cfg"])]

    write_hex(os.path.join(path, "info.hex"), info)
    write_hex(os.path.join(path, "samples.hex"), samples)
    for file_name, words, width in (("symbols.hex", symbols, 9), ("settings.hex", writes, 8),
                                    ("expected.hex", expected, 8), ("events.hex", events, 8),
                                    ("accesses.hex", accesses, 8)):
        if words:
            write_hex(os.path.join(path, file_name), words, width)


def summary(name, case, result):
    lines = [f"{name}: {len(case['i'])} samples, start {case['start']}"]
    for attempt in result["attempts"]:
        lines.append(f"  window {attempt['capture_index']}: bin {attempt['bin']} rate {attempt['rate']} "
                     f"peak {attempt['peak']} noise {attempt['noise']} detect {attempt['detect']} "
                     f"refine {attempt.get('refine_bin')} handoff 0x{attempt['freq']:08x} "
                     f"residual {attempt.get('residual_bin')} {attempt.get('outcome')}")
    lines.append(f"  events {result['events'][:8]}{' ...' if len(result['events']) > 8 else ''}")
    lines.append(f"  {len(result['symbols'])} symbols, phase {result['phase']}")
    for row in access_rows(case, result):
        lines.append(f"  at sample {row[0]}: {'read' if row[1] & READ else 'write'} 0x{row[1] & 0xFFF:03x} "
                     f"value 0x{row[3]:x}")
    return "\n".join(lines)


def model_run(case):
    """The model over the case, with a second acquisition where the case restarts the block."""
    end = case.get("abort", len(case["i"]))
    writes = [(index, name, value) for index, name, value in case.get("accesses", ()) if isinstance(value, int)]
    case["last_cfg"] = case["cfg"]
    if "second" not in case:
        return carrier_model.run(case["i"][:end], case["q"][:end], case["cfg"], lanes=case.get("lanes", LANES),
                                 start=case["start"], writes=writes)

    # The abort and the new settings reach the core while the stream waits before sample `index`
    index = case["second"]["index"]
    first = carrier_model.run(case["i"][:index], case["q"][:index], case["cfg"], lanes=LANES,
                              start=case["start"], writes=[write for write in writes if write[0] < index])
    case["first_result"] = first
    case["last_cfg"] = case["second"]["cfg"]
    second = carrier_model.run(case["i"][:end], case["q"][:end], case["last_cfg"], lanes=LANES, start=index,
                               writes=[write for write in writes if write[0] >= index])
    merged = dict(second)
    merged["events"] = first["events"] + second["events"]
    merged["symbols"] = first["symbols"] + second["symbols"]
    merged["last_symbols"] = second["symbols"] if handoff_attempts(second) else first["symbols"]
    merged["attempts"] = first["attempts"] + second["attempts"]
    merged["dump_levels"] = first["dump_levels"] + second["dump_levels"]
    merged["clamps"] = first["clamps"] + second["clamps"]
    return merged


def prepared(make_case):
    """A case and the model's run over it, with its late accesses and the events the bench follows."""
    case = make_case()
    if REVISION == "eco":
        case["cfg"] = dict(case["cfg"], revision="eco")
        if "second" in case:
            case["second"]["cfg"] = dict(case["second"]["cfg"], revision="eco")
    result = model_run(case)
    for check in case.get("checks", ()):
        check(result)
    if "late_accesses" in case:
        case["accesses"] = sorted(case.get("accesses", []) + case["late_accesses"](result),
                                  key=lambda access: access[0])
    result["events"] = kept_events(case, result)
    return case, result


def checked(case, result):
    """What the bench checks in a run, apart from values and sample indices: the kinds of event,
    the symbol count, every access, the abort and the registers read back."""
    reads = sorted((position == AT_END, address, mask) for position, address, mask, _ in expectations(case, result))
    return (sorted({name for name, _ in result["events"]}), len(result["symbols"]),
            [(address, mask) for _, address, mask, _ in access_rows(case, result)], "abort" in case, reads)


def main():
    global REVISION, FOLDER, LANES
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("runs", nargs="*", help="runs to generate (default: all)")
    parser.add_argument("--revision", choices=("base", "eco", "fast", "lanes2"), default="base",
                        help="base, eco for the second revision in tests/cases/eco, fast for the "
                             "speed grade's variant of rate_edge in tests/cases/fast, or lanes2 for the "
                             "second revision at two lanes in tests/cases/lanes2")
    arguments = parser.parse_args()
    REVISION = arguments.revision
    cases = CASES
    if REVISION == "fast":
        # the second revision's clamp, in a folder of its own
        REVISION = "eco"
        cases = FAST_CASES
        FOLDER = os.path.join(FOLDER, "fast")
    elif REVISION == "eco":
        FOLDER = os.path.join(FOLDER, "eco")
    elif REVISION == "lanes2":
        REVISION = "eco"
        LANES = 2
        cases = LANES2_CASES
        FOLDER = os.path.join(FOLDER, "lanes2")
    names = arguments.runs or cases
    if REVISION == "eco":
        # lanes3 and the extra cases are not runs of the sign-off bench
        names = [name for name in names if name not in ("lanes3", "half_dump/symbol_offset", "low_snr/qpsk_long",
                                                        "high_amplitude/qpsk_long")]
    for name in names:
        case, result = prepared(cases[name])
        if LANES == 2 and name in CASES:
            LANES = 4
            four_lanes = checked(*prepared(CASES[name]))
            LANES = 2
            require(checked(case, result) == four_lanes,
                    f"{name} at two lanes does not check what it checks at four")
        write_case(name, case, result)
        print(summary(name, case, result))


if __name__ == "__main__":
    main()
