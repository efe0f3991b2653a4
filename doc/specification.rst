======================
Carrier recovery block
======================

The carrier recovery block finds and then follows the carrier of one circular
polarization in a deep-space ground-station receiver. It takes complex baseband
samples from the digital down-converter (DDC), acquires the carrier frequency and
its rate of change from a short captured window, hands the result to a
numerically controlled oscillator (NCO), and then tracks the carrier with a
frequency-locked loop (FLL) aiding a phase-locked loop (PLL). Derotated symbols
leave on the east edge for the demodulator. The receiver chip carries two
instances, one per polarization.

The method is the one in "Efficient Carrier Acquisition and Tracking for High
Dynamic and Weak Satellite Signals". Acquisition follows its section III. The
window is cut into segments, each segment gets a periodogram, and each Doppler-rate
hypothesis is tested by cyclically shifting the segment spectra before adding
them, in place of multiplying the samples by a chirp. Tracking follows its section
IV, a second-order FLL aiding a third-order PLL. We leave out the paper's variable
rate sampling and zero padding. Instead, a rounded chirp offset is applied in every
segment and the residual is removed by the FLL.

The block is one flat level in sky130hd, named ``carrier_recovery``. It was planned at
about 38,000 standard cells, and the first synthesis of the full RTL gave 44,540, with
ten SRAM macros. Its target is 78 MHz at the slow corner.

Operation
=========

In normal use the window carries suppressed-carrier QPSK, which has no carrier
line of its own. The samples are therefore raised to the fourth power on their way
into the capture buffer, which turns the four-phase modulation into a carrier
line at four times the carrier frequency and rate. With the fourth-power stage off
the block works on the samples as they come, for a residual carrier.

An acquisition runs as follows.

1. A start command arms the capture. The next 2,048 accepted samples (n0 to
   n0 + 2047) are written to the capture buffer as eight segments of 256.
2. The FFT engine transforms each segment in place and overwrites it with its
   power spectrum, with a block exponent for each segment.
3. The rate search tests 32 rate hypotheses in passes of ``LANES`` lanes. Each lane
   adds the eight spectra, each shifted by its hypothesis's chirp offset, into its
   own accumulator memory, and keeps the largest bin inside the programmed Doppler
   window. The best bin and rate win if their peak exceeds the programmed threshold
   times the noise floor.
4. The handoff converts the winner into NCO frequency and rate words, corrected
   for the samples that have passed since the middle of segment 0, and loads the
   NCO at the fixed sample index nC = nL - 1536 with the loop held.
5. The 256 derotated samples from nC go through the FFT as one segment. Their peak
   refines the frequency word, which is loaded again at nL. The FLL starts there.
6. After the FLL has settled, 256 derotated samples go through the FFT once more.
   The PLL is enabled only if the residual peak lies within the programmed number
   of bins of zero. Otherwise acquisition restarts (with auto-restart on).

Tracking then runs on every accepted sample. Each integrate-and-dump produces one
symbol on the east port and one loop update.

Units
=====

The sample stream enters on the west, passes the capture path and the FFT in the
west half, the search lanes east of centre, and reaches the tracking loop on the
east. Configuration and results sit in a register file beside the AXI4-Lite port on
the south edge. Each unit is specified in its own section at the end of this
document. The plan's estimates stand beside the counts of the first synthesis of the
full RTL, which came to 44,540 cells (6,501 of them registers), as recorded in the run
"First placement of the full RTL". Most of the excess is in the tracking unit's
fifteen multiplies. The outline follows the synthesized area and is fixed at RTL
freeze.

.. list-table:: Units
   :header-rows: 1
   :widths: 18 46 14 11 11

   * - Unit
     - Function
     - Memories
     - Cells, plan
     - Cells, first synthesis
   * - sample_input
     - DDC port registers and handshake, sample counter, sample stream, fourth-power
       stage, capture write
     -
     - 4,000
     - 5,551
   * - capture_buffer
     - window and segment power spectra, port selection by phase
     - CB0 to CB3
     - 1,000
     - 532
   * - fft_engine
     - 256-point radix-2 decimation in frequency, one butterfly per cycle, block
       exponent, power from the last stage, twiddle ROM
     - FB0, FB1
     - 8,000
     - 7,037
   * - rate_search
     - pass control, chirp offsets, exponent alignment, broadcast, search lanes,
       peak and noise-floor scan
     - LA0 to LA3
     - 5,500
     - 5,421
   * - acq_control
     - phase sequencer, clock-gate enables, handoff arithmetic, residual check,
       events
     -
     - 2,500
     - 2,801
   * - tracking
     - NCO with rate term, sin/cos ROM, derotator, integrate-and-dump, FLL and
       Costas discriminators, loop filter, lock and slip detection, symbol output
     -
     - 14,000
     - 20,957
   * - axi_lite_slave, register_file
     - AXI4-Lite protocol on clk_axi, configuration, status, results and interrupt
       on clk_core
     -
     - 5,000
     - 1,811
   * - wrappers and top
     - sram_512x32, sram_256x32, clock_gate, reset_sync, the sample pipeline to
       tracking and the symbol port registers
     -
     - 500
     - 430

Memories
========

Every memory is a sky130 1rw1r SRAM behind a wrapper. Port 0 only writes and port 1
only reads. The macro drives read data after the falling edge, so the wrapper
registers it on the next rising edge. A read presented in cycle t gives data in
cycle t + 2, and a read and a write of the same word in one cycle is not allowed.

.. list-table:: Macros
   :header-rows: 1
   :widths: 14 38 24 24

   * - Name
     - Macro
     - Size (um)
     - Use
   * - CB0 to CB3
     - sky130_sram_2kbyte_1rw1r_32x512_8
     - 683.10 x 416.54
     - capture buffer, CBm holding macro index m below
   * - FB0, FB1
     - sky130_sram_1kbyte_1rw1r_32x256_8
     - 479.78 x 397.50
     - FFT working banks
   * - LA0 to LA3
     - sky130_sram_1kbyte_1rw1r_32x256_8
     - 479.78 x 397.50
     - one accumulator for each search lane

The ten macros cover 4 x 0.28454 + 6 x 0.19071 = 2.2824 mm2. Ten macros hold only at
``LANES`` = 4, since every lane has its own accumulator.

The capture buffer is laid out so that every butterfly of the first FFT stage reads
its two operands from two different macros, and the last stage writes its two
results to two different macros.

.. list-table:: Capture buffer layout (n = n0 + 256 s + k)
   :header-rows: 1
   :widths: 30 20 20 30

   * - Content
     - Macro
     - Word
     - Data
   * - sample k of segment s
     - {s[2], k[7]}
     - {s[1:0], k[6:0]}
     - {I[15:0], Q[15:0]}
   * - power of bin b of segment s
     - {s[2], b[7]}
     - {s[1:0], b[6:0]}
     - re\ :sup:`2` + im\ :sup:`2`, unsigned 32 bits

The power spectrum overwrites the samples of its own segment. Bins b and b + 128
leave the last butterfly together and land in the two macros of that segment. The
residual check stores its one segment as segment 0.

In the FFT banks, point a of segment s is kept in bank parity(a) at word
{s[0], a[7:1]}. The two points of every radix-2 butterfly differ in exactly one
address bit, so they always lie in different banks, and each bank sees one read and
one write per cycle.

Each search lane adds the broadcast value P_s[k] into word (k - offset_r(s)) mod 256
of its own macro, where offset_r(s) is the rounded chirp offset of hypothesis r at
segment s, and offset_r(0) is 0. Segment 0 writes instead of adding.

SRAM timing at the slow and fast corners
----------------------------------------

The kit gives the SRAMs a Liberty view at the typical corner only (1.8 V, 25 C),
while the block is timed at ss_100C_1v60 for setup and ff_n40C_1v95 for hold. The
SRAM periphery (decoders, sense amplifiers, output flops) is built from the same
devices as the standard cells, so we scale the typical view by how much the kit's
own cells move between the corners. A 10% derate alone would be far too kind: the
cells slow down by about 2x at the slow corner and speed up by about 0.6x at the fast
one.

The factors are read from the kit's sky130_fd_sc_hd Liberty, at the first slew and
load of each table (the smallest of both), for the rise and fall delays of four arcs.

.. list-table:: Reference arcs (delays in ns)
   :header-rows: 1
   :widths: 30 14 14 14 14 14

   * - Arc
     - tt_025C_1v80
     - ss_100C_1v60
     - ratio
     - ff_n40C_1v95
     - ratio
   * - dfxtp_1 CLK to Q, rise / fall
     - 0.269 / 0.265
     - 0.566 / 0.523
     - 2.10 / 1.97
     - 0.166 / 0.169
     - 0.62 / 0.64
   * - buf_2 A to X, rise / fall
     - 0.067 / 0.089
     - 0.122 / 0.179
     - 1.83 / 2.01
     - 0.045 / 0.057
     - 0.67 / 0.64
   * - inv_2 A to Y, rise / fall
     - 0.018 / 0.012
     - 0.027 / 0.020
     - 1.56 / 1.69
     - 0.013 / 0.008
     - 0.76 / 0.70
   * - nand2_1 A to Y, rise / fall
     - 0.024 / 0.021
     - 0.045 / 0.045
     - 1.60 / 2.19
     - 0.018 / 0.013
     - 0.73 / 0.62

The slow view takes the largest ratio, 2.191, and the fast view the smallest, 0.615.
Every table of the typical view that times the macro is multiplied by that factor:
clock to read data, output transitions, setup and hold of every input, minimum
pulse width and minimum period. Capacitances and power are left at typical.
``scripts/sram_corner_views.py`` computes the factors from the installed kit and
writes both views at build time, once from the layout's copy of the typical view
and once from the kit's own for sign-off, so nothing of the kit is kept in the
repository. The layout reads the slow view at the slow corner and the fast view at
the fast one, and sign-off names them as the macros' slow and fast Liberty. The
SDC keeps its doubled derate (10% early and late) on the macros on top of this.

Scaling every table by one factor is pessimistic for setup at the slow corner and for
the data paths out of the macros at the fast corner, which are the checks each
corner exists for. It is optimistic in two places, which we accept: a negative hold
time of the macro grows more negative at the slow corner (the typical -0.056 ns
becomes -0.123 ns), and the setup time shrinks at the fast corner. Neither corner
binds those checks. Every figure on a path into or out of a macro rests on these
derived views and is an estimate until the macros are characterized at the corners.

Clocks and modes
================

.. list-table:: Clocks
   :header-rows: 1
   :widths: 14 16 16 54

   * - Clock
     - Port
     - Period
     - Use
   * - clk_core
     - clk_core
     - 12.82 ns
     - every datapath, the configuration, status and result registers
   * - clk_axi
     - clk_axi
     - 25.64 ns
     - AXI4-Lite protocol logic, write holding register, read data register and irq

clk_axi is clk_core divided by two in the chip's clock controller and arrives with
its rising edges aligned to every other rising edge of clk_core. The two clocks are
therefore timed together as related clocks, and a path between them gets one
clk_core period. No data crossing between them has a synchronizer. A write reaches
the core as a four-phase request and acknowledge, and the holding register stays
stable until the core acknowledges. Events are kept in sticky clk_core registers,
so a one-cycle event can never fall between two clk_axi edges.

The alignment is something the chip must provide. The crossing paths lie inside the
block, so the chip's timing cannot check them through the block's views. They are
therefore closed with 0.25 ns of extra uncertainty in both directions (0.65 ns for
setup and 0.30 ns for hold in all), and the chip must deliver the two clock edges to
the block's pins within 0.25 ns of each other.

.. list-table:: Modes
   :header-rows: 1
   :widths: 14 30 56

   * - Mode
     - Clocks
     - Test controls
   * - func
     - 78 MHz and 39 MHz
     - test_mode = 0, scan_en = 0
   * - shift
     - both 25 MHz (40 ns)
     - test_mode = 1, scan_en = 1, every clock gate open, reset synchronizers
       bypassed

Capture, FFT and search logic run on gated copies of clk_core. Each gate is a
sky130_fd_sc_hd__sdlclkp behind the clock_gate wrapper, with its enable from a
register on the free clock and its test enable on scan_en.

Resets
======

Each domain has its own active-low reset (rst_core_n, rst_axi_n). Every domain that uses
a reset pin takes it through a two-flop synchronizer without a clear, so the reset takes
effect at the second edge after the pin falls and ends at the second edge after it
rises, and every reset transition inside the block is a timed path from a clock. The
clk_core domain uses rst_core_n alone. The clk_axi domain uses its own pin and, through
a second synchronizer, the core's. test_mode bypasses the synchronizers. ddc_ready and
the AXI readies fall only at an edge of their own clock, so a port can still take a
transfer at the two edges before its reset takes effect. That transfer is handled as if
it had been taken before the reset. From the second edge on, and while the reset is
releasing, no port takes a transfer. Each pin must stay low for at least two clk_axi
cycles with both clocks running.

.. list-table:: What each reset alone does
   :header-rows: 1
   :widths: 14 43 43

   * - Reset
     - Inside the block
     - At the ports
   * - rst_core_n
     - From the second clk_core edge, every clk_core register returns to its reset
       value: configuration and gains, IRQ_STATUS and IRQ_ENABLE, results, the
       sequencer (idle), tracking (stopped) and the sample index, which counts again
       from the first sample accepted after release. The acknowledge of the AXI
       handshake is cleared with them. From the second clk_axi edge the AXI side
       clears its request and readies and treats the core as down.
     - ddc_ready falls at the second clk_core edge, awready, wready and arready at the
       second clk_axi edge. A transfer taken and not yet performed is answered with
       SLVERR at the third clk_axi edge. irq falls at the second clk_axi edge, since
       IRQ_STATUS is cleared.
   * - rst_axi_n
     - From the second clk_axi edge, the AXI protocol state, the request, the holding
       and read data registers and the irq register are cleared. The core's
       acknowledge follows the request down at the next clk_core edge. No clk_core
       register changes. Acquisition and tracking keep running with their programmed
       settings, and IRQ_STATUS and IRQ_ENABLE keep their values.
     - awready, wready, arready, bvalid, rvalid and irq fall at the second clk_axi
       edge. After release irq again shows the enabled, pending events.

