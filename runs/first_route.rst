First routed layout: channel widths, hold margin and clock slew
===============================================================

The flow was carried from detailed placement through the clock tree, scan
enable tree, timing repair at both corners, global and detailed routing,
antenna repair, fill and the GDS merge. Three changes came out of the first
routed runs.

Channel congestion
------------------

With 60 um channels everywhere, the incremental global route after repair
stopped:

.. code-block:: text

   GRT-9012 2% of the die asks for more than detailed routing can fill, up to 485% near (786.7, 1120.4) um
   GRT-1285 479 nets must cross the edge of the area from (48.4, 1120.4) to (793.6, 1479.2) um, but ... the router counts 288 tracks across it
   ERROR GRT-0232 Routing congestion too high

The hot gcells sat in two vertical channels: between the capture column and
the FFT banks, where every capture-buffer read and write crosses to the
butterfly, and between the two lane columns, where the broadcast and the lane
pipelines meet. We widened the channel east of the capture column to 120 um
and the one between the lane columns to 100 um. The tracking area east of the
lanes shrank from 661 to 561 um, which still holds the loop-filter region.

============================ ======================= ======================
Global route                 60 um channels          120 and 100 um
============================ ======================= ======================
tightest area                485%, stopped           116 to 136%
die share over 100%          2%                      0.4 to 0.6%
detailed route               not reached             0 violations in 40 to 70 s
============================ ======================= ======================

Hold between the clocks
-----------------------

The sign-off timing on the first routed layout failed hold only at the fast
corner, on the core-to-AXI read data paths, where the flow's own report read
+0.08 ns:

.. code-block:: text

   fail hold/func/ff_n40C_1v95: -0.08884 ns (at least 0), u_register_file.response_data[27]$_DFFE_PP_/Q to u_axi.s_axi_rdata[27]$_DFFE_PP0P_/D; 33 of 13506 endpoints miss

The hold margin of the repair went from 0.1 to 0.25 ns before routing and
from 0.05 to 0.2 ns after it, and the constraints gained the 0.30 ns of hold
uncertainty between the clocks of review finding R10. Repair then added 3,681
hold buffers (utilization 48.1 to 48.7%), and the sign-off slack check passed
with +0.193 ns of hold and +0.272 ns of setup.

Clock slew after extraction
---------------------------

The second routed layout failed the sign-off slew limit on one net of the
capture buffer's gated clock, which runs the length of the capture column:

.. code-block:: text

   fail slew/func/ss_100C_1v60: 2 pins over; worst clkbuf_2_1_0_u_capture_buffer__001_/A 0.5403 ns (at most 0.5)

After the tree, clock nets are now held to 0.4 ns in every later stage and
the routed repair includes clock nets. Giving the same limit to the tree
builder made it build a looser tree (455 ps of skew), so it was left out
there.

Not checked in these runs: DRC, LVS, IR drop and power, which the full
sign-off run judges.
