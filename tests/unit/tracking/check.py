#!/usr/bin/env python3
"""Compare a tracking testbench log with the reference model."""

import argparse
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", ".."))

from model import tracking  # noqa: E402
from make_signal import CASES, gain_config, handoff_words, signal  # noqa: E402

LOOP_CYCLES = 9
WORD = 1 << 32
LIMIT_HIGH = (1 << 31) - 1
LIMIT_LOW = 1 << 31
DOPPLER = [[0x8000, 0x7FFF], [0xA5C3, 0x3C5A]]

# Loop stages in the order of the valid flags in a T line, and the registers each one writes
STAGES = [
    ("s7", []),
    ("c1", ["c1_costas", "c1_magnitude"]),
    ("c2", ["f4_sum"]),
    ("c3", ["c3_fll_error", "c3_pll_error", "c3_pll_on", "c3_lock_limit", "c3_slip_limit"]),
    ("c4", ["c4_in_phase", "c4_big"]),
    ("c5", ["c5_acc_step", "c5_vel_step", "c5_phase_step"]),
    ("c6", ["c6_rate_next"]),
    ("c7", ["c7_freq_step"]),
    ("c8", ["c8_corr_next"]),
]
TRACE_FIELDS = ["c1_costas", "c1_magnitude", "f4_sum", "c3_pll_on", "c3_fll_error", "c3_pll_error",
                "c3_lock_limit", "c3_slip_limit", "c4_in_phase", "c4_big", "c5_acc_step",
                "c5_vel_step", "c5_phase_step", "c6_rate_next", "c7_freq_step", "c8_corr_next",
                "freq", "rate", "corr", "lock", "lock_counter"]


def read_value(text):
    # Registers not yet written are unknown in the four-state simulator
    return None if "x" in text.lower() else int(text)


def new_segment():
    return {"R": [], "S": [], "L": [], "E": [], "T": {}, "F": [], "V": [], "N": []}


def signed32(value):
    return value - WORD if value >= LIMIT_LOW else value


def limit32(value):
    return max(-LIMIT_LOW, min(LIMIT_HIGH, value)) % WORD


def read_log(path):
    """Records of the log, split into one segment per handoff."""
    segments = []
    unknown = []
    doppler = []
    end = None
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if not fields:
                continue
            kind = fields[0]
            if kind == "H":
                segments.append(new_segment())
            elif kind == "X":
                unknown.append(int(fields[1]))
            elif kind == "END":
                end = [int(value) for value in fields[1:]]
            elif kind == "D":
                doppler.append([int(value) for value in fields[1:]])
            elif kind == "T":
                step = int(fields[1])
                valids = [int(bit) for bit in fields[2]]
                values = dict(zip(TRACE_FIELDS, (read_value(value) for value in fields[3:])))
                segments[-1]["T"][step] = (valids, values)
            elif kind == "E":
                segments[-1]["E"].append((fields[1], int(fields[2])))
            else:
                segments[-1][kind].append([int(value) for value in fields[1:]])
    return segments, end, unknown, doppler


def run_model(case, samples_i, samples_q, start, stop, hold):
    """Model records for one handoff at start, tracking until the sample before stop. The loop
    registers are kept from step trace_from on only, because a full trace of a long case does
    not fit in memory."""
    freq, rate = handoff_words(case, start)
    tracker = tracking.Tracker(freq, rate, gain_config(case), case["pll_from"], hold=hold)
    slips = {position: value for position, value, _ in case["slip_writes"]}
    expected = new_segment()
    for step, position in enumerate(range(start, stop)):
        if position in slips:
            tracker.write_slip(slips[position])
        out = tracker.step(samples_i[position], samples_q[position])
        state = tracker.r
        expected["F"].append([step, state["freq"], state["rate"]])
        if "level" in out:
            expected["V"].append([step, out["level"]])
        if "rot" in out:
            expected["R"].append([out["rot"][0], out["rot"][1], out["rot"][2], out["rot"][3] & 0xFFFF, int(hold)])
        if "symbol" in out:
            expected["S"].append(list(out["symbol"]) + [state["symbol_count"]])
        if "load" in out:
            expected["L"].append([out["load"][1], out["load"][2], out["load"][3], position])
        for name in ("lock_gained", "lock_lost", "slip"):
            if name in out:
                expected["E"].append((name, step))
        if step >= case["trace_from"]:
            expected["T"][step] = state
    return expected


