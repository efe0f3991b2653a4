The late change on the mended base
==================================

After the tracking mends the second revision had been laid out from its own
RTL, and its sign-off held only the pins and outline to the base. The
requirements take the clamp as one functional ECO on the routed base, so the
ECO stage (``make eco``) runs again on the mended base's routed database, with
the metal-only ID stage after it, and the second revision's sign-off has its
[frozen] table (pins, outline, clock tree and placement, the three new
flip-flops excepted) and the goal of at most 250 cells added or moved again.

The check before the repair
---------------------------

The restored configuration, run on the second revision's own layout of commit
407e835 (``--only frozen,goals``), fails as it should::

    FAIL  frozen       3 of 5 items passed, 166 s
            fail clock_tree: 7725 changes: clk_axi_delay34373 (removed), ...
            fail placement: 72108 changes: _1793_ (removed), _1794_ (removed), ...
    FAIL  goals        0 of 4 items passed, 0 s
            fail eco_cells: 71554 (at most 250)

The other three goals read no figure in that partial run.

Why the first run missed
------------------------

The release 1.6 stage on the mended base needed 257 cells, missed setup by
0.110 ns and left 40 slew violations. Its worst path came from
``u_tracking.input_mark`` through the base's freq D logic, which now reaches
the clamp's tap at 9.69 ns, and then through the clamp, which took 5.24 ns
with seven split buffers on it. Of the 40 split buffers of the next run, 28
sat on nets with a single load: the per-bit select gates of the clamp started
at the mean of their pins, which the select nets pull to the middle of the
change, while the gate after them starts beside its frequency flip-flop.

The remaining slews were base nets. A repair buffer of the base
(``rebuffer1406``, 8 um south of the loop-filter region) took five clamp loads
at 0.837 ns and got no tap buffer, because the stage only tapped drivers that
are members of a region's group. A base net that the change's routing
lengthened (``c8_correction[31]``, 0.662 ns) was not touched at all, and a
Doppler limit register that cannot grow in place (``doppler_low[9]``, an
sdfrtp_1) kept 0.516 ns after the fill.

What changed
------------

* The clamp cut is synthesized with 3.3 ns from the frequency D nets and
  4.0 ns from the other inputs, which are register outputs. It has 174 cells
  instead of 178.
* A new gate whose output drives one new gate alone starts beside it.
* A base driver lies in a region by place. One outside both regions gets its
  tap buffer at the nearest point of the region.
* A new gate at its largest size may split in the late rounds too.
* A base net in a region that the change's routing pushes over the rounds'
  target (0.44 ns without fill), and that was under it before the change was
  routed, grows its driver in place.
* A tap whose base driver cannot grow moves to the complement that one of the
  driver's own inverters makes, as an inverter of the same drive.

One try let a driver grow to the left instead, as the requirements allow
inside the regions. Its layout passed every sign-off check that ran but the
frozen placement, which holds every base cell::

    FAIL  frozen       4 of 5 items passed, 393 s
            fail placement: 7 changes: remap40906 (was 2710.32 1602.08 MX, is 2705.26 1602.08 MX), ...

so the stage moves no base cell.

Runs
----

All on the base of commit 19652f9's sources, at four threads, each with the
changes of the rows above it. Figures are the stage's own, from the layout
tool's extraction after fill, and slew pins counts the pins over the 0.5 ns
limit in its report.

=================================== ======= ===== ======== ======== ===========
Run                                 Added   Moved Setup    Hold     Slew pins
=================================== ======= ===== ======== ======== ===========
release 1.6 stage                   257     0     -0.110   n/a      40
clamp cut at 3.2 ns from freq D     262     0     +0.158   +0.066   31
single-load gates beside their load 243     0     +0.516   +0.059   23
taps outside the regions, splits    250     0     +0.522   +0.068   2
cut at 3.3 ns, base nets over 0.5   239     0     +0.306   +0.068   5
drivers grow to the left            240     6     +0.309   +0.061   2
base nets pushed over the target    242     7     +0.594   +0.066   0
no move, taps on the complement     245     0     +0.550   +0.068   0
=================================== ======= ===== ======== ======== ===========

The last row's stage was run again after the detailed routing stage gained
the low-power derivative's contact blocking (off for the base, whose routed
DEF came out bit for bit), and gave the same figures. Its clamp stage DEF is
8cc4328a, and the final second revision after the metal-only stage 936fa255.

The metal-only ID stage then found the ID's read view of bit 0 merged with
the execute strobe (``u_register_file._0843_``, the input of an a21o whose
other term holds the register), which its tap finder had refused. The finder
now accepts that form, and the stage feeds execute for a new 1 there. Both
bits of this netlist reconnect two spare multiplexers, 109 and 171 um from
their gates, with setup +2.219 and +2.221 ns and hold +0.298 and +0.309 ns
on the changed paths.

Sign-off
--------

``make signoff-eco`` at commit dc5812f, on the final layout (936fa255), with
``--record``::

   PASS  frozen       5 of 5 items passed, 342 s
           note: clock_tree: frozen.except allows 3 changes
   PASS  slack        45 of 45 items passed, 300 s
   PASS  drc          3 of 3 items passed, 1709 s
   PASS  goals        5 of 5 items passed, 0 s
           note: cells_removed = 0, with no bound
           note: cells_resized = 19, with no bound
   SIGNOFF PASS carrier_recovery-eco: 31 passed; not applicable: levels, faults, record

with eco_cells 245 (at most 250), setup +0.617 ns at ss_100C_1v60, hold
+0.035 ns at ff_n40C_1v95 and 112.38 mW, in 28.7 minutes and 23.2 GB. The
worst hold path is the change's own, from ``u_axi.w_data[6]`` into the new
``irq_enable[6]``, where the base's paths of the same kind keep 0.17 ns or
more; the stage's hold repair pads only the change's nets and left it at
that. The project's
checks of the change passed on it: ``eco-check`` (245 added, none moved or
removed, 19 resized, four spare gates reconnected), ``eco-check-negative``
(both spoiled copies fail), ``eco-clamp-check``, ``metal-taps-negative``,
``metal-negative``, ``eco-scan-shift``, ``eco-flow-check`` and
``eco-reset-known``, and ``make eco-equivalence`` proved the final netlist
equal to the patched RTL with no exception for unknowns (EQUIVALENT, exit 0).
