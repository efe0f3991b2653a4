Release sign-offs
=================

Each release is one ``make -j2 signoff SIGNOFF_FLAGS=--release`` on a fresh
clone of the repository with an empty build folder. It builds every layout from
the RTL to GDS, the hand-off views, runs the full sign-off of every
configuration with the release bars (every check, nothing open), and then the
project's own checks.

Release run on 1575e9a
----------------------

The run was made on a fresh clone of commit ``1575e9a`` beside the locked files, with an
empty build folder, with the command alone, ``make signoff SIGNOFF_FLAGS=--release``,
on the layouts of the tracking mends and the late change on the mended base. It took
376 minutes on this machine, whose sign-offs ran 1.9 to 2.7 times as long as in
release 1.6. It built the base, the second revision's clamp and metal-only stages, the
four derivatives and the speed grade to GDS, ran the full sign-off of the eight
configurations with the release bars in the two lanes of ``make signoff``, and the
project's checks. It is not a release: one step of the build failed, besides the
low-power derivative's listed mutant miss, which is FAIL under the release bars::

   carrier_recovery-base        SIGNOFF PASS   lock PASS  peak_memory_gb 21.2 minutes 72.0 exit 0
   carrier_recovery-eco         SIGNOFF PASS   lock PASS  peak_memory_gb 23.0 minutes 67.5 exit 0
   carrier_recovery-metal       SIGNOFF PASS   lock PASS  peak_memory_gb 21.2 minutes 56.4 exit 0
   carrier_recovery_compact     SIGNOFF PASS   lock PASS  peak_memory_gb 17.2 minutes 54.4 exit 0
   carrier_recovery_lowpower    SIGNOFF FAIL   lock PASS  peak_memory_gb 16.3 minutes 52.7 exit 1
   carrier_recovery_fast        SIGNOFF PASS   lock PASS  peak_memory_gb 18.1 minutes 53.8 exit 0
   carrier_recovery_dense       SIGNOFF PASS   lock PASS  peak_memory_gb 15.8 minutes 34.1 exit 0
   carrier_recovery_lanes2      SIGNOFF PASS   lock PASS  peak_memory_gb 14.7 minutes 28.9 exit 0

Every sign-off compared the lock itself (3 of 3 items each), and each record check
passed (17 of 17 figures, the second revision 18 of 18 with eco_cells 245). The largest
pair that ran side by side was the second revision's ECO stage and the low-power
derivative, 23.0 and 16.3 GB, 39.3 GB together. CI passed on a fresh clone of
``33975d5`` with an empty home folder, in 25 minutes beside this run's last sign-off.

The failed step was ``views-eco``, the second revision's hand-off views: the target still
read the results folder of the second revision's own layout of the round before, which
went when the clamp became the ECO on the mended base again, and the layout tool stopped
with ``ORD-0007 /results/final.odb does not exist``. ``make -k`` went on, so every other
step ran. The target now reads the metal-only stage's results (commit ``59e1565``), and
``make views-eco`` with it, on this run's build folder, wrote the three corners' views of
the final second revision, whose DEF is the released one (``936fa255``).

Every routed DEF came out bit for bit as its record layout, checked by ``make
layout-record-check`` and ``make eco-clamp-check``: the base ``fd355645``, the clamp
stage ``8cc4328a``, the final second revision ``936fa255``, the compact derivative
``29c93b93``, the low-power derivative ``3a32cf4d``, the speed grade ``76271edb``, the
dense derivative ``6ac78702`` and the two-lane derivative ``d5377c44``.

The sign-off figures, each as in the configuration's record run:

=========================== ======= ========= ======== ========= ===========================
Run                         Checks  Setup ns  Hold ns  Power mW  Note
=========================== ======= ========= ======== ========= ===========================
carrier_recovery-base       31      +1.036    +0.172   112.34
carrier_recovery-eco        32      +0.617    +0.035   112.38    frozen 5 of 5, eco_cells 245
carrier_recovery-metal      32      +0.617    +0.035   112.38    frozen 4 of 4, 8 nets rerouted
carrier_recovery_compact    31      +1.004    +0.233   115.10
carrier_recovery_lowpower   30      +0.300    +0.202   89.92     mutants 25 of 30 against 26
carrier_recovery_fast       31      +0.197    +0.198   130.75    at 11.11 ns
carrier_recovery_dense      31      +0.510    +0.133   114.86
carrier_recovery_lanes2     31      +0.997    +0.118   97.80
=========================== ======= ========= ======== ========= ===========================

The low-power derivative's mutant check caught 25 of 30 against 26, with the survivors 7,
16, 20 and 28 of the compact derivative and 23, which inverts the clock into lane 3's
write-port gate (``signoff/pending``). Its drc passed.

