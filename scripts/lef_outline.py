#!/usr/bin/env python3
"""Give the block's abstract LEF an L-shaped outline on the OVERLAP layer.

The chip places its process and temperature monitor in the square that the
block leaves free at its northeast corner, so the abstract's outline steps
around that square and has no obstruction inside it.
"""
import re
import sys


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: lef_outline.py IN.lef OUT.lef KEEPOUT_UM")
    source, target, keepout = sys.argv[1], sys.argv[2], float(sys.argv[3])
    text = open(source).read()
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", text, re.MULTILINE)
    if not size:
        sys.exit("lef outline: no SIZE in " + source)
    width, height = float(size.group(1)), float(size.group(2))
    corner_x, corner_y = width - keepout, height - keepout
    outline = ("    LAYER OVERLAP ;\n      POLYGON 0 0 %.3f 0 %.3f %.3f %.3f %.3f %.3f %.3f 0 %.3f ;\n"
               % (width, width, corner_y, corner_x, corner_y, corner_x, height, height))

    # Obstructions are clipped to the L shape. Inside the square the layout
    # holds only its own routing blockages and the wells that the rows beside
    # it carry a fraction of a micron past their cells, and the floorplan check
    # shows that no routed shape is there.
    def fit(left, bottom, right, top, line):
        if right <= corner_x + 0.001 or top <= corner_y + 0.001:
            return line
        pieces = []
        if bottom < corner_y:
            pieces.append((left, bottom, right, corner_y))
        if left < corner_x:
            pieces.append((left, max(bottom, corner_y), corner_x, top))
        return "\n".join("     RECT  %.3f %.3f %.3f %.3f ;" % piece for piece in pieces)

    head, obstructions = text.split("  OBS\n", 1) if "  OBS\n" in text else (text, "")
    for match in re.finditer(r"RECT\s+([\d.-]+)\s+([\d.-]+)\s+([\d.-]+)\s+([\d.-]+)\s*;", head):
        left, bottom, right, top = (float(value) for value in match.groups())
        if right > corner_x + 0.001 and top > corner_y + 0.001:
            sys.exit("lef outline: a pin shape lies in the keep-out square: " + match.group(0))
    fitted = []
    for line in obstructions.split("\n"):
        match = re.match(r"\s*RECT\s+([\d.-]+)\s+([\d.-]+)\s+([\d.-]+)\s+([\d.-]+)\s*;", line)
        if match:
            line = fit(*(float(value) for value in match.groups()), line)
        fitted.append(line)
    obstructions = "\n".join(fitted)
    text = head + ("  OBS\n" + obstructions if obstructions else "")

    if re.search(r"^\s*OBS\s*$", text, re.MULTILINE):
        text = re.sub(r"^(\s*OBS\s*)$", r"\1\n" + outline.rstrip("\n"), text, count=1, flags=re.MULTILINE)
    else:
        text = re.sub(r"^(END carrier_recovery)", "  OBS\n" + outline + "  END\n" + r"\1", text, count=1, flags=re.MULTILINE)
    open(target, "w").write(text)


if __name__ == "__main__":
    main()
