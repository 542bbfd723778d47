Routed run of the fenced feeds
==============================

This run took the database of run place_fence (RTL of commit 45ed938, repair
margins of 80, 40 and 30 ps in placement, after the tree and at global
route) through the clock tree, routing, finish and the ECO stage with 8
threads, and sign-off then ran on the result from a checkout of commit
e3ea20f.
The clock tree to the final database took 38 minutes.

Flow
----

.. list-table::
   :header-rows: 1

   * - Step
     - Setup WNS (ps)
     - Hold WNS slow (ps)
     - Hold WNS fast (ps)
   * - clock tree, after repair
     - 40.8
     - 16.1
     - -0.9
   * - global route, after repair
     - 30.2
     - 9.0
     - 10.1
   * - routed and extracted, before the ECO
     - 18.7
     - 13.9
     - 4.6

Detailed routing ended with no violation, and the ECO stage found nothing to
repair::

   route: 0 detailed routing violations
   eco: before     setup WNS     18.7 ps  TNS        0.0 ps  hold WNS slow    13.9 ps  fast     4.6 ps  slew 0  cap 0  fanout 0
   eco: nothing to repair, build/flow_fence/6_5_eco.odb is a copy of the routed database

Lane stages
-----------

The routed stage table (slow corner, extracted parasitics)::

   stage   registers     worst ps  worst endpoint
   2             256        169.3  u_feed_1/even_word[1]$_DFF_P_/D
   3             308         39.5  g_two_lanes.u_lane_0/negated_b_imaginary_3[15]$_DFF_P_/D
   4             348         68.4  g_two_lanes.u_lane_0/direct_4[17]$_DFF_P_/D
   5             560         18.7  g_two_lanes.u_lane_0/g_multiplier[3].u_mult/partial_sum[11]$_DFF_P_/D
   6             336         92.4  g_two_lanes.u_lane_0/g_multiplier[3].u_mult/product[31]$_DFF_P_/D
   7             148         66.9  g_two_lanes.u_lane_0/sum_7[33]$_DFF_P_/D
   8             150         46.9  g_two_lanes.u_lane_0/low_8[35]$_DFF_P_/D
   9             132         76.9  g_two_lanes.u_lane_0/result_high[5]$_SDFF_PP1_/D
   10            256        173.8  u_channel_1/write_data[1]$_DFF_P_/D

   stage_slack: spread 155.1 ps, limit 90.0 ps

Against placement, the tree and routing took 45 to 81 ps from every stage,
so a repair margin of 80 ps in placement left the shortest stages at 19 to
47 ps once routed.
The next run raised the margins to 180, 170 and 160 ps.

Sign-off
--------

::

   FAIL  clocks       14 of 16 items passed
   SIGNOFF FAIL gyeongju_pme (not signed off): 26 passed; failed: clocks, record

* ``port_skew/func/SS/clk``: 66.1 ps against 46.85 ps,
  ``u_channel_0/read_capture[81]`` at 0.3689 ns against a mean of
  0.3028 ns, 27 of 324 port registers over.
  That flop ends scan chain 1, so it counts as a port register, and its leaf
  also carries an SRAM clock pin.
  The clock-tree stage now moves every ungated port register more than 25 ps
  from the mean onto a nearby leaf near the mean (commit 1570a35).
* ``record``: the synthesized cells (34,595) and the wire length
  (298,433 um) are no longer within 2% of the figures recorded from run
  route_signoff, as expected after the RTL change.
  The record is taken again from the release run.
* The lock check could not compare from that checkout, which has no lock
  folder beside it; the release run compares it.

Everything else passed, among it setup at SS (+18.7 ps), hold at FF
(+3.0 ps), 0 DRC markers, LVS, IR drop and 73.6 mW on the workload.
