Lane feeds and the lane stage balance at placement
==================================================

Run route_signoff left the lane stages 386 ps apart (stage 2 +398 ps, stage 3
+12 ps).
These runs moved logic between the lane stages and placed the block each time,
judging the stage table at placement with ideal clocks and placement
parasitics (``stage_slack.tcl`` with ``SLOW_SPEF=placement``), before any
routing.
Each run went from synthesis to detailed placement with 4 or 8 threads in a
build folder of its own.

Cause
-----

The worst stage-3 path of run route_signoff started at ``lane_1_control``
and ended in lane 0.
The synthesized netlist of that RTL has only three ``lane_0_control`` flops,
the twiddle-index bits, which differ between the lanes::

   lane_0_control[4]$_DFF_P_ ... lane_0_control[6]$_DFF_P_
   lane_1_control[0]$_DFF_P_ ... lane_1_control[14]$_SDFF_PP0_

Yosys merged every other bit of the two copies, because they have the same
input, so one register beside lane 1 drove the operand selection of both lanes
across the field.
Stage 2, in contrast, held only the 2:1 parity selection inside each channel.

Changes
-------

* Each lane has its own feed (``pme_lane_feed``), which registers the lane's
  control and selects between the two channels' words.
  The feeds are separate instances, so synthesis keeps both copies.
  The channel selection now comes a cycle early from the address generator.
* Stage 3 negates the second point, so that the pre-adder adds the halving's
  rounding bit as a carry instead of through an incrementer.
* The twiddle table holds the conjugate, so no negation follows the lookup.
* Setup repair aims at 80 ps in placement (``PLACE_SETUP_MARGIN``).
* The feeds are fenced at the field's edge on their lane's side.

Stage tables
------------

Worst setup slack of each balanced stage in ps, slow corner, ideal clocks.

.. list-table::
   :header-rows: 1

   * - Run
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
     - 9
     - 10
     - Spread
   * - place_feed
     - 284.9
     - 133.9
     - 29.1
     - 87.4
     - 163.8
     - 23.3
     - 31.1
     - 103.2
     - 161.5
     - 261.6
   * - place_margin80
     - 284.9
     - 133.9
     - 73.5
     - 87.4
     - 163.8
     - 84.3
     - 82.2
     - 103.2
     - 161.5
     - 211.5
   * - place_seed
     - 310.7
     - 78.6
     - 77.5
     - 76.4
     - 29.6
     - 80.0
     - 80.1
     - 80.0
     - 206.5
     - 281.1
   * - place_unload0
     - 298.8
     - 96.1
     - 86.0
     - 85.7
     - 179.1
     - 90.9
     - 89.1
     - 135.7
     - 167.4
     - 213.2
   * - place_fence
     - 250.1
     - 82.9
     - 111.9
     - 82.7
     - 96.7
     - 85.0
     - 86.4
     - 132.0
     - 220.2
     - 167.4

* place_feed: the feeds alone, repair margin 10 ps.
  Stages 4, 7 and 8 were left with 23 to 31 ps; the paths show a weak
  inverter behind each scan flop's QN (85 to 109 ps at fanout 5 to 7).
* place_margin80: the same netlist, placed again and repaired with an 80 ps margin, lifted
  those stages to 73 to 84 ps at no measurable area (11,802 against
  11,801 um2 of cells and macros).
* place_seed: the negated second point and the carry-in pre-adder, plus the
  butterfly product sums moved into stage 6 as a 4:2 reduction of the two
  multipliers' carry-save pairs.
  Stage 6 fell to +29.6 ps, so the product sums went back to stage 7.
  This run also started the lanes and feeds on their own sides of the field,
  but the placer's conjugate-gradient initial placement still ran
  (``GPL-0005``) from those positions and put lane 0 east again, so the seeds
  were taken out of the script.
* place_unload0: the unload taken from lane 0's feed, to test whether the
  output staging pulls the lanes.
  The lanes changed sides, but both feeds stayed in channel 1 (feed 0 at
  x = 146 um with lane 0 at x = 35 um), and lane 0's operands crossed the
  field in stage 3.
  The unload went back to lane 1's feed.
* place_fence: each feed fenced in a strip at the field's edge on its lane's
  side (``FEED_DENSITY`` 0.4, 2.6 um wide)::

     feed 0: 75.3 um2 of logic, fenced in x 39.47 to 42.06
     feed 1: 75.3 um2 of logic, fenced in x 175.02 to 177.62

  Stages 3 to 9 lie between 82.7 and 132.0 ps, and the two crossing stages
  stand above them: stage 2 at 250.1 ps and stage 10 at 220.2 ps.

.. image:: place_fence_layout.png

Lane 0 (blue) is west of the field and lane 1 (green) east of it, each with
its feed (black) in the strip along the field's edge.
A few repair buffers of the feeds' nets, which join no fence, sit in the
channels.

Result
------

Placement spread went from 261.6 ps to 167.4 ps.
The remaining spread comes from the two crossing stages, which carry the
whole width of the field, against stages whose logic is already short.
Placement figures are estimates; the routed table is the one that the
specification judges (run route_fence).
