Release 1.2.2 (run release_1_2_2)
=================================

Release 1.2.2 is commit 55944fc.
It mends two faults of the control port and one constraint of Release 1.2.1
(commit f5ddb25), and lays the block out again from the mended RTL.
The outline, placement settings, limits, goals and targets stay those of
Release 1.2.1.

Faults and mends
----------------

A read acknowledged just after ``cfg_rst_n`` fell returned 0.
The synchronized control reset acts in the ``clk`` domain two to three ns
after the pin falls, and it cleared ``core_read_data`` there, while the
``cfg_clk`` side, reset only at its own third edge (8 to 12 ns), could still
raise ``cfg_ack`` and load ``cfg_rdata`` from that register.
The data could also be caught half cleared.
No reset now clears ``core_read_data``; only the handshake changes it, which
is what its 937 ps bound, its hold exception and its crossing declaration
assume.

A STATUS read sampled in the cycle after the grant rose showed GRANT 1 with
PHASE 0 (``0x00000003``), because the phase register trailed the mode by one
cycle also at the edge that raises the grant.
PHASE now loads 1 at that edge.

The functional constraints bounded ``rst_n`` to its first synchronizer flop
by 1,312 ps, its input delay plus a whole period, so a change launched by a
``clk`` register could reach the flop after the next edge and shift every
reset edge by one.
The bound is now 937 ps, the 375 ps input delay within the period, with the
hold exception kept.
A first version that left ``rst_n`` to its input delay alone, with the hold
exception, failed the sign-off's constrained check (``port_hold``: a port
timed for setup with its hold cut needs a set_max_delay), as CI's early
sign-off showed.

The locked testbench runs ``reset_core`` and ``reset_cfg`` check both faults.
On Release 1.2.1's RTL they fail with ``STATUS read 00000003, GRANT 1 with
PHASE 0`` and ``returned 00000000, expected 00000020``; on this release's RTL
every run passes.
The mutant check draws the same four survivors (25, 91, 93 and 100).

Flow mends found on the way
---------------------------

Run release_1_2_2_first, a clean build of the mended RTL (commit da5ef80),
came to global routing with a ``clk`` spread of 230.9 ps, which the clock
pads brought only to 108.0 ps.
The tree stage had hung the SRAM of ``u_channel_0/u_bank_0`` on a leaf of
the clock gates' own tree, 4.8 um away, since its leaf list took any leaf
with a clock pin and a gate's CLK pin is one.
That SRAM came about 150 ps early, and the balance then moved the gates' root
buffer onto the register tree, so every gated tree came late (298.2 to
480.5 ps on the placement estimate).
The leaf list now takes only leaves that clock registers (commit f089614).
On Release 1.2.1's netlist every SRAM was already on a register leaf, so its
tree does not change.

Run release_1_2_2_second (commit f089614, synthesis to placement kept) built
the tree at 277.5 to 376.4 ps and padded the spread on global routes from
144.5 to 77.6 ps with 180 stages.
In its ECO the detailed route of 7 changed nets reported 359 violations at
its first iteration and 317 at every later one, all spacing between clock
nets and the M1 and M2 rails beside their cells' pins, where the route
stage's own route had ended clean; the ECO went on without counting them.
The run was stopped there once the ``rst_n`` constraint had to change.
Scratch sessions on its finish database (run eco_ndr_trial) showed the
cause: a second router session with no change made at all left the same 317
violations on the 124 clock nets that carry the tree's double-spacing rules,
and none once those rules were cleared.
The ECO now clears them before it routes (commit b14c660), counts the
violations of each of its routes, and routes every net again when any are
left (commit 3bc9886).

How it was built
----------------

