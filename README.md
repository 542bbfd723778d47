# Gyeongju-PME

Gyeongju-PME is the reciprocal-space engine of one particle-mesh Ewald replica in a
molecular-dynamics accelerator.
It loads a 16x16x16 complex grid (charge in the real part, dispersion in the
imaginary part), runs one forward 3D FFT, scales every mirror bin pair by the
electrostatic and dispersion influence functions, runs one inverse 3D FFT and
streams both potential grids out.
Two radix-2 butterfly lanes work in place on eight 256x64 grid banks, with a
256x128 influence table, at 1.067 GHz on ASAP7.
It is hardened as one flat block, `gyeongju_pme`, of 217.08 x 108.54 um.

![Routed layout of run release_1_2_first without fill: lane 0 (blue) west and lane 1 (green) east of the macro field (grey), channels (orange), control (purple) in the north strip, staging (red), lane feeds (black) and spare gates (magenta)](runs/release_1_2_layout.png)

## Release 1.2

Release 1.2 is built by `make signoff` in a fresh clone with an empty build
folder and then `signoff run signoff/gyeongju_pme.toml --release` (run
release_1_2).
Until its record lands, every figure below comes from run
release_1_2_first_eco (*Area recovery*), whose `make signoff` ended in
SIGNOFF PASS with 29 checks passed and every own check passing but the clock
report.

Release 1.2 recovers the area that hold repair took in Release 1.1 (commit
662f450, *Release 1.1*), which stays buildable from its own commit.
It keeps Release 1.1's RTL, constraints, outline, placement and limits, and
changes the back end from the clock tree on:

* The tree stage balances the gated trees with the free-running tree by
  moving clock gates, branches, SRAM clock pins and single register clock
  pins to taps that arrive on time, upsizes far leaf drivers instead of adding
  a stage, and builds no dummy loads.
* The scan chains are stitched again on the built tree, by clock leaf and
  then by placement, on the same ports and at the same lengths.
* Scan links get their hold delay on the scan input alone, from the kit's
  HB4xp67 delay cells, and no hold buffer feeds both a scan input and
  functional pins.
* Hold margins are chosen from what each later stage took in Release 1.1:
  0 ps at the tree, 22 ps at global routing and 12 ps in the ECO, which now
  times hold at SS as well as at FF on the extracted layout.
* The ECO holds the lane stage spread from the best stage's routed slack.

The new targets of Release 1.2, measured on Release 1.1's build (the before
column, by the same scripts) and on this release's build:

| Target | Limit | Release 1.1 | Release 1.2 | Source |
| --- | --- | --- | --- | --- |
| placed cells, every tree, repair and spare cell counted | at most 39,400 | 44,734 | 38,541 | `make cell-count` |
| standard-cell area | at most 5,250 um2 | 5,629.7 um2 | 5,155.3 um2 | sign-off goal `cell_area_um2` |
| `clk` arrival spread at SS, latest less earliest over 4,525 pins | at most 100 ps | 245.0 ps (266.4 to 511.4) | 136.8 ps (243.3 to 380.1), not met | `make clock-report` |
| hold buffers feeding a scan input and functional pins | 0 | 1,907 | 0 | `make hold-buffers` |
| workload power | at most 75.7 mW | 75.7 mW | 73.4 mW | sign-off goal `power_mw` |
| LVT cells | at most 10,492 | 10,492 | 9,676 | `make vt-share` |

The `clk` spread is not met: the balanced tree brought it from 245.0 to
136.8 ps, and three attempts left it above 100 ps (*Area recovery*).
Each gated branch takes its gate plus two to four buffer levels below a tap
that the gates' tree reaches at 150 ps or later, which keeps the insertion
near 350 ps at SS, and at that insertion the early and late timing of one pin
already differ by about 52 ps.
The row `clock_spread` in `signoff/pending` carries it.


## Targets and results

Every figure is from run release_1_2_first_eco unless its row says otherwise.
Every figure that rests on the SRAMs is an estimate, because both macros have
a typical view only.
The netlist simulations are zero-delay, since the cell models carry no
timing; timing rests on the sign-off's static timing.

