Gyeongju-PME integration notes
==============================

``gyeongju_pme`` is hardened as one flat ASAP7 block, 217.08 um wide and
108.54 um tall, with nine SRAM macros in the middle of the core and its signal
routing on M1 to M7.
It abuts the spreading unit on the west edge and the interpolation unit on the
east edge, and takes its clocks, resets, control port and scan ports on the
north edge.
The ports and their protocols are given in *Gyeongju-PME interface*.

Every figure below comes from run release_1_2_2 (*Release 1.2.2*), which
built the committed views and ended in SIGNOFF PASS, unless a section or row
says otherwise.
The last section names the command that makes each figure, so that you can
repeat it on a later layout.
Figures that rest on the SRAM timing or power models are estimates, because
both macros have a typical view only.

Clocks
------

The table gives the clock insertion delay from each clock pin to the clock
pins of the block's registers.
Earliest and latest include the 5% on-chip variation of the constraints, so
earliest is taken with the early derate and latest with the late derate.
The port budgets of the hand-off constraints count from the mean clock
arrival of the registers at the ports, so balance the chip's tree to the last
column when the abutting units' registers must meet those budgets.

.. list-table::
   :header-rows: 1

   * - Clock
     - Corner
     - Earliest (ps)
     - Latest (ps)
     - Mean at the port registers (ps)
   * - ``clk``
     - SS
     - 279.4
     - 357.3
     - 315.0
   * - ``clk``
     - FF
     - 162.0
     - 219.2
     - 185.6
   * - ``cfg_clk``
     - SS
     - 102.2
     - 123.4
     - 112.3
   * - ``cfg_clk``
     - FF
     - 59.5
     - 71.8
     - 65.3

The tree stage balances the 24 gated trees of ``clk`` against its
free-running tree, and the route stage then pads the branches that still
arrive early on global routes with buffer chains ahead of their own clock
cells, 180 stages in all (*Gyeongju-PME specification*, section Clock tree).
The pads raise the insertion of the early branches toward the latest.
At SS ``clk`` reaches its pins between 279.4 and 357.3 ps, against 243.3 to
380.1 ps in Release 1.2 and 296.3 to 387.8 ps in Release 1.2.1.
At SS the five latest arrivals reach 357.1 to 357.3 ps, at four gain
registers of lane 0's stage 3 (``g_two_lanes.u_lane_0/gain_3[5]``, ``[7]``,
``[8]`` and ``[9]``) and one register of its stage 4 (``direct_4[29]``).
The earliest arrival, 279.4 ps, is in the free-running tree.
Of the 4,525 ``clk`` register and macro clock pins, 4,099 have their latest
SS arrival between 300 and 350 ps and 426 between 350 and 400 ps.

``make clock-report`` gives each tree of ``clk`` by the clock gate output
that drives it, at SS in run release_1_2_2:

::

   tree                                   pins   earliest     latest     spread
   free-running                           2073      279.4      354.6       75.1
   g_two_lanes.u_lane_0/clk_4              166      292.4      357.1       64.7
   g_two_lanes.u_lane_0/clk_5              272      281.5      351.6       70.1
   g_two_lanes.u_lane_0/clk_6              160      284.0      343.8       59.8
   g_two_lanes.u_lane_0/clk_7               68      282.8      339.9       57.1
   g_two_lanes.u_lane_0/clk_8               72      285.8      343.4       57.7
   g_two_lanes.u_lane_0/clk_9               64      284.4      344.5       60.1
   g_two_lanes.u_lane_0/clk_gain            32      298.2      357.3       59.1
   g_two_lanes.u_lane_0/clk_point_a         32      297.6      356.6       59.0
   g_two_lanes.u_lane_0/clk_point_b         32      291.6      344.9       53.3
   g_two_lanes.u_lane_1/clk_4              166      279.5      348.5       69.0
   g_two_lanes.u_lane_1/clk_5              272      279.9      347.0       67.1
   g_two_lanes.u_lane_1/clk_6              160      281.2      350.0       68.8
   g_two_lanes.u_lane_1/clk_7               68      282.2      341.4       59.1
   g_two_lanes.u_lane_1/clk_8               72      281.9      352.7       70.8
   g_two_lanes.u_lane_1/clk_9               64      293.2      351.9       58.7
   g_two_lanes.u_lane_1/clk_gain            32      287.9      346.6       58.6
   g_two_lanes.u_lane_1/clk_point_a         32      289.9      347.8       57.9
   g_two_lanes.u_lane_1/clk_point_b         32      290.1      348.0       58.0
   load_clk                                128      282.4      344.5       62.1
   table_clk                               192      282.4      355.1       72.7
   u_pot_out/data_clk                      134      281.7      354.3       72.6
   u_regs/access_clk                        42      291.7      349.8       58.1
   u_regs/merge_clk                        128      289.2      349.9       60.7
   u_regs/read_clk                          32      289.0      347.6       58.6

