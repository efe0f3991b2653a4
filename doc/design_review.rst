=============
Design review
=============

The plan of the carrier recovery block was reviewed against the requirements alone,
before any design work, by reviewers who had no part in it. They worked concrete cases
through it in three passes (ordinary operation, limits and errors, budgets) and
reported only faults that they could show. R1 to R8 are their findings. The plan was
fixed for each, and the fixes are part of the specification. R9 to R11 were found
later while the specification was written, by working further cases through the fixed
plan, and R12 was found in testing. R13 to R18 come from a second review of the
plan, done in the same way after the first layout.

Findings
========

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 27 23

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - QPSK has no carrier line. With 10-sample symbols and no noise, the peak of the
       summed segment periodograms misses the carrier by a median of 2.7 bins and by
       up to 9.7, and with symbols of 10 to 64 samples it falls outside the FLL's
       pull-in in about half of the trials. The residual check then rejects good
       locks the same way.
     - high
     - A fourth-power stage on the capture write path, used for the window and the
       residual check. The handoff divides bin and rate by four. With it, the error
       falls to about a tenth of a bin in a noise-free check.
     - workload (10-sample symbols), qpsk_long (64-sample symbols), residual_carrier
       (stage off), each against the model
   * - R2
     - A full-scale bin has power up to 2\ :sup:`31`, and eight segments add up to
       2\ :sup:`34` in a 32-bit accumulator. A tone of amplitude 23,500 in every
       segment gives 8 x 23,500\ :sup:`2` = 4.42 x 10\ :sup:`9`, which wraps to
       1.2 x 10\ :sup:`8`, so a neighbouring hypothesis wins.
     - high
     - Power is shifted right by 3 more bits at the broadcast, so eight values fit in
       32 bits. The noise-floor sum, 256 x 8 x 2\ :sup:`28` at most, is kept in at
       least 40 bits.
     - full_scale in the bench and in the search unit test
   * - R3
     - A toggle handshake between the AXI side and the core goes out of step when one
       side is reset alone. An AXI reset after an odd number of writes makes the core
       write 0 to address 0. A core reset replays the last write (a start command)
       after release. A core reset in the middle of a write leaves the B channel
       waiting forever.
     - high
     - A four-phase request and acknowledge whose registers are cleared on both sides
       while either domain is in reset, each side seeing the other's reset through a
       synchronizer. A write accepted before a core reset is answered with SLVERR.
     - reset_core, reset_axi
   * - R4
     - The AXI port accepted transfers while the core behind it was in reset,
       answering reads with reset values and writes with SLVERR.
     - high
     - awready, wready and arready are low while either domain is in reset or
       releasing, and ddc_ready is low while the core is.
     - reset_core, reset_axi (each reset held, and an access in the first cycle after
       it ends)
   * - R5
     - The last value of segment s (k = 255) goes to word 255 - offset_h(s) and the
       first value of segment s + 1 (k = 0) to word -offset_h(s + 1), both mod 256.
       They are the same word whenever the offset grows by exactly one bin, which
       happens at every segment boundary at +1 bin per segment (and at some
       boundaries for rates between 0 and 2), so the first read of the segment meets
       the pending write. At a pass boundary, a hypothesis with offset_h(7) = -1 (a
       rate near -0.125) adds segment 7's last value into word (255 + 1) mod 256 = 0,
       which is the first word that segment 0 of the next pass writes and the plan's
       peak scan read back. At -1 bin per segment the offsets are -s, so the two words
       are 255 + s and s + 1 and never meet.
     - medium
     - The scan takes its peaks from segment 7's write data. Segment 0 writes through
       the same pipeline depth as the additions, and every lane idles for its
       pipeline depth at each segment and pass boundary.
     - rate_edge, with hypotheses from -1 in steps of 0.125 bin per segment, so that
       hypothesis 7 (offset_h(7) = -1) meets the pass boundary in lane 3 and
       hypotheses 9 to 23 meet segment boundaries in all four lanes. full_scale,
       whose carrier rides hypothesis 17 (+1 bin per segment) and puts the winning
       word at every segment boundary. Both are checked against the model, and an
       assertion in each lane checks every read against the pending writes. The pass
       boundary is not covered in lanes 0 to 2, at 2 or 3 lanes, or with the carrier
       in the word that meets it.
   * - R6
     - At 3 lanes, 32 / 3 rounded down gives 10 passes, which test hypotheses 0 to 29
       and never 30 or 31. Rounded up it gives 11 passes, which also test a
       hypothesis 32 that can win.
     - medium
     - ceil(32 / LANES) passes, with the lanes past hypothesis 31 disabled in the last
       pass and kept out of the decision.
     - the search unit test at 3 and 2 lanes (last_hypothesis), and ``make lanes3``,
       a simulation of the block at LANES = 3 with the carrier at hypothesis 31,
       outside the sign-off bench, which may not override parameters
   * - R7
     - The late clamp covered only the loop's load of the NCO frequency register. The
       rate advance moves the word on every sample between loads (by 20 x 2\ :sup:`20`
       in one 20-sample dump at the largest rate), so it can still carry the word past
       the Doppler window and wrap it, with the register placed outside the region
       that the change may touch.
     - medium
     - Clamp the register's input after the select between both writers, keep 4 ns of
       slack on both paths in the base revision, and place the register and its rate
       adder in the loop-filter region.
     - the late change's bench run, with a rate that drives the word into the
       window's edge between loads, and its sign-off run. That run is not written
       yet.
   * - R8
     - A 3.0 by 2.0 mm die puts 0.50 mm2 of cells and 2.282 mm2 of macros at 46.4%
       even with no margins, so the floorplan check fails at 45%.
     - medium
     - Size the core from the formula (about 3.045 by 2.030 mm at the estimated
       area), put the die margins outside it, and recompute at RTL freeze.
     - the floorplan check script on the placed design
   * - R9
     - The handoff waits for the fixed sample nL, 27,137 samples after the window's
       last sample at 4 lanes. With the DDC at one sample every two cycles, irq rises
       about 54,280 cycles after the window, although the search was done after about
       25,220. The requirement's 28,000 cycles hold only at 0.97 samples per cycle or
       more.
     - low
     - None in the design, because the handoff must happen at a fixed sample index
       for the reference model to need no cycle timing. The specification states the
       28,000-cycle bound at one sample per cycle, the rate at which the input never
       stalls.
     - workload (acq_cycles at one sample per cycle, 27,143 measured), and
       HANDOFF_INDEX checked against the model in every acquiring run
   * - R10
     - The plan times clk_core and clk_axi as aligned at the block's pins, but their
       crossing paths are internal and do not appear in the block's timing views, so
       the chip's timing cannot see them. If the chip's divider adds its flop's clock
       to output (about 0.6 ns at the slow corner) to clk_axi without balancing it, a
       clk_core to clk_axi path of 0.4 ns inside the block misses hold by about
       0.25 ns, and no check at either level reports it.
     - high
     - Close every path between the two clocks with 0.25 ns of extra setup and hold
       uncertainty in both directions, and require the chip to deliver the two clock
       edges to the pins within 0.25 ns of each other. The integration notes state
       the requirement.
     - the slack check in both modes, with the extra uncertainty between the clocks
       in the constraints, and the chip's own clock report
   * - R11
     - At 45% the core's height follows the cell area, and the capture column needs
       1,666 um of macros and five channels of 60 um, 1,966 um in all. That takes at
       least 0.327 mm2 of cells. At 0.25 mm2 the core is (0.25 + 2.282) / 0.45 =
       5.63 mm2, 1,937 um tall, and the channels shrink to 54 um. The first
       synthesis of the full RTL gave 0.450 mm2, so the channels are now 69 um, but
       the outline is fixed only at RTL freeze.
     - low
     - The top and bottom channels of the column border the die margin and carry one
       macro's pins each, so they may shrink to 40 um while the three inner channels
       keep 60 um. That holds down to 0.222 mm2 of cells. Below that the column
       does not fit at 45%, and the floorplan needs another review.
     - the macro placement step, which reports channels under 60 um, and the
       floorplan check script
   * - R12
     - The handoff carries the rate hypothesis' quantization error over
       nL - n0 - 128 = 29,056 samples (113.5 segments), so a rate error of r bins per
       segment becomes about 113.5 r bins of frequency error at the NCO load. At the
       reset RATE_STEP of 1 bin per segment, a rate half-way between two hypotheses
       arrives 56.75 bins off, so the block only acquires rates close to a hypothesis
       and the residual check rejects the rest.
     - medium
     - Fixed with R13 by a refinement of the frequency before the FLL starts.
     - refinement, whose first acquisition has a rate half a step between two
       hypotheses (see R13)
   * - R13
     - Rates are resolved to about one bin over the 1,792 samples from segment 0 to
       segment 7, and the handoff extrapolates the rate over 29,056 samples. Take a
       true rate half a step between two hypotheses, the fourth-power stage on, one
       sample per cycle and 32-sample dumps. The NCO is loaded about 7.7 fourth-power
       bins off, 0.24 cycles per dump against the 0.125 that the QPSK frequency
       discriminator can tell apart. The FLL settles on a false frequency, the
       residual check fails, and every restart repeats the same error.
     - high
     - The NCO is loaded 1,536 samples before nL with the search's words while the
       loop is held. The 256 derotated samples that follow go through the FFT as one
       segment, and at nL the frequency word is loaded again, corrected by the peak's
       bin. This fits in the time that the epoch already left idle, so acq_cycles
       does not change.
     - refinement, and the refinement cases of the search unit test
   * - R14
     - The reset synchronizers asserted asynchronously. With awvalid, awready,
       wvalid and wready all high, rst_core_n falling 5 ns before a clk_axi edge
       dropped awready and wready at once. The fabric, with 14.1 ns of delay on them,
       still saw them high and counted the write as accepted, while the slave took
       nothing, so no response ever came. An AXI reset could likewise clear the write
       holding register while the core sampled it.
     - high
     - Every reset synchronizer asserts and releases on its own clock's edges, so
       each reset transition is a timed path and every ready changes only on its
       clock's edge. A transfer accepted in the two cycles before the reset takes
       effect is answered. The register file's acknowledge clears only in a core
       reset, so an AXI reset never lets a held write be performed twice. Each
       reset pin must stay low for two clk_axi cycles with both clocks running.
     - reset_core and reset_axi, with a monitor on the edges at which each ready and
       valid changes and the review's event, and the AXI unit test
   * - R15
     - Nothing set the phase of the dumps against the symbols. With 10-sample QPSK
       symbols and dumps 5 samples late, every dump adds half of one symbol to half of
       the next. Opposite symbols cancel and adjacent ones land 45 degrees off, so the
       PLL gets no usable error and the east port sends wrong symbols. A bench whose
       symbols start with the dumps passes.
     - high
     - A write-only DUMP_SLIP moves the dump boundary later by a number of samples, and
       DUMP_LEVEL gives the mean of \|I\| + \|Q\| over blocks of 64 symbols, which is
       about halved at half a symbol off. Software steps the slip and keeps the
       position with the highest level.
     - symbol_offset, and the slip and level cases of the tracking unit test
   * - R16
     - Dividing the fourth-power bin by four read it as signed. A window of 0.15 to
       0.22 of the sample rate, narrower than the quarter that the fourth power leaves
       unambiguous, lies beyond bin 127 of the fourth power, so the search found no bin
       at all, and a carrier at 0.20 would have been handed over at -0.05.
     - high
     - The search takes its window modulo 256 fourth-power bins, and the handoff picks,
       among the four frequencies that share the bin, the one within a quarter of the
       sample rate around the window's centre. The window must then be narrower than
       2\ :sup:`30` - 2\ :sup:`23` of the frequency word.
     - refinement, and the window cases of the search unit test
   * - R17
     - The clamp of the second revision needs two comparisons with the Doppler limits.
       At 32 bits, fast comparators and the select come to about 270 cells against
       the 250 allowed, and the limit registers sat in the AXI register region, so 64
       long nets to the loop filter would have needed buffers between the two regions,
       where no cell may be added.
     - medium
     - DOPPLER_LOW and DOPPLER_HIGH keep bits 31 to 16 only, which is still 64 times
       finer than a fourth-power bin, and their registers are placed in the
       loop-filter region. The clamp then compares 16 bits with local registers.
     - axi_access (read-back of the limits), the floorplan check of the
       loop-filter region, and the second revision's layout: 243 cells added and none
       moved in the two regions (``make eco-check``, sign-off's frozen check and goal)
   * - R18
     - In the plan the loop's integrators fed the load, so each load undid the rate
       advance since the last one, and an integrator that passed 2\ :sup:`31` under a
       steady error would throw the clamp to the opposite limit.
     - medium
     - Already avoided in the design, where the NCO frequency register is the loop's
       only frequency integrator and a load adds the new rate and the velocity step to
       it. The rate integrator and the frequency step now saturate at the 32-bit
       limits, so a steady error can never wrap them.
     - the loop cases of the tracking unit test (zero gains, loads, saturation)

Compact derivative
==================

The derivative's plan (specification, compact derivative) was reviewed in the same
way, on paper, against the requirements and the derivative's task, after its layout had
been built and before its release. C1 to C8 are the findings. The review found no fault
in the outline (4.556 mm2 of core, 4.880 mm2 of die), the keep-out, the broadcast to the
farthest lane, the half-cycle capture and FFT reads, the DDC input, the AXI pins, the
samples' path to the tracking strip or the IR drop of a strap fed from one end (about
23 mV of 54 mV).

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 27 23

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - A lane's read-data register placed in the channel east of its macro needs 145 to
       339 um of wire from ``dout1`` on the north edge, 31 to 73 fF against the pin's
       27.56 fF limit.
     - medium
     - None in the plan. The placer puts the read registers over the pins, since the
       limit and the half-cycle path bind them there.
     - sign-off's electrical check (capacitance at every pin) on the derivative
   * - C2
     - Read-address pins of the FFT and capture macros lie on the east and south edges,
       away from the read channel, about 530 um from the butterfly for FB0.
     - medium
     - None. The address registers are full-cycle paths.
     - sign-off's slack check on the derivative (+1.170 ns at ss)
   * - C3
     - The spare grid with its dropping rule does not guarantee 300 um for every grid
       offset; one reconstruction leaves a cell in the north channel 376 um from the
       nearest group.
     - medium
     - Not changed. The grid of the derivative's core gives 291.7 um along the routing
       grid (220.5 um in a straight line), and the spare distance check fails any
       layout over 300 um.
     - ``make compact-spares`` on every build of the derivative
   * - C4
     - The 600 um AXI span, centred at 85% of the south edge, reaches about 90 um under
       FB0, whose write pins share that channel.
     - low
     - None.
     - sign-off's slack, port and routing checks on the derivative
   * - C5
     - The channel table summed to 0.06 um more than the core height and 0.42 um more
       than its width.
     - low
     - The table's widths are rounded, and the specification says so.
     - (text)
   * - C6
     - Lane 0 stands on the west core edge, so its west pins (write address and
       enables) are reached only through the 45 um die margin.
     - low
     - None, as for the block's capture column, whose west pins are reached the same way.
     - sign-off's routing, slack and antenna checks on the derivative
   * - C7
     - The block's floorplan says that all macros keep R0, and the derivative mirrors
       three.
     - low
     - The specification now says that the derivative's upper row is MX. The floorplan
       check accepts R0, MX, MY and R180.
     - ``make compact-flow-check-final``
   * - C8
     - The closure stage routes antenna nets on met1 to met3, but the SRAMs' north and
       south pins are on met4.
     - low
     - None. The layer range binds the wire, and the way into a pin may leave it.
     - the closure stage's second antenna check and sign-off's routing and LVS checks