The request is cleared only at a clk_axi edge and the acknowledge only at a clk_core
edge, and the acknowledge never falls while the request is still high outside a core
reset, so a reset of one side alone never creates or repeats a write. A core reset
answers a write that it stops with SLVERR, and OKAY only for a write that the register
file performed before the reset took effect. An AXI reset gives no response. It
performs a write whose request reached the core before the reset took effect exactly
once, and drops one that had not. The exact cycle behaviour at the ports, and the
outcome of an access in the first cycle after each reset, are given in the interface
specification.

Acquisition schedule
====================

The FFT starts when the window's last sample has been written, and the search starts
when the FFT is done. Every event that decides which samples are used happens at a
fixed sample index, never after a cycle count, so the reference model needs no cycle
timing of the FFT and search. The handoff loads the NCO at ::

   nL = n0 + 2048 + 10752 + ceil(32 / LANES) x 2048

and raises the acquisition-done event (or acq_fail) there. At ``LANES`` = 4 this is
27,136 samples after the window, so sample nL is accepted 27,137 cycles after the
window's last sample when the DDC delivers one sample per cycle.

After a detection the NCO is first loaded 1,536 samples earlier, at nC = nL - 1536,
with the search's words corrected for the time from the middle of segment 0
(nC - n0 - 128 = 27,520 samples at ``LANES`` = 4). The loop is held from nC to nL. The
256 derotated samples from nC are transformed as one segment, and the bin of their
peak corrects the frequency word that is loaded at nL (design review, finding R13).
The refinement takes 1,358 cycles at one sample per cycle, so it ends 178 cycles
before nL.

The refinement and the residual check work on derotated samples. Every stage of the
tracking unit advances only on an accepted sample, so the derotated sample n leaves the
derotator when sample n + 4 is accepted. The refinement therefore needs the samples up to
nC + 259, and the residual capture those up to nL + S x D + 259 (S is FLL_SETTLE and D
the dump length). A stream that stops earlier leaves the sequencer in phase 11 (or 7)
until further samples arrive, with REFINE_RESULT and HANDOFF_FREQ (or RESIDUAL_RESULT)
unchanged. The reference model ends in the same phase.

.. list-table:: Cycle budget at LANES = 4, one sample per cycle
   :header-rows: 1
   :widths: 64 18 18

   * - Step
     - Plan
     - Units
   * - capture write and its done pulse
     -
     - about 15
   * - FFT, 8 segments of 8 stages x 128 butterflies, with the turnaround between
       stages
     - about 8,700
     - 8,594
   * - search, 8 passes of 8 segments x 256 broadcasts, with the idle cycles at each
       segment boundary
     - about 16,700
     - 16,588
   * - decision and handoff arithmetic
     - about 150
     - 27
   * - total up to the refinement
     - about 25,550
     - about 25,220
   * - sample nC, the first load
     -
     - 25,601
   * - refinement, 256 samples and the FFT of one segment
     -
     - 1,358
   * - sample nL, the second load and acq_done
     - 27,137
     - 27,137
   * - requirement
     - 28,000
     - 28,000

The units' figures come from the front and acquisition sections, which also give the
budget at three and two lanes. The search and handoff end 374 cycles before sample nC
(303 at three lanes, 184 at two), the refinement 178 cycles before nL, and the RTL
asserts that every step is done in time. Only the search scales with the
number of lanes. Scaling the search time by ceil(32 / LANES) / 8, as the requirement
does, gives the bounds below.

.. list-table:: Scaling with LANES
   :header-rows: 1
   :widths: 16 16 34 34

   * - LANES
     - Passes
     - nL after the last window sample
     - Scaled requirement
   * - 4
     - 8
     - 27,137
     - 28,000
   * - 3
     - 11
     - 33,281
     - 28,000 + 3 x 2,080 = 34,240
   * - 2
     - 16
     - 43,521
     - 28,000 + 8 x 2,080 = 44,640

The 10,752-sample part of the epoch covers the capture write, the FFT, the decision
and handoff, every idle cycle of the search, and the refinement's 1,536 samples. The
search idles 3 cycles at every segment boundary now, and it may idle up to 8 cycles at
four lanes, 6 at three and 4 at two before nC is missed.

The bench measures ``acq_cycles`` from the acceptance of the window's last sample to
the rise of irq on the acquisition-done event, irq's own latency included. At one
sample per cycle this is 27,137 cycles to sample nL plus a few cycles of event and
irq latency, and the workload run measures about 27,140, within the 28,000 of the
specification's limits. At a lower input rate the handoff waits for sample nL, so the
figure grows in proportion. The 28,000-cycle bound applies at one sample per cycle,
the rate at which ``input_stall_cycles`` must stay 0.

Tracking loop timing
====================

The NCO phase register adds the frequency word and the PLL's phase correction on
every accepted sample, which can be every cycle. The frequency word advances by the
rate word on every sample. Each dump of the integrate-and-dump starts one loop update,
which runs from the dump register to the NCO frequency register in exactly nine
cycles. The bound is fixed because the shortest dump is 10 samples and the loop
gains assume that every update lands before the next dump, so no stage may be
added. The first allocation of the nine cycles is below. The tracking section gives
the final structure.

.. list-table:: Loop update, first allocation
   :header-rows: 1
   :widths: 20 80

   * - Cycles
     - Stage
   * - 1 and 2
     - discriminator multiplies: cross and dot products for the FLL, Costas error
       for the PLL
   * - 3
     - error selection and limiting
   * - 4 and 5
     - coefficient multiplies
   * - 6, 7 and 8
     - the three integrators
   * - 9
     - load of the NCO frequency register

The FLL's cross and dot products have since moved into a frequency detector on the
derotated samples, beside the integrate-and-dump, whose sum over each dump is ready in
cycle 2. This keeps the FLL off the symbols (see Limitations). Cycles 1 and 2 keep the
Costas error, the symbol magnitude and the threshold products.

Every register of the tracking unit advances only when a sample is accepted, so the
nine steps take nine cycles at one sample per cycle and stretch with the input at a
lower rate, as the dumps do. A 16 by 16 multiply with its final add does not fit one
cycle with margin at the slow corner, so each multiply takes two. The reference model
fixes what every register of the loop holds, and any restructuring of the RTL for
timing must stay exact with it.

The NCO frequency register is written by the rate advance on every sample, by the
loop's load and by the handoff. The second revision clamps the register's
input after the select between them, which adds two 16-bit signed comparisons against
the Doppler limits (bits 31 to 16 of each) and a select. Every path into the register must therefore keep at least 4 ns of setup slack
at the slow corner in the base revision. A trial synthesis of the clamp alone met a
3.0 ns clock at the slow corner, including the register's setup, so the 4 ns leave
about 1 ns for placement. In the second revision's layout of release 1.6 the clamp took
5.35 ns, the reserve and 1.35 ns of the margin that the base kept beyond it, and the
register still met setup with 0.189 ns (loop structure note). On the base of the
tracking mends the base's D logic reaches the clamp later, so the clamp's paths from it
are synthesized to 3.3 ns (Layout of the second revision), and the second revision's
sign-off reads +0.617 ns of setup at its worst path. Synthesis spends spare time on area, so the constraints must
bound the paths into the register at 12.82 - 4 = 8.82 ns to keep the margin (the
tracking section gives the exception). The register, its rate adder and the loop
filter are placed in the loop-filter region.

The first placement showed the handoff as a third path into the register, with too
little slack, and the handoff words now have a local copy in the loop filter (run
"Handoff words registered in the loop filter"). Since then every path into the
register has kept more than 4 ns after detailed placement, before the clock tree and
routing.

Port budgets
============

Every port has a register next to its pin. ddc_ready comes straight from a register,
and irq is a clk_axi register. Port delays count from the mean clock arrival at the
registers, so the clock tree's insertion delay does not enter the budget, but the
skew of the port registers does, and signoff checks that they are clocked close to
the mean arrival. Every input is driven by sky130_fd_sc_hd__buf_4 and every output
drives 20 fF.

.. list-table:: Budgets left inside the block (slow corner)
   :header-rows: 1
   :widths: 26 14 14 16 30

   * - Ports
     - Clock
     - Period
     - Outside delay
     - Left inside, after 0.4 ns uncertainty
   * - ddc_valid, ddc_i, ddc_q (west)
     - clk_core
     - 12.82
     - 5.1 in
     - 12.82 - 5.1 - 0.4 = 7.32 ns to the register's setup
   * - ddc_ready (west)
     - clk_core
     - 12.82
     - 5.1 out
     - 7.32 ns from clock to pin
   * - dem_valid, dem_i, dem_q, dem_lock, dem_slip (east)
     - clk_core
     - 12.82
     - 5.8 out
     - 12.82 - 5.8 - 0.4 = 6.62 ns from clock to pin
   * - s_axi_* (south)
     - clk_axi
     - 25.64
     - 14.1 in and out
     - 25.64 - 14.1 - 0.4 = 11.14 ns
   * - irq (north)
     - clk_axi
     - 25.64
     - 14.1 out
     - 11.14 ns
   * - scan_in, scan_out (north, func)
     - own chain's clock
     - 12.82
     - 5.1
     - 7.32 ns
   * - scan_in, scan_out (north, shift)
     - own chain's clock
     - 40.0
     - 10.0
     - 40.0 - 10.0 - 0.4 = 29.6 ns
   * - rst_core_n, rst_axi_n (north)
     - none
     -
     -
     - 6.0 ns from the pin to the first flop of each synchronizer (in shift, to every
       reset pin), hold not checked

By the slow library, a register's clock to output and an output buffer take roughly
1.2 ns, and an input buffer with the register's setup roughly 0.8 ns, so each
registered port keeps more than 5 ns of slack, which placement can spend on the wire
from the pin. The minimum delay at every port is 0, and hold at the ports is met by
the wire and any hold buffers. The 6.0 ns bound on the resets makes every synchronizer
of a pin take a change at the same edge when it reaches the pin at least 6 ns before
that edge, and the edge counts of the interface specification rely on this. In shift
the same bound holds the bypassed reset tree within half a clk_core period. The
functional ports also keep the delays above in shift, against the 40 ns clock.

Floorplan
=========

Outline
-------

The outline is a 3:2 rectangle, wider than tall, at 45% starting utilization. Here
utilization is the area of the synthesized cells, counted with every flip-flop at
the area of its scan twin, plus the macros, over the core. The core is sized from
that, and the die margins lie outside it.

.. list-table:: Outline at the estimated cell area
   :header-rows: 1
   :widths: 50 50

   * - Quantity
     - Value
   * - cells after scan insertion (estimate)
     - 0.50 mm2
   * - macros
     - 2.282 mm2
   * - core area, (0.50 + 2.282) / 0.45
     - 6.183 mm2
   * - core, width = sqrt(1.5 x area), height = width / 1.5
     - 3.045 x 2.030 mm
   * - core rounded up to whole rows (2.72 um) and sites (0.46 um)
     - 3.048 x 2.032 mm, 747 rows
   * - die margins (west and east, south and north)
     - 45 um, 30 um
   * - die
     - 3.138 x 2.092 mm, also 3:2
   * - first synthesis of the full RTL, 0.450 mm2 of cells with scan twins
     - core 3.019 x 2.013 mm (44.95%), die 3.109 x 2.073 mm

The margins are in the same 3:2 ratio as the core, so the die keeps the ratio too.
For comparison, a 3.0 by 2.0 mm die would already put the same area at 46.4% with no
margins at all. The outline is recomputed from the synthesized area and fixed at RTL
freeze. Tap cells, spares and the buffers of timing repair are added after the
floorplan and are not part of the 45%. Signoff's own utilization figure counts them, so
it reads higher (48% after detailed placement in the first layout of the full RTL).

Regions
-------

.. list-table:: Regions, west to east
   :header-rows: 1
   :widths: 16 24 60

   * - Region
     - Place
     - Content
   * - capture
     - west column
     - CB0 to CB3 stacked, with the DDC port registers, the fourth-power stage and
       the capture write logic in the rows between and beside them. DDC pins at
       mid-height on the west edge.
   * - FFT
     - west of centre
     - FB0 and FB1 and the butterfly, between the capture column and the lanes
   * - search
     - east of centre
     - LA0 to LA3 as a 2 by 2 block, each lane's logic beside its macro, the scan
       and acquisition control between them
   * - tracking
     - east
     - NCO, derotator, integrate-and-dump and loop filter in one compact region below
       the keep-out, symbol registers on the east edge
   * - AXI registers
     - south centre
     - AXI protocol logic and register file beside the south pins
   * - keep-out
     - northeast corner
     - a 200 um square with no cells and no met1 to met4 shapes

Every macro has pins on all four sides (port 0 control on the west, write data on the
south, port 1 control on the east, read data on the north), so every side gets a
routing channel of at least 60 um, and each macro's top edge sits just above a line of
the global router's grid. All macros keep their own orientation (R0), except the upper
row of the compact derivative, which is mirrored (MX). The sizes work
out as follows at the estimated outline.

* Capture column. It stands on the west edge of the core, and its west pins are
  reached through the 45 um die margin. Four macros stacked take 1,666 um of the
  2,032 um core height, which leaves 366 um for five equal channels of 73 um. Each
  inner channel carries the read side of one macro and the write side of the next,
  about 75 nets, against about 100 met3 tracks.
* Capture column at a smaller cell area. At 45% the core height follows the cell
  area, and five channels of 60 um need 1,966 um, which takes at least 0.327 mm2 of
  cells. The top and bottom channels border the die margin and carry one macro's pins
  each, so they may shrink to 40 um. The inner channels then keep their 60 um down to
  0.222 mm2 of cells.
* Widths. The capture column (683 um), the FFT column (480 um) and the two lane
  columns (960 um) take 2,122 um of the 3,048 um core width. With four channels of
  60 um, about 685 um remain on the east for the tracking region. Below the keep-out
  that is about 1.3 mm2, against about 0.45 mm2 that the tracking unit needs at 60%
  density with the 20,957 cells of the first synthesis.
* Heights. FB0 and FB1 and the four lane macros form two rows of 397.5 um with a
  60 um channel between them, the upper row level with the top capture macro. That
  leaves about 1,100 um below them in the FFT and search columns for the butterfly,
  the lane logic, the acquisition control and, along the south edge, the AXI
  register region.

