#!/usr/bin/env python3
"""Routing demand and cell area of the channels between the SRAMs."""

import bisect
import csv
import itertools
import re
import sys
from collections import defaultdict
from pathlib import Path

UNITS = ["u_tracking", "u_fft_engine", "u_rate_search", "u_sample_input", "u_acq_control",
         "u_capture_buffer", "u_register_file/u_axi", "other"]

# Pins nearer than this to a macro edge are on that edge (um)
EDGE_TOLERANCE = 2.0


class Box:
    def __init__(self, x0, y0, x1, y1):
        self.x0, self.y0, self.x1, self.y1 = x0, y0, x1, y1

    def area(self):
        return (self.x1 - self.x0) * (self.y1 - self.y0)

    def overlaps(self, other):
        return self.x0 < other.x1 and other.x0 < self.x1 and self.y0 < other.y1 and other.y0 < self.y1

    def contains(self, x, y):
        return self.x0 <= x < self.x1 and self.y0 <= y < self.y1

    def clipped(self, other):
        return Box(max(self.x0, other.x0), max(self.y0, other.y0), min(self.x1, other.x1), min(self.y1, other.y1))


def fail(message):
    sys.exit(f"channels: {message}")


def read_layout(path):
    layout = {"layers": {}, "tracks": {}, "adjustment": {}, "blockages": [], "macros": {}, "pins": [],
              "masters": {}, "cells": []}
    for number, line in enumerate(open(path), 1):
        fields = line.split()
        kind = fields[0]
        if kind == "units":
            layout["units"] = int(fields[1])
        elif kind == "core":
            layout["core"] = Box(*map(int, fields[1:5]))
        elif kind == "adjustment":
            layout["adjustment"][fields[1]] = float(fields[2])
        elif kind == "layer":
            layout["layers"][fields[1]] = (fields[2], int(fields[3]))
        elif kind == "tracks":
            layout["tracks"][fields[1]] = sorted(map(int, fields[2:]))
        elif kind == "blockage":
            layout["blockages"].append(Box(*map(int, fields[1:5])))
        elif kind == "macro":
            layout["macros"][fields[1]] = {"master": fields[2], "orient": fields[3],
                                           "box": Box(*map(int, fields[4:8]))}
        elif kind == "pin":
            layout["pins"].append({"macro": fields[1], "name": fields[2], "layer": fields[3],
                                   "connected": fields[4] == "1", "box": Box(*map(int, fields[5:9]))})
        elif kind == "master":
            layout["masters"][fields[1]] = (fields[2], int(fields[3]), int(fields[4]))
        elif kind == "cell":
            layout["cells"].append((fields[1], fields[2], fields[3], Box(*map(int, fields[4:8]))))
        else:
            fail(f"{path}:{number}: unknown line '{kind}'")
    for key in ["units", "core"]:
        if key not in layout:
            fail(f"{path} has no {key} line")
    if not layout["macros"] or not layout["cells"]:
        fail(f"{path} has no macros or no cells")
    return layout


def read_gcells(path, layers):
    grid = {"capacity": {}, "usage": {}}
    for number, line in enumerate(open(path), 1):
        fields = line.split()
        if fields[0] in ("x", "y"):
            grid[fields[0]] = list(map(int, fields[1:]))
        elif fields[0] in layers:
            values = list(map(int, fields[2:]))
            if len(values) != 2 * len(grid["y"]):
                fail(f"{path}:{number}: {len(values)} values for {len(grid['y'])} rows")
            grid["capacity"].setdefault(fields[0], {})[int(fields[1])] = values[0::2]
            grid["usage"].setdefault(fields[0], {})[int(fields[1])] = values[1::2]
        else:
            fail(f"{path}:{number}: unknown line '{fields[0]}'")
    for layer in layers:
        if len(grid["capacity"].get(layer, {})) != len(grid["x"]):
            fail(f"{path}: {layer} lacks gcell columns")
    return grid


def gcell_range(lines, low, high):
    """First and last gcell that a span from low to high covers"""
    first = max(bisect.bisect_right(lines, low) - 1, 0)
    last = max(bisect.bisect_right(lines, high - 1) - 1, 0)
    return first, last


