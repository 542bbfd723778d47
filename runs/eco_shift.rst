The ECO's hold check in both modes (run eco_shift)
==================================================

Question
--------

The ECO stage patches what its own repair leaves by checks on extracted
parasitics, one corner in a session: hold at FF and the lane stages' setup at
SS.
Until this run its hold check timed the func mode alone, so a hold miss that
only the shift constraints show would have reached the sign-off unpatched.

What changed
------------

``flow/scripts/eco.tcl`` times hold at FF in a second session with the shift
constraints, on the parasitics that the func session extracted, and patches
each endpoint at the worse slack of the two modes.
The shift session reads the sequential libraries with the clock gates' GCLK
enable condition dropped, as ``make hold-classes`` does, since with
``scan_en`` held at 1 the timer otherwise keeps only the conditional falling
arc and no rising edge reaches a gated flop.
``flow/backend.mk`` adds the shift constraints to the ECO stage's inputs; as
the back-end stages hash that file whole, the clock tree and every stage
after it ran again.

What was run
------------

``make signoff`` at 8 threads in a clone whose files equal commit c15b64b,
its build folder holding the flow folder of Release 1.1's third clean build
(*Release 1.1*): synthesis to placement found their inputs unchanged and were
kept; the clock tree, routing, finish, ECO, final database and views were
rebuilt, then the whole sign-off and the own checks ran.
Started 03:30:58 UTC on 2026-12-25; clock tree 5 min, routing 38 min,
finish 1 min, ECO 43 min.

The ECO's extracted checks (``build/flow/eco.log``):

.. code-block:: text

   eco: check input    func  worst fast hold    8.0 ps on extracted parasitics, 4 endpoints under 15 ps
   eco: check input    shift worst fast hold    8.0 ps on extracted parasitics, 4 endpoints under 15 ps
   eco: check input    both modes, 4 endpoints under 15 ps
   eco: check pass_1   func  worst fast hold    8.1 ps on extracted parasitics, 4 endpoints under 15 ps
   eco: check pass_1   shift worst fast hold    8.1 ps on extracted parasitics, 4 endpoints under 15 ps
   eco: check pass_1   both modes, 4 endpoints under 15 ps
   eco: check pass_2   func  worst fast hold   16.8 ps on extracted parasitics, 0 endpoints under 15 ps
   eco: check pass_2   shift worst fast hold   16.8 ps on extracted parasitics, 0 endpoints under 15 ps
   eco: check pass_2   both modes, 0 endpoints under 15 ps
   eco: 4 hold buffers and 2 upsized drivers patched after the extracted checks

The shift mode found the same endpoints at the same slacks as the func mode,
so the ECO patched what it patched in Release 1.1.

Result
------

Every database equals Release 1.1's (SHA-256 prefixes, this run and the third
clean build alike):

.. code-block:: text

   6_1_cts.odb    ed80f779e90b848f
   6_3_route.odb  d28fc669b4525478
   6_5_eco.odb    2e5138f3f37895cf
   6_final.odb    2e5138f3f37895cf
   6_final.v      63fbb49c34c5eb2c
   6_final.def    70d008b9d911d5e6

The sign-off (``make signoff``, the whole run of
``signoff/gyeongju_pme.toml`` on this build):

.. code-block:: text

   signoff 1.6d: gyeongju_pme (block, asap7); logs in [the clone]/build/signoff
   N/A   lock         [the locked limits are not beside this clone, so nothing was compared]
   N/A   frozen       the configuration freezes nothing
   PASS  rebuilt      5 of 5 items passed, 1 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 22 s
   PASS  structure    6 of 6 items passed, 27 s
   PASS  placement    4 of 4 items passed, 34 s
   PASS  grid         7 of 7 items passed, 56 s
   PASS  crossings    8 of 8 items passed, 62 s
   PASS  design       14 of 14 items passed, 68 s
   PASS  equiv        6 of 6 items passed, 69 s
   PASS  bench        13 of 13 items passed, 77 s
   PASS  coverage     3 of 3 items passed, 83 s
   PASS  macros       11 of 11 items passed, 87 s
   PASS  parasitics   3 of 3 items passed, 106 s
   PASS  electrical   13 of 13 items passed, 107 s
   PASS  slack        36 of 36 items passed, 108 s
   PASS  corners      11 of 11 items passed, 109 s
   PASS  lvs          7 of 7 items passed, 165 s
   PASS  clocks       16 of 16 items passed, 238 s
   PASS  constrained  19 of 19 items passed, 238 s
   PASS  exceptions   3 of 3 items passed, 238 s
   PASS  sdc          21 of 21 items passed, 238 s
   PASS  power        4 of 4 items passed, 286 s
   PASS  routing      6 of 6 items passed, 292 s
   PASS  gatesim      18 of 18 items passed, 315 s
   PASS  drc          3 of 3 items passed, 350 s
   PASS  mutants      2 of 2 items passed, 368 s
   PASS  ir           2 of 2 items passed, 374 s
   PASS  rtl          6 of 6 items passed, 379 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        7 of 7 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS gyeongju_pme: 29 passed; not applicable: lock, frozen, antenna, levels, faults

Every figure in its report equals the third clean build's: setup +62.4 ps at
SS, hold +34.8, +25.0 and +16.8 ps at SS, TT and FF in both modes, port skew
27.0 ps, clock slew 55.9 ps (the figures printed from the two reports differ
only in the folder names that they name).
The rebuilt check found the committed views equal to this build's.
Every own check passed with the same lines as the third clean build's, apart
from the netlist simulations' run times, and ``make hold-buffers``, now one of
them, printed the figures of *Release 1.1* (section Hold buffers) and failed on
the placed database as it should.

Each shift session took about 30 s (27 to 31 s, from its script's and its
log's file times in ``build/flow/reports/eco``), one for each of the three
checks; the ECO stage took 43 minutes here and 40 in the third clean build.
