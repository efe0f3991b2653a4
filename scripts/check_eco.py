#!/usr/bin/env python3
"""The late change against its base: what it added, moved, removed or resized.

Every cell that the change adds must lie inside the loop-filter or AXI register
region, a base cell may move or change its size only inside a region, none may
go (filler cells aside, which the change replaces inside the regions), and
cells added and moved together stay within the limit.

    check_eco.py BASE.def ECO.def LIMIT
"""

import re
import sys

FILLER = re.compile(r"sky130_fd_sc_hd__fill_\d+$")


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    regions = {}
    section = re.search(r"^REGIONS \d+ ;(.*?)^END REGIONS", text, re.M | re.S)
    if section is None:
        sys.exit(f"check_eco: {path} has no regions")
    for name, x0, y0, x1, y1 in re.findall(r"- (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", section.group(1)):
        regions[name] = (int(x0), int(y0), int(x1), int(y1))
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    cells = {}
    for name, master, x, y, orient in re.findall(
            r"^\s*- (\S+) (\S+)(?:[^;]*?)\+ (?:PLACED|FIXED|FIRM|LOCKED) \( (-?\d+) (-?\d+) \) (\S+)", section.group(1), re.M):
        cells[name] = (master, int(x), int(y), orient)
    if not cells:
        sys.exit(f"check_eco: no placed component in {path}")
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    if section is None:
        sys.exit(f"check_eco: {path} has no nets")
    spare_pins = {}
    for net, body in re.findall(r"^\s*- (\S+)(.*?);", section.group(1), re.M | re.S):
        for inst, pin in re.findall(r"\( (spare_\S+) (\w+) \)", body):
            spare_pins.setdefault(inst, {})[pin] = net
    return units, regions, cells, spare_pins


def inside(regions, x, y):
    return any(x0 <= x < x1 and y0 <= y < y1 for x0, y0, x1, y1 in regions.values())


def main():
    base_path, eco_path, limit = sys.argv[1], sys.argv[2], int(sys.argv[3])
    units, regions, base, base_spares = read_def(base_path)
    _, eco_regions, eco, eco_spares = read_def(eco_path)
    if eco_regions != regions:
        sys.exit("check_eco: the regions differ between the base and the change")

    problems = []
    added = [name for name in eco if name not in base and not FILLER.match(eco[name][0])]
    removed = [name for name in base if name not in eco and not FILLER.match(base[name][0])]
    moved = [name for name in base if name in eco and base[name][1:] != eco[name][1:]]
    resized = [name for name in base if name in eco and base[name][1:] == eco[name][1:] and base[name][0] != eco[name][0]]
    fillers_out = [name for name in base if name not in eco and FILLER.match(base[name][0])
                   and not inside(regions, *base[name][1:3])]

    reconnected = sorted(name for name in base_spares if eco_spares.get(name) != base_spares[name])
    for name in reconnected:
        if name not in eco or not inside(regions, *eco[name][1:3]):
            problems.append(f"reconnected spare {name} lies outside the regions")
    for name in added:
        if not inside(regions, *eco[name][1:3]):
            problems.append(f"added cell {name} lies outside the regions")
    for name in resized:
        if not inside(regions, *base[name][1:3]):
            problems.append(f"cell {name} outside the regions was resized")
    for name in moved:
        if not (inside(regions, *base[name][1:3]) and inside(regions, *eco[name][1:3])):
            problems.append(f"base cell {name} moved outside the regions")
    for name in removed:
        problems.append(f"base cell {name} was removed")
    for name in fillers_out:
        problems.append(f"filler cell {name} outside the regions was removed")
    if len(added) + len(moved) > limit:
        problems.append(f"{len(added)} cells added and {len(moved)} moved, over the limit of {limit}")

    print(f"check_eco: {len(added)} cells added, {len(moved)} moved, {len(removed)} removed, "
          f"{len(resized)} resized (limit {limit} added and moved)")
    print(f"check_eco: {len(reconnected)} spare gates reconnected, counted as neither added nor moved"
          + (f": {' '.join(reconnected)}" if reconnected else ""))
    for region, (x0, y0, x1, y1) in sorted(regions.items()):
        count = sum(1 for name in added if x0 <= eco[name][1] < x1 and y0 <= eco[name][2] < y1)
        print(f"check_eco: region {region}: {count} added")
    for problem in problems:
        print(f"check_eco: {problem}")
    if problems:
        sys.exit(f"check_eco: FAIL, {len(problems)} problems")
    print("check_eco: PASS")


if __name__ == "__main__":
    main()
