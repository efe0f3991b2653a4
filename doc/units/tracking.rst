Tracking
--------

The tracking unit follows the carrier after the handoff. An NCO with a frequency and a
rate word gives the phase of every accepted sample, a quarter-wave table turns the phase
into sine and cosine, and the derotator removes the carrier. The derotated samples are
summed over dumps of D samples. Each dump leaves on the east port as a symbol and starts
one update of the loop, a second-order FLL aiding a third-order PLL as in section IV of
"Efficient Carrier Acquisition and Tracking for High Dynamic and Weak Satellite
Signals". The update reaches the NCO frequency register nine steps after the dump.
The FLL takes its error from a frequency detector, which compares every derotated sample
with the one eight samples earlier and sums the result over the dump. Each sample lies
inside one symbol, so the detector sees the carrier alone, at any position of the symbols
against the dumps. The PLL's Costas error comes from the dump itself.
Before tracking starts, the sequencer can run the NCO and the derotator alone, without
dumps, so that the frequency refinement sees derotated samples (see Hold and reload).

The stream and the commands (``smp_*``, ``trk_load``, ``trk_stop``, ``trk_end``) first pass an input
register, which keeps the enable of every register local and adds one cycle of latency.
Behind it, every register of the unit advances only on a step, which is a cycle in which a
sample is accepted while tracking runs. The unit therefore gives the same derotated samples,
symbols and NCO words at any pattern of gaps in the input, and the reference model
(``model/tracking.py``) steps once per sample with no cycle timing. At one sample per
cycle a step is a cycle. The price is that a symbol and its loop update wait for later
samples. The dump register is written six steps after the dump's last sample, so the
last symbols stay in the pipeline when the input stops.

Instances and ports
~~~~~~~~~~~~~~~~~~~

.. list-table:: Sub-modules of ``tracking``
   :header-rows: 1
   :widths: 30 70

   * - Instance
     - Contents
   * - ``u_carrier_nco``
     - phase register and the registered table address (step s1)
   * - ``u_sincos_rom``
     - quarter-wave sine table, sine and cosine registers (s2)
   * - ``u_derotator``
     - sample alignment, partial products (s3), sums (s4), derotated sample (s5)
   * - ``u_integrate_dump``
     - running sums (s6) and the dump register (s7)
   * - ``u_frequency_detector``
     - stages f1 to f4 beside s6, s7 and loop cycles 1 and 2: the last eight derotated
       samples, products with the sample eight earlier, their sums, the fold and the sum
       over the dump
   * - ``u_loop_discriminator``
     - loop cycles 1 to 3: Costas error and magnitude, threshold products, limiting of
       both errors
   * - ``u_loop_filter``
     - loop cycles 4 to 9: gain products, integrators, and the NCO frequency, rate and
       correction registers with the rate adder, and the stored Doppler limits
   * - ``u_lock_detector``
     - loop cycles 4 and 5 for lock and slip, slip counter, events

The dump level (DUMP_LEVEL) is formed in ``u_loop_discriminator`` in loop cycle 2, from
the symbol magnitude of cycle 1.

``u_loop_filter`` holds everything that the planned clamp of the frequency register
touches, so the layout can keep it in the loop-filter region as one instance
(``u_tracking/u_loop_filter``).

