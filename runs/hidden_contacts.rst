Low-power derivative: contacts hidden from the router
=====================================================

The low-power derivative's record sign-off at efcad52 failed DRC on one rule::

    fail rule/ct.1_b: 4 of 'ct.1_b : maximum length of mcon : 0.17um' at
    (2265.15, 956.00) in carrier_recovery, (2265.15, 955.83) in carrier_recovery,
    (2267.91, 939.67) in carrier_recovery and 1 more

The four markers are the long edges of two mcon shapes of 0.30 by 0.17 um,
from (2265.00, 955.825) to (2265.30, 955.995) and from (2267.76, 939.505) to
(2268.06, 939.675). They lie in the loop filter's registers
``doppler_high[13]`` and ``doppler_high[10]``, both sdfstp_1 cells placed
R180, at (2259.52, 954.72) and (2262.28, 938.40) um. In the cell's own
coordinates both shapes run from x = 6.64 to 6.94 um at y = 1.445 to
1.615 um, under the west pad of the SET_B pin.

Cause
-----

In the kit's cell layout, a contact from (6.64, 1.445) to (6.81, 1.615) joins
a li1 shape, (6.64, 1.445) to (7.065, 1.765), to the met1 of SET_B. The kit's
own cell LEF lists that li1 as an obstruction. The flow platform's merged
LEF, which the flow reads, lists it instead as a port of SET_B by itself,
and leaves the contact out. The second li1 port of the same pin keeps its
contact::

    PIN SET_B
      PORT
        LAYER li1 ;
          RECT 6.640000 1.445000 7.065000 1.765000 ;
      END
      PORT
        LAYER li1 ;
          RECT 8.880000 1.425000 9.135000 1.545000 ;
          RECT 8.880000 1.545000 9.945000 1.725000 ;
        LAYER mcon ;
          RECT 8.940000 1.445000 9.110000 1.615000 ;
      END
      PORT
        LAYER met1 ;
          RECT 6.580000 1.460000 9.170000 1.600000 ;
          ...

The router may therefore reach SET_B from that li1 with a contact of its own.
The routed DEF shows this on the SET_B net of both registers (net21903)::

    NEW met1 ( 2264810 955910 ) ( 2265085 * )
    NEW met1 ( 2264810 955910 ) M1M2_PR_M
    NEW li1 ( 2265085 955910 ) L1M1_PR
    NEW li1 ( 2267845 939590 ) L1M1_PR

Both router contacts sit at (6.855, 1.53) um in the cell, the middle of that
port. Their cut, from x = 6.77 to 6.94 um, overlaps the cell's cut from 6.64
to 6.81 um, and the two become one contact 0.30 um long in the GDS. Of the
49 sdfstp cells in the layout, only these two had a router contact on that
port, and the other 47 were reached on the met1. The platform's LEF has the
same kind of port, with a hidden contact under it in the kit's layout, in
sdfstp_2, sdfstp_4, sdfsbp_1 and sdfsbp_2 (SET_B) and in dlclkp_2 (CLK).

Fix
---

With ``BLOCK_HIDDEN_CONTACTS``, the detailed routing stage adds an obstruction
on the contact layer to the cell masters before it routes. It covers every
li1 port of a signal pin that has no contact and overlaps a met1 shape of the
same pin. Any router contact on such a port would lie within the contact
spacing of the hidden one, so no legal access is lost. The masters keep the
obstruction in the saved database, so the closure stage's routing keeps to it
as well. The stage reported::

    hidden contacts: blocked in sky130_fd_sc_hd__dlclkp_2, sky130_fd_sc_hd__sdfsbp_1,
    sky130_fd_sc_hd__sdfsbp_2, sky130_fd_sc_hd__sdfstp_1, sky130_fd_sc_hd__sdfstp_2,
    sky130_fd_sc_hd__sdfstp_4; 49 pins of the design

Only the low-power derivative turns the setting on. We made the low-power layout again
with ``make lowpower``. The synthesized netlist and every database up to the
antenna stage came out bit for bit as before. Both registers' SET_B is now
reached on the met1 pad, and no router contact is left on any of those ports.
The router's own passes ended with no violation, as before. The repair after
routing, which follows the routes, replaced about 165 buffers, tie cells
and others, besides antenna diodes, against the earlier layout.

Results
-------

============================== ======================== ========================
Figure                         Before (efcad52)         After
============================== ======================== ========================
Router contacts on the ports   2                        0
Sign-off drc                   FAIL, 4 ct.1_b markers   PASS, 0 markers
Sign-off setup, func (ns)      +0.350                   +0.300
Sign-off hold, func (ns)       +0.182                   +0.202
Flow final setup, slow (ns)    +0.164                   +0.211
Flow final hold, fast (ns)     +0.189                   +0.170
Routed DEF md5                 76f87e01...              3a32cf4d...
============================== ======================== ========================

The sign-off figures after the fix come from partial runs at four jobs.
``--only drc`` passed its three items in 20 minutes at 6.8 GB, with the
SRAMs as black boxes and density unchecked, as in the record run. ``--only
timing`` passed all eight of its checks (parasitics, electrical, slack,
corners, constrained, clocks, exceptions, sdc) in 4.9 minutes at 8.0 GB::

    figures: period_ns=12.82 setup_slack_ns=0.30012 hold_slack_ns=0.20186 timed_endpoints=32292

Setup lost 0.05 ns against the record run and still meets the clock with
margin.

Since the routes and the repair cells changed, ``--only
routing,antenna,equiv,structure`` ran too, and passed all four checks in
4.3 minutes at 11.2 GB. The router's checker found no marker, and the final
netlist is proved equal to the synthesized one. ``--only
lvs,placement,grid`` passed all three in 12.3 minutes at 5.4 GB (LVS 11 of 11
items, the SRAMs as black boxes).

``--only power,ir,goals`` passed power and IR drop in 4.6 minutes at
2.5 GB: 89.92 mW on the workload (89.93 mW before, at most 100 mW) and
0.314% of drop, as before. Its goals check found only the power figure, since
the other goals come from checks that the run left out. A first run of it
had stopped at the workload, because the second revision's source copy,
whose vectors the bench reads, had not been made in the build folder. ``--only
gatesim,rtl,crossings`` passed all three in 10.1 minutes at 2.9 GB, with
1,070 of 21,709 compare points of the RTL check resting on random cycles
(1,068 in the record run).

The project's own checks of the derivative's final layout passed as well:
``make lowpower-equivalence`` (EQUIVALENT, exit 0), ``lowpower-flow-check-final``,
``lowpower-spares``, ``lowpower-scan-shift`` (all eight chains) and
``lowpower-reset-known``.

Not run on the new layout: the full sign-off with its record figures (the
README's table and ``signoff.csv`` still give the record run of efcad52),
the checks of the RTL and bench, which this change does not touch (lock,
design, bench, coverage, mutants, size), the record check, whose setup figure
now lies 0.05 ns from the recorded one, and the clock tree and loop stage
reports, which read a full sign-off's output. The layout picture was not
drawn again. The other configurations were not laid out again. With the
setting off, their detailed routing stage skips the new step and runs the
same commands as before.