Low-power derivative
====================

The low-power derivative's plan (specification, power) was reviewed once, before any
RTL or flow change, against the requirements and the plan, by a reviewer with no part
in it who worked its cases on copies of the compact derivative's RTL: the twelve bench
runs in both simulators with each measure applied, a lock-step comparison of the gated
tracking unit against the ungated one (1.6 million cycles, 0 mismatches, and many
with the slip write left out of the enable), pulse counts of every new clock over the
workload, and the budgets recomputed from the release 1.2 power table. Synthesis,
the clock tree, timing and the gate-level checks were not part of the review. L1 to L4
are the findings.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 27 23

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - L1
     - In a two-state simulator the core reset synchronizer starts at 0, so the
       internal reset is low from time zero and never falls. A gated register with an
       asynchronous reset then sees neither a reset edge nor a clock edge while in
       reset. With the configuration registers on a write clock, CONFIG reads 0 where
       0x203 is expected and 11 of the 12 bench runs fail. With the tracking state on
       the step clock, load_ready stays 0, tracking never starts, and the workload stops
       on the sequencer's mark assertion at 375,158 ns. The four-state simulator and
       silicon are not affected.
     - high
     - Every new gate is also enabled while its domain is in reset, so its registers
       take their reset values on a clock edge in any simulator.
     - sign-off's bench, mutant and coverage checks, which run in Verilator, and
       ``make lowpower-bench``
   * - L2
     - The plan counted 416 register-file registers changing only on a write. 110 of
       them are the AXI slave's on clk_axi and 2 the reset synchronizer. Of the other
       304, the acknowledge, the sticky interrupt status (with the clamp flag), the
       command pulses and the Doppler and slip strobes change on other cycles: on a
       write clock a read never gets its acknowledge and hangs, an event pulse is lost,
       and a command pulse stays high until the next write.
     - medium
     - The gate is enabled on every access (a read or a write), not on writes only, and
       clocks the configuration registers, the interrupt enables, the response
       registers and the Doppler and slip data (291 flip-flops). The acknowledge, the
       status, the command pulses and the strobes keep the free clock.
     - the AXI unit tests and the bench's axi_access, reset_core and reset_axi runs on
       the derivative
   * - L3
     - The register-file gate's enable (request and its write flag) comes from clk_axi
       registers, so it is not a function of registers of the same clock as the plan
       states. Its setup check is a clk_axi to clk_core path.
     - low
     - The plan says so. The two clocks are related and timed together, like the
       acknowledge that the same request feeds today.
     - sign-off's slack and crossing checks on the derivative
   * - L4
     - The lanes' clocks run on 46.9% of the workload's cycles and their ports are
       selected on 46.3% and 40.5%, so gating removes 0.6% and 6.4% of the pulses, or
       0.42 mW, not 0.6 mW.
     - low
     - The plan's figure is now 0.4 mW, and M1 stays at about 14 mW.
     - the power check of the derivative

