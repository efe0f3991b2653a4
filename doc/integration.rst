=================
Integration notes
=================

``carrier_recovery`` is a hard block that acquires and tracks the carrier of one
circular polarization. The receiver chip places two instances, one for each
polarization. They are identical and can share clk_core, clk_axi, the resets and the
supplies. Each has its own DDC source, demodulator, AXI4-Lite address window and
interrupt line. Each instance decodes a 4 KB window (12 address bits).

The dies below are those of the layouts after the tracking mends. The derivatives' pin
spans, port arrival spreads and the power table were measured on earlier layouts (the
runs that each names) and were not measured again on these; the derivatives' outlines
grew by up to 8.3 um per side. The hand-off views in ``build/views/`` (``make views``)
hold each layout's pins as built.

Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 14 16 70

   * - Pin
     - Period
     - Source
   * - clk_core
     - 12.82 ns
     - the chip's 78 MHz clock
   * - clk_axi
     - 25.64 ns
     - clk_core divided by two in the chip's clock controller, rising edges aligned
       with every other rising edge of clk_core

The block times the two clocks together and has no synchronizer on the data that
crosses between them. Those paths are inside the block, so the block's Liberty views
do not show them to the chip's timing. The chip must therefore deliver the two clocks
so that each rising edge of clk_axi reaches the clk_axi pin within 0.25 ns of the
coincident clk_core edge at the clk_core pin, at every corner. The block closes its
crossing paths with that much extra uncertainty. A divider flop adds its own clock to
output (about 0.6 ns at the slow corner) to clk_axi, so the chip's clock tree must
balance it out. The offset between the two pins should be reported from the chip's
own timing.

Both clocks must run while a reset is asserted and while it is released, because the
block takes both the assertion and the release through two-flop synchronizers. In scan
shift both pins take the tester's 25 MHz clock.

Resets
======

rst_core_n and rst_axi_n are active low. They may fall and rise at any time and must
be free of glitches. The block synchronizes both edges itself, so the chip's reset
controller needs no synchronizer for them. Each pin must stay low for at least two
clk_axi cycles (51.3 ns) with both clocks running, so that every synchronizer inside
sees it. A shorter pulse can reach the core and not the AXI side, and a write in
progress can then be performed again.

A reset takes effect at the second edge of each clock after its pin falls, so the
block still takes a sample or an AXI transfer in those two cycles. A transfer that
the AXI port takes then is answered as if it had been taken before the reset, with
SLVERR when the core reset stops it, so the fabric never waits for a response that
does not come. The interface specification gives the edges.

At power-up:

1. Hold both resets low, with test_mode and scan_en low and both clocks running.
2. Release the two resets in either order.
3. The DDC port accepts samples a few clk_core cycles after rst_core_n rises, and the
   AXI port accepts transfers a few clk_axi cycles after the later of the two resets
   rises (the interface specification gives the exact edges). Until then ddc_ready,
   awready, wready and arready stay low.
4. Program the configuration over AXI4-Lite, then write the start command.

Either reset may later be asserted alone. A core reset returns every setting and
result to its default. An AXI reset leaves acquisition and tracking running with their
settings. The specification's table of resets gives the details, and the interface
specification gives the exact behaviour at the ports.

Interrupt
=========

irq is an active-high level from a clk_axi register. It is high while any event bit
of IRQ_STATUS is set and enabled in IRQ_ENABLE, and falls when software clears those
bits by writing ones to IRQ_STATUS. It is low during an AXI reset and falls after a
core reset, which clears IRQ_STATUS. The chip's interrupt controller should sample it
on clk_axi or synchronize it.

Pins and outline
================

The outline is a 3:2 rectangle. Its final size is fixed at RTL freeze, which has not
been declared yet. With the area of the current synthesis the die is about
3.11 x 2.08 mm.

.. list-table::
   :header-rows: 1
   :widths: 12 48 12 28

   * - Edge
     - Pins
     - Layer
     - Faces
   * - west
     - ddc_valid, ddc_ready, ddc_i[15:0], ddc_q[15:0], at mid-height
     - met3
     - the DDC
   * - east
     - dem_valid, dem_i[15:0], dem_q[15:0], dem_lock, dem_slip, below the keep-out
     - met3
     - the demodulator
   * - south
     - s_axi_*, within 300 um of the middle
     - met2
     - the AXI4-Lite fabric
   * - north
     - clk_core, clk_axi, rst_core_n, rst_axi_n, test_mode, scan_en, scan_in[7:0],
       scan_out[7:0], irq
     - met2
     - the clock and reset controllers, the test controller and the interrupt
       controller

