NCO load request held until the tracking unit takes it
======================================================

The first top-level workload stopped on the sequencer's assertion that the
mark for dump P is armed before its sample arrives:

.. code-block:: text

   [412836000] %Error: acq_control.v:448: Assertion failed in carrier_recovery_tb.dut.u_acq_control

A trace of the sequencer showed the capture, FFT, search and handoff in
order, and then no NCO load at all, so no dump ever started and the residual
capture never came. The sequencer dropped its load request on the cycle in
which it saw the marked sample leave the sample input. That sample reaches
the tracking unit four pipeline stages and one input register later, when the
request was already low.

The request now stays high until the tracking unit reports the load. After
the change all ten bench runs pass, with acq_cycles = 27,143 and
input_stall_cycles = 0. The acquisition unit test drives the new report from
its tracking stand-in.
