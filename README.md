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

![Routed layout of run release_1_2_2 without fill: lane 0 (blue) west and lane 1 (green) east of the macro field (grey), channels (orange), control (purple) in the north strip, staging (red), lane feeds (black) and spare gates (magenta)](runs/release_1_2_2_layout.png)

## Release 1.2.2

Release 1.2.2 is commit 55944fc, built by `make signoff` in a fresh clone of
commit ab9b50f with an empty build folder, whose ECO stage ran at commit
b14c660 (the ECO script alone changed), and then `signoff run
signoff/gyeongju_pme.toml --release` at 55944fc on that build (run
release_1_2_2, *Release 1.2.2*).
The release run ended in **SIGNOFF PASS** (29 checks passed, none
open; not applicable: lock, frozen, antenna, levels, faults), and every own
check passed, run with `make -k own-checks` on the same build.
Every figure below comes from that build unless its row says otherwise.
Commit 55944fc adds the build's views and `runs/signoff.csv` to b14c660;
later commits add the documents' figures, this release's record and this
README, and change no stage's input.

Release 1.2.2 holds these control-port rules, and lays the block out again:

* No reset clears the port's read-data register, so a read acknowledged
  during a control reset carries its data.
* PHASE rises with the grant, so STATUS never shows GRANT 1 with PHASE 0.
* `rst_n` is bounded to its first synchronizer flop by 937 ps, its 375 ps
  input delay within the `clk` period, as for any other `clk` input.
* The tree stage hangs the SRAM clock pins only on leaves that clock
  registers, and the ECO takes the tree's non-default rules off before it
  routes and routes every net again if violations are left
  (*Release 1.2.2*, the sections on faults and flow mends).

Release 1.2.1 (commit f5ddb25), Release 1.2 (commit 137c2b5) and Release
1.1 (commit 662f450) stay buildable from their own commits.

Release 1.2.1 closed the area recovery of Release 1.2 with one step in the
route stage: on global routes, before the repairs, the branches of the `clk`
tree that still arrive early get chains of buffers ahead of their own clock
cells, in four rounds of pad, legalize, route and time, to a spread of 75 ps
under the tree's latest arrival (`flow/scripts/clock_pads.tcl`, *Area
recovery*).
In this build 180 pad stages took the spread on global routes from 144.5
to 77.6 ps, and the final layout reads 77.9 ps.

Release 1.2 recovered the area that hold repair took in Release 1.1, and
its changes stand in this release: the tree stage balances the gated trees
with the free-running tree; the scan chains are stitched again on the built
tree by clock leaf and placement; scan links get their hold delay on the
scan input alone from HB4xp67 delay cells, and no hold buffer feeds both a
scan input and functional pins; the hold margins are 0 ps at the tree,
22 ps at global routing and 12 ps in the ECO, which times hold at SS and FF
on the extracted layout; and the ECO holds the lane stage spread from the
best stage's routed slack.

The targets of Release 1.2, measured on Release 1.1's build (the before
column, by the same scripts), on the builds of Release 1.2 and 1.2.1, and on
this release's build:

| Target | Limit | Release 1.1 | Release 1.2 | Release 1.2.1 | Release 1.2.2 | Source |
| --- | --- | --- | --- | --- | --- | --- |
| placed cells, every tree, repair and spare cell counted | at most 39,400 | 44,734 | 38,541 | 38,778 | 38,789 | `make cell-count` |
| standard-cell area | at most 5,250 um2 | 5,629.7 um2 | 5,155.3 um2 | 5,182.2 um2 | 5,179.5 um2 | sign-off goal `cell_area_um2` |
| `clk` arrival spread at SS, latest less earliest over 4,525 pins | at most 100 ps | 245.0 ps (266.4 to 511.4) | 136.8 ps (243.3 to 380.1), not met | 91.5 ps (296.3 to 387.8) | 77.9 ps (279.4 to 357.3) | `make clock-report` |
| hold buffers feeding a scan input and functional pins | 0 | 1,907 | 0 | 0 | 0 | `make hold-buffers` |
| workload power | at most 75.7 mW | 75.7 mW | 73.4 mW | 73.7 mW | 73.5 mW | sign-off goal `power_mw` |
| LVT cells | at most 10,492 | 10,492 | 9,676 | 9,914 | 9,764 | `make vt-share` |

