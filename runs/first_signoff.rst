First full sign-off runs
========================

Two full runs of the sign-off command were made on routed layouts of the
frozen RTL, the first on the layout of commit ``bf8d826`` and the second on
that of commit ``a7cf250``.

First run
---------

Every check passed but three:

.. code-block:: text

   FAIL  structure    4 of 6 items passed
           fail constant_output: 2 constant outputs not listed under [[allow]] what = "constant_output": s_axi_bresp[0], s_axi_rresp[0]
           fail unread_input: 4 unread inputs not listed under [[allow]] what = "unread_input": s_axi_araddr[0], s_axi_araddr[1], s_axi_awaddr[0], s_axi_awaddr[1]
   FAIL  drc          3 of 4 items passed
           fail rule/npc.2: 10 of 'npc.2 : min. npc spacing, should be manually merged if less than : 0.27um' at (1427.92, 714.20) in carrier_recovery, ...
   ERROR record       0 of 1 items passed
           error run: runs/signoff.csv has no row for carrier_recovery-base: run once with --record, and commit it

The structure items are features of the design: the slave answers only OKAY
or SLVERR, whose low bit is 0, and the register map is word-addressed, so
the byte offset is not decoded. Both are now listed with that reason. Every
npc.2 marker was an ``and2_0`` abutting an ``o21ai_0``, ``o21ai_1`` or
``buf_1``, whose NPC shapes end 0.16 um apart across the shared edge, so
``and2_0`` joined the cells that synthesis and repair may not use. The
figures were recorded with ``--record`` on the second layout.

The first run also fed the IR-drop solver over the whole met5 straps,
because the straps are the block's supply pins, and read 0.06%. The chip
joins the straps only at their west and east ends, so the configuration now
names those 141 points, generated from the routed layout, and the drop is
0.39%.

Second run
----------

Thirty checks passed, DRC and LVS among them, and only the record check
failed:

.. code-block:: text

   PASS  lvs          11 of 11 items passed, 2052 s
   PASS  drc          3 of 3 items passed, 3526 s
   FAIL  record       12 of 13 items passed, 0 s
           fail listed: 4 figures are not in runs/signoff.csv (--record writes them): excepted_endpoints, exceptions, max_delays_ns, timed_endpoints
   SIGNOFF FAIL carrier_recovery-base (not signed off): 30 passed; failed: record

The main figures had been recorded from partial runs on the same layout
while this run was going, but those runs left out the constraint checks. A
run of the sdc, exceptions and constrained checks with ``--record`` on the
same layout wrote the four figures. A full run that compares them has not
been made yet.

====================== ============ ============
Figure                 First run    Second run
====================== ============ ============
setup slack (ns)       +0.277       +0.822
hold slack (ns)        +0.225       +0.164
IR drop                0.06%        0.39%
power (mW)             108.9        106.6
cells after synthesis  44,529       44,404
DRC markers            10           0
====================== ============ ============

The setup slack rose because the flow's setup margin before routing went
from 0.1 to 0.3 ns after fill and the reset tree's antenna diodes had eaten
the slack of the 6.0 ns reset bound. Not judged by the command and checked by
the project's own scripts instead: the floorplan and scan targets and the
scan shift through every chain, both on the routed layout, and the
four-state reset check.
