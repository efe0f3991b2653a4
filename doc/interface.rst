=======================
Interface specification
=======================

The carrier recovery block meets the rest of the receiver at four edges. Samples from
the digital down-converter (DDC) enter on the west with a valid and ready handshake,
symbols leave for the demodulator on the east as a valid-only stream, software reaches
the configuration and results over an AXI4-Lite slave on the south, and the clocks,
resets, scan pins and the interrupt sit on the north. This document gives what is seen
at those ports and registers, in enough detail to verify the block from its boundary.
How the block works inside is in the specification.

Every signal is active high except the two resets. Cycle counts are given in the clock
of the port concerned. An edge means a rising edge.

Ports
=====

.. list-table:: Ports
   :header-rows: 1
   :widths: 17 6 6 9 50 12

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
     - In reset
   * - clk_core
     - in
     - 1
     -
     - core clock, 78 MHz (12.82 ns)
     -
   * - clk_axi
     - in
     - 1
     -
     - AXI clock, clk_core divided by two, with its edges on every other edge of
       clk_core
     -
   * - rst_core_n
     - in
     - 1
     - async
     - reset of the clk_core domain, synchronized on both edges
     -
   * - rst_axi_n
     - in
     - 1
     - async
     - reset of the clk_axi domain, synchronized on both edges
     -
   * - test_mode
     - in
     - 1
     - static
     - 1 in scan, where both resets act straight from their pins
     -
   * - scan_en
     - in
     - 1
     - static
     - scan shift, which also opens every clock gate. It changes only under the
       tester, and the capture edge must come at least one 40 ns shift period after it
       falls, with at most 10 ns of that spent outside the block (integration notes,
       scan enable timing).
     -
   * - scan_in[7:0]
     - in
     - 8
     - chain
     - scan chain inputs. Chains 0 to 6 run on clk_core, chain 7 on clk_axi.
     -
   * - scan_out[7:0]
     - out
     - 8
     - chain
     - scan chain outputs, the last register of each chain
     - not defined
   * - irq
     - out
     - 1
     - clk_axi
     - interrupt, a level (see Interrupt)
     - 0
   * - ddc_valid
     - in
     - 1
     - clk_core
     - a sample is offered on ddc_i and ddc_q
     -
   * - ddc_ready
     - out
     - 1
     - clk_core
     - the block takes a sample offered at this edge
     - 0
   * - ddc_i, ddc_q
     - in
     - 16 each
     - clk_core
     - in-phase and quadrature sample, two's complement
     -
   * - dem_valid
     - out
     - 1
     - clk_core
     - a symbol is present for exactly this cycle
     - 0
   * - dem_i, dem_q
     - out
     - 16 each
     - clk_core
     - symbol, two's complement, saturated to plus or minus 32767
     - 0
   * - dem_lock
     - out
     - 1
     - clk_core
     - lock flag after the update of the previous dump
     - 0
   * - dem_slip
     - out
     - 1
     - clk_core
     - a cycle slip was counted in the update of the previous dump
     - 0
   * - s_axi_awvalid, s_axi_awaddr[11:0]
     - in
     - 1, 12
     - clk_axi
     - write address channel. The address is a byte address.
     -
   * - s_axi_awready
     - out
     - 1
     - clk_axi
     - write address taken at this edge
     - 0
   * - s_axi_wvalid, s_axi_wdata[31:0], s_axi_wstrb[3:0]
     - in
     - 1, 32, 4
     - clk_axi
     - write data channel with one strobe for each byte
     -
   * - s_axi_wready
     - out
     - 1
     - clk_axi
     - write data taken at this edge
     - 0
   * - s_axi_bvalid, s_axi_bresp[1:0]
     - out
     - 1, 2
     - clk_axi
     - write response, OKAY (00) or SLVERR (10)
     - 0, 00
   * - s_axi_bready
     - in
     - 1
     - clk_axi
     - write response accepted
     -
   * - s_axi_arvalid, s_axi_araddr[11:0]
     - in
     - 1, 12
     - clk_axi
     - read address channel
     -
   * - s_axi_arready
     - out
     - 1
     - clk_axi
     - read address taken at this edge
     - 0
   * - s_axi_rvalid, s_axi_rdata[31:0], s_axi_rresp[1:0]
     - out
     - 1, 32, 2
     - clk_axi
     - read response, OKAY (00) or SLVERR (10)
     - 0, 0, 00
   * - s_axi_rready
     - in
     - 1
     - clk_axi
     - read response accepted
     -

The "In reset" column gives each output from the second edge of its own clock after the
reset of its own clock domain falls. The three AXI ready outputs also stay low while the
core is in reset. The AXI
port has no PROT signals, and every transfer is taken as a data access. Every input is
registered next to its pin or used only to load registers, and every output comes
straight from a register, so no path runs through the block from an input to an
output. The timing budget of each port
is in the specification, section "Port budgets".

Clocks and resets
=================

clk_axi must arrive with its edges aligned to every other edge of clk_core, within
0.25 ns. Data crosses between the two domains without synchronizers, so the block
depends on this alignment. Both clocks must run while a reset is asserted and while it
is released, and each reset pin must stay low for at least two clk_axi cycles.

Each reset pin passes a two-register synchronizer in each domain that sees it, on the
fall as well as the rise. A reset therefore takes effect at the second edge of a clock
after its pin falls (E2), and every output changes only just after an edge of its own
clock. With test_mode at 1 the synchronizers are bypassed and the pins act directly.

Here E1, E2 and so on are the first, second and later rising edges of a clock after
the pin changes. A change that reaches the pin at least 6 ns before an edge is taken at
that edge, and one that arrives closer to the edge may be taken one edge later.

