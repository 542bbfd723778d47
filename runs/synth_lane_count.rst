Cell count by lane count
========================

The whole block was synthesized with the committed settings at both lane
counts, to see what the second lane costs.
Cells and area exclude the nine SRAM macros.

.. list-table::
   :header-rows: 1

   * - LANES
     - Cells
     - Cell area (um2)
     - Flops
   * - 2
     - 35,451
     - 4,431.0
     - 4,594
   * - 1
     - 24,382
     - 3,134.7
     - 3,996

The second lane adds 11,069 cells and 1,296 um2, 45% more cells than one lane.
Both sizes stay under the planned 48,000 cells and the ceiling of 96,000 in the
sign-off limits, so the count gives no reason to leave the planned two lanes.
The counts come from Yosys (``synth_stat.txt``), and were taken with
``make synth LANES=1 FLOW_DIR=build/flow/lanes1``.
