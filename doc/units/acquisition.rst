Acquisition
-----------

Acquisition turns the captured window into a carrier frequency and rate for the NCO. The
rate search (``rate_search``) tests 32 Doppler-rate hypotheses on the eight segment power
spectra that the FFT leaves in the capture buffer, by the frequency-domain shifting
accumulation of section III of "Efficient Carrier Acquisition and Tracking for High Dynamic
and Weak Satellite Signals". The sequencer (``acq_control``) runs capture, FFT and search,
converts the winner into NCO words (``handoff``), and refines the frequency on one segment
of derotated samples before it loads the NCO at a fixed sample index for the FLL. Later it
checks the residual before it enables the PLL.

Every step that decides which samples are used happens at a sample index, never at a
cycle count. The FFT and the search only have to finish before those samples arrive, so
the reference model needs no cycle timing. ``model/search.py`` is exact to the bit for the
search, ``model/acquisition.py`` for one window and the handoff words, and
``model/carrier_model.py`` runs the whole chain.

Instances and ports
~~~~~~~~~~~~~~~~~~~

.. list-table:: Sub-modules
   :header-rows: 1
   :widths: 32 68

   * - Instance
     - Contents
   * - ``u_rate_search``
     - reader, exponent alignment, broadcast register, noise sum, lane merge,
       threshold test and the search clock gate
   * - ``u_rate_search/g_lane[r].u_chirp``
     - chirp offset of lane r (``chirp_offset``)
   * - ``u_rate_search/g_lane[r].u_lane``
     - lane r (``search_lane``) with its accumulator macro LA\ *r*
       (``u_accumulator``, a ``sram_256x32``) and its peak scan
   * - ``u_acq_control``
     - phase sequencer, epochs, residual peak, result registers
   * - ``u_acq_control/u_handoff``
     - handoff arithmetic (``handoff``)

.. list-table:: Ports of ``rate_search`` besides clk, rst_n and scan_en
   :header-rows: 1
   :widths: 30 8 62

   * - Port
     - Dir
     - Meaning
   * - ``srch_start``, ``srch_abort``
     - in
     - one-cycle pulses from the sequencer
   * - ``srch_done``
     - out
     - one-cycle pulse at the end of a search, also after an abort
   * - ``srch_rd_en``, ``srch_rd_addr[10:0]``, ``srch_rd_data[31:0]``
     - out, out, in
     - capture-buffer read port, data two cycles after the request
   * - ``fft_exponent[31:0]``
     - in
     - block exponents of the eight segments, 4 bits each
   * - ``cfg_fourth_power``, ``cfg_rate_base``, ``cfg_rate_step``, ``cfg_threshold``
     - in
     - settings from the register file
   * - ``cfg_doppler_low[15:0]``, ``cfg_doppler_high[15:0]``
     - in
     - bits 31:16 of DOPPLER_LOW and DOPPLER_HIGH, from the loop filter
   * - ``best_bin[7:0]``, ``best_rate[4:0]``, ``best_peak[31:0]``
     - out
     - winning word (signed bin), hypothesis and peak, valid from ``srch_done``
   * - ``noise_sum[47:0]``, ``detect``
     - out
     - noise sum and detection, valid from ``srch_done``

