Returning LVT cells to RVT (run vt_recovery_trial)
==================================================

Question
--------

The lane stages keep their setup margin mostly through LVT swaps made by
setup repair at placement, the tree and global routing (9,676 LVT cells in
Release 1.2, 25.1%).
The area recovery freed setup slack, and *Area recovery* proposed returning
to RVT the LVT cells that no longer need it, keeping the lane stage spread.
What would that return on Release 1.2's layout?

What was run
------------

``make trial-vt-recovery`` at commit e710d1e, on the final layout of run
release_1_2 (``6_final.odb`` and ``6_final.spef`` of the clean release
build), at 4 threads.
The trial (``runs/trials/vt_recovery.tcl``) reads the routed design with the
functional constraints at SS, TT and FF in one session, the flow's SPEF for
every corner, and swaps each LVT logic cell outside the clock network and
the spares whose worst setup slack at SS is at least 150 ps to its RVT twin,
which has the same footprint and pins, so no wire moves.
Each swapped cell whose slack then falls under 145 ps, the worst lane stage's
slack, goes back to LVT, round after round, so no lane stage can lose slack
and the stage spread cannot widen.
It writes no database, and its power is OpenSTA's at TT with the default
activity, not the sign-off's workload power.
The timing figures are the trial's own analysis (one SPEF for all corners),
which reads hold at 24.5, 18.6 and 12.4 ps where the sign-off and ``make
hold-classes`` read 36.0, 24.5 and 12.4 ps at SS, TT and FF; only the
difference before and after counts here.

.. code-block:: text

   vt_recovery before: 9676 LVT cells, setup WNS 52.4 ps at SS, hold WNS 24.5 / 18.6 / 12.4 ps at SS / TT / FF, lane stage spread 79.2 ps (145.9 to 225.1), leakage 1.170 mW at TT
   vt_recovery: 6080 LVT cells with at least 150.0 ps swapped to RVT
   vt_recovery: round 1, 1237 cells under 145.0 ps back to LVT, 4843 stay RVT
   vt_recovery: round 2, 2 cells under 145.0 ps back to LVT, 4841 stay RVT
   vt_recovery after: 4835 LVT cells, setup WNS 52.4 ps at SS, hold WNS 24.5 / 18.6 / 12.4 ps at SS / TT / FF, lane stage spread 64.3 ps (145.3 to 209.6), leakage 1.170 mW at TT

Power at TT with the default activity, in W (OpenSTA's ``report_power``):

.. code-block:: text

                          before                          after
   Group          Internal  Switching   Leakage   Internal  Switching   Leakage
   Sequential     1.00e-02   2.44e-03  1.64e-06   1.00e-02   2.44e-03  1.64e-06
   Combinational  2.54e-02   2.82e-02  9.61e-06   2.48e-02   2.81e-02  6.00e-06
   Clock          3.26e-03   2.41e-03  3.25e-06   3.26e-03   2.41e-03  3.25e-06
   Macro          2.60e-02   0.00e+00  1.16e-03   2.60e-02   0.00e+00  1.16e-03
   Total          6.47e-02   3.31e-02  1.17e-03   6.41e-02   3.30e-02  1.17e-03

Result
------

* 4,841 of the 9,676 LVT cells go back to RVT with no loss of setup or hold:
  the worst setup and every corner's worst hold stay as they were.
* The lane stage spread narrows from 79.2 to 64.3 ps: stage 2 falls from
  225.1 to 199.3 ps and stages 4 to 9 to between 145.3 and 149.6 ps, while
  stage 3 keeps its 209.6 ps (now the best) and stage 10 its 145.9 ps.
* The standard cells' leakage at TT falls by 3.6 uW (9.6 to 6.0 uW in the
  logic), which the SRAMs' 1.16 mW dwarf; internal power at the default
  activity falls by about 0.6 mW of 99 mW.

The swap needs no routing, only a new GDS, and would bring the LVT count to
4,835.
It is not applied: Release 1.2 already meets its LVT count and power targets
(9,676 against 10,492, 73.4 against 75.7 mW), the power it returns is under
1% of the block's, and a change of the released layout belongs to a release
of its own.
The trial did not run the sign-off's power on the workload, nor any check
on a swapped layout.