The block leaves a 200 um square at its northeast corner for the chip's process and
temperature monitor. Inside the square the block has no cells, no pins and no shapes
on any layer, and its power straps stop at the square's edge. The LEF abstract gives
the block's outline as an L shape on the OVERLAP layer and has no obstruction in the
square, so the chip can place the monitor there and route to it on met1 to met4 from
the north and east.

Power
=====

The block's supply pins are its met5 straps, VPWR and VGND, 3.2 um wide and repeating
every 54.4 um, which run from the west edge to the east edge. The chip's grid must join
every strap at both ends. The straps that run into the keep-out's band end at its west
edge and are joined at the west end only. The block has no power ring and uses met1 to
met4 for signals.

The static drop inside the block is limited to 3% of the supply per rail (54 mV at
1.80 V), measured from the strap ends, with each SRAM counted at 5 mW. This 3% is the
block's share of the chip's budget. The drop of the chip's own grid up to the strap
ends adds to it, so the chip must keep that drop within its own share, which is the
chip's total budget less 3%.

The power below is sign-off's power check on the workload (the bench's sustained
run, 35,376 clk_core cycles at 78 MHz) at the typical corner, 1.80 V, with each SRAM
counted at 5 mW on top of its own view. The current is the same on both rails, the
power over 1.80 V. The chip carries two instances.

.. list-table:: Power and current per rail, release 1.3 run
   :header-rows: 1
   :widths: 34 14 14 14 12 12

   * - Configuration
     - Power
     - SRAMs (fixed and views)
     - Logic and clock
     - Current per rail
     - Static drop
   * - base (carrier_recovery-base)
     - 109.3 mW
     - 72.8 mW
     - 36.4 mW
     - 60.7 mA
     - 7.0 mV (0.39%)
   * - second revision (carrier_recovery-eco and -metal)
     - 109.3 mW
     - 72.8 mW
     - 36.5 mW
     - 60.7 mA
     - 7.0 mV (0.39%)
   * - compact derivative (carrier_recovery_compact)
     - 111.3 mW
     - 72.8 mW
     - 38.5 mW
     - 61.8 mA
     - 6.4 mV (0.36%)
   * - low-power derivative (carrier_recovery_lowpower)
     - 89.1 mW
     - 58.4 mW
     - 30.7 mW
     - 49.5 mA
     - 5.8 mV (0.33%)
   * - speed grade at 90 MHz (carrier_recovery_fast, its record run)
     - 121.8 mW
     - 76.3 mW
     - 45.5 mW
     - 67.7 mA
     - 6.9 mV (0.38%)
   * - dense derivative (carrier_recovery_dense, its record run)
     - 114.3 mW
     - 72.8 mW
     - 41.5 mW
     - 63.5 mA
     - 6.1 mV (0.34%)
   * - two-lane derivative (carrier_recovery_lanes2, its record run)
     - 95.6 mW
     - 61.1 mW
     - 34.5 mW
     - 53.1 mA
     - 5.6 mV (0.31%)

Timing at the ports
===================

Every port is registered next to its pin. Delays outside the block count from the
clock edge at the registers, as the block's Liberty views describe it.

.. list-table::
   :header-rows: 1
   :widths: 40 14 46

   * - Ports
     - Clock
     - Time the chip may use outside the block
   * - ddc_valid, ddc_i, ddc_q (in), ddc_ready (out)
     - clk_core
     - 5.1 ns
   * - dem_* (out)
     - clk_core
     - 5.8 ns
   * - s_axi_* (in and out)
     - clk_axi
     - 14.1 ns
   * - irq (out)
     - clk_axi
     - 14.1 ns
   * - scan_in, scan_out in shift
     - own chain's clock
     - 10.0 ns
   * - scan_in, scan_out in functional mode
     - own chain's clock
     - 5.1 ns

The minimum delay outside is 0 at every port. Each input is expected to be driven by a
cell no weaker than sky130_fd_sc_hd__buf_4, and each output to see no more than 20 fF.
test_mode and scan_en are static in each mode.

Scan
====

Scan is full, with eight chains from scan_in[7:0] to scan_out[7:0]. Chains 0 to 6 run
on clk_core and chain 7 on clk_axi. For shift, the tester holds test_mode and scan_en
high and both resets high, and clocks both clock pins at 25 MHz. test_mode bypasses
the reset synchronizers, so in capture the resets act straight from their pins. The
SRAMs are not covered by scan.