def read_guides(path, grid, layers):
    """Nets crossing each gcell edge, by layer, counted once a net.

    A horizontal layer's edge (column, row) lies between that gcell and the
    one east of it, a vertical layer's between it and the one north of it,
    as in the router's grid."""
    wires = {layer: [[0] * len(grid["y"]) for _ in grid["x"]] for layer in layers}
    nets = 0
    edges = set()
    inside = False
    for number, line in enumerate(open(path), 1):
        fields = line.split()
        if not fields:
            continue
        if fields == ["("]:
            inside = True
            edges = set()
        elif fields == [")"]:
            inside = False
            nets += 1
            for layer, column, row in edges:
                wires[layer][column][row] += 1
        elif inside and len(fields) == 5:
            layer = fields[4]
            if layer not in layers:
                continue
            x0, y0, x1, y1 = map(int, fields[:4])
            first_column, last_column = gcell_range(grid["x"], x0, x1)
            first_row, last_row = gcell_range(grid["y"], y0, y1)
            if layers[layer][0] == "HORIZONTAL":
                for column in range(first_column, last_column):
                    for row in range(first_row, last_row + 1):
                        edges.add((layer, column, row))
            else:
                for column in range(first_column, last_column + 1):
                    for row in range(first_row, last_row):
                        edges.add((layer, column, row))
        elif not inside and len(fields) == 1:
            continue
        else:
            fail(f"{path}:{number}: unparsed guide line")
    if nets == 0:
        fail(f"{path} has no routes")
    return wires, nets


def macro_label(name):
    plain = name.replace("\\", "")
    parts = plain.split(".")
    label = parts[0].removeprefix("u_")
    for part in parts[1:]:
        index = re.search(r"\[\d+\]", part)
        bank = re.fullmatch(r"u_(bank\d+)", part)
        if index:
            label += index.group(0)
        elif bank:
            label += "." + bank.group(1)
    return label


def empty(box, obstacles, ignore):
    return not any(box.overlaps(obstacle) for key, obstacle in obstacles if key not in ignore)


def find_pieces(core, obstacles):
    """Gaps between facing edges of two obstacles, or of one and the core edge.

    A gap counts as a channel piece when it is narrower than the length over
    which its sides face each other; wider gaps are open floor."""
    pieces = []
    for (key_a, a), (key_b, b) in itertools.permutations(obstacles, 2):
        # b north of a
        if b.y0 >= a.y1 and a.x0 < b.x1 and b.x0 < a.x1:
            box = Box(max(a.x0, b.x0), a.y1, min(a.x1, b.x1), b.y0)
            if box.y1 > box.y0 and empty(box, obstacles, {key_a, key_b}):
                pieces.append({"axis": "x", "box": box, "sides": (key_a, key_b)})
        # b east of a
        if b.x0 >= a.x1 and a.y0 < b.y1 and b.y0 < a.y1:
            box = Box(a.x1, max(a.y0, b.y0), b.x0, min(a.y1, b.y1))
            if box.x1 > box.x0 and empty(box, obstacles, {key_a, key_b}):
                pieces.append({"axis": "y", "box": box, "sides": (key_a, key_b)})
    for key, a in obstacles:
        edges = [
            ("x", Box(a.x0, core.y0, a.x1, a.y0), ("core", key)),
            ("x", Box(a.x0, a.y1, a.x1, core.y1), (key, "core")),
            ("y", Box(core.x0, a.y0, a.x0, a.y1), ("core", key)),
            ("y", Box(a.x1, a.y0, core.x1, a.y1), (key, "core")),
        ]
        for axis, box, sides in edges:
            box = box.clipped(core)
            if box.x1 > box.x0 and box.y1 > box.y0 and empty(box, obstacles, {key}):
                pieces.append({"axis": axis, "box": box, "sides": sides})
    channels = []
    for piece in pieces:
        box = piece["box"]
        width, length = (box.y1 - box.y0, box.x1 - box.x0) if piece["axis"] == "x" else \
            (box.x1 - box.x0, box.y1 - box.y0)
        if width < length and any(side.startswith("macro:") for side in piece["sides"]):
            piece["width"] = width
            channels.append(piece)
    return channels