.. list-table:: Ports of ``acq_control`` besides clk and rst_n
   :header-rows: 1
   :widths: 30 8 62

   * - Port
     - Dir
     - Meaning
   * - ``cmd_start``, ``cmd_abort``
     - in
     - command pulses from the register file
   * - ``cfg_auto_restart``, ``cfg_fourth_power``, ``cfg_doppler_low[15:0]``,
       ``cfg_doppler_high[15:0]``, ``cfg_rate_base``, ``cfg_rate_step``,
       ``cfg_residual_bins``, ``cfg_dump_length``, ``cfg_fll_settle``
     - in
     - settings
   * - ``smp_valid``, ``smp_index[31:0]``, ``smp_mark``
     - in
     - sample stream
   * - ``mark_arm``, ``mark_index[31:0]``
     - out
     - sample to be marked (nC, nL or the first sample of dump P)
   * - ``cap_start``, ``cap_source[1:0]``, ``cap_dump[15:0]``, ``cap_done``,
       ``cap_index[31:0]``
     - out, in
     - capture request and its end
   * - ``fft_start``, ``fft_segments[3:0]``, ``fft_done``
     - out, in
     - FFT request (8 or 1 segments) and its end
   * - ``fft_pwr_valid``, ``fft_pwr_bin[7:0]``, ``fft_pwr_a``, ``fft_pwr_b``
     - in
     - power pairs of the refinement and the residual check
   * - ``srch_start``, ``srch_abort``, ``srch_done`` and the search results
     - out, in
     - to and from ``rate_search``
   * - ``trk_load``, ``trk_hold``, ``trk_freq``, ``trk_rate``, ``trk_stop``,
       ``trk_end``, ``trk_pll_en``, ``trk_pll_from[16:0]``
     - out
     - tracking control. ``trk_hold`` is 1 for the load at nC and 0 for the load at nL,
       and ``trk_freq`` is f_C or f_L accordingly. ``trk_pll_from`` is P.
   * - ``trk_loaded``, ``trk_ended``
     - in
     - the tracking unit took the load, or ended on the marked sample
   * - ``rot_valid``, ``rot_dump_start``, ``rot_dump[15:0]``
     - in
     - derotated stream, used for the phase display only
   * - ``st_phase[3:0]``, ``st_fll``, ``st_pll``, ``st_busy``
     - out
     - STATUS fields
   * - ``ev_acq_done``, ``ev_acq_fail``, ``ev_residual_fail``
     - out
     - one-cycle event pulses
   * - ``res_*``
     - out
     - result registers, cleared by the core reset. ``res_refine[7:0]`` is
       REFINE_RESULT.

Search arithmetic
~~~~~~~~~~~~~~~~~

The search reads P_s[k], the power of bin k in segment s, from the capture buffer (macro
{s[2], k[7]}, word {s[1:0], k[6:0]}). Each segment s has its block exponent e_s, the number
of right shifts its FFT applied, so its powers are low by 4^(e_max - e_s) against the
segment with the largest exponent e_max. Every value is therefore aligned as

  A_s[k] = P_s[k] >> (2 (e_max - e_s) + 3)

which is 0 when the shift reaches 32. The extra shift by 3 keeps the sum of eight values
below 2^32, so a full-scale tone (P = 2^31 in every segment) accumulates to exactly 2^31.

Hypothesis h (0 to 31) has the rate r_h = (RATE_BASE + h RATE_STEP) mod 2^16, a signed Q8.8
number of bins per segment. Its chirp offset in segment s is

  offset_h(s) = ((r_h s + 128) mod 2^16) >> 8

which is r_h s rounded to whole bins, halves rounded up, modulo 256. offset_h(0) is 0. For
example r_h = 1.5 (0x0180) gives the offsets 0, 2, 3, 5, 6, 8, 9, 11, and r_h = -1 gives 0,
255, 254 and so on. Lane r keeps r_h s + 128 in a 16-bit register and adds r_h at each
segment boundary, so no multiplier is needed.

The accumulator of hypothesis h after the last segment is

  S_h[w] = sum over s of A_s[(w + offset_h(s)) mod 256]

so that a carrier that starts in bin w and moves by r_h bins per segment adds up in word w.
Word w is the carrier's bin in segment 0, read as a signed number (w >= 128 is w - 256).

The noise sum is the sum of every A_s[k] over the eight segments and 256 bins, in 48 bits.
It is the same for every hypothesis, so it is formed once, in the first pass. The noise
mean of one accumulated bin is the noise sum over 256.

Passes and lanes
~~~~~~~~~~~~~~~~

The search makes ceil(32 / LANES) passes. In pass p, lane r tests hypothesis
h = p LANES + r. In the last pass a lane with h > 31 is disabled: it neither writes its
macro nor takes part in the decision. At three lanes the last pass tests 30 and 31 only.

In every pass the reader goes through the eight segments in order and the 256 bins of each
segment in natural order, one read per cycle, and then stays idle for 3 cycles before the
next segment or pass. Each value is aligned and registered once (the broadcast register)
and then reaches every lane. A pass therefore takes 8 x 259 = 2,072 cycles.

Lane pipeline
~~~~~~~~~~~~~

