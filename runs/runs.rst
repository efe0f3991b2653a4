Runs
====

One row for each run that reached a stage worth recording. Slack is at
ss_100C_1v60 with 5% OCV and 0.4 ns setup uncertainty, ideal clocks before the
tree and extracted after routing (the routed row is the sign-off command's
own slack check). Hold is at ff_n40C_1v95 and is not judged before the
clock tree. Overflow is the trial global
route's final figure. Area is the core with the placed cells, taps, spares and
repair buffers. Up to the second layout, figures rest on the typical-only
SRAM Liberty; from run ``base1`` on they rest on slow and fast SRAM views
derived from it. Either way they are estimates for every path that touches a
macro.

=========================== ============ ================ ========= ======== ====== ========== ===== ==========================================
Run                         Commit       Stage reached    WNS (ns)  TNS (ns) Hold   Overflow   DRC   Area
=========================== ============ ================ ========= ======== ====== ========== ===== ==========================================
`first placement`_          60d923f      detailed place   +1.000    0.000    n/a    0          n/a   core 3019 x 2013 um, 47.9% placed
`handoff path`_             bef21be      detailed place   +0.664    0.000    n/a    0          n/a   core 3024 x 2016 um, 47.8% placed
`first route`_              ea10edf      GDS              +0.272    0.000    +0.193 0          0     core 3024 x 2016 um, 48.7% placed
`first signoff`_            bf8d826      sign-off         +0.277    0.000    +0.225 0          10    core 3024 x 2016 um, 48.4% placed
`first signoff`_            a7cf250      sign-off         +0.822    0.000    +0.164 0          0     core 3024 x 2016 um, 48.4% placed
`second layout`_ (1)        d97f8a5      GDS              +0.093    0.000    +0.229 0          0     core 3032 x 2021 um, 48.5% placed
`second layout`_ (2)        d97f8a5      GDS              -1.975    -679.3   +0.214 0          0     core 3032 x 2021 um, 48.5% placed
`second layout`_ (3)        e9f6942      GDS              +0.411    0.000    +0.201 0          0     core 3032 x 2021 um, 48.4% placed
`SRAM corners`_ (base1)     1d1a87e      sign-off         +1.389    0.000    +0.191 0          0     core 3032 x 2021 um, 48.7% placed
`ECO stage`_ (first cut)    none         GDS              -1.867    -42.0    +0.137 0          n/a   296 cells added, of them 99 by the tool's repair
`ECO stage`_ (eco)          86d1a49      sign-off         +0.189    0.000    +0.193 0          0     246 cells added in the two regions, none moved
`release`_ 1.0 (base)       7e79d25      sign-off         +1.389    0.000    +0.191 0          0     core 3032 x 2021 um, 48.7% placed
`release`_ 1.0 (eco)        7e79d25      sign-off         +0.189    0.000    +0.193 0          0     246 cells added in the two regions, none moved
`metal-only stage`_ (1)     none         stage stopped    n/a       n/a      n/a    n/a        n/a   ODB-0370: a spare's input could not be disconnected
`metal-only stage`_ (2)     none         GDS              +0.197    0.000    +0.202 0          0     2 spares reconnected; 6 slew violations on the ID decode net
`metal-only stage`_ (3)     a88f23d      GDS              +0.197    0.000    +0.202 0          0     2 spares reconnected, 11 nets rerouted, no cell changed
`release`_ 1.1 (base)       0bfcf30      sign-off         +1.389    0.000    +0.191 0          0     core 3032 x 2021 um, 48.7% placed
`release`_ 1.1 (eco)        0bfcf30      sign-off         +0.189    0.000    +0.193 0          0     246 cells added, none moved; ID by 2 spares
`release`_ 1.1 (metal)      0bfcf30      sign-off         +0.189    0.000    +0.193 0          0     no cell changed against the clamp stage
`release`_ after 1.1        7122212      sign-off         +0.189    0.000    +0.191 0          0     all three configurations again, same layouts; worst slack of the three
`compact`_ (R0 rows)        55d9e74      global route     -0.974    -14.302  +0.225 0          n/a   core 2616 x 1744 um, 64.7%; 144% in the tightest area
`compact`_ (R0 rows)        55d9e74      GDS              +0.119    0.000    +0.202 0          0     sign-off stopped: 80 slew misses, 1 antenna net
`compact`_ (upper row MX)   9ea094c      global route     +0.916    0.000    +0.232 0          n/a   core 2616 x 1744 um, 64.7%; 114% in the tightest area
`compact`_ (compact2)       9ea094c      sign-off         +1.170    0.000    +0.237 0          0     failed: 1 antenna net, 4 slew pins just over
`compact`_ (compact3)       80c39c5      sign-off         +1.170    0.000    +0.237 0          0     closure stage; every check passed but record
`compact`_ (record)         2d5458e      sign-off         +1.170    0.000    +0.237 0          0     core 2616 x 1744 um, 64.8% placed; SIGNOFF PASS, figures recorded
`release`_ 1.2 (base)       2d5458e      sign-off         +1.389    0.000    +0.191 0          0     core 3032 x 2021 um, 48.7% placed
`release`_ 1.2 (eco)        2d5458e      sign-off         +0.189    0.000    +0.193 0          0     246 cells added, none moved; ID by 2 spares
`release`_ 1.2 (metal)      2d5458e      sign-off         +0.189    0.000    +0.193 0          0     no cell changed against the clamp stage
`release`_ 1.2 (compact)    2d5458e      sign-off         +1.170    0.000    +0.237 0          0     core 2616 x 1744 um, 64.8% placed; die 4,879,532 um2
`low-power`_ (lp-m1)        bd0e925      GDS              +0.097    0.000    +0.218 0          n/a   M1 only; 97.68 mW
`low-power`_ (lp-m12)       bd0e925      GDS              +0.640    0.000    +0.242 0          n/a   M1 and M2; 90.67 mW
`low-power`_ (lp1)          bd0e925      sign-off         -0.130    -0.130   +0.231 0          0     M1 to M3; 89.21 mW; 7 slew pins, mutants 25 of 30
`low-power`_ (fence 50%)    none         global route     n/a       n/a      n/a    194%       n/a   tracking fenced at the strip's top
`low-power`_ (fence 70%)    none         sign-off, part   +0.196    0.000    +0.200 0          n/a   23 clock pins over the slew limit
`low-power`_ (a3)           none         sign-off, part   +0.552    0.000    +0.209 0          n/a   closure on the kit's rules; 6 slew pins
`low-power`_ (a4)           none         sign-off, part   +0.453    0.000    +0.237 0          n/a   and own tie cells; 9 clock slew pins
`low-power`_ (a6)           bcd9407      sign-off, part   +0.397    0.000    +0.192 0          n/a   and clock nets buffered; port skew 1.35 ns
`low-power`_ (t1)           b225efe      sign-off, part   +0.292    0.000    +0.233 0          n/a   tree bound 400 um; 89.13 mW; kept
`release`_ 1.3 (base)       db3d58a      sign-off         +1.389    0.000    +0.191 0          0     core 3032 x 2021 um, 48.7% placed
`release`_ 1.3 (eco)        db3d58a      sign-off         +0.189    0.000    +0.193 0          0     run again alone after the kernel killed it
`release`_ 1.3 (metal)      db3d58a      sign-off         +0.189    0.000    +0.193 0          0     no cell changed against the clamp stage
`release`_ 1.3 (compact)    db3d58a      sign-off         +1.170    0.000    +0.237 0          0     core 2616 x 1744 um, 64.8% placed; die 4,879,532 um2
`release`_ 1.3 (low-power)  db3d58a      sign-off         +0.292    0.000    +0.233 0          0     89.13 mW; 65.1% placed; mutants 25 of 30 (pending)
`speed grade`_ (T0)         none         sign-off, part   +0.122    0.000    +0.230 n/a        n/a   RTL unchanged, synthesized at 11.11 ns; 1 slew pin
`speed grade`_ (T1)         none         sign-off, part   +0.373    0.000    +0.229 n/a        n/a   and the loop's shorter sums; a tie chain over the slew limit
`speed grade`_ (T2)         none         global route     n/a       n/a      n/a    n/a        n/a   no placement buffers kept: 57,544 tracks short at the first routes
`speed grade`_ (fast1)      none         GDS              -0.093    n/a      n/a    n/a        n/a   second pass's buffers kept; a detour near (1600, 734) um, 62 slew pins
`speed grade`_ (fast2)      none         global route     -0.887    -16.397  -0.073 n/a        n/a   and the crossing margin: 52,694 tracks short at the first routes
`speed grade`_ (T4)         none         global route     -0.946    -8.108   -0.215 n/a        n/a   as fast2 with shared tie cells: 53,192 tracks short
`speed grade`_ (T5)         none         global route     +0.124    0.000    +0.122 n/a        n/a   both passes' buffers kept: 38,370 tracks short at the first routes
`speed grade`_ (record)     a4b35d0      sign-off         +0.407    0.000    +0.209 0          0     core 2624 x 1749 um, 64.5% placed; die 4,909,227 um2
`dense`_ (d1)               none         detailed route   n/a       n/a      n/a    n/a        n/a   compact channels on the 65% core: 20,229 tracks short; stopped
`dense`_ (d2)               none         global route     -4.096    -55.853  +0.101 n/a        n/a   caps of 35% between facing macros: 9,947 tracks short
`dense`_ (dense1)           none         sign-off         +0.746    0.000    +0.122 n/a        0     caps of 25%: 5,651 short; 2 slew pins; 23,341 repair cells
`dense`_ (dense2)           none         sign-off         +0.464    0.000    +0.133 n/a        0     caps on crossings and edges: 18,415 cells; met1 in the keep-out
`dense`_ (record)           ead22a9      sign-off         +0.394    0.000    +0.116 n/a        0     core 2513 x 1676 um, 70.2% placed; die 4,518,258 um2; 17,873
`release`_ 1.5 (dense)      ead22a9      sign-off         +0.394    0.000    +0.116 n/a        0     all seven configurations in one run; the others as in 1.4
`two-lane`_ (t1)            none         global route     +0.682    0.000    n/a    4,426      n/a   lanes over the west capture column, caps of 25%: H3 and V3 short
`two-lane`_ (t2, t3)        none         global route     n/a       n/a      n/a    13,073     n/a   lanes over the FFT column: the first route failed; stopped
`two-lane`_ (t7)            none         GDS              +1.116    0.000    +0.148 439        0     caps of 10%, H2 150 um: routed clean; 13,049 setup buffers
`two-lane`_ (t27)           none         sign-off         +0.576    0.000    +0.102 493        0     guard, slew margin 15%, macro R180: 7 slew pins on a tie chain
`two-lane`_ (t38)           none         sign-off         +1.034    0.000    +0.126 469        0     tie beside each pin: constant port at 0.506 ns of slew
`two-lane`_ (record)        7e1257d      sign-off         +1.034    0.000    +0.123 469        0     core 2322 x 1548 um, 69.9% placed; die 3,877,113 um2; 17,485
`tracking mends`_ (base)    19652f9      sign-off         +1.036    0.000    +0.172 not read   0     frozen core 743 rows of 6,591 sites, 45.17% at placement
`tracking mends`_ (second)  5d90a0f      sign-off         +0.766    0.000    +0.191 not read   0     own layout on the base's outline; frozen pins fail (137)
`tracking mends`_ (dense)   19652f9      sign-off         +0.510    0.000    +0.133 not read   0     die 4,546,900 um2
`tracking mends`_ (fast)    5d90a0f      sign-off         +0.289    0.000    +0.222 not read   0     tracking fence; clock slew fails (0.542 ns, 152.7 ps)
`tracking mends`_ (second)  407e835      sign-off         +0.860    0.000    +0.220 not read   0     the base's pin shapes copied; frozen outline and pins pass
`tracking mends`_ (compact) a2a5239      sign-off         +1.004    0.000    +0.233 not read   0     closure on the slow-corner rules; die 4,909,228 um2
`tracking mends`_ (fast)    efcad52      sign-off         +0.197    0.000    +0.198 not read   0     tree buffers join the fence, 400 um tree, root driver clkbuf_4
`tracking mends`_ (low-pwr) efcad52      sign-off         +0.350    0.000    +0.182 not read   0     clock cells upsized or split; drc ct.1_b fails (4 markers)
`tracking mends`_ (2-lane)  af8f415      sign-off         +0.593    0.000    +0.129 not read   0     clock cells split with their diodes; die 3,903,589 um2
`hidden contacts`_          4d3671f      sign-off, part   +0.300    0.000    +0.202 not read   0     low-power; contact layer blocked over hidden pin contacts
`tracking mends`_ (2-lane)  6045280      sign-off, part   +0.565    0.000    +0.143 not read   n/a   tree cells within 400 um; crossings within 0.2 ns
`late change`_ (first)      none         GDS              -0.110    n/a      n/a    n/a        n/a   release 1.6 stage on the mended base: 257 cells added, 40 slew pins
`late change`_ (moves)      8974fb4      sign-off, part   +0.594    n/a      +0.066 n/a        0     242 added, 7 moved: frozen placement fails
`late change`_ (final)      dc5812f      sign-off         +0.617    0.000    +0.035 n/a        0     245 added, none moved; taps on the complement
`hidden contacts`_ (record) 4d3671f      sign-off         +0.300    0.000    +0.202 not read   0     low-power: OPEN, mutants as listed; drc passes
`tracking mends`_ (2-lane)  4f8c8e3      sign-off         +1.161    0.000    +0.109 not read   0     merge counter of one bit; proof EQUIVALENT
`tracking mends`_ (2-lane)  97863f8      sign-off, part   +0.997    0.000    +0.118 not read   n/a   delay cells legalized as placed; crossings within 0.2 ns
`release`_ run on 1575e9a   1575e9a      sign-off         +0.197    0.000    +0.035 not read   0     worst of eight as recorded; views-eco failed
=========================== ============ ================ ========= ======== ====== ========== ===== ==========================================