Outside test, each scan output follows the last register of its chain, which need
not have a reset. In four-state simulation of the routed netlists, scan_out[0] and
scan_out[7] stay unknown after a reset in the base and the second revision, and
scan_out[0] in the compact derivative, while every functional output is known. The
RTL ties the scan outputs low, so only a gate-level simulation shows this. The chip
should not use the scan outputs outside test, or should gate them with scan_en.

Scan enable timing
==================

For capture, the tester lowers scan_en after the last shift edge and pulses the capture
edge one shift period (40 ns) later, then raises scan_en again for the next shift.
Sign-off times neither transition, because both of its modes hold scan_en constant by
case analysis (0 in func, 1 in shift).

The layout constraints of every released configuration leave scan_en free and time it
against clk_core at the functional period (12.82 ns, or 11.11 ns in the speed grade) with
the west edge's 5.1 ns input delay, so its buffer tree is built for a far tighter budget
than test needs. The dense derivative (``carrier_recovery_dense``, new) times it in its
layout constraints against the 40 ns shift period with the tester's 10 ns.

``make scan-enable-timing`` reports the worst slack of both transitions against the
shift period on each routed layout. It reads the layout's netlist, sign-off's parasitics
and the configuration's shift constraints, frees scan_en and gives it a quarter of the
shift period, as scan_in has: 10.0 ns maximum and 0.0 ns minimum input delay from the
mean clock arrival of clk_core. test_mode stays high. The clk_axi registers of chain 7
are timed from the same clk_core edge, because in shift both clock pins take the
tester's clock with aligned edges, and those paths carry the 0.25 ns of extra
uncertainty between the two clocks. Setup is checked at ss_100C_1v60 and hold at
ff_n40C_1v95. The report fails on a negative slack, when no path leaves scan_en or a
load of its tree is not reached, when a net of the tree has no parasitics, and when a
file is missing.

.. list-table:: scan_en against the 40 ns shift period
   :header-rows: 1
   :widths: 26 16 20 20 18

   * - Configuration
     - Layout constraints (period, input delay)
     - Setup at ss_100C_1v60 (fall / rise)
     - Hold at ff_n40C_1v95 (fall / rise)
     - Endpoints (clk_core + clk_axi)
   * - base (carrier_recovery-base)
     - 12.82 ns, 5.1 ns
     - +23.736 / +23.758 ns
     - +0.677 / +0.676 ns
     - 6,713 (6,603 + 110)
   * - second revision (carrier_recovery-eco)
     - 12.82 ns, 5.1 ns
     - +23.734 / +23.755 ns
     - +0.678 / +0.677 ns
     - 6,716 (6,606 + 110)
   * - compact derivative (carrier_recovery_compact)
     - 12.82 ns, 5.1 ns
     - +24.181 / +24.199 ns
     - +0.402 / +0.392 ns
     - 6,716 (6,606 + 110)
   * - low-power derivative (carrier_recovery_lowpower)
     - 12.82 ns, 5.1 ns
     - +22.915 / +22.577 ns
     - +0.400 / +0.424 ns
     - 6,738 (6,628 + 110)
   * - speed grade (carrier_recovery_fast)
     - 11.11 ns, 5.1 ns
     - +24.530 / +24.587 ns
     - +0.385 / +0.373 ns
     - 6,716 (6,606 + 110)
   * - dense derivative (carrier_recovery_dense)
     - 40 ns, 10 ns
     - +20.161 / +19.240 ns
     - +0.989 / +1.069 ns
     - 6,716 (6,606 + 110)
   * - two-lane derivative (carrier_recovery_lanes2, its record run)
     - 40 ns, 10 ns
     - +22.583 / +21.933 ns
     - +0.525 / +0.568 ns
     - 6,364 (6,254 + 110)

The figures come from ``make scan-enable-timing`` in the release 1.5 run, on sign-off's
parasitics of each configuration's release layout (the same DEFs as in release 1.4, and
the dense derivative's ``0a1d62ca``). The dense derivative's slower tree, built for the
shift period, keeps about 4 ns less than the others and 19.2 ns in hand. The worst setup
endpoint is the capture buffer's clock gate in the speed grade and an FFT twiddle
register in the compact derivative. The worst hold endpoints are an AXI write data
register and a rate search register.

Views
=====

