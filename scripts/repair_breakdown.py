#!/usr/bin/env python3
"""Cells that layout added to a block, by stage and cause and by the synthesized net they serve."""

import argparse
import collections
import re

INSTANCE = re.compile(r"^\s*(sky130_\S+)\s+(\S+)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)", re.S)
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)(?:.*?\(\s*(-?\d+)\s+(-?\d+)\s*\))?")

# Names that each step gives the cells it inserts
ORIGINS = [
    ("tie", re.compile(r"^(_\d+__\d+|.*\.u_macro_\d+)$")),
    ("synthesized", re.compile(r"^(u_|_\d+_$)")),
    ("port buffer", re.compile(r"^(input|output)\d+$")),
    ("rebuffer", re.compile(r"^rebuffer\d+$")),
    ("remap", re.compile(r"^remap\d+$")),
    ("slew", re.compile(r"^load_slew\d+$")),
    ("capacitance", re.compile(r"^max_cap\d+$")),
    ("wire length", re.compile(r"^wire\d+$")),
    ("fanout", re.compile(r"^split\d+$")),
    ("hold", re.compile(r"^hold\d+$")),
    ("clock tree", re.compile(r"^(clkbuf_|clkinv_|clk_axi_delay)")),
    ("scan enable tree", re.compile(r"^scan_enable_")),
    ("spare", re.compile(r"^spare_")),
    ("antenna", re.compile(r"^(ANTENNA_|antload|antbuf)")),
    ("tap", re.compile(r"^TAP_")),
    ("fill", re.compile(r"^(FILLER_|ECO_FILLER_)")),
]
REPAIR = {"rebuffer", "remap", "slew", "capacitance", "wire length", "fanout", "hold"}
THROUGH = REPAIR | {"port buffer", "scan enable tree"}


def origin(name):
    for label, pattern in ORIGINS:
        if pattern.match(name):
            return label
    return "other"


def cause(label, stage):
    if label == "rebuffer":
        return "slew, capacitance and fanout (placement buffering)" if stage == "place" else "setup (rebuffering)"
    if label == "remap":
        return "setup (logic rebuilt)"
    return label