def compare_trace(simulated, expected, failures):
    checked = 0
    differences = []
    for step, (valids, values) in sorted(simulated.items()):
        if step not in expected:
            failures.append("step %d traced, the model stops at step %d" % (step, max(expected, default=-1)))
            break
        state = expected[step]
        for (stage, registers), valid in zip(STAGES, valids):
            if valid != state[stage + "_valid"]:
                differences.append("step %d: %s valid %d, model %d" % (step, stage, valid, state[stage + "_valid"]))
            if not valid or not state[stage + "_valid"]:
                continue
            for register in registers:
                model_value = state[register]
                # The lag samples are not cleared at a handoff, so the sum of dump 0 is free
                if register == "f4_sum" and not state["c2_fll_ok"]:
                    continue
                if values[register] != model_value:
                    differences.append("step %d: %s = %s, model %d" % (step, register, values[register], model_value))
                checked += 1
        for register in ("freq", "rate", "corr", "lock", "lock_counter"):
            if values[register] != state[register]:
                differences.append("step %d: %s = %s, model %d" % (step, register, values[register], state[register]))
            checked += 1
    failures += differences[:8]
    if len(differences) > 8:
        failures.append("%d traced values differ from the model" % len(differences))
    return checked


def compare_records(simulated, expected, kind, name, failures, empty=False):
    count = len(simulated[kind])
    for index, (got, want) in enumerate(zip(simulated[kind], expected[kind])):
        if got != want:
            failures.append("%s %d: %s, model %s" % (name, index, got, want))
            break
    if (count == 0) != empty or count > len(expected[kind]):
        failures.append("%d %s, model %d" % (count, name, len(expected[kind])))
    print("  %s: %d compared" % (name, count))


def check_hold(simulated, failures):
    """A held run derotates but forms no dump, and marks only its first sample."""
    for kind in ("S", "L", "V"):
        if simulated[kind]:
            failures.append("%d %s records while held" % (len(simulated[kind]), kind))
    if simulated["T"]:
        failures.append("loop registers valid in %d held steps" % len(simulated["T"]))
    starts = [index for index, record in enumerate(simulated["R"]) if record[2]]
    if starts != [0] or any(record[3] != 0 or record[4] != 1 for record in simulated["R"]):
        failures.append("held samples: dump starts at %s" % starts[:4])
    print("  held: %d derotated samples, dump start on %s" % (len(simulated["R"]), starts[:4]))


def check_zero_gains(case, start, simulated, failures):
    """With every gain 0 the frequency word after step k is f + (k + 1) R, loads included."""
    freq, rate = handoff_words(case, start)
    for step, value, _ in simulated["F"]:
        if value != (freq + (step + 1) * rate) % WORD:
            failures.append("step %d: freq %d, f + (k + 1) R = %d" % (step, value, (freq + (step + 1) * rate) % WORD))
            break
    if len(simulated["L"]) < 3:
        failures.append("only %d loads with zero gains" % len(simulated["L"]))
    print("  zero gains: freq = f + (k + 1) R over %d steps and %d loads" % (len(simulated["F"]), len(simulated["L"])))


def check_load_sums(case, simulated, failures):
    """At a load the frequency word takes freq + rate_next + vel_step, saturated only in the limit case."""
    words = {step: (freq, rate) for step, freq, rate in simulated["F"]}
    checked = 0
    saturated = 0
    for step, (valids, values) in sorted(simulated["T"].items()):
        load = step + 4
        if not valids[5] or load not in words or load - 1 not in words:
            continue
        rate_next = words[load][1]
        total = signed32(rate_next) + values["c5_vel_step"]
        step_word = limit32(total) if case["steady_angles"] else total % WORD
        saturated += step_word != total % WORD
        if words[load][0] != (words[load - 1][0] + step_word) % WORD:
            failures.append("load at step %d: freq %d, freq before + rate_next + vel_step = %d"
                            % (load, words[load][0], (words[load - 1][0] + step_word) % WORD))
        checked += 1
    print("  load sums: %d loads, %d with a saturated frequency step" % (checked, saturated))
    return checked, saturated