The spread of ``clk`` at SS, the latest arrival with the late derate less
the earliest with the early derate, is 77.9 ps (279.4 to 357.3 ps), within
the specification's target of 100 ps, against 245.0 ps in Release 1.1,
136.8 ps in Release 1.2 and 91.5 ps in Release 1.2.1.
Each tree spans 53.3 to 75.1 ps, the free-running tree the most.
The port registers reach their clock within 12.6 ps of their mean at SS (the
sign-off's port skew check), so the spread costs only margins inside the
block, which the sign-off times on the block's own tree.
The port budgets count from the mean in the last column of the first table.

The two clocks are asynchronous, and the block holds every crossing between
them itself.

Pins
----

Every signal pin is a 0.024 um square on the die edge, on M4 on the west and
east edges and on M5 on the north edge.
The south edge has no pins.
The map below is generated by ``make pin-map`` from the routed database of
run release_1_2_2, and is pasted here as printed.
It is the same as the map of Release 1.1, Release 1.2 and Release 1.2.1.
Positions are the pin centres, in um from the south-west die corner along the
edge (south to north on the west and east edges, west to east on the north
edge).
Every bus runs in index order, with bit 0 at the south or west end.

::

   group          edge   layer   pins      first       last         pitch um order      pin um
   grid_in_valid  west   M4         1      2.412      2.412                - -          0.024x0.024
   grid_in_grant  west   M4         1      3.228      3.228                - -          0.024x0.024
   grid_in_data   west   M4       128      4.044    106.140   0.768 to 0.816 [0] south  0.024x0.024
   cfg_clk        north  M5         1     11.388     11.388                - -          0.024x0.024
   cfg_rst_n      north  M5         1     12.492     12.492                - -          0.024x0.024
   cfg_req        north  M5         1     13.548     13.548                - -          0.024x0.024
   cfg_we         north  M5         1     14.604     14.604                - -          0.024x0.024
   cfg_ack        north  M5         1     15.708     15.708                - -          0.024x0.024
   cfg_addr       north  M5        12     16.764     28.572   1.056 to 1.104 [0] west   0.024x0.024
   cfg_wdata      north  M5        32     29.628     62.844   1.056 to 1.104 [0] west   0.024x0.024
   cfg_rdata      north  M5        32     63.948     97.164   1.056 to 1.104 [0] west   0.024x0.024
   clk            north  M5         1    106.380    106.380                - -          0.024x0.024
   rst_n          north  M5         1    110.700    110.700                - -          0.024x0.024
   scan_en        north  M5         1    121.692    121.692                - -          0.024x0.024
   scan_in        north  M5         9    126.252    162.828   4.560 to 4.608 [0] west   0.024x0.024
   scan_out       north  M5         9    167.388    203.964   4.560 to 4.608 [0] west   0.024x0.024
   pot_out_valid  east   M4         1      2.412      2.412                - -          0.024x0.024
   pot_out_exp    east   M4         6      3.180      7.068   0.768 to 0.816 [0] south  0.024x0.024
   pot_out_data   east   M4       128      7.836    106.188   0.768 to 0.816 [0] south  0.024x0.024

The pitch of a bus varies by 0.048 um, because each pin is put on the nearest
0.048 um step of an even spread.
The LEF leaves one track of clearance around each signal pin open on the
pin's layer, so that the chip router can reach it.

Power
-----

Supply pins
~~~~~~~~~~~

The block's supply pins are its M7 straps.
Nothing is drawn above M7, because M8 and M9 belong to the chip grid, and you
may route chip signals over the block on those layers.
Inside the block the M7 straps feed M6 and M5 straps on a 5.4 um pitch and the
M1 and M2 rails of every row, and each SRAM has its own M5 straps on its M4
supply pins.

.. list-table::
   :header-rows: 1

   * - Net
     - Layer
     - Straps
     - Direction
     - Width (um)
     - First centre, x (um)
     - Pitch (um)
     - Extent, y (um)
   * - VSS
     - M7
     - 20
     - vertical
     - 0.544
     - 6.320
     - 10.8
     - 2.151 to 106.389
   * - VDD
     - M7
     - 20
     - vertical
     - 0.544
     - 7.408
     - 10.8
     - 2.151 to 106.389

The power grid script places the strap pairs with a width of 0.544 um, a
spacing of 0.544 um between the VSS and VDD strap of a pair, a pitch of
10.8 um and an offset of 2.0 um, and the table gives where they ended up.

The chip grid
~~~~~~~~~~~~~

Run your M8 straps east to west across the block between y = 2.151 um and
y = 106.389 um, where the M7 straps are, and drop V7 cuts wherever an M8 strap
crosses an M7 strap of its own net.
Reach every one of the 40 straps at points spread along its length, because
the block's figure assumes each strap is held at the supply over its whole
length.

In run release_1_2_2 the block's static drop was 0.78% on VSS and 0.91% on
VDD at 0.7 V against the specification's 2% per rail.
The drop in M8 and M9, in the V7 cuts, and along each M7 strap between the
chip's cuts therefore falls in the chip's share and must be added to the
block's figure.
On the workload test the block draws 73.5 mW at the typical corner, of which
55.2 mW is the macros' figure below.

Macro power
~~~~~~~~~~~

The sign-off adds the specification's stated macro power to the power that
each macro's Liberty model gives on the workload, and feeds the sum to the
drop analysis.
The table gives the figures of run release_1_2_2.

.. list-table::
   :header-rows: 1

   * - Macro
     - Instances
     - Liberty on the workload (mW)
     - Stated (mW)
     - Used for the drop (mW)
   * - ``fakeram_256x64`` (grid bank)
     - 8
     - 3.02 each, 3.03 in ``u_channel_0/u_bank_1``
     - 3.0
     - 6.02 each, 6.03 in ``u_channel_0/u_bank_1``
   * - ``fakeram_256x128`` (influence table)
     - 1
     - 3.01
     - 4.0
     - 7.01

The drop was therefore computed with about twice the macro power that the
specification assumes.

SRAM models
-----------

Both macros have one Liberty view, at the kit's typical conditions (0.7 V,
25 C), and no layout.
The constraints use that view at SS and at FF, with a 10% derate on the
macros in place of the 5% on the cells.
Every figure that involves a macro pin rests on it: the setup of the read
capture and of the bank writes, the hold at the bank and table inputs (which
holds the block's worst hold slack), the Liberty part of the macro power and
the static drop.
DRC and LVS take the macros as black boxes with their LEF pins.
When the real SRAMs and their corner views arrive, repeat the hold classes
below and the sign-off before you rely on any of these figures.

Resets
------

Both resets are asynchronous, active low, and synchronized inside the block
in every clock domain that uses them, so you can assert and release them at
any time relative to either clock.
Bring the block up as follows:

1. Start ``clk`` and ``cfg_clk``, and keep both running for the whole
   sequence.
2. Assert ``rst_n`` and ``cfg_rst_n``.
3. Hold each low for at least its minimum low time.
4. Release them in either order.

The control reset clears HOLD, so after both resets the engine raises the
grant without a control access.
A core reset cuts an output grid without a marker, so the interpolation unit
must restart its beat count with ``rst_n``.
What each reset does at the ports, its minimum low time, the exact clock
edges at which it takes and loses effect, and when the clocks must run are
given in *Gyeongju-PME interface*, section Resets.
The ``scan_out`` pins follow the last flop of each chain in every mode, and
carry no meaning outside scan shift.

Hold margin for flat timing
---------------------------

The table gives the hold slack that is left at each class of endpoint in run
release_1_2_2, with the sign-off's parasitics at SS, TT and FF.
The functional and the shift constraints gave the same figures in every
class at every corner.

.. list-table::
   :header-rows: 1

   * - Class
     - Endpoints
     - SS (ps)
     - TT (ps)
     - FF (ps)
     - Below 20 ps at FF
     - Worst endpoint
   * - SRAM pins
     - 730
     - 91.2
     - 45.4
     - 16.4
     - 29
     - ``u_channel_1/u_bank_1/u_ram/addr_in[7]`` at FF,
       ``u_channel_1/u_bank_2/u_ram/wd_in[30]`` at SS and TT
   * - port registers
     - 582
     - 44.1
     - 25.5
     - 14.4
     - 31
     - ``u_grid_in/beat_data[13]$_DFF_P_/D`` at FF,
       ``u_cfg_port/held_write_data[14]$_DFFE_PP_/D`` at SS and TT
   * - synchronizers
     - 7
     - 66.1
     - 42.1
     - 25.3
     - 0
     - ``u_core_reset_sync/second_stage$_DFF_P_/D`` at SS and FF,
       ``u_cfg_reset_sync/second_stage$_DFF_P_/D`` at TT
   * - lane stages
     - 2956
     - 43.7
     - 26.6
     - 18.2
     - 4
     - ``g_two_lanes.u_lane_0/direct_7[13]$_DFF_P_/D``
   * - scan paths
     - 4597
     - 41.5
     - 28.9
     - 13.6
     - 8
     - ``g_two_lanes.u_lane_1/gain_3[18]$_DFF_P_/SI`` at TT and FF,
       ``g_two_lanes.u_lane_0/low_8[15]$_DFF_P_/SI`` at SS
   * - other
     - 1253
     - 51.9
     - 30.6
     - 20.2
     - 0
     - ``u_addr_gen/write_address[3]$_DFF_P_/D`` at FF,
       ``u_addr_gen/write_field_delay[2][6]$_DFF_P_/D`` at SS and TT

An endpoint falls in the first class that fits, in this order: SRAM pins, the
scan input of any flop, synchronizer stages, port registers (the registers
that a port reaches through logic alone, and the output ports), the lane
registers with the lane feeds and the channels' read capture and write
registers, and the rest.
No endpoint is under 20 ps at SS or TT.
The worst slack of the block, 13.6 ps at FF, is at the scan input of a lane
register (``g_two_lanes.u_lane_1/gain_3[18]``), and the worst data input
keeps 14.4 ps (``u_grid_in/beat_data[13]``).
The worst SRAM pin keeps 16.4 ps at FF, and its figure is an estimate.
Every class keeps the specification's floor of 10 ps at every corner, which
leaves room for the 4 to 6 ps by which flat timing of a block inside a chip
has read hold worse than the block alone on this kit.

Paths inside the block are timed on its own clock tree, so flat timing at the
chip changes them only through its derates, its hold uncertainty and its
corners.
Any hold uncertainty that you apply beyond the block's 8 ps comes straight out
of these margins, and the thinnest internal margin is 13.6 ps at FF.

The port registers are timed against a minimum input and output delay of 0
from the mean clock arrival of the port registers.
At the chip, an abutting unit's launch may therefore lead that mean arrival by
no more than its own clock-to-output and wire delay plus 14.4 ps at FF.
At the outputs the worst hold slack at FF in the functional mode is 55.9 ps
(``cfg_rdata[10]``), which is what the capture registers of the abutting
units may need in hold time and clock lag together.
The scan outputs keep 64.7 ps or more (``scan_out[7]``).

The flow repairs hold to 0 ps at the clock tree, 22 ps at global routing and
12 ps in the ECO, at SS and at FF alike, and the ECO checks its result on the
extracted layout at both corners in both modes (*Gyeongju-PME
specification*, section Hold margin).
Scan links are repaired first, with HB4xp67 delay cells on the scan input
(SI) alone, so that the delay that a scan link needs never lies on a
functional path.
In run release_1_2_2 the block holds 2,420 hold buffers (``make
hold-buffers``).
Of these, 2,089 come from the general repair of the stages and 331 are the
delay cells of scan links, and the ECO's patches after its extracted checks
added none.

.. list-table::
   :header-rows: 1

   * - What they finally drive
     - Hold buffers
   * - logic on the way to a register
     - 1,663
   * - scan inputs only
     - 343
   * - SRAM inputs
     - 264
   * - flop data pins directly
     - 150
   * - a scan enable
     - 0
   * - a scan input and functional pins
     - 0

.. list-table::
   :header-rows: 1

   * - Cell
     - Hold buffers
   * - ``BUFx2_ASAP7_75t_R``
     - 2,070
   * - ``BUFx2_ASAP7_75t_L``
     - 17
   * - ``BUFx3_ASAP7_75t_L``
     - 1
   * - ``BUFx6f_ASAP7_75t_L``
     - 1
   * - ``HB4xp67_ASAP7_75t_R``
     - 331

A buffer is counted by the pins that it reaches through any further hold
buffers.
Of the 343 that feed scan inputs only, 331 are the HB4xp67 cells, and the
other 12 are buffers of the general repair.
Removing a delay cell from a scan link in a later change costs that link its
hold margin in shift and in the functional mode alike, since the scan flops'
hold check on the scan input applies whatever the scan enable.

Scan
----

The block has nine scan chains, each from ``scan_in[n]`` to ``scan_out[n]``,
and ``scan_en`` switches every scan flop to its scan input.
Chains 0 to 7 hold the ``clk`` flops and chain 8 the ``cfg_clk`` flops, so no
chain crosses a clock.
The first stage of each of the five synchronizers is a plain flop and is not
scanned.
The scan shift script traced the chains on the final netlist of run
release_1_2_2 before its simulation, and ``make pin-map`` found the same
lengths on the routed database:

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Flops
   * - 0 to 6
     - ``clk``
     - 564 each
   * - 7
     - ``clk``
     - 565
   * - 8
     - ``cfg_clk``
     - 84

The scan stage links the chains by placement, and once the tree is built
the clock tree stage stitches them again.
It orders each clock's flops by the clock leaf that drives them, the leaves
along a snake over their centroids and the flops of a leaf along a snake of
their own, and cuts the order into chains of equal length.
Consecutive flops of a chain therefore mostly share a clock leaf, and a link
needs hold delay only where the chain passes from one leaf to the next.
Each flop drives the next one's scan input from its inverted output, so the
data inverts at every flop, and chain 7, whose length is odd, returns its
input inverted.

In shift mode ``scan_en`` is held at 1, which also opens every clock gate,
both clocks run at 10 ns, and every port has 3.0 ns of input or output delay
from the mean clock arrival.
In functional mode ``scan_en`` must be held at 0, and the functional
constraints set it so.
The scan shift simulation of the final netlist of run release_1_2_2 shifted
576 bits through all nine chains without error.
Every hold buffer on a scan path feeds scan inputs alone, 331 HB4xp67 delay
cells and 12 buffers of the general repair in run release_1_2_2 (section
Hold margin for flat timing), and the shift constraints time them at every
corner.

Views
-----

``make views`` writes every view from the final database into
``build/flow/views``.
The LEF, both Liberty models and both hand-off constraints are also
committed in ``views/`` (copied by ``make views-commit``), and the sign-off's
rebuilt check shows each equal to the one that the build just wrote (the
Liberty figures within 1% or 0.5 ps).
The GDS, the netlist and the SPEF stay in the build folder, and *Release
1.2.2* gives the size and SHA-256 of each.
Since commit b7e4a46 the GDS headers and the SPEF header carry no date, so
that a rebuild of the same layout writes the same bytes (*Views without
dates*).

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Corner
     - Checked against
   * - Abstract
     - ``gyeongju_pme.lef``
     - none
     - the flow stops on any shape above M7, and the view check compares
       its pins with the netlist and the models
   * - Liberty
     - ``gyeongju_pme_ss.lib``, ``gyeongju_pme_ff.lib``
     - SS, FF, one corner a session
     - the view check, against the flat netlist and its parasitics
   * - Constraints
     - ``gyeongju_pme.func.sdc``, ``gyeongju_pme.shift.sdc``
     - all
     - the flow reads each back and compares it with the source
       constraints, which the sign-off read at SS, TT and FF
   * - Layout
     - ``gyeongju_pme.gds``
     - none
     - the sign-off's comparison with the database, DRC and LVS
   * - Netlist
     - ``gyeongju_pme.v``
     - none
     - the final netlist, of which this is a copy without physical-only
       cells, passed the sign-off's equivalence and gate-level simulation
       and the scan shift, four-state reset and lane latency simulations
   * - Parasitics
     - ``gyeongju_pme.spef``
     - one RC set for every corner
     - not compared, and extracted by the same engine and rules as the
       sign-off's own parasitics

Each Liberty model is written without the constraints' driving cell, so that
it does not count the port driver into the clock-to-output, and with one
corner's libraries alone, so that the fast model keeps the fast
clock-to-output.
The hand-off constraints hold the measured mean clock arrivals as numbers, so
they read without the sign-off command's helper, and source no other file.

The view check (``make view-check``) puts the block in a small test chip with
one register per port in the spreading unit, the interpolation unit and the
configuration fabric, times every unit port once with the flat netlist and its
parasitics and once with the LEF and the Liberty model, at SS and at FF, and
compares the two slacks port group by port group.
A missing arc, or a difference over 10 ps (the bound of the specification,
section Verification), fails it.
In run release_1_2_2 it passed (slack in ps, difference model less flat, and
the largest difference at one port of the group, with that port):

::

   unit           corner check       flat     model     diff  port max  at port
   spreading      slow   setup      -48.4     -48.3      0.1      -0.6  grid_in_data[14]
   spreading      slow   hold       126.4     128.7      2.3       6.0  grid_in_data[0]
   interpolation  slow   setup      112.9     113.1      0.1       0.3  pot_out_data[30]
   interpolation  slow   hold        58.6      58.5     -0.1      -0.3  pot_out_data[30]
   fabric         slow   setup     1379.6    1379.6      0.0       0.9  cfg_addr[5]
   fabric         slow   hold        75.1      75.1     -0.0       2.4  cfg_wdata[11]
   spreading      fast   setup      236.2     236.1     -0.1      -0.5  grid_in_data[14]
   spreading      fast   hold        45.2      46.2      1.0       2.5  grid_in_data[0]
   interpolation  fast   setup      333.6     333.8      0.2      -0.6  pot_out_data[104]
   interpolation  fast   hold        18.3      18.2     -0.1      -0.6  pot_out_data[30]
   fabric         fast   setup     1594.0    1594.1      0.1      -1.0  cfg_addr[3]
   fabric         fast   hold        27.9      27.9     -0.1       1.5  cfg_addr[3]

In the test chip the worst setup slack of the spreading unit's group is
-48.4 ps at SS flat and -48.3 ps on the model, while the sign-off times every
block input at +32.1 ps or more (``grid_in_data[6]``).
The test chip is the more pessimistic, and the views play no part in it.
The gap, 80.5 ps, is close to the 76.6 ps of Release 1.2.1, the 82.2 ps of
Release 1.2 and the 83.8 ps of Release 1.1, and was traced on the
release_1_0 build (run release_1_0, *Release 1.0*, the section on the test
chip).
On ``grid_in_data[8]`` of that build (-16.7 ps in the test chip, +62.0 ps
in the sign-off)
the unit register's clock-to-output of 79.5 ps comes on top of the input
budget, which the hand-off constraints count as the arrival at the port.
Its weaker drive slows the port's path by 7.7 ps, and the test chip's
``clk``, driven without the constraints' driving cell, brings the capture
clock 9.7 ps earlier.
An earlier reference register gains back 13.0 ps.
The 375 ps of the grid stream is an input delay, the arrival at the port
after the clock edge, so the spreading unit's clock-to-output and wire must
fit inside it.

Layout rule markers
~~~~~~~~~~~~~~~~~~~

In run release_1_2_2 the sign-off's DRC deck ran on 49 of the die's 242
windows and left 19,553 markers in 17 rules that the sign-off does not judge
for this kit, because a stock block breaks them too.
Your chip DRC will find the same kinds over the whole block.
``make drc-markers`` places each marker of run release_1_2_2 as follows: near a
macro if it lies within 1 um of an SRAM outline, at the die edge if within
1 um of it, in a standard or fill cell by its centre for the cell layers (up
to M1 and V0), and on the power grid if it overlaps a supply wire or via of its
layers.

::

   rule             markers standard cells           fill     macro edge       die edge     power grid signal routing
   GATE.ACTIVE.S.4        8              8              0              0              0              0              0
   GATE.S.1              22              2             20              0              0              0              0
   LIG.LISD.S.7          58             58              0              0              0              0              0
   LIG.S.4-5           1563           1563              0              0              0              0              0
   M1.S.2              1778           1778              0              0              0              0              0
   M1.S.4-5               1              1              0              0              0              0              0
   M1.S.6                83             83              0              0              0              0              0
   M4.S.3                11              0              0              0              0              1             10
   M4.S.4                 3              0              0              0              0              1              2
   M4.S.5               335              0              0             12              0              0            323
   M5.S.5                24              0              0              4              0              0             20
   V0.S.1                27             27              0              0              0              0              0
   V1.S.4               304              0              0              0              0              0            304
   V2.M3.AUX.2         2921              0              0              0              0           2921              0
   V4.M5.AUX.2         6085              0              0             32              0           6053              0
   V5.M6.AUX.2         1536              0              0            138              0            630            768
   V6.M7.AUX.2         4794              0              0            441              0           4353              0
   all                19553           3520             20            627              0          13959           1427

The cell-layer markers lie inside logic cells, except 20 of the 22 GATE.S.1
(exact gate pitch) markers, which lie in fill cells.
Most of the rest are the via-width rules (AUX.2) at the power grid's via
arrays.
The spacing markers on M4 and M5 and the V1 and V5 markers off the grid lie
mostly in signal routing, 627 markers lie within 1 um of an SRAM outline, and
none lies at the die edge.

Spare cells
-----------

The block carries spare logic gates for a later metal-only change, spread
over lane 0, lane 1, both bank channels and the control strip.
Every spare instance name begins with ``spare_``, followed by its region
(``lane0``, ``lane1``, ``channel0``, ``channel1`` or ``control``) and its
group number, so you can list them in the netlist, the DEF or a timing
session (``get_cells spare_*``).
Each group holds a few simple gates (NAND, NOR, inverters and a buffer) and a
few complex ones (AOI, OAI and an AO22, which serves as a 2:1 multiplexer
with one of the group's inverters on its select).
Their inputs are tied low through the group's own tie cells and their outputs
are left open, so they draw only leakage.
There are 28 groups, 336 gates and 56 tie cells in all: 8 groups in each
lane, 3 in each bank channel and 6 in the control strip (*Gyeongju-PME
specification*, section Spare cells, gives the cells of a group).
The place stage of run release_1_2_2 reports these counts.
``make cell-count`` lists 60 tie cells, because four more tie cells hold
constants of the logic.

A metal-only change keeps every cell where it is and changes only the metal
and via layers.
To use a spare, disconnect its inputs from the tie net, connect them and its
output to the nets of the fix, and route the changed nets again with the rest
of the routing held.
Choose spares from the group nearest the logic that you change, because a long
wire to a distant group costs the setup margin of the path.
Repeat the sign-off on the changed database, since a metal-only change alters
parasitics as well as logic.

Where the figures come from
---------------------------

In run release_1_2_2, ``make signoff`` built the block and ran the
sign-off command, which then ran again with ``--release`` on the same build
once its views and figures were committed, and passed (*Release 1.2.2*).
``make -k own-checks`` ran on the same build and passed every one.
``make signoff`` does not run ``make pin-map``, so the pin map and the strap
table were taken from a run of it on the same routed database.
Figures of Release 1.2.1, Release 1.2, Release 1.1 and Release 1.0 appear
only as comparisons and in the test chip's trace of section Views, and each
names its release.

Run each command from a checkout with ``FLOW_DIR`` set to the flow folder of
the run and ``SIGNOFF_OUT`` to the sign-off command's output folder of the same
run.

.. list-table::
   :header-rows: 1

   * - Figure
     - Command or source
   * - clock insertion delay, earliest and latest, arrivals by tree, and the
       ``clk`` spread
     - ``make clock-report``
   * - clock pad stages
     - the route stage's log, line ``clock pads: N stages in the tree``
   * - mean clock arrival at the port registers, port skew
     - the sign-off's report, its clock arrival figures and port skew items
       of mode ``func``
   * - pin map, supply straps
     - ``make pin-map``
   * - strap settings
     - the power grid script
   * - static drop and workload power
     - the sign-off's report, its IR drop and power checks
   * - macro power per instance
     - ``$SIGNOFF_OUT/power/instances.tsv``, rows of the ``fakeram`` cells,
       and the sign-off limits' macro power
   * - hold classes
     - ``make hold-classes``
   * - hold buffers by what they feed and by cell
     - ``make hold-buffers``
   * - worst setup slack at the block inputs
     - the sign-off's report, its setup check of mode ``func`` at SS
   * - output hold slack
     - the sign-off's report, its output hold check of mode ``func`` at FF,
       and ``$SIGNOFF_OUT/timing/func/FF/sta.tsv`` for each output
   * - layout rule markers
     - ``make drc-markers``
   * - scan chain lengths and scan shift result
     - ``make scan-shift`` (lines ``scan_chains:`` and ``scan:``)
   * - view check differences
     - ``make view-check``
   * - spare cells
     - the place stage's log, lines ``spares:``
   * - tie cells in all
     - ``make cell-count``
