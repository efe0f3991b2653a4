#!/bin/sh
# Run-time copies of the SRAM views that the layout reads
set -eu

out=${1:?output folder}
kit=${PDK_ROOT:?}/sky130A/libs.ref/sky130_sram_macros
mkdir -p "$out"

macros="sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8"

for macro in $macros; do
    # The address and mask pins are limited to 0.04 ns of slew, which no cell
    # can drive. The copy gives them the 0.5 ns that the library allows its
    # other inputs, and the SDC's design limit holds them to the same.
    sed 's/max_transition *: *0\.04 *;/max_transition : 0.5 ;/' \
        "$kit/lib/${macro}_TT_1p8V_25C.lib" > "$out/${macro}_TT_1p8V_25C.lib"

    # The LEF has no antenna figures, so every input pin gets a gate area and
    # the router's antenna repair sees the nets into the macro.
    awk '
        /^ *PIN / { input = 0 }
        /DIRECTION INPUT/ { input = 1 }
        { print }
        input && /DIRECTION INPUT/ { print "      ANTENNAGATEAREA 0.06 ;" }
    ' "$kit/lef/$macro.lef" > "$out/$macro.lef"
done

# Slow and fast views scaled from the typical one: for the layout from the
# copies above, and for sign-off from the kit's own views, whose pin limits
# it checks
mkdir -p "$out/signoff"
python3 "$(dirname "$0")/sram_corner_views.py" "$out" "$out" $macros > "$out/factors.log"
python3 "$(dirname "$0")/sram_corner_views.py" "$kit/lib" "$out/signoff" $macros > "$out/signoff/factors.log"