Samples reach the tracking region through a pipeline of registers along a channel.
This pipeline is outside the loop, and the mark that selects sample nL travels with
the samples, so its depth does not change what the model predicts.

Keep-out
--------

The keep-out is a 200 um square at the die's northeast corner, kept for the chip's
process and temperature monitor. It overlaps the core by 155 um x 170 um. It holds no
cells, no rows, no met1 to met4 shapes and no pins, and every strap of the power grid
stops at its edge. Pins stay at least 20 um away from it.

Placement regions and spare cells
---------------------------------

The loop-filter region holds the loop filter, the NCO frequency register and its rate
adder, and the DOPPLER_LOW and DOPPLER_HIGH registers, so that the clamp of the second
revision compares the frequency word with local registers (design review, finding R17). The AXI register region holds the AXI protocol logic and the register file.
Both are fenced placement regions kept at half density, because the second revision
may only add or move cells there, at most 250. Each is seeded with spare gates (nand2,
nor2, inv, mux2, a21oi, o21ai, xor2 and buf_4) whose inputs are tied low. A trial
synthesis of the clamp gave about 225 gates, which is under the limit but close to it,
so the spares that the change can use in place add margin. No spare is a flip-flop,
because an unclocked register would fail the checks. The clamp flag is a new clk_core
register in the AXI register region, so its flop joins a clk_core leaf of the clock
tree and one of chains 0 to 6.

Pins
----

.. list-table:: Pins by edge
   :header-rows: 1
   :widths: 12 62 12 14

   * - Edge
     - Ports
     - Pins
     - Clock
   * - west
     - ddc_valid, ddc_ready, ddc_i[15:0], ddc_q[15:0]
     - 34
     - clk_core
   * - east
     - dem_valid, dem_i[15:0], dem_q[15:0], dem_lock, dem_slip
     - 35
     - clk_core
   * - south
     - s_axi_* (12-bit addresses, 32-bit data, strobes, no PROT)
     - 106
     - clk_axi
   * - north
     - clk_core, clk_axi, rst_core_n, rst_axi_n, test_mode, scan_en,
       scan_in[7:0], scan_out[7:0], irq
     - 23
     - various

Signal pins are on met2 (north and south) and met3 (west and east). The 198 pins
need under 100 um on any edge at those pitches, so the edges are far from full. The
DDC pins face the channel between CB1 and CB2, where the DDC port registers sit. The
demodulator pins sit on the east edge between a third of its height and the
keep-out, and the AXI pins within 300 um of the middle of the south edge.

Power grid
==========

Signals use met1 to met4. The grid has met1 rails (0.48 um) along the rows, met4
straps (1.6 um every 56.0 um) in the channels and logic between the macros, and met5
straps (3.2 um every 54.4 um) across the whole block. The met5 straps join every
macro's met4 ring, since the macros obstruct met1 to met4 only. The block's supply
pins (VPWR, VGND) are the met5 straps, and the chip's grid feeds them only at their
west and east ends. The limit is a static drop of 3% per rail at the typical corner,
54 mV at 1.80 V, with each SRAM counted at 5 mW.

.. list-table:: Drop budget per rail (estimate)
   :header-rows: 1
   :widths: 64 36

   * - Item
     - Value
   * - SRAMs, 10 x 5 mW
     - 50 mW
   * - logic, 44,000 cells at 78 MHz (estimate)
     - 35 mW
   * - current per rail at 1.80 V
     - 47 mA
   * - met5 straps fed at both ends, load spread evenly
     - 4 mV
   * - extra on the straps that cross the lane macros
     - 5 mV
   * - met4 straps, vias and met1 rails
     - under 1 mV
   * - middle of the block
     - about 10 mV
   * - far end of a strap in the keep-out's band, fed from the west only, with no
       help from its neighbours
     - at most about 25 mV
   * - worst, against 54 mV
     - at most about 25 mV (1.4%)

With the load spread evenly, the drop in the middle of a strap fed at both ends is
I R / 8. Over the whole block this is 47 mA x 0.0285 ohm/sq x 1.5 / (8 x 0.0588) =
4 mV, where 1.5 is the aspect ratio and 0.0588 is the share of met5 that each net
covers. The four lane macros draw 11 mA through the 16 straps that cross them, each
6.8 ohm from its middle to the two ends in parallel.

The straps stop at the keep-out, so the two or three of each net that run through its
band (the top 170 um of the core) are fed from the west end only, over 2.9 mm. Such a
strap carries 0.53 mA of logic current (7 mV at its far end) and crosses the top row
of macros (CB3, FB1, LA2 and LA3), which load it with about 0.37 mA each at 0.3 to
2.2 mm from the feed (17 mV). The met4 straps share this load with the straps below,
so the real figure is lower. The table was the estimate of the plan. The power check
on the workload's activity (release 1.2 run) measured 109.3 mW for the base and the
second revision, of which the SRAMs draw 72.8 mW (their fixed 50 mW and 22.8 mW from
their views) and the logic and clock 36.5 mW, so 60.7 mA per rail, and a worst drop of
7.0 mV (0.39%). The compact derivative measured 111.3 mW, 61.8 mA and 6.4 mV (0.36%),
and the low-power derivative's figures are in its own section below.

Power
=====

