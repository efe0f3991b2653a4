"""Reference model of the tracking unit, exact to the register at every sample."""

from model.config import revision

DEFAULTS = {
    "dump_length": 20,
    "symbol_shift": 3,
    "fll_gain_acc": 5632,
    "fll_gain_vel": 6144,
    "pll_gain_acc": 1024,
    "pll_gain_vel": 448,
    "pll_gain_phase": 9216,
    "lock_threshold": 0x4000,
    "lock_count": 16,
    "slip_threshold": 0x8000,
}

# Quarter-wave sine, entry j = round(32767 * sin(2 pi (j + 0.5) / 1024))
SINE_TABLE = [
    101, 302, 503, 704, 905, 1106, 1307, 1507, 1708, 1909, 2110, 2310,
    2511, 2711, 2911, 3112, 3312, 3512, 3712, 3911, 4111, 4310, 4509, 4708,
    4907, 5106, 5305, 5503, 5701, 5899, 6096, 6294, 6491, 6688, 6885, 7081,
    7277, 7473, 7669, 7864, 8059, 8254, 8448, 8642, 8836, 9030, 9223, 9416,
    9608, 9800, 9992, 10183, 10374, 10564, 10754, 10944, 11133, 11322, 11511, 11699,
    11886, 12074, 12260, 12446, 12632, 12817, 13002, 13187, 13370, 13554, 13736, 13919,
    14101, 14282, 14462, 14643, 14822, 15001, 15180, 15358, 15535, 15712, 15888, 16063,
    16238, 16413, 16586, 16759, 16932, 17104, 17275, 17445, 17615, 17784, 17953, 18121,
    18288, 18454, 18620, 18785, 18950, 19113, 19276, 19438, 19600, 19761, 19921, 20080,
    20238, 20396, 20553, 20709, 20865, 21019, 21173, 21326, 21479, 21630, 21781, 21930,
    22079, 22227, 22375, 22521, 22667, 22812, 22956, 23099, 23241, 23382, 23522, 23662,
    23801, 23938, 24075, 24211, 24346, 24480, 24613, 24746, 24877, 25007, 25137, 25265,
    25393, 25519, 25645, 25770, 25893, 26016, 26138, 26259, 26378, 26497, 26615, 26732,
    26848, 26962, 27076, 27189, 27300, 27411, 27521, 27629, 27737, 27843, 27949, 28053,
    28157, 28259, 28360, 28460, 28560, 28658, 28755, 28850, 28945, 29039, 29131, 29223,
    29313, 29403, 29491, 29578, 29664, 29749, 29832, 29915, 29997, 30077, 30156, 30234,
    30311, 30387, 30462, 30535, 30607, 30679, 30749, 30818, 30885, 30952, 31017, 31082,
    31145, 31206, 31267, 31327, 31385, 31442, 31498, 31553, 31607, 31659, 31710, 31760,
    31809, 31857, 31903, 31949, 31993, 32036, 32077, 32118, 32157, 32195, 32232, 32267,
    32302, 32335, 32367, 32397, 32427, 32455, 32482, 32508, 32533, 32556, 32578, 32599,
    32619, 32637, 32655, 32671, 32685, 32699, 32711, 32722, 32732, 32741, 32748, 32755,
    32759, 32763, 32766, 32767,
]

SYMBOL_LIMIT = 32767
MINIMUM_DUMP = 10
LOOP_CYCLES = 9
ACC_SHIFT = 12
VEL_SHIFT = 4
PHASE_SHIFT = 4
FLL_LAG = 8
FLL_TERM_SHIFT = 8
FLL_SHIFT_BASE = 10
FLL_SHIFT_MAX = 31
FLL_PLL_SHIFT = 2


def wrap(value, bits=32):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def unsigned32(value):
    return value & 0xFFFFFFFF


def saturate(value, limit=SYMBOL_LIMIT):
    return max(-limit, min(limit, value))


def sign(value):
    return -1 if value < 0 else 1


def split_high(value):
    return value >> 8


def split_low(value):
    return value & 0xFF


def sincos(address):
    quadrant = (address >> 8) & 3
    index = address & 0xFF
    sine = SINE_TABLE[index ^ 0xFF if quadrant & 1 else index]
    cosine = SINE_TABLE[index if quadrant & 1 else index ^ 0xFF]
    if quadrant & 2:
        sine = -sine
    if (quadrant & 2) ^ ((quadrant & 1) << 1):
        cosine = -cosine
    return sine, cosine