.. _first placement: first_placement.rst
.. _handoff path: handoff_path.rst
.. _first route: first_route.rst
.. _first signoff: first_signoff.rst
.. _second layout: second_layout.rst
.. _SRAM corners: sram_corners.rst
.. _ECO stage: eco_layout.rst
.. _release: release.rst
.. _metal-only stage: metal_eco.rst
.. _compact: compact.rst
.. _low-power: lowpower.rst
.. _speed grade: speed_grade.rst
.. _dense: dense.rst
.. _two-lane: lanes2.rst
.. _tracking mends: tracking_mends.rst
.. _hidden contacts: hidden_contacts.rst
.. _late change: late_change.rst

The `power of the compact derivative`_ is split by group and unit from the release 1.2
run's power check. The speed grade's plan rests on the `compact derivative timed at 11.11 ns`_.

.. _power of the compact derivative: power_compact.rst
.. _compact derivative timed at 11.11 ns: speed_grade_measure.rst

Function runs that decided a change are recorded too: `NCO load`_,
`exponent field`_, `mutation survivors`_, `second review tests`_ and the
`second revision's function checks`_.

.. _NCO load: nco_load.rst
.. _exponent field: exponent_field.rst
.. _mutation survivors: mutation_survivors.rst
.. _second review tests: second_review_tests.rst
.. _second revision's function checks: eco_function.rst
