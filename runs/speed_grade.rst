Speed grade at 90 MHz
=====================

The speed grade ``carrier_recovery_fast`` is the compact derivative's function, outline
and floorplan with clk_core at 11.11 ns and clk_axi at 22.22 ns (specification, speed
grade at 90 MHz). This record gives what was laid out, in order, what failed first, and
what each measure gained, measured against the compact derivative's release layout timed
at 11.11 ns (run record "Compact derivative timed at 11.11 ns").

Runs
----

Every layout below was built by the project's stages with the compact derivative's
settings and then the speed grade's (``flow/settings_fast.tcl``), at 4 threads. Trials
were built from a scratch copy of the sources with one setting file more, and judged at
global routing or by sign-off's slack, electrical and clock checks alone
(``signoff run signoff/carrier_recovery_fast.toml --only slack,electrical,clocks``); their
folders were not kept.

.. list-table:: Layouts of the speed grade, in order
   :header-rows: 1
   :widths: 16 40 44

   * - Run
     - What it had
     - Result
   * - T0
     - the compact derivative's RTL and settings, synthesized at 11.11 ns (F1 without S1)
     - sign-off setup +0.122 ns, hold +0.230 ns; one pin 0.8 ps over the slew limit;
       77,503 placed cells
   * - T1
     - and F2, F3 (the loop's shorter sums)
     - setup +0.373 ns, hold +0.229 ns; a slew miss on a tie cell's buffer chain
       (0.76 ns), which the tie separation of F5 removes
   * - T2
     - and F4 keeping neither of global placement's buffering passes
     - global routing overflowed: 57,544 tracks short at the first routes; stopped
   * - T3
     - and F4 keeping the second pass only
     - 74,865 placed cells; the flow's own final slack +0.072 ns
   * - fast1
     - F1 to F5, without S1
     - global routing detoured a net round an overflow near (1600, 734) um and its slew
       buffer reached 3.47 ns of slew; the flow's final slack -0.093 ns with 62 slew
       pins, and the closure stage's round was undone; stopped
   * - fast2
     - F1 with S1, F2 to F5
     - 52,694 tracks short at the first routes, setup -0.887 ns and 371 slew pins at
       global routing before its repair, -1.580 ns and 349 after; stopped before
       detailed routing
   * - T4
     - as fast2 with shared tie cells (no F5 tie separation)
     - 53,192 tracks short, setup -0.946 ns at global routing: the ties were not the
       cause
   * - T5, then ``make fast``
     - as fast2 with both buffering passes kept (F4 dropped)
     - 38,370 tracks short at the first routes (the compact derivative's own flow:
       44,907), setup +0.124 ns at global routing; routed, sign-off below

The congestion of fast2 and T4 lay in the channel between the capture rows (y 500 to
700 um, x 700 to 1,600 um) and the column between the capture block and the FFT banks,
which carry the read data of six macros, the butterfly and the broadcast register. With
only the second pass's buffers, global placement packs that logic into the channel until
its wires no longer fit (congestion report of the global routing stage). F4 was therefore
dropped, and the speed grade keeps both passes as every configuration does.

The layout that was signed off is the one of ``make fast`` on commit ``5abac6b``, whose
DEF later commits do not change.

Sign-off
--------

The first full sign-off run on this layout (``make signoff-fast SIGNOFF_FLAGS=--record``)
passed every check it finished but one, and was stopped during its DRC check: the mutant
check caught 25 of 30 against a bar of 26. Its new survivor inverted bit 1 of DOPPLER_LOW in
the speed grade's lower window sum (``low_margin``), which moves the lower limit by two units
of bits 31:16, and every run of the second revision's vectors passed it. rate_edge, whose
rate advances the clamp holds at the lower limit, lands each advance one unit below the
limit 0xE681, whose bit 17 is clear, so the moved limit (0xE683) still clamps it.
A tracking case with a carrier just above the limit was written first and caught the mutant,
but the bench takes at most twelve runs (sign-off's design check failed the thirteenth, and
that run was stopped). The speed grade therefore runs its own variant of rate_edge
(``tests/cases/fast``, from the model): the same case with the limit at 0xE682, whose bit
17 is set, so the mutant's limit 0xE680 lets two of every three advances through and the
NCO_FREQ reads see 0xE681 or 0xE680. On a copy with that mutant the run fails at those reads
(``make fast-bench-negative``), and ``make fast-bench`` runs both rate_edge cases. The
variant gives up one bit of its original's check: the landing word 0xE681 has bit 16 set.

The record run on the build inputs of commit ``a4b35d0`` (``make signoff-fast
SIGNOFF_FLAGS=--record``, 28.8 minutes, 16.3 GB at the peak) gave SIGNOFF PASS with 30
checks passed (frozen, levels, faults and record not applicable), the mutants 26 of 30 and
18 of 20 (the same four survivors as the compact derivative, argued in the run record
"Mutation survivors after the refinement and slip changes"), coverage 99.8% of lines and
99.7% of branches, static IR drop 0.38% (6.87 mV on VPWR), clock-pin slew at most 118 ps
and port register skew 0.112 ns. Its figures are in ``runs/signoff.csv``. The routed DEF
is ``ca865683``.

::

   PASS  bench        16 of 16 items passed
   PASS  equiv        6 of 6 items passed
   PASS  electrical   19 of 19 items passed
   PASS  slack        45 of 45 items passed
   PASS  power        4 of 4 items passed
   PASS  ir           2 of 2 items passed
   PASS  mutants      4 of 4 items passed
   PASS  drc          3 of 3 items passed
   SIGNOFF PASS carrier_recovery_fast: 30 passed; not applicable: frozen, levels, faults, record

Timing by path class
--------------------

``scripts/path_classes.tcl`` on the routed netlist with the sign-off run's parasitics at
ss_100C_1v60, and on the synthesized netlist with ideal clocks and no wires, as in the
measurement. The compact derivative's column is its release layout at 11.11 ns from the
measurement.

.. list-table:: Worst setup slack of each class at 11.11 ns (ns)
   :header-rows: 1
   :widths: 28 14 14 14 30

   * - Class
     - Speed grade, routed
     - Speed grade, synthesized
     - Compact derivative, routed
     - Endpoint of the speed grade's worst path
   * - loop stage 1
     - +1.429
     - +2.516
     - -0.492
     - ``c1_costas[15]``
   * - loop stage 2
     - +4.109
     - +5.412
     - +3.149
     - ``c2_costas[7]``
   * - loop stage 3
     - +1.316
     - +3.087
     - +0.223
     - ``fll_error[3]``
   * - loop stage 4
     - +0.757
     - +2.250
     - +0.077
     - ``fll_acc_low[12]``
   * - loop stage 5
     - +0.956
     - +2.296
     - -0.148
     - ``c5_vel_step[28]``
   * - loop stage 6
     - +1.741
     - +3.266
     - +0.353
     - ``c6_rate_next[7]``
   * - loop stage 7
     - +1.861
     - +3.320
     - +0.385
     - ``c7_freq_step[5]``
   * - loop stage 8
     - +3.027
     - +5.597
     - +3.989
     - ``c8_correction[27]``
   * - loop stage 9
     - +0.732
     - +3.044
     - -0.446
     - ``freq[22]`` (from ``rate[0]``)
   * - NCO phase
     - +0.892
     - +2.428
     - -0.067
     - ``phase[31]``
   * - FFT butterfly
     - +0.761
     - +1.936
     - -0.539
     - ``sum_im[15]``
   * - FFT bank writes
     - +7.446
     - +9.523
     - +7.346
     - bank 1 ``csb1``
   * - FFT bank read
     - +2.592
     - +3.705
     - +2.863
     - bank 1 ``rd_data[8]``
   * - capture read (half cycle)
     - +1.472
     - +3.637
     - +1.373
     - macro 0 ``rd_data[18]``
   * - capture broadcast to the lanes
     - +2.390
     - +5.772
     - +2.419
     - ``cast_value[4]``
   * - lane read (half cycle)
     - +2.314
     - +3.705
     - +2.237
     - lane 0 ``rd_data[28]``
   * - lane accumulate and write
     - +7.301
     - +9.551
     - +6.488
     - lane 0 ``addr1[0]``
   * - peak scan
     - +1.296
     - +2.648
     - +0.183
     - ``best_peak[6]``
   * - lane chirp generators
     - +0.751
     - +2.461
     - -0.356
     - lane 3 ``rate[14]``
   * - sample input (fourth power)
     - +0.710
     - +2.270
     - -0.499
     - ``first_im_high[22]``
   * - acquisition control
     - +0.772
     - +2.126
     - -0.455
     - ``trk_pll_from[15]``
   * - handoff
     - +1.554
     - +2.920
     - +0.179
     - ``rate_q8[15]``
   * - AXI register file (clk_axi to clk_core)
     - +0.407
     - +3.579
     - -0.230
     - ``doppler_data[8]`` (from ``u_axi.request_write``)
   * - reset release (recovery)
     - +3.697
     - not timed
     - +2.360
     - ``doppler_high[12]``
   * - reset pins (bound 5.155 ns)
     - +4.181
     - not timed
     -
     - ``u_core_reset.stages[0]`` (from ``rst_core_n``)
   * - ports in
     - +1.949
     - +4.844
     - +2.023
     - ``scan_in[0]``
   * - ports out
     - +2.424
     - +4.018
     - +2.130
     - ``scan_out[3]``

Setup holds +0.407 ns at ss_100C_1v60, and the AXI writes into the register file limit
it: ``u_axi.request_write`` on clk_axi to ``u_register_file.doppler_data[8]`` on clk_core,
24 cells with 9.13 ns of cell delay and 13 repair buffers, launched 0.44 ns later than it
is captured, against the 0.65 ns uncertainty between the clocks. That class lost 3.17 ns
in layout, second only to the capture broadcast (3.38 ns, which keeps +2.39 ns). Hold holds +0.209 ns at ff_n40C_1v95, on the scan path
from capture macro 3's read register to macro 2's (``rd_data[26]``); the loop's stages keep
+0.247 ns or more. Every class of the loop now keeps more than 0.7 ns, and the half-cycle
reads keep more than 1.4 ns at 5.555 ns with the slow views and their derate.

The loop's nine stages hold 15.93 ns of slack together at 11.11 ns (per-stage figures in
the loop structure note), against 22.5 ns at 12.82 ns in the compact derivative; stages 4,
9 and 5 are now the tightest (+0.757, +0.732, +0.956 ns), stages 2 and 8 keep over 3 ns.