def split_product(a, b):
    return (a * split_high(b), a * split_low(b))


def fll_shift(dump_length, symbol_shift):
    """Right shift of the frequency detector's sum that gives the FLL error.

    The sum grows with D times the sample power, where a pair of dumps grows with D^3 times
    it over 2^(2 s). The shift takes 2 s and subtracts log2(D^2), rounded from the leading
    one of D and the four bits below it, so the FLL error follows the symbols' scale.
    """
    lead = dump_length.bit_length() - 1
    below = ((dump_length << 4) >> lead) & 0xF
    log_square = 2 * lead + (below >= 3) + (below >= 11)
    return max(0, min(FLL_SHIFT_MAX, FLL_SHIFT_BASE + 2 * symbol_shift - log_square))


def folded(cross, dot):
    """Cross product of two QPSK samples with the symbol change removed (modulo 90 degrees)."""
    if abs(dot) >= abs(cross):
        return -cross if dot < 0 else cross
    return dot if cross < 0 else -dot


def join_product(parts):
    return (parts[0] << 8) + parts[1]


def config_value(cfg, name):
    return cfg.get(name, DEFAULTS[name])


def signed16(value):
    return wrap(value, 16)


def saturate32(value):
    return unsigned32(max(-(1 << 31), min((1 << 31) - 1, value)))


def doppler_window(cfg):
    """Bits 31:16 of DOPPLER_LOW and DOPPLER_HIGH as signed numbers, reset values by default."""
    low = wrap(cfg.get("doppler_low", 0x80000000) >> 16, 16)
    high = wrap(cfg.get("doppler_high", 0x7FFF0000) >> 16, 16)
    return low, high


def clamp_frequency(value, low, high):
    """Second revision: the exact sum of a frequency register writer, held to the window.

    value is the writer's signed sum, which may lie outside 32 bits. Returns the word that the
    register takes and whether a limit was loaded. The clamp is off when low > high.
    """
    if low <= high:
        if value < low << 16:
            return unsigned32(low << 16), True
        if value > (high << 16) + 0xFFFF:
            return unsigned32((high << 16) + 0xFFFF), True
    return unsigned32(value), False


