Tests of the second review's cases
==================================

The six cases of the second review (findings R13 to R18) each got a test that
shows them. Every new check was run once on a spoiled input (a wrong
expectation, a spoiled model or an altered copy of the RTL), where it must
fail. The new bench was also run once on the RTL of commit ``e96edb4``, from
before the review, and failed there on the reset edges, the Doppler limits'
reset value and read-back, and the new registers (SLVERR at 0x0AC and 0x0B0).

.. list-table::
   :header-rows: 1
   :widths: 8 32 60

   * - Finding
     - Test
     - What it shows, and the spoiled inputs on which it failed
   * - R13
     - bench ``refinement``, search unit test ``half_step``
     - A rate half a step between hypotheses leaves the coarse word about 54
       fourth-power bins off in the model, and the refinement bin (53) brings the
       loop to the PLL. Failed on a REFINE_RESULT expectation of 0, on
       HANDOFF_FREQ off by one bit, and on a model that drops the refinement bin.
   * - R14
     - AXI unit test (fabric model sampling 14.1 ns early, both resets swept over
       the clk_axi cycle in 1 ns steps), edge monitors in ``reset_core`` and
       ``reset_axi``
     - The old asynchronous synchronizer failed 1,157 checks of the unit test,
       the review's event among them, and the bench's edge monitors (ddc_ready
       changed 4.273 ns after a clk_core edge). A three-flop synchronizer and a
       register file whose acknowledge cleared on the AXI reset (writes performed
       twice) failed too.
   * - R15
     - bench ``symbol_offset``, tracking unit test ``dump_slip``
     - In the model, dumps 5 samples off the symbols never lock without the slip.
       DUMP_LEVEL rose from 15,161 to 26,611 after a slip of 5, and lock followed.
       Failed on a level expectation off by one and on the slip written 7 samples
       late.
   * - R16
     - bench ``refinement``, search unit tests ``quarter`` and
       ``quarter_negative``
     - The carrier at 0.20 of the sample rate is handed over inside its band and
       the one at -0.05 inside its own. Failed on a model with the signed reading
       and on either handoff band moved by a quarter of the sample rate.
   * - R17
     - bench ``axi_access``
     - DOPPLER_LOW and DOPPLER_HIGH keep bits 31 to 16. Failed on the RTL of
       ``e96edb4`` (reset value and read-back).
   * - R18
     - tracking unit tests ``zero_gain`` and ``rate_limit``
     - The frequency word equals f + (k + 1) R after every step over 268 loads,
       and a steady error drives the rate word to each limit without wrapping.
       ``rate_limit`` failed on RTL copies whose cycle 6 or cycle 7 wraps.

Checks that were not seen failing
---------------------------------

Some checks that came with these tests guard against faults that no spoiled
input produced, so they have not been seen to fail:

* in the AXI unit test, a B response without a write, the write-data mismatch
  message, a read never answered, a start pulse without a write, a transfer never
  taken, and the AXI-side "readies already low" and "B after the AXI reset"
  checks
* in the sequencer unit test, the STATUS phase in the refinement and the return
  to idle after an abort in the refinement

Other weaknesses found while testing:

* The model reports phase 11 when the samples end before nC + 256, while the RTL
  needs a few more accepted samples to empty its derotator pipeline, so the two
  may differ within the last few samples of a stream. No run ends there.
* The model takes a DUMP_SLIP write only after sample nR and the RTL from phase
  9 on, which starts at nR. No run writes DUMP_SLIP at that boundary.
* Capture source 3 (the first derotated sample after the held load) is covered by
  the chain test and the bench, not by a directed case of the front unit test.
