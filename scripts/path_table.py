#!/usr/bin/env python3
"""Worst path of each class from the reports of path_classes.tcl, as a table."""

import argparse
import collections
import csv
import glob
import re

REPAIR = re.compile(r"^(rebuffer|remap|load_slew|max_cap|wire|split|hold|input|output)\d+$")
LINE = re.compile(r"^\s*([-\d.\s]+?)\s+([\^v])\s+(\S+)(?:\s+\((\S+)\))?")

# Endpoint classes for the list of failing endpoints, first match wins
ENDPOINT_CLASSES = [
    ("loop 1", r"^u_tracking\.u_loop_discriminator\.c1_"),
    ("loop 2", r"^u_tracking\.u_loop_discriminator\.c2_"),
    ("loop 3", r"^u_tracking\.u_loop_discriminator\.(fll_error|pll_error|out_valid)"),
    ("loop 4", r"^u_tracking\.u_loop_filter\.(fll_acc_|fll_vel_|pll_acc_|pll_vel_|pll_phase_|c4_valid)"),
    ("loop 5", r"^u_tracking\.u_loop_filter\.c5_"),
    ("loop 6", r"^u_tracking\.u_loop_filter\.c6_"),
    ("loop 7", r"^u_tracking\.u_loop_filter\.c7_"),
    ("loop 8", r"^u_tracking\.u_loop_filter\.c8_"),
    ("loop 9", r"^u_tracking\.u_loop_filter\.(freq|rate|correction)"),
    ("NCO phase", r"^u_tracking\.u_carrier_nco\.phase"),
    ("FFT bank SRAM pins", r"^u_fft_engine\.u_bank\d\.u_macro/"),
    ("FFT butterfly registers", r"^u_fft_engine\."),
    ("capture read", r"^u_capture_buffer\."),
    ("lane SRAM pins", r"^u_rate_search\.g_lane\[\d\]\.u_lane\.u_accumulator\.u_macro/"),
    ("lane read", r"^u_rate_search\.g_lane\[\d\]\.u_lane\.u_accumulator\.rd_data"),
    ("lane chirp generators", r"^u_rate_search\.g_lane\[\d\]\.u_chirp\."),
    ("peak scan", r"^u_rate_search\.(g_lane\[\d\]\.u_lane\.(peak_|in_window)|best_|noise_sum|value|detect|final_compare)"),
    ("capture broadcast and search control", r"^u_rate_search\."),
    ("handoff", r"^u_acq_control\.u_handoff\."),
    ("acquisition control", r"^u_acq_control\."),
    ("AXI register file", r"^u_(register_file|axi)\."),
    ("sample input", r"^u_sample_input\."),
    ("tracking, other", r"^u_tracking\."),
    ("ports", r"^[a-z_]+(\[\d+\])?$"),
]


def endpoint_class(name):
    for label, pattern in ENDPOINT_CLASSES:
        if re.match(pattern, name):
            return label
    return "other"


def paths(text):
    for block in re.split(r"\n(?=Startpoint: )", text):
        if "slack" not in block or "Startpoint:" not in block:
            continue
        match = re.search(r"^\s*(-?[\d.]+)\s+slack", block, re.M)
        yield float(match.group(1)), block


def measure(block):
    lines = block.splitlines()
    start = next(i for i, l in enumerate(lines) if "clock network delay" in l or "input external delay" in l)
    end = next(i for i, l in enumerate(lines) if "data arrival time" in l)
    cell = wire = 0.0
    stages = 0
    repair = collections.Counter()
    launch_latency = float(lines[start].split()[0])
    first = True
    for line in lines[start + 1:end]:
        match = LINE.match(line)
        if not match or "external delay" in line:
            continue
        numbers = match.group(1).split()
        pin = match.group(3)
        delay = float(numbers[-2]) if len(numbers) >= 2 else 0.0
        if len(numbers) >= 4 or pin.endswith("(in)") or match.group(4) == "in":
            cell += delay
            instance = pin.rsplit("/", 1)[0]
            if first:
                first = False
            else:
                stages += 1
            found = REPAIR.match(instance)
            if found:
                repair[re.sub(r"\d+$", "", instance)] += 1
        else:
            wire += delay
    capture = 0.0
    for line in lines[end:]:
        if "clock network delay" in line:
            capture += float(line.split()[0])
        if "clock reconvergence pessimism" in line:
            capture += float(line.split()[0])
    return stages, cell, wire, repair, launch_latency, capture


def table(folder):
    rows = collections.OrderedDict()
    with open(f"{folder}/classes.tsv") as handle:
        classes = list(csv.DictReader(handle, delimiter="\t"))
    for index, row in enumerate(classes, start=1):
        name = row["class"]
        if row["slack"] == "none":
            rows[name] = None
            continue
        reports = glob.glob(f"{folder}/class_{index}.rpt")
        worst = min(paths(open(reports[0]).read()), key=lambda item: item[0])
        rows[name] = (worst[0], row["startpoint"], row["endpoint"]) + measure(worst[1])
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder")
    parser.add_argument("--compare")
    parser.add_argument("--top", type=int, default=20)
    args = parser.parse_args()

    routed = table(args.folder)
    other = table(args.compare) if args.compare else {}
    print("| class | endpoint | slack | other slack | other stages | stages | cell ns | wire ns | launch/capture clock ns (with CRPR) | repair cells on path |")
    print("|---|---|---|---|---|---|---|---|---|---|")
    for name, row in routed.items():
        if row is None:
            print(f"| {name} | none | | | | | | | | |")
            continue
        slack, start, end, stages, cell, wire, repair, launch, capture = row
        compare = other.get(name)
        compared = f"{compare[0]:.3f} | {compare[3]}" if compare else " | "
        repaired = ", ".join(f"{k} {v}" for k, v in repair.most_common()) or "none"
        print(f"| {name} | {start} -> {end} | {slack:.3f} | {compared} | {stages} | {cell:.3f} | {wire:.3f} "
              f"| {launch:.2f}/{capture:.2f} | {repaired} |")

    ends = f"{args.folder}/endpoints.tsv"
    with open(ends) as handle:
        failing = list(csv.DictReader(handle, delimiter="\t"))
    failing.sort(key=lambda row: float(row["slack"]))
    print(f"\nWorst {args.top} endpoints")
    for row in failing[:args.top]:
        print(f"  {float(row['slack']):7.3f}  {endpoint_class(row['endpoint']):<24} {row['endpoint']}  (from {row['startpoint']})")
    counts = collections.Counter(endpoint_class(row["endpoint"]) for row in failing)
    sums = collections.Counter()
    for row in failing:
        sums[endpoint_class(row["endpoint"])] += float(row["slack"])
    negative = [row for row in failing if float(row["slack"]) < 0]
    print(f"\nFailing endpoints: {len(negative)}, sum of their slack {sum(float(r['slack']) for r in negative):.3f} ns")
    for label, count in counts.most_common():
        print(f"  {label:<40}{count:5d}  {sums[label]:8.3f} ns")


if __name__ == "__main__":
    main()
