====================
Building and testing
====================

The carrier recovery block builds from its own checkout with the installed tools. The
base and every derivative are built from the RTL by the same layout stages, each
derivative with its own settings read after the base's. The second revision is built by
its own stages on the routed base.

What the machine needs
======================

The project needs these on the machine:

* the sign-off command ``signoff`` (version 1.6d) on the path, which is the sign-off tool
  that the project is built for,
* the sky130A PDK with sky130_fd_sc_hd and sky130_sram_macros under ``$PDK_ROOT``,
* Verilator, Yosys, OpenROAD (with ``sta``) and KLayout,
* Python 3 with NumPy,
* the synthesis, layout, simulation and equivalence tools, which the document Tools
  lists with their versions and the steps they run.

Only SIGNOFF PASS from ``signoff`` counts as signed off.

Continuous integration
======================

The test command is ``make ci``, which ``.ci/run`` calls. It runs the sign-off command's
lock, design, bench, mutant and coverage checks, the four-state reset check, the flow
through detailed placement with its stage checks, the floorplan and scan check, the scan
shift simulation, equivalence of the placed netlist with the RTL and the early sign-off
run. Every project check then runs once more on a spoiled input, where it must fail (the
bench's ID check included, on the other revision's vectors).

CI also builds the compact, low-power and dense derivatives and the speed grade through
detailed placement, each with its floorplan check, the early sign-off run and the spare
distance check, and checks that the dense derivative's RTL is the second revision's. The
second revision's layout is not in CI, because it starts from the routed base, which CI
does not build.

Sign-off run
============

``make signoff`` builds both revisions, the four derivatives and the speed grade to GDS
with their hand-off views, runs the full sign-off of every configuration and then the
project's own checks. ``SIGNOFF_FLAGS=--release`` applies the release bars. It runs two
jobs side by side whatever ``-j`` make gets (``SIGNOFF_JOBS``), and ends with each
sign-off's verdict, lock check and peak memory. The clone must sit beside the locked
files, so that each run compares the lock itself.

The sign-offs run in two lanes, one run at a time in each. The base, the second revision,
its metal-only stage and then the two-lane derivative share one lane, and the speed grade
and the compact, low-power and dense derivatives the other. In release 1.6 the revisions
peaked at 19.8 to 22.6 GB, the others at 14.3 to 17.4 GB, and two side by side at
40.2 GB, which leaves about 7 GB of the developers' 47 GB machine (15 cores). That run
took 163 minutes.

Make targets
============

.. list-table:: Make targets
   :header-rows: 1
   :widths: 36 64

   * - Target
     - Result
   * - ``make place``
     - synthesis through detailed placement
   * - ``make bench``, ``make bench-four-state``
     - every testbench run in Verilator or in the four-state simulator
   * - ``make unit``, ``make unit-negative``
     - unit tests against the reference model, and their checks on spoiled copies
   * - ``make cases``, ``make eco-cases``
     - the testbench vectors of each revision from the reference model
   * - ``make bench-id-negative``
     - each revision's bench on the other revision's vectors, which must fail on ID
   * - ``make signoff``
     - both revisions, the four derivatives and the speed grade to GDS, the hand-off
       views, the full sign-off of the base, of the second revision against the base, of
       its metal-only stage against the clamp stage, of each derivative and of the speed
       grade, and the project's own checks (``SIGNOFF_FLAGS=--release`` for the release
       bars)
   * - ``make views``
     - database, GDS, abstract LEF, Liberty and SPEF for each corner, netlist and SDC of
       each revision, derivative and the speed grade, in ``build/views/base/``,
       ``build/views/eco/``, ``build/views/compact/``, ``build/views/lowpower/``,
       ``build/views/fast/``, ``build/views/dense/`` and ``build/views/lanes2/``
   * - ``make eco``
     - the second revision: the clamp stage on the routed base (its layout in
       ``build/eco_clamp/``), then the metal-only ID stage on that (the final layout in
       ``build/eco_layout/``)
   * - ``make eco-check``, ``make eco-check-negative``
     - the change's cells inside the two regions, base cells moved only inside them and
       at most 250 cells added or moved, and the same check on a copy with one added cell
       moved out of its region and on one with a base cell moved, each of which must fail
   * - ``make eco-picture``
     - the loop-filter region after the change, for the documents
   * - ``make eco-equivalence``
     - the final second revision's netlist proved equal to the patched RTL
   * - ``make eco-bench``, ``make eco-unit``, ``make eco-verify``
     - the same on the patched copy of the second revision
   * - ``make loop-stages``
     - the loop's per-stage slack from the sign-off runs of both revisions, the four
       derivatives and the speed grade
   * - ``make clock-tree``
     - clock buffers, insertion delay and skew of every configuration, and both clocks'
       arrivals at every crossing register pair, on their sign-off parasitics; the dense
       and two-lane derivatives' crossings must stay within 0.2 ns
   * - ``make scan-enable-timing``
     - scan_en's fall and rise against the 40 ns shift period on every routed layout, with
       sign-off's parasitics
   * - ``make compact``
     - the compact derivative to GDS (its layout in ``build/compact_layout/``); ``make
       compact-place`` through detailed placement
   * - ``make lowpower``
     - the low-power derivative to GDS (its layout in ``build/lowpower_layout/``); ``make
       lowpower-place`` through detailed placement; ``make lowpower-power`` its power by
       group and unit and its cells by origin
   * - ``make lowpower-unit``, ``make lowpower-bench``, ``make lowpower-lockstep``, ``make
       lowpower-gates-negative``
     - the unit tests and bench runs on its patched copy, its tracking unit against the
       compact derivative's in lock step, and each clock gate's assertion on a spoiled copy
   * - ``make fast``
     - the 90 MHz speed grade to GDS (its layout in ``build/fast_layout/``); ``make
       fast-place`` through detailed placement; ``make fast-power`` its power by group and
       unit and its cells by origin
   * - ``make fast-unit``, ``make fast-bench``, ``make fast-bench-negative``, ``make
       fast-lockstep``, ``make fast-rtl-equivalence``
     - the unit tests and bench runs at 11.11 ns on its patched copy, its own rate_edge
       case on a spoiled copy, its tracking unit against the compact derivative's in lock
       step, and its changed modules proved equal to the compact derivative's
   * - ``make dense``
     - the dense derivative to GDS (its layout in ``build/dense_layout/``); ``make
       dense-place`` through detailed placement; ``make dense-power`` its power by group
       and unit and its cells by origin; ``make dense-repair`` its repair and hold cells by
       cause and net against the target of 22,000
   * - ``make dense-channels``, ``make compact-channels``
     - each channel's routing demand and cell area from the layout's global routes
   * - ``make dense-hold-correlation``, ``make compact-hold-correlation``
     - every endpoint's hold slack near the margin with the flow's parasitics and with
       sign-off's, and their spread
   * - ``make lanes3``
     - the three-lane run (review finding R6)
   * - ``make lanes2``
     - the two-lane derivative to GDS (its layout in ``build/lanes2_layout/``); ``make
       lanes2-place`` through detailed placement; ``make lanes2-power``, ``make
       lanes2-repair``, ``make lanes2-channels`` and ``make lanes2-hold-correlation`` as for
       the dense derivative; ``make dense-slew-causes`` the dense derivative's slew repair
       cells by stage, driver, length and fanout
   * - ``make lanes2-cases``, ``make lanes2-bench``, ``make lanes2-unit``, ``make
       lanes2-unit-negative``, ``make lanes2-last-hypothesis``, ``make lanes2-rate-step``
     - its vectors from the model at two lanes, the bench runs and unit tests on its copy,
       the whole block with the carrier at hypothesis 31, and the RATE_STEP limit of
       0x0130, each with a negative that must fail