.. list-table:: Reset assertion, test_mode = 0
   :header-rows: 1
   :widths: 46 54

   * - Output
     - Falls
   * - ddc_ready
     - after clk_core E2 of rst_core_n. Samples offered at E1 and E2 are taken and then
       discarded by the reset.
   * - dem_valid, dem_lock, dem_slip
     - after clk_core E2 of rst_core_n
   * - s_axi_awready, s_axi_wready, s_axi_arready
     - after clk_axi E2 of rst_core_n or rst_axi_n, so transfers can still be taken at
       E1 and E2
   * - s_axi_bvalid, s_axi_rvalid (AXI reset)
     - after clk_axi E2 of rst_axi_n, with bresp, rresp and rdata 0
   * - s_axi_bvalid, s_axi_rvalid (core reset)
     - rise with SLVERR at clk_axi E3 for every transfer taken and not yet performed
   * - irq
     - after clk_axi E2 of either reset

.. list-table:: Reset release, test_mode = 0
   :header-rows: 1
   :widths: 46 54

   * - Output
     - Returns
   * - ddc_ready
     - high after the third clk_core edge after rst_core_n rises
   * - s_axi_awready, s_axi_wready, s_axi_arready
     - high after the fifth clk_axi edge after the later of rst_core_n and rst_axi_n
       rises, so the sixth edge is the first that can take a transfer
   * - irq
     - follows IRQ_STATUS and IRQ_ENABLE again from the third clk_axi edge after
       rst_axi_n rises

A master may present a transfer in the first cycle after a reset ends. It waits for the
ready as usual and is then handled like any other, with an OKAY response for a mapped
register.

Core reset alone
----------------

From clk_core E2 after rst_core_n falls, every clk_core register holds its reset value.
This covers every configuration register and every result, IRQ_STATUS and IRQ_ENABLE,
the acquisition sequencer, which goes idle, and the tracking loop, which stops. The
sample index counts again from the first sample accepted after release.

At the ports, ddc_ready falls after clk_core E2 and the AXI ready outputs after clk_axi
E2. dem_valid, dem_lock and dem_slip are low from clk_core E2. irq falls after clk_axi
E2, because IRQ_STATUS is cleared. A response that is already valid on B or R stays
valid until the master takes it. A transfer whose address or data was taken before the
reset, at E1 or E2 included, and which the register file has not yet performed, is
never performed. It is answered with SLVERR (a read with rdata 0) at clk_axi E3, even
while the reset is still held. If the register file performed the access before the
reset took effect, the response is OKAY instead, at its usual edge. In either case
every register holds its reset value after the reset.

Example: with awvalid, awready, wvalid and wready all high, rst_core_n falls 5 ns before
a clk_axi edge. That edge is E1 and takes the write. The readies fall after E2, and
bvalid rises at E3 with SLVERR. Nothing is written.

A write whose address was taken before the reset and whose data comes after it (or the
other way round) is also answered with SLVERR and not performed, since the ready of the
missing half only rises again after the reset.

AXI reset alone
---------------

From clk_axi E2 after rst_axi_n falls, the AXI protocol state, the holding registers,
the read data register and the irq register are cleared. awready, wready, arready,
bvalid, rvalid and irq fall after E2, and rdata, bresp and rresp read 0. Transfers can
still be taken at E1 and E2. The clk_core side is not touched, so acquisition and
tracking keep running with their programmed settings, and IRQ_STATUS and IRQ_ENABLE
keep their values. No response is given for a transfer that was not answered before E2.
A write whose request reached the register file before E2 (the slave passes a complete
write on one clk_axi edge after taking its last part, and the register file performs it
at the next clk_core edge) is performed exactly once. A write that had not is dropped,
and the master must read the register back to know. The reset can never create or
repeat a write.

DDC sample stream
=================

A sample is taken at every clk_core edge where ddc_valid and ddc_ready are both high.
ddc_ready is high whenever the core is out of reset, so the block takes one sample per
cycle for as long as the DDC offers them and never applies back-pressure. ddc_ready is
low from the second clk_core edge after rst_core_n falls until its release ends.
ddc_valid may stay high while ddc_ready is low, and such a sample is not taken. The block numbers the samples it
takes from 0 after each core reset. Sample indices in the registers below count in
that numbering, modulo 2\ :sup:`32`.

Symbol stream
=============

The east port is valid-only. dem_valid is high for one clk_core cycle with each symbol,
and dem_i, dem_q, dem_lock and dem_slip are valid in that cycle. dem_i and dem_q hold
until the next symbol. dem_lock and dem_slip also hold between symbols, but a stop of
tracking or a handoff clears both at once, without a symbol. The demodulator cannot
stall the stream. One symbol leaves for each dump of D
samples (DUMP_LENGTH, at least 10), and dump d covers samples nL + d x D to
nL + (d + 1) x D - 1, where nL is the handoff sample, until a DUMP_SLIP write moves the
later dumps. Every stage of the tracking
pipeline advances only when a sample is accepted, so at one sample per cycle the
symbols are D cycles apart, and when the DDC stops the last symbols wait for further
samples.

dem_i and dem_q are the dump sums shifted right by DUMP_LENGTH.symbol_shift with
rounding, and saturated to plus or minus 32767. dem_lock and dem_slip of symbol d + 1
describe the loop update of dump d, so symbol 0 carries 0 in both. Symbols leave from
the handoff until tracking stops, which happens on an abort, a failed residual check or
a core reset. SYMBOL_COUNT counts them from the handoff.

AXI4-Lite port
==============

Reads and writes
----------------

