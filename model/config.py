"""Register fields of the carrier recovery block and their reset values."""

# name: (byte address, lsb, width, reset)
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

# Revisions of the block. The second revision ("eco") clamps the NCO frequency word to the
# Doppler window. A configuration names its revision under the key "revision", and one
# without it is the base.
REVISIONS = ("base", "eco")

# ID register of each revision: "CR" in the upper half and the revision number below
ID_VALUES = {
    "base": 0x43520001,
    "eco": 0x43520002,
}

# Bits 15:0 of the Doppler limits are not stored
KEPT_BITS = {
    "doppler_low": 0xFFFF0000,
    "doppler_high": 0xFFFF0000,
}

# write-only command registers, which read 0
COMMANDS = {
    "COMMAND": 0x008,
    "DUMP_SLIP": 0x058,
}

# read-only registers filled by acquisition and tracking
RESULTS = {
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
}


def defaults():
    """Every field at its reset value."""
    return {name: field[3] for name, field in FIELDS.items()}


def stored(name, value):
    """The part of a written value that the register keeps."""
    value &= (1 << FIELDS[name][2]) - 1
    return value & KEPT_BITS.get(name, value)


def make(**overrides):
    """Reset values with some fields changed; values are masked to the bits the register keeps."""
    cfg = defaults()
    for name, value in overrides.items():
        if name not in FIELDS:
            raise KeyError(name)
        cfg[name] = stored(name, value)
    return cfg


def complete(cfg):
    """Fill the fields missing from cfg with their reset values, and drop the bits not kept."""
    full = defaults()
    for name, value in cfg.items():
        full[name] = stored(name, value) if name in FIELDS else value
    return full


def revision(cfg):
    """The revision that a configuration names, the base by default."""
    name = cfg.get("revision", "base")
    if name not in REVISIONS:
        raise ValueError(f"no revision named {name}")
    return name


def id_value(cfg):
    """What the ID register reads in the revision that a configuration names."""
    return ID_VALUES[revision(cfg)]


def signed(value, bits):
    """Two's complement reading of a field."""
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def register_writes(cfg):
    """(address, data) pairs that program cfg, one per register."""
    words = {}
    for name, (address, lsb, width, _) in FIELDS.items():
        value = stored(name, cfg.get(name, FIELDS[name][3]))
        words[address] = words.get(address, 0) | (value << lsb)
    return sorted(words.items())
