#!/usr/bin/env python3
"""Slow and fast timing views of the SRAMs, scaled from their typical view.

The kit gives the SRAMs a typical Liberty only. Their periphery is built from
the same devices as the standard cells, so we scale every delay, transition
and timing check of the typical view by how much the kit's own cells slow down
or speed up between the typical corner and each sign-off corner. The factor is
the largest slow-down (or the largest speed-up) among a few reference arcs, each
read at the first slew and load of its table.

    sram_corner_views.py TYPICAL_LIB_DIR OUT_DIR NAME...

writes OUT_DIR/CORNER/NAME.lib from TYPICAL_LIB_DIR/NAME_TT_1p8V_25C.lib for
each NAME, and OUT_DIR/factors.txt with the arcs and the factors.
"""

import os
import re
import sys

CELL_LIBRARY = "sky130_fd_sc_hd"
TYPICAL = "tt_025C_1v80"
CORNERS = {"ss_100C_1v60": ("slow", 1.60, 100.0), "ff_n40C_1v95": ("fast", 1.95, -40.0)}

# cell, output pin, related pin
REFERENCE_ARCS = [
    ("sky130_fd_sc_hd__dfxtp_1", "Q", "CLK"),
    ("sky130_fd_sc_hd__buf_2", "X", "A"),
    ("sky130_fd_sc_hd__inv_2", "Y", "A"),
    ("sky130_fd_sc_hd__nand2_1", "Y", "A"),
]

TIMING_TABLES = ("cell_rise", "cell_fall", "rise_transition", "fall_transition",
                 "rise_constraint", "fall_constraint")


def braced_block(text, start):
    """Return the end index of the block whose opening brace is at or after start."""
    open_brace = text.index("{", start)
    depth = 0
    for index in range(open_brace, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
    raise ValueError("unbalanced braces")


def first_value(text, cell, pin, related, table):
    start = text.find('cell ("%s")' % cell)
    if start < 0:
        raise ValueError("no cell %s" % cell)
    cell_text = text[start:braced_block(text, start)]
    pin_start = cell_text.find('pin ("%s")' % pin)
    if pin_start < 0:
        raise ValueError("no pin %s of %s" % (pin, cell))
    pin_text = cell_text[pin_start:braced_block(cell_text, pin_start)]
    for timing in re.finditer(r"timing\s*\(\s*\)", pin_text):
        timing_text = pin_text[timing.start():braced_block(pin_text, timing.start())]
        if not re.search(r'related_pin\s*:\s*"%s"' % related, timing_text):
            continue
        table_match = re.search(table + r'\s*\("[^"]*"\)\s*\{.*?values\s*\(\s*"([^"]*)"', timing_text, re.S)
        if table_match:
            return float(table_match.group(1).split(",")[0])
    raise ValueError("no %s arc %s -> %s of %s" % (table, related, pin, cell))


def corner_factors(kit_lib_dir, out):
    typical_text = open(os.path.join(kit_lib_dir, "%s__%s.lib" % (CELL_LIBRARY, TYPICAL))).read()
    factors = {}
    for corner, (role, _, _) in CORNERS.items():
        corner_text = open(os.path.join(kit_lib_dir, "%s__%s.lib" % (CELL_LIBRARY, corner))).read()
        ratios = []
        for cell, pin, related in REFERENCE_ARCS:
            for table in ("cell_rise", "cell_fall"):
                typical = first_value(typical_text, cell, pin, related, table)
                value = first_value(corner_text, cell, pin, related, table)
                ratios.append(value / typical)
                out.write("%s %s %s->%s %s: %.4f ns at %s, %.4f ns typical, ratio %.3f\n"
                          % (corner, cell, related, pin, table, value, corner, typical, value / typical))
        factors[corner] = max(ratios) if role == "slow" else min(ratios)
        out.write("%s factor %.3f\n" % (corner, factors[corner]))
    return factors


def scale_values(match, factor):
    numbers = re.findall(r"[-+0-9.eE]+", match.group(2))
    rows = match.group(2).split('"')[1::2]
    scaled_rows = []
    for row in rows:
        scaled_rows.append(", ".join("%.4f" % (float(number) * factor) for number in row.split(",")))
    if not numbers:
        return match.group(0)
    return match.group(1) + ", \\\n".join('"%s"' % row for row in scaled_rows) + ")"


def scaled_view(typical_text, corner, factor):
    role, volts, celsius = CORNERS[corner]
    text = typical_text
    text = re.sub(r"library \((\w+?)_TT_1p8V_25C_lib\)",
                  lambda m: "library (%s_%s_derived)" % (m.group(1), corner), text, count=1)
    text = re.sub(r"(\n\s*voltage\s*:\s*)[0-9.]+", r"\g<1>%.2f" % volts, text, count=1)
    text = re.sub(r"(\n\s*temperature\s*:\s*)[-0-9.]+", r"\g<1>%.0f" % celsius, text, count=1)
    text = re.sub(r"(nom_voltage\s*:\s*)[0-9.]+", r"\g<1>%.2f" % volts, text)
    text = re.sub(r"(nom_temperature\s*:\s*)[-0-9.]+", r"\g<1>%.0f" % celsius, text)
    text = re.sub(r"(voltage_map\s*\(\s*VCCD1\s*,\s*)[0-9.]+", r"\g<1>%.2f" % volts, text)

    # delays, transitions, setup and hold, pulse width and period
    table_pattern = re.compile(r"((?:%s)\s*\(\s*\w+\s*\)\s*\{\s*values\s*\()((?:\s*\"[^\"]*\"\s*,?\s*\\?\s*)+)\)"
                               % "|".join(TIMING_TABLES))
    text, count = table_pattern.subn(lambda m: scale_values(m, factor), text)
    if count == 0:
        raise ValueError("no timing table found")

    return text, count


def main():
    typical_dir, out_dir = sys.argv[1:3]
    macros = sys.argv[3:]
    kit_lib_dir = os.path.join(os.environ["PDK_ROOT"], "sky130A", "libs.ref", CELL_LIBRARY, "lib")
    os.makedirs(out_dir, exist_ok=True)
    with open(os.path.join(out_dir, "factors.txt"), "w") as out:
        factors = corner_factors(kit_lib_dir, out)
        if not macros:
            raise SystemExit("sram_corner_views: no SRAM named")
        for corner, factor in factors.items():
            os.makedirs(os.path.join(out_dir, corner), exist_ok=True)
            for macro in macros:
                typical_text = open(os.path.join(typical_dir, macro + "_TT_1p8V_25C.lib")).read()
                text, count = scaled_view(typical_text, corner, factor)
                with open(os.path.join(out_dir, corner, macro + ".lib"), "w") as view:
                    view.write(text)
                out.write("%s %s: %d tables scaled by %.3f\n" % (corner, macro, count, factor))
    sys.stdout.write(open(os.path.join(out_dir, "factors.txt")).read())


if __name__ == "__main__":
    main()
