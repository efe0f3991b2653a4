FFT exponent field decoded by constant index
============================================

Mutation testing first runs every bench run with no mutant on the RTL as
Yosys reads it. The workload failed there while it passed in Verilator:

.. code-block:: text

   CHECK FAILED at core cycle 29300: after event 0: register 0x088 reads 0x0bed73c8, expected 0x1864bc47

We rebuilt the bench on our own Yosys reading of the RTL and traced the FFT
and the search broadcast in both builds. The block exponents differed first:
``44334443`` in Verilator and ``00000003`` in the Yosys reading. The FFT
engine added each segment's scaling into ``fft_exponent[4*segment +: 4]``,
and Yosys applied that left-hand variable part-select to segment 0's field
only. The search then aligned the segments to the wrong exponents, and the
noise sum came out at half the model's.

The field is now selected by a loop over the eight constant positions. Both
readings then give the same exponents and broadcast values, and the workload
passes on the Yosys reading. The FFT unit test passes unchanged.