class Tracker:
    """Register state of the tracking unit from the handoff at sample nL on.

    Every register of the unit advances only when a sample is accepted, so step() is called once
    per sample and mirrors the RTL register by register. The stages also carry their dump number,
    which the RTL drops, for tracing. With hold set, the NCO and the derotator run but no dump
    is formed. A DUMP_SLIP write is passed in with write_slip() before the step of the sample
    that follows it.
    """

    def __init__(self, freq, rate, cfg, pll_from_dump, hold=False):
        self.cfg = cfg
        self.dump_length = max(MINIMUM_DUMP, config_value(cfg, "dump_length") & 0xFFFF)
        self.symbol_shift = config_value(cfg, "symbol_shift") & 0x1F
        self.fll_shift = fll_shift(self.dump_length, self.symbol_shift)
        self.pll_from_dump = pll_from_dump
        self.clamp = revision(cfg) == "eco"
        self.window = doppler_window(cfg)

        # The load sample sees phase 0 and the loaded words
        self.r = {
            "phase": 0,
            "freq": unsigned32(freq),
            "rate": unsigned32(rate),
            "corr": 0,
            "position": 0,
            "dump": 0,
            "prev_valid": 0,
            "lag": [(0, 0)] * FLL_LAG,
            "f4_sum": 0,
            "lock": 0,
            "lock_counter": 0,
            "prev_big": 0,
            "prev_out": 0,
            "prev_sign": 0,
            "slip_pending": 0,
            "slip_count": 0,
            "symbol_count": 0,
            "hold": int(hold),
            "skip": 0,
            "dump_slip": 0,
            "level": 0,
            "level_sum": 0,
        }
        for stage in ("s1", "s2", "s3", "s4", "s5", "s6", "s7", "f1", "f2", "f3",
                      "c1", "c2", "c3", "c4", "c5", "c6", "c7", "c8"):
            self.r[stage + "_valid"] = 0

    def write_slip(self, value):
        """DUMP_SLIP write, replacing a slip that has not been applied yet."""
        self.r["dump_slip"] = value & 0xFFFF

    def frequency(self, value, out):
        """The frequency register's next word for the signed sum value of its writer."""
        if not self.clamp:
            return unsigned32(value)
        word, clamped = clamp_frequency(value, *self.window)
        if clamped:
            out["clamp"] = value
        return word

    def gain(self, name):
        return signed16(config_value(self.cfg, name))

    def step(self, sample_i, sample_q):
        """Advance one accepted sample. Returns the outputs produced by this step."""
        r = self.r
        n = dict(r)
        out = {}

        # NCO and dump position
        n["phase"] = unsigned32(r["phase"] + r["freq"] + r["corr"])
        if r["c8_valid"]:
            n["freq"] = self.frequency(wrap(r["freq"]) + wrap(r["c8_freq_step"]), out)
            n["rate"] = r["c8_rate_next"]
            n["corr"] = r["c8_corr_next"]
            out["load"] = (r["c8_dump"], n["freq"], n["rate"], n["corr"])
        else:
            n["freq"] = self.frequency(wrap(r["freq"]) + wrap(r["rate"]), out)
        first = r["position"] == 0
        last = False
        if r["hold"]:
            n["position"] = 1
        elif r["skip"]:
            first = False
            n["skip"] = r["skip"] - 1
        else:
            last = r["position"] == self.dump_length - 1
            n["position"] = 0 if last else r["position"] + 1
            n["dump"] = r["dump"] + 1 if last else r["dump"]
            if last:
                n["skip"] = r["dump_slip"]
                n["dump_slip"] = 0

        # s1 sample and phase address
        n["s1_valid"] = 1
        n["s1_i"] = sample_i
        n["s1_q"] = sample_q
        n["s1_address"] = r["phase"] >> 22
        n["s1_first"] = int(first)
        n["s1_last"] = int(last)
        n["s1_dump"] = r["dump"]

        # s2 sine and cosine
        n["s2_valid"] = r["s1_valid"]
        if r["s1_valid"]:
            sine, cosine = sincos(r["s1_address"])
            n["s2_sin"] = sine
            n["s2_cos"] = cosine
            for key in ("i", "q", "first", "last", "dump"):
                n["s2_" + key] = r["s1_" + key]

        # s3 derotator partial products
        n["s3_valid"] = r["s2_valid"]
        if r["s2_valid"]:
            i, q, c, s = r["s2_i"], r["s2_q"], r["s2_cos"], r["s2_sin"]
            n["s3_i_cos"] = split_product(i, c)
            n["s3_q_sin"] = split_product(q, s)
            n["s3_q_cos"] = split_product(q, c)
            n["s3_i_sin"] = split_product(i, s)
            for key in ("first", "last", "dump"):
                n["s3_" + key] = r["s2_" + key]

        # s4 derotator sums, rounded
        n["s4_valid"] = r["s3_valid"]
        if r["s3_valid"]:
            half = 1 << 14
            n["s4_real"] = (join_product(r["s3_i_cos"]) + join_product(r["s3_q_sin"]) + half) >> 15
            n["s4_imag"] = (join_product(r["s3_q_cos"]) - join_product(r["s3_i_sin"]) + half) >> 15
            for key in ("first", "last", "dump"):
                n["s4_" + key] = r["s3_" + key]

        # s5 derotated sample
        n["s5_valid"] = r["s4_valid"]
        if r["s4_valid"]:
            n["s5_i"] = saturate(r["s4_real"])
            n["s5_q"] = saturate(r["s4_imag"])
            for key in ("first", "last", "dump"):
                n["s5_" + key] = r["s4_" + key]
            out["rot"] = (n["s5_i"], n["s5_q"], n["s5_first"], n["s5_dump"])

        # f1 to f4, frequency detector: each derotated sample against the one FLL_LAG samples
        # earlier. Both are whole symbols, so folding removes the symbol change exactly.
        n["f1_valid"] = r["s5_valid"]
        if r["s5_valid"]:
            i, q = r["s5_i"], r["s5_q"]
            li, lq = r["lag"][-1]
            n["f1_cross_a"] = split_product(li, q)
            n["f1_cross_b"] = split_product(i, lq)
            n["f1_dot_a"] = split_product(li, i)
            n["f1_dot_b"] = split_product(lq, q)
            n["f1_first"] = r["s5_first"]
            n["lag"] = [(i, q)] + r["lag"][:-1]

        n["f2_valid"] = r["f1_valid"]
        if r["f1_valid"]:
            n["f2_cross"] = join_product(r["f1_cross_a"]) - join_product(r["f1_cross_b"])
            n["f2_dot"] = join_product(r["f1_dot_a"]) + join_product(r["f1_dot_b"])
            n["f2_first"] = r["f1_first"]

        n["f3_valid"] = r["f2_valid"]
        if r["f2_valid"]:
            n["f3_term"] = folded(r["f2_cross"], r["f2_dot"]) >> FLL_TERM_SHIFT
            n["f3_first"] = r["f2_first"]

        if r["f3_valid"]:
            n["f4_sum"] = r["f3_term"] + (0 if r["f3_first"] else r["f4_sum"])

        # s6 integrate
        n["s6_valid"] = r["s5_valid"] and r["s5_last"]
        if r["s5_valid"]:
            if r["s5_first"]:
                n["s6_sum_i"] = r["s5_i"]
                n["s6_sum_q"] = r["s5_q"]
            else:
                n["s6_sum_i"] = r["s6_sum_i"] + r["s5_i"]
                n["s6_sum_q"] = r["s6_sum_q"] + r["s5_q"]
            n["s6_dump"] = r["s5_dump"]

        # s7 dump register and symbol output
        n["s7_valid"] = r["s6_valid"]
        if r["s6_valid"]:
            shift = self.symbol_shift
            rounding = (1 << (shift - 1)) if shift else 0
            n["s7_i"] = saturate((r["s6_sum_i"] + rounding) >> shift)
            n["s7_q"] = saturate((r["s6_sum_q"] + rounding) >> shift)
            n["s7_dump"] = r["s6_dump"]
            n["slip_pending"] = 0
            n["symbol_count"] = r["symbol_count"] + 1
            out["symbol"] = (n["s7_i"], n["s7_q"], r["lock"], r["slip_pending"])

        # c1 Costas error, magnitude
        n["c1_valid"] = r["s7_valid"]
        if r["s7_valid"]:
            i, q = r["s7_i"], r["s7_q"]
            n["c1_costas"] = sign(i) * q - sign(q) * i
            n["c1_magnitude"] = abs(i) + abs(q)
            n["c1_fll_ok"] = r["prev_valid"]
            n["c1_dump"] = r["s7_dump"]
            n["prev_valid"] = 1

        # c2 threshold partial products. The frequency detector's sum of the dump is complete
        # in this step.
        n["c2_valid"] = r["c1_valid"]
        if r["c1_valid"]:
            magnitude = r["c1_magnitude"]
            lock_threshold = config_value(self.cfg, "lock_threshold") & 0xFFFF
            slip_threshold = config_value(self.cfg, "slip_threshold") & 0xFFFF
            n["c2_lock_product"] = (magnitude * (lock_threshold >> 8), magnitude * (lock_threshold & 0xFF))
            n["c2_slip_product"] = (magnitude * (slip_threshold >> 8), magnitude * (slip_threshold & 0xFF))
            for key in ("costas", "fll_ok", "dump"):
                n["c2_" + key] = r["c1_" + key]

            # Mean symbol magnitude over each block of 64 symbols
            index = r["c1_dump"] % 64
            n["level_sum"] = (r["level_sum"] if index else 0) + magnitude
            if index == 63:
                n["level"] = n["level_sum"] >> 6
                out["level"] = n["level"]

        # c3 error scaling and limiting. Once the PLL is on the FLL error is a quarter as
        # large, so that the noise of the sample detector does not disturb the PLL.
        n["c3_valid"] = r["c2_valid"]
        if r["c2_valid"]:
            pll_on = self.pll_from_dump is not None and r["c2_dump"] >= self.pll_from_dump
            shift = self.fll_shift + (FLL_PLL_SHIFT if pll_on else 0)
            n["c3_fll_error"] = saturate(r["f4_sum"] >> shift) if r["c2_fll_ok"] else 0
            n["c3_pll_error"] = saturate(r["c2_costas"]) if pll_on else 0
            n["c3_pll_on"] = int(pll_on)
            n["c3_costas"] = r["c2_costas"]
            n["c3_lock_limit"] = join_product(r["c2_lock_product"])
            n["c3_slip_limit"] = join_product(r["c2_slip_product"])
            n["c3_dump"] = r["c2_dump"]

        # c4 gain partial products, phase tests
        n["c4_valid"] = r["c3_valid"]
        if r["c3_valid"]:
            ef, ep = r["c3_fll_error"], r["c3_pll_error"]
            n["c4_fll_acc"] = split_product(ef, self.gain("fll_gain_acc"))
            n["c4_fll_vel"] = split_product(ef, self.gain("fll_gain_vel"))
            n["c4_pll_acc"] = split_product(ep, self.gain("pll_gain_acc"))
            n["c4_pll_vel"] = split_product(ep, self.gain("pll_gain_vel"))
            n["c4_pll_phase"] = split_product(ep, self.gain("pll_gain_phase"))
            scaled = abs(r["c3_costas"]) << 16
            n["c4_in_phase"] = int(scaled < r["c3_lock_limit"])
            n["c4_big"] = int(scaled >= r["c3_slip_limit"])
            n["c4_negative"] = int(r["c3_costas"] < 0)
            n["c4_pll_on"] = r["c3_pll_on"]
            n["c4_dump"] = r["c3_dump"]

        # c5 gain sums, rounded, lock and slip decisions
        n["c5_valid"] = r["c4_valid"]
        if r["c4_valid"]:
            n["c5_acc_step"] = (join_product(r["c4_fll_acc"]) + join_product(r["c4_pll_acc"])
                                + (1 << (ACC_SHIFT - 1))) >> ACC_SHIFT
            n["c5_vel_step"] = (join_product(r["c4_fll_vel"]) + join_product(r["c4_pll_vel"])
                                + (1 << (VEL_SHIFT - 1))) >> VEL_SHIFT
            n["c5_phase_step"] = (join_product(r["c4_pll_phase"]) + (1 << (PHASE_SHIFT - 1))) >> PHASE_SHIFT
            n["c5_dump"] = r["c4_dump"]
            self.lock_update(r, n, out)

        # c6 acceleration into the rate word
        n["c6_valid"] = r["c5_valid"]
        if r["c5_valid"]:
            n["c6_rate_next"] = saturate32(wrap(r["rate"]) + r["c5_acc_step"])
            n["c6_vel_step"] = r["c5_vel_step"]
            n["c6_phase_step"] = r["c5_phase_step"]
            n["c6_dump"] = r["c5_dump"]

        # c7 velocity into the frequency step
        n["c7_valid"] = r["c6_valid"]
        if r["c6_valid"]:
            n["c7_rate_next"] = r["c6_rate_next"]
            n["c7_freq_step"] = saturate32(wrap(r["c6_rate_next"]) + r["c6_vel_step"])
            n["c7_phase_step"] = r["c6_phase_step"]
            n["c7_dump"] = r["c6_dump"]

        # c8 phase correction
        n["c8_valid"] = r["c7_valid"]
        if r["c7_valid"]:
            n["c8_rate_next"] = r["c7_rate_next"]
            n["c8_freq_step"] = r["c7_freq_step"]
            n["c8_corr_next"] = unsigned32(r["c7_phase_step"])
            n["c8_dump"] = r["c7_dump"]

        self.r = n
        return out

    def lock_update(self, r, n, out):
        needed = max(1, config_value(self.cfg, "lock_count") & 0xFF)
        locked = r["lock"]
        if not r["c4_pll_on"]:
            n["lock"] = 0
            n["lock_counter"] = 0
            n["prev_big"] = 0
            n["prev_out"] = 0
            n["prev_sign"] = 0
            if locked:
                out["lock_lost"] = 1
            return

        counting = r["c4_in_phase"] != locked
        count = r["lock_counter"] + 1 if counting else 0
        if count >= needed:
            n["lock"] = 1 - locked
            n["lock_counter"] = 0
            out["lock_lost" if locked else "lock_gained"] = 1
        else:
            n["lock_counter"] = count

        # Error crossed the decision boundary: both dumps out of phase, one beyond the slip bound
        out_of_phase = 1 - r["c4_in_phase"]
        crossed = (r["c4_big"] and r["prev_out"]) or (out_of_phase and r["prev_big"])
        slip = locked and crossed and r["c4_negative"] != r["prev_sign"]
        if slip:
            n["slip_pending"] = 1
            n["slip_count"] = r["slip_count"] + 1
            out["slip"] = 1
        n["prev_big"] = r["c4_big"]
        n["prev_out"] = out_of_phase
        n["prev_sign"] = r["c4_negative"]


