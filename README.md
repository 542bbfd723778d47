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

![Placed layout](runs/place_first_layout.png)

The specification is in `doc/spec.rst`, the ports, registers and integration
notes in `doc/interface.rst`, and the review table in `doc/design_review.rst`.

## Targets and results

STATUS_TABLE

## Status

STATUS_TEXT

## Using the repository

You need the tools installed on this machine: Yosys with `read_slang`,
OpenROAD and OpenSTA, OpenROAD-flow-scripts in `$FLOW_HOME`, Verilator, Icarus
Verilog, KLayout, Python 3 with pytest, and the sign-off command `signoff`,
which is the project's sign-off and must be on the path.
Only a run of `signoff` that ends in SIGNOFF PASS signs the block off.

| Command | What it does |
| --- | --- |
| `make test` | what CI runs: model proofs, case check, `signoff run --only lock,design,bench,mutants`, the four-state reset test, the flow through global placement with its floorplan check, and `signoff run --early` on the placed database |
| `make place` | synthesis, floorplan, power grid, scan and placement, each stage kept in `build/flow` and redone only when its inputs change |
| `make route finish` | clock tree, routing, fill and GDS |
| `make views` | hand-off views: GDS, LEF, Liberty at SS and FF, netlist, SPEF and SDC |
| `make signoff` | the whole sign-off run of `signoff/gyeongju_pme.toml` |
| `make lane-latency` | the lane latency on the bank pins in RTL simulation |

`build/` holds every generated file and is never committed.
