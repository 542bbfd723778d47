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

![Placed layout, run place_first: lane 0 west, lane 1 east, channels between the bank stacks](runs/place_first_layout.png)

The documents in `doc/` are *Gyeongju-PME specification*, *Gyeongju-PME
interface* (ports, registers and integration notes) and *Gyeongju-PME design
review*.
Run records are in `runs/`.

## Targets and results

`signoff run signoff/gyeongju_pme.toml` gave **SIGNOFF PASS** on the routed
database of commit c61b436 (run route_signoff), but the block is **not signed
off**: one target that the project's own scripts check, the balance of the
lane stages, is missed, and the ECO stage needed a hand step in that run.
Figures come from run route_signoff unless a row says otherwise, and every
figure that rests on the SRAMs is an estimate, because both macros have a
typical view only.

| Target | Specification | Measured | Source |
| --- | --- | --- | --- |
| core clock, setup at SS with 5% OCV | 0.937 ns, slack >= 0 | +11.8 ps | sign-off, route_signoff |
| hold at FF and SS | slack >= 0 | +5.7 ps (FF), +17.4 ps (SS) | sign-off, route_signoff |
| scan shift at 100 MHz | slack >= 0 | +560 ps setup, +5.7 ps hold | sign-off, route_signoff |
| first input beat to last output beat | at most 30,000 cycles | 28,986 in all 18 back-to-back grids | testbench, every run |
| last input beat to first output beat | one fixed count, at most 27,500 | 26,940 in all 20 grids, spread 0 | testbench, every run |
| lane latency, bank read to bank write | fixed, at most 11 | 11 for all 153,624 words (RTL); netlist not measured | `make lane-latency` |
| lane stage slack spread, stages 2 to 10 | within 90 ps | **386 ps** | `make stage-slack`, route_signoff |
| outline | 2:1, 54% utilization | core 208.98 x 104.49 um, 54.0% at the floorplan, 56.4% routed | floorplan, sign-off |
| cells | about 48,000 planned | 35,731 synthesized, 38,922 placed | sign-off, route_signoff |
| SLVT share | at most 35% | 0% (21.4% LVT) | `make vt-share` |
| static IR drop | within 2% per rail | 0.98% | sign-off, route_signoff |
| signal routing | M1 to M7 | M2 to M7, nothing above M7 | sign-off, route_signoff |
| DRC, LVS, routing | clean | 0 markers, LVS clean | sign-off, route_signoff |
| power on the workload | | 74.3 mW, 55.1 mW of it the macros' stated figure | sign-off, route_signoff |
| coverage, mutants | 90%; 85% and 70% | 99.0% lines and branches; 93% and 80% | sign-off, route_signoff |


## What is closed and what is open

Closed:

* The specification, interface and review table, the bit-exact model with its
  schedule proofs, and nine test cases.
* The full RTL at two lanes. One lane elaborates and synthesizes for cell
  counting only (24,382 against 35,451 cells before scan, run
  synth_lane_count), so two lanes were chosen.
* The testbench (nine runs), coverage and mutants, gate-level simulation,
  equivalence, crossings, timing in both modes at every corner, DRC, LVS, IR
  drop and power, all passing in the sign-off run.
* The project's own checks: scan shift through all nine chains, the four-state
  reset test on RTL and on the final netlist, the SLVT share, and the lane
  latency in RTL simulation, each shown to fail on a bad input.

Open:

* The lane stages are not balanced: stage 2 has +398 ps and stage 3 +12 ps of
  routed setup slack, a spread of 386 ps against 90 ps. The RTL must move
  logic between stages, so RTL freeze is not declared.
* The lane latency has not been measured on the final netlist.
* In run route_signoff the ECO script stopped after writing its database, and
  the final views were written from it by the finish script by hand, so
  `make signoff` has not yet rebuilt a signed-off database from a clean
  checkout without help.
* Six surviving mutants remain; five cannot change an output, and one changes
  only the time of `cfg_ack` by one cycle, which the interface does not bound
  (`runs/mutants_first.rst`).
* The grid input and potential output staging registers and the control
  registers load through enables on the free clock. The specification's
  Clocks section puts clock gates in front of the staging data registers, and
  only the load, table and lane data registers have them so far.
* The bank channel's conflict assertion can fire at time zero in a simulation
  that starts from random state, before any reset has acted.
* The static drop is fed over all M7 straps and leaves out the chip grid.
* The SRAMs have a typical view only, so every figure that rests on them is an
  estimate.

Open items stand in `signoff/pending`.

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
| `make signoff` | the whole sign-off run of `signoff/gyeongju_pme.toml` |
| `make lane-latency` | the lane latency on the bank pins in RTL simulation |
| `make xprop` | the four-state reset test in Icarus |
| `bash scripts/scan_shift.sh` | the scan shift simulation of the final netlist through all nine chains |

`make test` runs the model proofs and the case check, `signoff run --only
lock,design,bench,mutants`, the four-state reset test and its failing case,
the flow through global placement with the floorplan check and its failing
cases, and `signoff run --early` on the placed database.
It takes about 20 minutes on 8 threads.
`build/` holds every generated file and is never committed.