.. list-table:: Ports of ``tracking``
   :header-rows: 1
   :widths: 26 10 64

   * - Port
     - Dir
     - Meaning
   * - ``smp_valid``, ``smp_i[15:0]``, ``smp_q[15:0]``, ``smp_mark``
     - in
     - sample stream, at most one sample per cycle, I and Q signed
   * - ``trk_load``
     - in
     - level, a load happens on the first valid marked sample while it is 1 and
       tracking is idle or held
   * - ``trk_hold``
     - in
     - taken with ``trk_load``, 1 for a held load
   * - ``trk_freq[31:0]``, ``trk_rate[31:0]``
     - in
     - NCO frequency and rate words for the load
   * - ``trk_stop``
     - in
     - pulse, returns tracking to idle
   * - ``trk_end``
     - in
     - level, tracking stops right after the step of the next marked sample while it is 1
   * - ``trk_pll_en``, ``trk_pll_from[16:0]``
     - in
     - the PLL error is used in the update of dump d when ``trk_pll_en`` is 1 and
       d >= P = ``trk_pll_from``
   * - ``cfg_*``
     - in
     - register fields of 0x030 to 0x054, see the register table
   * - ``slip_write``, ``slip_value[15:0]``
     - in
     - pulse and value of a DUMP_SLIP write that the register file took
   * - ``doppler_low_write``, ``doppler_high_write``, ``doppler_data[15:0]``
     - in
     - pulse per register and bits 31:16 of a DOPPLER_LOW or DOPPLER_HIGH write
   * - ``doppler_low[15:0]``, ``doppler_high[15:0]``
     - out
     - stored bits 31:16 of DOPPLER_LOW and DOPPLER_HIGH, to the search, the handoff
       and the read view
   * - ``dump_level[16:0]``
     - out
     - DUMP_LEVEL
   * - ``rot_valid``, ``rot_i``, ``rot_q``, ``rot_dump_start``, ``rot_dump[15:0]``
     - out
     - derotated stream, one pulse of ``rot_valid`` per sample, ``rot_dump_start`` on the
       first sample of dump ``rot_dump``
   * - ``rot_hold``
     - out
     - level, 1 from a held load until the next load or a stop, so 1 with every held
       derotated sample
   * - ``dem_valid``, ``dem_i``, ``dem_q``, ``dem_lock``, ``dem_slip``
     - out
     - symbol stream to the east port registers
   * - ``trk_dump``, ``trk_loaded``, ``trk_ended``
     - out
     - pulse per symbol, pulse one cycle after every load (held or not), pulse one cycle
       after the step of a sample that ended tracking
   * - ``nco_freq``, ``nco_rate``
     - out
     - live NCO frequency and rate registers
   * - ``symbol_count``, ``slip_count``
     - out
     - symbols and slips since the handoff
   * - ``ev_lock_gained``, ``ev_lock_lost``, ``ev_slip``, ``st_lock``
     - out
     - one-cycle event pulses and the lock flag

Registers
~~~~~~~~~

The gains are signed 16-bit values. DUMP_LENGTH and the symbol shift are taken at the
handoff, so a write during tracking applies from the next handoff. The other fields are
read at every update, in the loop cycle given in the schedule below.

.. list-table:: Tracking registers
   :header-rows: 1
   :widths: 9 19 9 13 50

   * - Address
     - Name
     - Bits
     - Reset
     - Meaning
   * - 0x030
     - DUMP_LENGTH
     - [15:0]
     - 20
     - samples per dump D (unsigned), values below 10 act as 10
   * - 0x030
     - DUMP_LENGTH
     - [20:16]
     - 3
     - symbol shift (``cfg_symbol_shift``), symbols are the dump sums divided by 2 to this
       power
   * - 0x034
     - FLL_SETTLE
     - [15:0]
     - 64
     - dumps before the residual check (used by the sequencer)
   * - 0x038
     - FLL_GAIN_ACC
     - [15:0]
     - 5632
     - FLL error into the rate word
   * - 0x03C
     - FLL_GAIN_VEL
     - [15:0]
     - 6144
     - FLL error into the frequency word
   * - 0x040
     - PLL_GAIN_ACC
     - [15:0]
     - 1024
     - PLL error into the rate word
   * - 0x044
     - PLL_GAIN_VEL
     - [15:0]
     - 448
     - PLL error into the frequency word
   * - 0x048
     - PLL_GAIN_PHASE
     - [15:0]
     - 9216
     - PLL error into the phase correction
   * - 0x04C
     - LOCK_THRESHOLD
     - [15:0]
     - 0x4000
     - unsigned Q0.16 bound on the tangent of the phase error for an in-phase dump
   * - 0x050
     - LOCK_COUNT
     - [7:0]
     - 16
     - consecutive dumps to gain or lose lock, 0 acts as 1
   * - 0x054
     - SLIP_THRESHOLD
     - [15:0]
     - 0x8000
     - unsigned Q0.16 bound on the tangent of the phase error for the slip test
   * - 0x058
     - DUMP_SLIP
     - [15:0]
     - reads 0
     - samples to leave out before the next dump, taken only in STATUS phase 9
   * - 0x0B0
     - DUMP_LEVEL
     - [16:0]
     - 0
     - mean of \|I\| + \|Q\| over the last complete block of 64 symbols

