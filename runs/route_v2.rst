Margins and the free-clock grid input
=====================================

Run route_m180 placed the RTL of commit a0ead5a with the repair margins of
180, 170 and 160 ps and was stopped in its ECO stage once its routed stage
table was read.
Run route_v2 then built commit 46dd010 (grid input registers on the free
clock) in the working tree with 8 threads, side by side with the first
release run, and sign-off ran on it twice.

Stage tables
------------

Routed worst setup slack of each lane stage in ps, slow corner, extracted
parasitics.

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
   * - route_fence (margins 80, 40, 30)
     - 169.3
     - 39.5
     - 68.4
     - 18.7
     - 92.4
     - 66.9
     - 46.9
     - 76.9
     - 173.8
     - 155.1
   * - route_m180 (before its ECO)
     - 166.7
     - 176.4
     - 158.7
     - 139.9
     - 188.6
     - 159.8
     - 172.5
     - 177.1
     - 146.8
     - 48.7
   * - route_v2
     - 169.9
     - 174.8
     - 169.7
     - 167.5
     - 219.5
     - 175.1
     - 168.4
     - 173.4
     - 143.5
     - 76.0

With the margins, repair lifts the logic stages to the crossing stages'
level at the same cell area at placement (11,809 against 11,806 um2 of cells
and macros in a trial at 160 ps), mostly by moving cells to LVT.

Sign-off
--------

The first sign-off of route_v2 failed on one net::

   FAIL  electrical   11 of 13 items passed
   electrical slew/func/SS 3 pins over; worst u_channel_1/_1496_/C 0.3392 ns (at most 0.32)

The net ``g_two_lanes.result_high_1[7]`` runs from an INVx1 behind a lane
output flop across the field to both channels.
The ECO's own extraction had passed it, so the ECO now repairs to 272 ps,
15% under the library's limit (commit bb0cebd).
With that ECO, 134 to 135 cells changed and about 7,700 nets were routed
again, and the second sign-off ended in SIGNOFF PASS (29 checks, +37.3 ps
setup at SS, +6.0 ps hold at FF); it ran with ``--record`` and wrote
``runs/signoff.csv``, against which run release compares.