The slave decodes a 4 KB window with 12 address bits. Every register is 32 bits wide at
an address that is a multiple of 4. Address bits 1 and 0 are ignored, so an unaligned
address reaches the word that contains it.

The slave takes a write address and its write data in any order, on the same edge or on
different edges, and performs the write once both have been taken. It performs a read
once its address has been taken. The register file performs one access at a time, in
the clk_core domain. Read data is sampled from the register file in the same clk_core
cycle in which a write would be performed.

With nothing else in progress, the response follows the handshake edge like this:

.. list-table:: Timing of one access, where A0 is the edge that takes a read address, or
   the later of a write's address and data, and A1, A2 and so on are the clk_axi edges
   after it
   :header-rows: 1
   :widths: 38 62

   * - Event
     - Edge
   * - register written, or read value sampled
     - the third clk_core edge after A0, which falls between A1 and A2
   * - new value on the cfg outputs to the units, or a command pulse
     - in the clk_core cycle after that edge
   * - bvalid or rvalid rises
     - A3
   * - next address taken, with bready or rready already high
     - A5

A master that keeps bready and rready high and offers its next transfer at once
therefore reaches one write, or one read, every five clk_axi cycles.

Ordering
--------

Each channel holds at most one transfer. A new write address or write data is taken
only after the B response of the previous write has been accepted, and a new read
address only after the previous R response has been accepted. The read and write
channels do not wait for each other, so B and R responses can be valid at the same
time.

A read and a complete write can wait together. The read is then performed first. The
write is then performed up to eight clk_core edges later than in the table, and a read
taken after a write's last part waits for that write likewise. In
particular, a read whose address is taken on the same edge as the write's last part (or
earlier) returns the value from before the write, and a read whose address is taken
after that edge returns the written value. Responses on B and R come in the order in
which the accesses were performed.

Back-pressure
-------------

bvalid and bresp, and rvalid, rdata and rresp, stay unchanged from the edge at which
they rise until the edge at which the master accepts them with bready or rready. The
master may hold bready or rready low for any number of cycles, and may raise them before
the response is valid. A response that waits holds back only further transfers of its
own channel. rdata may change while rvalid is low.

Responses and errors
--------------------

.. list-table:: Responses
   :header-rows: 1
   :widths: 44 14 42

   * - Access
     - Response
     - Effect
   * - read of a mapped register
     - OKAY
     - rdata holds the register
   * - write of a RW, WO or W1C register
     - OKAY
     - the bytes whose strobe is set are written, and with no strobe set nothing
       changes
   * - write of a RO register
     - SLVERR
     - none, whatever the strobes
   * - read of an unmapped address
     - SLVERR
     - rdata is 0
   * - write of an unmapped address
     - SLVERR
     - none
   * - access caught by a core reset
     - SLVERR
     - none, rdata is 0 (see Core reset alone)

Byte strobes are honoured per byte on every writable register. A byte whose strobe is
low keeps every bit of the fields it holds. Bits that a register does not define read 0
and ignore writes. COMMAND and IRQ_STATUS act only on byte 0, so a write to them with
wstrb[0] low does nothing and is answered OKAY.

Interrupt
=========

irq is high while any bit of IRQ_STATUS is set together with the same bit of IRQ_ENABLE.
It is a clk_axi register. It rises at the first clk_axi edge after the clk_core edge at
which the event sets its bit, so one or two clk_core cycles later. An event is a pulse
of one clk_core cycle inside the block, and the sticky bit makes sure no event falls
between two clk_axi edges. Software clears a bit by writing 1 to it in IRQ_STATUS. When
that write (or a write to IRQ_ENABLE) removes the last enabled pending bit, irq falls
at A2 of the write, before bvalid rises.

irq is low from the second clk_axi edge after rst_axi_n falls. It falls at the second
clk_axi edge after rst_core_n falls because IRQ_STATUS is cleared, and it rises after an
AXI reset if enabled bits are still pending.

Register map
============