Unused bits read as 0. The symbol shift should put symbols near 2^14: shift 2 at D = 10
and amplitude 8000, shift 3 at D = 20.

Handoff, stop and dump numbering
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

While tracking is idle, the first valid sample with ``smp_mark`` = 1 while ``trk_load`` =
1 is the handoff sample nL. It is derotated with phase 0 and is the first sample of dump
0. The handoff step comes one cycle after the sample arrives, so ``trk_freq`` and
``trk_rate`` must hold their values while ``trk_load`` is 1 and for one cycle after. At
that step the phase register takes ``trk_freq``, the frequency register
``trk_freq + trk_rate``, the rate register ``trk_rate``, and the correction register 0.
The previous-dump register, lock state, both counters and DUMP_LEVEL are cleared. Dump d
covers samples nL + d*D to nL + (d+1)*D - 1 as long as no slip is written (see Dump
slips).

A ``trk_stop`` pulse wins over a sample or a handoff in the same cycle. It clears every
pipeline valid and the lock flag without a lock-lost event. While ``trk_end`` is 1 and
the unit tracks, the next marked sample is stepped like any other, and the unit then
stops in the following cycle as after a ``trk_stop`` pulse and raises ``trk_ended``.
Because the end travels with the sample, the words it leaves do not depend on gaps in
the input. The residual check stops tracking this way right after the first sample of
dump P (nR). Symbols still in the pipeline are dropped: after a stop that follows sample
n, the last symbol out is that of the last dump d with nL + (d+1)*D + 5 <= n, so the
residual check's stop sends symbols 0 to P - 2. The phase, frequency, rate and correction
registers and both counters keep their values until the next handoff, and marked samples
other than the one that ends tracking are ignored while tracking runs.

Hold and reload
~~~~~~~~~~~~~~~

A load with ``trk_hold`` = 1 (the refinement load at nC) loads the NCO words and clears
the loop state exactly as a handoff does, but the unit then runs held. An end request
does not act on a held unit. Every accepted
sample steps the NCO and the derotator as in tracking, so the phase register advances by
F + C and F by R on every sample. No dump is formed, so there are no symbols, no loop
updates and no lock or slip decisions. The first held sample leaves with
``rot_dump_start`` = 1 and ``rot_dump`` = 0, and the others with ``rot_dump_start`` = 0.
``rot_hold`` is 1 from the held load on, which tells the sequencer that these samples
belong to the hold.

While held, the unit accepts a second load on the next marked sample with ``trk_load``
= 1. With ``trk_hold`` = 0 it starts tracking exactly as a handoff from idle: phase 0 for
sample nL, the new frequency and rate words, the loop state cleared, dump 0 from nL. The
four held samples still in the sample pipeline (nL - 4 to nL - 1) are dropped, so that
tracking starts from an empty pipeline as it does after idle. ``rot_hold`` falls at this
load. A stop ends the hold like tracking.

The sequencer must keep ``trk_freq`` and ``trk_rate`` steady from the rise of
``trk_load`` until ``trk_loaded``, for each of the two loads. The reference model runs
the hold with ``track(..., hold_samples=N)``, which returns the derotated samples of the
first N held samples.

Dump slips
~~~~~~~~~~

A DUMP_SLIP write moves the dump boundaries later by a number of samples, so that
software can align the dumps with the symbols. The register file passes a write on only
while STATUS.phase is 9 (PLL), and only when wstrb[0] or wstrb[1] is set. The unit keeps
one pending slip. After the dump in progress ends, the next ``slip`` derotated samples
are not part of any dump, and dumps of D samples then resume, so dump d + 1 starts
``slip`` samples later than it would have. Dump numbers continue without a gap. A second
write before the pending slip has been applied replaces it, and a write of 0 cancels
it. A load clears the pending slip.

The rule is exact in samples. A write that reaches the unit between samples n - 1 and n
(a write that enters the input register with sample n counts as before n) applies after
the first dump whose last sample is n or later. The boundary is decided in the input
stage, as each sample is accepted, and the first and last flags travel with the sample
down the pipeline.