.. list-table:: Lane stages, one value per cycle
   :header-rows: 1
   :widths: 12 88

   * - Stage
     - Work
   * - 0
     - word w = (k - offset) mod 256 is registered, and the read of word w is issued
       unless the segment is 0
   * - 1
     - the read is in flight, and w is compared with the Doppler window
   * - 2
     - the read data arrives (the macro drives it after the falling edge and the
       ``sram_256x32`` wrapper registers it on the next rising edge). The sum of the
       data and A_s[k] is formed, or A_s[k] alone in segment 0.
   * - 3
     - the sum is written to word w, and in segment 7 it goes to the peak scan

Segment 0 writes instead of adding, through the same stages, so no clearing pass is needed
and the writes of one pass never overtake those of the pass before.

A read in stage 0 must not meet a write of the same word that is still in stages 1 to 3,
because the memory would return the old value (or, in stage 3, fail on a read and a write
of one word in one cycle). Inside a segment every word is touched once. At a segment
boundary the last word of one segment is the first of the next whenever the offset grows
by exactly one bin. At +1 bin per segment this happens at every boundary (offsets 0, 1,
2 and so on, so the last value of segment s and the first of segment s + 1 both go to
word 255 - s), and rates between 0 and 2 meet it at some boundaries. At a pass boundary, a
hypothesis with offset_h(7) = -1 (r_h = -0.125, for example) writes its last value to word
0, the first word that segment 0 of the next pass writes. At -1 bin per segment the words
are 255 + s and s + 1, which never meet. The 3 idle cycles at every segment and pass
boundary cover the three stages, and an assertion in ``search_lane`` checks every read
against the three pending writes.

Peak scan and decision
~~~~~~~~~~~~~~~~~~~~~~

The Doppler window is given as two signed NCO frequency words, of which only bits 31:16
exist. A search bin is 2^24 of the frequency word, or 2^22 with the fourth-power stage on,
because the fourth power multiplies the carrier frequency by four. The window in bins is

  low_bin = ceil(DOPPLER_LOW / 2^24),  high_bin = floor(DOPPLER_HIGH / 2^24)

(2^22 with the fourth-power stage), with both words read as signed. A word w (0 to 255) is
inside the window when

  (w - low_bin) mod 256 <= high_bin - low_bin

A negative span (DOPPLER_LOW above DOPPLER_HIGH) leaves no word, and a span of 255 or more
takes every word. Without the fourth-power stage the bins cannot leave -128 to 128, so the
rule is the same as low_bin <= w <= high_bin with w signed.

With the fourth-power stage the rule is needed because the fourth-power spectrum wraps
every quarter of the sample rate. For example the window 0.15 to 0.22 of the sample rate
gives low_bin = 154 and high_bin = 225, and a carrier at 0.20 of the sample rate appears in
word 205 (0.80, which is -0.20). The same word is found for a carrier at -0.05 in a window
of -0.1 to 0.1 (low_bin = -102, high_bin = 102). The handoff tells the two apart by the
window (see `Handoff arithmetic`_). The reset values (0x8000_0000 and 0x7FFF_0000) take
every word.

``rate_search`` forms low_bin and the span from the 16-bit limits when the search starts,
and each lane compares (w - low_bin) mod 256 with the span in stage 1.

Each lane scans the sums as segment 7 writes them, so no word is read back. It keeps the
largest sum inside the window, and on equal sums the one written first, which is the word
of the lowest k in segment 7 (the words come in the order (k - offset_h(7)) mod 256). After
each pass the lanes are merged in lane order into the best result, and a lane replaces it
only with a larger peak, so on equal peaks the lower hypothesis wins. The results are:

.. list-table:: Search results
   :header-rows: 1
   :widths: 22 78

   * - Result
     - Value
   * - best_bin
     - winning word as a signed bin, 0 if no bin lies in the window
   * - best_rate
     - winning hypothesis h, 0 if no bin lies in the window
   * - best_peak
     - winning sum S_h[w], 0 if no bin lies in the window
   * - noise_sum
     - the 48-bit noise sum
   * - detect
     - 1 when a bin lies in the window and best_peak x 65536 > THRESHOLD x noise_sum

THRESHOLD is an unsigned Q8.8 ratio of the peak to the noise mean, so the rule reads
best_peak > (THRESHOLD / 256) (noise_sum / 256). The product THRESHOLD x noise_sum (64
bits) is formed one bit per cycle during the second pass.

Epochs
~~~~~~