The power check runs the workload (the bench's first run, 35,376 clk_core cycles) on
the final netlist and adds 5 mW for each SRAM to what the cells' and macros' Liberty
views give. The compact derivative draws 111.3 mW in the release 1.2 run, and its
split by group and by unit is below (``scripts/power_breakdown.py`` on the check's
per-instance table, run record "Power of the compact derivative"). The SRAMs' own
views add 22.8 mW to their fixed 50 mW, almost all of it internal power on their clock
pins, which the views charge on every clock edge whether the port is selected or not.
The logic outside the SRAMs draws 38.5 mW.

.. list-table:: Compact derivative, release 1.2, typical corner (mW)
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Group
     - Internal
     - Switching
     - Leakage
     - Total
   * - clock network (tree buffers and clock gates)
     - 3.87
     - 6.63
     - 0.00
     - 10.49
   * - registers
     - 16.51
     - 0.60
     - 0.00
     - 17.11
   * - combinational logic
     - 3.07
     - 7.80
     - 0.00
     - 10.87
   * - SRAMs, from their views
     - 22.61
     - 0.09
     - 0.13
     - 22.83
   * - SRAMs, fixed 10 x 5 mW
     -
     -
     -
     - 50.00

Four causes stand out. The four capture macros are clocked on 88% of the workload's
cycles, while each writes on 4.3% and reads on 14% of them, and they draw 15.3 mW. The
tracking unit's 2,436 registers draw 8.3 mW, although tracking runs only from the
handoff on, on 22% of the workload's cycles, and 1,841 of them change on fewer than 2%
of the cycles. The register file's 416 registers change only on a write and draw 1.3 mW.
The timing-driven placement's repair put 17,814 buffers into the layout (6.5 mW), and
the setup repair after it resized 19,428 cells, most of them on paths that met.

Low-power derivative: plan
--------------------------

The low-power derivative keeps the compact derivative's function, outline and targets
and takes the measures below, in this order. Each gate is a ``clock_gate`` wrapper
(sky130_fd_sc_hd__sdlclkp) whose test enable is scan_en, so every gate is open in scan
shift, and the gate's own latch holds the enable through the high phase of the clock. An
enable comes from registers and has the whole cycle, less the gate's setup and its
earlier clock arrival, to settle. Registers that change on any cycle outside their
gate's enable stay on the free clock. The gates of M2 and M3 are also enabled while
the core is in reset (design review, L1): a two-state simulator starts with the
reset low and never sees it fall, so a gated register would otherwise never take its
reset value there.

.. list-table:: Measures of the low-power derivative
   :header-rows: 1
   :widths: 20 34 16 30

   * - Measure
     - Where it acts
     - Expected saving
     - Tested by
   * - M1, SRAM port clocks
     - One gate on each port of each of the ten macros, in the SRAM wrappers. Port 0 is
       clocked only on a cycle with a write, port 1 only on a cycle with a read, which
       are exactly the edges at which the macro samples an active select.
     - about 14 mW (capture 13.7, lanes 0.4, FFT 0.3)
     - the bench, the capture, FFT and search unit tests, a unit check that each
       port's clock pulses exactly on the cycles with its select, scan shift, clock
       gating checks at both corners
   * - M2, tracking step clock
     - One gate in the tracking unit, enabled on a step (an accepted sample while
       tracking), a stop and a slip write. It clocks the NCO, the sine table's output,
       the derotator, integrate-and-dump, the discriminators, the loop filter's
       pipeline and integrators, the lock detector's state, the tracking state
       (active, holding, load_ready, the dump length and shift) and the dump position
       and valid chain, which change on no other cycle. The input registers, the output
       pulses, the loop filter's local copies of gains and handoff words, the Doppler
       window and the lock events stay on the free clock.
     - about 6 mW (registers clocked on about a fifth of the cycles, and the tree
       below the gate)
     - the bench, the tracking unit tests against the model, a lock-step comparison
       with the compact derivative's tracking unit on random samples, gaps, commands
       and writes, a check that the step clock pulses only on enabled cycles
   * - M3, configuration write clock
     - One gate in the register file, enabled on every core-side access, for the
       configuration registers, the interrupt enables, the response registers and the
       Doppler and slip data (291 flip-flops), which change on no other cycle. The
       acknowledge, the interrupt status, the command pulses and the strobes keep the
       free clock (design review, L2). The enable comes from the clk_axi request
       registers, so its setup check is a path between the two related clocks, as the
       acknowledge's is.
     - about 1 mW
     - the bench's register and reset runs, the AXI unit tests
   * - M4, power recovery
     - The layout: repair of power on paths with slack after the setup and hold
       repair, before global routing.
     - 1 to 2 mW of the repair's buffers and sizing
     - sign-off's slack and electrical checks at both corners, kept only if setup and
       hold still close

Together these should bring the derivative to about 89 mW. The nine-cycle loop update
and the lane's read-modify-write are not touched. A step moves every register of the
loop by one stage, and a cycle without a step moves none, so the loop's registers see
the same values on the same steps as before. An SRAM port's clock is removed only on
cycles at which the macro would have sampled an inactive select and done nothing.

Test and scan
=============

Scan is full, with 8 chains. Chains 0 to 6 hold the clk_core registers and are
balanced by length. Chain 7 holds the clk_axi registers. No chain crosses a clock
domain or ends on a synchronizer's first stage. Scan flops are swapped in after the
floorplan and stitched by location after the first global placement, so scan_in and
scan_out reach the chains only in the layout, and synthesis sees them unconnected.
In shift, test_mode and scan_en are 1, every clock gate is open and both resets come
straight from their pins, which the tester holds high. The SRAMs are not covered by
scan. In the first layout the chains came out at 913 flops on each of chains 0 to 6
and 110 on chain 7, which sets the shift time at 913 cycles of 40 ns.

Limitations
===========

The handoff carries the rate hypothesis' quantization error from the middle of segment
0 to nC, over 27,520 samples (107.5 segments) at ``LANES`` = 4. A rate half-way between
two hypotheses arrives about 54 x RATE_STEP bins off at nC. The refinement measures and
removes this error only within the 256 bins of one segment, so RATE_STEP must stay below
about 2 bins per segment (design review, findings R12 and R13). The rate error itself
is left to the FLL.

With the fourth-power stage on, the Doppler window must be narrower than
2\ :sup:`30` - 2\ :sup:`23` of the frequency word, a quarter of the sample rate less two
fourth-power bins, or the handoff cannot tell the four candidate frequencies apart
(finding R16). The dumps have no symbol timing of their own. Their phase against the
symbols is set by software with DUMP_SLIP and DUMP_LEVEL (finding R15), and it holds only
while the symbol period is a whole number of samples. The FLL does not depend on that
phase, because its frequency detector compares single derotated samples eight apart, and
every sample lies inside one symbol. The carrier is therefore acquired and the residual
check passes at any symbol phase, and the PLL locks once the dumps are aligned. The
price is noise. Against a detector on pairs of aligned dumps, the FLL error's noise is
about sqrt(D / 8) times higher at a high signal-to-noise ratio, and more at a low one,
because noise turns single samples across the fold. In the reference model, with noise of
2500 per component on samples of amplitude 8000, it was 2.4 times higher at D = 10 and 12
times at D = 64, and before the PLL the frequency word wandered by about a fourth-power
bin (rms) at D = 10 and 20. The FLL therefore runs at a quarter of its gain once the PLL
is on, with which the same signals locked without a slip.

Verification
============

A reference model in Python (``model/``) comes before the RTL. It is bit-exact for
acquisition and sample-exact for tracking, and uses integer arithmetic only. The
self-checking testbench (``tb/``) is written from this specification by someone
other than the RTL's author, and compares every register result, event index and
symbol with the model.

.. list-table:: Bench runs
   :header-rows: 1
   :widths: 20 80

   * - Run
     - What it checks
   * - workload
     - high-dynamic QPSK with 10-sample symbols, fourth power on, one sample per
       cycle. Prints ``acq_cycles`` and ``input_stall_cycles`` and gives the activity
       for power.
   * - qpsk_long
     - QPSK with 64-sample symbols and a 50 degree phase step after lock, which slips
       against a SLIP_THRESHOLD just below the decision boundary (0xFCC0)
   * - residual_carrier
     - a plain carrier with the fourth-power stage off and FLL_GAIN_ACC at 0x4600
   * - full_scale
     - a full-scale tone in every segment, whose bin and rate must match the model
   * - rate_edge
     - hypotheses 0.125 bin per segment apart, so that lanes meet the pending write of
       the same word at segment boundaries and, in lane 3, at a pass boundary
   * - acq_fail
     - noise only, then re-acquisition. After an abort in the FLL, CONFIG is written
       with auto_restart off, and a further window of noise leaves the sequencer in
       FAILED.
   * - residual_fail
     - a residual peak outside the allowed bins, then restart, aborted in the search.
       The second acquisition fails its residual check with auto_restart off, which
       leaves the sequencer in FAILED. Its DUMP_LENGTH is below the minimum, and a
       write of FLL_SETTLE during its FFT must not move the check. NCO_FREQ and
       NCO_RATE at the end are the words after sample nR.
   * - reset_core
     - the core reset alone in mid-traffic, and an access in the first cycle after it,
       a read of ID that must give the revision's value. Every ready and valid must change only after its own clock's edge and fall at
       the second edge. A write offered as rst_core_n falls 5 ns before a clk_axi edge
       is taken there and answered with SLVERR at the third edge.
   * - reset_axi
     - the AXI reset alone in mid-traffic, and an access in the first cycle after it,
       again a read of ID, with the same edge checks
   * - axi_access
     - collisions on one address, back-pressure and error responses, and the Doppler
       limits' read-back with bits 15 to 0 zero
   * - refinement
     - a Doppler window of 0.15 to 0.22 of the sample rate with the carrier at 0.20
       and a rate half a step between two hypotheses, fourth power on and 32-sample
       dumps, so the refinement bin is not zero, up to the PLL. After an abort, a
       window of plus or minus 0.1 with the carrier at -0.05, which has the same
       fourth-power bin.
   * - symbol_offset
     - 10-sample symbols whose boundaries lie 5 samples off the dumps, with the reset
       gains, DUMP_LEVEL read before and after a DUMP_SLIP of 5, and lock gained after it

The sign-off bench takes twelve runs at most, so ``make bench-extra`` runs the cases
beyond them with the same bench, each read by the run named in brackets.

.. list-table:: Further bench cases
   :header-rows: 1
   :widths: 20 80

   * - Case
     - What it checks
   * - half_dump (symbol_offset)
     - 16-sample symbols half a dump off, the gains scaled for D = 16 and auto-restart
       on. The residual check of the first window must pass, and a DUMP_SLIP of 8 must
       give lock.
   * - low_snr (qpsk_long)
     - aligned 10-sample QPSK with noise of 2500 per component (7 dB a sample) and the
       reset gains, which must lock once and then hold lock without a slip for 600
       symbols
   * - high_amplitude (qpsk_long)
     - aligned 10-sample QPSK of amplitude 20,000 with a symbol shift of 3 and the reset
       gains, which must lock once and hold it

A case can also hold register accesses at sample indices. The bench makes each one
while the source holds that sample back, after every earlier sample has left the
sample pipeline, so the model sees it between two samples.

Each unit also has a testbench of its own under ``tests/unit/`` (front, search,
tracking and axi), run in Verilator and in the four-state simulator against the same
model. The unit sections list their cases.

Signoff measures coverage (90% of lines and branches) from RTL freeze on, and mutants
from the first landing whose bench passes. Our own scripts cover what signoff does
not measure.

.. list-table:: Own checks
   :header-rows: 1
   :widths: 34 66

   * - Check
     - State
   * - floorplan check (``scripts/check_floorplan.tcl``)
     - holds the placed design and the flow's settings to the outline, utilization,
       keep-out, pin sides, macro orientation, chains and routing layers of this plan,
       on every landing
   * - simulation at ``LANES`` = 3 with the carrier at rate hypothesis 31
     - ``make lanes3`` (``tests/lanes3/``), outside the sign-off bench because the
       bench may not override parameters
   * - four-state simulation in which no control output is unknown in or after each
       reset
     - ``make reset-known`` (``tests/four_state/``) resets both domains together and
       each alone. ``make reset-known-negative`` runs it on a copy whose symbol valid
       loses its reset, which must fail. Both run in CI.
   * - unit checks on spoiled RTL
     - ``make unit-negative`` runs the AXI, sequencer and front unit tests on spoiled
       copies of one RTL file each, and every one must fail with its own message and no
       other
   * - scan shift through every chain
     - ``make scan-shift`` (``scripts/scan_shift_bench.py``) shifts a pattern of its
       own through each chain of the stitched netlist in the four-state simulator and
       expects it back after the chain's length. ``make scan-shift-negative`` cuts
       chain 3 and must fail. Both run in CI after placement.
   * - the second revision's change held to its regions and cells
     - ``make eco-check`` (``scripts/check_eco.py``) compares the changed layout with the
       base: every added cell in a region, base cells moved or resized only inside the
       regions and none removed, and at most 250 cells added and moved. A spare gate that
       the change reconnects keeps its place and size, so it counts as neither added nor
       moved, and is listed. ``make eco-check-negative`` moves one added cell out of its
       region, and on another copy one base cell of the FFT engine, and each must fail.
       Both run in ``make signoff``.
   * - the ID's metal-only change
     - ``make eco-clamp-check`` holds the clamp stage's routed DEF to its record run's,
       bit for bit. ``make metal-taps-negative`` runs the tap finder with the two IDs
       swapped, which must fail, and ``make metal-negative`` runs the metal-only stage
       with any driver allowed for the decode, which must stop on slew. ``make
       bench-id-negative`` runs each revision's bench on the other revision's vectors,
       which must fail on ID. The first three run in ``make signoff``, the last in CI.
   * - the project's checks on the second revision
     - ``make eco-scan-shift``, ``make eco-reset-known`` (on the patched RTL) and ``make
       eco-flow-check`` (the floorplan check, with the chains up to three registers
       apart) run in ``make signoff``.
   * - the base and second revision unchanged
     - ``make layout-record-check`` holds every configuration's routed DEF to its record
       run's, bit for bit, beside ``make eco-clamp-check``. It runs in ``make signoff``.
   * - the compact derivative
     - ``make compact-place`` builds it through detailed placement with its floorplan
       check, sign-off's early checks and the spare distance check, in CI. ``make
       signoff`` adds on its routed layout the floorplan check, the scan shift of every
       chain, the four-state reset check on the routed netlist with the kit's cell
       models (``make compact-reset-known``, functional outputs only, and its negative
       on a copy whose symbol valid register loses its reset), the spare distance
       check (``scripts/check_spares.py``, and its failure on the base's layout, ``make
       spares-negative``), the equivalence of its final netlist with the patched RTL,
       and the clock tree report (``scripts/clock_tree.tcl``).

Timing across a hierarchy needs no script of its own, because the block is flat.

RTL freeze
==========

RTL freeze was first declared at commit ``fb41503``. The second review of the
plan (design review, findings R13 to R18) reopened it, and the changes it asked
for went into the RTL at commits ``8b2344b``, ``ad95769`` and ``0eb4ad4``. RTL
freeze is declared again at commit ``fa3950c``, the first commit whose bench,
unit tests, coverage and mutants all pass on that RTL. From here on every RTL
change needs a reason from a report, a review or a failing test.

The outline follows from the synthesized area of the frozen design. Synthesis
gives 45,700 cells and 0.469 mm2 of cells with scan, so 45% starting
utilization with the 2.282 mm2 of macros needs a core of 6.127 mm2.

.. list-table:: Frozen outline
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Value
   * - core
     - 3031.86 x 2020.96 um (6,127,268 um2), ratio 1.5002
   * - die margins
     - 30 um top and bottom, 45 um left and right
   * - die
     - 3121.86 x 2080.96 um (6,496,466 um2), ratio 1.5002
   * - starting utilization
     - 44.90%

The flow keeps these 743 rows of 6,591 sites (``FROZEN_CORE``) instead of sizing the
core again, so later RTL changes leave the outline where it was frozen. With the frequency
detector the netlist's 0.485 mm2 of cells with scan start the frozen core at 45.17%.

Second revision: frequency clamp
================================

The second revision clamps the NCO frequency word to the Doppler window instead of
letting it wrap, and records every clamp in a sticky flag. It is built from the frozen
base as patches on a copy (``eco/``, applied by ``make eco-source``), so the base
sources and their database stay as they are. All clamp logic is one module,
``frequency_clamp``, placed in the loop filter between the select of the register's
writers (``freq_next``) and the register itself. The loop update keeps exactly nine
cycles, and no stage is added.

Clamp of each writer
--------------------

The frequency register F has three writers, and the clamp sees the one that the select
picked. Each writer is a sum of two signed 32-bit words, and the clamp takes that sum
as an exact 33-bit value. Its low 32 bits are ``freq_next``. Its sign is the operands'
sign when both have the same sign, and bit 31 of ``freq_next`` otherwise, because a sum
of words of opposite sign cannot overflow. The existing adders stay 32 bits wide.

.. list-table:: Writers of the frequency register
   :header-rows: 1
   :widths: 22 34 44

   * - Writer
     - Sum
     - Sign of the exact sum
   * - handoff
     - handoff_sum = trk_freq + trk_rate, registered in the loop filter
     - a register beside it, ``handoff_sum_sign``, loaded in the same cycle
   * - loop load (c8_valid)
     - F + freq_step
     - from F[31], freq_step[31] and ``freq_next[31]``
   * - rate advance
     - F + R
     - from F[31], R[31] and ``freq_next[31]``

Bits 32:16 of the exact value are compared, as a signed 17-bit number, with the
sign-extended limits L (DOPPLER_LOW[31:16]) and H (DOPPLER_HIGH[31:16]). A value below L
loads {L, 0x0000}, a value above H loads {H, 0xFFFF}, and any other value loads
``freq_next``. The comparison is exact, because a value v lies below L x 2^16 exactly when
its bits 32:16 lie below L, and above H x 2^16 + 0xFFFF exactly when they lie above H.
For example, with H = 0x3C5A a sum of 0x3C5A_FFFF stays and 0x3C5B_0000 loads
0x3C5A_FFFF. With the reset window, F = 0x7FFF_F000 and R = 0x0000_2000 give the 32-bit
sum 0x8000_1000, which would wrap to -0.5 of the sample rate. Its exact value is
2^31 + 0x1000, above H, so F takes 0x7FFF_FFFF.

Windows
-------

The limits are signed words like every frequency word, so a window that holds zero or
lies wholly below it needs nothing special. With the reset window the clamp acts only
on sums that pass 32 bits, so the word saturates at plus and minus half the sample
rate instead of wrapping. With DOPPLER_LOW above DOPPLER_HIGH the clamp is off and F
wraps as in the base revision. Such a window leaves the search no bin, so it is useful
only when written after a handoff. A window written during tracking acts from the next
sample. A word already outside it stays until the next write of F, which is at most one
sample.

Fourth-power stage and handoff
------------------------------

The limits bound the carrier's NCO word itself, in both settings of the fourth-power
stage. The handoff's fold puts the segment-0 frequency f0 within 2^29 of the window's
centre, and the window covers the search bins, so f0 lies in the window whenever a bin
was detected. The handoff then carries the rate to nC and nL, over 27,520 and 29,056
samples at four lanes, and the carrier keeps moving while it is tracked. If the held
load at nC falls outside the window, it is clamped, the refinement measures the carrier
against the limit, and the handoff at nL is clamped again if it lies outside too. The
FLL then starts from the limit, the flag is set, and the loop cannot follow a carrier
that stays outside. The residual check does not always catch this. The base refinement
run, taken through the second revision's model, clamps from nC on, moves its first
handoff out of the checked band, and still passes both residual checks, because with the
fourth-power stage a carrier about a quarter of the sample rate from the NCO looks like
zero residual. For example, in the second revision's rate_edge run (window of about plus
or minus 0.1, carrier at -0.42 of the sample rate by nC) the held load and every held
sample load DOPPLER_LOW, the refinement bin comes out at -82, and the handoff word
0x3C80_0000 is clamped to DOPPLER_HIGH at nL. The window must therefore hold the carrier
from nC to the end of the track, not only in the captured window, and with the
fourth-power stage the whole drift must fit in a window narrower than a quarter of the
sample rate. The base refinement run, whose carrier moves 0.26 of the sample rate
between the capture and nC, cannot meet that, so its second-revision vectors use a
carrier that stays in a window of 0.12 to 0.24.

The NCO phase register still starts the handoff one word ahead with trk_freq itself, as
in the base revision. The phase step of the first sample after a handoff is therefore
not clamped, and every later one is.

Clamp flag and resets
---------------------

The clamp's event is ``step`` and a limit loaded, so it is high in exactly the cycles in
which F takes a limit, which can be every accepted sample. It goes as a pulse of one
clk_core cycle from the loop filter through the tracking unit to the register file,
where it is bit 6 of the sticky IRQ_STATUS (write 1 to clear), with its enable in bit 6
of IRQ_ENABLE and irq as for the other events. A clear that meets a new clamp in the same
cycle leaves the flag set. A core reset clears the flag and its enable, and an AXI reset
keeps both, as for bits 5:0. In the base revision both bits read 0.

The event is not registered in the loop filter. In the layout the flag's register sits
in the loop-filter region beside the clamp, so the event reaches it within the region,
and the flag's clear and its reading cross to and from the AXI register region instead
(Layout of the second revision). Both start at registers early in the cycle.

Cells and timing
----------------

Synthesis of the patched RTL with the base's script gives the counts below. The new
registers are ``u_tracking.u_loop_filter.handoff_sum_sign``, ``u_register_file.irq_status[6]``
and ``u_register_file.irq_enable[6]``. Synthesis optimizes across the borders of
``frequency_clamp`` and files its cells under the loop filter (``u_tracking.u_loop_filter._N_``),
so they match the loop-filter region's pattern but cannot be told from the loop filter's
own cells by name.

.. list-table:: Synthesis of the second revision (slow corner)
   :header-rows: 1
   :widths: 52 16 16 16

   * - Item
     - Base
     - Second revision
     - Difference
   * - whole block, cells
     - 45,700
     - 46,261
     - +561
   * - whole block, registers
     - 6,709
     - 6,712
     - +3
   * - loop filter unit alone (clock of its own), cells
     - 5,997
     - 6,461
     - +464
   * - register file alone, cells
     - 1,381
     - 1,421
     - +40
   * - ``frequency_clamp`` alone, cells (3 ns, 4 ns, 6 ns and 12.82 ns bound)
     -
     - 211, 203, 168, 157
     -