Balancing the built tree brought the spread from 245.0 to 136.8 ps;
balancing again on global routes, the tree builder's own options and trees
with the clock gates copied down to groups of nearby registers (122.2 ps at
best on the tree's estimate, run recovery_gate_copies) left it above 100 ps
(*Area recovery*), and the clock pads of Release 1.2.1 meet it.

The documents in `doc/` are *Gyeongju-PME specification*, *Gyeongju-PME
interface*, *Gyeongju-PME integration notes* (clocks, pins, power, scan,
resets, hold margins, views and spare cells for chip integration) and
*Gyeongju-PME design review*.
The hand-off views that an integrator reads first are in `views/`: the LEF,
the Liberty models at SS and FF and one stand-alone SDC for each mode, each
generated by `make views` and copied by `make views-commit`; the sign-off
shows them equal to the ones that each build writes.
Run records are in `runs/`; `runs/signoff.csv` holds the figures of run
release_1_2_2, written by `signoff run --record` on its build.


## Targets and results

Every figure is from run release_1_2_2 unless its row says otherwise.
Every figure that rests on the SRAMs is an estimate, because both macros have
a typical view only.
The netlist simulations are zero-delay, since the cell models carry no
timing; timing rests on the sign-off's static timing.

| Target | Specification | Measured | Source |
| --- | --- | --- | --- |
| core clock, setup at SS with 5% OCV | 0.937 ns, slack >= 0 | +32.1 ps | sign-off |
| hold at SS, TT and FF | slack >= 0; at least 10 ps | +41.5 ps (SS), +25.5 ps (TT), +13.6 ps (FF), the same in both modes | sign-off; `make hold-classes` by class |
| scan shift at 100 MHz | slack >= 0 | +563.4 ps setup, +13.6 ps hold | sign-off |
| port skew at port registers | within 5% of the period | 12.6 ps | sign-off |
| clock slew at TT | at most 60 ps | 33.4 ps | sign-off |
| last input beat to first output beat | one fixed count, at most 27,500 | 26,940 in every grid, spread 0, on RTL and on the synthesized and final scan-inserted netlists | testbench; the sign-off's gate-level runs, quoted by `make netlist-latency-figures` |
| first input beat to last output beat | at most 30,000 cycles | 28,986 in every grid, on the same three | as above |
| lane latency, bank read to bank write | fixed, at most 11 | 11 for every word, in RTL and on the final netlist, in runs workload and reset_core (six core resets) | `make lane-latency`, `make lane-latency-netlist` |
| lane stage slack spread, stages 2 to 10 | within 90 ps | 89.7 ps (160.7 to 250.4 ps) | `make stage-slack` |
| outline (frozen) | aspect 1.99 to 2.01, die at most 23,563 um2 | die 217.08 x 108.54 um (23,562 um2, 2.00), core 208.44 x 104.22 um; 56.7% routed | sign-off |
| cells | 39,400 placed since Release 1.2, at most 78,000 | 34,749 synthesized, 38,789 placed, of which 2,420 are hold buffers (331 of them on scan inputs alone), 180 clock pads and 396 spare and tie cells | `make cell-count`, `make hold-buffers` |
| spare cells | about 1%, combinational | 336 gates and 56 tie cells in 28 groups | place stage log |
| SLVT share | at most 35% | 0% (9,764 LVT cells, 25.2%) | `make vt-share` |
| static IR drop | within 2% per rail | 0.91% on the worse rail | sign-off |
| signal routing | M1 to M7 | M2 to M7, nothing above M7 | sign-off |
| DRC, LVS, routing | clean | 0 router violations, LVS clean, DRC passed; 19,553 markers in 17 rules that stock blocks break too, left unjudged by the command | sign-off; `make drc-markers` places them |
| power on the workload | at most 75.7 mW since Release 1.2 | 73.5 mW, 55.2 mW of it the macros | sign-off |
| coverage, mutants | 90%; 85% and 70% | 99.0% lines, 99.1% branches; 96.7% and 85% | sign-off |
| timing views against flat timing | within 10 ps per port group | 2.3 ps at most per group, 6.0 ps at one port | `make view-check` |

The lane stage table of run release_1_2_2 (slow corner, extracted parasitics):

```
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
stage_slack: PASS
```

## What is closed and what is open

Closed:

* The specification, interface, integration notes and review table (R1 to
  R16, mutants M25 to M100, the closure items, and C1 to C4 and A1 to A5 of
  the area recovery), the bit-exact model with its schedule proofs, and nine
  test cases.
* The full RTL at two lanes, frozen at commit 46dd010 with the outline that
  54% utilization gives (*Release run and RTL freeze*); since then the RTL
  changes are the bank channel's assertion, which judges only after the first
  reset, and the two control-port mends of Release 1.2.2 (read data kept
  across a control reset, PHASE raised with the grant).
* The testbench (nine runs, the acknowledge-time bound checked on every
  control access), coverage and mutants, gate-level simulation, equivalence,
  crossings, timing in both modes at every corner, port skew, DRC, LVS, IR
  drop and power, all passing in the sign-off run.
* Closure in the frozen outline: hold at least 10 ps at SS, TT and FF in both
  modes and in every class, spare gates, a local ECO that judges its own
  result on extracted parasitics one corner at a time, and the lane stage
  spread.
* The area recovery of Release 1.2 and its last target, closed in Release
  1.2.1 (*Area recovery*) and held in Release 1.2.2: 38,789 placed cells
  against 39,400, 5,179.5 um2 against 5,250, a `clk` spread at SS of 77.9 ps
  against 100, no hold buffer shared by a scan input and functional pins,
  73.5 mW against 75.7 and 9,764 LVT cells against 10,492.
* The hand-off views, committed and shown equal to the build, and checked
  against flat timing in a small test chip.
* A repeatable build at 8 threads on this machine: the
  first build of the Release 1.2 flow and the clean release build wrote the
  same databases, GDS, SPEF and views (runs release_1_2_first_eco and
  release_1_2), as three clones did for Release 1.1, and a second clone of
  Release 1.2.1 repeated its build byte for byte (run
  release_1_2_1_repeat). On a later machine of the same kind a clone of
  Release 1.2.1 repeated its recorded tree stage (run release_1_2_1_rebuild);
  a build at another thread count has not been tried, and Release 1.2.2's
  build was not repeated.
* The project's own checks on the final layout, each shown to fail on a bad
  input: scan shift through all nine chains with their lengths traced in the
  netlist, the four-state reset test on RTL and on the final netlist, the lane
  latency in RTL and netlist simulation, the netlist latency figures, the
  SLVT share, the routed lane stage table, the placed cell count, the clock
  report, the hold classes at three corners, the hold-buffer classes, the DRC
  marker table and the view check, plus the floorplan and scan check in CI.

Open and known weaknesses:

* The lane stage spread meets its 90 ps limit with 0.3 ps to spare (89.7
  ps). The ECO left four endpoints of lane 1's stages 4, 7 and 8 under its
  165.4 ps floor, since their drivers had no larger size, and its second and
  third patches changed no cell but still routed and checked again.
* A pad that overshoots its cap stays, since a routed pad given a faster
  cell stopped the next insertion (EST-0104). Setup at SS is +32.1 ps
  against +43.7 ps in Release 1.2, and global routing's repair left +2.5 ps
  on its estimates.
* The ECO takes the tree's non-default rules off before it routes, so the
  clock wires that it routes again have single spacing; in this build it
  routed 7 nets and no clock net.
* The route stage's comment quotes 6.9 ps as the largest miss of a pad's
  predicted arrival, from a development run; the committed trial (`make
  trial-clock-pads` on Release 1.2's database) missed one leaf by 15.4 ps
  in its second round.
* Four surviving mutants: 25 (a spectral first word also clocks the
  multiplier stages), 91 (the unload valid loses its reset), 93 (the core
  read data keep their value between handshakes) and 100 (the table gain
  gate opens during reset) cannot change an output that the interface
  allows (*Gyeongju-PME design review*).
* 19,553 layout rule markers in 17 rules that the sign-off does not judge for
  this kit stand unwaived; its DRC ran on 49 of the die's 242 windows.
* In the view check's test chip the spreading unit's worst input setup slack
  is -48.4 ps at SS, flat and on the model alike (-43.6 ps in Release
  1.2.1, -38.5 ps in Release 1.2, -21.4 ps in Release 1.1), where the
  sign-off gives the block's inputs +32.1 ps or more.
  The gap lies in the test chip, not in the views: its unit registers'
  clock-to-output comes on top of the input budget, and its `clk` has no
  driving cell (*Release 1.0*, the section on the test chip).
* The ECO's own repair times both corners in one session and judges changed
  nets on estimates; its extracted one-corner checks then patch what it
  leaves. They time hold at SS and FF in the func and shift modes, and the
  lane stages' setup at SS in the func mode only.
* The lane stages keep their setup margin mostly by LVT swaps (9,764 LVT
  cells, 25.2%); the LVT cells that the recovered setup slack no longer needs
  were not returned to RVT as a step of their own. A trial on Release 1.2's
  layout (run vt_recovery_trial, `make trial-vt-recovery`) returned 4,841 of
  them above a 145 ps floor with no loss of setup or hold and a lane stage
  spread of 64.3 ps, for 3.6 uW of leakage at TT; it is not applied, and
  was not repeated on a later layout.
* The static drop is fed over all M7 straps and leaves out the chip grid,
  and the sign-off adds the stated macro power to the macros' Liberty power,
  so the drop assumes about twice the macro power of the specification.
* The SRAMs have a typical view only, so every figure that rests on them is an
  estimate.

`signoff/pending` is empty.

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
| `make trial-gate-copies TRIAL=name` | one tree-stage trial of run recovery_gate_copies on the placed database, printing the `clk` latency at SS on the placement estimate (`runs/trials/gate_copies.sh` names the trials) |
| `make trial-clock-pads` | the trial of run recovery_clock_pads on a globally routed database (the route stage's `6_2_global_route.odb`, routed again globally): the clock pads of the route stage with `PAD_TARGET=`, `PAD_GUARD=` and `PAD_ROUNDS=`, each round's spread and predictions, each pad cell's delay, no database written |
| `make trial-vt-recovery` | the trial of run vt_recovery_trial on the final layout: LVT cells with room returned to RVT above a setup floor, figures before and after, no database written |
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
It passed in 1,320 s on 8 threads from a fresh clone of commit 9531db9 with
an empty `HOME` (`.ci/run`); later commits change the documents and the
README only.
`build/` holds every generated file and is never committed.
