# Gyeongju-PME

Gyeongju-PME is the reciprocal-space engine of one particle-mesh Ewald replica in a
molecular-dynamics accelerator.
It loads a 16x16x16 complex grid (charge in the real part, dispersion in the
imaginary part), runs one forward 3D FFT, scales every mirror bin pair by the
electrostatic and dispersion influence functions, runs one inverse 3D FFT and
streams both potential grids out.
Two radix-2 butterfly lanes work in place on eight 256x64 grid banks, with a
256x128 influence table, at 1.067 GHz on ASAP7.
It is hardened as one flat block, `gyeongju_pme`.

![Placed layout, run release: lane 0 (blue) west and lane 1 (green) east of the macro field, each lane's feed (black) fenced at the field's edge, channels (orange) between the bank stacks, control (purple) in the north strip](runs/release_layout.png)

The documents in `doc/` are *Gyeongju-PME specification*, *Gyeongju-PME
interface* (ports, registers and integration notes) and *Gyeongju-PME design
review*.
Run records are in `runs/`.

## Targets and results

Latest: run closure (commit ae1e6b8, `runs/closure.rst`) signed the block off
in the frozen outline with 392 spare cells, SIGNOFF PASS with setup +62.3 ps
and hold +8.1 ps, which is still under the 10 ps hold floor of the
specification. Its views, own checks and the release run are not yet done,
so the table below still gives run release.


`make signoff` in a fresh clone (run release) ended in **SIGNOFF PASS**, 29
checks passed and none open, and the project's own checks that it runs after
the sign-off command all passed.
The clone was built from commit 46dd010 and took commit bb0cebd (the ECO's
slew margin) before its ECO stage started; `make signoff` at commit 8983535
then found every stage's inputs unchanged and ran the sign-off command and the
own checks on that build.
Figures come from run release unless a row says otherwise.
Every figure that rests on the SRAMs is an estimate, because both macros have
a typical view only.

| Target | Specification | Measured | Source |
| --- | --- | --- | --- |
| core clock, setup at SS with 5% OCV | 0.937 ns, slack >= 0 | +37.6 ps | sign-off |
| hold at SS, TT and FF | slack >= 0 | +26.9 ps (SS), +16.4 ps (TT), +5.8 ps (FF) | sign-off |
| scan shift at 100 MHz | slack >= 0 | +573 ps setup, +5.8 ps hold | sign-off |
| port skew at port registers | within 5% of the period | 21.0 ps | sign-off |
| first input beat to last output beat | at most 30,000 cycles | 28,986 in every grid | testbench, every run |
| last input beat to first output beat | one fixed count, at most 27,500 | 26,940 in every grid, spread 0 | testbench, every run |
| lane latency, bank read to bank write | fixed, at most 11 | 11 for all 204,832 words, in RTL and on the final netlist | `make lane-latency`, `make lane-latency-netlist` |
| lane stage slack spread, stages 2 to 10 | within 90 ps | 63.5 ps (157.3 to 220.8 ps) | `make stage-slack` |
| outline (frozen) | 2:1, 54% utilization | die 217.08 x 108.54 um, core 208.44 x 104.22 um; 53.9% at the floorplan, 56.9% routed | floorplan, sign-off |
| cells | about 48,000 planned | 34,736 synthesized, 39,213 placed | sign-off |
| SLVT share | at most 35% | 0% (25.9% LVT) | `make vt-share` |
| static IR drop | within 2% per rail | 0.83% | sign-off |
| signal routing | M1 to M7 | M2 to M7, nothing above M7 | sign-off |
| DRC, LVS, routing | clean | 0 router violations, LVS clean; DRC passed, with 19,767 markers in 14 rules that stock blocks break too left unjudged by the command | sign-off |
| power on the workload | | 74.9 mW, 55.2 mW of it the macros' stated figure | sign-off |
| coverage, mutants | 90%; 85% and 70% | 99.0% lines, 99.1% branches; 96.7% and 80% | sign-off |

The stage table of run release (slow corner, extracted parasitics):

