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

The ECO stage of release 1.6 was first run on the new routed base. It needed
257 cells against the bound of 250, missed setup by 0.110 ns and left 40 slew
violations, and the metal-only ID stage's tap finder no longer found the ID's
read view in the new netlist. We laid the second revision out from its
patched RTL instead, with the base's stages, settings and frozen outline
(``make eco``), and at first with its own pins. Its sign-off passed 30 checks and failed the frozen pins:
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

Second pass: pins and clock trees
---------------------------------

Every layout was made again from the stages' content keys after a change of
the flow, at four threads; the base's and dense derivative's routed DEFs came
out bit for bit as before, so their record runs stand.

Second revision. Its pins stage now copies every pin shape from the base's
routed DEF (``PIN_DEF``); the 198 shapes came out identical to the base's,
and its record sign-off passed all 31 checks, frozen outline and pins
included (setup +0.860 ns, hold +0.220 ns, 112.52 mW, 28.9 minutes, 21.3 GB).
``make eco-pins-negative`` runs the stage on the base's DEF without the
s_axi_bready pin, and the stage stops: "197 of the design's 198 ports have a
shape".

Compact derivative. Its first record run of this round failed electrical:
0.536 ns at an antenna buffer's input and 0.510 ns at an FFT tag register,
where the flow's own extraction read both under 0.45 ns. Its closure stage
now repairs on the kit's slow-corner rules with a round kept for any gain,
as the derivatives that follow it already did, and its record run passed
(setup +1.004 ns, hold +0.233 ns, 115.10 mW).

Speed grade. Three causes, each seen in the layout:

* legalization had kept the tree buffers of fenced registers outside the
  fence (clkbuf_leaf_69_clk_core at x = 2,319 um, its eleven sinks near
  x = 2,592 um); those whose sinks all belong to the fence now join it at
  the centre of their sinks (124 buffers);
* clkbuf_2_4__f_clk_axi at (2,167, 851) um drove the two leaves of the
  reset synchronizers at y = 1,771 um; the tree builder now keeps its cells
  within 400 um, as in the low-power derivative;
* with those, the clk_axi balance took 17 delay cells, and the last one, a
  clkbuf_2 at the port, drove 240 um to the root buffer (sign-off 0.541 ns);
  the closure stage makes it a clkbuf_4.

The fence change alone, without the tree distance, ended at -0.442 ns in the
flow's final report (a 12-buffer FFT tag path), and the distance alone on
the old tree code at global route read -1.525 ns; with both, the flow ended
at +0.133 ns. The record sign-off passed (setup +0.197 ns, hold +0.198 ns,
130.75 mW).

Low-power derivative. Sign-off read 0.841 ns at clkbuf_5_1_0_clk_core/A:
its driver, clkbuf_4_0_0_clk_core, is already a clkbuf_16, and its net of
three loads, 800 um across, was routed in 2,581 um of met3 and met4 around
the SRAMs. The closure stage (``CLOSURE_CLOCK_DRIVERS``) now gives each
tree cell over the clock slew limit the next larger cell, and splits a cell
that is already the largest by its loads; here it split that cell in two
copies and upsized a clkbuf_4 and a delay cell, and left no clock cell over
the limit. The record run then passed electrical and failed DRC::

    fail rule/ct.1_b: 4 of 'ct.1_b : maximum length of mcon : 0.17um' at
    (2265.15, 956.00), (2265.15, 955.83), (2267.91, 939.67) and 1 more

The markers are two mcon shapes 0.30 x 0.17 um inside two sdfstp_1
loop-filter registers (doppler_high[13] and [10], both R180), where a via
of the router overlaps the cell's own contact; the same markers were in the
run before the clock change. Not mended in this round. The mutant bar stays
open as listed (25 of 30). Setup +0.350 ns, hold +0.182 ns, 89.93 mW.

