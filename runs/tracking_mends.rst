Tracking mends: one round of layout
===================================

The tracking mends changed the RTL that the base, the second revision and
every derivative share (the FLL's error from a lag-8 product of the derotated
samples, the residual stop in step with sample nR, and P in 17 bits). Each
configuration was therefore laid out once more from the sources of commit
5d90a0f (the base and the dense derivative from 19652f9, whose layout
sources are the same), at four threads, and signed off where time allowed.

The second revision
-------------------

We first ran the ECO stage of release 1.6 on the new routed base. It needed
257 cells against the bound of 250, missed setup by 0.110 ns and left 40 slew
violations, and the metal-only ID stage's tap finder no longer found the ID's
read view in the new netlist. We laid the second revision out from its
patched RTL instead, with the base's stages, settings and frozen outline
(``make eco``). Its sign-off passed 30 checks and failed the frozen pins:
the pin stage places pins from each layout's own placement, and 137 pin
shapes differ from the base's::

    FAIL  frozen       1 of 2 items passed, 343 s
            fail pins: 137 changes: clk_axi (was met2 1725.24 2083.115 ...,
            is met2 1629.56 2083.115 ...), clk_core (...), dem_lock (...)

Its final netlist is proved equal to its RTL with no exception for unknowns
(EQUIVALENT, exit 0, 18 s).

The speed grade
---------------

Without a fence, placement spread the derotator, sine table and frequency
detector (9,700 cells) into the channels between the FFT banks and global
routing failed (16,752 tracks over). With those units, the integrate-and-dump
and the NCO fenced into the open floor east of the macros (12,515 cells, 20%
of the fence), the flow completed at +0.224 ns. Sign-off then failed clock
slew::

    fail slew/func/ss_100C_1v60: 6 pins over; worst clkbuf_leaf_10_clk_axi/A 0.5418 ns (at most 0.5)
    fail slew/func/tt_025C_1v80: 152.72 ps (at most 150), u_tracking.u_derotator.i_cos_low[24]$_DFFE_PP_/CLK

The tree's buffers are not members of the fence, so the tree builder's own
legalization puts them outside it: clkbuf_leaf_69_clk_core lies at x =
2,319 um, just west of the fence's edge at 2,324 um, and its eleven derotator
and detector sinks lie 250 to 300 um east of it (419 um of wire). The two
clk_axi leaves of the reset synchronizers hang on a 1,060 um upper-level net.
The fix is not yet made: the tree's buffers that serve only fenced registers
should join the fence before legalization.

Figures
-------

=================== ========= ======== ============ ==========================
Configuration       Setup     Hold     Verdict      Source
=================== ========= ======== ============ ==========================
Base                +1.036    +0.172   PASS         record sign-off
Second revision     +0.766    +0.191   FAIL         record sign-off (frozen)
Dense               +0.510    +0.133   PASS         record sign-off
Speed grade         +0.289    +0.222   FAIL         record sign-off (clocks)
Compact             +0.909    +0.244   not run      flow final report
Low-power           +0.183    +0.197   not run      flow final report, 4 slews
Two-lane            +0.604    +0.158   not run      flow final report, 2 slews
=================== ========= ======== ============ ==========================

Not run in this round: the sign-off of the compact, low-power and two-lane
derivatives, the project's gate-level checks on the new layouts (scan shift,
reset, spares, clock tree, loop stages) and the release run.

The floorplan check's frozen-outline verdict counted the placed design's rows,
which are cut around the macros, and failed the base at 1,631 rows. It now
counts the core in row heights and site widths: the base passes at 743 rows
of 6,591 sites, and the compact derivative's placed design, checked against
the base's settings, fails at 643 of 5,704.
