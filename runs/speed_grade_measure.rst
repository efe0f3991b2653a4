Compact derivative timed at 11.11 ns
====================================

Before planning the 90 MHz speed grade we timed the compact derivative's release
layout, and its synthesized netlist, against clk_core at 11.11 ns and clk_axi at
22.22 ns, with every other constraint as it is. The layout is the one of the release
1.3 run (``make -k -j3 signoff SIGNOFF_FLAGS=--release`` on a fresh clone of
``db3d58a``): the routed netlist build/compact_layout/final.v with the parasitics of
its sign-off run ``carrier_recovery_compact`` at each corner, and the SRAM views that
the run used. The constraints were a scratch copy of the derivative's func.sdc with
only the two create_clock lines changed. Paths that touch an SRAM rest on the scaled
SRAM views, so they are estimates.

::

   CLASS_NETLIST=build/compact_layout/final.v CLASS_SPEF=.../ss_100C_1v60.spef \
       CLASS_CORNER=ss_100C_1v60 CLASS_DELAY=max CLASS_SDC_DIR=scratch CLASS_OUT=routed_ss \
       CLASS_SRAM_VIEWS='build/compact/macros/signoff/ss_100C_1v60/*.lib' \
       sta -no_splash -exit scripts/path_classes.tcl
   python3 scripts/path_table.py routed_ss --compare synth_ss

The synthesized netlist was timed the same way with ideal clocks and no wires
(CLASS_IDEAL=1). Recovery checks are left out there, since its reset net of 1,434
pins has no buffers yet.

Result
------

Setup at ss_100C_1v60 fails by 0.540 ns, with 135 failing endpoints and a TNS of
-26.45 ns. This is the release's +1.170 ns at 12.82 ns less the 1.71 ns of the shorter
period. Hold at ff_n40C_1v95 keeps +0.237 ns, since it does not depend on the period.
The synthesized netlist fails at one endpoint by 0.068 ns
(``u_acq_control.trk_pll_from[13]``).

The table gives the worst path of each class. Depth is the number of cells after the
launch register, routed and synthesized. The wire column is the pin-to-pin delay of
the wires alone, because each wire's load is counted in its driver's cell delay, so
the difference between the routed and the synthesized slack is the better measure of
what the layout costs. Repair cells are named by the step that inserted them.

