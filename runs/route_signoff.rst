Second full run and the first sign-off
======================================

This run rebuilt the block from the RTL of commit c61b436 (the table merge
decoded by a case, and a 2.16 um gap between the two banks of each stack) in
a build folder of its own, with 8 threads, through synthesis, floorplan,
power grid, scan, placement, clock tree, routing, finish and the ECO stage,
and then ran the sign-off command on the result.

Flow
----

.. list-table::
   :header-rows: 1

   * - Step
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold WNS slow (ps)
     - Hold WNS fast (ps)
   * - clock tree, before repair
     - 0.0
     - 0.0
     - -41.3
     - -43.9
   * - clock tree, after repair
     - 15.3
     - 0
     - 17.3
     - 14.9
   * - global route, after repair
     - 6.2
     - 0
     - 11.6
     - 9.7
   * - routed and extracted, before the ECO
     - -20.5
     - -39.8
     - 17.6
     - 2.3
   * - sign-off, after the ECO
     - 11.8
     - 0
     - 17.4
     - 5.7

The gap between the stacked banks removed the four M4 spacing markers of run
route_first, and detailed routing ended with none::

   route: 0 detailed routing violations

On the extracted routed database five endpoints missed setup, the worst from
``lane_1_control`` across the macro field to lane 0's stage 3.
The ECO stage resized or added 7 cells and routed the changed nets again.
Its script stopped after writing its database, on a variable that a later
edit of the script had left unset, so the final database, netlist, SPEF and
GDS were written from the ECO database by the finish script by hand, with the
same settings as the make target.

Sign-off
--------

::

   PASS  slack        36 of 36 items passed
   PASS  drc          3 of 3 items passed
   PASS  rtl          6 of 6 items passed
   PASS  ir           2 of 2 items passed
   SIGNOFF PASS gyeongju_pme: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, func at SS
     - +11.8 ps
   * - hold slack, FF
     - +5.7 ps
   * - placed cells (without fill and taps)
     - 38,922
   * - cell area
     - 5,187 um2
   * - utilization (cells, taps and macros over the core)
     - 56.4%
   * - core
     - 208.98 x 104.49 um
   * - power on the workload run
     - 74.3 mW, 55.1 mW of it in the macros
   * - static IR drop
     - 0.98% (6.9 mV)
   * - clock skew, port skew
     - 71 ps, 31 ps
   * - lines and branches covered
     - 99.0%, 99.0%
   * - mutants caught
     - 93% of all, 80% in control logic

The drop is fed over all the M7 straps, which are the block's supply pins, so
it leaves out the chip grid above M7.
Every figure that rests on the SRAMs is an estimate, because both macros have
a typical view only.

The project's own checks on the same database:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - scan shift through all nine chains (563 to 564 and 84 flops)
     - pass, 576 bits
   * - four-state reset test on the final netlist
     - pass, no control output unknown in 531 checks
   * - SLVT share
     - pass, 0% (21.4% LVT)
   * - lane stage slack spread, stages 2 to 10
     - **fail**, 386 ps against 90 ps
   * - clock skew and insertion at both corners
     - clk 92 to 254 ps at SS, 52 to 146 ps at FF

The stage table::

   stage   registers     worst ps  worst endpoint
   2             256        398.2  u_channel_0/odd_word[50]$_DFF_P_/D
   3             244         11.8  g_two_lanes.u_lane_0/point_b_3[24]$_DFF_P_/D
   4             348         35.1  g_two_lanes.u_lane_1/coefficient_4[47]$_DFF_P_/D
   5             560         80.7  g_two_lanes.u_lane_1/g_multiplier[1].u_mult/partial_sum[20]$_DFF_P_/D
   6             336        174.0  g_two_lanes.u_lane_1/g_multiplier[2].u_mult/product[31]$_DFF_P_/D
   7             148         58.4  g_two_lanes.u_lane_1/sum_7[31]$_DFF_P_/D
   8             150         66.1  g_two_lanes.u_lane_1/low_8[25]$_DFF_P_/D
   9             132         85.5  g_two_lanes.u_lane_0/result_peak$_SDFF_PP0_/D
   10            256        117.7  u_channel_1/write_data[28]$_DFF_P_/D

Stage 2 holds only the 2:1 parity selection inside a channel, and stage 6 only
the final adder of the multiplier, while stage 3 carries the crossing of the
field and stage 4 the pre-adder with its rounding and saturation.
Balancing them needs logic moved between stages in the RTL: the channel
selection before the crossing, and part of the multiplier's reduction tree
into its second stage.
That is the next RTL change.
