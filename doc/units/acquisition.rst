Acquisition
-----------

Acquisition turns the captured window into a carrier frequency and rate for the NCO. The
rate search (``rate_search``) tests 32 Doppler-rate hypotheses on the eight segment power
spectra that the FFT leaves in the capture buffer, by the frequency-domain shifting
accumulation of section III of "Efficient Carrier Acquisition and Tracking for High Dynamic
and Weak Satellite Signals". The sequencer (``acq_control``) runs capture, FFT and search,
converts the winner into NCO words (``handoff``), loads the NCO at a fixed sample index,
and later checks the residual before it enables the PLL.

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
   * - ``cfg_fourth_power``, ``cfg_doppler_low``, ``cfg_doppler_high``,
       ``cfg_rate_base``, ``cfg_rate_step``, ``cfg_threshold``
     - in
     - settings from the register file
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
   * - ``cfg_auto_restart``, ``cfg_fourth_power``, ``cfg_rate_base``,
       ``cfg_rate_step``, ``cfg_residual_bins``, ``cfg_dump_length``,
       ``cfg_fll_settle``
     - in
     - settings
   * - ``smp_valid``, ``smp_index[31:0]``, ``smp_mark``
     - in
     - sample stream
   * - ``mark_arm``, ``mark_index[31:0]``
     - out
     - sample to be marked (nL or the first sample of dump P)
   * - ``cap_start``, ``cap_source[1:0]``, ``cap_dump[15:0]``, ``cap_done``,
       ``cap_index[31:0]``
     - out, in
     - capture request and its end
   * - ``fft_start``, ``fft_segments[3:0]``, ``fft_done``
     - out, in
     - FFT request (8 or 1 segments) and its end
   * - ``fft_pwr_valid``, ``fft_pwr_bin[7:0]``, ``fft_pwr_a``, ``fft_pwr_b``
     - in
     - residual power pairs
   * - ``srch_start``, ``srch_abort``, ``srch_done`` and the search results
     - out, in
     - to and from ``rate_search``
   * - ``trk_load``, ``trk_freq``, ``trk_rate``, ``trk_stop``, ``trk_pll_en``
     - out
     - tracking control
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
     - result registers, cleared by the core reset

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

The Doppler window is given as two signed NCO frequency words. A search bin is 2^24 of
the frequency word, or 2^22 with the fourth-power stage on, because the fourth power
multiplies the carrier frequency by four. The window in bins is

  low_bin = ceil(DOPPLER_LOW / 2^24),  high_bin = floor(DOPPLER_HIGH / 2^24)

(2^22 with the fourth-power stage), clamped to -128 to 128 and -129 to 127. A word w is
inside the window when low_bin <= w <= high_bin, with w signed. The reset values cover every
bin, and DOPPLER_LOW above DOPPLER_HIGH leaves no bin at all.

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

which is n0 + 29184 at four lanes. The sequencer arms the sample mark for nL when the
handoff words are ready, and an assertion checks that sample nL - 1 has not yet reached
the sample stream at that point, so that nL is still marked in time.

After the load, dump d covers samples nL + d D to nL + (d + 1) D - 1, with D = DUMP_LENGTH
and values below 10 acting as 10. The residual capture takes the 256 derotated samples
that start at the first sample of dump S = FLL_SETTLE. The PLL is enabled for the updates
of dumps d >= P, with

  P = S + ceil(2304 / D)

and the first sample of dump P is nR = nL + P D. With the reset values (D = 20, S = 64)
P is 180 and nR is nL + 3600. The sequencer computes S D and ceil(2304 / D) D while the
window's FFT runs, by a shift-and-add and by adding D until it reaches 2,304.

Handoff arithmetic
~~~~~~~~~~~~~~~~~~

The bin found by the search measures the mean frequency of segment 0, which is the
frequency at its middle, sample n0 + 128. The words loaded into the NCO at nL are

  rate_q8 = (RATE_BASE + best_rate x RATE_STEP) mod 2^16, read as signed

  rate word = rate_q8 x 2^8, or rate_q8 x 2^6 with the fourth-power stage

  frequency word = best_bin x 2^24 (2^22 with the fourth-power stage)
  + rate word x (nL - n0 - 128), modulo 2^32

A rate of one bin per segment is 2^24 / 256 = 2^16 of the frequency word per sample, which
gives the factor 2^8 on the Q8.8 rate. The fourth-power stage divides both words by four.
The time correction nL - n0 - 128 is the constant 1920 + EPOCH (29,056 at four lanes,
35,200 at three and 45,440 at two). For example best_bin = 5, best_rate = 15 with the reset
rates (rate_q8 = -256) and the fourth-power stage off give a rate word of 0xFFFF0000 and a
frequency word of 0x05000000 - 65536 x 29056 = 0x93800000.