| Target | Specification | Measured | Source |
| --- | --- | --- | --- |
| core clock, setup at SS with 5% OCV | 0.937 ns, slack >= 0 | +43.7 ps | sign-off |
| hold at SS, TT and FF | slack >= 0; at least 10 ps | +36.0 ps (SS), +24.5 ps (TT), +12.4 ps (FF), the same in both modes | sign-off; `make hold-classes` by class |
| scan shift at 100 MHz | slack >= 0 | +552.9 ps setup, +12.4 ps hold | sign-off |
| port skew at port registers | within 5% of the period | 14.6 ps | sign-off |
| clock slew at TT | at most 60 ps | 31.8 ps | sign-off |
| last input beat to first output beat | one fixed count, at most 27,500 | 26,940 in every grid, spread 0, on RTL and on the synthesized and final scan-inserted netlists | testbench; the sign-off's gate-level runs, quoted by `make netlist-latency-figures` |
| first input beat to last output beat | at most 30,000 cycles | 28,986 in every grid, on the same three | as above |
| lane latency, bank read to bank write | fixed, at most 11 | 11 for every word, in RTL and on the final netlist, in runs workload and reset_core (six core resets) | `make lane-latency`, `make lane-latency-netlist` |
| lane stage slack spread, stages 2 to 10 | within 90 ps | 79.2 ps (145.9 to 225.1 ps) | `make stage-slack` |
| outline (frozen) | aspect 1.99 to 2.01, die at most 23,563 um2 | die 217.08 x 108.54 um (23,562 um2, 2.00), core 208.44 x 104.22 um; 56.6% routed | sign-off |
| cells | 39,400 placed in Release 1.2, at most 78,000 | 34,736 synthesized, 38,541 placed, of which 2,368 are hold buffers (280 of them on scan inputs alone) and 392 spare and tie cells | `make cell-count`, `make hold-buffers` |
| spare cells | about 1%, combinational | 336 gates and 56 tie cells in 28 groups | place stage log |
| SLVT share | at most 35% | 0% (9,676 LVT cells, 25.1%) | `make vt-share` |
| static IR drop | within 2% per rail | 0.90% on the worse rail | sign-off |
| signal routing | M1 to M7 | M2 to M7, nothing above M7 | sign-off |
| DRC, LVS, routing | clean | 0 router violations, LVS clean, DRC passed; 19,563 markers in 16 rules that stock blocks break too, left unjudged by the command | sign-off; `make drc-markers` places them |
| power on the workload | at most 75.7 mW in Release 1.2 | 73.4 mW, 55.2 mW of it the macros | sign-off |
| coverage, mutants | 90%; 85% and 70% | 99.0% lines, 99.1% branches; 96.7% and 85% | sign-off |
| timing views against flat timing | within 10 ps per port group | 2.3 ps at most per group, 4.4 ps at one port | `make view-check` |

The lane stage table of run release_1_2_first_eco (slow corner, extracted parasitics):

```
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
stage_slack: PASS
```

## What is closed and what is open

Closed:

* The specification, interface, integration notes and review table (R1 to
  R16, mutants M25 to M100, the closure items, and C1 to C4 and A1 to A5 of
  the area recovery), the bit-exact model with its schedule proofs, and nine
  test cases.
* The full RTL at two lanes, frozen at commit 46dd010 with the outline that
  54% utilization gives (*Release run and RTL freeze*); since then the only RTL change
  is the bank channel's assertion, which judges only after the first reset.
* The testbench (nine runs, the acknowledge-time bound checked on every
  control access), coverage and mutants, gate-level simulation, equivalence,
  crossings, timing in both modes at every corner, port skew, DRC, LVS, IR
  drop and power, all passing in the sign-off run.
* Closure in the frozen outline: hold at least 10 ps at SS, TT and FF in both
  modes and in every class, spare gates, a local ECO that judges its own
  result on extracted parasitics one corner at a time, and the lane stage
  spread.
* The area recovery of Release 1.2 (*Area recovery*): 38,541 placed cells
  against 39,400, 5,155.3 um2 against 5,250, no hold buffer shared by a scan
  input and functional pins, 73.4 mW against 75.7 and 9,676 LVT cells against
  10,492.
* The hand-off views, committed and shown equal to the build, and checked
  against flat timing in a small test chip.
* The project's own checks on the final layout, each shown to fail on a bad
  input: scan shift through all nine chains with their lengths traced in the
  netlist, the four-state reset test on RTL and on the final netlist, the lane
  latency in RTL and netlist simulation, the netlist latency figures, the
  SLVT share, the routed lane stage table, the placed cell count, the clock
  report, the hold classes at three corners, the hold-buffer classes, the DRC
  marker table and the view check, plus the floorplan and scan check in CI.

Open and known weaknesses:

* The `clk` arrival spread at SS is 136.8 ps against the 100 ps target of
  Release 1.2 (`clock_spread` in `signoff/pending`, `make clock-report`
  fails on it); see above.
