Closure in the frozen outline (runs closure_first to closure_final)
===================================================================

The block was closed in its frozen outline (die 217.08 x 108.54 um) against
the sign-off limits of that outline: die area at most 23,563 um2, aspect
ratio 1.99 to 2.01, and 78,000 cells planned.
Every run here is a working build with 8 threads.

Run closure_first (commit 623ccf9) placed 336 spare gates and 56 tie cells,
repaired hold to 30, 25 and 15 ps at the tree, global routing and the ECO,
and kept the ECO local: 67 cells changed and 119 nets routed again (run
release: 134 cells, 7,728 nets).
Its sign-off failed on three points: the spares' supply pins were on no net,
because global_connect skips do-not-touch cells (fixed in spares.tcl), three
gated-tree leaves reached 78 ps of clock-pin slew at TT against 60 ps, and
the record.
Buffering every clock wire over 20 um left hold 258 ps short after the tree,
so only the 61 leaves with a clock pin over 20 um from their driver get a
buffer (commit 6e6d864).

Run closure (commit 6e6d864, stage hashes of cts to final rewritten after an
edit of the views section of the flow makefile) ended in SIGNOFF PASS, 28
checks, with hold +8.1 ps at FF, under the specification's 10 ps floor.

Run closure_hold is run closure's database from the ECO on, with the ECO of
commit 27d4ac6: after its own repair the ECO extracts the routed result,
times FF alone and buffers each endpoint still under 15 ps.
Its sign-off passed (setup +62.3 ps, hold +16.8 ps), but the project's lane
stage table failed: stage 10 (the channels' write-data registers) had
99.4 ps against 193.1 ps at stage 2, a spread of 93.6 ps against 90.

Run closure_final is the same database with the ECO of commit 252e079, which
also times SS alone on the extracted parasitics and upsizes the driver of
each register-to-register endpoint under 110 ps.
Its ECO log, from ``build/flow/eco.log``:

.. code-block:: text

   eco: before     setup WNS 32.9 ps  hold WNS slow 46.1 ps  fast 8.9 ps  slew 50
   eco: check input    worst fast hold    8.0 ps on extracted parasitics, 4 endpoints under 15 ps
   eco: check input    worst slow setup  62.6 ps on extracted parasitics, 2 register endpoints under 110 ps
   eco: 39 cells added or resized
   eco: 63 nets to route again
   eco: check pass_1   worst fast hold    8.1 ps on extracted parasitics, 4 endpoints under 15 ps
   eco:      8.1 ps  g_two_lanes.u_lane_1/g_multiplier[2].u_mult/product[9]$_DFF_P_/SI
   eco:      9.9 ps  u_channel_0/u_bank_2/u_ram/wd_in[4]
   eco:     11.2 ps  u_channel_0/u_bank_0/u_ram/wd_in[4]
   eco:     14.8 ps  u_pot_out/pot_out_data[87]$_SDFF_PN0_/SI
   eco: check pass_1   worst slow setup  62.3 ps on extracted parasitics, 2 register endpoints under 110 ps
   eco:     99.4 ps  u_channel_0/write_data[1]$_DFF_P_/D <- u_channel_0/_1912_
   eco:    104.5 ps  u_channel_0/write_data[6]$_DFF_P_/D <- u_channel_0/_1897_
   eco: patch 1, u_channel_0/_1912_ to AO221x2_ASAP7_75t_L at u_channel_0/write_data[1]$_DFF_P_/D (99.4 ps)
   eco: patch 1, u_channel_0/_1897_ to AO221x2_ASAP7_75t_L at u_channel_0/write_data[6]$_DFF_P_/D (104.5 ps)
   eco: patch 1, 6 cells, 23 nets to route again
   eco: check pass_2   worst fast hold   16.8 ps on extracted parasitics, 0 endpoints under 15 ps
   eco: check pass_2   worst slow setup  62.3 ps on extracted parasitics, 0 register endpoints under 110 ps
   eco: 4 hold buffers and 2 upsized drivers patched after the extracted checks

Its sign-off, ``signoff run ... --record`` on that build:

.. code-block:: text

   figures: bench_turnaround_cycles=26940 bench_conv_cycles=28986 synth_cells=34736
   die_area_um2=23562 core_area_um2=21724 cell_area_um2=5629.7 wire_length_um=3.4921e+05
   power_mw=75.714 period_ns=0.937 setup_slack_ns=0.062275 hold_slack_ns=0.016811
   timed_endpoints=20256 exceptions=26 excepted_endpoints=328 max_delays_ns=9.323
   turnaround_spread_cycles=0 die_aspect_ratio=2
   SIGNOFF PASS gyeongju_pme: 29 passed; not applicable: frozen, antenna, levels, faults, record

``make own-checks`` on it passed every check up to the DRC marker table,
which stopped on a rule name that the script could not read (mended in
commit 166dda7); the marker table, the view check and the view check's
failing cases then passed when run on their own.
The lane stage spread was 70.2 ps (stage 10 at 122.9 ps).
The all-SLVT failing case of the Vt share check had first stopped on the
spares' do-not-touch (mended in commit 252e079, before this run).

.. list-table::
   :header-rows: 1

   * - Figure
     - release
     - closure
     - closure_final
   * - setup slack (sign-off, worst, SS)
     - +37.6 ps
     - +62.3 ps
     - +62.3 ps
   * - hold slack (sign-off, worst, FF)
     - +5.8 ps
     - +8.1 ps
     - +16.8 ps
   * - placed cells
     - 39,213
     - 44,730
     - 44,734
   * - cell area
     - 5,221 um2
     - 5,629 um2
     - 5,630 um2
   * - ECO cells changed, nets routed again
     - 134, 7,728
     - 39, 63
     - 39 and 6, 63 and 23
   * - lane stage spread
     - 63.5 ps
     - not run
     - 70.2 ps
   * - control-logic mutants caught
     - 16 of 20
     - 17 of 20
     - 17 of 20

Hold classes
------------

``make hold-classes`` at FF with the sign-off's parasitics, worst slack of
each class in ps (the shift constraints gave the same figures):

.. list-table::
   :header-rows: 1

   * - Class
     - Endpoints (closure_final)
     - release
     - closure
     - closure_final
     - closure_final under 20 ps
   * - SRAM pins
     - 730
     - 5.8
     - 9.9
     - 16.8
     - 4
   * - port registers
     - 581
     - 11.9
     - 17.1
     - 17.1
     - 3
   * - synchronizers
     - 7
     - 23.6
     - 31.8
     - 31.8
     - 0
   * - lane stages
     - 2,959
     - 8.0
     - 20.6
     - 20.6
     - 0
   * - scan paths
     - 4,597
     - 6.8
     - 8.1
     - 17.9
     - 5
   * - other
     - 1,251
     - 7.7
     - 16.8
     - 16.8
     - 3

The 20 worst endpoints of run closure_final:

.. code-block:: text

   rank  slack ps  class           endpoint <- startpoint
   1         16.8  SRAM pins       u_channel_0/u_bank_3/u_ram/wd_in[18] <- u_channel_0/write_data[82]$_DFF_P_/QN
   2         16.8  other           u_regs/access_read_data[8]$_DFF_P_/D <- u_regs/grid_count[8]$_SDFFE_PP0P_/QN
   3         17.1  port registers  u_cfg_port/held_address[10]$_DFFE_PP_/D <- cfg_addr[10]
   4         17.2  SRAM pins       u_channel_0/u_bank_2/u_ram/wd_in[42] <- u_channel_0/write_data[42]$_DFF_P_/QN
   5         17.5  port registers  u_grid_in/beat_data[71]$_DFF_P_/D <- grid_in_data[71]
   6         17.9  scan paths      u_regs/access_read_data[1]$_DFF_P_/SI <- u_sequencer/table_busy$_SDFF_PP0_/QN
   7         18.6  port registers  u_grid_in/beat_data[0]$_DFF_P_/D <- grid_in_data[0]
   8         18.9  other           u_regs/access_read_data[9]$_DFF_P_/D <- u_regs/dropped_count[9]$_SDFFE_PP0P_/QN
   9         19.0  SRAM pins       u_channel_0/u_bank_0/u_ram/wd_in[42] <- u_channel_0/write_data[42]$_DFF_P_/QN
   10        19.0  scan paths      u_pot_out/pot_out_data[49]$_SDFF_PN0_/SI <- u_channel_1/read_capture[255]$_DFF_P_/QN
   11        19.1  scan paths      u_regs/access_read_data[5]$_DFF_P_/SI <- u_regs/dropped_count[7]$_SDFFE_PP0P_/QN
   12        19.3  scan paths      u_regs/access_read_data[30]$_SDFF_PP0_/SI <- table_capture[84]$_DFF_P_/QN
   13        19.6  other           u_regs/access_read_data[2]$_DFF_P_/D <- u_regs/grid_count[2]$_SDFFE_PP0P_/QN
   14        19.7  scan paths      u_feed_1/odd_word[47]$_DFF_P_/SI <- u_channel_1/read_capture[116]$_DFF_P_/QN
   15        19.7  SRAM pins       u_channel_1/u_bank_3/u_ram/wd_in[18] <- u_channel_1/write_data[82]$_DFF_P_/QN
   16        20.1  scan paths      u_regs/access_read_data[8]$_DFF_P_/SI <- u_cfg_port/core_read_data[7]$_SDFFE_PP0P_/QN
   17        20.2  scan paths      u_pot_out/pot_out_data[43]$_SDFF_PN0_/SI <- u_channel_1/read_capture[254]$_DFF_P_/QN
   18        20.5  scan paths      u_regs/access_read_data[22]$_SDFF_PP0_/SI <- table_capture[107]$_DFF_P_/QN
   19        20.5  scan paths      u_addr_gen/control_delay[0][13]$_DFF_P_/SI <- u_channel_0/write_data[84]$_DFF_P_/QN
   20        20.5  scan paths      u_regs/access_read_data[27]$_SDFF_PP0_/SI <- u_channel_0/write_data[1]$_DFF_P_/QN

Every class keeps at least 10 ps, the floor of the specification.
In run closure the resizer of the ECO, which times both corners in one
session and judges the nets it changes on estimates, had left a scan input
fed from ``scan_in[0]`` at 8.1 ps and two SRAM write-data pins at 9.9 and
11.2 ps; the extracted one-corner check found them and the patch lifted them.

Layout rule markers
-------------------

``make drc-markers`` places the markers of the rules that the sign-off does
not judge for this kit (its DRC ran on 49 of the die's 242 windows).
Run release left 19,767 markers in 14 rules; run closure_final leaves 20,301
in 16:

.. code-block:: text

   rule             markers standard cells           fill     macro edge       die edge     power grid signal routing
   GATE.ACTIVE.S.4        9              9              0              0              0              0              0
   GATE.S.1              77              7             70              0              0              0              0
   LIG.LISD.S.7          80             80              0              0              0              0              0
   LIG.S.4-5           1667           1667              0              0              0              0              0
   M1.S.2              1827           1827              0              0              0              0              0
   M1.S.6                65             65              0              0              0              0              0
   M4.S.3                15              0              0              0              0              0             15
   M4.S.4                 5              0              0              0              0              0              5
   M4.S.5               465              0              0             18              0              0            447
   M5.S.5                52              0              0             14              0              0             38
   V0.S.1                27             27              0              0              0              0              0
   V1.S.4               307              0              0              0              0              0            307
   V2.M3.AUX.2         2775              0              0              0              0           2775              0
   V4.M5.AUX.2         5934              0              0             51              0           5883              0
   V5.M6.AUX.2         2250              0              0            356              1            620           1273
   V6.M7.AUX.2         4746              0              0            513              0           4233              0
   all                20301           3682             70            952              1          13511           2085

The two rules that are new against run release are GATE.S.1 (the exact gate
pitch, 70 of its 77 markers in fill cells) and LIG.LISD.S.7 (corner spacing
between LISD and LIG, all inside standard cells).
No waiver is written; the sign-off does not judge these rules.

Spare cells
-----------

Run release had no spare cells.
Run closure_final has 336 spare gates and 56 tie cells in 28 groups, as the
specification's section Spare cells lists them (place stage log, from
``flow/scripts/spares.tcl``):

.. code-block:: text

   spares: spare_lane0_0            at (16.4, 36.7) um
   ...
   spares: spare_control_5          at (117.4, 83.2) um
   spares: 336 gates and 56 tie cells

They are 8 groups in each lane, 3 in each channel and 6 in the control
strip, 0.75% of the 44,734 placed cells.