``make views`` builds the hand-off views of each routed revision, the base into
``build/views/base/`` and the second revision into ``build/views/eco/``, and ``make
signoff`` builds them too. Each corner's timing model and parasitics come from a session
of their own, from that revision's functional constraints without the input drivers, so
that no view carries another corner's delays or the clock port's driver.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - View
     - Content
   * - database
     - the routed layout (``carrier_recovery.odb`` for the layout tool and
       ``carrier_recovery.def``)
   * - GDS
     - the merged layout, SRAM cells included
   * - LEF
     - the abstract, with pins, supply straps, obstructions and the L-shaped outline
   * - Liberty
     - one file for each corner: ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95
   * - netlist
     - the final Verilog netlist, with scan stitched
   * - SPEF
     - parasitics for each corner's extraction (maximum, nominal and minimum RC)
   * - SDC
     - the functional constraints as the timer read them; the shift mode's are the
       project's own file for that mode

The SRAMs have a typical timing view only. The slow and fast views of the block rest on
SRAM views scaled from it by the kit's cells (specification, SRAM timing at the slow and
fast corners), with a 10% derate on top, so their figures on SRAM paths are estimates.

The two revisions have the same pins, outline, abstract, macros and clock tree. Their
Liberty views differ only inside: the second revision's constraints drop the 8.82 ns
bound on the NCO frequency register, which the clamp uses, and its netlist has three
more registers, on scan chains 2 and 6. The second revision's views come from its final
layout, after the metal-only change of its ID, which reconnected two spare gates and
changed wires only.

Second revision
===============

The second revision clamps the NCO frequency word to the Doppler window already
programmed for the search (DOPPLER_LOW and DOPPLER_HIGH) instead of letting it wrap, and
sets a sticky clamp flag in bit 6 of IRQ_STATUS, with its enable in bit 6 of IRQ_ENABLE.
Both bits read 0 in the base revision. The loop keeps its nine-cycle update. Pins,
outline, macros and clock tree are the same as in the base revision, so the two
revisions are interchangeable in the chip's layout. The first antenna sites take the
base revision, and both revisions are delivered. Software tells them apart by ID
(0x000), which reads 0x4352_0001 in the base revision and 0x4352_0002 in the second. It
should read ID before it touches bit 6 of IRQ_STATUS or IRQ_ENABLE, because that bit is
reserved in the base revision.

Software of the second revision should take the following into account.

* The window now holds the carrier's NCO word at every sample from the handoff on, not
  only at the capture. It must cover the carrier's frequency over the whole pass, the
  time from the captured window to the handoff included (the handoff carries the rate
  over about 29,000 samples at four lanes). A carrier that leaves the window is not
  followed: the word stays at the limit and the loop loses lock.
* With the fourth-power stage on the window must still be narrower than a quarter of
  the sample rate, so the carrier's drift over a pass must fit inside that width.
* The reset window (0x8000_0000 to 0x7FFF_0000) holds the word between -0.5 and +0.5 of
  the sample rate, so a carrier that passes half the sample rate is no longer followed
  through the wrap.
* DOPPLER_LOW above DOPPLER_HIGH turns the clamp off, but it also leaves the search with
  no bin. Writing such a window after the handoff turns the clamp off for the rest of the
  track. Any new window takes effect at the next sample.
* The clamp flag is set at every sample that loads a limit, so it may be set again right
  after a clear. A flag that stays set after a clear means that the word is still held
  at a limit. Its interrupt is best left disabled, or enabled once and disabled in the
  handler, to avoid an interrupt at every sample.
* A core reset clears the flag and its enable, an AXI reset keeps both, as for the other
  events.

Compact derivative
==================

The compact derivative is the second revision's function on a smaller outline, for the
chip's next version. Its register map, ID (0x4352_0002), clocks, resets, port timing,
scan chains and supply scheme are those of the second revision, so the sections above
hold for it, except for the outline and the pin positions below. Its views are in
``build/views/compact/``, built like the others.

The die is 2,713.84 x 1,808.96 um (4.909 mm2), a 3:2 rectangle, against 3,121.86 x
2,080.96 um for the two revisions, and its lower left corner lies at (0.08, 2.64) um
in its own coordinates. The keep-out is again a 200 um square at the northeast corner,
from x = 2,513.92 um and y = 1,611.60 um to the corner, with no cells, pins or met1 to
met4 shapes, and the met5 straps that reach it end at its west edge.