Speed grade
===========

The speed grade's plan (specification, speed grade at 90 MHz) was reviewed once, before
any RTL or flow change, against the requirements and the plan, by a reviewer with no part
in it. The reviewer proved the draft of F2 and F3 equal to the compact derivative's RTL
register by register (and saw the proof fail on two spoiled copies), ran the old and new
tracking loop side by side in a four-state simulator (three seeds of 400,000 cycles,
0 mismatches, about 124,000 clamp events each), ran the clamp unit test on the draft and
ten spoiled copies, synthesized the changed modules alone at five clocks, and recomputed
the constraints and the measurement's figures. Placement, the clock tree, routing and
sign-off were not part of the review. S1 to S7 are the findings.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 27 23

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - Synthesis adds its 1.2 ns layout margin to the clocks' own uncertainty, but the
       constraints set 0.65 ns between clk_core and clk_axi, which takes precedence. A
       two-clock test at 11.11 ns gave a required time of 9.208 ns inside clk_core and
       10.165 ns from clk_axi to clk_core, so the crossings, the AXI writes into the
       register file among them, get none of the margin. That class lost 2.75 ns in the
       compact derivative's layout, the most of any.
     - medium
     - A setting of the speed grade (``SYNTH_CROSSING_MARGIN`` 1.2) gives the paths
       between the clocks the same margin in synthesis. The released configurations
       keep their synthesis unchanged.
     - sign-off's slack check, and the AXI register file class in the speed grade's run
       record
   * - S2
     - The plan said every failing class loses 0.9 to 1.5 ns in layout, but by its own
       table loop stage 9 loses 2.03 ns and the AXI class 2.75 ns, so the argument from
       the synthesized slack predicts stage 9 at about -0.19 ns and the AXI class at
       about -0.91 ns. The expected gain rests on the trial alone, and the list of
       misses left out other tracking registers and the search control.
     - medium
     - The plan gives the losses per class and lists every failing class, and S1 is a
       measure for the AXI class.
     - a table of every class on the speed grade's routed layout in its run record
   * - S3
     - Synthesized alone at 5 to 8 ns, F2 moved the Costas error and the magnitude by
       -0.39 to +0.51 ns, and at every clock tight enough to fail, stage 1's worst path
       is a partial product (``dot_a_low``), which F2 does not touch. F3 gained 0.06 to
       0.33 ns on ``freq``, not about 1 ns.
     - low
     - The plan states the gains as measured: 0.06 to 0.5 ns for the modules alone, and
       +0.25 ns of sign-off slack for F2 and F3 together in two trial layouts.
     - the per-class table of the speed grade's run record
   * - S4
     - F4 as first written kept none of global placement's buffers, which a trial had
       already shown to overflow global routing.
     - medium
     - F4 keeps the second pass's buffers, with the trial's gain of about 2,600 cells.
       On the speed grade's own netlist that too overflowed global routing, so F4 was
       dropped (specification, speed grade at 90 MHz, Plan).
     - the global routing trial in the speed grade's run record
   * - S5
     - The shared interface constraints still spoke of a 6.0 ns reset bound, the port
       budgets of the specification give 12.82 ns figures, and at 90 MHz the east edge
       leaves 4.91 - 1.2 = 3.7 ns inside, not the "more than 5 ns" stated for the
       block. The reset bound of 5.155 ns had not been timed.
     - low
     - The comment names the mode's bound, the speed grade section gives its own port
       figures, and the run record gives the reset pins' slack at 5.155 ns. The bound
       stays derived from the period, as the speed grade's constraints require.
     - sign-off's slack check on the reset pins, the speed grade's run record
   * - S6
     - Equivalence proves the final netlist equal to the speed grade's own RTL, and the
       lock-step test reaches a symbol of -32768 only by chance, so no test proved the
       speed grade's RTL equal to the compact derivative's.
     - low
     - ``make fast-rtl-equivalence`` proves the changed modules equal to the compact
       derivative's register by register, and fails on a copy that reads the wrong bit
       of one window test.
     - ``make fast-rtl-equivalence``, run in ``make signoff``
   * - S7
     - The second revision's clamp section describes the sign taken from the operands'
       signs and ``freq_next``, which the speed grade's clamp no longer does, and the
       late change's cut module instantiates the clamp with the old ports.
     - low
     - The speed grade section describes its clamp. The late change builds from its own
       copy and is not affected.
     - the clamp unit test on the speed grade's copy

