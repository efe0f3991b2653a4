Low-power derivative
====================

The low-power derivative takes the compact derivative (111.3 mW in the release 1.2
run) under the specification's ceiling of 100 mW. The split of the compact
derivative's power (run record "Power of the compact derivative") pointed at three
causes, and the plan in the specification (power, low-power derivative: plan) took one
measure for each and a fourth in the layout. The plan was reviewed before any change
(design review, L1 to L4). Each measure was then laid out and its power measured on
its own, in the order of the plan, with the patches of ``lowpower/`` applied in turn
(``LOWPOWER_PATCHES`` on make's command line). The power figures are sign-off's power
check on each layout (``signoff run ... --only power`` for the steps, the full check
for the others), split with ``scripts/power_breakdown.py``, and the cells with
``scripts/cell_breakdown.py``.

Savings by measure
------------------

Every step below has the same outline, floorplan and settings as the compact
derivative, and none has the tracking fence that came later. Slack is the flow's own
at its last stage (ss_100C_1v60), except where sign-off is named.

.. list-table:: Power by group (mW) and layout after each measure
   :header-rows: 1
   :widths: 22 10 10 10 11 11 13 13

   * - Run
     - Total
     - Clock network
     - Registers
     - Logic
     - SRAM views
     - Setup (ns)
     - Clock tree, placed cells
   * - compact derivative, release 1.2
     - 111.31
     - 10.49
     - 16.99
     - 11.00
     - 22.83
     - +1.170 sign-off
     - 595, 70,860
   * - M1, SRAM port clocks (lp-m1)
     - 97.68
     - 11.39
     - 17.01
     - 10.88
     - 8.39
     - +0.097
     - 954, 74,620
   * - M1 and M2, tracking step clock (lp-m12)
     - 90.67
     - 9.62
     - 11.94
     - 10.71
     - 8.40
     - +0.640
     - 712, 71,436
   * - M1 to M3, configuration clock (lp1)
     - 89.21
     - 8.46
     - 10.87
     - 11.48
     - 8.40
     - -0.130 sign-off
     - 654, 72,919

The totals include the SRAMs' fixed 50 mW. M1 took 13.6 mW: the SRAM views fell from
22.83 to 8.39 mW (capture 15.26 to 1.55, FFT 1.85 to 1.55, lanes 5.71 to 5.29), and
the clock network rose by 0.9 mW, because the tree builder balanced the twenty new
gates against the registers with 954 tree cells where it had used 595. M2 took 7.0 mW:
the tracking unit's registers fell from 8.26 to 3.21 mW and the clock network by
1.8 mW, with the tree back at 712 cells. M3 took 1.5 mW: the register file's registers
fell from 1.26 to 0.24 mW, and the clock network by another 1.2 mW. The logic's own
switching moved by up to 0.8 mW between runs with the placement, not with the
measures. All three together came to 89.2 mW, 22.1 mW under the compact derivative, as
the plan expected.

.. list-table:: By unit after M1 to M3 (lp1, mW; compact derivative in brackets)
   :header-rows: 1
   :widths: 36 16 16 16 16

   * - Unit
     - Registers
     - Logic
     - SRAM views
     - Total
   * - capture
     - 1.34 (1.36)
     - 2.96 (2.98)
     - 1.55 (15.26)
     - 5.88 (19.61)
   * - FFT
     - 1.46 (1.48)
     - 2.79 (2.92)
     - 1.55 (1.85)
     - 5.81 (6.26)
   * - search lanes
     - 1.94 (1.94)
     - 2.97 (2.58)
     - 5.29 (5.71)
     - 10.22 (10.23)
   * - acquisition control
     - 2.73 (2.73)
     - 0.07 (0.11)
     - 
     - 2.80 (2.83)
   * - tracking
     - 3.17 (8.23)
     - 2.69 (2.41)
     - 
     - 5.86 (10.64)
   * - AXI and register file
     - 0.24 (1.26)
     - 0.00 (0.00)
     - 
     - 0.24 (1.26)
   * - clock tree
     - 
     - 
     - 
     - 8.39 (10.48)

M4, power recovery
------------------

The layout measure did not pay. Repair of power after the tree's setup and hold
repair (``repair_timing -recover_power``, commit ``5b09b13`` with the setting on)
resized and removed no cell: its table ended with the slack it started from. A second
try had timing-driven placement and every setup repair after it give the slack beyond
their target to area and power (the layout tool's own option for it, set before global
placement, with the tracking fence of the first trial below; not committed). It drew
89.63 mW against 89.21 without it, with as many repair buffers (25,338 against
24,788), and it missed setup: -1.494 ns at global routing and -0.027 ns at the flow's
last stage. Both were left out, and the repair stage has no power recovery.

First sign-off of the derivative
--------------------------------

Run lp1 (the patches of commit ``bd0e925``, whose assertions synthesis does not see;
flow of ``5b09b13``): every check passed but four.

::

   FAIL  slack        fail setup/func/ss_100C_1v60: -0.12991 ns (at least 0),
         u_tracking.u_carrier_nco.address[8]$_DFFE_PP0P_/Q to u_tracking.u_sincos_rom.cosine[1]$_DFFE_PP_/D
   FAIL  electrical   fail slew/func/ss_100C_1v60: 7 pins over; worst load_slew48342/A 0.7132 ns (at most 0.5)
   FAIL  mutants      fail all: 83.333 % (at least 85), 25 of 30 caught
   FAIL  record       (no figures recorded yet)

The failing path ran from the NCO's phase address through the sine table, 12.0 ns of
logic and wire at the slow corner. The placer had pulled the sample pipe into the
channel under the lanes, and the derotator, the sine table and integrate-and-dump
followed it there: their median positions were (916, 1216), (1363, 1202) and (1806,
1191) um, where the compact derivative had them at (1764, 612), (1582, 98) and (2061,
675) um, in and beside the tracking strip. The table's buffers then drove up to
0.25 pF across the channel. The flow read the path at +0.086 ns after its last repair,
0.22 ns kinder than sign-off's extraction. The slew pins lay on a chain of buffers
that turned out to carry two constant outputs (below). lp-m1 and lp-m12, with one and two of the
measures, placed the tracking unit like lp1 and like the compact derivative in turn,
so the placement, not a measure, decided it.

The mutant draw left five survivors. Four are the ones that the run record "Mutation
survivors after the refinement and slip changes" reasons about (valid0 never reset,
rd_pending stuck at 1, the fold's work bit 4, fft_done). The fifth was new: a lane's
write-port gate clocked by the inverted clock, with which the kit's SRAM model writes
half a cycle earlier, and no port shows it. Each SRAM port's assertion now also checks
that its clock rises with the block's clock (commit ``fbc5f21``), and a copy with the
write gates on the inverted clock stops the workload run at their first edge, but the
mutant check runs without assertions (section "Mutants" below).

Closing the layout
------------------

The failing path moved with the placement, so we first tried to hold the tracking unit
in its strip east of the FFT banks and below the lanes, where the compact derivative's
placer had put 70% of its cells. Each trial below ran on the RTL of ``fbc5f21`` and
the flow of the time, with the settings named (none of the fences was committed), and
was judged at global routing or by sign-off's slack, electrical and power checks alone.

.. list-table:: Trials for the tracking unit's placement
   :header-rows: 1
   :widths: 34 66

   * - Trial
     - Result
   * - fence over the whole strip, the tracking unit alone
     - global routing overflowed, 233% at (703.9, 734.0) um: the fence kept the
       register file and the AXI logic (6 and 0 of their 1,597 cells inside) out of
       the strip, and they crowded the capture block's channels
   * - fence at the top of the strip, sized at 50%, with the symbol port
     - global routing overflowed, 194% at (2056.3, 734.0) um, the mouth of the
       channel between the FFT banks
   * - the same, sized at 70%
     - routed; sign-off setup +0.196 ns, hold +0.200 ns, 89.95 mW, but 23 clock pins
       over the slew limit, worst 1.127 ns at FFT bank 1's read gate, whose net the
       tree builder shared with leaf buffers 400 um away across that mouth
   * - a guide (soft region) over the whole strip
     - global routing overflowed, 246% at the same mouth
   * - a fence over the whole strip with the acquisition control, register file and
       AXI logic as members too
     - setup -0.409 ns after global routing's repair

With no fence, the first layout's own problems were narrow: one path and one net. The
path's slack was a matter of extraction. The flow's rules read it at +0.086 ns and
sign-off at -0.130 ns; repairing with 0.35 ns in hand (trial a1) or repairing in the
closure stage on the kit's slow-corner rules, which read it at -0.280 ns (trial a3),
both passed sign-off's slack check (+0.51 and +0.55 ns). The slew pins did not move in
either: they lay on the chain of buffers that carried the constant AXI response bits
(s_axi_bresp[0], s_axi_rresp[0]) from a tie cell at (614.6, 1330.1) um, among the lanes
and shared with other constant pins, 2 mm to the south edge. The flow times no
transition on a constant net, so its repairs never saw the chain, which sign-off
read at 0.72 ns.

Trial a4 gave every constant pin a tie cell of its own at detailed placement, 5 um
from it, and kept the closure stage on the kit's rules with a round kept for any gain.
Sign-off's slack check passed (+0.453 ns setup, +0.237 ns hold) at 88.73 mW, and the
data slews were gone. Nine clock pins still broke the slew limit, worst 0.549 ns at
``clkbuf_2_0_0_u_rate_search__0211_/A``: the root net of the search's gated tree ran
1,813 um from (1429.7, 1292.0) um to a branch buffer between two lane macros.

The root net was left to the tree builder, which no setting bounds in length. Trials
a5 and a6 buffered clock nets over 700 um and over 400 um once the tree was built
(``repair_clock_nets``), which found 7 and 41 such wires. Both then passed sign-off's
slack and electrical checks; a6 kept more in hand and became the derivative's
settings (commit ``bcd9407``).

.. list-table:: Last trials, sign-off's slack, electrical and power checks
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Trial
     - Setup (ns)
     - Hold (ns)
     - Pins over the slew limit
     - Power (mW)
   * - lp1, no fence
     - -0.130
     - +0.231
     - 7
     - 89.21
   * - a3, closure on the kit's rules
     - +0.552
     - +0.209
     - 6
     - 89.27
   * - a4, and own tie cells
     - +0.453
     - +0.237
     - 9 (clock)
     - 88.73
   * - a5, and clock nets under 700 um
     - +0.220
     - +0.104
     - 0
     - 88.85
   * - a6, and clock nets under 400 um
     - +0.397
     - +0.192
     - 0
     - 88.96

The buffers of a5 and a6 went onto clock nets after the tree builder had balanced the
tree. In the record run of a6's settings (commit ``bcd9407``) sign-off's clocks check
failed where the quick runs had not looked:

::

   FAIL  clocks   fail port_skew/func/ss_100C_1v60/clk_core: 1.3549 ns (at most 0.5),
         u_rate_search.g_lane[2].u_lane.u_accumulator.rd_data[4]$_DFFE_PP_/CLK at 7.006, mean 5.651;
         75 of 83 port registers over

The tree builder's own bound on the distance between its cells does the same work
while it balances (``-distance_between_buffers``, ``CTS_BUF_DISTANCE``). Trials t1 and
t2 bounded it at 400 and 600 um (commit ``b225efe``), and both passed the slack,
electrical, clocks and power checks.

.. list-table:: Tree bound trials, sign-off's slack, electrical, clocks and power checks
   :header-rows: 1
   :widths: 28 14 14 14 14 16

   * - Trial
     - Setup (ns)
     - Hold (ns)
     - Port skew (ns)
     - Clock skew (ns)
     - Power (mW)
   * - t1, 400 um (kept)
     - +0.292
     - +0.233
     - 0.176
     - 0.440
     - 89.13
   * - t2, 600 um
     - +0.247
     - +0.224
     - 0.266
     - 0.596
     - 88.81

The derivative
--------------

The kept layout (t1, the settings of ``b225efe``) has a clk_core tree of 623 buffers
and 26 gates with 5.71 / 5.94 / 6.46 ns of insertion at the slow corner (the
compact derivative: 561 buffers and 4 gates, 4.04 / 4.17 / 4.73 ns), from
``scripts/clock_tree.tcl`` on its sign-off parasitics. The distance bound and the
twenty SRAM port gates lengthen the tree by about 1.8 ns, which the port budgets,
counted from the mean arrival, do not feel. Its 72,967 placed cells are
41,975 synthesized cells that remain of the 43,579 that synthesis gave, 22,905 of
timing and electrical repair, 5,019 hold buffers, 691 tree buffers, 650 spares, 1,033
antenna cells, 298 of the closure stage and 10 tie cells of their own.

.. list-table:: Power by group, compact derivative against the kept layout (mW)
   :header-rows: 1
   :widths: 28 12 12 12 12 12 12

   * - Group
     - Internal
     - Switching
     - Total
     - Compact
     - Saving
     - Share
   * - clock network
     - 3.53
     - 4.91
     - 8.43
     - 10.49
     - 2.06
     - 9%
   * - registers
     - 10.36
     - 0.50
     - 10.86
     - 16.99
     - 6.13
     - 28%
   * - combinational logic
     - 3.31
     - 8.13
     - 11.44
     - 11.00
     - -0.44
     - -2%
   * - SRAMs, views
     - 8.18
     - 0.09
     - 8.40 (0.13 leakage)
     - 22.83
     - 14.43
     - 65%
   * - total, with the SRAMs' 50 mW
     - 25.37
     - 13.63
     - 89.13
     - 111.31
     - 22.18
     - 100%

By unit, the capture path fell from 19.61 to 5.79 mW, the FFT from 6.26 to 5.80, the
tracking unit from 10.64 to 5.90, the register file from 1.26 to 0.24 and the clock
tree's own buffers from 10.48 to 8.36 mW. The search lanes (10.24) and the
acquisition control (2.80) stayed where they were: the lanes' macros run on nearly
every cycle they are clocked, and the control's 764 idle registers load on idle
cycles that no gate could skip without rewriting the sequencer.

What was not done: no clock tree was built for power (the tree has more buffers than
the compact derivative's, for the distance bound), the acquisition control and the
search lanes' idle registers were not gated, and no measure touched the logic's own
switching, which the repair's buffers carry (17,000 of them from the timing-driven
placement, as in the compact derivative). The figures above come from the quick
sign-off of t1 and the record run of the same layout; the release run's are in the
run record of the release.

Function checks
---------------

On commit ``cbb4fcf``, ``make lowpower-unit lowpower-lockstep lowpower-gates-negative
lowpower-bench`` passed in 21.5 minutes: the capture and FFT, search (at 4, 3 and 2
lanes), tracking, AXI and clamp unit tests on the patched copy in both simulators, the
twelve bench runs in Verilator, the lock-step comparison and every negative.

::

   LOCKSTEP 200000 cycles, seed 1: 60 handoffs (34 held), 4519 symbols, 47 lock gains,
     17 cycle slips, 31518 clamped steps, 29 stop cycles (11 in a loop update),
     48 slip writes (27 between samples), 40 Doppler writes, 5 resets
   LOCKSTEP PASS
   negative-slip:  MISMATCH cycle 12935 rot_dump_start reference 00000000 lowpower 00000001
   negative-stop:  MISMATCH cycle 5133 rot_valid reference 00000000 lowpower 00000001
   negative-reset: MISMATCH cycle 117 trk_loaded reference 00000001 lowpower 00000000
   step gate tied open:   [147000] %Error: tracking.v:190: ... step clock without a step
   access gate tied open: [147000] %Error: register_file.v:180: ... access clock without an access
   write gate tied open:  [27416000] %Error: sram_256x32.v:57: ... write port clocked without a write

The first run of the tracking unit test on the gated copy found two faults of the
test, not of the design: the testbench left the new scan_en input open, and it
released reset on the rising edge, where Verilator applies an initial block's
assignment at once, so the step gate's first edge met its assertion. The tests patch
ties scan_en low and releases reset on the falling edge. The first four-state run of
the capture and FFT test stopped on the SRAM gates' assertions at the first clock
edge, where the gates' latches start unknown; the assertions now judge only a known
clock and a select that is not unknown.

Not covered: the lock-step test compares the tracking unit alone; the SRAM port gates
and the register file's gate rest on the bench, the unit tests and their assertions.
The bench runs in Verilator only for the derivative (as sign-off runs it); its
four-state runs were not made.

Mutants
-------

The record run of the kept layout caught 25 of the 30 all-draw mutants, against a bar
of 26, and 18 of the 20 control mutants. Four survivors are those of the compact
derivative (the fold's work bit 4, valid0 never reset, rd_pending stuck at 1,
fft_done), which the run record "Mutation survivors after the refinement and slip
changes" reasons about. The fifth was drawn on the clock gate wrapper's clock pin:

::

   22,all,survived,,".../rtl/clock_gate.v:9: u_rate_search.g_lane[0].u_lane.u_accumulator.u_read_gate.clk
      inverted at pin CLK of u_rate_search.g_lane[3].u_lane.u_accumulator.u_write_gate.u_cell"

Clocked on the inverted clock, lane 3's write gate latches the same write enable half a
cycle earlier and passes an edge on the falling edge instead of the next rising one.
The kit's SRAM model then takes the same address and data and writes them half a cycle
sooner. A read of the same word in that cycle would tell, but the lanes never read a
word that a write has pending (design review, R5), so no output of any bench run
changes. The locked bench is the only bench that the check runs, so no better test
can be added there; the row stands in signoff/pending. The assertion in the SRAM
wrappers sees the same change made in the RTL, since the port's clock then rises while
the block's clock is low (sign-off's mutants run without assertions): ``make lowpower-gates-negative`` runs the workload on a copy with every 256x32
write gate on the inverted clock and requires that assertion to stop it.

