Sample input, capture buffer and FFT engine
===========================================

The front end takes samples from the DDC, numbers them, and hands them on as the sample
stream. On request it captures a 2,048-sample window into the capture buffer, optionally
raised to the fourth power, and the FFT engine then turns each 256-sample segment of the
window into its power spectrum in place. The search reads those spectra from the capture
buffer. After a detection the same path captures 256 derotated samples twice, for the
refinement and for the residual check, and the FFT streams that segment's power spectrum to the
sequencer. The method is the segment
periodogram of "Efficient Carrier Acquisition and Tracking for High Dynamic and Weak Satellite
Signals", section III.

All three units run on clk_core. The capture write logic, the capture buffer macros and the
FFT engine each sit behind their own clock gate (see `Clock gating`_).

Sample input
------------

DDC port
~~~~~~~~

ddc_valid, ddc_i and ddc_q are registered at the pins. ddc_ready is a register that is cleared
by the core reset and set in the first cycle after rst_n releases, so the port accepts nothing
while the core is in reset or while the reset synchronizer releases. After that ddc_ready stays
high, and the port takes one sample per cycle without ever stalling (input_stall_cycles is 0).

A sample is accepted at a rising edge where both ddc_valid and ddc_ready are high. The sample
index n counts accepted samples from 0 after the core reset and wraps at 2^32.

Sample stream
~~~~~~~~~~~~~

Each accepted sample appears on the stream for one cycle, two cycles after the edge that
accepted it. smp_mark is set on the sample whose index equals mark_index, if mark_arm was high
when that sample passed the port register.

Capture
~~~~~~~

