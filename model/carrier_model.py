"""Whole carrier recovery chain: acquisition windows, handoff, tracking and residual check."""

from model.acquisition import (WINDOW, SEGMENT, acquire, dump_length, handoff_words, peak_bin, residual_check,
                               residual_dumps)
from model.config import complete
from model.tracking import track

PHASE_HANDOFF = 5
PHASE_FLL = 6
PHASE_RESIDUAL_CAPTURE = 7
PHASE_RESIDUAL_FFT = 8
PHASE_PLL = 9
PHASE_FAILED = 10
PHASE_CAPTURE = 1
PHASE_REFINE = 11


def _registers(registers, result):
    registers.update({
        "RESULT_BIN": result["bin"] & 0xFFFFFFFF,
        "RESULT_RATE": result["rate"],
        "RESULT_PEAK": result["peak"],
        "RESULT_NOISE_LO": result["noise"] & 0xFFFFFFFF,
        "RESULT_NOISE_HI": result["noise"] >> 32,
        "HANDOFF_FREQ": result["freq"],
        "HANDOFF_RATE": result["rate_word"],
        "HANDOFF_INDEX": result["handoff_index"],
    })


def slip_taken(index, check_index):
    """A DUMP_SLIP write made before sample index is taken once sample nR (check_index) is in.

    This is the outcome with the stream held before sample index, as the testbench makes its
    accesses. Into a running stream the write can also be taken from index nR - 2 on.
    """
    return index > check_index


def run(i, q, cfg, lanes=4, start=0, writes=()):
    """Run the block over the accepted samples i[n], q[n] (n = sample index since the core reset).

    start is the index of the first sample accepted after the start command, so the first
    window is i[start:start + 2048]. The run ends where the samples end. writes holds
    (sample index, register name, value) of register writes that reach the core between
    sample index - 1 and index. Only DUMP_SLIP acts on the model, and only while the PLL runs
    (slip_taken).
    Returns a dict with:
      registers: RESULT_*, HANDOFF_*, CAPTURE_INDEX, RESIDUAL_RESULT and REFINE_RESULT as the
              last decision left them
      events: list of (name, sample index), with acq_done, acq_fail, residual_fail and the
              tracking events lock_gained, lock_lost and slip
      symbols: list of (i, q, lock, slip) in output order, over every tracking period. A stop
               at dump P (residual_fail) drops the symbols that are still in the tracking
               pipeline, so only those produced up to sample nR count.
      dump_levels: list of (sample index, value) of the DUMP_LEVEL writes
      attempts: one dict per window (search result, handoff words, refinement, outcome)
      phase: STATUS.phase once the block has done all it can with the samples given. The
             refinement and the residual capture take derotated samples, and sample n leaves
             the derotator only when sample n + 4 is accepted, so phase 11 lasts up to sample
             nC + 259 and phase 7 up to nL + S D + 259.
      clamps: list of (sample index, exact sum) of every clamp of the frequency word (second
              revision only)
    """
    cfg = complete(cfg)
    total = len(i)
    registers = {name: 0 for name in ("RESULT_BIN", "RESULT_RATE", "RESULT_PEAK", "RESULT_NOISE_LO",
                                      "RESULT_NOISE_HI", "HANDOFF_FREQ", "HANDOFF_RATE", "HANDOFF_INDEX",
                                      "CAPTURE_INDEX", "RESIDUAL_RESULT", "REFINE_RESULT")}
    slips_all = sorted((index, value & 0xFFFF) for index, name, value in writes if name == "DUMP_SLIP")
    events = []
    clamps = []
    symbols = []
    levels = []
    attempts = []
    phase = PHASE_CAPTURE
    window_index = start

    while window_index + WINDOW <= total:
        result = acquire(i, q, window_index, cfg, lanes)
        attempts.append(result)
        result["refine_bin"] = None
        registers["CAPTURE_INDEX"] = result["capture_index"]
        _registers(registers, result)
        load_index = result["handoff_index"]
        refine_index = result["refine_index"]

        if not result["detect"]:
            if load_index >= total:
                phase = PHASE_HANDOFF
                break
            events.append(("acq_fail", load_index))
            result["outcome"] = "acq_fail"
            if not cfg["auto_restart"]:
                phase = PHASE_FAILED
                break
            window_index = load_index
            continue

        # refinement: NCO held from nC, one segment of derotated samples
        held = track(i, q, refine_index, result["coarse_freq"], result["rate_word"], cfg, None, 0,
                     hold_samples=SEGMENT, hold_end=load_index)
        events += held["events"]
        clamps += held["clamps"]
        if len(held["rot_i"]) < SEGMENT:
            phase = PHASE_REFINE
            break
        refine_bin = peak_bin(held["rot_i"], held["rot_q"], cfg)
        result["refine_bin"] = refine_bin
        result["freq"], _ = handoff_words(result["bin"], result["rate"], cfg, lanes, refine_bin)
        registers["REFINE_RESULT"] = refine_bin & 0xFF
        registers["HANDOFF_FREQ"] = result["freq"]
        if load_index >= total:
            phase = PHASE_HANDOFF
            break

        # FLL alone up to the first sample of dump P, where a stop would take effect
        events.append(("acq_done", load_index))
        phase = PHASE_FLL
        length = dump_length(cfg)
        settle, first_pll = residual_dumps(cfg)
        check_index = load_index + first_pll * length
        end = min(total, check_index + 1)
        fll = track(i[:end], q[:end], load_index, result["freq"], result["rate_word"], cfg, None, total)
        residual_start = settle * length
        if len(fll["rot_i"]) < residual_start + SEGMENT:
            if len(fll["rot_i"]) > residual_start:
                phase = PHASE_RESIDUAL_CAPTURE
            symbols += fll["symbols"]
            events += fll["events"]
            clamps += fll["clamps"]
            levels += fll["levels"]
            result["outcome"] = "tracking"
            break

        residual_bin, residual_pass = residual_check(fll["rot_i"][residual_start:], fll["rot_q"][residual_start:], cfg)
        registers["RESIDUAL_RESULT"] = (int(residual_pass) << 8) | (residual_bin & 0xFF)
        result["residual_bin"] = residual_bin
        result["residual_pass"] = residual_pass
        if check_index >= total:
            symbols += fll["symbols"]
            events += fll["events"]
            clamps += fll["clamps"]
            levels += fll["levels"]
            result["outcome"] = "tracking"
            phase = PHASE_RESIDUAL_FFT
            break

        if residual_pass:
            slips = [(index, value) for index, value in slips_all if slip_taken(index, check_index)]
            tracked = track(i, q, load_index, result["freq"], result["rate_word"], cfg, first_pll, total,
                            slips=slips)
            symbols += tracked["symbols"]
            events += tracked["events"]
            clamps += tracked["clamps"]
            levels += tracked["levels"]
            result["outcome"] = "pll"
            phase = PHASE_PLL
            break

        # The stop at dump P drops the symbols still in the tracking pipeline
        symbols += fll["symbols"]
        events += fll["events"]
        clamps += fll["clamps"]
        levels += fll["levels"]
        events.append(("residual_fail", check_index))
        result["outcome"] = "residual_fail"
        if not cfg["auto_restart"]:
            phase = PHASE_FAILED
            break
        phase = PHASE_CAPTURE
        window_index = check_index

    events.sort(key=lambda event: event[1])
    return {"registers": registers, "events": events, "symbols": symbols, "dump_levels": levels,
            "attempts": attempts, "phase": phase, "clamps": clamps}