def group_pieces(pieces, obstacles):
    """Pieces of one orientation whose bands overlap, with free floor between them"""
    parent = list(range(len(pieces)))

    def root(index):
        while parent[index] != index:
            index = parent[index]
        return index

    for i, j in itertools.combinations(range(len(pieces)), 2):
        a, b = pieces[i], pieces[j]
        if a["axis"] != b["axis"]:
            continue
        p, q = a["box"], b["box"]
        if a["axis"] == "x":
            low, high = max(p.y0, q.y0), min(p.y1, q.y1)
            between = Box(min(p.x1, q.x1), low, max(p.x0, q.x0), high)
        else:
            low, high = max(p.x0, q.x0), min(p.x1, q.x1)
            between = Box(low, min(p.y1, q.y1), high, max(p.y0, q.y0))
        if high <= low:
            continue
        gap_free = (between.x1 <= between.x0 or between.y1 <= between.y0
                    or empty(between, obstacles, set()))
        if gap_free:
            parent[root(i)] = root(j)
    groups = defaultdict(list)
    for index, piece in enumerate(pieces):
        groups[root(index)].append(piece)
    return list(groups.values())


def largest_free_box(core, blocked):
    xs = sorted({core.x0, core.x1} | {b.x0 for b in blocked} | {b.x1 for b in blocked})
    ys = sorted({core.y0, core.y1} | {b.y0 for b in blocked} | {b.y1 for b in blocked})
    xs = [x for x in xs if core.x0 <= x <= core.x1]
    ys = [y for y in ys if core.y0 <= y <= core.y1]
    best = None
    for x0, x1 in itertools.combinations(xs, 2):
        for y0, y1 in itertools.combinations(ys, 2):
            box = Box(x0, y0, x1, y1)
            if (best is None or box.area() > best.area()) and not any(box.overlaps(b) for b in blocked):
                best = box
    return best


def region_sections(box, axis, grid):
    """Gcell columns (axis x) or rows (axis y) whose far edge lies inside the box,
    with the gcells across the box in each, and those wholly inside it."""
    along, across = (grid["x"], grid["y"]) if axis == "x" else (grid["y"], grid["x"])
    low, high = (box.x0, box.x1) if axis == "x" else (box.y0, box.y1)
    cross_low, cross_high = (box.y0, box.y1) if axis == "x" else (box.x0, box.x1)
    sections = [index for index in range(len(along) - 1) if low < along[index + 1] < high]
    first, last = gcell_range(across, cross_low, cross_high)
    crossing = list(range(first, last + 1))
    whole = [index for index in crossing
             if across[index] >= cross_low and index + 1 < len(across) and across[index + 1] <= cross_high]
    return sections, crossing, whole


def layer_figures(box, axis, grid, wires, layer, direction, adjustment, tracks):
    """Demand and capacity of one layer in one piece"""
    parallel = (direction == "HORIZONTAL") == (axis == "x")
    capacity = grid["capacity"][layer]
    usage = grid["usage"][layer]
    wire = wires[layer]
    figures = {"parallel": parallel, "sections": []}
    if parallel:
        sections, crossing, whole = region_sections(box, axis, grid)
        for section in sections:
            cells = [(section, index) if axis == "x" else (index, section) for index in crossing]
            whole_cells = [(section, index) if axis == "x" else (index, section) for index in whole]
            used = sum(wire[c][r] for c, r in cells)
            free = sum(capacity[c][r] - usage[c][r] for c, r in cells)
            overflow = sum(max(usage[c][r] - capacity[c][r], 0) for c, r in cells)
            whole_capacity = sum(wire[c][r] + capacity[c][r] - usage[c][r] for c, r in whole_cells)
            line = grid["x"][section + 1] if axis == "x" else grid["y"][section + 1]
            figures["sections"].append({"wires": used, "capacity": used + free, "overflow": overflow,
                                        "whole_capacity": whole_capacity, "whole": len(whole_cells),
                                        "at": line})
        low, high = (box.y0, box.y1) if axis == "x" else (box.x0, box.x1)
        count = sum(1 for track in tracks if low <= track < high)
        figures["tracks"] = count
        figures["adjusted_tracks"] = count * (1 - adjustment)
    else:
        # Wires through the piece on a layer across it, per gcell edge
        across_axis = "y" if axis == "x" else "x"
        sections, crossing, whole = region_sections(box, across_axis, grid)
        ratios, used_total, capacity_total, overflow = [], 0, 0, 0
        for section in sections:
            for index in crossing:
                c, r = (index, section) if across_axis == "y" else (section, index)
                edge_capacity = wire[c][r] + capacity[c][r] - usage[c][r]
                used_total += wire[c][r]
                capacity_total += edge_capacity
                overflow += max(usage[c][r] - capacity[c][r], 0)
                if edge_capacity > 0:
                    ratios.append(wire[c][r] / edge_capacity)
        figures["through"] = {"edges": len(sections) * len(crossing), "wires": used_total,
                              "capacity": capacity_total, "overflow": overflow,
                              "peak_ratio": max(ratios, default=0.0)}
    return figures


