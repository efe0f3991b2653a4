Handoff words registered in the loop filter
===========================================

The handoff frequency and rate words come from registers in the acquisition
control, about 2 mm from the loop-filter region, and the first placement left
their path into the NCO frequency register 1.4 ns short of its 4 ns target.
The words are written thousands of cycles before the NCO load, so we now keep
a local copy of them (and of the five loop gains, which also crossed the die)
in the loop filter. The handoff sum is formed there one cycle ahead. Nothing
in the 9-cycle loop update changed, and the tracking unit test still matches
the model on every register in every step.

===================================== ========== =========
Path into the NCO frequency register  Before     After
===================================== ========== =========
rate advance                          +4.363     +4.046
loop load                             +5.219     +5.189
handoff and other writers             +2.608     +4.411
worst setup slack of the block        +1.000     +0.664
===================================== ========== =========

The trial global route after this placement ended with no overflow. Its
tightest spot is the mouth of the capture-buffer channel beside the FFT
column (703.9, 1092.8 um), at 144% of what detailed routing can fill, with
2.4% of the die above 100%. That spot is the first to watch when routing
starts. Scan stitching gave seven clk_core chains of 913 flops and one
clk_axi chain of 110, and the floorplan check passed on every target.
