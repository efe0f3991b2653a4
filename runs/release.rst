Release sign-off of both revisions
==================================

``make -j2 signoff SIGNOFF_FLAGS=--release`` ran on a clean checkout of commit
``7e79d25``, beside the shared folder that holds the locked limits. It built
the base from the RTL to GDS, the second revision by the ECO stage on that
routed base, the hand-off views of both into ``build/views/base/`` and
``build/views/eco/``, ran the full sign-off of each revision with the release
bars (every check, nothing open), and then the project's own checks on both. It
took 44 minutes with the two sign-off runs side by side, and make ended with
exit 0.

Both layouts came out bit for bit as the earlier runs built them: the base's
final DEF as in run ``base1`` (``2811af4c``), the second revision's as in the
first run of ``carrier_recovery-eco`` (``f6e4f00a``), and the second
revision's reference netlist alike (``ca90236c``). The record check compared
every main figure with ``runs/signoff.csv`` and passed.

Base revision, run ``carrier_recovery-base``:

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        45 of 45 items passed
   PASS  lvs          11 of 11 items passed
   PASS  drc          3 of 3 items passed
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   figures: bench_acq_cycles=27141 bench_input_stall_cycles=0 synth_cells=45847 die_area_um2=6.4965e+06
     power_mw=109.27 setup_slack_ns=1.3889 hold_slack_ns=0.19089
   SIGNOFF PASS carrier_recovery-base: 31 passed; not applicable: frozen, levels, faults

Second revision, run ``carrier_recovery-eco``:

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  frozen       5 of 5 items passed, 382 s
   PASS  slack        45 of 45 items passed, 302 s
   PASS  goals        5 of 5 items passed, 0 s
           note: cells_removed = 0, with no bound
           note: cells_resized = 25, with no bound
   PASS  record       18 of 18 items passed, 0 s
   figures: bench_acq_cycles=27141 bench_input_stall_cycles=0 synth_cells=44724 die_area_um2=6.4965e+06
     power_mw=109.32 setup_slack_ns=0.18902 hold_slack_ns=0.19254 eco_cells=246
   SIGNOFF PASS carrier_recovery-eco: 32 passed; not applicable: levels, faults

The project's own checks in the same run, all passed: the four-state reset
check on both revisions' RTL, the three-lane run, the scan shift through every
chain of the placed and the routed base and of the changed netlist, the
floorplan check on the placed and routed base and on the changed layout (chains
up to three apart there), the check that the change stayed in its regions
within 250 cells (246 added, 0 moved, 25 resized in place), and that check on a
copy with one added cell moved out, which failed as it must.

``make loop-stages`` on the two runs' parasitics gave the per-stage slack of
the loop structure note, unchanged from the earlier runs.

Not covered by this run: the unit tests (``make unit``, ``make eco-unit``) and
the four-state bench runs, which ran on their own during the session
(``runs/eco_function.rst``, ``runs/second_review_tests.rst``); CI runs the base
revision's checks on every landing.