* Four surviving mutants: 25 (a spectral first word also clocks the
  multiplier stages), 91 (the unload valid loses its reset), 93 (the core
  read data keep their value between handshakes) and 100 (the table gain
  gate opens during reset) cannot change an output that the interface
  allows (*Gyeongju-PME design review*).
* 19,563 layout rule markers in 16 rules that the sign-off does not judge for
  this kit stand unwaived; its DRC ran on 49 of the die's 242 windows.
* In the view check's test chip the spreading unit's worst input setup slack
  is -38.5 ps at SS flat and -38.4 ps on the model (-21.4 and -21.5 ps in
  Release 1.1), where the sign-off gives the block's inputs +43.7 ps or more.
  The gap lies in the test chip, not in the views: its unit registers'
  clock-to-output comes on top of the input budget, and its `clk` has no
  driving cell (*Release 1.0*, the section on the test chip).
* The ECO's own repair times both corners in one session and judges changed
  nets on estimates; its extracted one-corner checks then patch what it
  leaves. They time hold at SS and FF in the func and shift modes, and the
  lane stages' setup at SS in the func mode only.
* The lane stages keep their setup margin mostly by LVT swaps (9,676 LVT
  cells, 25.1%); the LVT cells that the recovered setup slack no longer needs
  were not returned to RVT as a step of their own.
* The static drop is fed over all M7 straps and leaves out the chip grid,
  and the sign-off adds the stated macro power to the macros' Liberty power,
  so the drop assumes about twice the macro power of the specification.
* The SRAMs have a typical view only, so every figure that rests on them is an
  estimate.

`signoff/pending` holds one row, `clock_spread`.

## Using the repository

You need the tools installed on this machine: Yosys with `read_slang`,
OpenROAD and OpenSTA, OpenROAD-flow-scripts in `$FLOW_HOME` with its ASAP7
platform, Verilator, Icarus Verilog, KLayout, Python 3 with pytest, and the
sign-off command `signoff`, which is the project's sign-off.
Only a run of `signoff` that ends in SIGNOFF PASS signs the block off.

| Command | What it does |
| --- | --- |
| `make test` | what CI runs (below) |
| `make place` | synthesis, floorplan, power grid, scan and placement, each stage kept in `build/flow` and redone only when the content of its inputs changes |
| `make eco` | clock tree, routing, finish, the ECO stage and the final database, DEF, netlist, SPEF and GDS |
| `make views` | hand-off views: LEF, Liberty at SS and at FF, netlist, SPEF, SDC and GDS in `build/flow/views` |
| `make views-commit` | copy the LEF, Liberty and SDC views of the build into `views/` |
| `make view-check` | the timing views against flat timing in a small test chip (`make view-check-test`: its failing cases) |
| `make hold-classes` | the worst hold endpoints by class in both modes at SS, TT and FF, each class held to 10 ps (`SIGNOFF_OUT=` the sign-off's folder) |
| `make hold-buffers` | the hold buffers of the final layout by what they feed, failing on any that feeds both a scan input and functional pins (`make hold-buffers-test`: its failing cases) |
| `make cell-count` | the placed cells of the final layout by class, against the 39,400 target (`make cell-count-test`: its failing case) |
| `make clock-report` | clock insertion at SS and FF, arrival by clock-gate tree, and the `clk` spread at SS against 100 ps (`make clock-report-test`: its failing case) |
| `make drc-markers` | where the markers of the rules that the sign-off does not judge lie |
| `make pin-map` | pin map, supply straps and scan chains of the final layout |
| `make picture-final` | the picture of the routed layout |
| `make signoff` | everything from a clean checkout to GDS, the whole sign-off run of `signoff/gyeongju_pme.toml`, then the project's own checks on the final layout |
| `make lane-latency` | the lane latency on the bank pins in RTL simulation |
| `make lane-latency-netlist` | the same measurement on the final netlist (`NETLIST=` another netlist) |
| `make stage-slack` | the routed worst setup slack of each lane stage and their spread |
| `make xprop` | the four-state reset test in Icarus on the RTL (`make xprop-netlist` on the final netlist) |
| `bash scripts/scan_shift.sh` | the scan shift simulation of the final netlist through all nine chains, with each chain's length traced in the netlist |

`make test` runs the model proofs and the case check, `signoff run --only
lock,design,bench,coverage,mutants`, the four-state reset test and its failing case,
the flow through global placement with the floorplan check and its failing
cases, and `signoff run --early` on the placed database.
It passed in 1,126 s on 8 threads from a fresh clone of commit fa3b8c6 with an
empty `HOME` (`.ci/run`), beside the build of run release_1_2_first; later
commits change the ECO, views, records and documents only, which CI does not
run.
`build/` holds every generated file and is never committed.