def track(i, q, load_pos, freq, rate, cfg, pll_from_dump, n_dumps, slips=(), hold_samples=None, hold_end=None):
    """Track from array position load_pos (sample nL) until n_dumps symbols are out.

    Returns a dict with symbols (list of (i, q, lock, slip)), rot_i and rot_q (derotated samples
    from nL on), freq and rate (NCO words after the update of each dump, by dump number),
    corr (phase correction after each update), events (list of (name, array position)) and
    levels (list of (array position, DUMP_LEVEL value) for each write of DUMP_LEVEL) and, in the
    second revision, clamps (list of (array position, the writer's exact sum) for each clamp).
    pll_from_dump = None keeps the PLL off. slips holds (array position, value) of DUMP_SLIP
    writes, each landing before that position steps. With hold_samples = N the NCO is loaded
    with hold at load_pos and only the derotated samples of positions load_pos to
    load_pos + N - 1 are returned (no dumps, so n_dumps and slips are not used). Sample n
    leaves the derotator when sample n + 4 steps, so fewer come back when the samples end
    before load_pos + N + 3. The held NCO runs on up to the array position hold_end where one
    is given, for its clamp events.
    """
    result = {"symbols": [], "rot_i": [], "rot_q": [], "freq": [], "rate": [], "corr": [],
              "events": [], "levels": [], "clamps": []}
    position = load_pos

    # Held run: the pipeline needs the samples after the N to bring out the last of them
    if hold_samples is not None:
        tracker = Tracker(freq, rate, cfg, pll_from_dump, hold=True)
        while len(result["rot_i"]) < hold_samples and position < len(i):
            out = tracker.step(int(i[position]), int(q[position]))
            if "rot" in out:
                result["rot_i"].append(out["rot"][0])
                result["rot_q"].append(out["rot"][1])
            if "clamp" in out:
                result["events"].append(("clamp", position))
                result["clamps"].append((position, out["clamp"]))
            position += 1
        if hold_end is not None:
            # Only the words matter here, which no sample changes
            while position < min(hold_end, len(i)):
                out = tracker.step(0, 0)
                if "clamp" in out:
                    result["events"].append(("clamp", position))
                    result["clamps"].append((position, out["clamp"]))
                position += 1
        return result

    tracker = Tracker(freq, rate, cfg, pll_from_dump)
    writes = {}
    for write_pos, value in slips:
        if write_pos >= load_pos:
            writes[write_pos] = value
    while len(result["symbols"]) < n_dumps and position < len(i):
        if position in writes:
            tracker.write_slip(writes[position])
        out = tracker.step(int(i[position]), int(q[position]))
        if "rot" in out:
            result["rot_i"].append(out["rot"][0])
            result["rot_q"].append(out["rot"][1])
        if "symbol" in out:
            result["symbols"].append(out["symbol"])
        if "load" in out:
            result["freq"].append(out["load"][1])
            result["rate"].append(out["load"][2])
            result["corr"].append(out["load"][3])
        if "level" in out:
            result["levels"].append((position, out["level"]))
        for name in ("lock_gained", "lock_lost", "slip", "clamp"):
            if name in out:
                result["events"].append((name, position))
        if "clamp" in out:
            result["clamps"].append((position, out["clamp"]))
        position += 1
    return result


def update_cycles(i, q, load_pos, freq, rate, cfg, pll_from_dump, dump):
    """Loop registers in each of the 9 steps of the update of one dump.

    Entry 0 is the state right after the dump register is written, entry k the state after
    loop cycle k. The last entry holds the loaded frequency, rate and correction words.
    """
    tracker = Tracker(freq, rate, cfg, pll_from_dump)
    position = load_pos
    trace = []
    while position < len(i) and len(trace) <= LOOP_CYCLES:
        out = tracker.step(int(i[position]), int(q[position]))
        if trace or ("symbol" in out and tracker.r["s7_dump"] == dump):
            trace.append(dict(tracker.r))
        position += 1
    return trace