Repair cells
------------

``scripts/repair_breakdown.py`` on the speed grade's stage DEFs, as in the measurement
(global placement's DEF written from its database).

.. list-table:: Placed cells by cause (taps and fill left out)
   :header-rows: 1
   :widths: 52 24 24

   * - Cause
     - Speed grade
     - Compact derivative
   * - buffers of global placement's timing passes
     - 12,909
     - 13,262
   * - setup, buffers (detailed placement and repair)
     - 4,752
     - 4,552
   * - setup, logic rebuilt (detailed placement, repair, global routing)
     - 3,573
     - 3,757
   * - slew (all stages)
     - 1,389
     - 1,740
   * - capacitance and wire length
     - 47
     - 77
   * - hold (repair 3,687, global routing 276, detailed routing 703, closure 47)
     - 4,713
     - 4,358
   * - tie cells, port buffers, clock tree, scan enable tree, antenna, spares
     - 2,749
     - 2,615
   * - synthesized cells that remain
     - 43,436
     - 40,499
   * - placed
     - 73,568
     - 70,860

The speed grade has 3,000 more synthesized cells (synthesis at 11.11 ns: 46,970 cells
against 43,442) and about as many repair cells (27,383 with hold against 27,746). Global
placement's buffers remain the largest share; keeping fewer of them overflowed global
routing on this floorplan (above), so they stay until the channel between the capture rows
is widened or its logic moved. scan_en takes 728 repair cells (compact 651) and the core
reset's test-mode select 209 (222), for the reasons given in the measurement. By net:
high-fanout enables and selects 4,807 cells (compact 4,950), the macro rows' nets 2,611
(2,642), the capture broadcast 299 (328), other nets over 1 mm 283 (366).

Clock tree and cells
--------------------

``scripts/clock_tree.tcl`` on the sign-off run's parasitics: clk_core has 777 buffers and 4
gates (compact 561), insertion delay 4.68 / 4.79 / 5.08 ns (min / mean / max) at
ss_100C_1v60, skew 0.405 ns there and 0.130 ns at ff_n40C_1v95 (compact 0.69 and
0.22 ns). clk_axi has 34 buffers and 0.031 ns of skew. At the shorter period the tree
came out with more buffers and less skew; why the tree builder chose so was not traced.

Synthesis gave 46,970 cells (sign-off's size check counts its logic cells), and the
routed layout has 73,568 placed cells without taps and fill. Sign-off's size check judges
the synthesized count (46,960 logic cells) against the bar it derives from the limits' 76,000
cells; the placed count is under 76,000 as well. Utilization after layout
is 64.5% of the core (cells, taps and macros). The die is 2,713.84 x 1,808.96 um
(4,909,227 um2) by the 60% rule on the speed grade's own netlist, under 4,950,000 um2.

Power
-----

Sign-off's power check at the typical corner on the workload, split with
``scripts/power_breakdown.py`` (``make fast-power``): 121.8 mW at 90 MHz with each SRAM's fixed
5 mW, against 111.3 mW for the compact derivative at 78 MHz.

.. list-table:: Power by group (mW)
   :header-rows: 1
   :widths: 40 20 20 20

   * - Group
     - Speed grade, 90 MHz
     - Compact derivative, 78 MHz
     - Ratio
   * - clock network
     - 13.4
     - 10.5
     - 1.28
   * - registers
     - 19.6
     - 17.0
     - 1.15
   * - combinational logic
     - 12.5
     - 11.0
     - 1.13
   * - SRAMs (views and fixed 50)
     - 76.3
     - 72.8
     - 1.05
   * - total
     - 121.8
     - 111.3
     - 1.09

The clock network grew by 28%, more than the 15% of the frequency, since the tree has 777
buffers against 561. By unit the capture buffer takes 22.8 mW, the tracking unit 12.2 mW, the
search lanes 11.6 mW, the FFT 7.2 mW, the acquisition control 3.3 mW and the AXI side
1.5 mW, and the clock tree 13.4 mW. The current per rail is 67.7 mA (121.8 mW at 1.80 V).

What each measure gained
------------------------

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Measure
     - Gain
   * - F1, synthesis at 11.11 ns
     - from -0.540 ns (compact derivative at 11.11 ns) to +0.122 ns in sign-off's slack
       (T0); 3,528 more synthesized cells
   * - F2 and F3, the loop's shorter sums
     - +0.25 ns of sign-off slack over T0 (T1: +0.373 ns); stage 1 from -0.492 to
       +1.429 ns and stage 9 from -0.446 to +0.732 ns on the final layout, with F1
   * - S1, synthesis margin on the clock crossings
     - the AXI class, the compact derivative's largest loss, keeps +3.58 ns after
       synthesis against +2.52 ns, and +0.407 ns routed against -0.230 ns
   * - F4, placement buffering
     - none: it overflowed global routing, and was dropped
   * - F5, tie separation and the closure stage on the kit's rules
     - no slew miss in sign-off's electrical check (T1 had one, fast1 62 after its
       detour); the closure stage added 13 slew and 47 hold buffers