Dense derivative
================

The dense derivative's plan (specification, dense derivative) was reviewed once, before
any of its changes landed, against the requirements and the plan, by a reviewer with no
part in it. The reviewer read the plan, the layout stages and settings, and the compact
derivative's and the first dense trial's layouts, logs and reports, and ran the repair
breakdown and the spare check on them. No flow or sign-off was run for the review. D1 to
D8 are the findings.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 27 23

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - The first trial with the plan's settings had 23,341 repair and hold cells against
       the target of 22,000. Global placement's buffers were not saved but put back one
       stage later: electrical repair at detailed placement found 6,744 slew and 1,350
       capacitance violations and inserted 10,310 buffers, and setup repair added 14,414
       and removed 5,444. The plan's expected gain compared cell area, not cells.
     - high
     - The channel caps cover the channels' crossings and the gaps to the core edge
       as well (D2). With them, setup repair at detailed placement no longer rebuffers
       the whole placement, and the final layout has 17,873 repair and hold cells. The expected
       gains in the plan are taken from the trials.
     - ``make dense-repair``, which fails above 22,000 (``dense-repair-negative`` sees
       it fail at 1,000), run in ``make signoff``
   * - D2
     - The caps covered only the strips between two facing macros. The squares where
       channels cross, and the gaps under the lower row and over the lanes, took the
       logic instead: the crossing of H2 and V2 reached 0.70 density, H3 at the mouth of
       V1 0.64 (0.06 in the compact derivative), H1 0.32 and H4 0.24. Overflow moved from
       H2 into H3 (1,427 to 3,613 tracks) and V2 (530 to 1,309).
     - medium
     - Caps on the crossings and on every gap of at most 200 um between a macro and the
       core edge. Global routing then ended 3,568 tracks short, against 6,402 in the
       compact derivative.
     - the dense derivative's own channel table (``make dense-channels``) and the
       global routing overflow in its run record
   * - D3
     - A 0.1 ns hold margin on the paths between the two clocks: the first routed base
       layout read the AXI read data 0.17 ns worse at sign-off than in the flow. The
       global routing stage repairs on global routing's estimate, which the correlation
       did not read.
     - medium
     - The correlation table gives the crossing endpoints apart: 43 of them under 0.4
       ns, sign-off at most 0.007 ns worse than the placement estimate and 0.025 ns worse
       than the flow's extraction, so the base's gap is not seen in the compact
       derivative. The correlation is measured again on the dense derivative's own layout
       and must stay under its 0.1 ns margin. The global routing stage's margin is the
       repair stage's, and the specification says that stage was not correlated.
     - ``make dense-hold-correlation`` (with a negative at 0.01 ns) and sign-off's slack
       check at ff_n40C_1v95 in both modes
   * - D4
     - The channel table, the hold correlation and the repair target had no make target
       or failing check, and the RTL identity check no negative.
     - medium
     - ``compact-channels``, ``dense-channels``, ``compact-hold-correlation``,
       ``dense-hold-correlation``, ``dense-repair`` and ``dense-rtl-same-negative``
     - those targets, in ``make signoff``
   * - D5
     - The crossing balance was not switched on in the settings, and the bound of
       0.25 ns counted one delay cell as 0.125 ns, where the balancing stops within half
       of a 0.25 ns step.
     - low
     - ``CLOCK_BALANCE_SINKS`` is crossing in the dense settings. The clock tree report
       measured the arrival difference at the crossing pairs in the compact derivative
       (-0.194 to +0.179 ns at the slow corner) and the speed grade (-0.048 to +0.084
       ns), and the dense derivative's bound is 0.2 ns either way at the slow corner, with
       the report failing above it.
     - ``make clock-tree`` on the dense derivative, and its negative on the compact
       derivative's figures
   * - D6
     - The place stage removed every blockage of the block after global placement,
       the keep-out's placement blockage among them. No cell reached the keep-out,
       because its rows are cut, but the DEF lost the blockage.
     - low
     - The stage removes only the caps that it created.
     - the floorplan check, and the keep-out blockage in the final DEF
   * - D7
     - The layout constraints' 40 ns budget for scan_en makes a capture at least one
       shift period after scan_en falls a requirement at the port, which the interface
       specification did not state. The scan shift simulation holds scan_en at 1 and
       cannot test it.
     - low
     - The interface specification states the capture timing for every configuration,
       and the plan names only the timing report as its test.
     - ``make scan-enable-timing`` on every routed layout
   * - D8
     - Figures: the repair cells' area is 0.168 mm2, not 0.12 mm2; the channel cuts added
       to 66 um against the core's 68 um; the compact derivative's south and north
       channels were swapped in its channel table; the spare grid's 270 um pitch was not
       in the plan.
     - low
     - Corrected in the specification.
     -

