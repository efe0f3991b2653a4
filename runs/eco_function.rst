Function checks of the second revision
======================================

The second revision's function group (``make eco-verify``: lock, design, bench,
mutants and coverage on the patched copy, with the second revision's
configuration) was run twice.

The first run, on commit ``0de8a6c``, passed the bench (12 runs), coverage and
the control draw, and failed the all draw at 25 of 30. Of its five survivors,
four are the base's known survivors (``handoff.v`` work[4], lane 0's valid0, the
capture macro's rd_pending and the capture buffer's ``~fft_done``, argued in the
record of the base's mutation survivors), and one sat in the new logic:

.. code-block:: text

   6,all,survived,,"rtl/frequency_clamp.v:35: u_tracking.u_loop_filter.u_frequency_clamp.top[2]
     inverted in 'top < low', in the logic of u_tracking.u_loop_filter.u_frequency_clamp.below"

The rate_edge run held the word at DOPPLER_LOW = 0xE666, and each rate advance
(rate word -65536) landed at bits 31:16 of 0xE665, whose bit 2 is already set,
so the inverted bit changed no comparison. Nothing read the word while it was
held either. The case now uses DOPPLER_LOW = 0xE681, so each advance lands at
0xE680 with its low seven bits clear, and reads NCO_FREQ three times while the
word is held. axi_access reads NCO_FREQ three times while an overflowing rate
advance is held at 0x7FFF_FFFF. The RTL is unchanged.

On hand-mutated copies of ``frequency_clamp`` the new reads fail rate_edge for
bits 0 to 6 inverted in the low comparison, and axi_access for the sign taken
from ``freq_next`` alone and for bit 15 inverted in the high comparison.
residual_carrier fails on an event without ``step``. Bit 0 inverted in the high
comparison and the loop load taking the rate's sign still pass every bench run,
and the clamp's unit test fails on both (30 and 1,835 of 32,004 vectors).

The second run, on commit ``a2a4c2c``, passed all five checks.

.. code-block:: text

   PASS  bench        16 of 16 items passed, 72 s
   PASS  coverage     10 of 10 items passed, 74 s
   PASS  mutants      4 of 4 items passed, 377 s
   SIGNOFF PARTIAL carrier_recovery-eco (not signed off): 5 passed

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - First run
     - Second run
   * - bench runs
     - 12 of 12 pass
     - 12 of 12 pass
   * - all draw
     - 25 of 30
     - 26 of 30
   * - control draw
     - 18 of 20, 3 proved equivalent
     - 18 of 20, 3 proved equivalent
   * - survivors
     - 6, 7, 16, 20, 27, 96, 97
     - 7, 16, 20, 27, 96, 97

The remaining survivors are the base's six (numbered 6, 15, 19, 26, 96 and 97 in
the base's draw), whose arguments hold for the patched RTL because the patch
does not touch their modules. Coverage left no line or branch of
``frequency_clamp`` or of the register file unreached.

Beside this group, the twelve runs pass on the patched copy in the four-state simulator
(``make eco-bench-four-state``), and ``make eco-unit`` passes. Not run here: gate-level
simulation and every layout and timing check, which belong to the second revision's
layout.
