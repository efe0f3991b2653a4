# Compact derivative: the second revision's function on a smaller outline

# Floorplan
# The same 3:2 core, sized for 60% starting utilization of its own netlist
set CORE_UTILIZATION 60
# Each derivative sizes its core from its own netlist
set FROZEN_CORE {}

# Macros
# At 60% the core is about 1,750 um high, so the capture buffer no longer
# stands as one west column and the six 256x32 banks no longer fit one row.
# The capture buffer becomes a 2 by 2 block in the southwest, the FFT banks a
# column east of it, and the four lanes a row along the north edge. The
# tracking unit takes the strip east of the FFT banks, below the keep-out.
set MACRO_ARRANGEMENT rows
# The upper row is mirrored, so that the read pins of all six capture and FFT
# macros face the channel between the rows, where the butterfly and the
# broadcast register take their data, and the write pins face outwards.
set UPPER_ROW_ORIENTATION MX
# South channel under the lower capture row and FFT bank: their write pins
set BOTTOM_CHANNEL 80
# Between the capture rows: read data of six macros, the butterfly, the
# broadcast register and the DDC registers
set CAPTURE_ROW_CHANNEL 190
# Between the capture columns: address and control pins on both sides
set CAPTURE_COLUMN_CHANNEL 100
# Capture block to FFT banks: the butterfly's read and write buses
set CAPTURE_CHANNEL 100
# Between lanes: each lane's read-modify-write logic
set LANE_CHANNEL 100
# North of the lanes: their read data pins and the north ports
set TOP_CHANNEL 80

# Pins
# The AXI pins move east, under the tracking strip, where the register file
# has room beside them.
set AXI_PIN_CENTRE 0.85

# Regions
# The derivative takes no late change of its own, so it has no ECO regions.
# Spare groups are spread over the core instead, at most about 300 um from
# any cell.
set ECO_REGIONS 0
set SPARE_GROUP_PITCH 300
set SPARE_GROUP_CELLS {
    sky130_fd_sc_hd__nand2_2 2
    sky130_fd_sc_hd__nor2_2 2
    sky130_fd_sc_hd__inv_2 2
    sky130_fd_sc_hd__mux2_2 2
    sky130_fd_sc_hd__a21oi_2 1
    sky130_fd_sc_hd__o21ai_2 1
    sky130_fd_sc_hd__xor2_2 1
    sky130_fd_sc_hd__buf_4 1
}

# Closure after routing
# Routing ends with the closure stage (flow/closure.tcl): antenna misses of the
# open router's check are routed again and data slews repaired to
# CLOSURE_MAX_SLEW. Sign-off's extraction read 0.536 ns at the input of an
# antenna buffer and 0.510 ns at an FFT tag register, where the flow's own
# rules read both under 0.45 ns, so the closure stage repairs on the kit's
# slow-corner extraction rules, with a round kept for any gain, as the
# derivatives that follow this one do.
set CLOSURE_RC_RULES {$::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre}
set CLOSURE_ANY_GAIN 1

# Reports
# The second revision's constraints have no reserve on the NCO frequency
# register, whose clamp now uses it.
set NCO_SLACK_TARGET 0.0