The whole-block difference is mostly resynthesis variation. Units that the change does
not touch move by up to 95 cells (the FFT engine) and the top-level glue by 725, while
the loop-filter unit shrinks by 185 in the whole-block run. The clamp itself is about
160 to 210 cells, and the register file grows by 25 cells in the whole-block run and 40
alone, two of them registers. The loop filter alone grows by more than the clamp, mostly
in two-input gates. We did not trace those cells. A likely cause is faster adders into
F, which keep the 8.82 ns bound with the clamp behind them. In the whole-block netlist,
with no wires, F's inputs arrive at 5.21 ns (4.99 ns in the base) and
``irq_status[6]``'s at 5.13 ns, against the 12.82 ns clock. The layout change may add or
move at most 250 cells in the loop-filter and AXI register regions, so it places the
clamp and the two register bits as an incremental change rather than take the
resynthesized netlist whole (Layout of the second revision). For sign-off the patched
RTL is synthesized like the base, with the base's operator choices (180 of 186 operators
built alike), because the changed layout keeps the base's cells and is proved equal to
that netlist.

Layout of the second revision
-----------------------------

The second revision is an ECO on the routed base (``flow/eco.tcl``, run by ``make
eco``). It may add or move at most 250 cells, all inside the loop-filter and AXI register
regions, and keeps macros, pins, the clock tree and every other placement. Taking the
resynthesized patched netlist whole would change about 11,500 cells across the die,
because synthesis draws the unchanged logic anew. The stage therefore cuts the change
where it meets the base and adds only what lies on the new side of the cut.

``eco/cut.v`` writes that side as two modules. ``clamp_cut`` holds the patched RTL's
``frequency_clamp``, takes the base's existing D nets of the 32 frequency flip-flops
(which carry ``freq_next`` whenever ``step`` is high) and gives their new D nets, the
exact sign of the handoff sum and the flag's next value. ``flag_cut`` gives the new D
nets of the read-data bit 6 and of irq, the flag's clear and IRQ_ENABLE[6]. Each is
synthesized alone. Their inputs are nets of the base:

* register outputs (the Doppler limits, F[31], R[31], the frequency step's sign,
  c8_valid, the acquisition's rate word, w_data[6] and w_strobe[0]), taken at the
  strongest buffered copy near the region,
* the tracking unit's ``step`` and ``handoff`` and the register file's ``execute``,
  address decodes of IRQ_STATUS and IRQ_ENABLE and their writes, which
  ``scripts/eco_taps.py`` finds by evaluating the base netlist on every pattern of the
  few registers they come from and matching functions, polarity included,
* the exclusive OR of the handoff operands' bit 31, found at the handoff adder's top bit.

The three new registers take the names that synthesis gives them in the patched
netlist, join an existing clk_core clock leaf, reset and scan enable, and are stitched
into the shortest chain through their region. Only chain 6 passes through the
loop-filter region, so ``handoff_sum_sign`` and ``irq_status[6]`` both join it, and
``irq_enable[6]`` joins chain 2 in the AXI register region. The core chains then hold
986 to 989 registers, three apart, where the base keeps them within two. The floorplan
check allows three for the second revision.

``irq_status[6]`` sits in the loop-filter region, beside the clamp that sets it, because
the clamp's event is late in the cycle. Its clear runs from the AXI register region and
its value back, each about 2.4 mm with no cell allowed between the regions. Each of the
two nets is driven by a clkinv_16, whose rising edge is far stronger than a buffer's
(about 1.0 ns/pF against 1.6 ns/pF at the slow corner), held to met3 and met4, and
turned back by an inverter at the far end. Their slew then stays under 0.5 ns.

Each cut is synthesized against a budget from its inputs to its outputs: 4.0 ns in
general and 3.3 ns from the frequency flip-flops' D nets, which arrive about 5 ns after
the register outputs that carry the other inputs.

The stage places the new cells inside their regions, with every base cell locked. Each
new cell starts at the mean of the base pins on its nets, the gate that makes a
frequency flip-flop's new D input starts beside that flip-flop, and a new gate whose
output drives one new gate alone starts beside it, so that each bit's select stays with
its register. The stage then sizes the new cells until every net they drive keeps its
slew under the limit, first on placement estimates, then on global routes and then, in
rounds, on extracted routes. A base net that the new loads push over the limit gives
them to one small buffer beside its driver (at the nearest point of the region where the
driver lies outside it), or its driver grows in place where the wider cell overlaps
nothing. A base net in a region that the change's routing pushes over the rounds' target
grows its driver in the same way. Where the driver cannot grow in place, the tap
becomes an inverter of the same drive on the complement that one of the driver's own
inverters makes, so no base cell moves. Setup is repaired by sizing the new cells alone
and hold only on the change's own nets, and the router cures antennas with metal alone. The spare gates of both regions sit clustered at
their tie cells, in the regions' far corners, so only those within 150 um of a new
gate's place are used. ``scripts/check_eco.py`` holds the result to the regions and the
250 cells, and sign-off's frozen check and goal measure it again.

Revision ID
-----------

The ID register (0x000) tells software which revision it talks to: 0x4352_0001 in the
base and 0x4352_0002 in the second revision ("CR", revision 2). Bit 6 of IRQ_STATUS and
IRQ_ENABLE is the clamp flag only where ID reads revision 2, and reads 0 in the base. The
change is one line of the second revision's RTL patch, and it came after the clamp's
layout was routed, so it is made on metal and via layers alone, as a late change to a
block whose base layers are committed.

The two IDs differ in bits 0 and 1, so only those two bits of the read view
change. The read data is held in ``response_data``, whose flip-flops load the read view
through an AND-OR gate while a request executes. Synthesis may merge the execute strobe
into that gate's read-view input, which then carries the read view ANDed with execute.
For each changed bit, ``flow/metal_eco.tcl`` reconnects one spare mux2 of the AXI
register region: its select takes a net that carries the decode of address 0x000, its
data input for "not ID" takes the old read view, its data input for ID takes the new bit
(the decode itself for a 1, or a net that carries execute where the input is merged with
it, and the tie cell's low output for a 0), and its output takes the old read view's
place at the gate. ``scripts/id_taps.py`` finds the decode and the gates by function on
the clamp stage's netlist, as for the clamp's taps, and checks by simulation of 512
random states that each gate's input holds the old ID bit, or that bit ANDed with
execute, whenever ID is addressed. Of the four nets that
carry the decode, the stage takes the nearest one with a driver of strength 4 or more,
because the new loads add about 240 um of wire to it.

Only the touched nets lose their wires. Global routing and detailed routing then run
incrementally, antennas are cured by metal jumpers alone, and the metal fill is drawn
again over the same areas. No cell is added, removed, moved or resized, and the fill,
tap and decap cells stay, which the stage checks before it writes its database and
sign-off checks again against the clamp stage's layout. The stage fails, and names the
slack and distance that stopped it, if a changed path misses setup or hold or any net
breaks the slew, capacitance or fanout limits.

Verification of the second revision
-----------------------------------

The reference model has the clamp behind its ``revision`` setting, and the base setting
reproduces the base vectors exactly. ``make eco-cases`` writes the second revision's
vectors to ``tests/cases/eco``, in which the clamp cases join the twelve runs of the
bench. ``make eco-bench`` runs them on the patched copy in Verilator and ``make
eco-bench-four-state`` in the four-state simulator. ``make eco-unit`` runs the unit
tests of the clamp, the tracking unit and the AXI side on the copy, and the four-state
check that no control output is unknown in or after each reset. ``make eco-verify``
runs sign-off's function group with the second revision's configuration.

The model gives ID by its revision setting and writes it into each case's vectors. In
both revisions the bench reads ID in the first access after every reset (the reset at
the start of each run and every reset in reset_core and reset_axi) and compares it with
the vectors' value. ``make bench-id-negative`` runs each revision's RTL on the other's
vectors, and both fail on that first ID read.

.. list-table:: Clamp cases in the bench runs
   :header-rows: 1
   :widths: 20 80

   * - Run
     - Clamp case
   * - residual_carrier
     - window -0.3 to -0.08. The carrier climbs past DOPPLER_HIGH after the PLL starts,
       so F is held at the high limit under a steady positive error. The flag is read
       before and after the first clamp, cleared, read again at once (clear) and read
       after later clamps (set).
   * - rate_edge
     - window of about plus or minus 0.1 with the carrier at -0.42 by nC. The held load
       and every held rate advance load DOPPLER_LOW (0xE681), which NCO_FREQ shows three
       times. Each advance lands just below the limit, at bits 31:16 of 0xE680, whose low
       seven bits are clear, so an error in any of them is seen.
   * - axi_access
     - reset window, held load at +0.49 with a positive rate. The rate advance that
       would pass 0x7FFF_FFFF loads it instead, which NCO_FREQ shows three times.
   * - reset_core
     - window -0.05 to 0.1, so the held load sets the flag. The flag's enable raises
       irq, a core reset meets a read of IRQ_STATUS, the first access after the reset
       reads ID and the next one reads the flag and its enable as 0.
   * - reset_axi
     - the same with an AXI reset, after which flag, enable and irq are kept
   * - refinement
     - windows that hold the carrier from nC on (see above)

The AXI unit test sets, masks, clears and enables bit 6, and it meets a clear of bit 6
with a new event in the same cycle. The tracking unit test runs with the window 0xA5C3 to
0x3C5A. Its rate_limit case drives F against the high, then the low limit at every step,
with rate advances that pass 32 bits, and every case compares the clamp events and the
nine steps and nine cycles of each update with the model. The ``frequency_clamp`` unit
test compares 32,004 vectors with the model's clamp (each writer, both limits and their
edges, overflow both ways, windows around zero, all negative, of one step and with
DOPPLER_LOW above DOPPLER_HIGH), and fails on a copy that takes the sign from
``freq_next`` alone.

Not tested: a window written while the loop tracks (the model keeps one window per
acquisition), a clear of the flag that meets a clamp in the same cycle at the top level
(the bench's accesses fall between samples, so only the AXI unit test makes them meet),
the resets while samples still flow (the bench resets each domain after the case's last
sample, with a read of IRQ_STATUS in flight) and gate-level simulation of the patched
netlist.

Compact derivative
==================

The receiver chip's next version takes a smaller copy of the block. The compact
derivative has the second revision's function (the base RTL with the clamp, the sticky
flag and ID 0x4352_0002, since software sees the same register map), the same clocks,
ports and targets, and a smaller outline. Its RTL is the patched copy that ``make
eco-source`` makes, synthesized afresh as one netlist, and it is laid out by the same
stages as the base, with the settings of ``flow/settings_compact.tcl`` read after the
block's own. It has no ECO regions, because it takes no late change of its own. The
released base and second revision are unchanged by it.

Outline
-------

The core is a 3:2 rectangle at 60% starting utilization of its own netlist, counted as
for the base (cells at the area of their scan twins, plus the macros, over the core).
The die keeps the base's margins.

.. list-table:: Outline of the derivative
   :header-rows: 1
   :widths: 55 45

   * - Quantity
     - Value
   * - cells after scan insertion, first synthesis of the patched RTL
     - 0.451 mm2 (6,712 flip-flops)
   * - macros
     - 2.282 mm2
   * - core area, (0.451 + 2.282) / 0.60
     - 4.556 mm2
   * - core, rounded up to whole rows and sites
     - 2,615.56 x 1,743.52 um, 59.94%
   * - die
     - 2,705.56 x 1,803.52 um, 4.880 mm2 (specification: at most 4.950 mm2)

Floorplan
---------

At 1,744 um of core height the four 512x32 capture macros (416.54 um each) no longer
stand in one column with usable channels, and the six 256x32 banks (479.78 um wide) no
longer fit in one row. The macros therefore stand in three rows. The capture buffer is
a 2 by 2 block in the southwest, the FFT banks form a column east of it, one bank level
with each capture row, and the four lane macros run along the north edge. The tracking
unit takes the strip east of the FFT banks, below the keep-out, where the loop filter's
nine-cycle path meets no macro.

The upper capture row and the upper FFT bank are mirrored (MX). The read port of every
macro is on its north edge in R0, so with the upper row mirrored the read pins of all
six capture and FFT macros face the channel between the rows. The butterfly reads both
banks there, and the broadcast register takes the capture data there, so neither path
runs around a macro. The write pins face outwards, and every write comes from a
register, so a wire of up to 400 um to them costs no logic depth. The lanes keep R0, and
each lane's read-modify-write logic sits in the channel east of its macro, which holds
its read address and data pins on the east and north edges and reaches its write pins on
the south.

.. list-table:: Channels of the derivative (widths rounded to whole microns)
   :header-rows: 1
   :widths: 30 12 58

   * - Channel
     - Width
     - Content and reason
   * - south, under the lower capture row and FFT bank
     - 79 um
     - their write pins, the capture and butterfly write registers
   * - between the capture rows
     - 186 um
     - read data of six macros, the butterfly, the broadcast register and the DDC port
       registers, which face the DDC pins on the west edge
   * - between the capture columns
     - 100 um
     - address and control pins of both columns
   * - capture block to FFT column
     - 100 um
     - the butterfly's address and control, between the two groups
   * - between the upper row and the lanes
     - 166 um
     - the upper row's write pins, the lanes' write pins and the broadcast to the lanes
   * - between lanes
     - 100 um
     - each lane's read-modify-write logic
   * - north, above the lanes
     - 82 um
     - the lanes' read pins and the north ports
   * - tracking strip, east of the FFT column
     - 570 um
     - NCO, derotator, integrate-and-dump, loop filter, symbol port, register file

The first arrangement kept every macro in R0, with channels of 140 um between the
capture rows and 217 um below the lanes. Its butterfly paths ran from the channel
between the rows over the upper capture macro and back, because the upper bank read on
its north edge, and it missed setup by 0.97 ns at global routing, with twice the
overflow of the mirrored arrangement (runs, compact derivative).

Spare groups
------------

The derivative has spare gates spread over the whole standard-cell area instead of two
regions' worth, so that a later metal-only change finds a spare near any logic. After
timing repair at detailed placement, a group is put at each point of a 300 um grid
over the core (9 by 6 points). A point on a macro or in the keep-out moves to the nearest
free side of it, and a point that lands within 150 um of a group already placed is
dropped, which leaves 50 groups. Each group has its own tie cell and 12 gates (two each
of nand2, nor2, inv and mux2, one each of a21oi, o21ai, xor2 and buf_4), dont_touch and
with inputs tied low. ``scripts/check_spares.py`` measures the largest distance from a
standard cell to the centre of the nearest group and fails above 300 um. It measures
along the routing grid (the sum of the x and y distances), because an ECO wire runs
there. The release 1.2 layout of the derivative reads 291.7 um (220.5 um in a straight
line). On the base layout, whose spares lie at their tie cells in the two ECO regions,
it reads 3,111 um and fails.

Closure after routing
---------------------

The derivative's routing ends with a closure stage (``flow/closure.tcl``) before the
fill. The open router's antenna check, which takes an SRAM pin's own gate area against
the met4 wire of its net, lists nets that the router's own check passes; the stage
routes them again on met1 to met3 and must leave none. It then runs the repair on
extracted parasitics once more against a data slew limit of 0.45 ns, because
sign-off's extraction read hold buffers at the output ports up to 5% above the flow's.

Pins
----

The pins keep their edges. The DDC pins face the channel between the capture rows, the
demodulator pins sit on the east edge between a third of its height and the keep-out,
the north pins run from 100 um in to 20 um short of the keep-out (clk_core and clk_axi
come out near x = 2,200 um, over the east end of the lane row), and the AXI pins take
a 600 um span of the south edge centred at 85% of its length, under the tracking strip,
where the register file has room beside them.

Low-power derivative
====================

The receiver chip's next version takes the compact derivative with its logic's power
brought down. The low-power derivative has the compact derivative's function (the
second revision's, with ID 0x4352_0002 and the same register map), its outline, macro
arrangement, pin edges and spare grid, and its targets, with a ceiling of 100 mW on the
workload. Its RTL is a copy of the base with the second revision's patches and then the
three patches of ``lowpower/``, one for each clock gate measure of the plan (power,
low-power derivative: plan), made by ``make lowpower-source``. It is synthesized
afresh and laid out by the same stages with the compact derivative's settings and then
those of ``flow/settings_lowpower.tcl``. The released layouts are unchanged by it.

Clock gates
-----------

Every new gate is a ``clock_gate`` wrapper with scan_en on its test enable. Each has an
assertion that its clock never pulses outside its enable while scan_en is low, so a
gate that opens too often fails the bench, and ``make lowpower-gates-negative`` shows
each assertion firing on a copy whose enable is tied high.

.. list-table:: Clock gates of the low-power derivative
   :header-rows: 1
   :widths: 30 32 38

   * - Gate
     - Enable
     - Clocks
   * - ``u_write_gate`` in each SRAM wrapper (10)
     - the write enable (csb0 low)
     - the macro's clk0
   * - ``u_read_gate`` in each SRAM wrapper (10)
     - the read enable (csb1 low)
     - the macro's clk1
   * - ``u_tracking.u_step_gate``
     - a step, a stop, a slip write, or core reset
     - the NCO, sine table, derotator, integrate-and-dump, discriminators, loop
       filter pipeline and integrators, lock detector state, tracking state, dump
       position and valid chain
   * - ``u_register_file.u_access_gate``
     - a core-side access (read or write), or core reset
     - the configuration registers, interrupt enables, response registers and the
       Doppler and slip data

A gated register still has its own load condition in the RTL, so the gate only
removes clock edges at which the register would have held its value. The tracking
unit's step clock removes edges on about four cycles in five of the workload, since
tracking runs only from the handoff on. In the SRAM wrappers the gate removes the
edges at which the macro would have sampled an inactive select, and the wrapper
registers read data only after a real read, as before.

Layout
------

The derivative keeps the compact derivative's floorplan, pin edges, spare grid and
stages, with three settings of its own (``flow/settings_lowpower.tcl``). Every
constant pin gets a tie cell of its own beside it at detailed placement, because the
two constant AXI response bits otherwise took a tie cell placed among the lanes and a
2 mm chain of buffers to the south edge, whose slew sign-off read at 0.72 ns. Clock
nets longer than 400 um get buffers once the tree is built, because the root net of
the search's gated tree otherwise ran 1,813 um and sign-off read 0.55 ns of slew on
it. The closure stage repairs on the kit's slow-corner extraction rules, which read
the tracking unit's sine-table path 0.42 ns slower than the flow's own rules (sign-off
read it 0.22 ns slower), and keeps a round of repair for any gain. The tracking unit is not
fenced: its placement moved between the layouts of the measures, and fences tried
around it congested the mouth of the channel between the FFT banks (runs, low-power
derivative).

Results
-------

.. list-table:: Power on the workload, typical corner (mW, run record "Low-power derivative")
   :header-rows: 1
   :widths: 36 16 16 16 16

   * - Group
     - Compact derivative
     - Low-power derivative
     - Saving
     - Measure
   * - SRAMs, from their views
     - 22.83
     - 8.40
     - 14.43
     - M1
   * - registers
     - 16.99
     - 10.86
     - 6.13
     - M2, M3
   * - clock network
     - 10.49
     - 8.43
     - 2.06
     - M2, M3
   * - combinational logic
     - 11.00
     - 11.44
     - -0.44
     - (layout)
   * - SRAMs, fixed 10 x 5 mW
     - 50.00
     - 50.00
     -
     -
   * - total
     - 111.31
     - 89.13
     - 22.18
     -

At 89.1 mW the derivative draws 49.5 mA per rail, and its worst static drop is 5.8 mV
(0.33%). The plan's fourth measure, power recovery in the layout, was tried twice and
left out: one way changed no cell, and the other drew no less and missed setup.

Speed grade at 90 MHz
=====================

The receiver chip's faster version runs the block at 90 MHz (clk_core 11.11 ns,
clk_axi 22.22 ns) beside the same neighbours, so every port keeps the 78 MHz part's
budget in nanoseconds. The speed grade, ``carrier_recovery_fast``, has the compact
derivative's function (the second revision's, with ID 0x4352_0002 and the same register
map), its outline, macro arrangement, pin edges and spare grid, and its targets with the
shorter periods. Cycle for cycle it behaves at every port as the compact derivative
does, so acquisition still takes 27,141 cycles and the loop update exactly nine. Its
sources are a copy of the base with the second revision's patches and then those of
``fast/``, made by ``make fast-source``, and it is laid out by the same stages with the
compact derivative's settings and then those of ``flow/settings_fast.tcl``. The released
layouts are unchanged by it.

