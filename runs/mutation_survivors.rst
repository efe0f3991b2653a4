Mutation survivors after the refinement and slip changes
=========================================================

The mutation check on the RTL with the handoff fold, the refinement load and the
slip changes passed both bars, 26 of 30 in the all draw and 18 of 20 in the
control draw, and left six survivors. Mutants 15, 19 and 26 survived the earlier
draw as well. Mutants 6, 96 and 97 sit in the new logic. The proof did not finish
for any of them.

.. code-block:: text

   6,all,survived,,"rtl/handoff.v:146: u_acq_control.u_handoff.work[4] stuck at 0 in '4'd1: begin', in the logic of u_acq_control.u_handoff.add_a (Yosys's $pmux, pin A, bit 4 of 32)"
   15,all,survived,,rtl/search_lane.v:47: u_rate_search.g_lane[0].u_lane.valid0 is never reset
   19,all,survived,,"rtl/sram_512x32.v:36: u_capture_buffer.g_macro[2].u_sram.rd_pending stuck at 1 as the condition of 'rd_data <= macro_dout1;', in the logic of u_capture_buffer.g_macro[2].u_sram.rd_data"
   26,all,survived,,"rtl/capture_buffer.v:43: '~fft_done' stuck at 1, in the logic of u_capture_buffer.fft_next"
   96,control,survived,,"rtl/loop_discriminator.v:131: 'step && in_valid' stuck at 1 as the condition of 'if (step && in_valid) begin', in the logic of u_tracking.u_loop_discriminator.c1_costas"
   97,control,survived,,"rtl/acq_control.v:368: the case match for 'if (srch_done) begin' stuck at 1 in 'if (srch_done) begin', in the logic of u_acq_control.handoff_start"

We applied each mutant by hand to a copy of the RTL, checked the change against
the mutated netlist of the check, and ran the bench runs that exercise it and the
unit tests of its module. Every mutant passed them all. Reading the RTL, we found
no input sequence at the ports that shows any of the six, so the bench and the
vectors are unchanged.

New survivors
-------------

**Mutant 6** clears bit 4 of ``work`` where the fold adds it as the first operand
(fold counts 2 and 0; the report names the line of count 1). The Doppler limits
only keep bits 31:16, so the window width has bits 15:0 clear and half of it has
bits 14:0 clear. Every value the fold writes into ``work`` (the width, the centre,
the centre less 2^29, and the folded word) therefore has bits 14:0 at 0, and bit 4
is 0 whenever it is read. Without the fourth-power stage the bin word has 24 low
zero bits. No window, bin or rate sets the bit, so a better case is not possible.
The handoff unit test (200 random vectors, both modes) and the refinement run pass
with the mutant.

**Mutant 96** loads ``c1_costas`` on every cycle instead of on a step with a valid
symbol. Cycle 2 takes it on the next step after that load, and in between the
register only differs if the symbol register changed on the step that loaded it.
That would need two symbols on consecutive steps, but dumps are at least 10 steps
long and the sample pipeline is flushed at a load, so two dumps are never closer
than 10 steps. On the steps that use it, the mutated register holds the same value
as the original. The tracking unit test (all eight cases) and qpsk_long pass with
the mutant.

**Mutant 97** turns the phase match off, so ``handoff_start`` follows ``srch_done``
in every phase, not only in the search. The search engine only raises
``srch_done`` outside the search phase at the end of the drain after an abort in
the search, and the mutant then runs one extra handoff (30 cycles) while the
sequencer is idle. Its results are overwritten before use, because the next
handoff starts only after a new capture of 2,048 samples, an FFT and a search, and
every handoff register is written again before ``done``. The axi_access run aborts
in the search, and the mutated copy reported ``srch_done in phase 0`` there and
still passed. The sequencer unit test cannot show it either, because its search
stand-in raises ``srch_done`` only at the end of a search.

Earlier survivors
-----------------

These arguments still hold for the current RTL. Mutant 15 keeps a stale valid in
lane 0 across a core reset during a search. Its one write lands in the first
cycles of the next search, before segment 0 of the first pass writes every word,
and the first segment-7 write restarts the peak scan. Mutant 19 reloads a capture
macro's read register on idle edges, where the memory model drives unknown data.
Both readers select that macro's data exactly one edge after its read, when the
register has taken a real read in either case. Mutant 26 keeps the capture
buffer's clock running after the first FFT. The memories see no access while idle,
and the read-data selects are only used two cycles after a read, so only idle
registers change.

The runs that covered the sequencer's branches with auto_restart off are now part
of acq_fail and residual_fail, which end their second acquisition in FAILED.

Results
-------

The check was run again on the unchanged bench (lock, design, bench and mutants).
It drew the same mutants and gave the same verdicts.

.. code-block:: text

   PASS  bench        16 of 16 items passed, 44 s
   PASS  mutants      4 of 4 items passed, 472 s
   all 86.667 % (at least 85), 26 of 30 caught (0 others proved equivalent)
   control 90 % (at least 70), 18 of 20 caught (3 others proved equivalent)

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Before
     - After
   * - all draw
     - 26 of 30
     - 26 of 30
   * - control draw
     - 18 of 20, 3 proved equivalent
     - 18 of 20, 3 proved equivalent
   * - bench runs in Verilator
     - 12 runs pass
     - 12 runs pass, vectors unchanged
   * - survivors
     - 6, 15, 19, 26, 96, 97
     - 6, 15, 19, 26, 96, 97

What was run on each mutated copy:

.. list-table::
   :header-rows: 1
   :widths: 14 52 34

   * - Mutant
     - Runs
     - Result
   * - 6
     - refinement, search unit tests at 4 lanes (handoff, sequence, chains)
     - every run passes
   * - 96
     - qpsk_long, tracking unit test (eight cases)
     - every run passes
   * - 97
     - axi_access, refinement, search unit tests at 4 lanes
     - every run passes

Mutants 15, 19 and 26 were not simulated by hand again. They survived all 12
runs of the check, and the arguments above were checked against the current RTL.
None of the six was proved equivalent by the check itself, so the arguments rest
on reading the RTL.