.. list-table:: Pin positions of the derivative (um, die coordinates)
   :header-rows: 1
   :widths: 12 40 10 38

   * - Edge
     - Pins
     - Layer
     - Span
   * - west
     - ddc_valid, ddc_ready, ddc_i[15:0], ddc_q[15:0]
     - met3
     - y from 529.3 to 714.3
   * - east
     - dem_valid, dem_i[15:0], dem_q[15:0], dem_lock, dem_slip
     - met3
     - y from 604.1 to 748.3
   * - south
     - s_axi_*
     - met2
     - x from 2,000.4 to 2,593.8
   * - north
     - clk_core, clk_axi, rst_core_n, rst_axi_n, test_mode, scan_en, scan_in[7:0],
       scan_out[7:0], irq
     - met2
     - x from 100.6 to 2,485.2, 20 um short of the keep-out

Low-power derivative
====================

The low-power derivative is the compact derivative with clock gates on the SRAM ports,
the tracking unit's step registers and the configuration registers. Its register map,
ID (0x4352_0002), clocks, resets, port timing, die, keep-out, pin edges and layers, and
supply scheme are the compact derivative's, so the section above holds for it except
for the pin positions below, which the pin placer chose anew for its netlist. Its
views are in ``build/views/lowpower/``. Its scan chains are stitched afresh, so their
lengths differ from the compact derivative's, and every new gate is open while scan_en
is high. Its power and current per rail are in the power section above.

.. list-table:: Pin positions of the low-power derivative (um, die coordinates)
   :header-rows: 1
   :widths: 12 40 10 38

   * - Edge
     - Pins
     - Layer
     - Span
   * - west
     - ddc_valid, ddc_ready, ddc_i[15:0], ddc_q[15:0]
     - met3
     - y from 615.0 to 714.3
   * - east
     - dem_valid, dem_i[15:0], dem_q[15:0], dem_lock, dem_slip
     - met3
     - y from 726.5 to 1,012.1
   * - south
     - s_axi_*
     - met2
     - x from 2,000.4 to 2,593.8
   * - north
     - clk_core, clk_axi, rst_core_n, rst_axi_n, test_mode, scan_en, scan_in[7:0],
       scan_out[7:0], irq
     - met2
     - x from 100.6 to 2,485.2, 20 um short of the keep-out

Speed grade at 90 MHz
=====================

The speed grade is the compact derivative's function at clk_core 11.11 ns and clk_axi
22.22 ns, for the chip's faster version. Its register map, ID (0x4352_0002), resets,
scan scheme, supply scheme, keep-out and pin edges and layers are the compact derivative's,
and so is its function cycle for cycle at every port, so the sections above hold for it
except for the outline, the pin positions and the figures below. Its views are in
``build/views/fast/``, with its SDC and Liberty from the 90 MHz constraints. Its power at
90 MHz and its current per rail are in the power section above, from sign-off's power check
on the same workload run with clk_core at 11.11 ns.

The die is 2,721.66 x 1,814.40 um (4.938 mm2), sized by the same 60% rule on the speed
grade's own netlist, with its lower left corner at (0.08, 2.64) um; the keep-out is the
200 um square at the northeast corner. The port budgets stay those of the 78 MHz part in
nanoseconds (timing at the ports, above): at 11.11 ns the block keeps 5.61 ns inside on
the west edge, 4.91 ns on the east edge and 7.72 ns on the south edge (specification,
speed grade at 90 MHz, Constraints). Sign-off's port check meets them from the mean clock
arrival, with the port registers of clk_core within 0.112 ns of their mean arrival at
ss_100C_1v60 and those of clk_axi within 0.023 ns. The reset pins' bound is half the period less
the setup uncertainty, 5.155 ns, met with 4.18 ns to spare.

.. list-table:: Pin positions of the speed grade (um, die coordinates)
   :header-rows: 1
   :widths: 12 40 10 38

   * - Edge
     - Pins
     - Layer
     - Span
   * - west
     - ddc_valid, ddc_ready, ddc_i[15:0], ddc_q[15:0]
     - met3
     - y from 529.3 to 714.3
   * - east
     - dem_valid, dem_i[15:0], dem_q[15:0], dem_lock, dem_slip
     - met3
     - y from 606.8 to 663.9
   * - south
     - s_axi_*
     - met2
     - x from 2,007.8 to 2,601.2
   * - north
     - clk_core, clk_axi, rst_core_n, rst_axi_n, test_mode, scan_en, scan_in[7:0],
       scan_out[7:0], irq
     - met2
     - x from 100.6 to 2,491.7, short of the keep-out