Two-lane derivative. Sign-off read 0.547 ns at a branch buffer of the
search's gated clock, on a clkbuf_16 net with an antenna diode beside its
far load. The same closure rule applies to it; a split takes each antenna
diode with the load nearest to it. Here it split the
cell in two and left no clock cell over the limit, and the record run passed
(setup +0.593 ns, hold +0.129 ns, 98.24 mW).

Figures of the second pass
--------------------------

=================== ========= ======== ============ ==========================
Configuration       Setup     Hold     Verdict      Source
=================== ========= ======== ============ ==========================
Base                +1.036    +0.172   PASS         record sign-off (first pass)
Second revision     +0.860    +0.220   PASS         record sign-off
Compact             +1.004    +0.233   PASS         record sign-off
Low-power           +0.350    +0.182   FAIL         record sign-off (drc; mutants open)
Speed grade         +0.197    +0.198   PASS         record sign-off
Dense               +0.510    +0.133   PASS         record sign-off (first pass)
Two-lane            +0.593    +0.129   PASS         record sign-off
=================== ========= ======== ============ ==========================

Release run of this round
-------------------------

On a fresh clone of commit 62eda9c beside the locked files, ``make signoff
SIGNOFF_FLAGS=--release`` ran for 151 minutes. Every routed DEF matched its
record layout, every sign-off compared the lock and passed it, and each
run's record check passed (17 of 17 figures within bounds)::

    carrier_recovery-base        SIGNOFF PASS   lock PASS  peak_memory_gb 22.3 minutes 25.8
    carrier_recovery-eco         SIGNOFF PASS   lock PASS  peak_memory_gb 23.2 minutes 32.9
    carrier_recovery_compact     SIGNOFF PASS   lock PASS  peak_memory_gb 17.6 minutes 20.3
    carrier_recovery_lowpower    SIGNOFF FAIL   lock PASS  peak_memory_gb 17.4 minutes 23.4
    carrier_recovery_fast        SIGNOFF PASS   lock PASS  peak_memory_gb 18.9 minutes 21.8
    carrier_recovery_dense       SIGNOFF PASS   lock PASS  peak_memory_gb 14.9 minutes 23.1
    carrier_recovery_lanes2      SIGNOFF PASS   lock PASS  peak_memory_gb 14.6 minutes 20.8

The low-power derivative failed the mutants (open, as listed) and DRC, as
in its record run. Two project checks failed:

* ``lanes2-equivalence``: eqcheck gave INCONCLUSIVE (budget exhausted) on
  the two-lane derivative's final netlist, with 46 compare points undecided
  (``_3708_[0]`` to ``[7]`` and others of the rate search). Run again
  outside the release on the same layout with a 2,700 s budget, it was
  INCONCLUSIVE after 2,321 s ("no relation between the registers was
  found"). Its earlier layout's netlist was proved; this one is not.
* ``clock-tree``: on the two-lane derivative at ss_100C_1v60 the capture
  minus launch arrival at the 7,204 clk_axi to clk_core pairs runs from
  -0.010 to 0.258 ns, and at the 94 clk_core to clk_axi pairs from -0.254
  to -0.007 ns, against the bound of 0.2 ns either way
  (u_axi.aw_address[9] to u_register_file.response_data[26] at the top).
  The register file's clk_core arrivals span 4.107 to 4.349 ns. Whether the
  closure's clock changes or the tree before them set this was not found.

All other project checks of ``make signoff`` passed in that run.

Two-lane derivative after the release run
-----------------------------------------

Both of the release run's failed project checks were looked at on the
two-lane derivative, with its layout rebuilt from the stages' content keys
at four threads.

Clock tree at the crossings. The register file's 304 clk_core registers at
the crossings hang on two branches of the tree. One of them reaches 72 of
them through two nets of 606 and 956 um (clkbuf_leaf_2_clk_core to
clkbuf_5_3_0_clk_core, and clkbuf_6_3_0_clk_core to clkbuf_7_3_0_clk_core),
which run about 500 um south and back north. The tree stage's estimate put
all 304 within 0.031 ns of each other, the flow's own extraction after
routing within 0.115 ns, and sign-off's parasitics within 0.242 ns, with
those 72 the latest::

    clk_axi   clk_core  difference       maximum      0.258 u_axi.aw_address[9]$_DFFE_PP_/CLK u_register_file.response_data[26]$_DFFE_PP_/CLK
    clk_core  clk_axi   difference       minimum     -0.254 u_register_file.response_error$_DFFE_PP_/CLK u_axi.bresp_error$_DFFE_PP0P_/CLK
    crossing bound: FAIL, clk_axi to clk_core from -0.010 to 0.258 ns (bound 0.200 ns either way)

The closure stage's clock changes were not the cause. It split one branch
buffer of the search's gated clock and upsized the two constant output
drivers, and the register file's arrivals read the same before and after it
(4.049 to 4.157 ns and 4.048 to 4.163 ns in the flow's extraction). Nor was
the balance of clk_axi: at sign-off the two clocks' mean arrivals at the
crossing registers were 0.093 ns apart, within the balance's half step of
0.125 ns. What the 0.2 ns bound does not allow for is a skew of 0.242 ns
across the register file.

The two-lane settings now keep the tree builder's cells within 400 um of
each other (``CTS_BUF_DISTANCE``), as in the low-power derivative and the
speed grade. The long branch then gets buffers along its way, the flow's
estimate follows it, and sign-off reads the register file within 0.123 ns.
The closure stage found no clock cell over its limit, so nothing was split.
Only ``flow/settings_lanes2.tcl`` changed, and the dense derivative rebuilt
at that commit gave its record DEF bit for bit.

=================================== ================ ================
ss_100C_1v60, sign-off parasitics   af8f415          6045280
=================================== ================ ================
clk_axi to clk_core (7,204 pairs)   -0.010 to 0.258  0.033 to 0.174
clk_core to clk_axi (94 pairs)      -0.254 to -0.007 -0.172 to -0.101
register file arrivals (ns)         4.107 to 4.349   5.025 to 5.148
clk_core insertion, mean (ns)       4.143            5.043
clk_core skew (ns)                  0.524            0.330
clock buffers, clk_core / clk_axi   596 / 32         825 / 42
setup, hold (ns)                    +0.593, +0.129   +0.565, +0.143
flow final setup, hold (ns)         +0.604, +0.158   +0.462, +0.160
=================================== ================ ================

The new layout's figures come from sign-off's timing checks alone (``--only
timing``, all eight passed) and from the flow. Its floorplan, spare, scan
shift and reset checks pass. Its full sign-off was not run, so DRC, LVS,
antennas, power, IR drop and the gate-level checks of this layout are not
known, and its record row in ``runs/signoff.csv`` is still that of af8f415.

Equivalence. The final netlist's proof stays inconclusive on the new layout
too (46 points undecided after the 900 s budget), and so does the
synthesized netlist's (1,200 s). So it is not a layout step. The points are
the search's best bin, rate and peak registers. The two-lane RTL reads past
the end of the lane buses in the merge (``lane_peak``, ``lane_found`` and
``lane_word`` at a merge lane of 2 or 3), and the RTL gives x there. Those
reads matter only while the search merges, and then the merge lane is 0 or
1, but the proof has to show that for itself and does not. The four-lane
configurations have no such read. The earlier two-lane layout was proved
while the job still let any x of the RTL take any value. That exception was
removed for the whole design, and the proof has not passed on any two-lane
netlist since. With the exception put back for a trial only, the new final
netlist proved equal in 17 s, so nothing else differs. The checker's own
suggestion about registers that the reset leaves unset did not help (still
inconclusive at 900 s). A hint that states the invariant (no merge at lane
2 or 3) let the checker prove its step, all 27,320 goals, but not the whole
claim within 900 s, with or without that suggestion. With a false invariant
in its place the step was not proved. The checker's messages and the trials are in the
Tools document, section "Equivalence of the two-lane derivative".

The fix is in the two-lane RTL patch: the merge counter is sized from LANES,
one bit at two lanes, so no merge can index past the last lane and the RTL
gives no x there. The base keeps its two bits at four lanes. On the layout
made from that RTL (31bd05b2, commit 4f8c8e3) ``make lanes2-equivalence``
gave EQUIVALENT (exit 0), and the two-lane unit tests, bench runs, their
negatives and the last-hypothesis run passed.

Two-lane derivative after the merge counter change
--------------------------------------------------

The merge counter change (4f8c8e3) gave the two-lane derivative a new
netlist and layout (31bd05b2), and the clock-tree check failed on it at
ss_100C_1v60 with sign-off's parasitics::

    clk_axi   clk_core  difference       minimum     -0.252 u_axi.request$_DFFE_PN0P_/CLK u_register_file.acknowledge$_DFF_PP0_/CLK
    clk_core  clk_axi   difference       maximum      0.286 u_register_file.acknowledge$_DFF_PP0_/CLK u_axi.s_axi_rdata[26]$_DFFE_PP0P_/CLK
    crossing bound: FAIL, clk_axi to clk_core from -0.252 to -0.005 ns (bound 0.200 ns either way)
    crossing bound: FAIL, clk_core to clk_axi from 0.055 to 0.286 ns (bound 0.200 ns either way)

The register file's 304 crossing registers hang on four branches of
clk_core. Sign-off read 150 of them at 4.751 to 4.784 ns (the branch through
clkbuf_4_2_0, whose nets run close to the 400 um limit), 96 at 4.609 to 4.649
ns, 57 at 4.638 to 4.682 ns, and ``acknowledge`` alone at 4.537 ns, behind
seven small buffers that the tree builder stacked at the FFT gate's leaf. A
spread of 0.247 ns plus clk_axi's own 0.035 ns leaves clk_axi about 0.06 ns
either side of the centre. The balance already aims at the crossing
registers (the dense derivative's setting), but sign-off read clk_axi 0.100
ns after their mean.

The cause is the balance itself. Its delay cells all go in at one point
below the clk_axi port, and the gap was measured at -0.018 ns with the cells
stacked. The stage's legalization spread the 15 cells afterwards. Rerun with
a report after legalization, the flow's own estimate left the clk_core mean
of the crossing registers at 4.467 ns and moved clk_axi's from 4.486 to 4.597
ns, a gap of -0.130 ns against sign-off's -0.100 ns.

With ``CLOCK_BALANCE_LEGAL`` set, the balance legalizes each delay cell
before it measures the gap. It stopped at 14 cells and a gap of 0.020 ns.
The setting is off by default, so the other configurations run the same
commands. A trim that also swapped the cell next to the port was tried at
the tree stage alone and dropped, because legalization moved the estimate by
as much as the trim (0.009 ns in its trial, -0.030 ns after the swap).

=================================== ================ ================
ss_100C_1v60, sign-off parasitics   31bd05b2         d5377c44
=================================== ================ ================
clk_axi to clk_core (7,204 pairs)   -0.252 to -0.005 -0.144 to 0.055
clk_core to clk_axi (94 pairs)      0.055 to 0.286   -0.018 to 0.156
register file crossing registers    4.537 to 4.784   4.539 to 4.737
clk_axi arrivals (ns)               4.788 to 4.823   4.674 to 4.707
delay cells on clk_axi              15               14
setup, hold (ns)                    +1.161, +0.109   +0.997, +0.118
=================================== ================ ================

The new layout's timing comes from sign-off's timing checks alone (``--only
timing``, all eight passed). ``make lanes2-equivalence`` gave EQUIVALENT on
its final netlist. Its full sign-off was not run, so DRC, LVS, antennas,
power, IR drop and the gate-level checks of this layout are not known. The
other configurations were not rebuilt to compare their routed DEFs. The
lone ``acknowledge`` register still sits 0.07 ns before the rest.