Timing at 11.11 ns
------------------

Timed at 11.11 ns, the compact derivative's release layout misses setup by 0.540 ns at
135 endpoints (run record "Compact derivative timed at 11.11 ns"). The misses are in the
fourth-power stage of the sample input, loop stages 1, 5 and 9, the FFT butterfly's sum,
the acquisition control's residual span, the lane chirp generators, the AXI write into
the register file, the NCO phase, other tracking registers and the search control.
Loop stages 3 and 4, the peak scan and the handoff keep less than 0.3 ns. The half-cycle SRAM reads keep more than 1.3 ns at the 5.555 ns
half period (capture read +1.373 ns, lane read +2.237 ns, slow views with their 10%
derate), the lanes' read-modify-write more than 2.2 ns, and the ports more than 2.0 ns.
Hold is unaffected by the period (+0.237 ns).

The failing classes lose between 0.4 ns (acquisition control) and 2.75 ns (the AXI
writes, which cross from clk_axi) between synthesis and the routed layout, most of them
0.9 to 1.5 ns and loop stage 9 2.03 ns. But the netlist was synthesized for 12.82 ns,
where synthesis spends the spare time on area.
The same RTL synthesized for 11.11 ns keeps at least +1.84 ns on every class before
layout, and a trial layout of it with the compact derivative's settings reached +0.122
ns of setup slack in sign-off's own slack check, with one pin 0.8 ps over the slew
limit. The loop's stages are therefore not rebalanced by moving registers. The plan
shortens the two deepest stages' logic instead, keeps every register's content in
every cycle, and lays out with the closure settings that the low-power derivative
proved.

Plan
----

.. list-table:: Measures of the speed grade
   :header-rows: 1
   :widths: 18 40 18 24

   * - Measure
     - What changes
     - Expected gain
     - Tested by
   * - F1, synthesis at the period
     - The constraints of the speed grade (below) drive synthesis and every layout
       step, so synthesis builds the arithmetic for 11.11 ns, aiming 1.2 ns short of
       it as for every configuration. This acts on every class above. The paths
       between the two clocks get the same margin in synthesis (design review, S1),
       since the constraints' own uncertainty between the clocks would otherwise
       leave them without it.
     - from -0.540 to about +0.1 ns at sign-off (trial)
     - sign-off's slack and clocks checks at all corners
   * - F2, loop stage 1
     - The Costas error and the symbol magnitude each become one three-operand sum.
       The negation of an operand is its ones' complement plus one, and the ones go
       into a small third operand, so neither sum waits for a negation's carry before
       its own. The registers and their values are unchanged.
     - -0.39 to +0.51 ns on ``c1_costas`` and ``c1_magnitude`` with the module
       synthesized alone at 5 to 8 ns; stage 1's worst path there is a partial
       product, which F2 does not touch
     - lock-step against the compact derivative's tracking unit, the tracking unit
       tests, the bench, equivalence, and a negative copy that drops one of the ones
   * - F3, loop stage 9
     - The clamp's two window tests take the signs of two three-operand sums (the
       frequency plus the addend less each limit), which settle with one carry chain
       in parallel with the writer's own sum, in place of comparing the finished sum.
       The handoff's registered sum keeps its direct comparison. The registers and
       their values are unchanged.
     - 0.06 to 0.33 ns on ``freq`` with the module alone; F2 and F3 together gave
       sign-off slack of +0.373 ns against +0.122 ns in two trial layouts
     - the clamp unit test against the model at each writer and window edge, the
       lock-step test, the bench's clamp runs, equivalence, and a negative copy that
       reads the wrong bit of one test's sum
   * - F4, placement buffering (dropped)
     - Global placement buffers and sizes for timing in two passes, the first while the
       cells are still spread out (at an overflow of 0.3), and 13,262 of the compact
       derivative's repair cells come from them. The plan was to keep only the second
       pass's. With the speed grade's own netlist (F1 to F3) that packed the logic in
       the channel between the capture rows until global routing overflowed (53,192
       tracks short at the first routes against 38,370 keeping both passes, and -0.946
       ns of setup slack at global routing against +0.124 ns), so the speed grade keeps
       both passes as every configuration does (run record of the speed grade).
     - none: dropped
     - the global routing trial of the run record
   * - F5, closure settings
     - The low-power derivative's closure settings: a tie cell beside each constant
       pin, and the closure stage's repair on the kit's maximum extraction rules with
       a round for any gain, since sign-off's extraction reads slews and delays above
       the flow's own.
     - the last slew pins, and about 0.2 ns of the gap between the flow's and
       sign-off's slack
     - sign-off's electrical and slack checks

Laid out with F1 to F3 and F5, the speed grade signs off with +0.407 ns of setup slack at
11.11 ns, limited by the AXI writes from clk_axi into the register file, and +0.209 ns of
hold (run record of the speed grade).

No register moves between stages, so the loop update keeps its nine cycles and every
dump lands in the same cycle. For the same reason the reset values, the sticky flag,
the scan chains and the four-state reset check see exactly the registers of the
compact derivative. The only sums that change are combinational, and the equivalence
check proves the final netlist equal to the speed grade's own RTL.

Constraints
-----------

The speed grade's constraints are the second revision's with every bound derived from
the period. clk_core is 11.11 ns with its falling edge at half the period, and clk_axi
is twice the period, edge-aligned. The reset pins' bound to the first flop of each
synchronizer is half the period less the setup uncertainty, 11.11 / 2 - 0.4 = 5.155 ns,
so a change that reaches the pin that long before an edge is taken at that edge by
every synchronizer (6.01 ns by the same rule at 12.82 ns, where the block uses 6.0). The
shift mode's bound on the bypassed reset tree stays half the 40 ns shift period. The
NCO frequency register has no bound of its own, since its clamp uses the reserve that
the base kept for it, as in the second revision. The port budgets stay in nanoseconds
(west 5.1, east 5.8, south 14.1), which leaves 11.11 - 5.1 - 0.4 = 5.61 ns inside the
block on the west, 4.91 ns on the east and 22.22 - 14.1 - 0.4 = 7.72 ns on the south.
With about 1.2 ns for a registered output, the east edge keeps about 3.7 ns for the wire
from its registers to the pins.

Clamp
-----

The speed grade's clamp takes the same decisions as the second revision's (second
revision, clamp of each writer), but reaches them differently. The loop's writer adds
the rate or the loop's step to the frequency inside the clamp, and each window test is
the sign of one 34-bit sum: the value lies below the window when freq + addend - low x
2^16 is negative, and above it when freq + addend - (high + 1) x 2^16 is not. Both sums
are exact, so no sign needs to be rebuilt from the operands. The handoff's registered
sum is compared with the limits as before. ``make fast-rtl-equivalence`` proves the
changed modules equal to the compact derivative's register by register.

Verification
------------

The speed grade runs the second revision's locked bench at 11.11 ns on the second
revision's vectors, with one exception: its rate_edge run takes the speed grade's own
variant of that case (``tests/cases/fast``), with DOPPLER_LOW at 0xE682 in place of 0xE681.
Every rate advance there lands one unit below the limit, and the limit's bit 17 is set, so a
lower window test that saw the limit one or two units lower lets the advance through and
the case's NCO_FREQ reads fail. The second revision's limit has that bit clear, and with it
the sign-off mutant check found the speed grade's lower window sum with that bit inverted
surviving every run (run record of the speed grade). The bench takes at most twelve runs, so
the variant takes the place of the original; ``make fast-bench`` runs both. The unit tests,
the lock-step test against the compact derivative's tracking unit, the RTL proof of the
changed modules and the equivalence of the final netlist with the RTL complete it.

Dense derivative
================

The receiver chip's next revision needs the block smaller again. The dense derivative,
``carrier_recovery_dense``, has the compact derivative's function (the second
revision's, with ID 0x4352_0002 and the same register map), its clocks (clk_core
12.82 ns, clk_axi 25.64 ns), ports, pin edges, macro arrangement and targets, on a 3:2
core at 65% starting utilization of its own netlist. Its RTL, bench and design
description are the second revision's file for file (``make dense-rtl-same``), so it
behaves cycle for cycle as the compact derivative does at every port, and acquisition
still takes 27,141 cycles. Only the layout constraints differ (scan enable, below). Its
sources are made by ``make dense-source``, and it is laid out by the same stages with the
compact derivative's settings and then those of ``flow/settings_dense.tcl``. The
released layouts are unchanged by it.

