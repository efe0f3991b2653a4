Compact derivative
==================

The derivative takes the second revision's function (the patched RTL, synthesized
afresh) to a 3:2 core at 60% starting utilization. Synthesis gave 43,432 cells,
0.451 mm2 with scan twins, so the core came to 2,615.56 x 1,743.52 um (59.94%) and the
die to 2,705.56 x 1,803.52 um, 4,879,532 um2 against the specification's ceiling of
4,950,000 um2. Every run below used these settings for the outline, and the same
synthesized netlist; only the macro arrangement and the closure after routing changed.
The arrangement and its channels are in the specification (compact derivative,
floorplan). They were written into the derivative's settings file before the first
placement; the specification's section was written after the first arrangement had
been judged.

First arrangement: every macro R0
---------------------------------

Settings of commit ``55d9e74``: the capture buffer as a 2 by 2 block in the
southwest, the FFT banks in a column east of it, the four lanes in a row along the
north edge, all in R0, with 140 um between the capture rows and 217 um below the
lanes. Placement met timing with room (+1.020 ns at the slow corner), but global
routing did not:

::

   global_route_before: ss_100C_1v60   setup WNS  -2.096 ns TNS   -46.221 ns
   global_route:        ss_100C_1v60   setup WNS  -0.974 ns TNS   -14.302 ns
   global_route:        limits: 223 slew, 6 capacitance, 0 fanout violations
   [INFO GRT-9011] Tightest area (1490.5, 678.8) (1518.1, 706.4) um: 144% of what
   detailed routing can fill; 4.8% of the die is above 100%.

The worst path ran from ``u_fft_engine.tag[4][9]`` at (1513, 908) down into the
channel between the capture rows (1374, 658), up over the upper capture macro to
(1366, 1083), west to (810, 1126) and back down to ``partial_high0[22]`` at (886, 612).
One buffer drove 0.678 pF there, at 2.06 ns of slew. In R0 the upper FFT bank reads
on its north edge, above the upper capture row, while the lower bank reads into the
channel between the rows, so the butterfly's logic was pulled to both sides of a
416 um macro. The tightest area was the mouth of the channel between the capture block
and the FFT column.

Detailed routing and the routed repair still reached +0.119 ns, and a sign-off run,
stopped once its timing, antenna and electrical groups had reported, gave the slack
group a pass but 80 pins over the 0.5 ns slew limit (worst 1.264 ns) and one net into
a capture macro's ``din0[18]`` at an antenna ratio of 4,595 against 400. The
arrangement was not kept.

Second arrangement: upper row mirrored
--------------------------------------

Commit ``9ea094c`` turns the upper capture row and the upper FFT bank MX, so that the
read pins of all six capture and FFT macros face the channel between the rows, which
grew to 186 um, and the channel below the lanes went to 166 um. The butterfly, the
broadcast register and the capture reads then share one channel, and the writes,
which all come from registers, go out to the outer edges.

=========================== ================== ==================
At global routing           every macro R0     upper row MX
=========================== ================== ==================
setup before repair         -2.096 ns          +0.349 ns
setup after repair          -0.974 ns          +0.916 ns
slew violations             223                17
tracks over capacity        13,723             6,402
tightest area               144%               114%
die above 100%              4.8%               1.9%
=========================== ================== ==================

For comparison, the block's own layout reads 2,660 tracks, 131% and 0.8% at the same
point. Detailed routing then ended with no violation, +1.105 ns and +0.245 ns at the
slow and fast corners, and no slew, capacitance or fanout violation in the flow's
extraction.

Its sign-off run (``compact2``) failed on two items:

::

   FAIL  antenna      0 of 1 items passed
           fail nets: 1 nets break an antenna rule: net7885 on met4 at
           u_capture_buffer.g_macro[1].u_sram.u_macro/addr0[1] (ratio 4250.40, at most 400.00)
   FAIL  electrical   17 of 19 items passed
           fail slew/func/ss_100C_1v60: 4 pins over; worst s_axi_awready 0.5257 ns
           (at most 0.5), hold46474/X 0.5257 ns (at most 0.5)

``net7885`` runs from a buffer in the channel between the capture columns to the
met4 pin of the lower right capture macro, with 157 um of met4 in that channel. The
router's own check takes the net's gates together and read a ratio of 211 against
3,436. The open router's check, run on the same DEF, lists exactly this net. The
slew misses are a buf_1 that hold repair put at the output port ``s_axi_awready``
(0.020 pF of port load) and its like, which the flow's extraction read just under the
limit.

Closure stage
-------------

Commit ``80c39c5`` adds a closure stage between detailed routing and fill for the
derivative (``flow/closure.tcl``). The open router's antenna check lists the nets to
route again, the stage routes them on met1 to met3, runs the routed repair once more
against a 0.45 ns limit on data slews, and the check must then list nothing. On this
layout it rerouted ``net7885`` and added 66 cells for slew, and setup stayed at
+1.106 ns. The run ``compact3`` on that layout passed every check of the sign-off
command except ``record``, which had no figures yet:

::

   PASS  antenna      1 of 1 items passed
   PASS  electrical   19 of 19 items passed
   PASS  slack        45 of 45 items passed

The other own checks on it passed as well: the floorplan check (3:2, 59.94%, keep-out,
pin sides, macros, layers, chains of 943 and 944 on clk_core and 110 on clk_axi), the
scan shift of every chain through the routed netlist, the gate-level four-state reset
check and its negative, the spare distance check (50 groups, largest distance 220.5 um)
and the equivalence check of the final netlist with the patched RTL.

Record and release
------------------

``make signoff-compact SIGNOFF_FLAGS=--record`` at the build inputs of commit
``2d5458e`` rebuilt the same layout (final DEF ``5cd4606b``, as in ``compact3``) and gave
SIGNOFF PASS with 30 checks, writing the derivative's figures to ``runs/signoff.csv``.
The release 1.2 run on a fresh clone of ``2d5458e`` gave SIGNOFF PASS with the release
bars and the record compared, and every own check passed (runs, release sign-offs).

Not checked
-----------

Sign-off's own comparison of the derivative's netlist with the RTL rests 1,070 of its
20,777 points (the FFT's bank write data) on 20,000 random cycles, as it did for the
second revision (1,084 points); the project's equivalence check of the final netlist
gives the full proof (``make compact-equivalence``). Figures on SRAM paths, and power,
rest on SRAM views derived from the typical one, so they are estimates. The floorplan
was judged on this one outline; no other utilization was tried.
