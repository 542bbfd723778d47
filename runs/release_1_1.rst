Release 1.1 (run release_1_1)
=============================

Release 1.1 is commit 662f450.
It carries the same RTL, constraints, outline and flow settings as Release
1.0; its flow runs detailed routing in a process of its own, with which two
builds at 8 threads repeated exactly (run route_repeat, *Repeatable detailed
routing*).

How it was built
----------------

Two fresh clones of commit 86cecfd, each with ``build/`` a link to an empty
folder, ran ``make views`` side by side at 8 threads from 22:16 to 23:55 UTC
on 2026-12-24, and wrote the same databases and views byte for byte (GDS and
SPEF apart from their date stamps; *Repeatable detailed routing* gives the
checksums).
Commit 662f450 takes their two Liberty models into ``views/``, the only
hand-off views that differed from Release 1.0's, and adds that record; the
commits between 86cecfd and 662f450 change no stage's input (``views/``,
``runs/``, ``doc/`` and the README are none), so an empty-folder ``make
signoff`` at 662f450 runs the same stages on the same inputs as these builds.
``make signoff`` at commit 662f450 then ran in both clones, found every stage's
inputs unchanged, ran the sign-off command and the project's own checks, and
exited 0 in both (1,555 s and 1,503 s, side by side); ``signoff run
signoff/gyeongju_pme.toml --release`` followed on the first clone's build.