The window is the 2,048 samples n0 to n0 + 2047 (segment s holds n0 + 256 s to
n0 + 256 s + 255). After a start command n0 is the first sample accepted after the command
reaches the core. The NCO is loaded at the sample

  nL = n0 + 2048 + EPOCH,  EPOCH = 10752 + ceil(32 / LANES) x 2048

which is n0 + 29184 at four lanes. After a detection the NCO is first loaded, and held, at

  nC = nL - 1536

The sequencer arms the sample mark for nC when the handoff words are ready, and for nL when
the refinement has ended. Assertions check that sample nC - 1 has not reached the sample
stream before the decision ends, even when nothing was detected, and that sample nL - 1 has
not reached it while the refinement runs, so that both are marked in time.

After the load, dump d covers samples nL + d D to nL + (d + 1) D - 1, with D = DUMP_LENGTH
and values below 10 acting as 10. The residual capture takes the 256 derotated samples
that start at the first sample of dump S = FLL_SETTLE. The PLL is enabled for the updates
of dumps d >= P, with

  P = S + ceil(2304 / D)

and the first sample of dump P is nR = nL + P D. With the reset values (D = 20, S = 64)
P is 180 and nR is nL + 3600. The sequencer computes S D and ceil(2304 / D) D while the
window's FFT runs, by a shift-and-add and by adding D until it reaches 2,304. P takes 17
bits, since S = 65,535 and D = 10 give 65,766.

Handoff arithmetic
~~~~~~~~~~~~~~~~~~

The bin found by the search measures the mean frequency of segment 0, which is the
frequency at its middle, sample n0 + 128. The rate word is

  rate_q8 = (RATE_BASE + best_rate x RATE_STEP) mod 2^16, read as signed

  r = rate_q8 x 2^8, or rate_q8 x 2^6 with the fourth-power stage

A rate of one bin per segment is 2^24 / 256 = 2^16 of the frequency word per sample, which
gives the factor 2^8 on the Q8.8 rate. The fourth-power stage divides both words by four.

Without the fourth-power stage the frequency word of segment 0 is f0 = w x 2^24 with w
signed. With the stage, a search word w stands for four carrier frequencies a quarter of the
sample rate apart (w x 2^22 + k x 2^30), and we take the one that lies within 2^29 of the
window's centre:

  ref = DOPPLER_LOW + ((DOPPLER_HIGH - DOPPLER_LOW) >> 1) - 2^29

  f0 = ref + ((w x 2^22 - ref) mod 2^30)

all modulo 2^32, with the difference taken as an unsigned 32-bit number and shifted
logically. The handoff is unambiguous when the window is narrower than 2^30 - 2^23, a quarter
of the sample rate less two fourth-power bins. The reset window gives ref = 0xDFFF_8000 and
f0 = w x 2^22 with w signed, which is a carrier within 1/8 of the sample rate. In the example
above, w = 205 gives f0 = 0x3340_0000 (0.2002 of the sample rate) in the window 0.15 to 0.22,
and f0 = 0xF340_0000 (-0.0498) in the window -0.1 to 0.1.

The word loaded at nC and the word at nL before the refinement are

  f_C = f0 + r x (nC - n0 - 128)

  f_nL = f_C + r x 1536

modulo 2^32. The time correction nC - n0 - 128 is the constant 384 + EPOCH (27,520 at four
lanes, 33,664 at three and 43,904 at two). For example best_bin = 5, best_rate = 15 with the
reset rates (rate_q8 = -256) and the fourth-power stage off give r = 0xFFFF0000,
f_C = 0x05000000 - 65536 x 27520 = 0x99800000 and f_nL = 0x93800000.

``handoff`` forms rate_q8 one bit of best_rate per cycle (5 cycles) and the product one bit
of the constant per cycle (16 cycles). Then 5 cycles form ref and f0 and 3 more f_C and f_nL
(1536 = 1024 + 512, so r x 1536 is two shifted adds). Every 32-bit step uses one shared
adder, and ``done`` comes 30 cycles after the start. A refine pulse then adds the
refinement bin to f_nL in one cycle. The arithmetic runs after every search. HANDOFF_RATE
and HANDOFF_INDEX (nL) are written when it ends, and so is HANDOFF_FREQ with f_nL, also
when nothing was detected.