def check_limits(index, simulated, saturated, failures):
    """A steady error moves the rate word one way only, up to the limit, without wrapping."""
    rates = [signed32(load[1]) for load in simulated["L"]]
    upward = index == 0
    limit = LIMIT_HIGH if upward else -LIMIT_LOW
    ordered = all((later >= earlier) if upward else (later <= earlier) for earlier, later in zip(rates, rates[1:]))
    if not rates or not ordered or rates[-1] != limit:
        failures.append("rate words %s ... %s, limit %d" % (rates[:3], rates[-3:], limit))
    if not saturated:
        failures.append("frequency step never saturated")
    print("  limits: rate from %d to %d over %d loads" % (rates[0] if rates else 0, rates[-1] if rates else 0, len(rates)))


def check_end(start, end, simulated, expected, failures):
    """An end request steps the marked sample, stops the unit and reports the end once."""
    steps = end - start
    if len(simulated["N"]) != 1:
        failures.append("%d end reports for the end at sample %d" % (len(simulated["N"]), end))
    elif simulated["N"][0] != expected["F"][-1]:
        failures.append("end at sample %d: steps and words %s, model through that sample %s"
                        % (end, simulated["N"][0], expected["F"][-1]))
    if len(simulated["F"]) != steps + 1:
        failures.append("end at sample %d: %d steps, the marked sample is step %d"
                        % (end, len(simulated["F"]), steps))
    print("  end: marked sample %d is step %d, reports %s" % (end, steps, simulated["N"]))


def check_pll_start(case, simulated, expected, failures):
    """No phase correction before dump P, and the traced PLL enable turns on at dump P."""
    pll_from = case["pll_from"]
    early = [index for index, load in enumerate(simulated["L"][:pll_from]) if load[2] != 0]
    if early:
        failures.append("phase correction loaded for dump %d, before dump P = %d" % (early[0], pll_from))
    traced = {}
    for step, (valids, values) in simulated["T"].items():
        if valids[3] and step in expected["T"] and expected["T"][step]["c3_valid"]:
            traced[expected["T"][step]["c3_dump"]] = values["c3_pll_on"]
    enabled = sorted(dump for dump, pll_on in traced.items() if pll_on)
    first = enabled[0] if enabled else None
    if traced and (enabled or max(traced) >= pll_from) and first != pll_from:
        failures.append("PLL on from dump %s, P = %d" % (first, pll_from))
    print("  PLL: corrections from load %s, traced dumps %s to %s, PLL on from dump %s"
          % (next((index for index, load in enumerate(simulated["L"]) if load[2] != 0), None),
             min(traced) if traced else None, max(traced) if traced else None, first))
    return sorted(traced)


