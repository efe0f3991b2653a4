# Flow settings for carrier_recovery, by stage

set DESIGN_NAME carrier_recovery
set PLACE_SITE unithd
set NUM_CORES 4

# Synthesis
# Placed paths came out about 1.5 ns later than the synthesis estimate, so
# synthesis aims this much short of every clock. The NCO frequency register
# is built with its own 4 ns reserve (see Reports).
set SYNTH_SETUP_MARGIN 1.2
# The same margin on the paths between clk_core and clk_axi, over the
# constraints' own 0.65 ns between them (0: those paths keep the 0.65 ns)
set SYNTH_CROSSING_MARGIN 0
set CROSSING_UNCERTAINTY 0.65

# Floorplan
# Utilization counts the scan-inserted cells and the macros over the core.
set CORE_UTILIZATION 45
# Rows and sites of the core once the outline is frozen (empty: sized from the
# synthesized netlist at CORE_UTILIZATION). The base keeps the outline of its
# RTL freeze, whose netlist the 743 rows of 6,591 sites held at 45%; cells
# added by later RTL changes start it slightly above.
set FROZEN_CORE {743 6591}
set CORE_ASPECT_RATIO [expr {2.0 / 3.0}]
# Die margins, bottom top left right. The sides are 1.5 times the top and
# bottom, so the die is 3:2 as well as the core.
set CORE_MARGIN {30 30 45 45}

# Macros
# column: the capture buffer as one west column, the FFT banks and the 2 by 2
# lane block east of it (macros.tcl)
set MACRO_ARRANGEMENT column
set CAPTURE_MASTER sky130_sram_2kbyte_1rw1r_32x512_8
set BANK_MASTER sky130_sram_1kbyte_1rw1r_32x256_8
set CAPTURE_PATH u_capture_buffer.*
set FFT_PATH u_fft_engine.*
set SEARCH_PATH u_rate_search.*
# One accumulator SRAM per search lane
set LANE_COUNT 4
# Macros, by instance name pattern, mirrored about their vertical axis
set MIRROR_Y_MACROS {}
# Every side of a macro has pins, so each gets a routing channel at least
# this wide. The global router's cells are 6.9 um high, and SRAM columns
# routed cleanly with each top edge just above one of their lines.
set MACRO_CHANNEL 60
# The channels beside the capture column and between the two lane columns
# carry the SRAMs' east pins and the butterfly and lane buses. At 60 um the
# global router saw over four times what detailed routing can fill at
# their mouths, so they are wider.
set CAPTURE_CHANNEL 120
set LANE_CHANNEL 100
set GCELL_PITCH 6.9
set MACRO_TOP_OFFSET 1.2
set MACRO_ROW_HALO 2

# Pins
set IO_PLACER_H met3
set IO_PLACER_V met2
# Centre of the AXI pins' 600 um span, as a share of the south edge
set AXI_PIN_CENTRE 0.5

# Keep-out
set KEEPOUT_SIZE 200
set KEEPOUT_LAYERS {met1 met2 met3 met4}
# Gap in microns between the rows' ends and the keep-out
set KEEPOUT_ROW_GAP 0

# Power grid
set POWER_NET VPWR
set GROUND_NET VGND
set RAIL_WIDTH 0.48
set STRAP4_WIDTH 1.6
set STRAP4_PITCH 56.0
set STRAP5_WIDTH 3.2
set STRAP5_PITCH 54.4

# Taps
set TAP_CELL_NAME sky130_fd_sc_hd__tapvpwrvgnd_1
set TAP_DISTANCE 14

# Scan
set SCAN_CHAINS 8
set AXI_CHAIN 7
set AXI_CLOCK_PORT clk_axi
set CORE_CLOCK_PORT clk_core
set SYNCHRONIZER_PATTERNS [list {*stages\[*\]*}]

# Regions
# The late change may only add or move cells in these two regions, so they
# are kept half empty and seeded with spare gates.
set ECO_REGIONS 1
set LOOP_FILTER_PATTERNS {u_tracking.u_loop_filter.*}
# Cells fenced into the open floor east of the macros (empty: no fence)
set TRACKING_FENCE_PATTERNS {}
set AXI_REGISTER_PATTERNS {u_axi.* u_register_file.*}
set REGION_DENSITY 0.5
set SPARE_CELLS {
    sky130_fd_sc_hd__nand2_2 8
    sky130_fd_sc_hd__nor2_2 8
    sky130_fd_sc_hd__inv_2 8
    sky130_fd_sc_hd__mux2_2 8
    sky130_fd_sc_hd__a21oi_2 4
    sky130_fd_sc_hd__o21ai_2 4
    sky130_fd_sc_hd__xor2_2 4
    sky130_fd_sc_hd__buf_4 4
}
# Spare groups on a grid over the whole core, each with its own tie cell, in
# place of the regions' spares (0: none)
set SPARE_GROUP_PITCH 0
set SPARE_GROUP_CELLS {}

# Placement
set PLACE_DENSITY 0.60
# Whether global placement's timing passes buffer and size the netlist, and
# the greatest density in percent of logic in the channels between facing
# macros (0: no cap)
set PLACE_TIMING_REPAIR 1
set CHANNEL_DENSITY 0
# Widest gap between a macro and the core edge, or across a crossing of two
# channels, that counts as a channel for that cap
set CHANNEL_EDGE_GAP 200
# Whether setup repair runs where every path already meets its margin
set SETUP_REPAIR_WHEN_MET 1
# Gap in microns between each constant pin and a tie cell of its own, given
# at detailed placement (0: the ties stay shared as synthesis left them).
# Constant nets are untimed in the flow, so a pin far from a shared tie gets a
# chain of slew buffers that sign-off reads over the limit, as a rate search
# flip-flop's constant input did in the base at 1.06 ns.
set TIE_SEPARATION 5
set MIN_ROUTING_LAYER met1
set MAX_ROUTING_LAYER met4
# Probes and low-power cells are not for this block, and enable flip-flops
# only have a slow scan twin (sedfxtp). and2_0 next to o21ai_0, o21ai_1 or
# buf_1 leaves their NPC shapes 0.16 um apart, which breaks npc.2.
set DONT_USE_CELLS {
    sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_* sky130_fd_sc_hd__lpflow_*
    sky130_fd_sc_hd__edfxtp_* sky130_fd_sc_hd__edfxbp_* sky130_fd_sc_hd__and2_0
}