.. list-table:: Register map
   :header-rows: 1
   :widths: 10 22 10 16 42

   * - Address
     - Name
     - Access
     - Reset
     - Content
   * - 0x000
     - ID
     - RO
     - 0x4352_0001 or 0x4352_0002
     - block identifier and revision
   * - 0x004
     - CONFIG
     - RW
     - 0x0000_0203
     - fourth-power stage, auto-restart, power gain
   * - 0x008
     - COMMAND
     - WO
     - reads 0
     - start and abort
   * - 0x00C
     - STATUS
     - RO
     - 0x0000_0000
     - phase, lock, loop state, busy
   * - 0x010
     - IRQ_STATUS
     - W1C
     - 0x0000_0000
     - sticky events
   * - 0x014
     - IRQ_ENABLE
     - RW
     - 0x0000_0000
     - event enables
   * - 0x018
     - THRESHOLD
     - RW
     - 0x0000_0C00
     - detection threshold
   * - 0x01C
     - DOPPLER_LOW
     - RW
     - 0x8000_0000
     - lowest frequency word of the Doppler window, bits 31:16
   * - 0x020
     - DOPPLER_HIGH
     - RW
     - 0x7FFF_0000
     - highest frequency word of the Doppler window, bits 31:16
   * - 0x024
     - RATE_BASE
     - RW
     - 0x0000_F000
     - rate of hypothesis 0
   * - 0x028
     - RATE_STEP
     - RW
     - 0x0000_0100
     - rate step between hypotheses
   * - 0x02C
     - RESIDUAL_BINS
     - RW
     - 0x0000_0002
     - residual check limit
   * - 0x030
     - DUMP_LENGTH
     - RW
     - 0x0003_0014
     - samples per dump, symbol shift
   * - 0x034
     - FLL_SETTLE
     - RW
     - 0x0000_0040
     - dumps before the residual check
   * - 0x038
     - FLL_GAIN_ACC
     - RW
     - 0x0000_1600
     - FLL gain into the rate word
   * - 0x03C
     - FLL_GAIN_VEL
     - RW
     - 0x0000_1800
     - FLL gain into the frequency word
   * - 0x040
     - PLL_GAIN_ACC
     - RW
     - 0x0000_0400
     - PLL gain into the rate word
   * - 0x044
     - PLL_GAIN_VEL
     - RW
     - 0x0000_01C0
     - PLL gain into the frequency word
   * - 0x048
     - PLL_GAIN_PHASE
     - RW
     - 0x0000_2400
     - PLL gain into the phase
   * - 0x04C
     - LOCK_THRESHOLD
     - RW
     - 0x0000_4000
     - in-phase limit for lock
   * - 0x050
     - LOCK_COUNT
     - RW
     - 0x0000_0010
     - dumps to gain or lose lock
   * - 0x054
     - SLIP_THRESHOLD
     - RW
     - 0x0000_8000
     - phase limit for a slip
   * - 0x058
     - DUMP_SLIP
     - WO
     - reads 0
     - delay of the next dump, in samples
   * - 0x080
     - RESULT_BIN
     - RO
     - 0x0000_0000
     - winning bin
   * - 0x084
     - RESULT_RATE
     - RO
     - 0x0000_0000
     - winning rate hypothesis
   * - 0x088
     - RESULT_PEAK
     - RO
     - 0x0000_0000
     - winning peak
   * - 0x08C
     - RESULT_NOISE_LO
     - RO
     - 0x0000_0000
     - noise sum, bits 31 to 0
   * - 0x090
     - RESULT_NOISE_HI
     - RO
     - 0x0000_0000
     - noise sum, bits 47 to 32
   * - 0x094
     - HANDOFF_FREQ
     - RO
     - 0x0000_0000
     - frequency word loaded into the NCO at nL
   * - 0x098
     - HANDOFF_RATE
     - RO
     - 0x0000_0000
     - rate word loaded into the NCO
   * - 0x09C
     - HANDOFF_INDEX
     - RO
     - 0x0000_0000
     - sample index nL of the load
   * - 0x0A0
     - CAPTURE_INDEX
     - RO
     - 0x0000_0000
     - sample index n0 of the window
   * - 0x0A4
     - RESIDUAL_RESULT
     - RO
     - 0x0000_0000
     - residual bin and pass
   * - 0x0AC
     - REFINE_RESULT
     - RO
     - 0x0000_0000
     - refinement bin
   * - 0x0B0
     - DUMP_LEVEL
     - RO
     - 0x0000_0000
     - mean symbol magnitude
   * - 0x0C0
     - NCO_FREQ
     - RO
     - 0x0000_0000
     - live NCO frequency word
   * - 0x0C4
     - NCO_RATE
     - RO
     - 0x0000_0000
     - live NCO rate word
   * - 0x0C8
     - SYMBOL_COUNT
     - RO
     - 0x0000_0000
     - symbols since the handoff
   * - 0x0CC
     - SLIP_COUNT
     - RO
     - 0x0000_0000
     - cycle slips since the handoff

Every other address in the window is unmapped. Every register belongs to the clk_core
domain, so an AXI reset leaves them all as they are, and a core reset returns them all
to the values above.

Register fields
===============

ID (0x000, RO)
--------------

.. list-table::
   :header-rows: 1
   :widths: 12 20 14 54

   * - Bits
     - Field
     - Reset
     - Meaning
   * - 31:0
     - id
     - 0x4352_0001 in the base revision, 0x4352_0002 in the second revision
     - "CR" in the upper half and the revision number (1 or 2) in the lower half

CONFIG (0x004, RW)
------------------

.. list-table::
   :header-rows: 1
   :widths: 12 20 14 54

   * - Bits
     - Field
     - Reset
     - Meaning
   * - 0
     - fourth_power
     - 1
     - raise the samples to the fourth power on their way into the capture buffer,
       for the window and for the residual check. Set it for suppressed-carrier
       QPSK and clear it for a residual carrier.
   * - 1
     - auto_restart
     - 1
     - start a new window by itself after a failed acquisition or a failed residual
       check
   * - 11:8
     - power_gain
     - 2
     - gain G of the fourth-power stage. The first squaring is scaled up by
       2\ :sup:`G` before it is rounded to 16 bits. A signal whose peaks, noise
       included, reach amplitude A stays out of saturation while
       2\ :sup:`G` A\ :sup:`2` <= 2\ :sup:`30`, so the best gain is
       30 - 2 ceil(log2 A), within 0 to 15 (2 for peaks near 16,000, 10 for peaks
       near 1,000).

COMMAND (0x008, WO)
-------------------

.. list-table::
   :header-rows: 1
   :widths: 12 20 14 54

   * - Bits
     - Field
     - Reset
     - Meaning
   * - 0
     - start
     - 0
     - write 1 to start an acquisition
   * - 1
     - abort
     - 0
     - write 1 to stop acquisition and tracking and return to idle

A write with wstrb[0] high sends one clk_core pulse to the sequencer for each bit
written as 1. When both bits are 1, only the abort is sent. Writing 0 to a bit does
nothing, and COMMAND always reads 0.

STATUS (0x00C, RO)
------------------

.. list-table::
   :header-rows: 1
   :widths: 12 20 14 54

   * - Bits
     - Field
     - Reset
     - Meaning
   * - 3:0
     - phase
     - 0
     - phase of the acquisition sequencer (codes below)
   * - 4
     - lock
     - 0
     - the tracking loop is locked
   * - 5
     - fll_active
     - 0
     - the FLL runs (phases 6 to 8)
   * - 6
     - pll_active
     - 0
     - the PLL runs (phase 9)
   * - 7
     - busy
     - 0
     - the sequencer is neither idle nor failed

