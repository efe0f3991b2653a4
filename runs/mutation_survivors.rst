Mutation survivors of the all draw
==================================

The mutation check failed on the all draw with 24 of 30 mutants caught, 26
needed. Two of the six survivors were gaps in the bench, and both now fail a run.

.. code-block:: text

   2,all,survived,,"rtl/loop_discriminator.v:165: u_tracking.u_loop_discriminator.slip_high[12] stuck at 1 ..."
   17,all,survived,,"rtl/loop_filter.v:84: u_tracking.u_loop_filter.fll_gain_acc_local[14] stuck at 0 ..."

qpsk_long did slip twice, but the stuck bit raises the slip limit by 2^20, which
is 16 units of Costas error, and no dump next to a slip came within 16 units of
the 0x8000 limit. We ran the model with the same fault and found that a
SLIP_THRESHOLD of 0xFCC0 puts the limit a few units under the error of one dump
after the phase step. The run keeps its two slips, its symbols and its stimulus,
and the fault now drops one slip. No run set bit 14 of FLL_GAIN_ACC, so
residual_carrier now runs with 0x4600 and still locks at the same sample.

Two runs were added for the sequencer's branches with auto_restart off, which no
run reached: acq_fail_stop (noise only) and residual_fail_stop (a failed residual
check with DUMP_LENGTH 6, below its minimum). The second also writes FLL_SETTLE
during the FFT, which catches control mutant 93 on the settle register's load.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Figure
     - Before
     - After
   * - all draw
     - 24 of 30
     - 26 of 30
   * - control draw
     - 17 of 20
     - 18 of 20
   * - lines
     - 1788 of 1798
     - 1785 of 1785, 10 points excluded
   * - branches
     - 962 of 974
     - 964 of 964
   * - bench runs in Verilator
     - 10 runs, about 10 s
     - 12 runs, about 14 s

Survivors 15, 19, 20 and 26 are left, and we found no input that shows them at
the ports. The proof did not finish for any of them, so this rests on reading the
RTL. Mutant 15 keeps a stale valid in lane 0 across a reset, and the one write it
causes lands before segment 0 of the next search overwrites every word. Mutant 19
reloads a capture macro's read register on idle cycles, but both readers take
the data at a fixed latency after their own read. Mutant 20 removes the core-side
reset of the acknowledge, which follows the request on the next clk_core edge
anyway, because the slave clears the request with the same two pins. Mutant 26
keeps the capture buffer's clock running after the first FFT, which only changes
registers that are idle. Control mutants 97 and 98 also survive.
