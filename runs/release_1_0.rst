Release 1.0 (run release_1_0)
=============================

Release 1.0 is commit 3247f20.

How it was built
----------------

``make signoff`` ran with 8 threads in a fresh clone of commit 166dda7, with
``build/`` a link to an empty folder, from 18:20 to 20:00 UTC on 2026-12-24,
through synthesis, layout and the hand-off views.
Its sign-off then stopped on the rebuilt check: the FF model of this build
differed from the committed one (written from the working build of run
closure_final) at one entry by 0.52 ps, past the check's bound of 0.5 ps::

   FAIL  rebuilt      4 of 5 items passed, 1 s
         fail views/gyeongju_pme_ff.lib: 1 entries differ from build/flow/views/gyeongju_pme_ff.lib:
         gyeongju_pme/bus/scan_in[0]/timing/fall_constraint/values (-36.11977 against -36.64018)

The clean build had routed differently from the working build (its ECO read
100.8 ps at ``u_channel_0/write_data[1]`` where the working build read
99.4 ps), while the LEF and both hand-off SDC files were identical.
Commit 3247f20 takes this build's two Liberty models into ``views/`` and
changes nothing else.
``make signoff`` at commit 3247f20, in the same clone and build folder, then
found every stage's inputs unchanged (each stage is redone only when the
content of its inputs changes, and ``views/`` is no stage's input), ran the
sign-off command and the project's own checks, and exited 0; ``signoff run
signoff/gyeongju_pme.toml --release`` followed on the same build.
So this release was not made by one ``make signoff`` from an empty folder at
the release commit: the layout was built at commit 166dda7, which differs
from 3247f20 only in ``views/``.

A second fresh clone of commit 3247f20, with an empty build folder, was
started at 20:02 to show that one ``make signoff`` at the release commit
reproduces this build.
Its databases were identical to this build's through the clock tree (same
SHA-256 of ``5_2_place.odb`` and ``6_1_cts.odb``) and its global routing log
matched, but its first detailed-routing pass diverged (4,187 violations at
60% against 4,184 here), so its views need not equal the committed ones
within the rebuilt check's bound; its result is not part of this record.