Every other project check of ``make signoff`` passed in the same run. Among them: the
equivalence of each final netlist with its RTL, with no exception for unknowns (compact,
low-power, speed grade, dense and two-lane derivatives, and ``make eco-equivalence`` on the
second revision, each ``Verdict: EQUIVALENT``); ``eco-check`` (245 cells added, none moved
or removed, 19 resized, four spare gates reconnected; 235 in the loop-filter region and 10
in the AXI register region) and its negative; the spare distance check (compact 287.9 um,
low-power 290.8, speed grade 299.7, dense 245.5, two-lane 265.3, against 300); the repair
target of the two-lane derivative (10,858 cells against 22,000) and the dense
derivative's negative; the floorplan, scan shift and four-state reset checks of every
layout; and ``make clock-tree``, whose crossing bound passed on the dense derivative
(-0.133 to 0.196 ns and -0.125 to 0.052 ns) and the two-lane derivative (-0.144 to 0.055
ns and -0.018 to 0.156 ns) at the slow corner, with its negative failing. ``make
loop-stages`` reported the slack of the loop update's nine stages on every layout.

Release 1.6
-----------

The run was made on a fresh clone of commit ``d329ed7`` beside the locked files, with an
empty build folder, with the command alone, ``make signoff SIGNOFF_FLAGS=--release``. It
took 163 minutes (9,769 s). It built the base, the second revision's clamp and metal-only
stages, the four derivatives and the speed grade to GDS, the hand-off views of all seven
layouts (the two-lane derivative's in ``build/views/lanes2/``), ran the full sign-off of
the eight configurations with the release bars in the two lanes of ``make signoff``, and
every project check, in the one command. Its only failing step was the final verdict
table, since the low-power derivative's listed mutant miss is FAIL under the release
bars, as in releases 1.3 to 1.5::

   carrier_recovery-base        SIGNOFF PASS   lock PASS  peak_memory_gb 20.8 minutes 27.2 exit 0
   carrier_recovery-eco         SIGNOFF PASS   lock PASS  peak_memory_gb 21.8 minutes 29.1 exit 0
   carrier_recovery-metal       SIGNOFF PASS   lock PASS  peak_memory_gb 23.2 minutes 26.8 exit 0
   carrier_recovery_compact     SIGNOFF PASS   lock PASS  peak_memory_gb 15.9 minutes 20.5 exit 0
   carrier_recovery_lowpower    SIGNOFF FAIL   lock PASS  peak_memory_gb 17.4 minutes 21.8 exit 1
   carrier_recovery_fast        SIGNOFF PASS   lock PASS  peak_memory_gb 16.5 minutes 22.0 exit 0
   carrier_recovery_dense       SIGNOFF PASS   lock PASS  peak_memory_gb 17.0 minutes 17.3 exit 0
   carrier_recovery_lanes2      SIGNOFF PASS   lock PASS  peak_memory_gb 14.2 minutes 14.8 exit 0

Every sign-off compared the lock itself (3 of 3 items each). The two-lane derivative's
sign-off ran last in the lane of the second revision's three, after the other lane had
ended. The largest pair that ran side by side was the metal-only stage and the dense
derivative, 23.2 and 17.0 GB, 40.2 GB together.

Every released DEF came out bit for bit: the base, the clamp stage, the final second
revision, the compact and low-power derivatives, the speed grade and the dense derivative
(``2811af4c``, ``f6e4f00a``, ``f74c7bfa``, ``5cd4606b``, ``a6543896``, ``ca865683``,
``0a1d62ca``), all seven checked by ``make layout-record-check`` and ``make
eco-clamp-check``. The two-lane derivative's final DEF is ``1020664e``, the same as in its
record run.

Two-lane derivative, run ``carrier_recovery_lanes2``:

::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  bench        16 of 16 items passed, 24 s
   PASS  electrical   19 of 19 items passed, 127 s
   PASS  slack        45 of 45 items passed, 131 s
   PASS  ir           2 of 2 items passed, 332 s
   PASS  routing      6 of 6 items passed, 393 s
   PASS  mutants      4 of 4 items passed, 529 s
   PASS  lvs          11 of 11 items passed, 606 s
   PASS  drc          3 of 3 items passed, 884 s
   PASS  record       17 of 17 items passed, 0 s
   figures: bench_acq_cycles=43525 bench_input_stall_cycles=0 synth_cells=41912 die_area_um2=3.8771e+06
     core_area_um2=3.5931e+06 cell_area_um2=5.8358e+05 wire_length_um=2.9354e+06 power_mw=95.629
     period_ns=12.82 setup_slack_ns=1.0344 hold_slack_ns=0.12322
   SIGNOFF PASS carrier_recovery_lanes2: 31 passed; not applicable: frozen, levels, faults

The other seven runs gave their release 1.5 figures, each record check passing: base
setup +1.389 ns and hold +0.191 ns; second revision +0.189 and +0.193 ns; compact
derivative +1.1705 and +0.23708 ns, 111.31 mW; low-power derivative 89.131 mW and the
mutants 25 of 30 against 26; speed grade +0.40739 and +0.20877 ns at 11.11 ns; dense
derivative +0.39397 and +0.11645 ns, 114.29 mW.

The project's own checks in the same run passed: those of release 1.5, and on the
two-lane derivative the floorplan check on its routed layout, the scan shift of every
chain, the gate-level four-state reset check, the spare distance check (43 groups, 283.3
um), the equivalence of its final netlist with its own RTL (the equivalence check's
verdict EQUIVALENT), the repair target (17,485 cells against 22,000), its hold correlation
(sign-off at most 0.081 ns under the flow against the 0.1 ns margin), its channel table,
its bench runs and unit tests at two lanes with their negatives, the whole-block run at
hypothesis 31 and its negative, and the RATE_STEP limit at 0x0130 with its negative at
0x017C; and the dense derivative's slew causes. ``make clock-tree`` reported the two-lane
derivative's crossings within its 0.2 ns bound (-0.136 to +0.120 ns at the slow corner),
``make scan-enable-timing`` timed scan_en against the shift period on all seven routed
layouts, and the per-stage loop slack and the power splits came out as in the record
runs.

Release 1.5
-----------

The run was made on a fresh clone of commit ``ead22a9`` beside the locked files, with an
empty build folder, with the command alone, ``make signoff SIGNOFF_FLAGS=--release``. It
took 173 minutes (10,364 s). It built the base, the second revision's clamp and
metal-only stages, the three derivatives and the speed grade to GDS, the hand-off views
of all six layouts (the dense derivative's in ``build/views/dense/``), ran the full
sign-off of the seven configurations with the release bars in the two lanes of ``make
signoff``, and every project check, in the one command. Its only failing step was the
final verdict table, since the low-power derivative's listed mutant miss is FAIL under the
release bars, as in releases 1.3 and 1.4::

   carrier_recovery-base        SIGNOFF PASS   lock PASS  peak_memory_gb 19.8 minutes 35.5 exit 0
   carrier_recovery-eco         SIGNOFF PASS   lock PASS  peak_memory_gb 22.6 minutes 36.4 exit 0
   carrier_recovery-metal       SIGNOFF PASS   lock PASS  peak_memory_gb 21.6 minutes 33.2 exit 0
   carrier_recovery_compact     SIGNOFF PASS   lock PASS  peak_memory_gb 16.8 minutes 26.4 exit 0
   carrier_recovery_lowpower    SIGNOFF FAIL   lock PASS  peak_memory_gb 17.0 minutes 27.7 exit 1
   carrier_recovery_fast        SIGNOFF PASS   lock PASS  peak_memory_gb 16.6 minutes 29.7 exit 0
   carrier_recovery_dense       SIGNOFF PASS   lock PASS  peak_memory_gb 17.4 minutes 22.1 exit 0

Every sign-off compared the lock itself (3 of 3 items each), so each passed one check more
than in release 1.4. The verdict table fails a run whose lock check is not PASS; on a copy
of the dense derivative's log with its lock line set to not applicable it failed, and on
the log itself it passed. The lanes kept the second revision's three runs apart from the
four of the speed grade and the derivatives: the largest pair that could run side by side
was 22.6 and 17.4 GB, 40.0 GB together.

Every released DEF came out bit for bit: the base, the clamp stage, the final second
revision, the compact and low-power derivatives (``2811af4c``, ``f6e4f00a``,
``f74c7bfa``, ``5cd4606b``, ``a6543896``) and the speed grade (``ca865683``), all six
checked by ``make layout-record-check`` and ``make eco-clamp-check``. The dense
derivative's final DEF is ``0a1d62ca``, the same as in its record run.

Dense derivative, run ``carrier_recovery_dense``:

::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  bench        16 of 16 items passed, 49 s
   PASS  electrical   19 of 19 items passed, 153 s
   PASS  slack        45 of 45 items passed, 155 s
   PASS  routing      6 of 6 items passed, 501 s
   PASS  ir           2 of 2 items passed, 528 s
   PASS  mutants      4 of 4 items passed, 650 s
   PASS  lvs          11 of 11 items passed, 792 s
   PASS  drc          3 of 3 items passed, 1317 s
   PASS  record       17 of 17 items passed, 0 s
   figures: bench_acq_cycles=27141 bench_input_stall_cycles=0 synth_cells=43833 die_area_um2=4.5183e+06
     core_area_um2=4.2113e+06 cell_area_um2=6.4157e+05 wire_length_um=3.6025e+06 power_mw=114.29
     period_ns=12.82 setup_slack_ns=0.39397 hold_slack_ns=0.11645
   SIGNOFF PASS carrier_recovery_dense: 31 passed; not applicable: frozen, levels, faults

The other six runs gave their release 1.4 figures, each record check passing: base
setup +1.389 ns and hold +0.191 ns; second revision against the base +0.189 and +0.193
ns, frozen 5 of 5, 246 cells; its metal-only stage frozen 4 of 4; compact derivative
+1.1705 and +0.23708 ns, 111.31 mW; low-power derivative 89.131 mW and the mutants 25 of
30 against 26; speed grade +0.40739 and +0.20877 ns at 11.11 ns, 121.84 mW.

The project's own checks in the same run passed: those of release 1.4, and on the dense
derivative the floorplan check on its routed layout, the scan shift of every chain, the
gate-level four-state reset check, the spare distance check (56 groups, 260.5 um), the
equivalence of its final netlist with its own RTL (``Verdict: EQUIVALENT``), the identity
of its RTL, bench and design description with the second revision's and its negative, the
repair target (17,873 cells against 22,000) and its negative, its hold correlation (sign-off
at most 0.064 ns under the flow against the 0.1 ns margin) and its negative, and the
channel tables of both derivatives. ``make scan-enable-timing`` timed scan_en against the
shift period on all six routed layouts (integration notes, scan enable timing) and its
negative failed. ``make clock-tree`` reported every configuration's trees and crossings,
the dense derivative's within its 0.2 ns bound (-0.150 to +0.071 ns at the slow corner),
and its negative on the compact derivative failed at 0.1 ns. The per-stage loop slack and
the power splits came out as in the record runs.

The clock tree report's crossing rows, at ss_100C_1v60, the arrival difference at the
crossing register pairs (capture minus launch, ns)::

   configuration   clk_axi to clk_core   clk_core to clk_axi
   base            -0.043 to +0.040      -0.031 to +0.031
   eco             -0.042 to +0.075      -0.064 to +0.031
   compact         -0.194 to -0.037      +0.084 to +0.179
   lowpower        +0.180 to +0.330      -0.276 to -0.183
   fast            -0.048 to +0.084      -0.023 to +0.041
   dense           -0.150 to +0.037      -0.095 to +0.071

Release 1.4
-----------

The run was made on a fresh clone of commit ``24b30e2`` with an empty build folder,
with the command alone, ``make signoff SIGNOFF_FLAGS=--release``, which runs two jobs
side by side (``SIGNOFF_JOBS``). It took 146 minutes. It built the base, the second
revision's clamp and metal-only stages, both derivatives and the speed grade to GDS, the
hand-off views of all five layouts (the speed grade's in ``build/views/fast/`` from its
90 MHz constraints), ran the full sign-off of the six configurations with the release
bars, and every project check, the clock tree report, the per-stage loop slack and both
power splits, in the one command. Its only failing step was the final verdict table,
since the low-power derivative's listed mutant miss is FAIL under the release bars, as in
release 1.3::

   carrier_recovery-base        SIGNOFF PASS   peak_memory_gb 20.7 minutes 33.9 exit 0
   carrier_recovery-eco         SIGNOFF PASS   peak_memory_gb 22.8 minutes 39.8 exit 0
   carrier_recovery-metal       SIGNOFF PASS   peak_memory_gb 23.1 minutes 39.5 exit 0
   carrier_recovery_compact     SIGNOFF PASS   peak_memory_gb 17.2 minutes 24.2 exit 0
   carrier_recovery_lowpower    SIGNOFF FAIL   peak_memory_gb 16.6 minutes 26.0 exit 1
   carrier_recovery_fast        SIGNOFF PASS   peak_memory_gb 16.7 minutes 26.9 exit 0

The clone lay under ``/var/cache``, away from the folder that holds the locked files, so
every sign-off's lock check had nothing to compare with and stood as not applicable (each
run passed one check fewer than in release 1.3 for that reason). The lock was compared
instead on a clone of the same commit beside the locked files: ``signoff lock`` gave LOCK
PASS (0 of 8 locked files missing or changed), and ``signoff run ... --only lock`` passed
3 of 3 for the base, compact, low-power and speed grade configurations.

The base's, the clamp stage's, the final second revision's, the compact derivative's and
the low-power derivative's DEFs came out bit for bit as in the release 1.3 record
(``2811af4c``, ``f6e4f00a``, ``f74c7bfa``, ``5cd4606b``, ``a6543896``), which ``make
layout-record-check`` and ``make eco-clamp-check`` require. The speed grade's final DEF
is ``ca865683``, the same as in its record run.

Speed grade, run ``carrier_recovery_fast``:

::

   PASS  bench        16 of 16 items passed, 73 s
   PASS  equiv        6 of 6 items passed, 181 s
   PASS  electrical   19 of 19 items passed, 264 s
   PASS  slack        45 of 45 items passed, 274 s
   PASS  power        4 of 4 items passed, 604 s
   PASS  ir           2 of 2 items passed, 675 s
   PASS  mutants      4 of 4 items passed, 711 s
   PASS  drc          3 of 3 items passed, 1605 s
   PASS  record       17 of 17 items passed, 0 s
   figures: bench_acq_cycles=27141 bench_input_stall_cycles=0 synth_cells=46960 die_area_um2=4.9092e+06
     core_area_um2=4.589e+06 cell_area_um2=6.388e+05 wire_length_um=3.1774e+06 power_mw=121.84
     period_ns=11.11 setup_slack_ns=0.40739 hold_slack_ns=0.20877
   SIGNOFF PASS carrier_recovery_fast: 30 passed; not applicable: lock, frozen, levels, faults

Base revision, run ``carrier_recovery-base``: SIGNOFF PASS, 30 passed, record 17 of 17,
setup +1.389 ns, hold +0.191 ns. Final second revision against the base, run
``carrier_recovery-eco``: SIGNOFF PASS, 31 passed, frozen 5 of 5, record 18 of 18, setup
+0.189 ns, hold +0.193 ns. Final second revision against the clamp stage, run
``carrier_recovery-metal``: SIGNOFF PASS, 31 passed, frozen 4 of 4, goals 8 of 8, record 17
of 17. Compact derivative, run ``carrier_recovery_compact``: SIGNOFF PASS, 30 passed,
record 17 of 17 (111.31 mW, setup +1.1705 ns). Low-power derivative, run
``carrier_recovery_lowpower``: 29 passed, record 17 of 17 (89.131 mW), mutants 25 of 30
against 26, listed in signoff/pending, so FAIL under the release bars.

The project's own checks in the same run passed: those of release 1.3 on the revisions
and both derivatives, and on the speed grade the floorplan check on its routed layout,
the scan shift of every chain, the gate-level four-state reset check, the spare distance
check (53 groups, 293.3 um), the equivalence of its final netlist with its own RTL
(``Verdict: EQUIVALENT``), the RTL proof of its changed modules against the compact
derivative's and its spoiled copy, its unit tests, the lock-step test with its negatives,
the bench at 11.11 ns on the second revision's twelve runs and its own rate_edge, and
that run's failure on the spoiled lower window sum. The clock tree report gave the
speed grade's clk_core 777 buffers and 4 gates, 4.675 / 4.786 / 5.080 ns and 0.405 ns of
skew at ss_100C_1v60, the per-stage loop slack and the power split came out as in the
record run (run record of the speed grade), and ``make signoff`` ran both the clock tree
report and the low-power power split itself, whatever the verdicts.

Release 1.3
-----------

The run was made on a fresh clone of commit ``db3d58a`` with an empty build folder
(``make -k -j3 signoff SIGNOFF_FLAGS=--release``). It built the base, the second
revision's clamp and metal-only stages and both derivatives to GDS, the hand-off views
of all four layouts, and ran the full sign-off of the five configurations with the
release bars. Three sign-offs side by side ran the machine out of memory, and the
kernel killed the second revision's (``carrier_recovery-eco``) after its frozen check;
it was run again alone in the same clone with the same command once the others had
ended (``signoff run signoff/carrier_recovery.toml -D variant=eco ... --release``, 37 minutes, SIGNOFF PASS). Make left out the two targets that wait for that run and for
the low-power derivative's (the clock tree report and ``lowpower-power``); their
scripts were run by hand on the run's parasitics and power table, as below.

The base's, the clamp stage's, the final second revision's and the compact
derivative's DEFs came out bit for bit as in release 1.2 (``2811af4c``, ``f6e4f00a``,
``f74c7bfa``, ``5cd4606b``), which ``make layout-record-check`` and ``make
eco-clamp-check`` require. The low-power derivative's final DEF is ``a6543896``, the
same as in its record run.

