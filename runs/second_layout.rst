Layout of the RTL after the second review
=========================================

The second review (findings R13 to R18) changed the RTL: the refinement phase,
the fourth-power window, the dump slip and level registers, the Doppler limits in
the loop filter, the saturating rate integrator, and reset synchronizers that
assert on their clock's edge. Synthesis now gives 45,700 cells (44,404 before),
and the floorplan, which follows the synthesized area, grew the core to
6,127,268 um2. Three layouts were run to GDS. The first two used the RTL of
commit ``d97f8a5`` with working copies of the reset constraints described below,
and the third is the layout of commit ``e9f6942``, which the sign-off runs read.

Reset pins as timed inputs
--------------------------

With plain two-flop synchronizers the reset pins reach flop D inputs, and the
floorplan's constraint check stopped on four unconstrained endpoints (the
synchronizers' first stages). The reset pins got an input delay of 0 so that
their paths start somewhere, under the existing 6.0 ns bound. In the layout
SDC, which leaves test_mode free, that bound also held the pins' way through
the bypass to every reset pin, and repair built a fast reset tree for it:

.. code-block:: text

   Startpoint: rst_core_n (input port clocked by clk_core)
   Endpoint: u_tracking.u_loop_filter.freq[19]$_DFFE_PP0P_

The bypass only matters in shift, where the tester moves the pins between
shifts, so the bound there became half the shift period (20 ns), with 6.0 ns
kept to the synchronizers. The next layout then failed on a path that the
first had met by accident: test_mode, timed as a 78 MHz input with 5.1 ns of
outside delay, through a chain of seventeen buf_12 and the bypass mux to the
NCO's reset pins, a recovery check that repair does not work on.

.. code-block:: text

   Startpoint: test_mode (input port clocked by clk_core)
   Endpoint: u_tracking.u_carrier_nco.address[5]$_DFFE_PP0P_
             (recovery check against rising-edge clock clk_core)
                                    19.033   data arrival time
                                    17.058   data required time
                                    -1.975   slack (VIOLATED)

test_mode drives only the three bypass muxes and is static in both modes, so
the layout SDC no longer times its own paths. Sign-off never saw them, because
both modes fix test_mode by case analysis.

.. list-table:: Trial layouts, slow corner setup and fast corner hold (ns)
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Reset constraints in the layout SDC
     - after repair
     - after routing
     - final
     - final hold
   * - 6.0 ns from the pins everywhere
     - -0.250
     - 
     - +0.093
     - +0.229
   * - 20 ns through the bypass, test_mode timed
     - -2.158
     - -1.862
     - -1.975
     - +0.214
   * - 20 ns through the bypass, test_mode untimed
     - +0.761
     - +0.426
     - +0.411
     - +0.201

The last layout keeps 6.28 ns of slack against the clock on the rate advance
into the NCO frequency register, 6.38 ns on the loop load and 6.51 ns on the
other writers after detailed placement, against the 4 ns reserve.

Sign-off of the third layout
----------------------------

The first full run (``full3``) passed every check but two:

.. code-block:: text

   FAIL  gatesim      0 of 24 items passed, 591 s
           fail synth/test=workload: fails from seed1, seed2, seed3, ones: BENCH FAIL, after: CHECK FAILED at core cycle 67: irq for event 0 rose after 0 samples, ...
   PASS  lvs          11 of 11 items passed, 1963 s
   PASS  drc          3 of 3 items passed, 3453 s
   FAIL  record       10 of 17 items passed, 0 s
           fail synth_cells: 45690, recorded as 44404 (within 888)

The gate-level runs start from random and all-ones states. A reset now takes
effect at its second edge, so irq showed its power-up value for two clk_axi
edges, and the bench counted that as an event. The bench now counts irq rises
only with both resets released, and a gate-level run of its own then passed
all 24 items. The record failed because the new RTL moved the figures, so the
next run (``full4``) was made with ``--record``.

================== ============ ============
Figure             first layout third layout
================== ============ ============
cells (synthesis)  44,404       45,690
setup slack (ns)   +0.822       +0.569
hold slack (ns)    +0.164       +0.194
power (mW)         106.6        109.7
IR drop            0.39%        0.40%
================== ============ ============

The worst setup path is now a clk_axi to clk_core crossing into the register
file (``u_axi.request_write`` to ``cfg_symbol_shift[1]``), which carries the
0.25 ns of extra uncertainty between the two clocks.

The second full run (``full4``) recorded the figures and passed:

.. code-block:: text

   PASS  lvs          11 of 11 items passed, 2074 s
   PASS  drc          3 of 3 items passed, 3522 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS carrier_recovery-base: 30 passed; not applicable: frozen, levels, faults, record

A clean checkout of commit ``3b3b1cf`` rebuilt the same layout through the
make targets (the DEF and the synthesized netlist are identical to the ones
that ``full4`` read) and passed the views, both scan shift simulations, the
four-state reset check, the three-lane run and both floorplan checks.

``make signoff`` on a clean checkout of commit ``76e5cfc`` then compared the
recorded figures and passed:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 3492 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS carrier_recovery-base: 31 passed; not applicable: frozen, levels, faults
   make: *** [Makefile:32: signoff-base] Error 1

The make target itself stopped, because its log was written with tee into a
folder that the sign-off run had not created yet. The target now creates it
first.

``make signoff`` on a clean checkout of commit ``6e95fc3`` then ran through:

.. code-block:: text

   SIGNOFF PASS carrier_recovery-base: 31 passed; not applicable: frozen, levels, faults
   SCAN SHIFT PASS
   SCAN SHIFT PASS
   floorplan check: PASS
   floorplan check: PASS

with the hand-off views, the four-state reset check and the three-lane run
passing as well.

