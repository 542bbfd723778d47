Release 1.2 (run release_1_2)
=============================

Release 1.2 is commit 137c2b5.
It keeps the RTL, constraints, outline, placement and limits of Release 1.1
(commit 662f450, *Release 1.1*) and changes the back end from the clock tree
on, as *Area recovery* derives: the tree is balanced across its clock gates,
the scan chains are stitched again on it, scan links get their hold delay on
the scan input alone, the hold margins are 0, 22 and 12 ps at the tree,
global routing and the ECO, and the ECO holds the lane stage spread from the
best stage's routed slack.
The sign-off configuration adds two goals, standard-cell area at most
5,250 um2 and workload power at most 75.7 mW, and the project's own checks
judge the placed cell count (39,400), the ``clk`` arrival spread at SS
(100 ps) and the hold-buffer class.

How it was built
----------------

A fresh clone of commit e12da5c, with ``build/`` a link to an empty folder,
ran ``make signoff`` at 8 threads from 14:29:20 to 16:42:04 UTC on
2026-12-25 (7,964 s), alone on the machine but for the release run below.
It exits non-zero, because the clock report fails on its open target.
Commit 137c2b5 adds to e12da5c the views of run release_1_2_first_eco
(commit e9e357c), the documents, the run records and the ``clock_spread``
row of ``signoff/pending``; no stage's input differs, so ``make signoff`` at
137c2b5 builds the same stages on the same inputs.
The build repeated run release_1_2_first_eco byte for byte: every database
compared (``6_3_route.odb``, ``6_5_eco.odb``, ``6_final.odb``), the DEF, the
netlist, the SPEF, the GDS and every view have the same SHA-256 in both
builds.
Its sign-off passed the rebuilt check against the committed views of
e12da5c, and ``signoff run signoff/gyeongju_pme.toml --release`` ran from a
fresh clone of commit 137c2b5 on the same build folder (``-D flow=`` that
build's ``build/flow``) beside the sign-off of ``make signoff``, in 638 s,
and passed the rebuilt check against the views of 137c2b5.

Times (stage logs' end times in the clean clone, UTC):

.. list-table::
   :header-rows: 1

   * - Part
     - Ended
     - Took
   * - synthesis to scan (clone start 14:29:20)
     - 14:30:59
     - 2 min
   * - global and detailed placement
     - 14:36:41
     - 6 min
   * - clock tree
     - 14:41:56
     - 5 min
   * - routing (global, then detailed in its own process)
     - 15:15:06
     - 33 min
   * - finish
     - 15:15:38
     - 1 min
   * - ECO (one round on a pin without access point, one patch)
     - 16:08:20
     - 53 min
   * - final database, GDS, SPEF
     - 16:08:56
     - 1 min
   * - views (abstract, two SDC, SS and FF models)
     - 16:13:46
     - 5 min
   * - sign-off in ``make signoff``
     - 16:23:57
     - 10 min
   * - own checks in ``make signoff``
     - 16:42:04
     - 18 min
   * - ``signoff run --release``, beside the sign-off of ``make signoff``
     - 16:24:44
     - 638 s

Verdicts
--------

``signoff run signoff/gyeongju_pme.toml --release`` at commit 137c2b5 on the
clean build:

.. code-block:: text

   signoff 1.6d: gyeongju_pme (block, asap7); logs in build/signoff_release
   N/A   lock         [the locked limits are not beside this clone, so nothing was compared]
   N/A   frozen       the configuration freezes nothing
   PASS  rebuilt      5 of 5 items passed, 0 s
   PASS  size         2 of 2 items passed, 24 s
   N/A   antenna      the kit has no antenna rules
   PASS  structure    6 of 6 items passed, 35 s
   PASS  placement    4 of 4 items passed, 52 s
   PASS  design       14 of 14 items passed, 61 s
   PASS  equiv        6 of 6 items passed, 88 s
   PASS  grid         7 of 7 items passed, 100 s
   PASS  bench        13 of 13 items passed, 130 s
   PASS  crossings    8 of 8 items passed, 130 s
   PASS  coverage     3 of 3 items passed, 168 s
   PASS  electrical   13 of 13 items passed, 175 s
   PASS  parasitics   3 of 3 items passed, 178 s
   PASS  corners      11 of 11 items passed, 179 s
   PASS  slack        36 of 36 items passed, 180 s
   PASS  lvs          7 of 7 items passed, 206 s
   PASS  macros       11 of 11 items passed, 231 s
   PASS  routing      6 of 6 items passed, 391 s
   PASS  clocks       16 of 16 items passed, 464 s
   PASS  exceptions   3 of 3 items passed, 464 s
   PASS  constrained  19 of 19 items passed, 464 s
   PASS  sdc          21 of 21 items passed, 465 s
   PASS  gatesim      18 of 18 items passed, 471 s
   PASS  power        4 of 4 items passed, 562 s
   PASS  drc          3 of 3 items passed, 569 s
   PASS  rtl          6 of 6 items passed, 590 s
   PASS  mutants      2 of 2 items passed, 605 s
   PASS  ir           2 of 2 items passed, 633 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        9 of 9 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       19 of 19 items passed, 0 s
   figures: bench_turnaround_cycles=26940 bench_conv_cycles=28986 synth_cells=34736 die_area_um2=23562 core_area_um2=21724 cell_area_um2=5155.3 wire_length_um=3.0148e+05 power_mw=73.386 period_ns=0.937 setup_slack_ns=0.04368 hold_slack_ns=0.012418 timed_endpoints=20256 exceptions=26 excepted_endpoints=328 max_delays_ns=9.323 turnaround_spread_cycles=0 die_aspect_ratio=2
   SIGNOFF PASS gyeongju_pme: 29 passed; not applicable: lock, frozen, antenna, levels, faults

``make signoff`` in the clean clone gave the same check lines, figures and
verdict, SIGNOFF PASS with 29 checks passed, in another order of
completion.
The release run gives SIGNOFF PASS, because the ``clk`` spread is a target of
the project's own clock report, which the sign-off command does not judge;
the target is not met and stands in ``signoff/pending`` (``clock_spread``).

Own checks
----------

``make signoff`` runs the project's own checks with ``-k``, so that every one
reports.
All passed but the clock report, whose target stands open in
``signoff/pending``:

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
   scan_chains: 38550 instances, 4597 scan flops
   scan_chains: PASS, 4597 scan flops in 9 chains, the clk chains 564 to 565 flops
   scan: PASS, 576 bits shifted through all 9 chains
   scan-shift-test: failed as expected on a wrong chain length
   scan-shift-test: failed as expected on a cut link
   vt_share: R   28865 cells  74.9%
   vt_share: L    9676 cells  25.1%
   vt_share: SL      0 cells   0.0%
   vt_share: PASS, SLVT is 0.0% of 38541 cells, at most 35%
   vt-share-test: failed as expected on an all-SLVT layout
   stage_slack: spread 79.2 ps, limit 90.0 ps
   stage_slack: PASS
   clock_report: clk spread at slow 136.8 ps (243.3 to 380.1), limit 100.0 ps
   clock_report: FAIL, clk spread at slow is 136.8 ps, above 100.0 ps
   clock-report-test: failed as expected with a clk leaf 200 ps late
   netlist_latency: synth netlist, 84 turnaround and 72 convolution figures
   netlist_latency: final netlist, 84 turnaround and 72 convolution figures
   netlist_latency: PASS, every figure is 26940 or 28986 and every run printed BENCH PASS
   hold-classes: PASS in both modes at SS TT FF
   hold_buffers: PASS, no hold buffer feeds a scan input and functional pins
   hold-buffers-test: failed as expected on a database without hold buffers
   hold-buffers-test: failed as expected on a scan link buffer that drives a gate
   cell_count: PASS, 38541 placed cells, at most 39400
   cell-count-test: failed as expected with hold buffers over the limit
   drc_markers: 19563 markers in build/signoff/drc/violations.txt, 49 window reports
   drc_markers: 19563 markers in 16 rules placed
   view_check: PASS
   view-check-test: all three bad views failed as expected

Before and after
----------------

The Release 1.1 column was measured on a build of Release 1.1 (run
view_dates_clean, whose databases equal Release 1.1's byte for byte) with the
same scripts; the Release 1.2 column on this release's build.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.2
   * - placed cells (``make cell-count``)
     - 44,734
     - 38,541
   * - hold buffers
     - 7,911
     - 2,368 (280 of them HB4xp67 on scan inputs)
   * - feeding scan inputs only
     - 3,413
     - 297
   * - feeding logic and a scan input
     - 1,907
     - 0
   * - feeding logic
     - 1,607
     - 1,710
   * - feeding SRAM inputs
     - 642
     - 212
   * - feeding flop data pins
     - 340
     - 148
   * - feeding a scan enable (with logic in Release 1.1)
     - 2
     - 1
   * - clock tree buffers (dummy loads included)
     - 1,253 (452)
     - 724 (0)
   * - standard-cell area
     - 5,629.7 um2
     - 5,155.3 um2
   * - workload power
     - 75.7 mW
     - 73.4 mW
   * - LVT cells
     - 10,492 (23.5%)
     - 9,676 (25.1%)
   * - ``clk`` insertion at SS, earliest to latest
     - 266.4 to 511.4 ps (245.0)
     - 243.3 to 380.1 ps (136.8)
   * - ``clk`` insertion at FF, earliest to latest
     - 157.2 to 294.3 ps (137.2)
     - 145.2 to 240.3 ps (95.0)
   * - worst setup at SS
     - +62.4 ps
     - +43.7 ps
   * - worst hold at SS, TT and FF
     - +34.8, +25.0, +16.8 ps
     - +36.0, +24.5, +12.4 ps
   * - lane stage spread
     - 67.1 ps (125.7 to 192.9)
     - 79.2 ps (145.9 to 225.1)
   * - port skew, clock slew at TT
     - 27.0 ps, 55.9 ps
     - 14.6 ps, 31.8 ps
   * - static IR drop, worse rail
     - 0.71%
     - 0.90%
   * - wire length
     - 349,208 um
     - 301,476 um
   * - layout rule markers left unjudged
     - 20,303
     - 19,563

The ``clk`` trees at SS, earliest and latest arrival with their derates, by
``make clock-report``:

.. list-table::
   :header-rows: 1

   * - Tree
     - Pins
     - Release 1.1 (ps)
     - Release 1.2 (ps)
   * - free-running
     - 2,073
     - 287.4 to 432.8
     - 254.0 to 380.1
   * - ``u_regs/read_clk``
     - 32
     - 387.1 to 511.4
     - 243.3 to 329.1
   * - ``table_clk``
     - 192
     - 298.4 to 420.9
     - 282.3 to 354.3
   * - ``load_clk``
     - 128
     - 309.6 to 395.6
     - 309.7 to 368.1
   * - ``u_pot_out/data_clk``
     - 134
     - 284.5 to 383.9
     - 275.4 to 344.1
   * - ``u_regs/access_clk``
     - 42
     - 310.8 to 398.5
     - 283.8 to 339.5
   * - ``u_regs/merge_clk``
     - 128
     - 289.0 to 347.7
     - 275.0 to 332.6
   * - lane 0 gates (9 trees)
     - 898
     - 279.6 to 420.4
     - 275.4 to 369.2
   * - lane 1 gates (9 trees)
     - 898
     - 266.4 to 404.1
     - 263.9 to 363.1

The read-data tree of the register block, latest in Release 1.1, moved
closest to the root and is now the earliest: the tree's placement estimate
put it 35 ps later than the global routes did (*Area recovery*).
The free-running tree alone spans 126.1 ps.

The lane stage table:

.. code-block:: text

   stage   registers     worst ps  worst endpoint
   2             256        225.1  u_feed_1/odd_word[1]$_DFF_P_/D
   3             244        209.6  g_two_lanes.u_lane_0/point_a_3[11]$_DFF_P_/D
   4             348        149.2  g_two_lanes.u_lane_1/direct_4[1]$_DFF_P_/D
   5             560        155.5  g_two_lanes.u_lane_0/g_multiplier[1].u_mult/partial_sum[6]$_DFF_P_/D
   6             336        182.7  g_two_lanes.u_lane_0/g_multiplier[1].u_mult/product[31]$_DFF_P_/D
   7             148        177.5  g_two_lanes.u_lane_0/sum_7[35]$_DFF_P_/D
   8             150        177.6  g_two_lanes.u_lane_1/high_8[16]$_DFF_P_/D
   9             132        181.3  g_two_lanes.u_lane_0/result_high[2]$_SDFF_PP1_/D
   10            256        145.9  u_channel_0/write_data[6]$_DFF_P_/D

   stage_slack: spread 79.2 ps, limit 90.0 ps

Views
-----

Each view as the clean build wrote it, with the first 16 hex digits of its
SHA-256; run release_1_2_first_eco wrote the same bytes.

.. list-table::
   :header-rows: 1

   * - View
     - Bytes
     - SHA-256
   * - ``gyeongju_pme.lef``
     - 87,921
     - ``f656c35c707c19a4``
   * - ``gyeongju_pme_ss.lib``
     - 579,950
     - ``0178da8fed0037f6``
   * - ``gyeongju_pme_ff.lib``
     - 577,489
     - ``ae2fea789fd96ebb``
   * - ``gyeongju_pme.func.sdc``
     - 7,042
     - ``8eb698819b0464ca``
   * - ``gyeongju_pme.shift.sdc``
     - 5,633
     - ``0f31e634ad2f9b30``
   * - ``gyeongju_pme.v``
     - 9,290,888
     - ``aeb5105376d41bb5``
   * - ``gyeongju_pme.spef``
     - 63,847,757
     - ``a701b04434f55e7b``
   * - ``gyeongju_pme.gds``
     - 74,923,548
     - ``1407567443b1dded``

``6_3_route.odb`` is ``6a6b84ae2621f99b`` and ``6_final.odb``
``f630c3e09be11034``.

What failed or went unchecked
-----------------------------

* The ``clk`` arrival spread at SS, 136.8 ps against 100 ps, is not met
  (``clock_spread`` in ``signoff/pending``, *Area recovery*).
* The LVT cells that the recovered setup slack no longer needs were not
  returned to RVT as a step of their own; the LVT count fell from 10,492 to
  9,676 because fewer repairs ran.
* The build was repeated at 8 threads on this machine only.