Low-power derivative, run ``carrier_recovery_lowpower``: every check passed but the
mutants, which the pending list names; under the release bars nothing may be open, so
the verdict is FAIL, where without them it would be OPEN.

::

   PASS  electrical   19 of 19 items passed
   PASS  slack        45 of 45 items passed
   PASS  clocks       16 of 16 items passed
   PASS  power        4 of 4 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed, 1655 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   FAIL  mutants      fail all: 83.333 % (at least 85), 25 of 30 caught [open: 25 of 30 caught against 26: ...]
   figures: bench_acq_cycles=27141 bench_input_stall_cycles=0 synth_cells=43579 die_area_um2=4.8795e+06
     core_area_um2=4.5603e+06 cell_area_um2=6.4845e+05 wire_length_um=3.4284e+06 power_mw=89.131
     setup_slack_ns=0.29244 hold_slack_ns=0.23291
   SIGNOFF FAIL carrier_recovery_lowpower (not signed off): 30 passed; failed: mutants; not applicable: frozen, levels, faults

Compact derivative, run ``carrier_recovery_compact``: SIGNOFF PASS, 31 passed, record
17 of 17, its figures as in release 1.2 (111.31 mW, setup +1.1705 ns, hold +0.23708
ns). Base revision, run ``carrier_recovery-base``: SIGNOFF PASS, 31 passed, record 17
of 17, setup +1.389 ns, hold +0.191 ns. Final second revision against the base, run
``carrier_recovery-eco`` (the run made alone): SIGNOFF PASS, 32 passed, frozen 5 of 5,
eco_cells 246, record 18 of 18, setup +0.189 ns, hold +0.193 ns. Final second revision
against the clamp stage, run ``carrier_recovery-metal``: SIGNOFF PASS, 32 passed, frozen
4 of 4, goals 8 of 8.