.. list-table:: Phase codes
   :header-rows: 1
   :widths: 10 26 64

   * - Code
     - Phase
     - Meaning
   * - 0
     - idle
     - after reset or an abort, waiting for a start
   * - 1
     - capture
     - capturing the 2,048-sample window
   * - 2
     - FFT
     - transforming the eight segments
   * - 3
     - search
     - testing the rate hypotheses
   * - 4
     - decide
     - computing the handoff words
   * - 5
     - handoff
     - waiting for sample nL, where the NCO is loaded for tracking
   * - 6
     - FLL
     - tracking with the FLL alone
   * - 7
     - residual capture
     - capturing the 256 derotated samples from sample nL + S x D on. The phase starts
       when sample nL + S x D + 4 is accepted and lasts until nL + S x D + 259 is.
   * - 8
     - residual FFT
     - transforming them and finding the residual peak
   * - 9
     - PLL
     - tracking with the PLL
   * - 10
     - failed
     - stopped after a failure with auto_restart off
   * - 11
     - refine
     - after a detection: the NCO runs held from sample nC, and the sequencer captures
       256 derotated samples, transforms them and finds the refinement bin. The last of
       them leaves the derotator when sample nC + 259 is accepted, so a stream that ends
       before that sample leaves the sequencer in phase 11.

After a detection, phase 4 is followed by 11 and then 5. Without a detection, 4 goes
straight to 5. fll_active is 0 in phase 11. Codes 12 to 15 are not used. STATUS is sampled live, so two reads can differ.

IRQ_STATUS (0x010, W1C)
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 12 20 14 54

   * - Bits
     - Field
     - Reset
     - Set by
   * - 0
     - acq_done
     - 0
     - the NCO load at sample nL after a detection
   * - 1
     - acq_fail
     - 0
     - sample nL after a search without a detection
   * - 2
     - residual_fail
     - 0
     - sample nR, the first sample of dump P, after a failed residual check
   * - 3
     - lock_gained
     - 0
     - the loop gaining lock
   * - 4
     - lock_lost
     - 0
     - the loop losing lock
   * - 5
     - slip
     - 0
     - a cycle slip
   * - 6
     - clamp (second revision only)
     - 0
     - a sample at which the NCO frequency word was replaced by a Doppler limit. In
       the base revision the bit reads 0 and ignores writes.

Each bit stays set until software writes 1 to it with wstrb[0] high. Writing 0 leaves a
bit as it is. An event and a clear of the same bit at the same clk_core edge leave the
bit set, so an event that arrives while software clears an earlier one is never lost.

In the second revision the clamp event can come at every accepted sample, for as long as
the loop drives the word against a limit, so a clear made then leaves the bit set. Like
bits 5:0, bit 6 is cleared by a core reset and kept by an AXI reset.

IRQ_ENABLE (0x014, RW)
----------------------

.. list-table::
   :header-rows: 1
   :widths: 12 20 14 54

   * - Bits
     - Field
     - Reset
     - Meaning
   * - 5:0
     - enable
     - 0
     - bit i lets bit i of IRQ_STATUS raise irq
   * - 6
     - clamp enable (second revision only)
     - 0
     - lets the clamp flag raise irq. In the base revision the bit reads 0 and ignores
       writes.

Enabling a bit that is already set raises irq. The bits of IRQ_STATUS are set whether
they are enabled or not.

Acquisition settings (0x018 to 0x034)
-------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 18 10 20 14 38

   * - Register
     - Bits
     - Field
     - Reset
     - Meaning
   * - THRESHOLD
     - 15:0
     - threshold
     - 0x0C00
     - unsigned Q8.8 ratio of the peak to the noise mean that a detection needs
       (0x0C00 is 12.0)
   * - DOPPLER_LOW
     - 31:16
     - doppler_low
     - 0x8000
     - lowest carrier frequency searched, as bits 31:16 of a signed NCO frequency word,
       and in the second revision the lowest NCO frequency word. Bits 15:0 read 0 and
       ignore writes.
   * - DOPPLER_HIGH
     - 31:16
     - doppler_high
     - 0x7FFF
     - highest carrier frequency searched, as bits 31:16 of a signed NCO frequency
       word, and in the second revision the highest NCO frequency word (with bits 15:0
       at 0xFFFF). Bits 15:0 read 0 and ignore writes.
   * - RATE_BASE
     - 15:0
     - rate_base
     - 0xF000
     - signed Q8.8 rate of hypothesis 0 in bins per segment (0xF000 is -16.0)
   * - RATE_STEP
     - 15:0
     - rate_step
     - 0x0100
     - signed Q8.8 rate step between hypotheses in bins per segment (0x0100 is 1.0)
   * - RESIDUAL_BINS
     - 7:0
     - residual_bins
     - 2
     - largest magnitude of the residual peak's bin that passes the residual check
   * - DUMP_LENGTH
     - 15:0
     - dump_length
     - 20
     - samples per dump D, unsigned. Values below 10 act as 10.
   * - DUMP_LENGTH
     - 20:16
     - symbol_shift
     - 3
     - right shift of the dump sum that gives the symbol, rounded and saturated to
       plus or minus 32767
   * - FLL_SETTLE
     - 15:0
     - fll_settle
     - 64
     - dumps S of FLL tracking before the residual capture. The PLL is enabled from
       dump P = S + ceil(2304 / D), which is 180 with the reset values.

