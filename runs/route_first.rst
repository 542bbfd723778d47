First run from placement to GDS
===============================

The back-end stages (clock tree, routing, finish, ECO and views) ran on a copy
of the database of run place_first, with 8 threads.
It was the first run to reach a GDS, and it settled three things: how the SRAM
clock pins are clocked, which filler cells the finish stage uses, and that the
stacked grid banks break the M4 spacing rule.

Clock tree and hold repair
--------------------------

The nine SRAM clock pins were detached before the tree was built and then
connected to the nearest leaf net of the free-running ``clk`` tree, 1.8 to
7.5 um from its driver::

   cts: u_channel_0/u_bank_0/u_ram/clk on clknet_leaf_9_clk_regs, 2.6 um from its driver
   cts: u_table/u_ram/clk on clknet_leaf_118_clk_regs, 4.7 um from its driver

Hold repair after the tree found 1,436 failing endpoints and inserted 2,352
buffers.
None of them drive an SRAM pin.
Of the loads of the buffers named ``hold*``, 729 are scan inputs (``SI``) and
107 functional data inputs, so most of the hold work is on the scan chains,
where neighbouring flops sit on clock branches with different latencies.
The ``clk`` latency at the slow corner spans 142 to 255 ps on the routed
design, because the registers behind the clock gates are clocked later than
the free-running ones.

Fillers
-------

The first finish stage stopped in filler placement::

   [ERROR DPL-0050] No fillers found for LVTN.

The block uses RVT and LVT cells, and a filler must match the implant of the
cells beside it.
The finish and ECO stages now take the plain fillers of every threshold voltage
whose library is in the database.
Decap cells are still left out after routing, since their M1 shapes can break
spacing to routed wires.

Routing
-------

Global routing had no overflow on any layer.
The highest use was 34.7% on M2 and 32.5% on M3, with 20.6% on M6, the only
east-west layer over the macro field, so the layer adjustments (0.5 on M2,
0.35 on M3, 0.25 on M4 and M5, 0.2 on M6 and M7) were kept.
Detailed routing converged to four violations in its third iteration and kept
them to the end::

   violation type: Metal Spacing
   	srcs: inst:u_channel_0/u_bank_0/u_ram net:u_channel_0/read_data\[64\]
   	bbox = (61.1920, 44.1600) - (61.2160, 44.2080) on Layer M4

The two banks of each stack abut at y = 44.16 um.
Pin ``rd_out[0]`` of the upper bank lies 48 nm above its lower edge, and the
lower bank's M4 obstruction reaches that edge, while M4 needs 72 nm between a
wide shape and a minimum-width one.
The floorplan must leave a gap between the two banks of a stack, one row
(0.27 um) being enough.
Nothing in the routing stage can mend it.

Results
-------

.. list-table::
   :header-rows: 1

   * - Step
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold WNS slow (ps)
     - Hold WNS fast (ps)
   * - after the tree, before repair
     - -29.3
     - -467.4
     - -44.3
     - -35.5
   * - after repair, placement parasitics
     - 11.3
     - 0
     - 22.3
     - 14.0
   * - global route, before repair
     - -19.8
     - -113.2
     - 11.9
     - -4.9
   * - global route, after repair
     - 5.1
     - 0
     - 20.0
     - 10.0
   * - routed, extracted
     - 9.9
     - 0
     - 18.8
     - 1.1

With extracted parasitics the ECO stage found nothing to repair and copied the
database unchanged.
The routed block has 38,598 cells (8,143 LVT, no SLVT) with 5,150 um2 of cell
area, and 349,994 um of global-route wire.

The lane stage slacks on the routed design spread over 254 ps against the
90 ps allowed: stage 2 (channel output) has 264 ps and stage 6 (products)
167 ps, while stage 3 (lane input) has 9.9 ps and stage 4 (pre-adder) 11.8 ps.
That is a miss for the RTL, which must move logic between stages.

What was not checked
--------------------

This run used the database of place_first and a copy of the functional SDC
taken at that time, so its figures are not those of the current RTL.
Sign-off was not run on it.
All figures rest on the SRAMs' typical-only model and are estimates.