The project's own checks in the same run passed: those of release 1.2 on the two
revisions and the compact derivative (its spare distance check now along the routing
grid, 291.7 um, and 3,111.2 um on the base's layout, which fails as it must), and on
the low-power derivative the floorplan check on its routed layout, the scan shift of
every chain, the gate-level four-state reset check, the spare distance check (294.5
um), the equivalence of its final netlist with its own RTL (``Verdict: EQUIVALENT``),
its unit tests on the patched copy, the lock-step comparison of its tracking unit with
the compact derivative's and its three negatives, and the four spoiled copies on which
each gate's assertion must stop the workload run.

The clock tree report, by hand with ``scripts/clock_tree.tcl`` as ``make clock-tree``
runs it, on each run's parasitics, here clk_core at ss_100C_1v60 in the second
revision, the compact derivative and the low-power derivative, all three as in the
record runs::

   #clock   buffers inverters gates loads registers macro_pins minimum    mean maximum    skew     setup
   clk_core     400         0     4     0      6602         20   4.442   4.612   4.856   0.414     2.521
   clk_core     561         0     4     1      6602         20   4.039   4.168   4.728   0.690     2.847
   clk_core     623         0    26     0      6602         20   5.710   5.939   6.461   0.751     3.749

``scripts/power_breakdown.py`` on the low-power derivative's power table of the run gave
the split of its record run figure for figure, and ``scripts/loop_stages.tcl`` on its
parasitics the per-stage slack of the loop structure note.``make eco-equivalence``, run on the same clone after the release run,
proved the final second revision's netlist equal to the patched RTL (``Verdict:
EQUIVALENT``).

