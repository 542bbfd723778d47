Synthesis settings for the lane
===============================

The lane holds the four 16x16 multipliers and the pre- and post-adders, so it
sets the synthesis settings for the whole block.
``pme_lane`` and its submodules were synthesized alone through the flow's
synthesis step at the slow corner, and each stage was timed in OpenSTA on the
netlist with every input and output at the clock edge and no wire load.
The clock was ``clk`` at 937 ps with the functional uncertainty.

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Settings
     - Worst slack (ps)
     - Cell area (um2)
     - Cells
   * - synth_lane_stock
     - stock adder map (``FAx1``, ``HAxp5``), ABC in ``synth``, RVT
     - -471
     - 1,125.9
     - 9,704
   * - synth_lane_flat
     - no adder map, ``-noabc``, RVT, flat
     - -121
     - 1,452.0
     - 12,089
   * - synth_lane_rvt
     - no adder map, ``-noabc``, RVT, hierarchical
     - 47
     - 1,641.8
     - 13,904
   * - synth_lane_rvt_lvt
     - as synth_lane_rvt, with LVT allowed
     - 147
     - 1,646.3
     - 13,893
   * - synth_lane_rvt_lvt_abc
     - as synth_lane_rvt_lvt, with the early ABC pass of ``synth``
     - 168
     - 1,536.1
     -

With the stock settings the product stage of ``pme_mult`` alone took 982 ps
against 908 ps required, and its worst path ran through seven ``FAx1`` and four
``HAxp5`` cells of the adder map.
The worst lane path ran from the multiplier into the post-adder register::

   high_8[34]$_DFF_P_/D (DFFHQNx1_ASAP7_75t_R)  908.08 1379.53 -471.46 (VIOLATED)

Without the adder map the same multiplier stage took 623 ps (RVT), at 46% more
area.
Flat synthesis was 168 ps slower and 12% smaller than hierarchical synthesis on
the same settings.
With RVT only, the post-adder stage (``high_8``, ``low_8``) kept 47 ps at
synthesis, which the wires of a placed lane would take.
Allowing LVT gave every lane stage at least 147 ps for 0.3% more area.

The early ABC pass of ``synth`` maps the carry-save trees before the
library-aware ABC run sees them.
With it, the lane was 7% smaller and its worst stage, the pre-adder
(``coefficient_4``), gained 25 ps, but the stages that depend on the
multipliers lost slack:

.. list-table::
   :header-rows: 1

   * - Endpoints
     - Stage
     - ``-noabc`` (ps)
     - early ABC (ps)
   * - ``coefficient_4``, ``operand_4``
     - 4, pre-adder
     - 147
     - 172
   * - multiplier registers
     - 5 and 6
     - 402
     - 384
   * - ``sum_7``
     - 7, product sum
     - 244
     - 198
   * - ``high_8``, ``low_8``
     - 8, post-adder
     - 243
     - 168

Decision
--------

The block is synthesized hierarchically with an empty ``ADDER_MAP_FILE``,
``SYNTH_ARGS = -noabc`` and ``ASAP7_USE_VT = RVT LVT``.
``-noabc`` keeps the multiplier stages and the two stages after them ahead,
and the pre-adder stage is left to the RTL, which holds the worst lane path in
either case.
RVT stays first, so that flops and clock buffers are RVT.
SLVT is not needed at this point.
``DFFHQx4`` is barred on the command line, so that every flop maps to
``DFFHQNx*``, which has a scan twin.

Not checked
-----------

These slacks have no wire load and no scan flops, so they only rank the
settings.
The whole block's placed result is in the record of the first placed run.