def main():
    output = Path(sys.argv[1])
    unit_def = Path(sys.argv[2])
    layout = read_layout(output / "layout.txt")
    layers = layout["layers"]
    for layer in layers:
        if layer not in layout["adjustment"]:
            fail(f"no layer adjustment for {layer}")
    units = layout["units"]
    um = lambda value: value / units
    grid = read_gcells(output / "gcells.txt", layers)
    wires, nets = read_guides(output / "routes.guide", grid, layers)

    # Guides against the router's grid
    # The grid's use of an edge is its wires plus what obstructions and
    # adjustments take, so it must never be below the wires of the guides.
    short = 0
    for layer in layers:
        for column, row in itertools.product(range(len(grid["x"])), range(len(grid["y"]))):
            if wires[layer][column][row] > grid["usage"][layer][column][row]:
                short += 1
    if short > 0:
        fail(f"{short} gcell edges carry more guides than the router's use")

    core = layout["core"]
    obstacles = [("macro:" + name, macro["box"]) for name, macro in layout["macros"].items()]
    obstacles += [(f"keepout:{index}", box.clipped(core)) for index, box in enumerate(layout["blockages"])
                  if box.overlaps(core)]
    labels = {"macro:" + name: macro_label(name) for name in layout["macros"]}
    labels.update({key: "keep-out" for key, _ in obstacles if key.startswith("keepout:")})
    labels["core"] = "core edge"

    pieces = find_pieces(core, obstacles)
    groups = group_pieces(pieces, obstacles)
    for a, b in itertools.combinations(pieces, 2):
        if a["box"].overlaps(b["box"]):
            fail("channel pieces overlap")
    strip = largest_free_box(core, [box for _, box in obstacles] + [piece["box"] for piece in pieces])

    # Channels in order, those along x from south to north, then those along y from west to east
    def order(group):
        box = group[0]["box"]
        return (group[0]["axis"], box.y0 if group[0]["axis"] == "x" else box.x0)

    groups.sort(key=order)
    regions = []
    for number, group in enumerate(groups, 1):
        axis = group[0]["axis"]
        prefix = "H" if axis == "x" else "V"
        first = [labels[piece["sides"][0]] for piece in group]
        second = [labels[piece["sides"][1]] for piece in group]
        sides = ("south", "north") if axis == "x" else ("west", "east")
        name = f"{prefix}{sum(1 for g in groups[:number] if g[0]['axis'] == axis)}"
        description = f"{sides[0]}: {', '.join(dict.fromkeys(first))}; {sides[1]}: {', '.join(dict.fromkeys(second))}"
        regions.append({"name": name, "axis": axis, "pieces": group, "description": description})
    strip_axis = "y" if strip.y1 - strip.y0 > strip.x1 - strip.x0 else "x"
    strip_width = strip.x1 - strip.x0 if strip_axis == "y" else strip.y1 - strip.y0
    regions.append({"name": "S", "axis": strip_axis, "description": "largest open floor outside the channels",
                    "pieces": [{"axis": strip_axis, "box": strip, "sides": ("core", "core"),
                                "width": strip_width}]})

    # Standard cells of the routed database by region
    def region_of(box):
        x, y = (box.x0 + box.x1) / 2, (box.y0 + box.y1) / 2
        for region in regions:
            if any(piece["box"].contains(x, y) for piece in region["pieces"]):
                return region["name"]
        return "rest"

    cell_totals = defaultdict(lambda: [0, 0.0, 0, 0.0])
    for name, master, kind, box in layout["cells"]:
        totals = cell_totals[region_of(box)]
        if kind == "CORE_WELLTAP":
            totals[2] += 1
            totals[3] += um(box.x1 - box.x0) * um(box.y1 - box.y0)
        else:
            totals[0] += 1
            totals[1] += um(box.x1 - box.x0) * um(box.y1 - box.y0)

    # Layer figures by region
    rows = []
    for region in regions:
        area = sum(um(piece["box"].x1 - piece["box"].x0) * um(piece["box"].y1 - piece["box"].y0)
                   for piece in region["pieces"])
        widths = [um(piece["width"]) for piece in region["pieces"]]
        length = sum(um(piece["box"].x1 - piece["box"].x0) if region["axis"] == "x"
                     else um(piece["box"].y1 - piece["box"].y0) for piece in region["pieces"])
        pins = defaultdict(int)
        pins_connected = 0
        for piece in region["pieces"]:
            box = piece["box"]
            for side, key in zip((0, 1), piece["sides"]):
                if not key.startswith("macro:"):
                    continue
                macro = layout["macros"][key.removeprefix("macro:")]["box"]
                for pin in layout["pins"]:
                    if "macro:" + pin["macro"] != key:
                        continue
                    p = pin["box"]
                    tolerance = EDGE_TOLERANCE * units
                    if region["axis"] == "x":
                        on_edge = (p.y1 >= macro.y1 - tolerance) if side == 0 else (p.y0 <= macro.y0 + tolerance)
                        within = box.x0 <= (p.x0 + p.x1) / 2 < box.x1
                    else:
                        on_edge = (p.x1 >= macro.x1 - tolerance) if side == 0 else (p.x0 <= macro.x0 + tolerance)
                        within = box.y0 <= (p.y0 + p.y1) / 2 < box.y1
                    if on_edge and within:
                        pins[pin["layer"]] += 1
                        pins_connected += pin["connected"]
        region.update({"area": area, "width_min": min(widths), "width_max": max(widths), "length": length,
                       "pins": dict(pins), "pins_connected": pins_connected})
        combined = defaultdict(lambda: [0, 0.0, 0.0])
        for layer, (direction, pitch) in layers.items():
            sections = []
            through = {"edges": 0, "wires": 0, "capacity": 0, "overflow": 0, "peak_ratio": 0.0}
            tracks = adjusted = 0
            parallel = None
            for piece in region["pieces"]:
                figures = layer_figures(piece["box"], region["axis"], grid, wires, layer, direction,
                                        layout["adjustment"][layer], layout["tracks"][layer])
                parallel = figures["parallel"]
                if parallel:
                    for section in figures["sections"]:
                        section["width"] = um(piece["width"])
                    sections += figures["sections"]
                    if parallel and (tracks == 0 or figures["tracks"] < tracks):
                        tracks = figures["tracks"]
                        adjusted = figures["adjusted_tracks"]
                else:
                    for key in ("edges", "wires", "capacity", "overflow"):
                        through[key] += figures["through"][key]
                    through["peak_ratio"] = max(through["peak_ratio"], figures["through"]["peak_ratio"])
            row = {"region": region["name"], "layer": layer, "direction": direction,
                   "use": "along" if parallel else "across"}
            if parallel:
                if not sections:
                    fail(f"{region['name']} has no gcell sections on {layer}")
                # Router capacity per um of width, from the gcells wholly inside
                whole_capacity = sum(s["whole_capacity"] for s in sections)
                whole_width = sum(s["whole"] for s in sections) * um(grid["y"][1] - grid["y"][0]
                                                                     if region["axis"] == "x"
                                                                     else grid["x"][1] - grid["x"][0])
                density = whole_capacity / whole_width if whole_width > 0 else 0.0
                peak = max(sections, key=lambda s: s["wires"])
                needed = peak["wires"] / density if density > 0 else float("inf")
                ranked = sorted(s["wires"] for s in sections)
                track_density = (1 - layout["adjustment"][layer]) * units / pitch
                spare = min(s["width"] - (s["wires"] / density if density > 0 else float("inf"))
                            for s in sections)
                row.update({
                    "tracks": tracks, "adjusted_tracks": round(adjusted, 1),
                    "capacity_mean": round(sum(s["capacity"] for s in sections) / len(sections), 1),
                    "wires_peak": peak["wires"], "peak_at_um": round(um(peak["at"]), 1),
                    "wires_p90": ranked[int(0.9 * (len(ranked) - 1))],
                    "wires_mean": round(sum(s["wires"] for s in sections) / len(sections), 1),
                    "fill_peak": round(max(s["wires"] / s["capacity"] if s["capacity"] > 0 else float("inf")
                                           for s in sections), 2),
                    "overflow": sum(s["overflow"] for s in sections),
                    "tracks_per_um": round(density, 3),
                    "needed_um": round(needed, 1), "spare_um": round(spare, 1),
                    "needed_tracks_um": round(peak["wires"] / track_density, 1),
                    "spare_tracks_um": round(min(s["width"] - s["wires"] / track_density for s in sections), 1)})
                for index, section in enumerate(sections):
                    combined[index][0] += section["wires"]
                    combined[index][1] += density
                    combined[index][2] = section["width"]
            else:
                row.update({
                    "capacity_mean": round(through["capacity"] / through["edges"], 1) if through["edges"] else 0,
                    "wires_mean": round(through["wires"] / through["edges"], 1) if through["edges"] else 0,
                    "fill_peak": round(through["peak_ratio"], 2),
                    "overflow": through["overflow"]})
            rows.append(row)
        needed = [wires_sum / density for wires_sum, density, _ in combined.values() if density > 0]
        region["needed_combined"] = max(needed, default=0.0)
        region["spare_combined"] = min((width - wires_sum / density for wires_sum, density, width
                                        in combined.values() if density > 0), default=0.0)

    # Cells of the final layout by unit and region
    unit_totals = defaultdict(lambda: defaultdict(lambda: [0, 0.0]))
    in_components = False
    component = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*\b(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)\s*;")
    final_cells = 0
    with open(unit_def) as lines:
        for number, line in enumerate(lines, 1):
            if line.startswith("COMPONENTS"):
                in_components = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if not in_components:
                continue
            match = component.match(line)
            if not match:
                fail(f"{unit_def}:{number}: unparsed component line")
            name, master, x, y, orient = match.groups()
            if master not in layout["masters"]:
                fail(f"{unit_def}:{number}: no size for {master}")
            kind, width, height = layout["masters"][master]
            if kind == "BLOCK":
                continue
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            box = Box(int(x), int(y), int(x) + width, int(y) + height)
            top = name.replace("\\", "").split(".")[0]
            if kind == "CORE_WELLTAP":
                unit = "taps"
            elif kind == "CORE_SPACER" or "__fill_" in master or "__decap_" in master:
                unit = "fill"
            elif top in ("u_register_file", "u_axi"):
                unit = "u_register_file/u_axi"
            elif top in UNITS:
                unit = top
            else:
                unit = "other"
            totals = unit_totals[region_of(box)][unit]
            totals[0] += 1
            totals[1] += um(width) * um(height)
            final_cells += 1
    if final_cells == 0:
        fail(f"{unit_def} has no components")

    write_report(output, regions, rows, cell_totals, unit_totals, nets, core, um)