.. list-table:: Worst setup path of each class at 11.11 ns (ns)
   :header-rows: 1
   :widths: 22 30 8 8 8 7 7 10

   * - Class
     - Endpoint (from)
     - Routed
     - Synthesized
     - Depth
     - Cells
     - Wires
     - Repair cells on it
   * - loop stage 1
     - ``c1_magnitude[15]`` (``symbol_q[0]`` of the dump)
     - -0.492
     - +1.019
     - 27 / 22
     - 10.35
     - 0.05
     - 5 buffers, 1 hold
   * - loop stage 2
     - ``c2_costas[3]`` (``input_load``)
     - +3.149
     - +4.694
     - 18 / 9
     - 6.82
     - 0.08
     - 13 buffers
   * - loop stage 3
     - ``fll_error[14]`` (``cross_product[6]``)
     - +0.223
     - +1.409
     - 32 / 29
     - 10.13
     - 0.01
     - 6 buffers, 4 rebuilt
   * - loop stage 4
     - ``fll_vel_low[24]`` (``fll_error[0]``)
     - +0.077
     - +0.957
     - 32 / 20
     - 10.01
     - 0.03
     - 4 buffers, 3 rebuilt
   * - loop stage 5
     - ``c5_acc_step[20]`` (``pll_acc_high[2]``)
     - -0.148
     - +0.723
     - 24 / 23
     - 10.30
     - 0.01
     - 2 buffers, 4 rebuilt
   * - loop stage 6
     - ``c6_rate_next[26]`` (``c5_acc_step[1]``)
     - +0.353
     - +1.487
     - 41 / 28
     - 9.81
     - 0.02
     - 5 buffers, 10 rebuilt
   * - loop stage 7
     - ``c7_freq_step[31]`` (``c6_vel_step[0]``)
     - +0.385
     - +1.271
     - 30 / 28
     - 9.77
     - 0.01
     - 1 buffer, 5 rebuilt
   * - loop stage 8
     - ``c8_freq_step[23]`` (``input_load``)
     - +3.989
     - +5.585
     - 13 / 8
     - 5.86
     - 0.03
     - 9 buffers, 1 rebuilt
   * - loop stage 9
     - ``freq[20]`` (``c8_freq_step[1]``)
     - -0.446
     - +1.588
     - 37 / 23
     - 10.41
     - 0.01
     - 6 buffers, 4 rebuilt, 2 hold
   * - NCO phase
     - ``phase[31]`` (``freq[0]``)
     - -0.067
     - +1.018
     - 30 / 26
     - 10.00
     - 0.01
     - 3 buffers, 4 rebuilt
   * - FFT butterfly
     - ``sum_re[15]`` (``tag[3][6]``)
     - -0.539
     - +0.607
     - 32 / 21
     - 10.74
     - 0.03
     - 8 buffers, 5 rebuilt
   * - FFT bank writes
     - bank 0 ``addr1[5]``
     - +7.346
     - +9.523
     - 7 / 1
     - 3.00
     - 0.03
     - 7
   * - FFT bank read
     - bank 1 ``rd_data[6]``
     - +2.863
     - +3.705
     - 3 / 1
     - 1.84
     - 0.00
     - 2
   * - capture read
     - macro 0 ``rd_data[23]``
     - +1.373
     - +3.599
     - 9 / 1
     - 3.26
     - 0.03
     - 8
   * - capture broadcast to the lanes
     - ``cast_value[5]`` (``search_macro[2]``)
     - +2.419
     - +6.121
     - 15 / 10
     - 7.14
     - 0.07
     - 9
   * - lane read (half cycle)
     - lane 0 ``rd_data[4]``
     - +2.237
     - +3.705
     - 6 / 1
     - 2.33
     - 0.08
     - 5 buffers
   * - lane accumulate and write
     - lane 1 ``addr0[3]`` (``word3[3]``)
     - +6.488
     - +9.198
     - 11 / 3
     - 3.87
     - 0.05
     - 11
   * - peak scan
     - ``noise_sum[47]`` (``cast_value[0]``)
     - +0.183
     - +1.793
     - 38 / 10
     - 9.97
     - 0.02
     - 4 buffers, 6 rebuilt
   * - lane chirp generators
     - lane 2 ``rate[15]`` (``begin_search``)
     - -0.356
     - +0.555
     - 32 / 20
     - 10.35
     - 0.02
     - 9 buffers, 2 rebuilt
   * - sample input (fourth power)
     - ``second_re_high[21]`` (``square_re[0]``)
     - -0.499
     - +0.765
     - 35 / 25
     - 10.64
     - 0.05
     - 10 buffers, 7 rebuilt
   * - acquisition control
     - ``residual_span[15]`` (``dump_length[0]``)
     - -0.455
     - -0.068
     - 19 / 17
     - 10.55
     - 0.01
     - 2 buffers, 1 rebuilt
   * - handoff
     - ``work[30]`` (``step[2]``)
     - +0.179
     - +1.083
     - 30 / 23
     - 9.76
     - 0.02
     - 8 buffers, 4 rebuilt, 1 hold
   * - AXI register file
     - ``cfg_rate_base[15]`` (``u_axi.request_write``, clk_axi to clk_core)
     - -0.230
     - +2.520
     - 33 / 25
     - 9.74
     - 0.12
     - 15 buffers, 1 hold
   * - reset release (recovery)
     - ``smp_mark`` (``u_core_reset.stages[1]``)
     - +2.360
     - not timed
     - 22
     - 8.37
     - 0.06
     - 21
   * - ports in
     - ``scan_in[0]``
     - +2.023
     - +5.318
     - 10
     - 2.56
     - 0.09
     - 10
   * - ports out
     - ``scan_out[4]``
     - +2.130
     - +4.018
     - 9
     - 3.47
     - 0.08
     - 8

The failing endpoints are, by class: sample input 52 (-11.76 ns), loop stage 9
31 (-5.64), FFT butterfly 13 (-2.62), AXI register file 12 (-1.65), other tracking
registers 11 (-1.46), acquisition control 4 (-1.09), loop stage 1 4 (-0.97), lane
chirps 3 (-0.64), search control 2 (-0.32), loop stage 5 2 (-0.23) and the NCO phase
1 (-0.07). Every deep class loses 0.9 to 1.5 ns from its synthesized slack, although
its wires alone take under 0.13 ns: the loss is the clock skew between launch and
capture (up to 0.6 ns), the wires' load in the cell delays, and the inserted cells.
The layout adds 6 to 28 cells of depth to the deep paths (stage 9 has 37 against 23,
the peak scan 38 against 10).