Dense derivative
================

The dense derivative is the compact derivative's function and clocks on a smaller
outline, for the chip's next revision. Its register map, ID (0x4352_0002), resets, scan
scheme, supply scheme, keep-out, pin edges and layers, port budgets and function cycle
for cycle at every port are the compact derivative's, so the sections above hold for it
except for the outline, the pin positions, the scan enable timing and the figures below.
Its views are in ``build/views/dense/``. Its power and current per rail are in the power
section above.

The die is 2,611.72 x 1,740.96 um (4.547 mm2), with its lower left corner at
(0.08, 2.64) um; the keep-out is the 200 um square at the northeast corner. Sign-off's
port check meets the budgets from the mean clock arrival, with the port registers of
clk_core within 0.049 ns of their mean arrival at ss_100C_1v60 and those of clk_axi within
0.084 ns. Its layout constraints time scan_en against the 40 ns shift period with 10 ns
outside the block, so the chip's test controller must give the capture edge at least
one shift period after scan_en falls (scan enable timing, above).

.. list-table:: Pin positions of the dense derivative (um, die coordinates)
   :header-rows: 1
   :widths: 12 40 10 38

   * - Edge
     - Pins
     - Layer
     - Span
   * - west
     - ddc_valid, ddc_ready, ddc_i[15:0], ddc_q[15:0]
     - met3
     - y from 515.7 to 678.9
   * - east
     - dem_valid, dem_i[15:0], dem_q[15:0], dem_lock, dem_slip
     - met3
     - y from 582.3 to 776.8
   * - south
     - s_axi_*
     - met2
     - x from 1,913.9 to 2,509.2
   * - north
     - clk_core, clk_axi, rst_core_n, rst_axi_n, test_mode, scan_en, scan_in[7:0],
       scan_out[7:0], irq
     - met2
     - x from 100.6 to 2,381.3, short of the keep-out

Two-lane derivative
===================

The two-lane derivative is the second revision's function at two search lanes, for a
lower-cost receiver chip. Its register map, ID (0x4352_0002), resets, scan scheme, supply
scheme, keep-out, pin edges and layers, port budgets and constraints are the dense
derivative's, so the sections above hold for it except for the acquisition time, the
RATE_STEP limit, the outline, the pin positions and the figures below. Its views are in
``build/views/lanes2/``.

Software that waits for the acquisition must allow for the longer search. The search
makes 16 passes, and the handoff loads the NCO at sample nL = n0 + 2,048 + 43,520, so at
one sample per cycle acq_done reaches IRQ_STATUS 43,524 cycles after the window's last
sample is accepted, and irq rises one cycle later (43,525 cycles, 558 us at 78 MHz,
against 27,141 at four lanes). At a lower input rate the time grows in proportion, since
the handoff waits for sample nL. A restart after a failed residual check or an abort
takes the same time again. RATE_STEP must not exceed 0x0130 (1.19 bins per segment) at
two lanes: the winning hypothesis can lie up to about 0.6 of a step from the true rate,
its error grows over the 172 segments before the refinement, and above 0x0130 the
refinement bin can wrap and leave the NCO a quarter of the sample rate off
(specification, two-lane derivative). True rates beyond about 15 fourth-power bins per
segment also failed the refinement in a sweep of the reference model, and no limit is
stated for them yet.

The die is 2,419.90 x 1,613.12 um (3.904 mm2), with its lower left corner at
(0.08, 2.64) um; the keep-out is the 200 um square at the northeast corner. scan_en is
timed against the 40 ns shift period as in the dense derivative.

.. list-table:: Pin positions of the two-lane derivative (um, die coordinates)
   :header-rows: 1
   :widths: 12 40 10 38

   * - Edge
     - Pins
     - Layer
     - Span
   * - west
     - ddc_valid, ddc_ready, ddc_i[15:0], ddc_q[15:0]
     - met3
     - y from 586.4 to 631.3
   * - east
     - dem_valid, dem_i[15:0], dem_q[15:0], dem_lock, dem_slip
     - met3
     - y from 549.7 to 1,205.2
   * - south
     - s_axi_*
     - met2
     - x from 1,750.2 to 2,345.4
   * - north
     - clk_core, clk_axi, rst_core_n, rst_axi_n, test_mode, scan_en, scan_in[7:0],
       scan_out[7:0], irq
     - met2
     - x from 100.6 to 2,190.8, short of the keep-out
