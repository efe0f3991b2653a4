First placement of the full RTL
===============================

The first synthesis of the complete RTL (every unit at full size, ``LANES`` =
4) was taken through the floorplan, macro and pin placement, the power grid,
scan swap, global placement, scan stitching and detailed placement.

Cells by unit after synthesis, with registers kept:

================= ======= ========== ============
Unit              Cells   Registers  Plan
================= ======= ========== ============
tracking          20,957  2,132      14,000
FFT engine        7,037   1,076      8,000
sample input      5,551   711        4,000
rate search       5,421   1,132      5,500
acquisition ctrl  2,801   692        2,500
register file     1,557   333        5,000 (with AXI)
capture buffer    532     142        1,000
AXI slave         254     110
others            430     173        500
total             44,540  6,501      38,000
================= ======= ========== ============

The tracking unit is 50% over its estimate, mostly in its fifteen
multiplies. We kept ``LANES`` at 4. Two or three lanes would save about 1,200
or 600 cells, but they drop one or two macros from the planned ten, and the
acquisition then takes about 43,500 or 33,300 cycles, against the 28,000 that
the specification sets at four lanes. The total stays within 1.5 times the
planned 38,000.

The core came out at 3019.4 x 2012.8 um for 45% starting utilization, and the
placed design met timing with +1.000 ns of setup slack and no failing
endpoint. One of the paths into the NCO frequency register missed the 4 ns
that the late clamp needs:

===================================== ========= ======
Path into the NCO frequency register  Slack     Target
===================================== ========= ======
rate advance (from ``rate[0]``)       +4.363    4.0
loop load (from ``c8_freq_step[1]``)  +5.219    4.0
handoff (from ``res_handoff_rate[1]``) +2.608   4.0
===================================== ========= ======

The handoff path spent 3.4 ns of wire between the acquisition control and
the loop-filter region, then a 32-bit add of the handoff frequency and rate.
The fix is in `handoff path <handoff_path.rst>`_.

Not checked here: hold, the clock tree, routing, IR drop.