The reviewer also worked these cases and found no fault: the outline (4.518 mm2 of die
against 4.570 mm2), the keep-out at the corner of the lower core (lane 3 ends 139 um
clear, the north pins stop at 2,381 um), the spare distance on the first trial (264.4 um),
the half-cycle SRAM reads and the read selects (the RTL is unchanged, so no read moves by
a cycle), replicated registers (none), scan_en's fall against 29.6 ns, IR drop (the grid
keeps its strap pitch on a smaller core) and the released layouts.

Two-lane derivative
===================

The two-lane derivative's plan (specification, two-lane derivative) was reviewed once,
before any of its RTL, test or flow changes landed, against the requirements and the
plan, by a reviewer with no part in it. The reviewer read the plan, the RTL of the copy at
two lanes, the testbench, the flow's settings and the candidate layout with its channel
report, ran the bench at two and four lanes, swept RATE_STEP on the reference model and
timed the half-cycle SRAM reads and the chirp step path on the candidate with placement
parasitics. No flow, sign-off or IR analysis was run for the review. L1 to L9 are the
findings.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 27 23

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - L1
     - The RATE_STEP limit for software was derived from half a step of rate error over
       172 segments (0x017C), but the search can pick a hypothesis up to about 0.6 of a
       step away, because the chirp offsets are rounded. At two lanes, fourth-power
       stage on, RATE_BASE 0xF000, a carrier at 10 bins with a true rate 0.48 of a step
       above hypothesis 12 is found at hypothesis 13, REFINE_RESULT wraps from about
       -130 to +126, and f_L ends 260 fourth-power bins off. 36 of 303 swept rates fail
       at 0x017C.
     - high
     - The limit is 0x0130, from a sweep over the true rate (refinement bin within
       -121 to 121), stated in the specification and the integration notes. The
       four-lane limit was not swept.
     - ``make lanes2-rate-step`` at 0x0130, and ``lanes2-rate-step-negative``, which
       must fail at 0x017C
   * - L2
     - The locked bench cannot run the two-lane cases: acq_fail takes 137,648 cycles
       (watchdog 110,000) and 137,175 samples (sample table 131,072), residual_fail
       111,010 and refinement 109,930 (100,000), axi_access 73,386 (70,000). The plan
       said only "about 16,400 cycles more".
     - medium
     - The derivative's bench patch raises those four watchdogs by 16,384 cycles for
       each acquisition and doubles the sample table; no check changes. The plan gives
       the exact figures and the patch.
     - ``make lanes2-bench``, and sign-off's bench check on the derivative
   * - L3
     - ``SETUP_REPAIR_WHEN_MET`` 0 was credited with several thousand buffers, but in
       the candidate the repair at detailed placement started from three endpoints at
       -0.422 ns, so it ran in full and kept 8,340 buffers.
     - medium
     - The plan states what the measure gained in the trial and that it gained nothing
       at detailed placement in the final layout. Limiting the router's repair to
       failing paths needs an option of its own that the stage scripts do not use; it
       stays on the open list.
     - ``make lanes2-repair``
   * - L4
     - The target of global routing without overflow is not met: 493 tracks on 482
       gcell edges (all with free tracks), 325 of them in the open floor and 113 in V3
       where it opens into the open floor.
     - medium
     - None found in the arrangements tried (run record); the miss, its place and its
       cause stand in the specification and the README's open list. The record layout,
       with a tie cell beside each constant pin, ends 469 tracks short, and detailed
       routing ends clean.
     - ``make lanes2-channels``, and the global routing log
   * - L5
     - The outline table held placeholders, so the locked die goal was not shown met.
     - low
     - Filled in: 0.433 mm2 of cells, core 2,321.62 x 1,547.68 um at 64.95%, die
       3,877,113 um2 against 3,920,000.
     - the floorplan check, and sign-off's die-area goal
   * - L6
     - The dense derivative's macros take 54.2% of its core, not 51%.
     - low
     - Corrected.
     - none needed
   * - L7
     - The open floor is 1,107 x 530 um, not 490, and holds about four fifths of the
       cells, not two thirds.
     - low
     - Corrected.
     - ``make lanes2-channels``
   * - L8
     - H3 is not over the west capture column only: lane 1 covers the west 276 um of the
       upper east macro as well.
     - low
     - Corrected, with the reason for turning that macro R180.
     - ``make lanes2-channels``
   * - L9
     - The margin before nC could not be recomputed from the cycle table, which lacked
       the mark for nC.
     - low
     - The row is added (25,227 and 41,801).
     - the search unit's chain test at two lanes

