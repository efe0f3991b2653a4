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
RTL file under ``build/``, and requires its message and no other failure. The AXI ones also
require the summary line at the end of the run, so that a time-out or an RTL assertion cannot
pass for the check.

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
   * - AXI, B response without a write
     - ``axi_lite_slave`` that gives the B of a sweep write to 0x028 twice when a read of
       0x004 was taken beside it, while bready stays high
     - ``FAIL 236458000 B response without a write`` (260 times)
   * - AXI, read never answered
     - ``axi_lite_slave`` that gives no R for a read of 0x004 that a core reset caught
       before the register file performed it
     - ``FAIL 235535000 a read taken by the fabric is never answered`` (100 times)
   * - AXI, transfer never taken
     - ``axi_lite_slave`` whose readies stay low for 64 clk_axi edges, once, when bready and
       rready rise together after a read of 0x028, which only the reset sweep does
     - ``FAIL 237203000 transfer never taken after the reset``
   * - AXI, readies already low (AXI reset)
     - ``axi_lite_slave`` whose write readies stay low while bready is high after the SLVERR
       for the review's write of 0x0BAD
     - ``FAIL 223972000 readies already low at the edge 5 ns after rst_axi_n falls``
   * - AXI, B after the AXI reset
     - ``axi_lite_slave`` that gives one B after the first AXI reset that catches a write to
       0x030 with data below 2^21, which only the review's AXI reset case writes
     - ``FAIL 224588000 B response after the AXI reset``

Three of the last five did not fail alone on the old testbench, for reasons of the testbench.

* A lost read stayed at the head of the scoreboard, and the testbench's next read, which
  follows within the 40 clk_axi edges that the never-answered check waits, was blamed for
  it as "read performed at another address". A channel holds one transfer until its response
  is accepted (interface specification, Ordering), so the scoreboard now reports the older
  transfer as never answered as soon as the fabric takes a newer one on the same channel,
  and drops it. The 40-edge limit stays.
* In the reset sweep a ready that did not come back left the master's valids high. The
  check fired, and then the run stalled in wait_ready until the time-out. A master that has
  waited its 60 edges now drops its valids. The check moved from after wait_ready to right
  after the wait, where it sees the same valids.
* In the review's AXI reset case bready stayed high after the reset, so a stray B was
  taken and reported as a B response without a write before the check looked. bready now
  falls when the reset is released, the check looks at bvalid at every edge until the
  readies return and one edge more (it looked at the last one only), and a stray B is
  cleared with another AXI reset, because taking it would be reported twice.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Spoiled copy
     - Old testbench
     - Now
   * - read never answered
     - ``read performed at another address`` (150 times)
     - ``a read taken by the fabric is never answered`` (100 times), nothing else
   * - transfer never taken
     - ``transfer never taken after the reset``, then the time-out at 2 ms
     - the check's message, and the run ends at 864 us
   * - B after the AXI reset
     - ``B response without a write``
     - ``B response after the AXI reset``, nothing else
   * - B without a write, readies already low
     - the check's message alone
     - the same

No check named in this section stays unseen, but two of them can only ever see a fault
that comes before their reset. The readies check reads the fabric's view, taken 14.1 ns
before the edge and so 9.1 ns before the reset falls. In the sweep every transfer is offered
after wait_ready and taken at the first edge, before any reset acts, because the earliest
reset falls 0.64 ns after the valids rise. Their spoils therefore hold the readies low before
the reset. A ready that falls straight from a reset pin is caught instead by the edge monitor
and the comparison of the fabric's and the slave's handshake, as the reset synchronizer
negative shows. Four of the five spoils act only on the addresses or data of the section
that they aim at, two of them only once. They show that each check fails and reports alone,
not that a fault in general would reach only that check.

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

Capture source 3
----------------

The front unit test has a directed case of capture source 3, ``rotated``. After the residual
capture of dump 3 the derotated stream runs on without gaps through that segment's FFT, so
when the capture of source 3 is started the derotated registers still hold a valid sample and
the stream offers one at the edge that takes cap_start. The testbench reports the first
sample on the inputs at the edge after that one (2,447 in both simulators), and the script
requires the 256 samples from there through the fourth-power stage, their spectrum, exponent
and power stream, and cap_index still at the window's n0 (107, or 100 where the case runs
alone, as in the negatives). It also requires that this first sample is not a dump start,
which would let a capture that waits for one pass.

``make unit-negative`` runs the case on three spoiled copies of ``sample_input``, each of
which must fail with its own message only:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Spoiled copy
     - Message seen
   * - the derotated registers examined in the first gated cycle, as the stream sources are
     - ``rotated write 0: sample 7288,-1795 expected 1601,1924`` (the stale sample, then
       every sample one place late)
   * - source 3 waiting for a dump start, as source 2 does
     - ``rotated write 0: sample 5792,3518 expected 1601,1924`` (13 samples late)
   * - cap_index taken for source 3 too
     - ``cap_index [100, 100, 2157] over the captures, expected 100 throughout``

What was run
------------

For the review's tests: ``make cases`` (no vector changed), the search unit test in
Verilator at 4, 3 and 2 lanes (114 runs) and in the four-state simulator at 4 lanes (38
runs), the tracking unit test in Verilator, and ``make unit-negative`` as it then stood (the
AXI unit test's reset-synchronizer negative, its two new ones and the four of the search unit
test), all passed. The top-level bench was not run again, because neither the RTL, the
testbench nor the vectors changed.

For the checks that had not been seen failing and the capture of source 3: ``make unit-axi
unit-front unit-negative`` passed. That is the AXI unit test in Verilator (``PASS 160544
checks``) and in the four-state simulator (``PASS 160678 checks``), the front unit test with
its eight cases in both, and every negative above: the AXI unit test's reset-synchronizer
negative and its seven spoils, the four of the search unit test and the three of the front
unit test. ``make eco-source eco-unit`` also passed. Every patch of the second revision
applies at its own lines, its AXI unit test ran in both simulators (``PASS 160999 checks``
and ``PASS 161460 checks``), and the seven AXI spoils failed there with the same messages.
The test patch now also expects ID 0x4352_0002, which the second revision's register file
reads and on which its AXI unit test had failed three times. The RTL did not change, so the
top-level bench, the search and tracking unit tests of the base, and the search unit test in
the four-state simulator at 3 and 2 lanes were not run again.