Refinement
~~~~~~~~~~

The rate hypotheses are RATE_STEP apart, so the rate can be off by half a step, and that
error grows into a frequency error over the 29,056 samples from the middle of segment 0 to
nL. At half a step of one bin per segment with the fourth-power stage, this is about 54
fourth-power bins at nC, far outside the FLL's pull-in. The refinement measures it.

After a detection the NCO is loaded at nC with f_C and r, and held: the phase advances by
the frequency word and the frequency word by r on every sample, but there are no dumps,
symbols or loop updates. The 256 derotated samples nC to nC + 255 are captured through the
residual capture path (capture source 3, with the fourth-power stage when CONFIG enables
it) and transformed as one segment. The peak is found by the rule of the residual check,
and the signed bin c goes to REFINE_RESULT. The NCO is then loaded again at nL with

  f_L = f_nL + c x 2^22 (2^24 without the fourth-power stage), modulo 2^32

and the same r, and HANDOFF_FREQ takes f_L. Dumps, symbols and the FLL start at nL as
before. In the example above, c = -3 with the stage off gives f_L = 0x93800000 - 0x03000000
= 0x90800000.

The refinement bin measures the error at nC + 128, and the rate error goes on adding to it
until nL (half a step of one bin per segment adds 2.75 fourth-power bins), which the FLL
removes. The bin must stay within -128 to 127, so the rate error times (nC - n0) / 256 segments (108
at four lanes, 172 at two) must stay below 128 search bins. At a RATE_STEP of one bin per
segment, half a step gives 54 bins at four lanes and 86 at two.

Residual check
~~~~~~~~~~~~~~

The FFT streams the residual power spectrum as pairs (bins b and b + 128). The sequencer
keeps the largest power, and on equal powers the lower natural bin index (0 to 255), so the
result does not depend on the order of the pairs. The refinement uses the same logic. The residual bin is that index read as a
signed 8-bit number, and the check passes when its magnitude is at most RESIDUAL_BINS. With
the fourth-power stage on, the bin is that of the fourth power, four times the carrier's
residual.

RESIDUAL_RESULT takes the bin and the pass flag, and ``trk_pll_en`` goes high on a pass,
both three cycles after the FFT ends. Tracking takes ``trk_pll_en`` at dump P. On a fail
``trk_end`` goes high instead, with the mark of sample nR, and stays high until the
tracking unit reports ``trk_ended``. The unit steps sample nR and then stops, so the NCO
words it leaves are those after sample nR at any pattern of gaps.

Sequencer
~~~~~~~~~

.. list-table:: Phases (STATUS.phase) and what ends them
   :header-rows: 1
   :widths: 8 18 74

   * - Code
     - Phase
     - Work and next phase
   * - 0
     - idle
     - waits for a start. A start requests a capture of the next 2,048 samples (source 0)
       and goes to 1.
   * - 1
     - capture
     - ends with ``cap_done``. CAPTURE_INDEX takes n0, nL is computed, the FFT of 8
       segments is started, and the sequencer goes to 2.
   * - 2
     - FFT
     - ends with ``fft_done``, which starts the search (3)
   * - 3
     - search
     - ends with ``srch_done``. RESULT_BIN, RESULT_RATE, RESULT_PEAK and the noise sum
       are written and the handoff arithmetic starts (4).
   * - 4
     - decide
     - ends with the handoff arithmetic. The handoff registers are written. After a
       detection the mark is armed for nC, ``trk_load`` is raised with ``trk_hold``, the
       refinement capture is requested (source 3) and the sequencer goes to 11.
       Otherwise the mark is armed for nL and, with auto_restart on, a capture from the
       marked sample is requested (source 1). Next is 5.
   * - 11
     - refine
     - the NCO loads and holds at nC. The capture ends with ``cap_done``, which starts
       the FFT of one segment. When its peak is found REFINE_RESULT is written and f_L
       formed, HANDOFF_FREQ takes f_L, the mark is armed for nL, ``trk_load`` is raised
       without ``trk_hold``, the residual capture is requested (source 2, dump S), and
       the sequencer goes to 5.
   * - 5
     - handoff
     - waits for sample nL. After a detection the NCO loads there, acq_done is raised
       and the sequencer goes to 6. Otherwise acq_fail is raised at nL and the
       sequencer goes to 1 (the new window starts at nL) or, with auto_restart off, to
       10.
   * - 6
     - FLL
     - ends at the first derotated sample of dump S (7)
   * - 7
     - residual capture
     - ends with ``cap_done``, which starts the FFT of one segment (8)
   * - 8
     - residual FFT
     - finds the residual peak, then arms the mark for nR. On a fail with auto_restart
       on it requests a capture from the marked sample. At nR the sequencer goes to 9
       after a pass. After a fail it raises residual_fail, stops tracking and goes to 1
       (the new window starts at nR) or to 10.
   * - 9
     - PLL
     - tracks until an abort
   * - 10
     - failed
     - waits for a start, as idle