For example, with D = 10, nL = 300 and no earlier slip, a write of 3 that arrives with
sample 5000 applies after dump 470, which ends with sample 5009. Samples 5010 to 5012
are left out and dump 471 covers samples 5013 to 5022. A write of 2 and then a write of
5, both before the same dump ends, give one slip of 5.

Dump level
~~~~~~~~~~

DUMP_LEVEL is the mean of abs(I) + abs(Q) over a block of 64 symbols, with the symbols
as they leave on the east port (after the shift and saturation). The blocks are counted
from the load at nL: symbols 0 to 63, 64 to 127 and so on. In loop cycle 2 of symbol k,
the unit adds its magnitude to a 23-bit sum that restarts at every k that is a multiple
of 64, and when k mod 64 = 63 it writes the sum shifted right by 6 into the 17-bit
register. DUMP_LEVEL therefore changes in the step of sample nL + (k + 1) D + 7, for
k = 63, 127, ... without slips. A load and a core reset clear it, and a stop leaves it.

With the dumps aligned, QPSK symbols of magnitude M give DUMP_LEVEL near sqrt(2) M. With the dumps half a symbol off, half of each dump cancels
and the level falls to about half. In the unit test (D = 10, amplitude 8000, shift 2)
the level is 28,280 aligned, 19,800 at 3 samples off, and between 15,200 and 15,600 at 5
samples off.

NCO and sine table
~~~~~~~~~~~~~~~~~~

For the sample n accepted in a step, the phase register holds theta(n) and is updated
modulo 2^32 as

``theta(n+1) = theta(n) + F(n) + C(n)``

where F is the frequency register and C the correction register, both unsigned 32-bit.
F advances as ``F(n+1) = F(n) + R(n)`` on every step except the load step of an update,
and R only changes at a load. The table address is ``theta[31:22]``, registered in s1.

The table holds a quarter wave, entry j = round(32767 sin(2 pi (j + 0.5) / 1024)) for j =
0 to 255 (101, 302, ..., 32767). Because of the half-step offset the sine and cosine of
address a are those of the phase (a + 0.5) / 1024 cycles, and index 255 - j gives the
cosine. With quadrant q = a[9:8] and j = a[7:0]:

.. list-table:: Quadrants
   :header-rows: 1
   :widths: 20 40 40

   * - q
     - sine
     - cosine
   * - 0
     - T[j]
     - T[255 - j]
   * - 1
     - T[255 - j]
     - -T[j]
   * - 2
     - -T[j]
     - -T[255 - j]
   * - 3
     - -T[255 - j]
     - T[j]

Sample pipeline
~~~~~~~~~~~~~~~

A sample accepted in step t is in s1 after that step, in s2 after step t + 1, and so on.
Each product a*b of 16-bit signed values is formed as ``(a*b[15:8] << 8) + a*b[7:0]``,
with the high byte signed and the low byte unsigned. The two partial products are
registered and added one step later.

.. list-table:: Sample pipeline
   :header-rows: 1
   :widths: 10 30 60

   * - Stage
     - Registers
     - Contents
   * - s1
     - address, sample
     - theta[31:22] (0 for nL), I and Q
   * - s2
     - sine, cosine, sample
     - table values, 16-bit signed
   * - s3
     - 8 partial products
     - I*cos, Q*sin, Q*cos, I*sin, each split in two (24 and 25 bits)
   * - s4
     - real and imaginary parts (18 bits)
     - (I*cos + Q*sin + 2^14) >> 15, and (Q*cos - I*sin + 2^14) >> 15
   * - s5
     - ``rot_i``, ``rot_q``
     - s4 saturated to +-32767, with the dump flags
   * - s6
     - running sums (32 bits)
     - restart with the first sample of a dump, complete after its last
   * - s7
     - dump register (``dem_i``, ``dem_q``)
     - ``sat((sum + 2^(k-1)) >> k)`` to +-32767 with k the symbol shift (no rounding
       term at k = 0)

The dump register of dump d is therefore written in the step that accepts sample nL +
(d+1)*D + 5, and ``dem_valid`` is high in the following cycle. Saturation is symmetric so
that every later negation fits 16 bits.