def output_pins(liberties):
    outputs = collections.defaultdict(set)
    for path in liberties:
        cell = None
        pin = None
        with open(path) as handle:
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?([^\")]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    continue
                match = re.match(r"\s*(?:pin|bus)\s*\(\s*\"?([^\")]+)\"?\s*\)", line)
                if match:
                    pin = re.sub(r"\[.*", "", match.group(1))
                    continue
                if cell and pin and re.match(r"\s*direction\s*:\s*\"?output", line):
                    outputs[cell].add(pin)
    return outputs


def netlist(path):
    text = open(path).read()
    cells = {}
    for master, name, body in INSTANCE.findall(text):
        name = name.replace("\\", "")
        pins = {}
        for pin, net in CONNECTION.findall(body):
            nets = [n.strip().replace("\\", "") for n in net.strip("{}").split(",") if n.strip()]
            pins[pin] = nets
        cells[name] = (master, pins)
    return cells


def connectivity(cells, outputs):
    driver = {}
    sinks = collections.defaultdict(list)
    for name, (master, pins) in cells.items():
        for pin, nets in pins.items():
            for net in nets:
                if pin in outputs.get(master, ()):
                    driver[net] = (name, pin)
                else:
                    sinks[net].append((name, pin))
    return driver, sinks


def components(path):
    found = {}
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS "):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = COMPONENT.match(line)
                if match:
                    x = int(match.group(3)) / 1000 if match.group(3) else None
                    y = int(match.group(4)) / 1000 if match.group(4) else None
                    found[match.group(1).replace("\\", "")] = (match.group(2), x, y)
    return found


def unit(name):
    if name.startswith("u_"):
        parts = name.split(".")
        if parts[0] in ("u_tracking", "u_rate_search", "u_acq_control") and len(parts) > 2:
            return parts[0] + "." + re.sub(r"\[\d+\]", "", parts[1])
        return parts[0]
    return "(top)"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("synth")
    parser.add_argument("final_v")
    parser.add_argument("final_def")
    parser.add_argument("stages", nargs="+")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--nets", type=int, default=25)
    parser.add_argument("--fanout", type=int, default=32)
    parser.add_argument("--long", type=float, default=1000.0, help="span of a long net in um")
    parser.add_argument("--limit", type=int, help="most repair and hold cells allowed")
    args = parser.parse_args()

    outputs = output_pins(args.liberty)
    final = components(args.final_def)

    # First stage holding each cell
    first = {}
    stage_names = []
    previous = set()
    steps = collections.Counter()
    for path in args.stages:
        stage = re.sub(r"\.def$", "", path.split("/")[-1])
        stage_names.append(stage)
        present = set(components(path))
        for name in present - previous:
            first.setdefault(name, stage)
            steps[(stage, origin(name), "added")] += 1
        for name in previous - present:
            steps[(stage, origin(name), "removed")] += 1
        previous = present

    print("Cells added and removed at each stage, by name")
    for stage in stage_names:
        row = [(label, steps[(stage, label, "added")], steps[(stage, label, "removed")])
               for label, _ in ORIGINS + [("other", None)]]
        row = [f"{label} +{a}/-{r}" for label, a, r in row if (a or r) and label not in ("fill",)]
        print(f"  {stage:<14} " + ", ".join(row))

    # Cause of every placed cell in the final layout
    by_cause = collections.Counter()
    for name, (master, _, _) in final.items():
        if master.startswith("sky130_sram"):
            continue
        label = origin(name)
        if label in ("tap", "fill"):
            continue
        by_cause[(cause(label, first.get(name, "?")), first.get(name, "?"))] += 1
    print("\nPlaced cells of the final layout by cause and first stage (taps and fill left out)")
    total = 0
    repair_total = 0
    for (label, stage), count in sorted(by_cause.items(), key=lambda item: -item[1]):
        print(f"  {label:<52}{stage:<14}{count:8d}")
        total += count
        if label.startswith(("setup", "slew", "hold", "capacitance", "wire", "fanout")):
            repair_total += count
    print(f"  {'placed cells':<66}{total:8d}")
    print(f"  {'of which timing and electrical repair with hold':<66}{repair_total:8d}")

    # Root net of each repair cell: walk up through inserted cells
    cells = netlist(args.final_v)
    driver, sinks = connectivity(cells, outputs)
    synth_cells = netlist(args.synth)
    synth_driver, synth_sinks = connectivity(synth_cells, outputs)

    def input_net(name):
        master, pins = cells[name]
        for pin, nets in pins.items():
            if pin not in outputs.get(master, ()) and nets:
                return nets[0]
        return None

    def root(name):
        seen = 0
        net = input_net(name)
        while net is not None and seen < 200:
            up = driver.get(net)
            if up is None:
                return net, "(port)"
            if origin(up[0]) not in THROUGH:
                return net, up[0]
            net = input_net(up[0])
            seen += 1
        return net, "?"

    def leaves(net, depth=0):
        found = []
        for name, pin in sinks.get(net, []):
            if name in cells and origin(name) in THROUGH and depth < 200:
                master, pins = cells[name]
                for out in outputs.get(master, ()):
                    for child in pins.get(out, []):
                        found += leaves(child, depth + 1)
            else:
                found.append((name, pin))
        return found

    trees = collections.defaultdict(lambda: collections.Counter())
    for name in cells:
        label = origin(name)
        if label in REPAIR:
            net, top = root(name)
            trees[(net, top)][cause(label, first.get(name, "?"))] += 1

    def position(name):
        entry = final.get(name)
        return (entry[1], entry[2]) if entry and entry[1] is not None else None

    def classify(net, top, ends, span):
        units = {unit(n) for n, _ in ends}
        macros = [n for n, _ in ends if n.endswith("u_macro")]
        broadcast = top.startswith("u_capture_buffer") or top.startswith("u_rate_search.cast_")
        if broadcast and any(u.startswith("u_rate_search") for u in units):
            return "capture broadcast"
        if len(ends) > args.fanout:
            return "high fanout enable or select"
        if top.endswith("u_macro") or macros:
            return "to or from the macro rows"
        if span > args.long:
            return "other, span over the long limit"
        return "other"

    classes = collections.Counter()
    class_nets = collections.Counter()
    rows = []
    for (net, top), counts in trees.items():
        ends = leaves(net) if net else []
        points = [p for p in (position(n) for n, _ in ends + [(top, "")]) if p]
        span = 0.0
        if points:
            xs = [p[0] for p in points]
            ys = [p[1] for p in points]
            span = (max(xs) - min(xs)) + (max(ys) - min(ys))
        label = classify(net, top, ends, span)
        classes[label] += sum(counts.values())
        class_nets[label] += 1
        rows.append((sum(counts.values()), net, top, len(ends), span, label, counts,
                     collections.Counter(unit(n) for n, _ in ends)))

    print("\nRepair and hold cells by the net they serve")
    for label, count in classes.most_common():
        print(f"  {label:<32}{count:8d} cells on {class_nets[label]:6d} nets")
    print("\n  split by cause")
    split = collections.defaultdict(collections.Counter)
    for count, net, top, fanout, span, label, counts, units in rows:
        for kind, number in counts.items():
            split[label][kind] += number
    for label, counts in split.items():
        print(f"  {label:<32}" + ", ".join(f"{k} {v}" for k, v in counts.most_common()))

    print(f"\nNets with the most repair cells (first {args.nets})")
    print("  cells  fanout  span_um  class                        driver -> net; sink units; causes")
    for count, net, top, fanout, span, label, counts, units in sorted(rows, key=lambda r: -r[0])[:args.nets]:
        sink_units = ", ".join(f"{u} {n}" for u, n in units.most_common(4))
        causes = ", ".join(f"{k} {v}" for k, v in counts.most_common())
        print(f"  {count:5d}  {fanout:6d}  {span:7.0f}  {label:<28} {top} -> {net}; {sink_units}; {causes}")

    print(f"\nNets of the longest span with repair cells (first {args.nets})")
    for count, net, top, fanout, span, label, counts, units in sorted(rows, key=lambda r: -r[4])[:args.nets]:
        sink_units = ", ".join(f"{u} {n}" for u, n in units.most_common(3))
        print(f"  {count:5d}  {fanout:6d}  {span:7.0f}  {label:<28} {top} -> {net}; {sink_units}")

    print("\nRepair and hold cells by cause against the fanout and span of the net they serve")
    fanout_bins = [(1, 1), (2, 4), (5, 16), (17, 32), (33, 100000)]
    span_bins = [(0, 100), (100, 300), (300, 1000), (1000, 100000)]
    kinds = sorted({kind for r in rows for kind in r[6]})
    for kind in kinds:
        print(f"  {kind}")
        for low, high in fanout_bins:
            cells_in = [sum(r[6][kind] for r in rows if low <= r[3] <= high and sl <= r[4] < sh) for sl, sh in span_bins]
            print(f"    fanout {low:3d}-{high:<6d} " + "  ".join(f"span {sl}-{sh}: {c:5d}" for (sl, sh), c in zip(span_bins, cells_in)))
    masters = collections.Counter()
    for name, (master, _, _) in final.items():
        if origin(name) == "rebuffer" and first.get(name) == "place":
            masters[re.sub(r"_\d+$", "", master.replace("sky130_fd_sc_hd__", ""))] += 1
    print("  placement buffering cells by kind: " + ", ".join(f"{k} {v}" for k, v in masters.most_common()))

    print("\nRepair cells against the span of the net they serve")
    bins = [(0, 100), (100, 300), (300, 1000), (1000, 2000), (2000, 10000)]
    for low, high in bins:
        picked = [r for r in rows if low <= r[4] < high]
        print(f"  span {low:5d} to {high:5d} um: {len(picked):6d} nets, {sum(r[0] for r in picked):6d} cells")

    # Fanout of the synthesized netlist
    fanouts = []
    for net, ends in synth_sinks.items():
        if net in synth_driver or re.match(r"^[a-z_]+(\[\d+\])?$", net):
            fanouts.append((len(ends), net, synth_driver.get(net, ("(port)", ""))[0],
                            collections.Counter(unit(n) for n, _ in ends)))
    print(f"\nSynthesized nets by fanout")
    for low, high in [(1, 4), (5, 16), (17, 32), (33, 64), (65, 256), (257, 1024), (1025, 100000)]:
        picked = [f for f in fanouts if low <= f[0] <= high]
        print(f"  fanout {low:5d} to {high:6d}: {len(picked):6d} nets, {sum(f[0] for f in picked):7d} pins")
    print(f"\nSynthesized nets of fanout above {args.fanout}, largest first")
    for count, net, top, units in sorted(fanouts, key=lambda f: -f[0])[:args.nets]:
        print(f"  {count:6d}  {top} -> {net}; " + ", ".join(f"{u} {n}" for u, n in units.most_common(4)))

    if args.limit is not None:
        verdict = "PASS" if repair_total <= args.limit else "FAIL"
        print(f"\nrepair cells: {verdict}, {repair_total} timing, electrical and hold cells (limit {args.limit})")
        if verdict == "FAIL":
            raise SystemExit(1)


if __name__ == "__main__":
    main()