Times (stage logs' end times, UTC):

.. list-table::
   :header-rows: 1

   * - Part
     - Ended
     - Took
   * - synthesis to scan (clone start 18:20:18)
     - 18:21:51
     - 2 min
   * - global and detailed placement
     - 18:28:07
     - 6 min
   * - clock tree
     - 18:33:07
     - 5 min
   * - routing
     - 19:06:59
     - 34 min
   * - finish and ECO
     - 19:52:24
     - 45 min
   * - final database, GDS, SPEF
     - 19:53:11
     - 1 min
   * - views (abstract, two SDC, SS and FF models)
     - 20:00:00
     - 7 min
   * - sign-off and own checks (second ``make signoff``)
     - 20:29:21
     - 1,663 s
   * - ``signoff run --release``
     - 20:39:40
     - 619 s

Verdicts
--------

``make signoff`` at commit 3247f20:

.. code-block:: text

   signoff 1.6d: gyeongju_pme (block, asap7); logs in /var/cache/gyeongju_pme/rel12/build/signoff
   N/A   frozen       the configuration freezes nothing
   N/A   lock         [the locked limits are not beside this clone, so nothing was compared]
   PASS  rebuilt      5 of 5 items passed, 1 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 29 s
   PASS  placement    4 of 4 items passed, 36 s
   PASS  structure    6 of 6 items passed, 39 s
   PASS  grid         7 of 7 items passed, 66 s
   PASS  crossings    8 of 8 items passed, 80 s
   PASS  design       14 of 14 items passed, 88 s
   PASS  equiv        6 of 6 items passed, 90 s
   PASS  bench        13 of 13 items passed, 95 s
   PASS  macros       11 of 11 items passed, 98 s
   PASS  coverage     3 of 3 items passed, 98 s
   PASS  electrical   13 of 13 items passed, 127 s
   PASS  parasitics   3 of 3 items passed, 129 s
   PASS  corners      11 of 11 items passed, 131 s
   PASS  slack        36 of 36 items passed, 135 s
   PASS  lvs          7 of 7 items passed, 204 s
   PASS  clocks       16 of 16 items passed, 361 s
   PASS  constrained  19 of 19 items passed, 361 s
   PASS  exceptions   3 of 3 items passed, 362 s
   PASS  sdc          21 of 21 items passed, 362 s
   PASS  power        4 of 4 items passed, 389 s
   PASS  gatesim      18 of 18 items passed, 427 s
   PASS  routing      6 of 6 items passed, 430 s
   PASS  drc          3 of 3 items passed, 463 s
   PASS  mutants      2 of 2 items passed, 493 s
   PASS  rtl          6 of 6 items passed, 500 s
   PASS  ir           2 of 2 items passed, 522 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        7 of 7 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       19 of 19 items passed, 0 s
   figures: bench_turnaround_cycles=26940 bench_conv_cycles=28986 synth_cells=34736
       die_area_um2=23562 core_area_um2=21724 cell_area_um2=5630.1 wire_length_um=3.4922e+05
       power_mw=75.714 period_ns=0.937 setup_slack_ns=0.06201 hold_slack_ns=0.016799
       timed_endpoints=20256 exceptions=26 excepted_endpoints=328 max_delays_ns=9.323
       turnaround_spread_cycles=0 die_aspect_ratio=2
   SIGNOFF PASS gyeongju_pme: 29 passed; not applicable: lock, frozen, antenna, levels, faults

``signoff run signoff/gyeongju_pme.toml --release``:

.. code-block:: text

   signoff 1.6d: gyeongju_pme (block, asap7); logs in
       /var/cache/gyeongju_pme/rel12/build/signoff_release
   N/A   lock         [the locked limits are not beside this clone, so nothing was compared]
   N/A   frozen       the configuration freezes nothing
   PASS  rebuilt      5 of 5 items passed, 1 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 34 s
   PASS  structure    6 of 6 items passed, 44 s
   PASS  placement    4 of 4 items passed, 48 s
   PASS  design       14 of 14 items passed, 58 s
   PASS  grid         7 of 7 items passed, 97 s
   PASS  crossings    8 of 8 items passed, 109 s
   PASS  equiv        6 of 6 items passed, 129 s
   PASS  bench        13 of 13 items passed, 135 s
   PASS  coverage     3 of 3 items passed, 145 s
   PASS  macros       11 of 11 items passed, 157 s
   PASS  parasitics   3 of 3 items passed, 182 s
   PASS  electrical   13 of 13 items passed, 183 s
   PASS  slack        36 of 36 items passed, 186 s
   PASS  corners      11 of 11 items passed, 187 s
   PASS  lvs          7 of 7 items passed, 231 s
   PASS  clocks       16 of 16 items passed, 355 s
   PASS  constrained  19 of 19 items passed, 355 s
   PASS  exceptions   3 of 3 items passed, 355 s
   PASS  sdc          21 of 21 items passed, 355 s
   PASS  power        4 of 4 items passed, 490 s
   PASS  routing      6 of 6 items passed, 505 s
   PASS  gatesim      18 of 18 items passed, 517 s
   PASS  drc          3 of 3 items passed, 551 s
   PASS  mutants      2 of 2 items passed, 570 s
   PASS  rtl          6 of 6 items passed, 587 s
   PASS  ir           2 of 2 items passed, 611 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        7 of 7 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       19 of 19 items passed, 0 s
   figures: bench_turnaround_cycles=26940 bench_conv_cycles=28986 synth_cells=34736
       die_area_um2=23562 core_area_um2=21724 cell_area_um2=5630.1 wire_length_um=3.4922e+05
       power_mw=75.714 period_ns=0.937 setup_slack_ns=0.06201 hold_slack_ns=0.016799
       timed_endpoints=20256 exceptions=26 excepted_endpoints=328 max_delays_ns=9.323
       turnaround_spread_cycles=0 die_aspect_ratio=2
   SIGNOFF PASS gyeongju_pme: 29 passed; not applicable: lock, frozen, antenna, levels, faults

The lock line is the tool's, reworded in brackets: the lock check is not
applicable in a clone away from the workspace that holds the locked limits;
the limits that the run applies are the committed
``signoff/gyeongju_pme.limits.toml``, which were copied from them.

Own checks
----------

The result lines of every own check that ``make signoff`` runs, in order
(a line repeated at once is shown once; each FAIL line is a failing case
that its test must see, followed by that test's verdict):

.. code-block:: text

   xprop: PASS, 531 checks of control outputs after reset, none unknown
   xprop: FAIL, 428 of 526 checks found an unknown control output
   xprop-test: failed as expected with no reset
   xprop: PASS, 531 checks of control outputs after reset, none unknown
   lane_latency: PASS, every one of 204832 words written exactly 11 cycles after its read
   lane_latency: PASS, every one of 342695 words written exactly 11 cycles after its read
   lane_latency: FAIL, latencies [11, 12] instead of exactly 11
   lane_latency: FAIL, grid 5: 1 reads due before the core reset never written, the first at cycle
       149224
   lane-latency-test: failed as expected on late and lost writes
   lane_latency: PASS, every one of 204832 words written exactly 11 cycles after its read
   lane_latency: PASS, every one of 342695 words written exactly 11 cycles after its read
   lane_latency_netlist: PASS, workload and reset_core on build/flow/6_final.v
   lane_latency: FAIL, latencies [11, 12] instead of exactly 11
   lane_latency: FAIL, grid 5: 1 reads due before the core reset never written, the first at cycle
       149224
   lane-latency-netlist-test: failed as expected on late and lost writes
   scan: PASS, 576 bits shifted through all 9 chains
   scan: FAIL, 64 of 576 bits wrong
   scan-shift-test: failed as expected on a wrong chain length
   vt_share: PASS, SLVT is 0.0% of 44735 cells, at most 35%
   vt_share: FAIL, SLVT is 100.0% of 44735 cells, above 35%
   vt-share-test: failed as expected on an all-SLVT layout
   stage_slack: PASS
   clock_report: corner slow has 886 unannotated drivers
   clock_report: corner fast has 886 unannotated drivers
   netlist_latency: PASS, every figure is 26940 or 28986 and every run printed BENCH PASS
   hold_classes: PASS, mode func
   hold_classes: PASS, mode shift
   drc_markers: 20307 markers in 16 rules placed
   view_check: slack in ps, diff is model less flat, bound 10 ps
   view_check: PASS
   view-check-test: all three bad views failed as expected

   make clock-report (the 886 drivers without parasitics drive nets with no
   wire: the clock tree's dummy loads, unloaded lane outputs and the spare
   gates' open outputs):
   clock    corner  earliest ps    latest ps  spread ps  setup skew  hold skew
   clk      slow          266.4        511.3      244.9       260.4     -232.0
   clk      fast          157.2        294.3      137.1       171.0     -124.8
   cfg_clk  slow          113.5        137.1       23.6        35.5      -48.8
   cfg_clk  fast           64.6         79.6       14.9        33.4      -30.4

Convolution latencies on the netlists, quoted by ``make
netlist-latency-figures`` from the sign-off's gate-level simulation of every
bench run, on the synthesized netlist and on the final scan-inserted netlist
(four seeds each; ``xN`` is the number of grids that gave the figure):

.. code-block:: text

   netlist  run              seed   turnaround_cycles    conv_cycles          bench
   synth    workload         seed1  26940 x4             28986 x4             PASS
   synth    gaps             seed1  26940 x1             -                    PASS
   synth    extremes         seed1  26940 x4             28986 x4             PASS
   synth    table            seed1  26940 x2             28986 x2             PASS
   synth    reset_core       seed1  26940 x5             28986 x3             PASS
   synth    reset_cfg        seed1  26940 x1             28986 x1             PASS
   synth    reset_both       seed1  26940 x2             28986 x2             PASS
   synth    handshake_sweep  seed1  -                    -                    PASS
   synth    grant_low        seed1  26940 x2             28986 x2             PASS
   netlist_latency: synth netlist, 84 turnaround and 72 convolution figures
   final    workload         seed1  26940 x4             28986 x4             PASS
   final    gaps             seed1  26940 x1             -                    PASS
   final    extremes         seed1  26940 x4             28986 x4             PASS
   final    table            seed1  26940 x2             28986 x2             PASS
   final    reset_core       seed1  26940 x5             28986 x3             PASS
   final    reset_cfg        seed1  26940 x1             28986 x1             PASS
   final    reset_both       seed1  26940 x2             28986 x2             PASS
   final    handshake_sweep  seed1  -                    -                    PASS
   final    grant_low        seed1  26940 x2             28986 x2             PASS
   netlist_latency: final netlist, 84 turnaround and 72 convolution figures
   netlist_latency: PASS, every figure is 26940 or 28986 and every run printed BENCH PASS

The gate-level and lane latency simulations are zero-delay, because the cell
models carry no timing; timing rests on the sign-off's static timing.

Lane stage slack
----------------

``make stage-slack`` (slow corner, extracted parasitics, routed):

.. code-block:: text

   stage   registers     worst ps  worst endpoint
   2             256        193.2  u_feed_1/odd_word[2]$_DFF_P_/D
   3             244        156.9  g_two_lanes.u_lane_0/point_a_3[11]$_DFF_P_/D
   4             348        134.1  g_two_lanes.u_lane_1/direct_4[4]$_DFF_P_/D
   5             560        149.3 
       g_two_lanes.u_lane_1/g_multiplier[1].u_mult/partial_sum[21]$_DFF_P_/D
   6             336        192.0 
       g_two_lanes.u_lane_1/g_multiplier[1].u_mult/product[31]$_DFF_P_/D
   7             148        183.4  g_two_lanes.u_lane_1/sum_7[15]$_DFF_P_/D
   8             150        172.4  g_two_lanes.u_lane_1/low_8[16]$_DFF_P_/D
   9             132        172.2  g_two_lanes.u_lane_0/result_peak$_SDFF_PP0_/D
   10            256        123.1  u_channel_0/write_data[11]$_DFF_P_/D
   
   stage_slack: spread 70.1 ps, limit 90.0 ps
   stage_slack: PASS

Views
-----

The committed views (``views/``) are equal to this build's by the rebuilt
check.
The views that stay in the build folder (``build/flow/views``):

.. list-table::
   :header-rows: 1

   * - File
     - Bytes
     - SHA-256
   * - ``gyeongju_pme.gds``
     - 77,767,302
     - ``d86606438857a7ccb53dd5edefa51bcca69711308cc8c9c75d7b4050e8ead82a``
   * - ``gyeongju_pme.v``
     - 9,768,544
     - ``2c5b8253c98660da12496d95a08e2c92d244e51debe233182e5446eeac490ccc``
   * - ``gyeongju_pme.spef``
     - 68,765,258
     - ``093de4348a955a453ed1daa8f5daf136910ad50cca56288fd0d994310588564f``

The spreading unit's setup in the view check's test chip
--------------------------------------------------------

The view check's test chip gave the spreading unit's group -21.6 ps of setup
slack at SS, in the flat timing and the model alike, while the sign-off's worst
setup path, from ``grid_in_data[8]`` to ``u_grid_in/beat_peak$_SDFF_PP0_``,
has +62.0 ps.
The flat step of the view check was run again on this build's views at SS
for that one port (``VIEW_CHECK_PORT='grid_in_data[8]'``, which makes
``scripts/view_check.tcl`` report the port's paths), and set beside the
sign-off's path in ``timing/func/SS/setup.rpt`` (times in ps):

.. code-block:: text

                                           sign-off   test chip   change
   launch reference, late arrival             352.7       339.7    -13.0
   plus input budget (max)                    375.0       375.0
   port reached (sign-off: clk driving cell)  732.9       794.2    +61.3
     unit register CLK to QN, 1.48 fF             -        79.5
   port to D of beat_peak (same cells)        377.8       385.5     +7.7
   data arrival                              1110.7      1179.7    +69.0
   capture clock at beat_peak/CLK            1237.8      1228.1     -9.7
   data required                             1172.7      1163.0     -9.7
   slack                                      +62.0       -16.7    -78.7

So the test chip is 78.7 ps more pessimistic on this port than the sign-off,
and none of it lies in the views:

* the unit register's clock-to-QN (79.5 ps at SS, less the 5.2 ps of the
  port's own input) comes on top of the input budget, which the hand-off
  constraints count as the arrival at the port itself;
* the register drives the port with a 40 ps slew, against 15 ps behind the
  constraints' driving cell, which slows the port's path by 7.7 ps;
* the test chip drives ``clk`` with no driving cell, so the capture clock
  arrives 9.7 ps earlier than in the sign-off;
* its reference register arrives 13.0 ps earlier than the one that the
  sign-off's constraints use, which gains back 13.0 ps.

The worst port of the group, ``grid_in_data[2]`` (-21.6 ps in the test chip,
run the same way), ends at the same register with the same required time
(1,163.0 ps); its unit register's clock-to-QN is 89.8 ps, into 2.58 fF.
Since the flat block and the model are timed in the same test chip, the
check's comparison of the two is unaffected.