Times (stage logs' end times in the first clone, UTC):

.. list-table::
   :header-rows: 1

   * - Part
     - Ended
     - Took
   * - synthesis to scan (clone start 22:16:51)
     - 22:19:07
     - 2 min
   * - global and detailed placement
     - 22:26:28
     - 7 min
   * - clock tree
     - 22:31:42
     - 5 min
   * - routing (global, then detailed in its own process)
     - 23:07:55
     - 36 min
   * - finish and ECO
     - 23:49:47
     - 42 min
   * - final database, GDS, SPEF
     - 23:50:22
     - 1 min
   * - views (abstract, two SDC, SS and FF models)
     - 23:55:44
     - 5 min
   * - sign-off and own checks (``make signoff`` at 662f450)
     - 00:24:00
     - 1,555 s
   * - ``signoff run --release``
     - 00:34:32
     - 445 s

The two builds shared the machine's 15 cores, so each part took longer than
alone.

A third fresh clone, of commit 1fb2a37 (its stage inputs equal 662f450's; it
adds records and the clock report's listing of clock pins), then ran one
``make signoff`` from an empty build folder at 8 threads, alone on the
machine, from 00:57 to 02:54 UTC on 2026-12-25 (7,026 s, views written at
02:32).
Its databases and views equal the first two clones' (``6_3_route.odb``
``d28fc669b4525478``, ``6_final.odb`` ``2e5138f3f37895cf``, and the netlist,
LEF, both Liberty models and both constraint files alike; the GDS alike with
its date stamps zeroed), its rebuilt check passed against the committed views,
and it ended in the same SIGNOFF PASS with the same figures, every own check
passing (its own-check lines equal the first clone's, plus the clock report's
new listing).

Verdicts
--------

``make signoff`` at commit 662f450 in the first clone:

.. code-block:: text

   signoff 1.6d: gyeongju_pme (block, asap7); logs in build/signoff
   N/A   frozen       the configuration freezes nothing
   N/A   lock         [the locked limits are not beside this clone, so nothing was compared]
   PASS  rebuilt      5 of 5 items passed, 1 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 25 s
   PASS  size         2 of 2 items passed, 36 s
   PASS  structure    6 of 6 items passed, 43 s
   PASS  design       14 of 14 items passed, 50 s
   PASS  grid         7 of 7 items passed, 64 s
   PASS  equiv        6 of 6 items passed, 85 s
   PASS  crossings    8 of 8 items passed, 105 s
   PASS  electrical   13 of 13 items passed, 178 s
   PASS  parasitics   3 of 3 items passed, 181 s
   PASS  corners      11 of 11 items passed, 184 s
   PASS  slack        36 of 36 items passed, 184 s
   PASS  lvs          7 of 7 items passed, 214 s
   PASS  macros       11 of 11 items passed, 236 s
   PASS  bench        13 of 13 items passed, 357 s
   PASS  coverage     3 of 3 items passed, 446 s
   PASS  exceptions   3 of 3 items passed, 516 s
   PASS  clocks       16 of 16 items passed, 516 s
   PASS  constrained  19 of 19 items passed, 516 s
   PASS  sdc          21 of 21 items passed, 516 s
   PASS  routing      6 of 6 items passed, 522 s
   PASS  gatesim      18 of 18 items passed, 529 s
   PASS  drc          3 of 3 items passed, 576 s
   PASS  power        4 of 4 items passed, 585 s
   PASS  rtl          6 of 6 items passed, 598 s
   PASS  mutants      2 of 2 items passed, 611 s
   PASS  ir           2 of 2 items passed, 663 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        7 of 7 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       19 of 19 items passed, 0 s
   figures: bench_turnaround_cycles=26940 bench_conv_cycles=28986 synth_cells=34736
       die_area_um2=23562 core_area_um2=21724 cell_area_um2=5629.7
       wire_length_um=3.4921e+05 power_mw=75.714 period_ns=0.937 setup_slack_ns=0.062351
       hold_slack_ns=0.016786 timed_endpoints=20256 exceptions=26 excepted_endpoints=328
       max_delays_ns=9.323 turnaround_spread_cycles=0 die_aspect_ratio=2
   SIGNOFF PASS gyeongju_pme: 29 passed; not applicable: lock, frozen, antenna, levels, faults

The second clone's ``make signoff`` gave the same check lines, figures, verdict
and own-check lines, in another order of completion.

``signoff run signoff/gyeongju_pme.toml --release`` on the first clone's build:

.. code-block:: text

   signoff 1.6d: gyeongju_pme (block, asap7); logs in build/signoff_release
   N/A   frozen       the configuration freezes nothing
   N/A   lock         [the locked limits are not beside this clone, so nothing was compared]
   PASS  rebuilt      5 of 5 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 25 s
   PASS  structure    6 of 6 items passed, 32 s
   PASS  placement    4 of 4 items passed, 34 s
   PASS  design       14 of 14 items passed, 42 s
   PASS  crossings    8 of 8 items passed, 66 s
   PASS  grid         7 of 7 items passed, 72 s
   PASS  equiv        6 of 6 items passed, 132 s
   PASS  parasitics   3 of 3 items passed, 138 s
   PASS  electrical   13 of 13 items passed, 138 s
   PASS  corners      11 of 11 items passed, 139 s
   PASS  slack        36 of 36 items passed, 140 s
   PASS  coverage     3 of 3 items passed, 146 s
   PASS  lvs          7 of 7 items passed, 158 s
   PASS  bench        13 of 13 items passed, 212 s
   PASS  macros       11 of 11 items passed, 235 s
   PASS  routing      6 of 6 items passed, 326 s
   PASS  gatesim      18 of 18 items passed, 333 s
   PASS  power        4 of 4 items passed, 359 s
   PASS  drc          3 of 3 items passed, 367 s
   PASS  rtl          6 of 6 items passed, 399 s
   PASS  constrained  19 of 19 items passed, 408 s
   PASS  clocks       16 of 16 items passed, 408 s
   PASS  exceptions   3 of 3 items passed, 408 s
   PASS  sdc          21 of 21 items passed, 408 s
   PASS  mutants      2 of 2 items passed, 409 s
   PASS  ir           2 of 2 items passed, 440 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        7 of 7 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       19 of 19 items passed, 0 s
   figures: bench_turnaround_cycles=26940 bench_conv_cycles=28986 synth_cells=34736
       die_area_um2=23562 core_area_um2=21724 cell_area_um2=5629.7
       wire_length_um=3.4921e+05 power_mw=75.714 period_ns=0.937 setup_slack_ns=0.062351
       hold_slack_ns=0.016786 timed_endpoints=20256 exceptions=26 excepted_endpoints=328
       max_delays_ns=9.323 turnaround_spread_cycles=0 die_aspect_ratio=2
   SIGNOFF PASS gyeongju_pme: 29 passed; not applicable: lock, frozen, antenna, levels, faults

The lock line is the tool's, reworded in brackets: the lock check is not
applicable in a clone away from the workspace that holds the locked limits;
the limits that the run applies are the committed
``signoff/gyeongju_pme.limits.toml``, which were copied from them.
The record check compares the run's figures with ``runs/signoff.csv``, which
held run closure_final's figures at commit 662f450.
After the release, ``signoff run signoff/gyeongju_pme.toml --record`` on the
same build (SIGNOFF PASS, 28 checks passed; the record check itself not
applicable while it writes) wrote this run's figures to ``runs/signoff.csv``,
committed since then: setup 0.062351 ns, hold
0.016786 ns, power 75.7142 mW, wire length 349,208 um, in place of
closure_final's 0.062275 ns, 0.016811 ns, 75.7144 mW and 349,211 um.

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
   vt_share: PASS, SLVT is 0.0% of 44734 cells, at most 35%
   vt_share: FAIL, SLVT is 100.0% of 44734 cells, above 35%
   vt-share-test: failed as expected on an all-SLVT layout
   stage_slack: spread 67.1 ps, limit 90.0 ps
   stage_slack: PASS
   clock_report: corner slow has 886 unannotated drivers
   clock_report: corner fast has 886 unannotated drivers
   netlist_latency: synth netlist, 84 turnaround and 72 convolution figures
   netlist_latency: final netlist, 84 turnaround and 72 convolution figures
   netlist_latency: PASS, every figure is 26940 or 28986 and every run printed BENCH PASS
   hold_classes: PASS, mode func
   hold_classes: PASS, mode shift
   drc_markers: 20303 markers in 16 rules placed
   view_check: slack in ps, diff is model less flat, bound 10 ps
   view_check: PASS
   view-check-test: all three bad views failed as expected

``make clock-report`` (the 886 drivers without parasitics drive nets with no
wire: the clock tree's dummy loads, unloaded lane outputs and the spare
gates' open outputs), run again on this build after the report gained its
listing of clock pins by arrival (the table is the one that ``make signoff``
printed):

.. code-block:: text

   clock    corner  earliest ps    latest ps  spread ps  setup skew  hold skew
   clk      slow          266.4        511.4      245.0       260.4     -232.1
   clk      fast          157.2        294.3      137.2       170.9     -124.9
   cfg_clk  slow          113.5        137.1       23.6        35.5      -48.8
   cfg_clk  fast           64.6         79.6       14.9        33.4      -30.4

   clock_report: clk, 4525 register clock pins by latest arrival at slow (ps)
      300 to  350   3003
      350 to  400   1110
      400 to  450    382
      450 to  500     24
      500 to  550      6
        511.4  u_regs/access_read_data[5]$_DFF_P_/CLK
        509.8  u_regs/access_read_data[0]$_DFF_P_/CLK
        509.7  u_regs/access_read_data[10]$_DFF_P_/CLK
        509.6  u_regs/access_read_data[9]$_DFF_P_/CLK
        509.5  u_regs/access_read_data[8]$_DFF_P_/CLK

   clock_report: cfg_clk, 86 register clock pins by latest arrival at slow (ps)
      100 to  150     86
        137.1  u_cfg_port/cfg_rdata[7]$_SDFF_PP0_/CLK
        137.1  u_cfg_port/cfg_rdata[8]$_SDFF_PP0_/CLK
        137.1  u_cfg_port/cfg_rdata[1]$_SDFF_PP0_/CLK
        137.0  u_cfg_port/cfg_rdata[5]$_SDFF_PP0_/CLK
        136.9  u_cfg_port/held_address[0]$_DFFE_PP_/CLK

Convolution latencies on the netlists, quoted by ``make
netlist-latency-figures`` from the sign-off's gate-level simulation of every
bench run, on the synthesized netlist and on the final scan-inserted netlist
(four stimulus seeds each, which gave the same figures; the rows of seed1 are
shown, and ``xN`` is the number of grids that gave the figure):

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
   2             256        192.9  u_feed_1/odd_word[2]$_DFF_P_/D
   3             244        156.9  g_two_lanes.u_lane_0/point_a_3[11]$_DFF_P_/D
   4             348        134.1  g_two_lanes.u_lane_1/direct_4[4]$_DFF_P_/D
   5             560        149.3  g_two_lanes.u_lane_1/g_multiplier[1].u_mult/partial_sum[21]$_DFF_P_/D
   6             336        192.0  g_two_lanes.u_lane_1/g_multiplier[1].u_mult/product[31]$_DFF_P_/D
   7             148        183.3  g_two_lanes.u_lane_1/sum_7[15]$_DFF_P_/D
   8             150        172.4  g_two_lanes.u_lane_1/low_8[16]$_DFF_P_/D
   9             132        172.2  g_two_lanes.u_lane_0/result_peak$_SDFF_PP0_/D
   10            256        125.7  u_channel_0/write_data[11]$_DFF_P_/D

   stage_slack: spread 67.1 ps, limit 90.0 ps
   stage_slack: PASS

Hold buffers
------------

``make hold-buffers`` (added after the release, at the commit that adds this
section) on the third clone's build, whose final database equals the first
two clones' (``6_final.odb`` ``2e5138f3f37895cf``).
It follows each hold buffer forward, through any further hold buffers, to the
pins that it finally drives; a buffer whose fanout reaches pins of two kinds is
listed under both, joined by "+".
``make hold-buffers-test`` ran the report on the placed database, which has no
hold buffer, and it failed there as it should.

.. code-block:: text

   hold_buffers: 7911 hold buffers (7907 of the repair stages, 4 of the ECO) in 4234 chains
   hold_buffers: by what they feed
         642    8.1%  SRAM
         340    4.3%  flop data
        1607   20.3%  logic
           2    0.0%  logic+scan enable
        1907   24.1%  logic+scan input
        3413   43.1%  scan input
   hold_buffers: by cell
           1  BUFx12f_ASAP7_75t_L
          36  BUFx2_ASAP7_75t_L
        7856  BUFx2_ASAP7_75t_R
          14  BUFx3_ASAP7_75t_L
           3  BUFx6f_ASAP7_75t_L
           1  BUFx8_ASAP7_75t_R
   hold_buffers: done

Two thirds of the buffers lie on scan links: 3,413 feed only a scan input,
the direct wire from one flop's output to the next flop's scan input, and
1,907 sit on a flop output that feeds logic and the next scan input alike.
Every endpoint, scan links included, is repaired to the flow's hold margins
at FF (30 ps at the tree, 25 ps at global routing, 15 ps in the ECO), which
stand above the specification's 10 ps floor to cover what routing takes
from each estimate.

Views
-----

The committed views (``views/``) are equal to this build's by the rebuilt
check, and the LEF, both Liberty models and both constraint files equal the
second clone's byte for byte.
The views that stay in the build folder (``build/flow/views``):

.. list-table::
   :header-rows: 1

   * - File
     - Bytes
     - SHA-256
   * - ``gyeongju_pme.gds``
     - 77,760,368
     - ``45dec9b10574dcb17241cf1bf16f359b9514d87c7747ea59edc67e8a40ddc557``
       (date stamps included; the second clone's differs only in them)
   * - ``gyeongju_pme.v``
     - 9,768,410
     - ``63fbb49c34c5eb2c127005aa0cf7ea47685d1c5c492995e04658414f3e318ec5``
   * - ``gyeongju_pme.spef``
     - 68,746,614
     - ``8fe5e73eda05bae62c19958b27cec7325ca77c834c11f1737724ea53aee20d88``
       (``*DATE`` line included)

The committed views:

.. list-table::
   :header-rows: 1

   * - File
     - Bytes
     - SHA-256
   * - ``views/gyeongju_pme.lef``
     - 87,921
     - ``f656c35c707c19a48db245c075dcf1019ec847eaf6692e8c002cdbfea972e3b0``
   * - ``views/gyeongju_pme_ss.lib``
     - 579,868
     - ``28d391752d5a1662a8e1f842d84bb01a7f44f2edca6763400b3eac70efe76ff6``
   * - ``views/gyeongju_pme_ff.lib``
     - 577,693
     - ``cf0d2fb250ae04fcf506c183fc31e7846679dfd84060e30c6884daaddc1b56be``
   * - ``views/gyeongju_pme.func.sdc``
     - 7,082
     - ``1cccf7a53a3d67ef6481ca5ac5559bd59d7e696bc6b31b3e6a4353b106520040``
   * - ``views/gyeongju_pme.shift.sdc``
     - 5,633
     - ``320a55162ba347985c39d408a815ec0fbe14780e9b0c7d615cb578a45618f2a7``

Against Release 1.0
-------------------

The layout differs from run release_1_0's from the detailed routing on; the
placement, clock tree and pins are the same, and so are the LEF and both
constraint files.
Setup at SS is +62.4 ps (release_1_0: +62.0), hold at FF +16.8 ps (16.8),
the lane stage spread 67.1 ps (70.1), 44,734 cells are placed (44,735), and
the sign-off's DRC left 20,303 markers in the 16 rules that it does not judge
(20,307).
