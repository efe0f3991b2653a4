#!/usr/bin/env python3
"""Placement picture of the loop-filter and AXI register regions after the late change.

Base cells are grey, the change's new cells red and the regions' outlines blue.

    eco_picture.py BASE.def ECO.def OUT.png
"""

import os
import re
import sys

import klayout.db as db
import klayout.lay as lay


def components(path):
    text = open(path).read()
    regions = {}
    section = re.search(r"^REGIONS \d+ ;(.*?)^END REGIONS", text, re.M | re.S).group(1)
    for name, x0, y0, x1, y1 in re.findall(r"- (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", section):
        regions[name] = (int(x0), int(y0), int(x1), int(y1))
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S).group(1)
    cells = {}
    for name, master, x, y in re.findall(r"^\s*- (\S+) (\S+)[^;]*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", section, re.M):
        cells[name] = (master, int(x), int(y))
    return regions, cells


def main():
    base_path, eco_path, out = sys.argv[1:4]
    _, base = components(base_path)
    regions, eco = components(eco_path)
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("eco")
    layers = {kind: layout.layer(number, 0) for number, kind in enumerate(("base", "new", "region"), 1)}
    for name, (master, x, y) in eco.items():
        if "__fill_" in master or "__tap" in master:
            continue
        kind = "base" if name in base else "new"
        top.shapes(layers[kind]).insert(db.Box(x, y, x + 1840, y + 2720))
    for x0, y0, x1, y1 in regions.values():
        top.shapes(layers["region"]).insert(db.Path([db.Point(x0, y0), db.Point(x1, y0), db.Point(x1, y1),
                                                     db.Point(x0, y1), db.Point(x0, y0)], 2000))
    gds = out + ".gds"
    layout.write(gds)
    view = lay.LayoutView()
    view.load_layout(gds, True)
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.clear_layers()
    for kind, color in (("base", 0xB0B0B0), ("new", 0xE02020), ("region", 0x2040E0)):
        properties = lay.LayerPropertiesNode()
        properties.source = f"{layout.get_info(layers[kind]).layer}/0@1"
        properties.fill_color = color
        properties.frame_color = color
        properties.dither_pattern = 0
        view.insert_layer(view.end_layers(), properties)
    x0, y0, x1, y1 = regions["loop_filter"]
    view.zoom_box(db.DBox(x0 / 1000 - 30, y0 / 1000 - 30, x1 / 1000 + 30, y1 / 1000 + 30))
    view.max_hier()
    view.save_image(out, 900, 900)
    os.remove(gds)


if __name__ == "__main__":
    main()
