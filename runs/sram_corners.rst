SRAM timing at the slow and fast corners
========================================

Until this run the SRAMs were timed at ss_100C_1v60 and ff_n40C_1v95 with
their typical view and a 10% derate. The kit's own cells move far more than
that between the corners (dfxtp_1 clock to Q: 0.269 ns typical, 0.566 ns slow,
0.166 ns fast), so every path into or out of a macro could be optimistic by
several hundred picoseconds.

What was done
-------------

``scripts/sram_corner_views.py`` now derives a slow and a fast view of each
SRAM at build time. It reads the rise and fall delays of dfxtp_1, buf_2, inv_2
and nand2_1 at the first slew and load of their tables in the kit's Liberty,
takes the largest slow-down (2.191, nand2_1 fall) and the smallest speed-up
(0.615, dfxtp_1 rise), and scales every timing table of the typical view by
it. The layout reads the slow view at the slow corner and the fast view at the
fast one, synthesis reads the slow view, and sign-off names both as the
macros' slow and fast Liberty. The SDC keeps its 10% derate on the macros on
top. The derivation is in the specification (SRAM timing at the slow and fast
corners); every figure below rests on it and is an estimate.

``scripts/sram_paths.tcl`` reports the worst slack of each class of SRAM path
in OpenROAD, with parasitics extracted by the kit's calibre rules (maximum RC
at the slow corner, minimum at the fast one). It ran three times:

* before: the base layout as it stood (rebuilt at commit ``dbc257d``, the flow
  and RTL of the signed-off ``6e95fc3``), with the typical SRAM view,
* the same layout with the derived views,
* after: the layout built with the derived views (commit ``1d1a87e``, the
  layout of sign-off run ``base1``).

The peak scan and the accumulation both read a lane through its registered
read data, so "lane read" covers both. The capture buffer's read feeds the FFT
and the lanes alike.

Results
-------

Setup slack at ss_100C_1v60 (ns):

========================= ============ ============= ===========
Class                     Before       Before,       After
                          (typical)    derived views
========================= ============ ============= ===========
capture write             +6.540       +6.417        +6.148
capture read              +3.000       +2.469        +3.111
FFT bank write            +9.726       +9.603        +9.530
FFT bank read             +3.949       +3.448        +3.578
lane write                +9.274       +9.152        +8.490
lane read (accumulate,    +3.760       +3.289        +3.447
peak scan)
========================= ============ ============= ===========

Hold slack at ff_n40C_1v95 (ns):

========================= ============ ============= ===========
Class                     Before       Before,       After
========================= ============ ============= ===========
capture write             +0.348       +0.327        +0.378
capture read              +6.867       +6.725        +6.745
FFT bank write            +0.263       +0.242        +0.254
FFT bank read             +6.837       +6.713        +6.667
lane write                +0.255       +0.234        +0.258
lane read                 +6.771       +6.632        +6.561
========================= ============ ============= ===========

The derived views cost the reads about 0.5 ns of setup, which the half-cycle
read had to spare: the macro drives read data after the falling edge, and the
wrapper registers it on the next rising edge. The worst read after the change:

::

   10.952 v u_capture_buffer.g_macro[0].u_sram.u_macro/clk1 (sky130_sram_2kbyte_1rw1r_32x512_8)
    1.140   12.092 v u_capture_buffer.g_macro[0].u_sram.u_macro/dout1[19]
   ...
    0.409   13.394 v u_capture_buffer.g_macro[0].u_sram._124_/X (sky130_fd_sc_hd__a22o_1)
           16.505   data required time
            3.111   slack (MET)

Hold into the macros lost about 20 ps with the fast view, and the layout's
hold repair, which now sees it, gave it back. No path failed, so no macro
pin, orientation, placement or RTL change was needed. acq_cycles (27,141), the
input stall count (0), the 9-cycle loop and the 4 ns reserve on the NCO
frequency register are untouched.

Sign-off run ``base1``
----------------------

The full sign-off of the layout built with the derived views (commit
``1d1a87e``, layout and netlist as ``make base`` writes them; the flow was
rebuilt once more at ``8851ff2`` after its tool-specific commands moved into
``tools/`` and gave the same DEF and netlist, bit for bit) gave:

::

   PASS  slack        45 of 45 items passed, 452 s
   PASS  corners      12 of 12 items passed, 453 s
   PASS  lvs          11 of 11 items passed, 1454 s
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF PASS carrier_recovery-base: 30 passed; not applicable: frozen, levels, faults, record

with setup +1.389 ns, hold +0.191 ns, IR drop 0.39% (7.04 mV), power
109.3 mW, 45,847 cells after synthesis, clock slew 146 ps and port skew
0.222 ns. The run recorded its figures (``--record``), because the SRAM views
and the layout changed. The outline goal (die area 6,496,466 um2, bounds
6,496,000 to 6,497,000) passed.