# Corners
# Setup is repaired at the slow corner and hold at the fast one.
set SLOW_CORNER ss_100C_1v60
set FAST_CORNER ff_n40C_1v95

# Clock tree
set CTS_BUF_LIST {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
set CTS_ROOT_BUF sky130_fd_sc_hd__clkbuf_16
set CTS_MAX_SKEW 0.25
# Sign-off's extraction read one capture-column tree net at 0.54 ns against
# the 0.5 ns limit where the flow read it under, so the repairs after the
# tree hold clock nets to less. The tree builder itself does not get this
# limit, because it takes it as its aim at the registers and builds a
# looser tree.
set CLOCK_MAX_SLEW 0.4
# Longest way between two cells of a clock tree in microns, where a derivative
# asks for it (0: the tree builder's own choice)
set CTS_BUF_DISTANCE 0
set CLOCK_DELAY_CELL sky130_fd_sc_hd__clkbuf_2
set CLOCK_BALANCE_STEP 0.25
# Registers whose mean clock arrival the two clocks are balanced at: all, or
# crossing for those that exchange data with the other clock
set CLOCK_BALANCE_SINKS all
# whether the balance legalizes each delay cell before it measures the gap
set CLOCK_BALANCE_LEGAL 0

# Timing repair
# Sign-off's extraction at the fast corner read hold on the paths between
# the two clocks about 0.17 ns worse than the flow's own, so hold is
# repaired with that much in hand. Antenna diodes, routing and fill took
# about 0.35 ns off the reset bound after global routing, which the setup
# margin covers.
set SETUP_MARGIN 0.3
set HOLD_MARGIN 0.25
# Percent of the slew and capacitance limits kept in hand at global routing
set SLEW_MARGIN 30
set CAP_MARGIN 20
set ROUTED_HOLD_MARGIN 0.2
# A derivative's closure stage after routing repairs data slews to this
# limit, under the constraints' own (DATA_MAX_SLEW)
set DATA_MAX_SLEW 0.5
set CLOSURE_MAX_SLEW 0.45
# whether the closure stage keeps a round of repair for any gain, and the
# extraction rules of its repair
set CLOSURE_ANY_GAIN 0
set CLOSURE_RC_RULES {$::env(PLATFORM_DIR)/rcx_patterns.rules}
# the cell that drives each constant output port after closure (empty: as
# synthesized)
set CONSTANT_PORT_DRIVER {}
# the cell of the clk_axi delay cell that drives the tree's root, after
# closure (empty: CLOCK_DELAY_CELL)
set CLOCK_ROOT_DRIVER {}
# whether the closure stage gives each clock tree cell over its slew limit the
# next larger cell of CTS_BUF_LIST
set CLOSURE_CLOCK_DRIVERS 0
# Metal fill, which comes after the routed repair, took 0.05 ns off the
# reset bound, so the routed repair keeps some setup slack in hand too.
set ROUTED_SETUP_MARGIN 0.1

# Scan enable tree
# A leaf buffer for each group of at most SCAN_ENABLE_CLUSTER scan
# flip-flops and clock gates, then two levels of branch buffers over groups
# of at most SCAN_ENABLE_BRANCH, and the port buffer at the root.
set SCAN_ENABLE_CLUSTER 40
set SCAN_ENABLE_BRANCH 12
set SCAN_ENABLE_LEAF_BUF sky130_fd_sc_hd__buf_6
set SCAN_ENABLE_BRANCH_BUF sky130_fd_sc_hd__buf_12

# Global routing
# Share of each layer's tracks that the global router keeps back for the
# detailed router. met1 carries the rails and the cells' pins.
set ROUTING_LAYER_ADJUSTMENTS {met1 0.5 met2 0.35 met3 0.15 met4 0.15}

# Antennas
set DIODE_CELL sky130_fd_sc_hd__diode_2
set ANTENNA_RATIO_MARGIN 30

# Detailed routing
# whether the router keeps its contacts off the li1 shapes of a met1 pin that
# the platform's LEF gives as ports of their own without the cell's contact
set BLOCK_HIDDEN_CONTACTS 0

# Fill
# Filler cells only: decap cells placed after routing can break spacing to
# the wires.
set FILL_CELLS {
    sky130_fd_sc_hd__fill_1 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_8
}

# Reports
# Both writers of the NCO frequency register need 4 ns of setup slack, one
# through the rate adder and one from the loop filter's last integrator.
set NCO_FREQUENCY_CELLS {u_tracking.u_loop_filter.freq*}
set NCO_RATE_CELLS {u_tracking.u_loop_filter.rate*}
set NCO_SLACK_TARGET 4.0
set SETUP_SLACK_TARGET -0.64

# Derivatives
# A derivative's settings files are read last, in the order given, and
# override these by name. The low-power derivative reads the compact one's
# first.
if {[info exists ::env(FLOW_VARIANT)]} {
    foreach variant $::env(FLOW_VARIANT) {
        source [file join [file dirname [info script]] settings_$variant.tcl]
    }
}