Repair cells, by the speed grade's measurement
----------------------------------------------

The speed grade's measurement broke the compact derivative's repair cells down by cause
and net (run record "Compact derivative timed at 11.11 ns", repair cells). The same script
(``scripts/repair_breakdown.py``) was run on this derivative's stage DEFs of ``make
lowpower`` on commit ``c403385``, whose final DEF is the release 1.3 record's
(``a6543896``), with global placement's DEF written from its database. Of 72,967 placed
cells, 28,214 are timing, electrical and hold repair (compact derivative: 27,746 of
70,860), and most of it has the compact derivative's causes:

- Global placement's timing passes leave 13,854 buffers (compact 13,262). The same flow
  and settings place them, so the same share follows. The speed grade showed that keeping
  only the second pass's buffers overflows global routing on this floorplan, in the channel
  between the capture rows, so it is not a free saving here either.
- scan_en takes 734 repair cells (587 setup buffers; compact 651), and the core reset's
  test-mode select 219 (compact 222): the layout constraints time scan_en against
  clk_core with the west edge's budget although both sign-off modes hold it constant.
- The macro rows' nets take 3,171 cells (compact 2,642), of them 1,422 placement buffers
  and 773 slew repair; which of the new gated nets carry the 529 more was not broken
  down.
- Slew repair at global routing is 1,222 cells against 712 in the compact derivative; its
  nets were not classed further.

Hold repair is 5,167 cells by first stage (repair 3,699, global routing 502, detailed
routing 818, closure 148), against 4,358 in the compact derivative and 4,713 in the speed
grade. Most of the difference lies in the stages after the tree's own repair (1,468
against 986 in the compact derivative), where the routed clock reaches the gated
registers through the gates; clk_core spreads 0.75 ns at ss_100C_1v60 against 0.69 ns.
That the gates' insertion delay causes these buffers is the likely reading, not one that
was traced path by path. The breakdown attributes each cell to the first stage that
placed it, as in the measurement.