The frequency words are the NCO's 32-bit words, in which 2\ :sup:`32` is the sample
rate, and the Doppler limits are the words DOPPLER_LOW and DOPPLER_HIGH with bits 15:0 at
0. In the base revision the window limits only the search.

In the second revision the window also bounds the NCO frequency word at every sample
from the handoff on. Whatever writes the word (the handoff, a loop update or the rate
advance), a new value below DOPPLER_LOW is replaced by DOPPLER_LOW (bits 15:0 at 0x0000)
and a value above DOPPLER_HIGH + 0xFFFF by that word (bits 15:0 at 0xFFFF). The value is
taken with its true sign, so a sum that passes 0x7FFF_FFFF or 0x8000_0000 counts as above
or below the window and does not wrap. The limits are signed, so a window may hold zero
or lie wholly below it. With DOPPLER_LOW above DOPPLER_HIGH the clamp is off and the word
wraps as in the base revision, but such a window also leaves no bin for the search, so it
can only serve to turn the clamp off after a handoff. A new window takes effect at the
next sample. A value exactly on a limit is kept and is no clamp. Every replacement by a
limit sets IRQ_STATUS bit 6.

With the fourth-power stage off, the search takes the signed bins w from
ceil(DOPPLER_LOW / 2\ :sup:`24`) to floor(DOPPLER_HIGH / 2\ :sup:`24`), and a
DOPPLER_LOW above DOPPLER_HIGH leaves no bin, so nothing is detected.

With the fourth-power stage on, the bins are those of the fourth power, 2\ :sup:`22`
wide, from lo = ceil(DOPPLER_LOW / 2\ :sup:`22`) to hi = floor(DOPPLER_HIGH /
2\ :sup:`22`). With span = hi - lo, a negative span leaves no bin, a span of 255 or more
takes every bin, and otherwise bin w (0 to 255) is searched when (w - lo) mod 256 <= span.
The fourth power cannot tell carriers a quarter of the sample rate apart, so the handoff
takes the frequency w x 2\ :sup:`22` + k x 2\ :sup:`30` that lies within plus or minus
2\ :sup:`29` of the window's centre. The window must therefore be narrower than
2\ :sup:`30` - 2\ :sup:`23` (a quarter of the sample rate less two fourth-power bins)
for the handoff to be unambiguous. For example, a window from 0.15 to 0.22 of the sample
rate is searched and handed over correctly. The reset window reads the bin as signed,
which covers carriers within plus or minus an eighth of the sample rate.

Tracking settings (0x038 to 0x054)
----------------------------------

In the table, ef is the FLL error and ep the Costas (PLL) error, both signed 16-bit
after limiting. ep is 0 for updates before the PLL is enabled, and ep_raw is the Costas
error before limiting. The tracking section of the specification gives the arithmetic
exactly.

.. list-table::
   :header-rows: 1
   :widths: 18 10 20 14 38

   * - Register
     - Bits
     - Field
     - Reset
     - Meaning
   * - FLL_GAIN_ACC
     - 15:0
     - fll_gain_acc
     - 0x1600 (5632)
     - signed. The rate word advances by round((FLL_GAIN_ACC x ef + PLL_GAIN_ACC x ep)
       / 2\ :sup:`12`) at each update.
   * - FLL_GAIN_VEL
     - 15:0
     - fll_gain_vel
     - 0x1800 (6144)
     - signed. The frequency word advances by round((FLL_GAIN_VEL x ef + PLL_GAIN_VEL x
       ep) / 2\ :sup:`4`) at the load of each update.
   * - PLL_GAIN_ACC
     - 15:0
     - pll_gain_acc
     - 0x0400 (1024)
     - signed PLL gain into the rate word
   * - PLL_GAIN_VEL
     - 15:0
     - pll_gain_vel
     - 0x01C0 (448)
     - signed PLL gain into the frequency word
   * - PLL_GAIN_PHASE
     - 15:0
     - pll_gain_phase
     - 0x2400 (9216)
     - signed. round(PLL_GAIN_PHASE x ep / 2\ :sup:`4`) is added to the NCO phase on
       every sample until the next update.
   * - LOCK_THRESHOLD
     - 15:0
     - lock_threshold
     - 0x4000
     - unsigned Q0.16 of tan(phase error). A dump is in phase when
       \|ep_raw\| x 2\ :sup:`16` < LOCK_THRESHOLD x (\|I\| + \|Q\|). 0x4000 is tan 14
       degrees.
   * - LOCK_COUNT
     - 7:0
     - lock_count
     - 16
     - consecutive in-phase dumps with the PLL active to gain lock, and consecutive
       dumps out of phase to lose it. 0 acts as 1.
   * - SLIP_THRESHOLD
     - 15:0
     - slip_threshold
     - 0x8000
     - unsigned Q0.16 of tan(phase error). While locked (the lock flag before the
       update), a slip is counted when two consecutive dumps have opposite signs of ep,
       one of them is out of phase (not in phase by LOCK_THRESHOLD) and the other has
       \|ep_raw\| x 2\ :sup:`16` >= SLIP_THRESHOLD x (\|I\| + \|Q\|), which means
       the phase error crossed the plus or minus 45 degree boundary of QPSK.

With the reset gains, a handoff within a quarter bin locks 10-sample QPSK symbols of
amplitude about 8000 (with a dump length of 10 and a symbol shift of 2).

Dump alignment (0x058 and 0x0B0)
--------------------------------

The dumps start at sample nL and follow each other every D samples, so they are aligned
with the symbols only when nL happens to fall on a symbol boundary. Software aligns them
with DUMP_SLIP while watching DUMP_LEVEL. The FLL takes its error from the samples, not
from the dumps, so the residual check and the FLL hold the carrier at any symbol phase,
also while the procedure below steps the dumps through the offsets.