def compare_segment(case, simulated, expected, failures, hold):
    """Compare one handoff's records and print what was compared."""
    compare_records(simulated, expected, "R", "derotated samples", failures)
    compare_records(simulated, expected, "S", "symbols", failures, empty=hold)
    compare_records(simulated, expected, "F", "NCO words", failures)
    compare_records(simulated, expected, "V", "DUMP_LEVEL writes", failures, empty=not expected["V"])
    if hold:
        check_hold(simulated, failures)

    # Loop loads and latency
    gapless = 0
    differing = 0
    for index, load in enumerate(simulated["L"]):
        if index >= len(expected["L"]):
            failures.append("%d loads, model %d" % (len(simulated["L"]), len(expected["L"])))
            break
        want = expected["L"][index]
        if load[:3] != want[:3]:
            if not differing:
                failures.append("load %d: %s, model %s" % (index, load[:3], want[:3]))
            differing += 1
        if load[3] != LOOP_CYCLES:
            failures.append("load %d: %d steps from dump to load" % (index, load[3]))
        if want[3] < case["gap_from"]:
            gapless += 1
            if load[4] != LOOP_CYCLES:
                failures.append("load %d: %d cycles from dump to load without gaps" % (index, load[4]))
    if differing > 1:
        failures.append("%d loads differ from the model" % differing)
    print("  loads: %d compared, %d of them without gaps in %d cycles" % (len(simulated["L"]), gapless, LOOP_CYCLES))

    checked = compare_trace(simulated["T"], expected["T"], failures)
    print("  loop registers: %d values over %d steps compared" % (checked, len(simulated["T"])))

    if simulated["E"] != expected["E"][:len(simulated["E"])]:
        failures.append("events %s, model %s" % (simulated["E"][:5], expected["E"][:5]))
    print("  events: %s" % simulated["E"])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("case", choices=sorted(CASES))
    parser.add_argument("log")
    arguments = parser.parse_args()
    case = CASES[arguments.case]
    samples_i, samples_q = signal(case)
    segments, end, unknown, doppler = read_log(arguments.log)
    failures = []
    if unknown:
        failures.append("unknown control outputs in %d cycles from cycle %d" % (len(unknown), unknown[0]))
    if doppler != DOPPLER:
        failures.append("Doppler limits %s, expected %s" % (doppler, DOPPLER))

    if len(segments) != len(case["handoffs"]):
        failures.append("%d handoffs, expected %d" % (len(segments), len(case["handoffs"])))
    traced = []
    for index, (simulated, (start, stop)) in enumerate(zip(segments, case["handoffs"])):
        hold = index in case["holds"]
        print("%s %d at sample %d" % ("held load" if hold else "handoff", index, start))
        if hold:
            stop = case["handoffs"][index + 1][0]
        following = case["handoffs"][index + 1][0] if index + 1 < len(case["handoffs"]) else len(samples_i)
        ends = [position for position, _ in case["ends"] if start < position < (stop or following)]
        if ends:
            stop = ends[0] + 1
        expected = run_model(case, samples_i, samples_q, start, stop if stop is not None else len(samples_i), hold)
        compare_segment(case, simulated, expected, failures, hold)
        if ends:
            check_end(start, ends[0], simulated, expected, failures)
        elif simulated["N"]:
            failures.append("end reported without an end request, %s" % simulated["N"])
        if hold:
            continue
        traced += check_pll_start(case, simulated, expected, failures)
        if case["zero_gains"]:
            check_zero_gains(case, start, simulated, failures)
        checked, saturated = check_load_sums(case, simulated, failures)
        if not checked:
            failures.append("no load checked")
        if case["steady_angles"]:
            check_limits(index, simulated, saturated, failures)

    # Lock and slips after the last handoff
    last = segments[-1] if segments else new_segment()
    slips = [event for event in last["E"] if event[0] == "slip"]
    if case["expect_lock"]:
        if not any(event[0] == "lock_gained" for event in last["E"]):
            failures.append("lock never gained")
        if not last["S"] or last["S"][-1][2] != 1:
            failures.append("last symbol not locked")
    if case["expect_slips"] and not slips:
        failures.append("no slip counted")
    if case["expect_slips"] is False and slips:
        failures.append("%d slips on a clean signal" % len(slips))
    if end is None or end[1] != len(slips):
        failures.append("slip count %s, %d slip events" % (end, len(slips)))

    # A dump count of 16 bits wraps at dump 65,536, so the trace must reach across it to P
    if case["pll_from"] > 0xFFFF and not (traced and traced[0] < 0x10000 <= case["pll_from"] <= traced[-1]):
        failures.append("traced dumps %s to %s do not reach from below 65,536 to P"
                        % (traced[0] if traced else None, traced[-1] if traced else None))

    for failure in failures[:30]:
        print("FAIL", failure)
    print("FAIL" if failures else "PASS", "tracking unit test, case", arguments.case)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