A pulse on cap_start arms a capture with the settings below. The settings are taken in the
same cycle, and so are cfg_fourth_power and cfg_power_gain, which then hold for the whole
capture. A capture considers only samples that reach the stream (or, for the derotated stream,
the unit's inputs) in the cycle after cap_start or later.

.. list-table:: Capture sources
   :header-rows: 1

   * - cap_source
     - first sample
     - length
   * - 0
     - the first stream sample after cap_start
     - 2,048
   * - 1
     - the first stream sample with smp_mark set
     - 2,048
   * - 2
     - the derotated sample with rot_dump_start set and rot_dump equal to cap_dump
     - 256
   * - 3
     - the first derotated sample
     - 256

Every valid sample of the selected stream after the first one is captured until the length is
reached. The count c = n - n0 (0 to 2,047) places sample k = c[7:0] of segment s = c[10:8] at
macro {s[2], k[7]} and word {s[1:0], k[6:0]}, with I in bits 31 to 16 and Q in bits 15 to 0.
The derotated captures are segment 0. cap_index holds n0, the index of the first sample, for
sources 0 and 1, and keeps its previous value for sources 2 and 3. The refinement uses source 3
and is requested before the NCO is loaded at nC, so its first sample is nC. For sources 2 and 3
the derotated registers are only examined from the second gated cycle on, because in the first
one they still hold values from an earlier capture.

cap_done is a one-cycle pulse in the cycle after the last write has been presented to the
buffer, so the FFT can start reading at once. It follows the last sample on the stream by 3
cycles, or by 9 with the fourth-power stage on.

While the window is written we also record, for each segment, whether any written I or Q value
lies outside [-16384, 16383]. These eight flags (cap_large) tell the FFT whether its first stage
must scale (see `Block scaling`_). They are valid from cap_done until the next cap_start.

A new cap_start during a capture abandons it and arms a new one. Writes of the old capture
that are still in the pipeline are dropped, and no cap_done is given for it.

Fourth-power stage
~~~~~~~~~~~~~~~~~~

With cfg_fourth_power set, the captured value is z^4 for z = i + jq, computed as two complex
squarings in Q15. With G = cfg_power_gain (0 to 15) the stage computes

.. math::

   w = \mathrm{sat}\left(\mathrm{round}\left(z^2 \cdot 2^{G} / 2^{15}\right)\right), \qquad
   y = \mathrm{sat}\left(\mathrm{round}\left(w^2 / 2^{15}\right)\right)

separately for the real and imaginary parts, where z^2 = (i + q)(i - q) + j 2iq. round adds
half an LSB and takes the floor (round half up), and sat clips to [-32768, 32767]. For G = 15
the first squaring needs no rounding.

G sets how far the first squaring is scaled up. A signal whose peaks reach amplitude A stays
out of saturation while 2^G A^2 <= 2^30, so the best gain is G = 30 - 2 ceil(log2 A), limited
to 0..15. For example, a DDC output that peaks near 16,000 wants G = 2, and one that peaks near
1,000 wants G = 10. Note that noise dominates the peaks at the signal levels we acquire, so A
is the peak of signal plus noise. CONFIG.power_gain resets to 2.

Each squaring takes three register stages (partial products, products, rounding and
saturation), so the stage adds six cycles. Because captures are defined by sample index, this
latency changes no result. With the stage off the samples are written unchanged.

Capture buffer
--------------

The buffer consists of four 512x32 macros. Each macro holds one half of the points of four
segments, so that the two operands of every first-stage butterfly and the two bins of every
last-stage butterfly sit in different macros.

.. list-table:: Capture buffer layout
   :header-rows: 1

   * - macro
     - window samples (then power)
     - words
   * - 0
     - segments 0 to 3, points (bins) 0 to 127
     - {s[1:0], k[6:0]}
   * - 1
     - segments 0 to 3, points (bins) 128 to 255
     - {s[1:0], k[6:0]}
   * - 2
     - segments 4 to 7, points (bins) 0 to 127
     - {s[1:0], k[6:0]}
   * - 3
     - segments 4 to 7, points (bins) 128 to 255
     - {s[1:0], k[6:0]}

For example, sample 300 of the window (segment 1, point 44) is word 172 of macro 0, and after
the FFT the same word holds bin 44 of segment 1.

Only one unit uses the buffer at a time, as the sequencer runs capture, FFT and search one
after the other. Each macro port therefore takes its address and data from whichever unit
asserts its enable. The capture writer uses the write ports. The FFT reads two macros and writes
two macros per cycle, always the pair {s[2], 0} and {s[2], 1}. The search reads one word per
cycle, and its data arrives exactly two cycles after the request. Every read uses the macros'
read port and every write their write port, so a read and a write can meet in one cycle as long
as they address different words.

The buffer clock follows the start and done pulses of all three users. It runs from the cycle
after cap_start, fft_start or srch_start until the matching done, and stays on while any user
is active. The search must therefore pulse srch_done after its last read data has arrived.

FFT engine
----------

Algorithm
~~~~~~~~~

Each segment is a 256-point radix-2 decimation-in-frequency FFT with 8 stages of 128
butterflies, computed in place. Stage t (0 to 7) pairs points a and a + h, with h = 128 >> t and
bit 7 - t of a zero. With W = exp(-j 2 pi / 256) the butterfly forms

.. math::

   x'_a = x_a + x_{a+h}, \qquad x'_{a+h} = (x_a - x_{a+h}) \cdot W^{e}, \qquad
   e = (a \bmod h) \cdot 2^{t}

so that after the last stage position p holds bin bitrev8(p). The last stage has h = 1 and
e = 0, so it needs no rotation. It pairs a = bitrev8(b) with a + 1 for b = 0 to 127, which
puts out bins b and b + 128 together and in natural order. It then squares both outputs on the
butterfly's own four multipliers and writes P[b] = re^2 + im^2 (unsigned, at most 2^31) to
macro {s[2], 0} and P[b + 128] to macro {s[2], 1}, both at word {s[1:0], b[6:0]}.

Arithmetic
~~~~~~~~~~

Data is 16-bit signed I and Q throughout. The twiddle for exponent e is (c - js)/32768 with
c = round(32768 cos(2 pi e / 256)) and s = round(32768 sin(2 pi e / 256)), held as 17-bit signed
values so that cos 0 is exactly 32768. The table stores the first quarter wave (e = 0 to 63),
and e = 64 to 127 uses cos(x + pi/2) = -sin(x) and sin(x + pi/2) = cos(x). The rotated
difference d = x_a - x_{a+h} is

.. math::

   \mathrm{re} = \mathrm{sat}\left(\left\lfloor (d_{re} c + d_{im} s + 2^{14}) / 2^{15} \right\rfloor\right), \qquad
   \mathrm{im} = \mathrm{sat}\left(\left\lfloor (d_{im} c - d_{re} s + 2^{14}) / 2^{15} \right\rfloor\right)

with sat clipping to [-32768, 32767]. Sums and differences are exact (see below).

Block scaling
~~~~~~~~~~~~~

A value is large when it lies outside [-16384, 16383], that is when its top two bits differ. A
stage shifts every input I and Q right by one (arithmetic shift, rounding toward minus
infinity) when any value written by the previous stage was large. The first stage uses the
segment's cap_large flag instead, and the last stage's power values are not examined. Every
shift adds one to the segment's exponent, so the exponent is 0 to 8 and the segment's
spectrum, scaled back to the input, is P[b] * 4^exponent.

With this rule every butterfly input lies in [-16384, 16383]. The sum then lies in
[-32768, 32766] and the difference in [-32767, 32767], so neither can overflow, and the last
stage needs no saturation at all. The rotation keeps the modulus of d, which can reach
32767 sqrt(2), so a rotated value can exceed 16 bits when d lies near a corner of the square.
That case saturates. It needs both components of d near full scale at once, and in the unit
test it occurs only in the random and corner cases.

Rounding toward minus infinity in the shift biases the values by half an LSB at most. We accept
this because rounding half up could turn 32767 into 16384, which is large again.

Working banks
~~~~~~~~~~~~~

Stages 0 to 6 write two 256x32 banks and stages 1 to 7 read them. Point a of segment s lives
in bank parity(a) at word {s[0], a[7:1]}. The two points of a butterfly differ in exactly one
bit, so they always sit in different banks, and each bank sees one read and one write per
cycle.
Consecutive segments use different halves of the banks, which lets the next segment's first
stage follow the previous segment's last stage without a pause.

Schedule
~~~~~~~~

A butterfly is issued in cycle I and passes through these register stages:

.. list-table:: Butterfly pipeline
   :header-rows: 1

   * - cycle
     - work
   * - I
     - addresses from the stage and butterfly counters
   * - I + 1
     - read requests to the banks or the capture buffer
   * - I + 3
     - read data, block shift, sum and difference, twiddle lookup
   * - I + 4
     - partial products, two 16 x 9 multiplies for each of the four multipliers
   * - I + 5
     - products
   * - I + 6
     - rotation sums with rounding constant, or power sums
   * - I + 7
     - saturation, write data and addresses
   * - I + 8
     - write presented to the banks or the capture buffer

A stage reads only after the previous stage's last write, so the first butterfly of a stage is
issued 8 cycles after the last butterfly of the stage before (7 idle cycles). A new segment's
first stage follows the previous last stage directly, so a segment takes 8 x 128 issue cycles
and 7 x 7 idle cycles, 1,073 in all. fft_start is sampled in cycle 0, the first butterfly is
issued in cycle 2, and fft_done rises in the cycle after the last write is presented. For S
segments fft_done therefore rises 10 + 1,073 S cycles after the fft_start cycle, which gives
exactly 8,594 cycles for the window and 1,083 for the residual check.

Results
~~~~~~~

fft_exponent holds segment s's exponent in bits 4s + 3 to 4s. It is cleared one cycle after
fft_start and is valid from fft_done until the next fft_start. The power stream
(fft_pwr_valid, fft_pwr_bin, fft_pwr_a, fft_pwr_b) presents P[b] and P[b + 128] of the last
segment for b = 0 to 127 in order, one pair per cycle, in the cycles where those values are
written to the capture buffer. It runs in every FFT, so the sequencer takes it only in the
residual check.

Clock gating
------------

Each unit registers its own clock enable on the free clock. The enable is set by the unit's
start pulse and cleared by its done pulse, so the gated clock has its first edge one cycle after
the start and its last edge at the end of the done cycle. The done pulses come from registers
on the gated clocks, which return to zero on that last edge. The settings that a unit needs in
its first gated cycle (capture source, dump, fourth-power settings, FFT segment count) are taken
into free-clock registers together with the start.

.. list-table:: Gated clocks
   :header-rows: 1

   * - unit
     - gate
     - open
   * - sample_input
     - u_capture_gate
     - cap_start to cap_done
   * - capture_buffer
     - u_buffer_gate
     - any of cap_start, fft_start, srch_start to the matching done
   * - fft_engine
     - u_fft_gate
     - fft_start to fft_done

The port registers, the sample counter and the stream are on the free clock.

Assertions
----------

The RTL checks these conditions with immediate assertions, which end a simulation with an
error.

.. list-table:: Assertions
   :header-rows: 1

   * - unit
     - condition
   * - capture_buffer
     - a read and a write of the same word of one macro in one cycle
   * - capture_buffer
     - two units writing, or two units reading, in one cycle
   * - capture_buffer
     - any access while the buffer clock is stopped
   * - fft_engine
     - a read and a write of the same word of one bank in one cycle
   * - fft_engine
     - a stage issued while the previous stage still has writes to make
   * - fft_engine
     - a butterfly sum or difference outside 16 bits
   * - fft_engine
     - fft_start while busy, or fft_segments outside 1 to 8

Interfaces
----------

All ports are on clk_core. Every unit also has clk, rst_n (the synchronized core reset) and
scan_en.

.. list-table:: sample_input
   :header-rows: 1

   * - port
     - direction
     - meaning
   * - ddc_valid, ddc_i[15:0], ddc_q[15:0]
     - in
     - DDC samples, straight from the pins
   * - ddc_ready
     - out
     - to the pin, from a register
   * - mark_arm, mark_index[31:0]
     - in
     - mark request from the sequencer
   * - smp_valid, smp_i[15:0], smp_q[15:0], smp_index[31:0], smp_mark
     - out
     - sample stream
   * - cfg_fourth_power, cfg_power_gain[3:0]
     - in
     - CONFIG.fourth_power and CONFIG.power_gain
   * - rot_valid, rot_i[15:0], rot_q[15:0], rot_dump_start, rot_dump[15:0]
     - in
     - derotated stream from tracking
   * - cap_start, cap_source[1:0], cap_dump[15:0]
     - in
     - capture request
   * - cap_done, cap_index[31:0]
     - out
     - capture finished, and n0
   * - cap_large[7:0]
     - out
     - per-segment large flags, to fft_engine
   * - cap_wr_en, cap_wr_addr[10:0], cap_wr_data[31:0]
     - out
     - write port, address {macro[1:0], word[8:0]}, to capture_buffer

.. list-table:: capture_buffer
   :header-rows: 1

   * - port
     - direction
     - meaning
   * - cap_start, cap_done, fft_start, fft_done, srch_start, srch_done
     - in
     - start and done pulses of the three users, for the clock gate
   * - cap_wr_en, cap_wr_addr[10:0], cap_wr_data[31:0]
     - in
     - capture writes
   * - fft_rd_en, fft_rd_addr[9:0]
     - in
     - FFT read of word fft_rd_addr[8:0] in macros {fft_rd_addr[9], 0} and {fft_rd_addr[9], 1}
   * - fft_rd_data0[31:0], fft_rd_data1[31:0]
     - out
     - the two words, two cycles after the request
   * - fft_wr_en, fft_wr_addr[9:0], fft_wr_data0[31:0], fft_wr_data1[31:0]
     - in
     - FFT write of the same macro pair
   * - srch_rd_en, srch_rd_addr[10:0]
     - in
     - search read, address {macro[1:0], word[8:0]}
   * - srch_rd_data[31:0]
     - out
     - search data, two cycles after the request

.. list-table:: fft_engine
   :header-rows: 1

   * - port
     - direction
     - meaning
   * - fft_start, fft_segments[3:0]
     - in
     - start pulse and segment count (8 for the window, 1 for the residual check)
   * - cap_large[7:0]
     - in
     - from sample_input
   * - fft_done
     - out
     - pulse after the last power write
   * - fft_exponent[31:0]
     - out
     - four bits per segment
   * - fft_pwr_valid, fft_pwr_bin[7:0], fft_pwr_a[31:0], fft_pwr_b[31:0]
     - out
     - power stream of the last segment
   * - cb_rd_en, cb_rd_addr[9:0], cb_rd_data0, cb_rd_data1
     - out, in
     - to the capture buffer's FFT read port
   * - cb_wr_en, cb_wr_addr[9:0], cb_wr_data0, cb_wr_data1
     - out
     - to the capture buffer's FFT write port

Reference models
----------------

model/fourth_power.py provides ``fourth_power(i, q, gain) -> (i4, q4)`` and model/fft.py
provides ``fft_segment(i, q) -> (power, exponent)``, both in integer arithmetic and bit-exact
with the RTL. The twiddle table is computed in model/fft.py with integer series, and
rtl/fft_twiddle_rom.v is generated from it by ``python3 model/fft.py --twiddle-rom
rtl/fft_twiddle_rom.v``.

Unit test
---------

tests/unit/front/front_tb.sv connects the three units. It captures a window from the DDC port,
transforms it, reads all 2,048 words back through the search port, and then does the same for a
residual capture from a derotated stream. tests/unit/front/run_front.py builds the test signals,
runs the testbench and compares every capture write, every power value, every exponent and the
power stream with the models. It also checks that ddc_ready is low in reset, that no control
output is unknown after reset and that the DDC port never stalls. The models themselves are
held against floating point as well. A segment's power may differ from a float transform by
at most 5% of its peak, except where the rotation saturates, and a fourth-power value by at
most 2 LSB from z^4 away from saturation. The cases are:

.. list-table:: Unit test cases
   :header-rows: 1

   * - case
     - input
     - capture
   * - random
     - uniform random I and Q over the full 16-bit range
     - marked sample, fourth power off, DDC gaps
   * - full_scale
     - tone of amplitude 32,767 at bin 23
     - next sample, fourth power off
   * - corner
     - I and Q each +32,767 or -32,768 at random, which forces saturated rotations
     - next sample, fourth power off
   * - qpsk_fourth
     - QPSK with 10-sample symbols at amplitude 9,000 in noise
     - marked sample, fourth power on with G = 2, DDC gaps
   * - weak_fourth
     - QPSK with 64-sample symbols at amplitude 300 in noise
     - next sample, fourth power on with G = 10
   * - random_fourth
     - full-range random values with every seventh sample at a corner
     - marked sample, fourth power on with a random gain, DDC gaps
   * - reset_in_fft
     - QPSK as in qpsk_fourth
     - a core reset 4,000 cycles into the first FFT, then the whole sequence again
   * - rotated
     - QPSK as in qpsk_fourth, and a derotated stream without gaps that runs on from the
       residual capture
     - marked sample, fourth power on with G = 2, then a capture of source 3 while the
       derotated stream runs

The rotated case checks capture source 3 as the refinement uses it. When its cap_start comes,
the derotated registers still hold a valid sample from the residual capture, and the stream
offers a sample at the edge that takes cap_start. The capture must begin with the first sample
on the inputs at the edge after that one, which the testbench reports, take the next 255, and
leave cap_index at the window's n0. ``make -C tests/unit/front negative`` runs this case on three
spoiled copies of sample_input.v, each of which must fail with its own message only: one that
examines the derotated registers in the first gated cycle, one in which source 3 waits for a
dump start, and one that takes cap_index for source 3.

``make -C tests/unit/front`` runs every case in Verilator (target ``verilator``) and in the
four-state simulator (target ``four_state``), which the tools include names. The script can
also be run directly. It builds the testbench in Verilator by default, and
``--simulator-command`` gives instead a command template for a simulator that compiles and runs
in one step, with the fields {filelist}, {top} and {seed}. ``--spoil FILE`` uses FILE in place
of the RTL file of the same name. ``--seed`` changes the test signals and the DDC gaps, and
case names select cases. Scratch files go to build/front.