.. list-table::
   :header-rows: 1
   :widths: 18 10 20 14 38

   * - Register
     - Bits
     - Field
     - Reset
     - Meaning
   * - DUMP_SLIP
     - 15:0
     - slip
     - reads 0
     - unsigned number of derotated samples to leave out after the dump in progress.
       The next dump starts that many samples later, and dumps of D samples follow.
   * - DUMP_LEVEL
     - 16:0
     - level
     - 0
     - mean of \|I\| + \|Q\| of the symbols, as sent on the east port, over the last
       complete block of 64 symbols. The sum of the 64 values is shifted right by 6.

A DUMP_SLIP write is taken only while STATUS.phase is 9 (PLL) and wstrb[0] or wstrb[1]
is set. Outside phase 9 it is answered OKAY and ignored. A byte without its strobe
counts as 0. Let W be the clk_core edge at which the register file performs the write
(the third after A0 when nothing else is in progress), and n the first sample accepted at
edge W - 5 or later. The slip
then applies after the first dump that ends with sample n or a later one, because the
write reaches the tracking loop together with sample n. A second write before the slip
has been applied replaces it, and a write of 0 cancels it. The dump numbers, the
symbol count and the loop run on without a gap, and the samples that are left out
give no symbol.

Phase 9 begins at the second clk_core edge after the edge that accepts sample nR, the
first sample of dump P, so the write is taken when sample nR was accepted at edge W - 3
or earlier. A write made while the DDC holds sample k back, after the earlier samples
have left the sample pipeline, is therefore ignored for k up to nR and taken from
k = nR + 1 on. The testbench makes its accesses this way, and the reference model takes
a DUMP_SLIP write in the same cases. Into a running stream, a write whose sample n is
nR + 1 or later is always taken, and one whose n is nR - 3 or earlier never. For n from
nR - 2 to nR the outcome is free and depends on the gaps in the stream. The write is then
either ignored, or taken and applied after the first dump that ends with sample n or a
later one, which is dump P - 1 when n is below nR. Software that needs a known outcome
writes DUMP_SLIP only after it has read phase 9.

DUMP_LEVEL is written after symbols 64, 128, 192 and so on, counted from the load at
nL, which is about every 64 x D samples. Each load and a core reset clear it to 0.

To align the dumps, software waits for phase 9 and reads DUMP_LEVEL as the level of
offset 0. It then repeats D times: write 1 to DUMP_SLIP, wait for 128 x D samples, and
read DUMP_LEVEL as the level of the next offset. The wait makes sure that a whole block
of 64 symbols was formed after the slip, since the block in progress at the slip mixes
two offsets. After the D-th slip the dumps are back at offset 0, and software writes the
offset k (0 to D - 1) that gave the highest level. With the dumps half a symbol off,
DUMP_LEVEL is about half its aligned value. For example, with D = 10,
amplitude 8000 and a symbol shift of 2, DUMP_LEVEL is about 28,280 aligned, 19,800 at 3
samples off and 15,400 at 5 samples off. A slip takes the loop off the symbols for a
short while, so a lock can be lost and gained again during the procedure.

Results (0x080 to 0x0AC)
------------------------

Each result is written once per acquisition, at the step that produces it, and keeps
its value until the next acquisition writes it again or a core reset clears it.
CAPTURE_INDEX is written when the window has been captured, the RESULT registers when
the search ends, HANDOFF_RATE and HANDOFF_INDEX when the handoff arithmetic ends,
REFINE_RESULT and HANDOFF_FREQ when the refinement bin has been found (before sample nL),
and RESIDUAL_RESULT when the residual check decides. After an acq_done or acq_fail
event, software therefore has at least the 2,048 samples of the next window's capture
to read a consistent set, including both halves of the noise sum. An abort leaves every
result register as it was.

.. list-table::
   :header-rows: 1
   :widths: 20 10 70

   * - Register
     - Bits
     - Content
   * - RESULT_BIN
     - 31:0
     - signed bin of the winning peak, sign-extended from 8 bits. It is the carrier's
       bin in segment 0 on the grid of 256 bins over the sample rate. With the
       fourth-power stage on it is the bin of the fourth power, so four times the
       carrier's.
   * - RESULT_RATE
     - 4:0
     - winning rate hypothesis h, 0 to 31, whose rate is RATE_BASE + h x RATE_STEP
   * - RESULT_PEAK
     - 31:0
     - the winning accumulated sum, in the aligned power units of the search
   * - RESULT_NOISE_LO
     - 31:0
     - bits 31 to 0 of the noise sum, the sum of all 2,048 aligned power values of
       the window
   * - RESULT_NOISE_HI
     - 15:0
     - bits 47 to 32 of the noise sum
   * - HANDOFF_FREQ
     - 31:0
     - frequency word f\ :sub:`L` loaded into the NCO at sample nL, after the
       refinement. It is the coarse word of the load at nC, f\ :sub:`C`, advanced by
       1,536 rate steps and corrected by the refinement bin c: f\ :sub:`C` +
       HANDOFF_RATE x 1536 + c x 2\ :sup:`22` (2\ :sup:`24` with the fourth-power stage
       off), modulo 2\ :sup:`32`. f\ :sub:`C` is the segment-0 frequency corrected
       for the time from the middle of segment 0 to nC.
   * - HANDOFF_RATE
     - 31:0
     - rate word loaded into the NCO at sample nL
   * - HANDOFF_INDEX
     - 31:0
     - sample index nL of the load, n0 + 2048 + 10752 + ceil(32 / LANES) x 2048, which
       is n0 + 29,184 at four lanes
   * - CAPTURE_INDEX
     - 31:0
     - sample index n0 of the first sample of the window
   * - RESIDUAL_RESULT
     - 7:0
     - signed bin of the residual peak (four times the carrier's residual with the
       fourth-power stage on)
   * - RESIDUAL_RESULT
     - 8
     - 1 when the residual check passed and the PLL was enabled
   * - REFINE_RESULT
     - 7:0
     - signed refinement bin c, the peak of the 256 samples derotated with the coarse
       words from sample nC = nL - 1536 on, found by the residual check's rule (four
       times the carrier's bin with the fourth-power stage on). Bits 31:8 read 0.