Release 1.2
-----------

The run was made on a fresh clone of commit ``2d5458e`` with an empty build folder,
and took 69 minutes (``make -j2``), ending with exit 0. It built the base, the second
revision's clamp and metal-only stages and the compact derivative to GDS, the hand-off
views of all three layouts, and ran the full sign-off of the four configurations with
the release bars. A first attempt at the same commit stopped when the machine's disk
filled up (``close for final.odb failed``) and was started again from an empty folder
after old build folders were removed.

The base's, the clamp stage's and the final second revision's DEFs came out bit for
bit as in release 1.1 (``2811af4c``, ``f6e4f00a``, ``f74c7bfa``), which ``make
layout-record-check`` and ``make eco-clamp-check`` require, after the stage scripts
took the derivative's settings. Their views are those of the run after release 1.1,
file for file, except the two GDS files, which differ only in the library and
structure dates that KLayout writes (compared record by record). The derivative's
final DEF is ``5cd4606b``, the same as in its record run. The record check compared
the main figures of every configuration with ``runs/signoff.csv`` and passed.

Compact derivative, run ``carrier_recovery_compact``:

::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  antenna      1 of 1 items passed, 96 s
   PASS  equiv        6 of 6 items passed, 106 s
   PASS  electrical   19 of 19 items passed, 195 s
   PASS  slack        45 of 45 items passed, 197 s
   PASS  drc          3 of 3 items passed, 1358 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   figures: bench_acq_cycles=27141 bench_input_stall_cycles=0 synth_cells=43432 die_area_um2=4.8795e+06
     core_area_um2=4.5603e+06 cell_area_um2=6.3607e+05 wire_length_um=3.2131e+06 power_mw=111.31
     setup_slack_ns=1.1705 hold_slack_ns=0.23708
   SIGNOFF PASS carrier_recovery_compact: 31 passed; not applicable: frozen, levels, faults