STATUS.fll_active is set in phases 6 to 8, pll_active in phase 9, and busy in every phase
but 0 and 10. Phase 11 sets neither fll_active nor pll_active. auto_restart is read when the failure is decided (in phase 4 or 8).

A start is taken only in phases 0 and 10 and ignored in the others. An abort returns to
idle from any phase. It stops tracking (``trk_stop``, which also stops the held NCO in phase
11 and in phase 5 after a detection, and drops ``trk_end``), drops ``trk_load``, ``trk_hold``,
``trk_pll_en`` and the mark, and in phase 3 aborts the search, which drains its pipeline for 8 cycles and
then gives ``srch_done``. An abort after sample nR of a failed check has passed the
sequencer, on its way to the tracking unit, finds the sequencer in phase 1 or 10 and leaves
``trk_end`` up, so the unit still ends on that sample. A capture or FFT that is under way
runs to its end and is ignored. A start that arrives while such an FFT is still running waits for its end, because
the new capture would otherwise overwrite the capture buffer under it, so the window starts
at most about 8,600 cycles later than usual.

.. list-table:: Events
   :header-rows: 1
   :widths: 22 78

   * - Event
     - Raised
   * - ev_acq_done
     - in the cycle after sample nL leaves on the sample stream, after a detection
   * - ev_acq_fail
     - at the same point, without a detection
   * - ev_residual_fail
     - in the cycle after sample nR leaves on the sample stream, after a failed
       residual check

Clocks
~~~~~~

The reader, the broadcast and merge logic, the chirp offsets and the lanes with their
macros run on the gated clock of ``u_rate_search/u_gate``. Its enable is a register on
clk_core that is set by ``srch_start`` and cleared by ``srch_done``, so the gated logic sees
its first edge one cycle after the start, and it gets one more edge after ``srch_done`` to
end the pulse. An abort is only taken while a search runs, because an abort seen on that
last edge would stall the next search. ``acq_control`` runs on clk_core.

Cycle budget
~~~~~~~~~~~~

``srch_done`` rises 2,072 x ceil(32 / LANES) + LANES + 8 cycles after ``srch_start`` (16,588
at four lanes, 22,803 at three, 33,162 at two). The table counts from the acceptance of the
window's last sample at one sample per cycle, as measured in the chain test described
under Verification, with the FFT of 8,594 cycles from the front section in between. Sample
nC is accepted 1,536 cycles before nL.

.. list-table:: Cycles after the window's last sample
   :header-rows: 1
   :widths: 40 20 20 20

   * - Point
     - LANES = 4
     - LANES = 3
     - LANES = 2
   * - ``srch_done``, fourth-power stage off
     - 25,189
     - 31,404
     - 41,763
   * - ``srch_done``, fourth-power stage on
     - 25,195
     - 31,410
     - 41,769
   * - mark armed for nC (32 cycles later)
     - 25,227
     - 31,442
     - 41,801
   * - sample nC accepted
     - 25,601
     - 31,745
     - 41,985
   * - margin before nC
     - 374
     - 303
     - 184
   * - mark armed for nL, fourth-power stage on
     - 26,959
     - 33,103
     - 43,343
   * - ``ev_acq_done`` at sample nL
     - 27,140
     - 33,284
     - 43,524
   * - margin before nL
     - 178
     - 178
     - 178

