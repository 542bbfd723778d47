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

![Placed layout, run place_first](runs/place_first_layout.png)

The specification is in `doc/spec.rst`, the ports, registers and integration
notes in `doc/interface.rst`, and the review table in `doc/design_review.rst`.
Run records are in `runs/`.

## Targets and results

The block is **not signed off**: the sign-off command has not yet been run on
a routed database of the current RTL.
Figures below come from commit FIGURES_COMMIT unless a row says otherwise, and
every figure that rests on the SRAMs is an estimate, because both macros have
a typical view only.

RESULTS_TABLE

## What is closed and what is open

STATUS_TEXT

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
