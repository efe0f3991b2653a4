==============
Configurations
==============

``carrier_recovery`` acquires and tracks the carrier of one circular polarization in a
deep-space ground-station receiver. It captures a 2,048-sample window from the digital
down-converter, transforms it as eight 256-point segments, searches 32 Doppler-rate
hypotheses by shifting and accumulating the segment power spectra in four parallel
lanes, hands the winner to an NCO, and then tracks with a second-order FLL aiding a
third-order PLL. Symbols and lock and slip flags leave on a valid-only stream, and an
AXI4-Lite slave carries configuration, status and the acquisition result. It is one flat
sky130hd block at 78 MHz with about 45,850 cells and ten SRAM macros. The receiver chip
carries two instances, one per polarization.

Two revisions are delivered, and the derivatives that follow all carry the second
revision's function. The figures of each configuration against the targets are in
Targets and results.

Base revision
=============

The base revision is the frozen design.

.. figure:: images/layout.png
   :alt: Routed base layout

   The routed base layout with the supply nets hidden (``make readme-picture``).

The capture buffer is placed in the west column, and the FFT banks and the four lane
accumulators in the upper row. The loop-filter region lies below the keep-out at the
northeast corner, and the AXI register region at the south edge.

Second revision
===============

The second revision clamps the NCO frequency word to the Doppler window instead of
letting it wrap, and sets a sticky clamp flag (bit 6 of IRQ_STATUS). Its ID register reads
0x4352_0002 where the base reads 0x4352_0001.

The clamp is an ECO on the routed base. It adds 245 cells inside the loop-filter and AXI
register regions, resizes 19 base cells there in place and moves none, and the pins,
outline, macros and clock tree are kept. The ID comes after it, as a metal-only change on that routed layout.
Two spare multiplexers already placed in the AXI register region are reconnected, and
only wires change.

.. figure:: images/eco_loop_filter.png
   :alt: The change in the loop-filter region

   The loop-filter region after the change, with the base cells in grey, the change's
   cells in red and the region's outline in blue (``make eco-picture``).

Compact derivative
==================

The compact derivative is meant for the chip's next version. It is the second revision's
function, synthesized afresh, on a 3:2 core at 60% starting utilization. Its die is
2,713.84 x 1,808.96 um (4.909 mm2), 24% less than the revisions' 6.496 mm2.

The macros stand in three rows. The capture buffer is a 2 by 2 block in the southwest
with the FFT banks beside it, and the upper row is mirrored so that every capture and FFT
read port faces the channel between the rows. The four lane accumulators run along the
north edge. The tracking unit takes the strip east of the FFT banks, below the keep-out,
and 50 groups of spare gates lie on a 300 um grid over the core.

.. figure:: images/compact_layout.png
   :alt: Routed compact derivative

   The routed compact derivative, at the scale of the base's picture
   (``make compact-picture``).

Low-power derivative
====================

The low-power derivative is derived from the compact one, for the same chip. It keeps the
function, outline and macro arrangement, and adds clock gates. Each SRAM port is clocked
only on a cycle that selects it, the tracking unit's loop registers only on an accepted
sample while tracking, and the configuration registers only on an access. It draws
89.1 mW on the workload against the compact derivative's 111.3 mW, under the
specification's 100 mW.

.. figure:: images/lowpower_layout.png
   :alt: Routed low-power derivative

   The routed low-power derivative, at the same scale (``make lowpower-picture``).

Speed grade at 90 MHz
=====================

The speed grade is a 90 MHz version of the compact derivative, for the chip's faster
version. It has the same function, cycle for cycle at every port, and the same outline
rule, macro arrangement, pin edges and spare grid. clk_core runs at 11.11 ns and clk_axi at
22.22 ns.

It is synthesized for the shorter period with the same margin on the clock crossings as
inside each clock. The loop's first and last stages take shorter sums and no register
moves, so the update stays at nine cycles. The die is 2,721.66 x 1,814.40 um (4.938 mm2),
sized by the 60% rule on its own netlist.

Its derotator, sine table, frequency detector, integrate-and-dump and NCO are fenced
into the open floor east of the macros, since without the fence placement spread them
into the channels between the FFT banks and global routing failed there. The clock tree
buffers that serve only fenced registers join the fence at the centre of their sinks,
the tree builder keeps its cells within 400 um of each other, and after routing the
clk_axi delay cell that drives the tree's root is a clkbuf_4.

.. figure:: images/fast_layout.png
   :alt: Routed speed grade

   The routed speed grade, at the same scale (``make fast-picture``).

Dense derivative
================

The dense derivative is meant for the chip's next revision. It has the compact
derivative's function and clocks on a 3:2 core at 65% starting utilization, with a die of
2,611.72 x 1,740.96 um (4.547 mm2, 7% under the compact derivative's).

It keeps the macro arrangement with narrower channels. The logic in the channels is
capped during global placement so that the macros' buses keep their tracks, and no
buffers are kept from global placement. Hold is repaired with margins measured against
sign-off's, and scan_en is timed against the shift period. The layout takes 17,873 timing,
electrical and hold repair cells, where the compact derivative took 27,746.

.. figure:: images/dense_layout.png
   :alt: Routed dense derivative

   The routed dense derivative, at the same scale (``make dense-picture``).

Two-lane derivative
===================

The two-lane derivative is meant for a lower-cost receiver chip. It has the second
revision's function at two search lanes, the fewest that the requirements accept, with
the dense derivative's clocks, ports and constraints, on a 3:2 core at 65% starting
utilization around eight SRAM macros. Its die is 2,419.90 x 1,613.12 um (3.904 mm2, 14%
under the dense derivative's). The search makes 16 passes instead of 8, so acquisition
takes 43,525 cycles from the window's last sample, against the scaled bound of 44,640.
The search's merge counter is as wide as the two lanes need (one bit), so that a merge
never reads past the end of the lane buses.

The capture block and the FFT column stay where the dense derivative has them, the two
lanes sit in the north row over the west capture column, and the tracking unit takes the
open floor in the north-east. The logic in the channels is capped at 10% during global
placement, and setup repair runs only where a path misses. The layout of commit 97863f8
takes 10,858 timing, electrical and hold repair cells, 8,444 of them for slew (``make
lanes2-repair``).

The tree builder keeps its cells within 400 um of each other, as in the low-power
derivative and the speed grade. Without that, one branch reached a quarter of the
register file's crossing registers over two nets of 606 and 956 um, and sign-off read
their clock 0.19 ns later than the rest, beyond the dense derivative's 0.2 ns bound at
the crossings. Its clk_axi balance also legalizes each delay cell before it measures
the gap to the crossing registers, because the chain spread by the stage's last
legalization made clk_axi 0.11 ns later than measured.

.. figure:: images/lanes2_layout.png
   :alt: Routed two-lane derivative

   The routed two-lane derivative, at the same scale (``make lanes2-picture``).
