First mutant runs
=================

Once the testbench passed on the RTL as Yosys reads it (see the record of the
table merge), the mutant check drew its 30 mutants over all modules and 20 in
control logic.

.. list-table::
   :header-rows: 1

   * - Run
     - All modules caught
     - Control logic caught
     - Survivors
   * - first bench
     - 27 of 30
     - 15 of 20
     - 20, 23, 31, 91, 92, 93, 101, 109
   * - with the peak-threshold case and the read after a cut table write
     - 28 of 30
     - 16 of 20
     - 23, 31, 91, 92, 93, 101

Survivor 20 (the peak flag of the inverse post-adder missing 16,383) is now
caught by the ``extremes`` run, whose new case ``peak_threshold`` makes the
first inverse pass peak at exactly that value and at no other quarter-scale
value.
Survivor 109 (the table slot copied on every cycle) is now caught by the
``reset_cfg`` run, which reads the neighbouring slot in the first
``cfg_clk`` cycle after a control reset has cut a waiting table write.

The remaining survivors were worked through against the interface, and none
can change an output that the interface allows:

* 23: a spectral first word also clocks the multiplier stages, and every
  register it loads is reloaded by the pair's second word before it is read.
* 31: the pass slot counter counts while the sequencer is idle, but the edge
  that accepts the last beat clears it, and while idle it drives only disabled
  banks and lane control without a valid flag.
* 91: the unload valid loses its reset, but the valid chain before it is
  reset, so it is 0 from the second reset edge, and the minimum reset is 16
  cycles.
* 93: the core read data keep their value between handshakes, and
  ``cfg_rdata`` takes them only in the acknowledge cycle, two synchronizer
  stages after they are loaded.
* 101: the gain capture is clocked during reset, and the lanes take a gain only
  with a spectral second word, by which time it has been reloaded.

Survivor 92 (a table write reported complete one cycle early) changes only the
time of ``cfg_ack``, by one ``clk`` cycle, which the interface does not bound,
so it is listed here as a weakness of the testbench and not answered by a test.

Later runs: *Gyeongju-PME interface*, section Control port, now bounds the
acknowledge time in ``cfg_clk`` cycles, the bench checks that bound on every
access, and the sign-off's mutant check of run closure caught 92 with it
(*Closure in the frozen outline*).
