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

Some checks that came with these tests guarded against faults that no spoiled input had
produced. ``make unit-negative`` now runs each of the following on a spoiled copy of one
RTL file under ``build/``, and requires its message and no other failure.

.. list-table::
   :header-rows: 1
   :widths: 26 40 34

   * - Check
     - Spoiled copy
     - Message seen
   * - sequencer, STATUS phase in the refinement
     - ``acq_control`` with fll_active also high in phase 11
     - ``FAIL attempt 3: phase 11 status``
   * - sequencer, idle after an abort in the refinement
     - ``acq_control`` whose abort keeps phase 11
     - ``FAIL attempt 3: idle after abort in phase 11``
   * - AXI, write-data mismatch
     - ``axi_lite_slave`` that inverts bit 31 of a COMMAND write on its way to the core,
       a bit that the register file ignores
     - ``FAIL 52376000 write performed as 008 80000001 f, taken as 008 00000001 f``
   * - AXI, start pulse without a write
     - ``register_file`` whose command flops have a synchronous reset, so that a start
       performed at the edge where the core reset takes effect lives one more cycle
     - ``FAIL 443708000 start pulse without a performed write``

These stay unseen. A B response without a write, a read never answered, a transfer never
taken, the AXI-side "readies already low" check and the "B after the AXI reset" check. One
spoil was run for the read: a slave that drops the answer to a read of 0x004 lost to a core
reset. It was caught 150 times by "read performed at another address" instead, because the
testbench's next read follows within the 40 clk_axi edges that the never-answered check
waits. The readies check reads the fabric's view, taken 14.1 ns before the edge, so it can
only fail on readies that were low before the reset fell. No spoil was found in the time
available that makes one of these five fail alone, and a stray or lost response stalls the
master's blocking tasks until the testbench times out.

Weaknesses closed
-----------------

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Weakness
     - Before
     - After
   * - stream that ends within the refinement
     - the model reported phase 11 only for samples ending before nC + 256, and padded
       the derotator with zeros
     - the model counts the derotated samples that leave its tracking pipeline, which
       needs samples up to nC + 259 (phase 7 likewise up to nL + S D + 259, where the
       model had reported 6)
   * - DUMP_SLIP write at sample nR
     - the interface gave the phase rule only
     - the interface gives the edge (W - 3 after sample nR), the outcome with the stream
       held (taken from nR + 1, as the model does), and the free outcome for samples
       nR - 2 to nR of a running stream

Both were settled in favour of the RTL, which was not changed, and ``make cases`` still
reproduces ``tests/cases/`` byte for byte. The specification (Acquisition schedule) and
the interface specification (phase codes, Dump alignment, When requests meet) say so.

The search unit test has two chain runs with the real tracking unit behind the sample
pipeline, end_refine_short and end_refine, whose half_step stream ends after sample
nC + 258 and nC + 259. The RTL ends in phase 11 with REFINE_RESULT 0, and in phase 5 with
the refinement bin -53 and f_L, as the model does. Given the values of the old model
(phase 5) the short run failed with ``FAIL phase at the end``, ``FAIL REFINE_RESULT at the
end`` and ``FAIL HANDOFF_FREQ at the end``.

The sequencer testbench now holds a ``register_file``. The run without gaps holds the
stream before samples nR - 1, nR and nR + 1 and writes DUMP_SLIP each time::

   SLIP written before sample nR - 1: ignored
   SLIP written before sample nR + 0: ignored
   SLIP written before sample nR + 1: taken

The runs slip_edge_1 and slip_edge_2 perform the write one and two clk edges after sample nR
appears on the sample stream, and it is ignored and taken. A register file without the
phase gate failed with ``DUMP_SLIP held around nR`` (twice) and ``DUMP_SLIP at the edge of
nR``, and one whose gate never opens with both messages once, in ``make unit-negative``.

Still listed
------------

Capture source 3 (the first derotated sample after the held load) is covered by the chain
test, the new end_refine runs and the bench, not by a directed case of the front unit test.

What was run
------------

``make cases`` (no vector changed), the search unit test in Verilator at 4, 3 and 2 lanes
(114 runs) and in the four-state simulator at 4 lanes (38 runs), the tracking unit test in
Verilator, and ``make unit-negative`` (the AXI unit test's reset-synchronizer negative, its
two new ones and the four of the search unit test), all passed. The top-level bench was not
run again, because neither the RTL, the testbench nor the vectors changed. The front and
AXI unit tests in the four-state simulator and the search unit test there at 3 and 2 lanes
were not run.