Outline
-------

.. list-table:: Outline of the dense derivative
   :header-rows: 1
   :widths: 55 45

   * - Quantity
     - Value
   * - cells after scan insertion, first synthesis
     - 0.453 mm2 (6,712 flip-flops)
   * - macros
     - 2.282 mm2
   * - core area, (0.453 + 2.282) / 0.65
     - 4.207 mm2
   * - core, rounded up to whole rows and sites
     - 2,513.44 x 1,675.52 um, 64.95%
   * - die, with the base's margins
     - 2,603.44 x 1,735.52 um, 4.518 mm2 (specification: at most 4.570 mm2)

The core is 102 um narrower and 68 um lower than the compact derivative's. The ten
macros keep their sizes, so all of it comes out of the channels and the tracking strip.
The keep-out stays a 200 um square at the die's northeast corner, clear of lane 3 by
139 um, and the rows beside it end 2 um short of it (``KEEPOUT_ROW_GAP``): in the first
routed layout a repair cell at a row's end had its pin reached by met1 0.28 um inside
the square, which the floorplan check and sign-off's routing check both failed. Spare
groups stand on a 270 um grid (56 groups), since on the 300 um grid a cell between
lanes 1 and 2 lay 314 um from its nearest group along the routing grid.

Area budget of the compact derivative
-------------------------------------

The compact derivative's core of 4.560 mm2 holds 2.282 mm2 of macros. Its standard cells
and taps take 0.673 mm2 of the remaining 2.278 mm2 after layout, so the floor around the
macros is 30% full on average, and density is not what sizes the channels. Each channel
was measured on the compact derivative's own global routes (``make compact-channels``):
the wires that run along it, counted at each gcell line across it, against the tracks
that the global router had there after the flow's layer adjustments. The width that a
channel needs is its peak wire count over the router's tracks per micron, on the worse
of its two layers along it, or over the track grid where that is the smaller (the router
packs met3 and met4 tighter than their tracks).

.. list-table:: Channels of the compact derivative, from its global routes
   :header-rows: 1
   :widths: 28 10 10 16 14 22

   * - Channel
     - Width
     - Facing macro pins
     - Peak wires along (met1 / met3, or met2 / met4)
     - Width needed
     - Cells and taps (density)
   * - H1, south of the lower row
     - 79 um (98 under the FFT bank)
     - 218
     - 98 / 127, at the FFT bank's west end
     - 111 um there, 67 um elsewhere
     - 0.07
   * - H2, between the capture rows
     - 186 um (207 at the FFT banks)
     - 208
     - 215 / 262
     - 217 to 283 um
     - 0.41
   * - H3, between the upper row and the lanes
     - 166 um
     - 421
     - 141 / 225
     - 174 to 187 um
     - 0.19
   * - H4, north of the lanes
     - 82 um
     - 136
     - 28 / 49
     - 40 um
     - 0.04
   * - V1, lane 0 to lane 1
     - 100 um
     - 13
     - 18 / 5
     - 15 um
     - 0.02
   * - V2, between the capture columns
     - 100 um
     - 32
     - 164 / 137
     - 114 to 135 um
     - 0.45
   * - V3 and V5, lanes 1 to 2 and 2 to 3
     - 100 um
     - 13 each
     - 106 / 80
     - 86 um
     - 0.16 and 0.20
   * - V4, capture block to FFT column
     - 100 um
     - 29
     - 141 / 125
     - 107 to 114 um
     - 0.44
   * - S, tracking strip east of the FFT column
     - 570 um
     - none
     - 501 / 361
     - 408 um
     - 0.41

H2, H3, V2 and V4 were already short of tracks in the compact derivative, whose global
routes ended 6,402 tracks short, most of them in H2. H1 was full only where the FFT
bank's write bus turns east under it, and H4, V1, V3, V5 and the strip had room. The
strip is sized by its cells rather than its wires: 0.30 mm2 of cells and taps at 41%,
0.14 mm2 of them the tracking unit's.

The compact derivative's 70,860 placed cells split by cause into 40,499 synthesized cells
that remain, 13,262 buffers of global placement's timing passes, 8,309 setup repair
cells, 1,817 slew, capacitance and wire length repair cells, 4,358 hold buffers and 2,615
tie cells, port buffers, clock tree, scan enable tree, antenna cells and spares (run
record "Compact derivative timed at 11.11 ns", repair cells). The 27,746 repair and hold
cells take 0.168 mm2. H2 holds 0.14 mm2 of cells, a third of them repair buffers, and
their short wires take met1 and met3 tracks from the buses that run along it.

Area budget of the dense derivative
-----------------------------------

.. list-table:: Where the dense derivative's core gives up area
   :header-rows: 1
   :widths: 24 14 14 48

   * - Channel or strip
     - Compact
     - Dense
     - Why it can
   * - H4, north of the lanes
     - 82 um
     - 55 um
     - carries 49 wires at its peak, which need 40 um
   * - H2, between the capture rows
     - 186 um (207 at the FFT banks)
     - 166 um (186 um at the FFT banks)
     - its logic is capped (below), which frees met1 and met3 for the buses
   * - H1, south of the lower row
     - 79 um (98 under the FFT bank)
     - 65 um (84 under the FFT bank)
     - under the capture macros it carries at most 67 wires; under the FFT bank,
       where its peak is, the cap on its logic frees the tracks
   * - H3, between the upper row and the lanes
     - 166 um
     - 157 to 159 um
     - takes the rest of the height, with its logic capped
   * - V1 to V5
     - 100 um
     - 100 um
     - unchanged
   * - S, tracking strip
     - 570 um
     - 467 um
     - gives up the whole width: it had 160 um of spare vertical tracks, and without
       global placement's buffers its cells take less area

A partial placement blockage caps the logic at 25% density during global placement in
every channel between two facing macros, in the squares where those channels cross, and
in every gap of at most 200 um between a macro and the core edge (``CHANNEL_DENSITY``,
``CHANNEL_EDGE_GAP``), and the target density of global placement drops from 0.60 to
0.55. The caps serve global placement only and are removed before legalization. The
butterfly, the broadcast register and the DDC registers stay in and beside H2, and the
logic that the channels cannot take, most of it the tracking unit's and its repair,
spreads over the strip. So the congestion of H2 goes to the strip, which has the vertical
tracks for it, and out of the channels, where the macros' own buses need the horizontal
ones.

On its own global routes (``make dense-channels``) the dense derivative ends 3,568
tracks short, against 6,402. H2 still carries 215 / 226 wires at its peak (1,572 and 939
tracks short on met1 and met3, against 2,288 and 1,835), H3 is nearly clear (8 and 12,
against 332 and 388), H1, H4, V1 and V3 to V5 have room, V2 takes more than before (766
and 195 tracks short on met2 and met4, against 411 and 127) and the strip runs at 86% of
its vertical tracks. Detailed routing ends clean. Without the caps the same core ended
global routing 20,000 to 22,000 tracks short, and with caps only between facing macros
the crossings filled instead (design review, D2).

Repair cells by cause
---------------------

.. list-table:: Measures against the compact derivative's repair
   :header-rows: 1
   :widths: 16 44 16 24

   * - Cause (compact)
     - Measure
     - Gain in trials
     - Tested by
   * - (a) global placement's buffers (13,262)
     - Global placement weights nets by slack but keeps no buffer or resize of its own
       (``PLACE_TIMING_REPAIR`` 0). Its first pass buffered while the cells were still
       spread out, and 5,454 of the buffers that remained drive four sinks or fewer
       within 100 um. Electrical repair at detailed placement buffers the settled
       placement instead. The speed grade's attempt at this overflowed H2 (specification,
       speed grade, F4), so the channel caps come with it.
     - 9,498 repair and hold cells (27,913 with the placement's buffers kept)
     - the repair breakdown on the final layout, overflow at global routing and
       sign-off's slack check
   * - (b) hold buffers (4,358)
     - Both hold margins of the flow drop from 0.25 and 0.2 ns to 0.1 ns, from the hold
       correlation below.
     - 3,045 hold buffers (4,347 with the compact derivative's margins); the repair
       total of that trial came out 340 lower, because setup repair varies by about
       1,500 cells between runs
     - sign-off's slack check at ff_n40C_1v95 in both modes, and the correlation on the
       dense derivative's own layout
   * - (c) scan_en (651)
     - The layout constraints time scan_en against the 40 ns shift period with the
       tester's 10 ns outside the block (scan enable, below).
     - 7,798 repair and hold cells (26,213 with scan_en at the functional period): its
       477 setup buffers, and the placement-wide rebuffering that its misses started at
       detailed placement
     - ``make scan-enable-timing`` on the routed layout
   * - (d) capture read-address selects (8 to 17 buffers each)
     - None. Registering the address beside the macros would add a cycle at the
       capture reads, which the FFT schedule and the broadcast count on, and moving the
       selects by a fence was not tried. The macro nets' repair fell with the caps.
     - 834 cells on nets to or from the macro rows (1,808 against 2,642)
     - the repair breakdown by net
   * - (e) high-fanout enables and selects (4,950 on 378 nets)
     - None in the RTL. Replicating their registers would put copies into the scan
       chains and the four-state reset check that the compact derivative does not have,
       and with (a) and (c) their repair fell by itself.
     - 2,162 cells (2,788 on 296 nets)
     - the repair breakdown by net
   * - Target
     - at most 22,000 repair and hold cells by the repair breakdown script
     - 17,873
     - ``make dense-repair``

The gains of (a) to (c) are each measured by one trial that undid that measure alone on
the settings before the keep-out row gap, so they overlap and do not add up to the 9,873
cells between the two derivatives; those of (d) and (e) compare the final layouts. The trials and the ones that failed first are in the run record of the dense
derivative.

Hold correlation
----------------

Hold is repaired in the flow with margins over the constraints' 0.05 ns uncertainty,
because the flow's parasitics are not sign-off's. On the compact derivative's routed
layout every endpoint's worst hold slack at ff_n40C_1v95 was read three ways (``make
compact-hold-correlation``): with the flow's placement estimate, which the repair stage
uses, with the flow's own extraction, which its routed repair uses, and with sign-off's
parasitics. Over the 11,535 endpoints that the flow sees under 0.4 ns, sign-off reads hold
0.006 ns worse than the placement estimate on average (standard deviation 0.008 ns, worst
0.075 ns, 0.1% of endpoints beyond 0.049 ns) and 0.013 ns worse than the flow's
extraction (standard deviation 0.006 ns, worst 0.072 ns). The 43 of those endpoints whose
worst path crosses between the two clocks read at most 0.007 ns and 0.025 ns worse. So a
margin of 0.1 ns at both stages keeps 0.025 ns over the worst endpoint seen, and the
compact derivative's margins (0.25 and 0.2 ns) pad about 0.15 ns more than the
correlation asks for. The global routing stage repairs on global routing's estimate,
which was not read here, with the repair stage's margin. ``make dense-hold-correlation``
reads the same table on the dense derivative's own layout and fails if sign-off reads any
endpoint 0.1 ns or more under the flow.

Scan enable
-----------

Both sign-off modes hold scan_en constant, so its fall from shift to capture is timed by
the project's own report (``make scan-enable-timing``, integration notes) against the
shift period. The dense derivative's layout constraints time it the same way: an input
delay of 10 ns, the quarter of the 40 ns shift period that the tester and the pads take
(as the scan inputs have in shift mode), and a path bound of 40 ns from the port, so
29.6 ns inside the block after the setup uncertainty. This makes a capture edge at least
one shift period after scan_en falls a requirement at the port, which the interface
specification states. The compact derivative timed it against clk_core with the west
edge's 5.1 ns, which left its tree 7.3 ns and cost 477 setup buffers that neither mode
needs.

Clock crossing
--------------

The two clocks are edge-aligned at their ports, and the flow delays clk_axi at its port
until the mean clock arrival of its registers meets clk_core's. The clock tree report
gives, for every configuration, the arrival of each clock at the registers of every
pair that the timer checks between them. The physical difference is small: from -0.194
to +0.179 ns at the slow corner in the compact derivative and from -0.048 to +0.084 ns in
the speed grade. What costs the speed grade's AXI writes 0.44 ns is the 5% derate: the
two clocks enter on separate ports and share no clock path that the timer could credit
back, so a setup check takes the whole capture tree early and the launch tree late,
about a tenth of the insertion delay. The plan therefore bounds the physical difference
and leaves the derate to the constraints. The dense derivative's clock tree stage
balances clk_axi against the mean arrival of the clk_core registers that exchange data
with it, the register file beside the AXI pins (``CLOCK_BALANCE_SINKS`` crossing), and
the difference at every crossing pair must stay within 0.2 ns either way at the slow
corner: half of the 0.25 ns delay step at which the balancing stops, plus the skew of the
tree across the crossing registers. ``make clock-tree`` fails above it.

Two-lane derivative
===================

A lower-cost receiver chip takes the block with two search lanes, the fewest that the
requirements accept. The two-lane derivative, ``carrier_recovery_lanes2``, has the
second revision's function (clamp, sticky flag, register map, ID 0x4352_0002) at LANES =
2, the dense derivative's clocks (clk_core 12.82 ns, clk_axi 25.64 ns), ports, pin edges,
constraints and targets, and eight SRAM macros: the four capture macros, the two FFT
banks and two lane accumulators, 1.901 mm2 against 2.282 mm2. Its sources are made by
``make lanes2-source``, which applies the second revision's patches, the dense
derivative's and then those of ``lanes2/`` (LANES = 2, and the bench's vectors at two
lanes) to a copy of the base. It is laid out by the same stages with the compact and
dense derivatives' settings and then those of ``flow/settings_lanes2.tcl``. The RTL needs
no change beyond the parameter, because every width that depends on LANES was sized for
two to four lanes (below), and the released layouts are unchanged by it.

Acquisition at two lanes
------------------------