def write_report(output, regions, rows, cell_totals, unit_totals, nets, core, um):
    names = [region["name"] for region in regions] + ["rest"]
    lines = []
    lines.append(f"Global routes of {nets} nets. Core {um(core.x0):.2f} {um(core.y0):.2f} "
                 f"{um(core.x1):.2f} {um(core.y1):.2f} um.")
    lines.append("")
    lines.append("Regions")
    lines.append(f"{'region':<6} {'axis':<4} {'width um':>15} {'length um':>9} {'area um2':>10}  "
                 f"{'pins met3/met4 (connected)':<26} {'cells':>6} {'cell um2':>10} {'taps':>5} "
                 f"{'density':>7}  bounded by")
    for region in regions:
        cells, area, taps, tap_area = cell_totals[region["name"]]
        width = (f"{region['width_min']:.1f}" if abs(region["width_max"] - region["width_min"]) < 0.05
                 else f"{region['width_min']:.1f}-{region['width_max']:.1f}")
        pins = f"{region['pins'].get('met3', 0)}/{region['pins'].get('met4', 0)} ({region['pins_connected']})"
        lines.append(f"{region['name']:<6} {region['axis']:<4} {width:>15} {region['length']:>9.1f} "
                     f"{region['area']:>10.0f}  {pins:<26} {cells:>6} {area:>10.0f} {taps:>5} "
                     f"{(area + tap_area) / region['area']:>7.2f}  {region['description']}")
        for piece in region["pieces"]:
            box = piece["box"]
            lines.append(f"{'':<6} piece {um(box.x0):.2f} {um(box.y0):.2f} {um(box.x1):.2f} {um(box.y1):.2f}")
    cells, area, taps, tap_area = cell_totals["rest"]
    lines.append(f"{'rest':<6} {'':<4} {'':>15} {'':>9} {'':>10}  {'':<26} {cells:>6} {area:>10.0f} {taps:>5}"
                 f" {'':>7}  crossings of channels and other floor")
    lines.append("")
    lines.append("Layers (along: wires running the channel's length, counted at each gcell line across it;"
                 " across: wires through it, per gcell edge)")
    header = (f"{'region':<6} {'layer':<5} {'use':<6} {'tracks':>6} {'adj.':>6} {'cap.':>6} {'peak':>5} "
              f"{'at um':>7} {'p90':>5} {'mean':>6} {'fill':>5} {'ovfl':>5} {'cap/um':>6} {'need':>6} "
              f"{'spare':>6} {'need@trk':>8} {'spare@trk':>9}")
    lines.append(header)
    for row in rows:
        if row["use"] == "along":
            lines.append(f"{row['region']:<6} {row['layer']:<5} {row['use']:<6} {row['tracks']:>6} "
                         f"{row['adjusted_tracks']:>6.0f} {row['capacity_mean']:>6.0f} {row['wires_peak']:>5} "
                         f"{row['peak_at_um']:>7.1f} {row['wires_p90']:>5} "
                         f"{row['wires_mean']:>6.1f} {row['fill_peak']:>5.2f} {row['overflow']:>5} "
                         f"{row['tracks_per_um']:>6.2f} {row['needed_um']:>6.1f} {row['spare_um']:>6.1f} "
                         f"{row['needed_tracks_um']:>8.1f} {row['spare_tracks_um']:>9.1f}")
        else:
            lines.append(f"{row['region']:<6} {row['layer']:<5} {row['use']:<6} {'':>6} {'':>6} "
                         f"{row['capacity_mean']:>6.1f} {'':>5} {'':>7} {'':>5} {row['wires_mean']:>6.1f} "
                         f"{row['fill_peak']:>5.2f} {row['overflow']:>5}")
    lines.append("")
    lines.append("Both layers along each channel together")
    lines.append(f"{'region':<6} {'width um':>9} {'need um':>8} {'spare um':>9}")
    for region in regions:
        lines.append(f"{region['name']:<6} {region['width_min']:>9.1f} {region['needed_combined']:>8.1f} "
                     f"{region['spare_combined']:>9.1f}")
    lines.append("")
    lines.append("Final layout: cells by unit and region (count / um2)")
    columns = UNITS + ["taps", "fill"]
    lines.append(f"{'region':<6} " + " ".join(f"{unit:>22}" for unit in columns))
    for name in names:
        cells = unit_totals.get(name, {})
        lines.append(f"{name:<6} " + " ".join(
            f"{cells[unit][0] if unit in cells else 0:>8} / {cells[unit][1] if unit in cells else 0:>11.0f}"
            for unit in columns))
    report = "\n".join(lines) + "\n"
    (output / "channels.txt").write_text(report)
    print(report, end="")

    with open(output / "channels.csv", "w", newline="") as handle:
        fields = ["region", "layer", "direction", "use", "tracks", "adjusted_tracks", "capacity_mean",
                  "wires_peak", "peak_at_um", "wires_p90", "wires_mean", "fill_peak", "overflow", "tracks_per_um",
                  "needed_um", "spare_um", "needed_tracks_um", "spare_tracks_um"]
        writer = csv.DictWriter(handle, fieldnames=fields)
        writer.writeheader()
        writer.writerows(rows)
    with open(output / "units.csv", "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["region", "unit", "cells", "area_um2"])
        for name in names:
            for unit in UNITS + ["taps", "fill"]:
                count, area = unit_totals.get(name, {}).get(unit, [0, 0.0])
                writer.writerow([name, unit, count, round(area, 1)])


if __name__ == "__main__":
    main()