Two observations set the plan. First, the netlist was synthesized for 12.82 ns, and
synthesis spends spare time on area: the same RTL synthesized for 11.11 ns (a trial
with the speed grade's constraints, 47,407 cells against 43,442) has at least
+1.84 ns on every class before layout. Second, the half-cycle SRAM reads keep over
1.3 ns at 5.555 ns and the lanes' read-modify-write over 2.2 ns, so the macro
arrangement does not limit the speed grade.

Repair cells
------------

``scripts/repair_breakdown.py`` compares the DEF of each stage with the one before and
gives every placed cell of the final layout to the stage and the cause that first
placed it (taps and fill left out). It confirms the README's 23,382 timing and
electrical repair cells; with the hold buffers they are 27,746 of the 70,860 placed
cells (39%).

::

   python3 scripts/repair_breakdown.py build/compact/synth/carrier_recovery.v \
       build/compact_layout/final.v build/compact_layout/final.def place.def \
       build/compact/results/{detail_place,cts,scan_enable,repair,global_route,antenna,detail_route,closure,final}.def

.. list-table:: Placed cells of the compact derivative by cause
   :header-rows: 1
   :widths: 50 30 20

   * - Cause
     - Stage
     - Cells
   * - buffers of global placement's timing passes (slew, capacitance, fanout)
     - place
     - 13,262
   * - setup, buffers
     - detailed placement 2,571, repair 1,981
     - 4,552
   * - setup, logic rebuilt
     - repair (2,044 cones, replacing 2,420 cells)
     - 3,757
   * - slew
     - detailed placement 803, repair 205, global route 712, later 20
     - 1,740
   * - capacitance
     - detailed placement 55, global route 2
     - 57
   * - wire length
     - detailed routing
     - 20
   * - hold
     - repair 3,372, global route 203, detailed routing 723, closure 60
     - 4,358
   * - tie cells, port buffers, clock tree, scan enable tree, antenna, spares
     -
     - 2,615
   * - synthesized cells that remain
     -
     - 40,499

.. list-table:: Repair and hold cells by the net they serve
   :header-rows: 1
   :widths: 50 25 25

   * - Nets
     - Cells
     - Nets
   * - high-fanout enables and selects (fanout over 32)
     - 4,950
     - 378
   * - to or from the macro rows (SRAM pins)
     - 2,642
     - 674
   * - capture broadcast to the lanes
     - 328
     - 154
   * - other nets spanning over 1 mm
     - 366
     - 59
   * - all others
     - 19,460
     - 12,773

A third of the placed cells are repair cells for three reasons. The largest is global
placement itself: its timing passes buffer the netlist while the cells are still
spread out (the log shows 25.4% of cell area added at the first pass, at an overflow
of about 0.49), and no later step takes these buffers back. Of its 13,262 cells that
remain, 5,454 drive four sinks or fewer within 100 um, and 4,802 are inverters.
Buffering only once placement has settled would remove most of them, which is a
placement setting. The second is hold padding, 4,358 cells, 2,789 of them on nets
shorter than 100 um, from the flow's hold margins of 0.25 and 0.2 ns against a 0.05 ns
uncertainty, so that sign-off's hold slack of +0.237 ns sits on the margin. The third
is the high-fanout nets: scan_en alone takes 651 cells (477 of them setup buffers),
because the layout constraints time it against clk_core with the west edge's budget
while both sign-off modes hold it constant; the core reset's test-mode select (1,436
pins) takes 222, the tracking enable (893 pins) 145, the FFT's tag decode (924 pins)
135 and ``begin_search`` to the lane chirps (438 pins) 108.

The floorplan accounts for the 2,642 cells on the macro rows' nets. The longest are the
capture buffer's read address selects, 2.4 to 2.6 mm with 8 to 17 buffers each,
because their select logic sits beside the search control at (1529, 1210) um while the
capture macros are in the southwest quarter. Registering the address beside the
capture macros, or placing the select there, would remove them. Setup repair, 8,309
cells, is the RTL's share: 2,475 of them sit on the high-fanout nets and the rest on
deep arithmetic (the fourth-power stage, the FFT sum, the loop's stages 1, 5 and 9),
which registers in the right places and duplicated enables would shorten.

What was not checked: the breakdown attributes each cell to the first stage that
placed it, so a buffer that a later stage resized counts for the first stage. The
synthesized netlist has no scan flip-flops, so its slack on paths into scan inputs
differs from the routed netlist's by the scan multiplexer.