The second revision's own layout
================================

For one round after the tracking mends, the second revision was laid out from its
patched RTL by the base's stages and settings, with its pins stage copying the base's pin
shapes (``PIN_DEF``). The final layout no longer needs it. The pins stage's copy and
``scripts/def_drop_pin.py`` stay in the tree outside the build and run at commit 307b1e7,
whose ``make eco`` and ``make eco-pins-negative`` call them.

Repository layout
=================

.. list-table:: Folders
   :header-rows: 1
   :widths: 16 84

   * - Folder
     - Contents
   * - ``rtl/``
     - RTL of the base revision, one module per file; SRAMs, clock gates and reset
       synchronizers behind wrappers
   * - ``eco/``
     - the second revision: patches of the RTL, constraints, bench and tests, and the cut
       modules of the clamp stage
   * - ``lowpower/``
     - the low-power derivative: patches of the RTL (one per clock gate measure) and of the
       unit tests, applied after those of ``eco/``
   * - ``fast/``
     - the 90 MHz speed grade: patches of the RTL (the loop's shorter sums), constraints,
       design description and clamp unit test, applied after those of ``eco/``
   * - ``dense/``
     - the dense derivative: the patch of its layout constraints (scan_en against the shift
       period), applied after those of ``eco/``
   * - ``lanes2/``
     - the two-lane derivative: patches of the RTL (LANES = 2), the design description,
       the bench (watchdogs and sample table) and one unit test's file list, applied after
       those of ``eco/`` and ``dense/``
   * - ``tb/``
     - top-level testbench
   * - ``model/``
     - reference model of both revisions and the vector generator
   * - ``tests/``
     - generated vectors (``cases/``, ``cases/eco/``, the speed grade's ``cases/fast/``,
       the two-lane derivative's ``cases/lanes2/``), unit tests, the three-lane, two-lane
       and four-state benches, the lock-step test of the
       low-power derivative and the speed grade, and the speed grade's RTL proof
   * - ``constraints/``
     - SDC by mode
   * - ``flow/``
     - layout stages, the clamp and metal-only stages of the second revision, the closure
       stage, and settings (the derivatives' in ``settings_compact.tcl``,
       ``settings_lowpower.tcl`` and ``settings_dense.tcl``, the speed grade's in
       ``settings_fast.tcl``)
   * - ``scripts/``
     - project checks and layout support scripts
   * - ``tools/``
     - tool-specific scripts and make includes
   * - ``signoff/``
     - sign-off configuration of the base, the second revision, its metal-only stage, the
       four derivatives and the speed grade, locked limits, generated IR feed points and
       the pending list
   * - ``doc/``
     - specification, interface, review table, integration notes, the loop's final
       structure, the configurations, targets and results, releases, and this note
   * - ``runs/``
     - the runs table, the sign-off figures and the records of runs that decided something