Frequency detector
~~~~~~~~~~~~~~~~~~

The frequency detector takes each derotated sample (I, Q) as it leaves s5 and pairs it
with (Ie, Qe), the derotated sample eight samples earlier, from a shift register that
advances with every derotated sample. For 16-bit samples the cross product Ie*Q - I*Qe
and the dot product Ie*I + Qe*Q fit 32 bits. A QPSK symbol change between the two
samples turns them by a multiple of 90 degrees, which the fold removes. What is left is
the carrier's turn over eight samples, so a frequency error of f cycles per sample gives
a term of about A^2 sin(16 pi f) for samples of amplitude A, whatever the symbols do.

.. list-table:: Frequency detector
   :header-rows: 1
   :widths: 10 30 60

   * - Stage
     - Registers
     - Contents
   * - f1
     - 8 partial products, the last eight samples
     - Ie*Q, I*Qe, Ie*I and Qe*Q, each split as above
   * - f2
     - cross and dot products (32 bits)
     - cross = Ie*Q - I*Qe, dot = Ie*I + Qe*Q
   * - f3
     - term (24 bits)
     - x >> 8 with x = sgn(dot)*cross when abs(dot) >= abs(cross), otherwise
       x = -sgn(cross)*dot
   * - f4
     - sum (40 bits)
     - restarts with the term of the first sample of a dump, complete after its last

Samples that a slip leaves out add to the running sum, which restarts at the next dump.
f1 steps with s6, f2 with s7, f3 with loop cycle 1 and f4 with loop cycle 2, so the f4
sum of dump d is complete in loop cycle 2 of its update. The first dump after a load is not used (its
FLL error is 0), so the samples from before the load still in the shift register never
reach the loop. The 40-bit sum holds 65,535 terms of full-scale samples. The range of the
fold is abs(16 pi f) < pi/4, so f within 1/64 cycle per sample, which is 16
fourth-power bins.

Loop update
~~~~~~~~~~~

Let I, Q be the symbol of dump d. sgn(x) is -1 for x < 0 and +1 otherwise, and sat16
saturates to +-32767. Cycle k of the update is the k-th step
after the step that wrote the dump register. Every register in the table is written in
its cycle and holds its value until the next update.

.. list-table:: Nine-cycle update of dump d
   :header-rows: 1
   :widths: 7 30 63

   * - Cycle
     - Register (width)
     - Contents
   * - 1
     - ``c1_costas`` (18)
     - sgn(I)*Q - sgn(Q)*I
   * -
     - ``c1_magnitude`` (17)
     - abs(I) + abs(Q)
   * -
     - previous dump flag
     - set by dump 0. The FLL error is forced to 0 for dump 0.
   * - 2
     - lock and slip partial products
     - magnitude times each byte of LOCK_THRESHOLD and SLIP_THRESHOLD
   * - 3
     - ``fll_error`` (16)
     - sat16(S >> k) with S the frequency detector's sum of dump d, k the FLL shift
       below, and k + 2 while the PLL is on for dump d
   * -
     - ``pll_error`` (16)
     - sat16(costas) when the PLL is on for dump d, otherwise 0
   * -
     - ``lock_limit``, ``slip_limit`` (34)
     - magnitude * LOCK_THRESHOLD, magnitude * SLIP_THRESHOLD
   * - 4
     - 10 gain partial products
     - ef and ep times the five gains, split as above
   * -
     - in-phase and beyond-slip flags
     - abs(costas)*2^16 < lock limit, abs(costas)*2^16 >= slip limit, sign of costas
   * - 5
     - ``c5_acc_step`` (21)
     - (FLL_GAIN_ACC*ef + PLL_GAIN_ACC*ep + 2^11) >> 12
   * -
     - ``c5_vel_step`` (29)
     - (FLL_GAIN_VEL*ef + PLL_GAIN_VEL*ep + 2^3) >> 4
   * -
     - ``c5_phase_step`` (28)
     - (PLL_GAIN_PHASE*ep + 2^3) >> 4
   * -
     - lock state, slip counter
     - see lock and slips below
   * - 6
     - ``c6_rate_next`` (32)
     - sat32(R + acc_step)
   * - 7
     - ``c7_freq_step`` (32)
     - sat32(rate_next + vel_step)
   * - 8
     - ``c8_correction`` (32)
     - phase_step, sign-extended
   * - 9
     - F, R, C
     - F takes F + freq_step, R takes rate_next, C takes the correction

