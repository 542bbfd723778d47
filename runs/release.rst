Release run and RTL freeze
==========================

This run was ``make signoff`` with 8 threads in a fresh clone, with ``build/``
a link to an empty folder.
It built commit 46dd010 from synthesis to the routed database and took
commit bb0cebd (the ECO's slew margin) before its ECO stage started.
Its first sign-off was stopped when the record of run route_v2 landed
(commit 8983535); ``make signoff`` at that commit then found every stage's
inputs unchanged, ran the sign-off command and the project's own checks, and
exited 0.
From an empty folder to the final database took about 75 minutes beside
another run of 8 threads, and the sign-off and own checks 14 minutes.

RTL freeze
----------

The RTL is frozen at commit 46dd010.
The frozen outline, which 54% utilization of the scan-inserted netlist and
the nine macros gives, is:

.. list-table::
   :header-rows: 1

   * - Item
     - Width (um)
     - Height (um)
   * - die
     - 217.08
     - 108.54
   * - core
     - 208.44
     - 104.22

An RTL change after the freeze needs a reason from a report, a review or a
failing test.

Sign-off
--------

::

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS gyeongju_pme: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, func at SS
     - +37.6 ps (``grid_in_data[21]`` to ``u_grid_in/beat_peak``)
   * - hold slack, SS, TT and FF
     - +26.9, +16.4 and +5.8 ps
   * - port skew, clock skew
     - 21.0 ps, 116.5 ps
   * - synthesized and placed cells
     - 34,736 and 39,213
   * - cell area, utilization
     - 5,221 um2, 56.9%
   * - wire length
     - 347,688 um
   * - static IR drop
     - 0.83%
   * - power on the workload
     - 74.9 mW, 55.2 mW of it the macros' stated figure
   * - lines and branches covered
     - 99.0%, 99.1%
   * - mutants caught
     - 96.7% of all, 80% in control logic

Own checks
----------

::

   lane_latency: PASS, every one of 204832 words written exactly 11 cycles after its read
   lane_latency_netlist: 4 bank accesses during reset left out
   lane_latency: PASS, every one of 204832 words written exactly 11 cycles after its read
   scan: PASS, 576 bits shifted through all 9 chains
   vt_share: PASS, SLVT is 0.0% of 39213 cells, at most 35%
   stage_slack: spread 63.5 ps, limit 90.0 ps
   stage_slack: PASS

The second latency line is the final netlist.
The four-state reset test of the final netlist was not yet part of the own
checks in this run; it ran by hand on the release database with
``bash scripts/xprop.sh build/flow/6_final.v`` (now ``make xprop-netlist``)::

   xprop: netlist build/flow/6_final.v
   xprop: PASS, 531 checks of control outputs after reset, none unknown

Each check's failing case also failed as it must (late write, wrong chain
length, all-SLVT layout, no reset).

The clock report at both corners (both read the finish stage's one
extraction)::

   clock    corner  earliest ps    latest ps  spread ps  setup skew  hold skew
   clk      slow          166.6        262.6       96.0       178.7     -102.7
   clk      fast           96.1        150.6       54.6       118.0      -57.5
   cfg_clk  slow           75.3         90.4       15.1        32.1      -37.9
   cfg_clk  fast           44.2         52.1        7.8        30.1      -23.4

It also reports 532 drivers without parasitics: the clock tree's dummy loads
and lane outputs with no load, whose nets carry no wire.

This table is not valid: the clock report of that commit did not read the
parasitics into either corner's delays, so its insertion figures have no
wire delay.
The script now reads each corner's parasitics into that corner; *Release 1.0*
gives the corrected table.

Views
-----

``make views`` wrote the LEF, the scan-inserted netlist, the GDS, the SPEF, the
two SDC files and a Liberty model for each of SS and FF, each corner in an
OpenROAD session of its own.
The clock-to-output of ``pot_out_valid`` at the smallest load is 573 ps in
the SS model and 309 ps in the FF model.

Layout
------

.. image:: release_layout.png

.. image:: release_congestion_m6.png

A trial global route of the placed database had no overflow on any layer,
and 761 nets cross the middle of the field on M6, against 1,346 tracks.