The margin before nC is what the capture, FFT and search may lose before the assertion on
the epoch fails, 6 cycles more with the stage off. The refinement takes 1,358 cycles from
the acceptance of sample nC to the mark for nL with the fourth-power stage (1,352 without).
That is 256 samples, the derotated stream's latency, the capture path, the one-segment FFT
of 1,083 cycles, the peak and the refine add. It does not depend on the number of lanes,
and a lower input rate only adds time before nC. At four lanes the event comes 27,140
cycles after the last window sample, as before the refinement was added, and the interrupt
adds its own latency to that, within the 28,000 cycles of the requirement.

Reference model
~~~~~~~~~~~~~~~

.. list-table:: Model functions
   :header-rows: 1
   :widths: 40 60

   * - Function
     - Result
   * - ``search.search(power_segments, exponents, cfg, lanes=4)``
     - dict with bin, rate, peak, noise, detect (and found, low_bin, high_bin)
   * - ``search.window_bins(cfg)``, ``search.window_words(cfg)``
     - low_bin and high_bin, and the 256 flags of the words inside the window
   * - ``acquisition.acquire(i, q, window_index, cfg, lanes=4)``
     - search result of one window with coarse_freq (f_C), freq (f_nL), rate_word,
       capture_index, refine_index (nC) and handoff_index (nL)
   * - ``acquisition.segment_word(bin, cfg)``
     - f0
   * - ``acquisition.coarse_words(bin, hypothesis, cfg, lanes=4)``
     - f_C and r
   * - ``acquisition.handoff_words(bin, hypothesis, cfg, lanes=4, refine_bin=0)``
     - f_L (f_nL for refine_bin 0) and r
   * - ``acquisition.peak_bin(rot_i, rot_q, cfg)``
     - signed peak bin of 256 derotated samples, the refinement bin
   * - ``acquisition.residual_check(rot_i, rot_q, cfg)``
     - residual bin and pass flag of 256 derotated samples
   * - ``carrier_model.run(i, q, cfg, lanes=4, start=0, writes=())``
     - registers (RESULT_*, HANDOFF_*, CAPTURE_INDEX, RESIDUAL_RESULT, REFINE_RESULT),
       events with their sample index, symbols, dump_levels, one record per window
       (with refine_index, coarse_freq and refine_bin) and the final phase, which counts
       the derotated samples out of the tracking model's pipeline

``cfg`` is a dict of register fields by lower-case name (``model/config.py`` holds their
reset values). In ``run``, ``i[n]`` and ``q[n]`` are the samples accepted since the core
reset and ``start`` is n0 of the first window. Where residual_fail stops tracking at nR,
the symbols still in the tracking pipeline are lost, and the model keeps only those
produced up to sample nR. ``writes`` lists (sample index, register name, value) of register
writes that reach the core between sample index - 1 and index. The model acts only on
DUMP_SLIP writes after sample nR, the ones taken while the PLL runs
(``carrier_model.slip_taken``), and passes them to the tracking model. ``dump_levels`` lists (sample index, value) of every write of DUMP_LEVEL.

Verification
~~~~~~~~~~~~

``tests/unit/search`` holds three testbenches, and ``make`` there runs them at 4, 3 and 2
lanes in Verilator and in the four-state simulator. The rate search reads a stand-in of
the capture buffer and is compared with ``model/search.py`` in every result. Each run
starts with a search that is aborted after 700 cycles.

.. list-table:: Rate search cases
   :header-rows: 1
   :widths: 22 78

   * - Case
     - Contents
   * - rate_edge
     - carrier in word 0 at -1 bin per segment (hypothesis 15), unequal exponents
   * - full_scale
     - P = 2^31 in every segment, moving 3 bins per segment, fourth-power stage off
   * - last_hypothesis
     - carrier at +15 bins per segment, which only hypothesis 31 matches
   * - noise_only
     - noise up to 2^31 with exponents 0 to 15, no detection
   * - window
     - a stronger line outside a narrow Doppler window and a weaker one inside
   * - fraction
     - RATE_STEP 0x0004, so hypotheses 28 to 30 have the same offsets and tie, and 28
       must win (at three and two lanes the tie spans a pass boundary)
   * - tie
     - two equal lines in one hypothesis (25), where word 200 is written before word
       10 and must win
   * - threshold_equal, threshold_below
     - peak exactly half the noise sum, with THRESHOLD 0x8000 (equal, no detection) and
       0x7FFF (detection)
   * - empty_window
     - DOPPLER_LOW above DOPPLER_HIGH
   * - quarter
     - fourth-power stage on, window 0.15 to 0.22 of the sample rate, a line in word 205
       (a carrier at 0.20) and a stronger one in word 120 outside the window. Word 205
       must win.
   * - quarter_negative
     - the same spectra in a window of -0.1 to 0.1, where word 205 stands for a carrier
       at -0.05 and must win
   * - quarter_wide
     - the same spectra in a window of -0.1 to 0.2, wider than 255 bins, so every word
       is inside and word 120 wins