The FLL shift k = 10 + 2s - r, held to 0 to 31, follows the symbol shift s and the dump
length D, both taken at the handoff. r is log2(D^2) rounded, found from the position p of
D's leading one and the four bits m below it as r = 2p + (m >= 3) + (m >= 11), so r is 7
at D = 10, 9 at D = 20 and 12 at D = 64. For a frequency error f and samples of amplitude
A, the sum is about 16 pi f D A^2, while the cross product of two aligned dumps is about
2 pi f D (D A / 2^s)^2. The shift takes out their ratio D^2 / 2^(2s), to within a factor
of 1.4, so the FLL error follows the scale of the symbols as the Costas error does, and
the symbol shift chosen for the symbols also sets the FLL's gain. Once the PLL is on, the FLL
error is a quarter as large, because the detector's noise on single samples would
otherwise disturb the PLL at low signal-to-noise ratios.

All shifts are arithmetic, so the added constants round to nearest with halves upward.
The sums and products are exact at these widths. sat32 saturates a signed 33-bit sum to
the signed 32-bit range (-2^31 to 2^31 - 1), reading R and rate_next as signed. Registers of later stages carry the
values of earlier ones along (vel_step to cycle 7, phase_step to cycle 8).

The PLL is on for dump d when ``trk_pll_en`` is 1 in cycle 3 and d >= ``trk_pll_from``.
The unit counts updates from 0 in 17 bits, which hold every P up to 65,535 + 231, and
remembers that it has reached P, so the 16-bit dump number may wrap. With the PLL off, ep is 0 and the correction register is loaded with 0,
so the derotated samples before the first PLL update do not depend on the PLL gains.

The load of dump d happens on the step that accepts sample m = nL + (d+1)*D + 14, and
the new words first act in theta(m + 2). The next dump register is written no earlier
than the step of sample m + 1 (D >= 10), so one update always ends before the next one
starts.

Loop structure
~~~~~~~~~~~~~~

We use the three registers of the NCO as the integrators. The acceleration integrator
is the rate word R, which gets FLL_GAIN_ACC*ef + PLL_GAIN_ACC*ep scaled by 2^-12 once per
update. The velocity integrator is the frequency word F, which gets the velocity term
(FLL_GAIN_VEL*ef + PLL_GAIN_VEL*ep scaled by 2^-4) once per update and R on every
sample. The phase integrator is the phase register, which adds F and the proportional
term C = PLL_GAIN_PHASE*ep / 2^4 on every sample until the next load. The FLL alone is a
second-order loop (R and F), the PLL adds the third integration through the phase, and
the FLL keeps aiding the PLL after the PLL is on.

The frequency register F is the loop's only frequency accumulator. At a load it adds the
whole frequency step, which is the new rate word plus the velocity step (F + rate_next +
vel_step), so the sample of the load step keeps its rate advance and no sample loses or
doubles one. With every gain at 0,
F after the k-th step from the handoff is therefore exactly trk_freq + (k + 1) R, loads
included.

The rate integrator (cycle 6) and the frequency step (cycle 7) saturate at the signed
32-bit limits instead of wrapping. A steady error of one sign can then drive R to the
limit but never across it, which would send the frequency the other way and, in the
second revision, throw the clamp to the opposite Doppler limit. F itself still wraps
modulo 2^32 in this revision. The saturation sits in cycles 6 and 7 and adds nothing to
the paths into F.