A fresh clone of commit ab9b50f, with ``build/`` a link to an empty folder,
ran ``make signoff`` at 8 threads from 10:46:49 UTC on 2026-12-26.
Before its ECO stage started, the clone was brought to commit 3bc9886, and
once the first ECO showed the 359 violations again it was stopped at
12:20, brought to commit b14c660 and started again.
Both commits change ``flow/scripts/eco.tcl`` alone, so the stages up to
finish kept their databases by their content hashes, and the ECO ran from
12:20:15 to 13:12:47.
``make signoff`` then wrote the final database, the views and the sign-off,
which passed every check but rebuilt (the committed views were Release
1.2.1's) and record (the figure ``max_delays_ns`` fell from 9.323 to 8.011
with the ``rst_n`` bound), and ended at 13:25:21.
Commit 55944fc adds this build's views, ``runs/signoff.csv`` (written by
``signoff run --record`` on the same build), the documents and this record;
no stage's input differs from b14c660.
``make -k own-checks`` ran in the same clone on that build, and ``signoff
run signoff/gyeongju_pme.toml --release`` ran from a fresh clone of commit
55944fc on the same build folder (``-D flow=`` that build's ``build/flow``).

Times (stage logs' end times, UTC):

.. list-table::
   :header-rows: 1

   * - Part
     - Ended
     - Took
   * - synthesis to scan (clone start 10:46:49)
     - 10:48:49
     - 2 min
   * - global and detailed placement
     - 10:56:33
     - 8 min
   * - clock tree
     - 11:00:56
     - 4 min
   * - routing (global with the clock pads, then detailed)
     - 11:50:17
     - 49 min
   * - finish
     - 11:50:51
     - 0.5 min
   * - ECO (one repair, three patches), from the restart at 12:20:15
     - 13:12:47
     - 52 min
   * - final database, views (abstract, two SDC, SS and FF models)
     - 13:17:36
     - 5 min
   * - sign-off in ``make signoff``
     - 13:25:21
     - 8 min

Routing and the ECO ran beside scratch sessions of 4 to 6 threads (run
eco_ndr_trial), so their times are not those of a quiet machine.

Verdicts
--------

``signoff run signoff/gyeongju_pme.toml --release`` at commit 55944fc on the
clean build, from 13:41:40 to 13:50:20 UTC beside the own checks:

.. code-block:: text

   signoff 1.6d: gyeongju_pme (block, asap7); logs in /var/cache/gyeongju_pme/s17/release_out
   N/A   frozen       the configuration freezes nothing
   N/A   lock         [the locked limits are not beside this clone, so nothing was compared]
   PASS  rebuilt      5 of 5 items passed, 0 s
   PASS  size         2 of 2 items passed, 26 s
   N/A   antenna      the kit has no antenna rules
   PASS  structure    6 of 6 items passed, 32 s
   PASS  placement    4 of 4 items passed, 44 s
   PASS  crossings    8 of 8 items passed, 69 s
   PASS  design       14 of 14 items passed, 72 s
   PASS  grid         7 of 7 items passed, 78 s
   PASS  equiv        6 of 6 items passed, 87 s
   PASS  bench        13 of 13 items passed, 92 s
   PASS  coverage     3 of 3 items passed, 94 s
   PASS  macros       11 of 11 items passed, 94 s
   PASS  parasitics   3 of 3 items passed, 116 s
   PASS  electrical   13 of 13 items passed, 117 s
   PASS  slack        36 of 36 items passed, 118 s
   PASS  corners      11 of 11 items passed, 118 s
   PASS  lvs          7 of 7 items passed, 209 s
   PASS  constrained  19 of 19 items passed, 306 s
   PASS  clocks       16 of 16 items passed, 307 s
   PASS  exceptions   3 of 3 items passed, 307 s
   PASS  sdc          21 of 21 items passed, 307 s
   PASS  routing      6 of 6 items passed, 385 s
   PASS  power        4 of 4 items passed, 388 s
   PASS  gatesim      18 of 18 items passed, 424 s
   PASS  drc          3 of 3 items passed, 467 s
   PASS  mutants      2 of 2 items passed, 481 s
   PASS  rtl          6 of 6 items passed, 493 s
   PASS  ir           2 of 2 items passed, 515 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        9 of 9 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       19 of 19 items passed, 0 s
   figures: bench_turnaround_cycles=26940 bench_conv_cycles=28986 synth_cells=34749 die_area_um2=23562 core_area_um2=21724 cell_area_um2=5179.5 wire_length_um=2.9811e+05 power_mw=73.519 period_ns=0.937 setup_slack_ns=0.032135 hold_slack_ns=0.013562 timed_endpoints=20256 exceptions=26 excepted_endpoints=328 max_delays_ns=8.011 turnaround_spread_cycles=0 die_aspect_ratio=2
   SIGNOFF PASS gyeongju_pme: 29 passed; not applicable: lock, frozen, antenna, levels, faults

The lock line is the tool's, reworded in brackets: run from a clean clone,
the command finds no locked files beside it to compare (``signoff lock``
in the working checkout compares them, and passed).
The sign-off of ``make signoff`` gave the same figures line but for
``max_delays_ns`` and the same check lines but two:

.. code-block:: text

   FAIL  rebuilt      1 of 5 items passed, 0 s
   FAIL  record       18 of 19 items passed, 0 s
           fail max_delays_ns: 8.011, recorded as 9.323 (within 0.186)
   SIGNOFF FAIL gyeongju_pme (not signed off): 27 passed; failed: rebuilt, record; not applicable: lock, frozen, antenna, levels, faults

Own checks
----------

``make -k own-checks`` on the build, each shown to fail on its bad input as
well; all passed:

.. code-block:: text

   xprop: PASS, 531 checks of control outputs after reset, none unknown
   xprop-test: failed as expected with no reset
   xprop: PASS, 531 checks of control outputs after reset, none unknown
   lane_latency: PASS, every one of 204832 words written exactly 11 cycles after its read
   lane_latency: PASS, every one of 342695 words written exactly 11 cycles after its read
   lane-latency-test: failed as expected on late and lost writes
   lane_latency: PASS, every one of 204832 words written exactly 11 cycles after its read
   lane_latency: PASS, every one of 342695 words written exactly 11 cycles after its read
   lane_latency_netlist: PASS, workload and reset_core on build/flow/6_final.v
   lane-latency-netlist-test: failed as expected on late and lost writes
   scan_chains: 38798 instances, 4597 scan flops
   scan_chains: PASS, 4597 scan flops in 9 chains, the clk chains 564 to 565 flops
   scan: PASS, 576 bits shifted through all 9 chains
   scan-shift-test: failed as expected on a wrong chain length
   scan-shift-test: failed as expected on a cut link
   vt_share: R   29025 cells  74.8%
   vt_share: L    9764 cells  25.2%
   vt_share: SL      0 cells   0.0%
   vt_share: PASS, SLVT is 0.0% of 38789 cells, at most 35%
   vt-share-test: failed as expected on an all-SLVT layout
   stage_slack: spread 89.7 ps, limit 90.0 ps
   stage_slack: PASS
   clock_report: clk spread at slow 77.9 ps (279.4 to 357.3), limit 100.0 ps
   clock_report: PASS, clk spread at slow is 77.9 ps, at most 100.0 ps
   clock-report-test: failed as expected with a clk leaf 200 ps late
   netlist_latency: synth netlist, 84 turnaround and 72 convolution figures
   netlist_latency: final netlist, 84 turnaround and 72 convolution figures
   netlist_latency: PASS, every figure is 26940 or 28986 and every run printed BENCH PASS
   hold-classes: PASS in both modes at SS TT FF
   hold_buffers: PASS, no hold buffer feeds a scan input and functional pins
   hold-buffers-test: failed as expected on a database without hold buffers
   hold-buffers-test: failed as expected on a scan link buffer that drives a gate
   cell_count: PASS, 38789 placed cells, at most 39400
   cell-count-test: failed as expected with hold buffers over the limit
   drc_markers: 19553 markers in build/signoff/drc/violations.txt, 49 window reports
   drc_markers: 19553 markers in 17 rules placed
   view_check: PASS
   view-check-test: all three bad views failed as expected

The route stage and the ECO
---------------------------

.. code-block:: text

   balance balanced: 4525 pins, late arrival 277.5 to 376.4 ps, median 321.2
   cts: constrained  setup WNS     18.6 ps  TNS        0.0 ps  hold WNS slow   -38.8 ps  fast   -51.9 ps
   cts: repaired     setup WNS     66.8 ps  TNS        0.0 ps  hold WNS slow     9.5 ps  fast    -0.2 ps
   route: global route setup WNS     69.6 ps  TNS        0.0 ps  hold WNS slow    -0.5 ps  fast    -5.6 ps
   clock pads: clk at slow 236.1 (early) to 380.6 ps (late), spread 144.5 ps, cap 380.6 ps
   clock pads: round 1, 162 stages added
   clock pads: clk at slow 293.6 (early) to 380.4 ps (late), spread 86.8 ps, cap 380.6 ps
   clock pads: round 2, 17 stages added
   clock pads: clk at slow 302.4 (early) to 380.4 ps (late), spread 78.0 ps, cap 380.6 ps
   clock pads: round 3, 1 stages added
   clock pads: clk at slow 302.8 (early) to 380.4 ps (late), spread 77.6 ps, cap 380.6 ps
   clock pads: round 4, 0 stages added
   clock pads: 180 stages in the tree
   route: clock pads   setup WNS     49.9 ps  TNS        0.0 ps  hold WNS slow     3.4 ps  fast   -13.4 ps
   route: repaired     setup WNS      2.5 ps  TNS        0.0 ps  hold WNS slow    48.8 ps  fast    17.9 ps
   route: 0 detailed routing violations
   eco: before     setup WNS     33.1 ps  TNS        0.0 ps  hold WNS slow    28.4 ps  fast    10.8 ps  slew 6  cap 0  fanout 0
   eco: check input    both modes and corners, 1 endpoints under 12 ps
   eco: check input    worst slow setup   27.1 ps on extracted parasitics, best lane stage 250.4 ps, 6 register endpoints under 165.4 ps
   eco: 0 routing violations
   eco: check pass_1   both modes and corners, 0 endpoints under 12 ps
   eco: check pass_1   worst slow setup   32.1 ps on extracted parasitics, best lane stage 250.4 ps, 6 register endpoints under 165.4 ps
   eco: 0 hold and 4 setup endpoints stay under their floors after three patches
   eco: after      setup WNS     14.1 ps  TNS        0.0 ps  hold WNS slow    48.8 ps  fast    17.0 ps  slew 7  cap 0  fanout 0

The ECO's first route of its 7 changed nets began with 41 violations and
ended with none, against 359 and 317 in run release_1_2_2_second.
Its four setup endpoints under the floor (160.7 to 164.0 ps, in lane 1's
stages 4, 7 and 8) had drivers with no larger size, so the second and third
patches changed no cell; each still routed and checked again.

Before and after
----------------

The Release 1.2.1 column is that of *Release 1.2.1*, by the same scripts.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2.1
     - Release 1.2.2
   * - synthesized cells
     - 34,736
     - 34,749
   * - placed cells (``make cell-count``)
     - 38,778
     - 38,789
   * - hold buffers (HB4xp67 on scan links)
     - 2,342 (308)
     - 2,420 (331)
   * - clock tree buffers (clock pads)
     - 929 (205)
     - 913 (180)
   * - standard-cell area
     - 5,182.2 um2
     - 5,179.5 um2
   * - workload power (of it the clock network)
     - 73.7 mW (5.6 mW)
     - 73.5 mW (5.5 mW)
   * - LVT cells
     - 9,914 (25.6%)
     - 9,764 (25.2%)
   * - ``clk`` insertion at SS, earliest to latest
     - 296.3 to 387.8 ps (91.5)
     - 279.4 to 357.3 ps (77.9)
   * - ``clk`` insertion at FF, earliest to latest
     - 171.7 to 238.0 ps (66.3)
     - 162.0 to 219.2 ps (57.1)
   * - worst setup at SS
     - +33.0 ps
     - +32.1 ps
   * - worst hold at SS, TT and FF
     - +32.3, +24.4, +12.3 ps
     - +41.5, +25.5, +13.6 ps
   * - lane stage spread
     - 74.4 ps (141.6 to 216.0)
     - 89.7 ps (160.7 to 250.4)
   * - port skew, clock slew at TT
     - 16.7 ps, 35.5 ps
     - 12.6 ps, 33.4 ps
   * - static IR drop, worse rail
     - 0.79%
     - 0.91%
   * - wire length
     - 301,191 um
     - 298,107 um
   * - layout rule markers left unjudged
     - 19,562 in 16 rules
     - 19,553 in 17 rules

The lane stage table:

.. code-block:: text

   stage   registers     worst ps  worst endpoint
   2             256        250.4  u_feed_1/even_word[63]$_DFF_P_/D
   3             244        183.8  g_two_lanes.u_lane_1/point_b_3[8]$_DFF_P_/D
   4             348        162.9  g_two_lanes.u_lane_1/direct_4[16]$_DFF_P_/D
   5             560        166.4  g_two_lanes.u_lane_0/g_multiplier[1].u_mult/partial_sum[17]$_DFF_P_/D
   6             336        166.2  g_two_lanes.u_lane_0/g_multiplier[1].u_mult/product[31]$_DFF_P_/D
   7             148        163.4  g_two_lanes.u_lane_1/sum_7[35]$_DFF_P_/D
   8             150        160.7  g_two_lanes.u_lane_1/low_8[34]$_DFF_P_/D
   9             132        172.9  g_two_lanes.u_lane_1/result_high[2]$_SDFF_PP1_/D
   10            256        173.4  u_channel_1/write_data[16]$_DFF_P_/D

   stage_slack: spread 89.7 ps, limit 90.0 ps

Views
-----

Each view as the build wrote it, with the first 16 hex digits of its
SHA-256.

.. list-table::
   :header-rows: 1

   * - View
     - Bytes
     - SHA-256
   * - ``gyeongju_pme.lef``
     - 87,921
     - ``f656c35c707c19a4``
   * - ``gyeongju_pme_ss.lib``
     - 579,932
     - ``a037e6e871d22c81``
   * - ``gyeongju_pme_ff.lib``
     - 577,527
     - ``b7f600ca980d32bd``
   * - ``gyeongju_pme.func.sdc``
     - 7,376
     - ``80d508c4802b0bc7``
   * - ``gyeongju_pme.shift.sdc``
     - 5,659
     - ``ed0c43daead801cb``
   * - ``gyeongju_pme.v``
     - 9,335,041
     - ``da9ab9704b948733``
   * - ``gyeongju_pme.spef``
     - 63,547,765
     - ``c34624540cba102b``
   * - ``gyeongju_pme.gds``
     - 74,897,928
     - ``f690af75c4394c7b``

The LEF is the same as Release 1.2.1's, since the pins and the grid did not
move.
``6_3_route.odb`` is ``cc63f9de97abfcf5`` and ``6_final.odb``
``4bdbb674df793b2b``.

What failed or went unchecked
-----------------------------

* Runs release_1_2_2_first and release_1_2_2_second were stopped (sections
  above); neither wrote a final layout.
* The build was not repeated, so this release's layout has not been shown
  to repeat byte for byte as Release 1.2.1's was.
* The lane stage spread is 89.7 ps against its 90 ps limit, with four
  endpoints that the ECO could not lift.
* The ECO's second and third patches changed no cell and still routed and
  checked again, about 6 minutes each.
* The ECO clears the tree's non-default rules for the whole session, so a
  clock net that it routes again gets single spacing; in this build it
  routed no clock net.
* The trials of runs recovery_clock_pads and vt_recovery_trial were not
  repeated on this layout.