Only the search depends on the number of lanes. It makes 16 passes of 2,072 cycles, the
eight segments of 256 broadcasts with 3 idle cycles at every segment boundary, and
``srch_done`` rises 33,162 cycles after ``srch_start``. The figures below count from the
acceptance of the window's last sample at one sample per cycle, with the fourth-power
stage on, and follow from the acquisition section's cycle budget.

.. list-table:: Acquisition at four and two lanes
   :header-rows: 1
   :widths: 52 24 24

   * - Point
     - LANES = 4
     - LANES = 2
   * - passes
     - 8
     - 16
   * - search, ``srch_start`` to ``srch_done``
     - 16,588
     - 33,162
   * - ``srch_done``
     - 25,195
     - 41,769
   * - mark armed for nC, 32 cycles later
     - 25,227
     - 41,801
   * - sample nC accepted (nL - 1,536)
     - 25,601
     - 41,985
   * - margin before nC
     - 374
     - 184
   * - sample nL, n0 + 2,048 + EPOCH, EPOCH = 10,752 + 2,048 x passes
     - 27,137 (EPOCH 27,136)
     - 43,521 (EPOCH 43,520)
   * - ``ev_acq_done``
     - 27,140
     - 43,524
   * - bench ``acq_cycles``, with irq's latency
     - 27,141
     - about 43,525, against 44,640

The margin before nC, from the mark to the sample, is what the capture, FFT and search may
lose before the sequencer's assertion on the epoch fails. At two lanes it is 184 cycles
over 128 segment boundaries,
so the search may idle up to 4 cycles at a boundary, where it idles 3. The refinement
(1,358 cycles from nC to the mark for nL) and its 178-cycle margin do not depend on the
lanes. The workload run must print ``FIGURE acq_cycles`` within the 44,640 of the
derivative's limits. Every bench run takes 16,384 cycles more for each acquisition in it:
acq_fail (three windows) 49,152 more, refinement and residual_fail (two) 32,768 more.

The handoff's time correction nC - n0 - 128 is 384 + EPOCH, 43,904 samples at two lanes
(27,520 at four). ``handoff`` holds it in the 16-bit constant ``ELAPSED_COARSE`` and
multiplies the rate word by it one bit per cycle in 16 cycles, modulo 2^32 as the
frequency word wraps, so 43,904 fits with room (one lane would need 76,672, which is
not an accepted size). The product r x 1,536 for f_nL does not change. The refinement
bin must stay within -128 to 127, and the rate error grows over (nC - n0) / 256 = 172
segments at two lanes (108 at four). Half a RATE_STEP of one bin per segment gives 86
bins. The search does not always pick the nearer hypothesis, because the chirp offsets
are rounded to whole bins, and the winner can lie up to about 0.6 of a step from the true
rate. At two lanes RATE_STEP must therefore not exceed 0x0130 (1.19 bins per segment in
Q8.8): over a sweep of the true rate the refinement bin then stays within -121 to 121,
where at 0x017C, the half-step bound, it wraps and f_L ends a quarter of the sample rate
off (``make lanes2-rate-step`` and its negative). The integration notes state the limit
for software. The four-lane limit was not swept. The same sweep over every hypothesis
also failed 63 of 3,131 true rates at 0x0130, all beyond about 15 fourth-power bins per
segment, where the search picked a hypothesis about two steps away, and such rates
failed at 0x0100 as well. That is a limit on the rate itself, which was not analysed and
is not stated as a bound yet.

The search's counters were sized for two lanes: ``pass`` has 4 bits for passes 0 to 15,
the hypothesis index 5 bits, with hypotheses 30 and 31 in the last pass and no lane
disabled, and the advance of the chirp rate per pass, RATE_STEP x LANES, is formed in
16 bits as at four lanes. Ties between passes go to the lower hypothesis, as they do
between lanes.

Outline
-------

.. list-table:: Outline of the two-lane derivative
   :header-rows: 1
   :widths: 55 45

   * - Quantity
     - Value
   * - cells after scan insertion, first synthesis
     - 0.433 mm2 (41,920 cells before scan insertion)
   * - macros
     - 1.901 mm2
   * - core area at 65%
     - 3.591 mm2
   * - core, rounded up to whole rows and sites
     - 2,321.62 x 1,547.68 um, 64.95%
   * - die, with the base's margins
     - 2,411.62 x 1,607.68 um, 3.877 mm2 (specification: at most 3.920 mm2)

Area budget and floorplan
-------------------------

The eight macros take 53% of the core, against 54% in the dense derivative, but the
core is only 1,548 um high, so three macro rows (416.5 + 416.5 + 397.5 um) leave 317 um for
every channel across the height, where the dense derivative had 444 um. Two macro rows
cannot hold the eight macros, because a row of four would need at least 2,326 um (two
capture macros and two banks), more than the core's width. We keep the dense derivative's
capture block in the south-west and its FFT column east of it, and put the two lanes in
the north row over the west capture column, where the broadcast reaches them from the
channel between the capture columns. The north-east, above the east capture macro and
the FFT column and below the keep-out, becomes open floor for the tracking unit, the
sample input's fourth-power stage and the sequencer, beside the strip east of the FFT
column.

Each channel was first sized from what the dense derivative's global routes needed for
the same buses (``make dense-channels``) and then from the two-lane derivative's own
(``make lanes2-channels``). The die margins of 30 um carry part of the south and north
channels' wires. Because the capture block's channels are narrower than the dense
derivative's, the logic in every channel is capped at 10% during global placement
instead of 25%, which took the need of the channel between the capture rows from 182 um
to 139 to 143 um. The upper east capture macro is turned R180, so that its write pins
lie east of the lanes and its write bus no longer runs under lane 1.

.. list-table:: Channels of the two-lane derivative, from its global routes
   :header-rows: 1
   :widths: 28 16 14 14 28

   * - Channel
     - Dense (width, need)
     - Two-lane width
     - Two-lane need
     - Carries
   * - H1, south of the lower row
     - 65 um, 58 um
     - 38 um and the die margin
     - 44 to 48 um
     - the lower row's write pins
   * - H2, between the capture rows
     - 166 um, 267 um
     - 145 to 166 um
     - 139 to 143 um
     - the read data of six macros, the butterfly's buses and the broadcast
   * - H3, between the upper row and the lanes
     - 157 um, 157 um
     - 111 um
     - 92 to 104 um
     - the write pins of two lanes and of the upper west capture macro; lane 1 also
       covers the west 276 um of the upper east macro, whose write pins R180 takes east
       of it
   * - H4, north of the lanes
     - 55 um, 63 um
     - 24 um and the die margin
     - 20 to 25 um
     - the lanes' read pins and the north ports
   * - V1, between the lanes
     - 100 um, 82 um
     - 100 um
     - 46 to 73 um
     - each lane's read-modify-write logic
   * - V2, between the capture columns
     - 100 um, 140 um
     - 100 um
     - 50 to 80 um
     - address and control pins, the upper row's write buses to H3
   * - V3, capture block to FFT column
     - 100 um, 85 um
     - 130 um
     - 129 to 132 um
     - the butterfly's buses, and the capture block's and FFT's buses to the open floor
   * - strip east of the FFT column
     - 467 um, 408 um
     - 246 um
     - 166 to 206 um
     - the butterfly and part of the tracking unit (0.11 mm2 of cells)
   * - open floor in the north-east
     - none
     - 1,107 x 530 um
     - 460 to 553 um
     - the tracking unit, the fourth-power stage and the sequencer (0.33 mm2 of cells)

The strip and the open floor hold 0.45 mm2 of cells at 60% density, about four fifths
of the cells, and the channels between 7% and 13%. Global routing ends 469 tracks short
(dense derivative 3,568), 296 of them in the open floor, most on met1 and met3 along the upper row's top edge, where the
east capture macro's and the upper FFT bank's write buses come up through V3 and run
along the macros, and 87 in V3. Three arrangements were tried before this one (run
record of the two-lane derivative), and none ended global routing without overflow:
lanes over the FFT column left the open floor in the north-west, away from the east
pins, and ended 13,000 to 17,000 tracks short at the first global route; the FFT column
flush with the east edge, with the open floor between it and the capture block, ended
1,600 short; and with the present arrangement the channel widths, the cap, pin bands of
capped logic along the macros' top edges and mirrored macros moved the overflow between
the open floor, H3 and V3 at 439 to 4,400 tracks.

Repair by cause
---------------

The dense derivative's 11,542 slew repair cells (``make dense-slew-causes``) come mostly
from electrical repair at detailed placement (8,511), on nets whose size-1 drivers (scan
flip-flops 3,261, logic gates 2,621) no longer had global placement's buffers in front
of them. The flow repairs to the constraints' 0.5 ns there, as sign-off checks, plus an
allowance of the repair for the wires to come (about 1,000 cells on nets already between
0.40 and 0.50 ns). The global routing stage added 2,631 more, about 2,200 of them only
because it repairs to 0.35 ns (a 30% margin), and the scan_en leaves 562, because each
buf_6 leaf drives 26 pins over 400 to 900 um. Sign-off's largest data slew on the dense
derivative was 0.432 ns against its 0.5 ns limit.

.. list-table:: Measures against the slew class and setup repair
   :header-rows: 1
   :widths: 30 40 30

   * - Cause (dense cells)
     - Measure in the two-lane settings
     - Expected gain
   * - global routing's 30% slew margin (about 2,200)
     - ``SLEW_MARGIN`` 15, a limit of 0.425 ns; the closure stage still repairs to 0.45 ns
       on the kit's slow extraction
     - about 1,600 cells
   * - scan_en leaves (562)
     - ``SCAN_ENABLE_LEAF_BUF`` buf_12
     - about 500 cells
   * - setup repair where every path already met its margin
     - ``SETUP_REPAIR_WHEN_MET`` 0: the repair is skipped where the worst slack meets the
       margin; at two lanes the repair otherwise added 8,000 to 14,000 buffers on paths
       that met
     - in a trial 12,400 buffers at detailed placement; in the final layout none there,
       where the repair started from three misses (below), and the repair stage was
       skipped
   * - size-1 drivers at detailed placement (about 7,400)
     - none: global placement's own buffers cost more (compact derivative), and barring
       the weak AOI and OAI gates from synthesis would change the netlist for about 650
       cells
     -

.. list-table:: Repair and hold cells by cause, from the repair breakdown of each final layout
   :header-rows: 1
   :widths: 40 20 20 20

   * - Cause
     - Dense
     - Two-lane
     - Stage (two-lane)
   * - global placement's buffers
     - 0
     - 0
     -
   * - setup buffers
     - 1,867
     - 8,325
     - detailed placement
   * - setup logic rebuilt
     - 2,236
     - 2,272
     - detailed placement (1,977)
   * - slew
     - 11,542
     - 5,408
     - 5,219 at detailed placement
   * - capacitance and wire length
     - 339
     - 187
     -
   * - hold
     - 1,889
     - 1,293
     - from the repair stage on
   * - total (target 22,000)
     - 17,873
     - 17,485
     -

The slew class fell by 6,100 cells, from the two settings and from the shorter nets of
the smaller block. The setup class rose instead. At detailed placement the repair started
from three endpoints that missed by up to 0.422 ns, closed them by sizing alone (+0.922
ns), and then still buffered for slack: 9,184 buffers in, 2,104 out, and the worst slack
no better. The guard does not stop a repair that starts from a miss, and OpenROAD's
``-skip_buffering`` did not stop this step either in a trial (9,670 buffers). The repair
stage was skipped by the guard (worst slack +0.662 ns against the 0.3 ns margin), and in
the trials without the guard that stage or detailed placement added 8,000 to 14,000
buffers on paths that met.

The target was global routing without overflow before detailed routing, from the
floorplan, with the router's settings as in the dense derivative. It was missed (469
tracks, above), and detailed routing ends clean.

Verification at two lanes
-------------------------

The derivative is verified on its own copy of the sources with the second revision's
twelve bench runs, whose vectors the reference model makes at LANES = 2 (``make
lanes2-cases``, folder ``tests/cases/lanes2``). Each run keeps the events, accesses,
aborts and register checks of the four-lane run, and as many symbols after each handoff,
and the generator stops if the two-lane case loses any of them. Six cases take their own
carrier or window at two lanes, because the carrier moves on for 16,384 more samples
before the handoff (the folder's README lists them). Sample nL comes 16,384 samples
later, so a run takes 16,384 more cycles for each acquisition. The derivative's bench is
the locked bench with the watchdogs of acq_fail, axi_access, residual_fail and
refinement raised by 16,384 cycles for each acquisition in the run, and with its sample
table doubled to 262,144 entries, because acq_fail's three windows need 137,175 samples
where the locked table holds 131,072 (``lanes2/bench.patch``). No check is changed and
no run is dropped or shortened. The workload run measures an acq_cycles of 43,525
against the scaled limit of 44,640.

The search, handoff and sequencer unit tests run against the model at two lanes (``make
lanes2-unit``), and each fails at two lanes on a copy sized for four lanes: a 3-bit pass
counter, a 15-bit time correction or a 15-bit epoch (``make lanes2-unit-negative``). A
whole-block simulation in the four-state simulator checks that hypothesis 31, in the last
lane of the last pass, wins (``make lanes2-last-hypothesis``), and fails on a copy whose
merge leaves it out. Mutants and coverage are judged by sign-off at the same bars as the
other configurations.

Unit specifications
===================

The unit sections follow.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Section
     - Contains
   * - Sample input, capture buffer and FFT engine
     - the DDC port and sample stream, the fourth-power stage, the capture write, the
       capture buffer's port selection, and the FFT engine with its arithmetic, block
       scaling, schedule and power output
   * - Acquisition
     - the rate search with its lanes, peak scan and decision, the epochs, the handoff
       arithmetic, the residual check and the sequencer's phases and events
   * - Tracking
     - the NCO, sine table, derotator, integrate-and-dump, the nine-cycle loop update
       and its structure, lock and slip detection, the symbol output and the tracking
       registers

.. include:: units/front.rst

Acquisition and tracking
========================

The acquisition and tracking units are specified below. They share the sample index
and the handoff at sample nL, which is where the sequencer passes the NCO words to
tracking.

.. include:: units/acquisition.rst

.. include:: units/tracking.rst