For a feel of the scaling, take symbols of magnitude 20,000 (D = 10, amplitude 8000,
shift 2). The Costas error is then about 28,000 sin(phi) and the FLL error about
D A^2 / 2^15 sin(16 pi f) = 19,500 sin(16 pi f) for a frequency error of f cycles per
sample (k = 7). With the reset gains the PLL's proportional path removes about a quarter
of the phase error per update, and the FLL removes about 9% of the frequency error per
update before the PLL is on and about 2% after. In the model the reset gains lock
10-sample and 20-sample QPSK from a handoff a quarter bin off with a 10% rate error. For
the same bandwidth per update, PLL_GAIN_PHASE, PLL_GAIN_VEL and FLL_GAIN_VEL scale with
10/D and the two acceleration gains with (10/D)^2. At D = 64 and shift 5 we use 137,
960, 25, 70 and 1440 (FLL_GAIN_ACC, FLL_GAIN_VEL, PLL_GAIN_ACC, PLL_GAIN_VEL,
PLL_GAIN_PHASE). The reset gains are too high there and the PLL diverges.

Lock and slips
~~~~~~~~~~~~~~

For a QPSK symbol with a phase error phi within 45 degrees, the ratio costas / (abs(I) +
abs(Q)) equals tan(phi). A dump is in phase when this ratio is below LOCK_THRESHOLD / 2^16 (0x4000 is
tan 14 degrees). Only updates with the PLL on count. While unlocked, LOCK_COUNT
consecutive in-phase dumps set the lock flag and raise ``ev_lock_gained``. While locked,
LOCK_COUNT consecutive dumps that are not in phase clear it and raise ``ev_lock_lost``.
The counter restarts at every dump that breaks the run. An update with the PLL off clears
the flag and the counter (with ``ev_lock_lost`` if the flag was set).

A slip is counted while locked (the lock flag before the update) when two consecutive
dumps have opposite signs of the Costas error, one of them is out of phase (not in phase
by LOCK_THRESHOLD) and the other is beyond SLIP_THRESHOLD / 2^16 (0x8000 is tan 26.6
degrees). This is the error crossing the 45-degree boundary between two QPSK points,
after which the loop settles on the neighbouring point. For example, an error of +40
degrees followed by -25 degrees is a slip, while +10 degrees followed by -20 degrees is
not. The update that loses lock can count a slip, because the flag before it is still
set. The slip raises ``ev_slip``, increments ``slip_count`` and sets ``dem_slip`` on the
next symbol. A jump of the error from inside LOCK_THRESHOLD
straight past the boundary within one dump is not counted.

The lock and slip decisions of dump d are made in cycle 5 of its update, before the next
symbol is written, so ``dem_lock`` and ``dem_slip`` of symbol d + 1 describe the update of
dump d. Symbol 0 carries ``dem_lock`` = 0 and ``dem_slip`` = 0.

Symbol output
~~~~~~~~~~~~~

``dem_i`` and ``dem_q`` are the dump register, 16-bit signed in +-32767, valid in the cycle
of ``dem_valid``. The east port registers take them with ``dem_lock`` and ``dem_slip``,
which hold their values between symbols and are cleared by a stop or a handoff.
``symbol_count`` counts the symbols since the handoff. For a locked QPSK signal the
symbols lie near (+-A, +-A) with A = sqrt(2)/2 times the symbol magnitude.

Timing and size
~~~~~~~~~~~~~~~

Every multiply is split over two steps as above. The longest stages are f3 of the
frequency detector (two 33-bit sums, then the selection), loop cycle 3 (a 40-bit shift by
up to 33 bits, then saturation), loop cycle 1 and the dump register (rounding, a 5-bit
shift and saturation). The frequency register is fed by two 32-bit
adders in parallel (F + R and F + freq_step) and a select, so the clamp of the second
revision can follow the select. Nothing follows the select in this revision, because the
paths into F keep their 4 ns for the clamp.

Doppler limits
~~~~~~~~~~~~~~

DOPPLER_LOW and DOPPLER_HIGH keep bits 31:16 only, which are held in ``u_loop_filter``
as two 16-bit registers (``doppler_low`` and ``doppler_high``, reset 0x8000 and 0x7FFF).
The register file decodes a write and sends a registered strobe for each register with
bits 31:16 of the merged write data, so the long wire from the AXI region to the loop
filter starts and ends at a register. The stored values go to the rate search, the
handoff and the register file's read view, which reads bits 15:0 as 0. The registers sit
in the loop-filter region with the frequency register. The clamp of the second revision
compares bits 31:16 of the frequency word with them as 16-bit signed numbers, which is
shorter than the 33-bit comparison assumed in the first allocation.

