First placed runs
=================

These runs took the whole block from synthesis through detailed placement at
the real clock, with scan flops, clock gates, 5% OCV, 10% on the SRAM macros
and the setup uncertainty of 28 ps.
Timing is at the slow corner with ideal clocks and placement parasitics.

Floorplan
---------

The floorplan stage sized the core from the synthesized netlist::

   netlist: 4431.0 um2 of cells, 334.5 um2 of scan growth, 7022.4 um2 in 9 macros
   core 208.98 x 104.49 um, die 217.62 x 108.81 um, utilization 54.0%
   channel 0: 280.7 um2 of logic, 13.3 um wide at 50% density
   field 128.96 um wide from x = 44.50, channels 15.12 um

The channels came out at the 15 um minimum, rounded up to 15.12 um.
The lanes got 40 um on each side of the field and the control strip 18 um
above it.

Layout
------

.. image:: place_first_layout.png

Lane 0 (blue) is placed west of the field and lane 1 (green) east of it, the
control units (purple) sit in the north strip, the bank channels (orange) fill
their channels, and the staging registers (red) sit on the west and east edges.
The placer found this arrangement from the pins and the macros alone, so no
placement region was needed.
Lane 1 reaches into the north strip as far as the middle of the die, where its
control and gain registers meet the table channel.

Congestion over the field
-------------------------

A trial global route of the placed database, with the platform's layer
adjustment of 0.25, had no overflow on any layer::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M6              385617         88243           22.88%             0 /  0 /  0
   Total          2719857        466431           17.15%             0 /  0 /  0
   picture: 558 nets cross the middle of the field on M6, 1312 tracks

.. image:: place_first_congestion_m6.png

The map shows the M6 use of each 1.08 um cell against its raw tracks: green
under 50%, yellow to 75%, orange to 90% and red above.
The busiest rows run along the north edge of the field, over bank stack 1, the
table and bank stack 2, where the wires from the north strip turn east and
west.
558 nets cross the middle of the field on M6, against about 500 in the
crossing budget, which is 51% of the 1,100 tracks left by the straps.
The budget holds, but the rows that carry the selected words are the ones to
watch after routing.

Worst paths
-----------

.. list-table::
   :header-rows: 1

   * - Slack (ps)
     - Cells
     - From
     - To
   * - 14.2
     - 9
     - ``grid_in_valid``
     - ``u_grid_in/beat_last``
   * - 16.9
     - 10
     - ``grid_in_valid``
     - ``u_grid_in/count``
   * - 22.8
     - 10
     - ``grid_in_valid``
     - ``u_sequencer/beat_count``
   * - 36.6
     - 15
     - ``u_lane_0/point_a_3``
     - ``u_lane_0/operand_4``
   * - 55.3
     - 15
     - ``u_lane_0/point_a_3``
     - ``u_lane_0/direct_4``
   * - 64.0
     - 16
     - ``u_lane_0`` multiplier product
     - ``u_lane_0/sum_7``
   * - 64.9
     - 12
     - ``lane_1_control``
     - ``u_lane_0/point_b_3``

The worst paths start at the ``grid_in_valid`` pin and run through the beat
counters of ``pme_grid_in`` and ``pme_sequencer`` without a register, so they
have 562 ps after the 375 ps input budget.
The lane's pre-adder stage (stage 4) adds, rounds and saturates in series
through 15 cells.
The control registers at the top reach the stage-3 registers of lane 0 across
the whole field.

Scan flop sizing
----------------

In the first run on this netlist the worst lane path started at a scan flop
that drove six loads and a buffer with eleven more::

   0.0    0.0 ^ g_two_lanes.u_lane_0/point_a_3[17]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
 172.9  172.9 ^ g_two_lanes.u_lane_0/point_a_3[17]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
 122.3  295.2 ^ g_two_lanes.u_lane_0/place3352/Y (BUFx2_ASAP7_75t_R)
               11.7   slack (MET)

Synthesis bars every ``SDF*`` cell, and the placement stages used the same list,
so timing repair could not size a scan flop beyond ``SDFHx1``.
The placement stages now take their own list, ``PLACE_DONT_USE``, which allows
the scan flops.

.. list-table::
   :header-rows: 1

   * - Run
     - Worst slack (ps)
     - Total negative slack (ps)
     - Lane stage 4 (ps)
     - Cell area (um2)
     - LVT share
   * - scan flops fixed at SDFHx1
     - 11.7
     - 0.0
     - 11.7
     - 4,718.2
     - 21.8%
   * - scan flops sized by repair
     - 14.2
     - 0.0
     - 36.6
     - 4,717.4
     - 21.7%

No cell is SLVT.

Not checked
-----------

The clock tree is not built, so skew, clock-gate timing and the port budgets
against the mean clock arrival are not judged yet.
Hold was not judged at the fast corner.
The slow-corner hold slack of 25.7 ps has ideal clocks.
The SRAM timing rests on their typical view, so every path into or out of a
bank is an estimate.
The congestion is from global routing only.