The hunts that found nothing: the handoff's 43,904 fits its 16-bit constant; the pass
counter, the merge up to hypothesis 31, ties between passes and acq_fail are correct at
two lanes; the search may idle 4 cycles at a boundary (128 cycles over 16 passes) but not
5; the other eight runs stay within their locked watchdogs; the half-cycle SRAM reads keep
at least +3.367 ns (the farthest read register is 750 um from its pin, against 956 um in
the dense derivative); the chirp step path has +1.050 ns; nothing lies in the keep-out;
every cell is within 283.7 um of a spare group; the scan chains hold 892 to 893
clk_core flip-flops and 110 clk_axi ones; and the straps are shorter than the dense
derivative's, whose IR drop was 0.34%.

Frequency detector and residual stop
====================================

The change that takes the FLL's error from the derotated samples instead of pairs of
dumps, stops tracking on sample nR itself after a failed residual check, and widens P to
17 bits was reviewed once, after its reference model and a first RTL were written and
before any layout, against the requirements and the plan, by a reviewer with no part in
it. The reviewer ran the reference model against the model before the change over symbol
phases, dump lengths 10, 16, 20 and 64, noise of 400 to 2500 per component, amplitudes up
to 30,000, Doppler rates and the dump alignment procedure, and read the RTL of the stop
and of P. No simulation of the RTL, synthesis or layout was run for the review. F1 to F3
are the findings.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 27 23

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - At noise of 2500 per component (7 dB a sample) with aligned dumps and the reset
       gains, the first form of the detector made the loop slip 5 to 13 times and lose
       lock 2 to 4 times in 2,000 dumps at D = 10 and 20, and at D = 64 with the
       documented gains it ended unlocked, where the dump-pair detector neither slipped
       nor lost lock. Noise turns single samples across the fold, so the detector's
       noise is worse than sqrt(D / 8) times the dump pair's at a low signal-to-noise
       ratio.
     - high
     - Once the PLL is on, the FLL error is a quarter as large (two more bits of
       shift). The same cases then locked with no slip. The specification's limitations
       give the measured noise.
     - the bench case low_snr (``make bench-extra``), which fails without the quarter
       in 21 of 32 noise draws of the reference model
   * - F2
     - The first form's FLL error grew with D times the sample power whatever the symbol
       shift, so the shift no longer set the FLL's gain. Amplitude 20,000 at D = 10 with
       a symbol shift of 3 slipped 13 times and ended unlocked, and 24,000 and 30,000
       with a shift of 4 never locked; with the fourth-power stage at 30,000 the
       residual check failed in 4 of 4 draws.
     - high
     - The FLL shift is 10 + 2s - round(log2(D^2)), taken at the handoff, so the FLL
       error follows the symbols' scale to within a factor of 1.4. The four cases then
       locked.
     - the bench case high_amplitude (``make bench-extra``), which does not lock with
       the fixed shift of the first form
   * - F3
     - The tracking unit's timing and size paragraph still named loop cycle 3's 33-bit
       sums and selection as a longest stage.
     - low
     - Rewritten. Cycle 3 keeps the shift and saturation, and the fold moved to f3.
     - none needed