Synthesis trades spare time for area, so the 4 ns of setup slack on the paths into F
hold only when the constraints bound them. We bound them at 8.82 ns, which is the 12.82 ns
period less 4 ns:

``set_max_delay 8.82 -to [get_cells u_tracking/u_loop_filter/freq*]``

In a trial synthesis of the unit alone at ss_100C_1v60 with this bound, every constraint
was met by the synthesis estimate of the layout. The unit came to about 19,200 cells,
1,965 of them registers, which is above the 14,000 of the plan. The 15 multiplies
(4 in the derotator, 4 for the cross and dot products, 5 for the gains, all 16 by 16 bits,
and 2 of 17 by 16 bits for the thresholds) take about half of it, and the step enables of
the registers about a tenth. These figures are
estimates before layout.

Verification
~~~~~~~~~~~~

``tests/unit/tracking`` drives chirped QPSK (10-sample symbols, amplitude 8000, chirp 2
bins per segment, handoff a quarter bin high with the rate 10% low) through the unit in
ten cases. The input runs without gaps at first and with random gaps later.

.. list-table:: Unit test cases
   :header-rows: 1
   :widths: 15 85

   * - Case
     - Contents
   * - clean
     - PLL from dump 300, 1,500 dumps, the first 400 without gaps, then 30% gaps. The loop
       must lock and count no slip.
   * - slip
     - as clean, with a frequency step of 0.004 cycles per sample at sample 9,000. The
       phase error crosses 45 degrees, so one slip is counted, then lock is lost and
       gained again.
   * - restart
     - DUMP_LENGTH 8 (acting as 10), PLL from dump 100, a marked sample during tracking
       that must be ignored, a stop after 2,000 samples and a second handoff 250 samples
       later, 20% gaps from sample 1,000.
   * - saturation
     - amplitude 40,000 clipped at the input, D = 12 and symbol shift 1, so that the
       derotator and every symbol saturate. Lock is not required.
   * - hold
     - a held load at sample 154 and the load that starts tracking at 1,690 (1,536
       later, as nC and nL). The held samples must carry one dump start and no dump,
       symbol or update, and tracking must lock after the second load.
   * - dump_slip
     - DUMP_SLIP writes of 3 (with a sample) and 7 (in a gap cycle), which bring the
       dumps back in step, then 2 replaced by 5 before it applies. DUMP_LEVEL falls to
       about half at the end.
   * - zero_gain
     - all five gains 0. F after every step must be trk_freq + (k + 1) R, across at
       least three loads.
   * - rate_limit
     - samples that follow the NCO phase at a fixed angle, so the Costas error is steady
       (60 degrees, then 30 after a second handoff), with PLL_GAIN_ACC and PLL_GAIN_VEL
       at 16,384 and the rate word starting 2^20 inside each limit. The rate word must
       move one way only and end at the limit, and the frequency step must saturate.
   * - end
     - two end requests, one in mid-dump with the next sample in the next cycle and one
       on a dump's first sample with a gap after it. The unit must step exactly through
       the marked sample, stop, report ``trk_ended`` once with the model's NCO words
       after that sample, and take the next handoff.
   * - pll_far
     - D = 10 and P = 65,761, over 660,110 samples with gaps from 40 dumps before P. No
       load before dump P may carry a PLL term, the PLL must be on from dump P exactly,
       and the loop registers are compared across dump 65,536.

For every load the check compares every derotated sample with its dump flags and
``rot_hold``, every symbol with its lock and slip flags, the NCO words after every step,
every DUMP_LEVEL write and the loop registers after every step with the model. At every
load it also checks that F took F + rate_next + vel_step (saturated in the rate_limit
case), and it checks the Doppler registers' reset values and one write of each. It also requires nine steps from each dump register write to its load,
and nine cycles where the input has no gaps, and that no control or status output is
unknown after reset in the four-state simulator. An assertion in the unit checks that a
dump never starts an update while the previous one is still in the loop. ``make`` in that
folder runs the cases in Verilator and in the four-state simulator. ``make negative``
runs the end and pll_far cases on copies of the RTL that ignore the end request or count
P in 16 bits, and each must fail with its own message.