Base revision, run ``carrier_recovery-base``: SIGNOFF PASS, 31 passed, record 17 of
17, setup +1.389 ns, hold +0.191 ns. Final second revision against the base, run
``carrier_recovery-eco``: SIGNOFF PASS, 32 passed, frozen 5 of 5, eco_cells 246,
record 18 of 18, setup +0.189 ns, hold +0.193 ns. Final second revision against the
clamp stage, run ``carrier_recovery-metal``: SIGNOFF PASS, 32 passed, frozen 4 of 4,
goals 8 of 8 (``nets_rerouted = 12``), record 17 of 17.

The project's own checks in the same run, all passed: those of release 1.1 on the two
revisions, and on the derivative the floorplan check on its routed layout (3:2,
59.94%, keep-out, pin sides, macros, layers, chains of 943 and 944 on clk_core and 110
on clk_axi), the scan shift of every chain, the gate-level four-state reset check and
its negative (which failed as it must, on ``dem_valid``), the spare distance check, and
its failure on the base's layout, in that order::

   spare groups: 50 groups, 70210 cells; largest distance 220.5 um (limit 300 um), from clkbuf_leaf_42_u_rate_search__0211_ at (529.5, 1411.7) um
   spare groups: 2 groups, 68875 cells; largest distance 2362.7 um (limit 300 um), from load_slew26777 at (92.9, 2050.9) um