The hunts that found nothing: sample nR reaches the tracking unit at most five cycles
after the sequencer sees it, at any gap pattern; an abort before that stops tracking at
once, and one after it leaves the end request, so the unit still ends on sample nR;
``trk_end`` cannot be set and cleared in the same cycle; a held unit does not end;
the symbols sent before the stop are the same as before the change; the largest P x D
fits 32 bits; the samples left in the detector's shift register from before a load only
reach dump 0, whose FLL error is 0; terms added during a hold or a slip are never read;
the 40-bit sum holds 65,535 full-scale terms; the fold is right in all four sign cases;
the full_scale run drives the FLL error to both limits; and the detector pulls in from
0.015 cycles per sample at D = 10 and 20.

Cases worked through the fixed plan
===================================

Besides R9 to R11, these cases were worked through the fixed plan and found
consistent. The figures are derived in the specification.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Result
   * - area against the outline
     - 2.782 mm2 at 45% gives a core of 3.045 x 2.030 mm, 3.048 x 2.032 mm on whole
       rows and sites (44.9%). The first synthesis of the full RTL (0.450 mm2 of cells)
       gave 3.019 x 2.013 mm at 44.95%. Taps, spares and repair buffers, added later,
       raise signoff's own figure (48% after detailed placement).
   * - macros against the outline
     - The four capture macros take 1,666 um of the 2,032 um height, which leaves
       five channels of 73 um, above the 60 um minimum. The four macro columns take
       2,122 um of the width, which leaves about 685 um for the tracking region after
       four channels.
   * - pins against the edges
     - 34 west, 35 east, 106 south and 23 north. The south edge needs about 49 um of
       its 3.1 mm at the met2 pitch, and the north pins stay clear of the keep-out.
   * - port budgets at the slow corner
     - 7.32 ns remain inside on the west, 6.62 ns on the east and 11.14 ns on the
       south, against about 1.2 ns for a registered output and 0.8 ns for a
       registered input.
   * - static IR drop
     - About 10 mV of the 54 mV allowed in the middle of the block, at 85 mW
       (estimate). The straps that run through the keep-out's band stop at it and are
       fed from the west only. With the top row of macros on them they reach at most
       about 25 mV at their far end, still within the limit.
   * - search cycles against the epoch
     - By the unit designs, the busy time ends about 1,720, 1,840 and 1,910 cycles
       before nL at 2, 3 and 4 lanes, and nL lies inside the requirement scaled by
       ceil(32 / LANES) / 8 in each case. The search's idle time at a segment boundary
       (3 cycles) could grow to 16 at 2 lanes before the epoch is missed.
   * - late change against its allowance
     - A trial synthesis of the clamp alone at the slow corner gave about 225 gates
       and one flop, and met a 3.0 ns clock. That fits the 4 ns reserve and the
       250-cell limit, with little to spare, so spare gates in the loop-filter region
       should take part of it.
   * - slack into the NCO frequency register
     - The first placement found a third writer that the plan had not counted, the
       handoff, at 2.6 ns against the 4 ns that the clamp needs. The clamp after the
       select covers it too. With a local copy of the handoff words in the loop
       filter it reached 4.41 ns, beside 4.05 ns for the rate advance and 5.19 ns for
       the loop load, before the clock tree and routing.
   * - loop update against the shortest dump
     - The nine steps advance on accepted samples, so an update lands before the next
       10-sample dump whatever the input rate, and in nine cycles at one sample per
       cycle.
   * - residual check window
     - The PLL decision comes ceil(2304 / D) dumps after the residual capture starts,
       at least 2,304 samples, against 256 samples of capture and about 1,084 cycles of
       FFT.