DUMP_LEVEL is not written once per acquisition, and is described with DUMP_SLIP above.
The detection itself is not a register. It shows as the acq_done or acq_fail event. A
detection needs a bin inside the Doppler window and RESULT_PEAK x 65536 > THRESHOLD x
noise sum. RESULT_BIN, RESULT_RATE and RESULT_PEAK hold the best candidate in both cases,
and all three are 0 when no bin lies inside the window. The HANDOFF registers are
written after every search, also without a detection. The specification's acquisition
section gives the exact arithmetic of every result.

Tracking state (0x0C0 to 0x0CC)
-------------------------------

.. list-table::
   :header-rows: 1
   :widths: 20 10 70

   * - Register
     - Bits
     - Content
   * - NCO_FREQ
     - 31:0
     - the NCO frequency word as it is in the cycle of the read
   * - NCO_RATE
     - 31:0
     - the NCO rate word as it is in the cycle of the read
   * - SYMBOL_COUNT
     - 31:0
     - symbols sent on the east port since the last handoff
   * - SLIP_COUNT
     - 31:0
     - cycle slips counted since the last handoff

These four are sampled live, so NCO_FREQ and NCO_RATE read in two accesses can come
from different samples. When tracking stops, all four keep their values until the next
handoff, which loads the NCO words and clears both counters.

When requests meet
==================

.. list-table:: Outcomes
   :header-rows: 1
   :widths: 40 60

   * - Requests
     - Outcome
   * - start and abort in one write
     - only the abort is sent
   * - start while the sequencer is busy
     - ignored. A start is taken only in phases 0 (idle) and 10 (failed).
   * - start just after an abort that left an FFT running
     - the start waits for that FFT to end, up to about 8,600 clk_core cycles, and the
       window begins with the first sample accepted after that. STATUS reads phase 0
       until that FFT ends.
   * - clear of an IRQ_STATUS bit and its event at the same clk_core edge
     - the bit stays set, and irq stays high if the bit is enabled
   * - clear of one IRQ_STATUS bit and the event of another
     - both take effect
   * - write to IRQ_ENABLE and an event at the same edge
     - both take effect, and irq follows the new enable and status one or two clk_core
       cycles later
   * - read and write taken on the same edge, or a read taken before the write's last
       part
     - the read is performed first and returns the old value
   * - read taken after the edge of the write's last part
     - the write is performed first and the read returns the new value
   * - write to a setting while a unit uses it
     - the new value reaches the unit at the third clk_core edge after the handshake,
       or up to eight edges later behind another access, and is used from the point
       given in the next table
   * - DUMP_SLIP write outside phase 9
     - OKAY, and the write is ignored
   * - DUMP_SLIP write as phase 9 begins at sample nR
     - taken from sample nR + 1 on, free for samples nR - 2 to nR of a running stream
       (see Dump alignment)
   * - DUMP_SLIP write while an earlier slip has not been applied
     - the new value replaces the earlier one, so only one slip is applied
   * - read of a live register (STATUS, NCO_FREQ, NCO_RATE, SYMBOL_COUNT, SLIP_COUNT,
       DUMP_LEVEL)
     - the value at the clk_core edge of the read, with no relation between two reads
   * - AXI access and core reset
     - SLVERR, or OKAY if performed just before (see Core reset alone)
   * - AXI access and AXI reset
     - no response, and a write is performed once or not at all (see AXI reset alone)

.. list-table:: When a setting takes effect
   :header-rows: 1
   :widths: 36 64

   * - Setting
     - Used
   * - fourth_power
     - taken at the start of each capture (the window and the residual capture), and
       read again during the search (to convert the Doppler window to bins) and by
       the handoff arithmetic
   * - power_gain
     - taken at the start of each capture
   * - threshold
     - read during the second pass of the search
   * - doppler_low, doppler_high
     - read during the whole search and by the handoff arithmetic after it. A write
       reaches the stored field one clk_core cycle later than the other settings.
   * - rate_base, rate_step
     - read during the whole search and by the handoff arithmetic after it
   * - auto_restart
     - read when a failure is decided (phase 4 or 8)
   * - residual_bins
     - read when the residual check decides (phase 8)
   * - dump_length, fll_settle
     - taken by the sequencer when the window's capture ends, to schedule the residual
       check. Tracking also takes dump_length at the handoff.
   * - symbol_shift
     - taken by tracking at the handoff
   * - the five gains
     - read at every loop update, in the update's cycle 4, so a change applies from
       the next update that has not passed that cycle
   * - lock_threshold, slip_threshold, lock_count
     - read at every loop update (the thresholds in cycle 2, the count in cycle 5)
   * - slip (DUMP_SLIP)
     - after the dump in progress, see Dump alignment

A setting that is read over a span of time can apply to part of one acquisition if it
changes inside that span, and the results are then not those of either value. Software
should therefore change the acquisition settings only while STATUS.busy is 0. The
tracking gains and the lock and slip settings can change at any time. DUMP_LENGTH should
change only while busy is 0 too, because the sequencer and tracking take it at
different points.