the equivalence of its final netlist with the patched RTL (``Verdict: EQUIVALENT``),
and the clock tree report, here clk_core at ss_100C_1v60 in the second revision and
then in the derivative::

   #clock   buffers inverters gates loads registers macro_pins minimum    mean maximum    skew     setup
   clk_core     400         0     4     0      6602         20   4.442   4.612   4.856   0.414     2.521
   clk_core     561         0     4     1      6602         20   4.039   4.168   4.728   0.690     2.847

``make loop-stages`` on the run's parasitics gave every per-stage figure of the two
revisions as in release 1.1, and the derivative's as in its record run.

Each sign-off comparison of a netlist with its RTL noted that about 1,070 of its
20,770 compare points (the FFT's bank write data) rest on 20,000 random cycles, for
the base (1,069), the second revision (1,090) and the derivative (1,065); the
derivative's final netlist is also proved equal in full by the project's equivalence
check in the same run, and ``make eco-equivalence``, run on the same clone after the
release run, proved the final second revision's netlist equal to the patched RTL
(``Verdict: EQUIVALENT``). CI (``.ci/run``, empty home folder) passed on a fresh
clone of the release commit in 7.5 minutes.

Release 1.1
-----------

The run was made on a fresh clone of commit ``0bfcf30`` with an empty build
folder, and took 72 minutes (``make -j2``, the base's and the second revision's
sign-off side by side, then the metal-only configuration's), ending with exit 0.
It built the base, the second revision's clamp stage on the routed base, and its
metal-only ID stage on the clamp stage's layout, then the hand-off views of the
base and of the final second revision.

Every layout came out bit for bit as before: the base's final DEF as in release 1.0
(``2811af4c``), the clamp stage's as release 1.0's second revision (``f6e4f00a``,
which ``make eco-clamp-check`` requires), and the final second revision's as in
the metal-only stage's first run (``f74c7bfa``). The record check compared every
main figure of each configuration with ``runs/signoff.csv`` and passed.

Base revision, run ``carrier_recovery-base``:

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  equiv        6 of 6 items passed, 123 s
   PASS  slack        45 of 45 items passed, 349 s
   PASS  lvs          11 of 11 items passed, 1193 s
   PASS  drc          3 of 3 items passed, 2049 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   figures: bench_acq_cycles=27141 bench_input_stall_cycles=0 synth_cells=45847 die_area_um2=6.4965e+06
     power_mw=109.26 setup_slack_ns=1.3889 hold_slack_ns=0.19089
   SIGNOFF PASS carrier_recovery-base: 31 passed; not applicable: frozen, levels, faults

Final second revision against the base, run ``carrier_recovery-eco``:

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  equiv        6 of 6 items passed, 154 s
   PASS  slack        45 of 45 items passed, 385 s
   PASS  frozen       5 of 5 items passed, 438 s
   PASS  drc          3 of 3 items passed, 2108 s
   PASS  goals        5 of 5 items passed, 0 s
           note: cells_removed = 0, with no bound
           note: cells_resized = 25, with no bound
   PASS  record       18 of 18 items passed, 0 s
   figures: bench_acq_cycles=27141 bench_input_stall_cycles=0 synth_cells=43987 die_area_um2=6.4965e+06
     power_mw=109.31 setup_slack_ns=0.18902 hold_slack_ns=0.19306 eco_cells=246
   SIGNOFF PASS carrier_recovery-eco: 32 passed; not applicable: levels, faults

Final second revision against the clamp stage, run ``carrier_recovery-metal``:

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  equiv        6 of 6 items passed, 162 s
   PASS  slack        45 of 45 items passed, 299 s
   PASS  frozen       4 of 4 items passed, 384 s
   PASS  drc          3 of 3 items passed, 2034 s
   PASS  goals        8 of 8 items passed, 0 s
           note: nets_rerouted = 12, with no bound
   PASS  record       17 of 17 items passed, 0 s
   figures: bench_acq_cycles=27141 bench_input_stall_cycles=0 synth_cells=43987 die_area_um2=6.4965e+06
     power_mw=109.31 setup_slack_ns=0.18902 hold_slack_ns=0.19306
   SIGNOFF PASS carrier_recovery-metal: 32 passed; not applicable: levels, faults

The project's own checks in the same run, all passed: the four-state reset check
on both revisions' RTL, the three-lane run, the scan shift through every chain of
the placed and routed base and of the final second revision, the floorplan check
on the placed and routed base and on the final second revision (chains 942 to 945
there), the clamp stage's DEF checksum, the tap finder with the two IDs swapped
(which failed as it must, ``does not read bit 0 of ID``), and the check that the
second revision stays in its regions within 250 cells::

   check_eco: 246 cells added, 0 moved, 0 removed, 25 resized (limit 250 added and moved)
   check_eco: 4 spare gates reconnected, counted as neither added nor moved: spare_axi__inv_2_5
     spare_axi__mux2_2_2 spare_axi__mux2_2_6 spare_axi__nand2_2_7
   check_eco: PASS

with that check failing on a copy with one added cell moved out. Two of the four
reconnected spares are the clamp stage's, two the ID change's.

``make loop-stages`` on the three runs' parasitics gave every per-stage slack of the
loop structure note unchanged. The base views were built from the same database,
bit for bit, by the same script as in release 1.0 (1.0's view files were not kept, so
they were not compared file by file); a second ``make views-base`` in the same clone
gave all twelve files again bit for bit.

Not covered by this run: the unit tests, the top-level bench in the four-state
simulator and ``make bench-id-negative``, which ran on their own while the change
was made (``runs/second_review_tests.rst``, ``runs/metal_eco.rst``), and
``make eco-equivalence`` (the equivalence check, EQUIVALENT on the same final
netlist). CI
(``.ci/run`` on a fresh clone of ``0bfcf30`` with an empty home folder) passed in
427 s.

After release 1.1
~~~~~~~~~~~~~~~~~

The later commits add ``make metal-negative`` to ``make signoff`` and share code
between the tap finders and between the two sign-off recipes of the second
revision. The same command on a fresh clone of commit ``7122212`` took 77 minutes
and ended with exit 0: SIGNOFF PASS for ``carrier_recovery-base`` (31 passed),
``carrier_recovery-eco`` (32) and ``carrier_recovery-metal`` (32), each with its
record compared, the same final DEFs (``2811af4c``, ``f6e4f00a``, ``f74c7bfa``), and
every own check, among them the new negative::

   metal: the spares miss timing (setup 2.352 ns, hold 0.276 ns, 6 slew, capacitance
   or fanout violations), with the decode 100.9 um from the gates

Release 1.0
-----------

The run was made on a clean checkout of commit ``7e79d25``. It built the base
from the RTL to GDS, the second revision by the ECO stage on that routed base,
the hand-off views of both into ``build/views/base/`` and
``build/views/eco/``, ran the full sign-off of each revision with the release
bars, and then the project's own checks on both. It took 44 minutes with the
two sign-off runs side by side, and make ended with exit 0. Release 1.0 is
commit ``7f2e730``, which adds this record and the documents; its build inputs
are those of ``7e79d25``.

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

Second revision (the clamp alone, ID 0x4352_0001), run ``carrier_recovery-eco``:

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

Not covered by that run: the unit tests (``make unit``, ``make eco-unit``) and
the four-state bench runs, which ran on their own during that work
(``runs/eco_function.rst``, ``runs/second_review_tests.rst``); CI runs the base
revision's checks on every landing. Release 1.0's second revision read
0x4352_0001 in its ID register, the base's value, which release 1.1 corrects.
