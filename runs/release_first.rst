First release run
=================

This run was ``make signoff`` with 8 threads in a fresh clone of commit
1570a35, with the repair margins of 180, 170 and 160 ps and the move of
outlying port registers in the clock-tree stage.
It stopped in the ECO stage, and its logs were not kept, so the lines below
are those read from the logs while it ran.

Clock tree
----------

::

   cts: 325 clk port registers, mean clock arrival 366.5 ps
   cts: u_grid_in/beat_data\[10\]$_DFF_P_ at 411.9 ps is behind a clock gate, left

The grid-input beat registers, behind their own clock gate, reached their
clock 45 ps after the mean of the port registers, against the 46.85 ps that
sign-off allows, and the step moved 21 ungated port registers from 316 to
342 ps onto leaves near the mean.
A parallel run of the same commit with these registers on the free clock
(run route_v2) had a mean of 313.9 ps, and only two gated table-capture
flops (343.2 ps) lay more than 25 ps from it, both within the limit.
The registers went back to the free clock (commit 46dd010).

ECO
---

::

   eco: before     setup WNS      6.2 ps  TNS        0.0 ps  hold WNS slow    21.3 ps  fast    -3.6 ps  slew 12  cap 0  fanout 0
   eco: 16 cells added or resized
   [ERROR DRT-1231] Pin g_two_lanes.u_lane_0/direct_4\[30\]$_DFF_P_/D does not have access point
   Error: eco.tcl, 226 DRT-1231

The router stopped in its second optimization pass on the pin of a flop that
the ECO had not touched, beside a resized cell, whose net kept its old wire.
The ECO now clears the wires of every cell within 2 um of a changed cell, and
if the router still stops, it clears every wire and routes the whole block
again from its guides (commit 46dd010).

The ECO's count of nets to route again read 0 in this run and in run
route_m180, because repair had already removed the wires of the nets it
changed; detailed routing then routed those nets as unrouted ones.