```
stage   registers     worst ps  worst endpoint
2             256        171.5  u_feed_1/odd_word[13]$_DFF_P_/D
3             244        176.9  g_two_lanes.u_lane_1/point_b_3[15]$_DFF_P_/D
4             348        171.0  g_two_lanes.u_lane_1/direct_4[20]$_DFF_P_/D
5             560        167.2  g_two_lanes.u_lane_1/g_multiplier[1].u_mult/partial_sum[17]$_DFF_P_/D
6             336        220.8  g_two_lanes.u_lane_1/g_multiplier[3].u_mult/product[31]$_DFF_P_/D
7             148        173.3  g_two_lanes.u_lane_0/sum_7[35]$_DFF_P_/D
8             150        165.2  g_two_lanes.u_lane_0/low_8[14]$_DFF_P_/D
9             132        170.5  g_two_lanes.u_lane_0/result_peak$_SDFF_PP0_/D
10            256        157.3  u_channel_1/write_data[55]$_DFF_P_/D

stage_slack: spread 63.5 ps, limit 90.0 ps
```

## RTL freeze

The RTL is frozen at commit 46dd010, with the outline that 54% utilization
gives: die 217.08 x 108.54 um and core 208.44 x 104.22 um.
From here on an RTL change needs a reason from a report, a review or a failing
test.
The freeze is recorded in `runs/release.rst`.

## What is closed and what is open

Closed:

* The specification, interface and review table (R1 to R16), the bit-exact
  model with its schedule proofs, and nine test cases.
* The full RTL at two lanes, each with its own feed (one lane synthesizes for
  cell counting only, run synth_lane_count).
* The testbench (nine runs), coverage and mutants, gate-level simulation,
  equivalence, crossings, timing in both modes at every corner, port skew,
  DRC, LVS, IR drop and power, all passing in the sign-off run.
* The project's own checks on the final layout, each shown to fail on a bad
  input: scan shift through all nine chains, the four-state reset test on RTL
  and on the final netlist, the lane latency in RTL and netlist simulation,
  the SLVT share, the routed lane stage table and the clock report, plus the
  floorplan and scan check in CI.
* `make signoff` rebuilds the block from a clean checkout to GDS and signs it
  off unaided, and `make views` writes the hand-off views.

Open and known weaknesses:

* Five surviving mutants: 25 (a spectral first word also clocks the
  multiplier stages), 91 (the unload valid loses its reset), 93 (the core
  read data keep their value between handshakes) and 100 (the table gain
  gate opens during reset) cannot change an output that the interface
  allows; 92 changes only the time of `cfg_ack` by one cycle, which the
  interface does not bound (`runs/mutants_first.rst` argues the same cases
  under their earlier numbers).
* The bank channel's conflict assertion can fire at time zero in a simulation
  that starts from random state, before any reset has acted.
* The ECO stage reroutes the nets of every cell within 2 um of a changed cell;
  in run release that was 7,728 nets for 134 changed cells, and a stop of the
  router on a pin without an access point falls back to routing every net
  again.
* The repair margins lift every lane stage to about 170 ps of routed slack,
  mostly by LVT swaps, which costs leakage (25.9% of the cells are LVT).
* The clock report finds 532 drivers without parasitics, the clock tree's
  dummy loads and lane outputs with no load, whose nets have no wire.
* The netlist latency run covers the workload test only, without timing.
* The static drop is fed over all M7 straps and leaves out the chip grid.
* The SRAMs have a typical view only, so every figure that rests on them is an
  estimate.

`signoff/pending` holds no row: every check that the sign-off command and the
project's scripts make passed in run release.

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
| `make signoff` | everything from a clean checkout to GDS, the whole sign-off run of `signoff/gyeongju_pme.toml`, then the project's own checks on the final layout |
| `make lane-latency` | the lane latency on the bank pins in RTL simulation |
| `make lane-latency-netlist` | the same measurement on the final netlist (`NETLIST=` another netlist) |
| `make stage-slack` | the routed worst setup slack of each lane stage and their spread |
| `make xprop` | the four-state reset test in Icarus on the RTL (`make xprop-netlist` on the final netlist) |
| `bash scripts/scan_shift.sh` | the scan shift simulation of the final netlist through all nine chains |

`make test` runs the model proofs and the case check, `signoff run --only
lock,design,bench,coverage,mutants`, the four-state reset test and its failing case,
the flow through global placement with the floorplan check and its failing
cases, and `signoff run --early` on the placed database.
It took 18 minutes on 8 threads from a fresh clone with an empty `HOME`.
`build/` holds every generated file and is never committed.