``handoff`` forms rate_q8 one bit of best_rate per cycle and the product one bit of the
constant per cycle, with one 32-bit adder, and is done 23 cycles after its start. The
arithmetic runs after every search, and HANDOFF_FREQ, HANDOFF_RATE and HANDOFF_INDEX are
written when it ends, also when nothing was detected.

Residual check
~~~~~~~~~~~~~~

The FFT streams the residual power spectrum as pairs (bins b and b + 128). The sequencer
keeps the largest power, and on equal powers the lower natural bin index (0 to 255), so the
result does not depend on the order of the pairs. The residual bin is that index read as a
signed 8-bit number, and the check passes when its magnitude is at most RESIDUAL_BINS. With
the fourth-power stage on, the bin is that of the fourth power, four times the carrier's
residual.

RESIDUAL_RESULT takes the bin and the pass flag, and ``trk_pll_en`` goes high on a pass,
both three cycles after the FFT ends. Tracking takes ``trk_pll_en`` at dump P.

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
     - ends with the handoff arithmetic. The handoff registers are written, the mark is
       armed for nL, and after a detection ``trk_load`` is raised and the residual
       capture is requested (source 2, dump S). Without a detection and with
       auto_restart on, a capture from the marked sample is requested (source 1).
       Next is 5.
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
but 0 and 10. auto_restart is read when the failure is decided (in phase 4 or 8).

A start is taken only in phases 0 and 10 and ignored in the others. An abort returns to
idle from any phase. It stops tracking (``trk_stop``), drops ``trk_load``, ``trk_pll_en``
and the mark, and in phase 3 aborts the search, which drains its pipeline for 8 cycles and
then gives ``srch_done``. A capture or FFT that is under way runs to its end and is
ignored. A start that arrives while such an FFT is still running waits for its end, because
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
       residual check, together with ``trk_stop``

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
under Verification, with the FFT of 8,594 cycles from the front section in between.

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
   * - mark armed for nL (25 cycles later)
     - 25,220
     - 31,435
     - 41,794
   * - ``ev_acq_done`` at sample nL
     - 27,140
     - 33,284
     - 43,524
   * - margin before nL
     - 1,917
     - 1,846
     - 1,727

The margin is what the capture, FFT and search may lose before the assertion on the epoch
fails. At four lanes the event comes 27,140 cycles after the last window sample, and the
interrupt adds its own latency to that, within the 28,000 cycles of the requirement.

Reference model
~~~~~~~~~~~~~~~

.. list-table:: Model functions
   :header-rows: 1
   :widths: 40 60

   * - Function
     - Result
   * - ``search.search(power_segments, exponents, cfg, lanes=4)``
     - dict with bin, rate, peak, noise, detect (and found, low_bin, high_bin)
   * - ``acquisition.acquire(i, q, window_index, cfg, lanes=4)``
     - search result of one window with freq, rate_word, capture_index and
       handoff_index
   * - ``acquisition.handoff_words(bin, hypothesis, cfg, lanes=4)``
     - frequency and rate words
   * - ``acquisition.residual_check(rot_i, rot_q, cfg)``
     - residual bin and pass flag of 256 derotated samples
   * - ``carrier_model.run(i, q, cfg, lanes=4, start=0)``
     - registers (RESULT_*, HANDOFF_*, CAPTURE_INDEX, RESIDUAL_RESULT), events with
       their sample index, symbols, one record per window and the final phase

``cfg`` is a dict of register fields by lower-case name (``model/config.py`` holds their
reset values). In ``run``, ``i[n]`` and ``q[n]`` are the samples accepted since the core
reset and ``start`` is n0 of the first window. Where residual_fail stops tracking at nR,
the symbols still in the tracking pipeline are lost, and the model keeps only those
produced up to sample nR.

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

Every case runs a second time with the real ``capture_buffer``, loaded through its capture
write port.

The handoff testbench compares ``handoff`` with ``model/acquisition.py`` on 200 vectors,
edge values included. The sequencer testbench drives ``acq_control`` with stand-ins of the
capture, FFT, search and tracking through a failed acquisition, a failed residual check
and a good lock, without and with gaps in the input. It checks every event at its sample
index, the NCO words at the load, every result register and the phase after an abort.

The chain testbench connects ``sample_input``, ``capture_buffer``, ``fft_engine``,
``rate_search`` and ``acq_control``, feeds DDC samples from a start command on, and compares
every result register, the NCO words and the sample of the load with
``model/acquisition.py``. It has two cases: a noisy carrier 37.3 bins from zero at -1 bin
per segment with the fourth-power stage off, and 10-sample QPSK at -6.2 bins and 0.5 bin
per segment with the stage on.