Every case runs a second time with the real ``capture_buffer``, loaded through its capture
write port.

The handoff testbench compares f_C, f_nL, r and, after a refine pulse, f_L of ``handoff``
with ``model/acquisition.py`` on 200 vectors, with random windows and refinement bins and
edge values included (both windows of the quarter cases among them). The sequencer
testbench drives ``acq_control`` with stand-ins of the capture, FFT, search and tracking
through a failed acquisition, a failed residual check and a good lock, without and with
gaps in the input. It checks every event at its sample index, the sample and NCO words of
both loads, the first sample of the refinement capture, every result register with
REFINE_RESULT, and the phase after an abort in phase 9 and in phase 11.

The sequencer testbench also holds a ``register_file``, whose DUMP_SLIP gate reads the
sequencer's phase. In the run without gaps the stream is held before samples nR - 1, nR and
nR + 1 in turn, and a DUMP_SLIP write is made each time. Only the last may give
``slip_write``, as ``carrier_model.slip_taken`` has it. Two further runs (slip_edge_1 and
slip_edge_2) make the write with the stream running, performed one and two clk edges after
the edge at which sample nR appears on the sample stream, where it must be ignored and
taken. That edge is one clk_core edge after the port accepts the sample, which gives the
W - 3 of the interface specification.

In every sequencer run ``trk_pll_from`` must equal the model's P at each load at nL,
``trk_stop`` may only follow an abort, and ``trk_end`` must rise at a failed residual check
and stay up until the tracking stand-in reports ``trk_ended``, six cycles after sample nR.
The run pll_far takes FLL_SETTLE 65,530 and D = 10, where P must be 65,761. The runs
end_abort and end_abort_late abort in phase 8 with ``trk_end`` up, where ``trk_stop``
must follow and ``trk_end`` fall, and just after sample nR has passed the sequencer,
where no ``trk_stop`` may follow and ``trk_end`` must stay up until the unit ends.
``make negative`` runs these on copies of ``acq_control.v`` that form P in 16 bits, stop
with ``trk_stop`` at nR, or keep or drop ``trk_end`` at an abort, and each must fail.

The chain testbench connects ``sample_input``, ``capture_buffer``, ``fft_engine``,
``rate_search`` and ``acq_control``, feeds DDC samples from a start command on, and compares
every result register, the NCO words and the sample of both loads with
``model/acquisition.py``. A stand-in of tracking plays the model's derotated samples from
the load at nC on, so the refinement runs through the real capture path and FFT. The cases
are a noisy carrier 37.3 bins from zero at -1 bin per segment with the fourth-power stage
off, and with the stage on 10-sample QPSK at -6.2 bins and 0.5 bin per segment, QPSK at
10.3 bins and 0.625 bin per segment (2.5 fourth-power bins, half-way between two
hypotheses, refinement bin -53 at four lanes), and QPSK at 0.20 and at -0.05 of the
sample rate in the windows of the quarter cases.

Two more chain runs (end_refine_short and end_refine) put the real ``tracking`` unit behind
the sample pipeline in place of the stand-in, and stop the half_step stream after sample
nC + 258 and after nC + 259. Three thousand cycles later the sequencer must be in the
phase that ``carrier_model.run`` gives for the same samples, 11 with REFINE_RESULT 0 and
f_nL in HANDOFF_FREQ, or 5 with the refinement bin and f_L. With the values of a model
that counted the refinement done at nC + 255, the short run failed on all three.

Each check was seen to fail once: with a model that reads the fourth-power window and bin
as signed (quarter, handoff, sequencer and the chain's quarter case), with a model that
drops the refinement bin or lets a span above 255 wrap (quarter_wide, handoff, sequencer,
half_step), and with sequencer RTL that marks nC one sample late, never writes
REFINE_RESULT or gives no ``trk_stop`` in phase 11.
