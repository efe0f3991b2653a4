#!/usr/bin/env python3
"""Compare a tracking testbench log with the reference model."""

import argparse
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", ".."))

from model import tracking  # noqa: E402
from make_signal import CASES, handoff_words, signal  # noqa: E402

LOOP_CYCLES = 9

# Loop stages in the order of the valid flags in a T line, and the registers each one writes
STAGES = [
    ("s7", []),
    ("c1", ["c1_costas", "c1_magnitude"]),
    ("c2", ["c2_cross", "c2_dot"]),
    ("c3", ["c3_fll_error", "c3_pll_error", "c3_lock_limit", "c3_slip_limit"]),
    ("c4", ["c4_in_phase", "c4_big"]),
    ("c5", ["c5_acc_step", "c5_vel_step", "c5_phase_step"]),
    ("c6", ["c6_rate_next"]),
    ("c7", ["c7_freq_step"]),
    ("c8", ["c8_corr_next"]),
]
TRACE_FIELDS = ["c1_costas", "c1_magnitude", "c2_cross", "c2_dot", "c3_fll_error", "c3_pll_error",
                "c3_lock_limit", "c3_slip_limit", "c4_in_phase", "c4_big", "c5_acc_step",
                "c5_vel_step", "c5_phase_step", "c6_rate_next", "c7_freq_step", "c8_corr_next",
                "freq", "rate", "corr", "lock", "lock_counter"]


def read_value(text):
    # Registers not yet written are unknown in the four-state simulator
    return None if "x" in text.lower() else int(text)


def new_segment():
    return {"R": [], "S": [], "L": [], "E": [], "T": {}}


def read_log(path):
    """Records of the log, split into one segment per handoff."""
    segments = []
    unknown = []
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
            elif kind == "T":
                step = int(fields[1])
                valids = [int(bit) for bit in fields[2]]
                values = dict(zip(TRACE_FIELDS, (read_value(value) for value in fields[3:])))
                segments[-1]["T"][step] = (valids, values)
            elif kind == "E":
                segments[-1]["E"].append((fields[1], int(fields[2])))
            else:
                segments[-1][kind].append([int(value) for value in fields[1:]])
    return segments, end, unknown


def run_model(case, samples_i, samples_q, start, stop):
    """Model records for one handoff at start, tracking until the sample before stop."""
    freq, rate = handoff_words(case, start)
    cfg = {"dump_length": case["dump_length"], "symbol_shift": case["symbol_shift"]}
    tracker = tracking.Tracker(freq, rate, cfg, case["pll_from"])
    expected = new_segment()
    for step, position in enumerate(range(start, stop)):
        out = tracker.step(samples_i[position], samples_q[position])
        state = tracker.r
        if "rot" in out:
            expected["R"].append([out["rot"][0], out["rot"][1], out["rot"][2], out["rot"][3] & 0xFFFF])
        if "symbol" in out:
            expected["S"].append(list(out["symbol"]) + [state["symbol_count"]])
        if "load" in out:
            expected["L"].append([out["load"][1], out["load"][2], out["load"][3], position])
        for name in ("lock_gained", "lock_lost", "slip"):
            if name in out:
                expected["E"].append((name, step))
        expected["T"][step] = state
    return expected


def compare_trace(simulated, expected, failures):
    checked = 0
    for step, (valids, values) in sorted(simulated.items()):
        state = expected[step]
        for (stage, registers), valid in zip(STAGES, valids):
            if valid != state[stage + "_valid"]:
                failures.append("step %d: %s valid %d, model %d" % (step, stage, valid, state[stage + "_valid"]))
            if not valid:
                continue
            for register in registers:
                model_value = state[register]
                if register in ("c2_cross", "c2_dot") and not state["c2_fll_ok"]:
                    continue
                if values[register] != model_value:
                    failures.append("step %d: %s = %d, model %d" % (step, register, values[register], model_value))
                checked += 1
        for register in ("freq", "rate", "corr", "lock", "lock_counter"):
            if values[register] != state[register]:
                failures.append("step %d: %s = %d, model %d" % (step, register, values[register], state[register]))
            checked += 1
    return checked


def compare_segment(case, simulated, expected, failures):
    """Compare one handoff's records and print what was compared."""
    for kind, name in (("R", "derotated samples"), ("S", "symbols")):
        count = len(simulated[kind])
        for index, (got, want) in enumerate(zip(simulated[kind], expected[kind])):
            if got != want:
                failures.append("%s %d: %s, model %s" % (name, index, got, want))
                break
        if count == 0 or count > len(expected[kind]):
            failures.append("%d %s, model %d" % (count, name, len(expected[kind])))
        print("  %s: %d compared" % (name, count))

    # Loop loads and latency
    gapless = 0
    for index, load in enumerate(simulated["L"]):
        want = expected["L"][index]
        if load[:3] != want[:3]:
            failures.append("load %d: %s, model %s" % (index, load[:3], want[:3]))
        if load[3] != LOOP_CYCLES:
            failures.append("load %d: %d steps from dump to load" % (index, load[3]))
        if want[3] < case["gap_from"]:
            gapless += 1
            if load[4] != LOOP_CYCLES:
                failures.append("load %d: %d cycles from dump to load without gaps" % (index, load[4]))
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
    segments, end, unknown = read_log(arguments.log)
    failures = []
    if unknown:
        failures.append("unknown control outputs in %d cycles from cycle %d" % (len(unknown), unknown[0]))

    if len(segments) != len(case["handoffs"]):
        failures.append("%d handoffs, expected %d" % (len(segments), len(case["handoffs"])))
    for index, (simulated, (start, stop)) in enumerate(zip(segments, case["handoffs"])):
        print("handoff %d at sample %d" % (index, start))
        expected = run_model(case, samples_i, samples_q, start, stop if stop is not None else len(samples_i))
        compare_segment(case, simulated, expected, failures)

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
    if not case["expect_slips"] and slips:
        failures.append("%d slips on a clean signal" % len(slips))
    if end is None or end[1] != len(slips):
        failures.append("slip count %s, %d slip events" % (end, len(slips)))

    for failure in failures[:20]:
        print("FAIL", failure)
    print("FAIL" if failures else "PASS", "tracking unit test, case", arguments.case)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
