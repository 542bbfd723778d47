Table merge read differently by synthesis
=========================================

The first mutant run stopped before drawing any mutant, because the testbench
did not pass on the RTL as Yosys reads it::

   error run: with no mutant on, run test=workload of pme_tb does not pass on the
   RTL as Yosys reads it: BENCH FAIL random_full beat 0: expected exp 14 data
   ff7c04110298f8c8f4800e4b09bafb48, got exp 13 data 02c70ba8009c0a2bf51b0234059103c5

Every run failed the same way, while the same testbench passed on the RTL in
Verilator.
Each unparameterized module was then read by Yosys's slang front end alone and
put back into the Verilator build in place of its RTL, one at a time, with the
``extremes`` run as the test.

.. list-table::
   :header-rows: 1

   * - Module read by Yosys
     - Result
   * - pme_addr_gen, pme_sequencer, pme_exponent, pme_grid_in, pme_pot_out,
       pme_cfg_port, pme_mult, pme_twiddle, pme_reset_sync, pme_clock_gate
     - BENCH PASS
   * - pme_regs
     - BENCH FAIL, saturate beat 0
   * - pme_regs with the slot decoded by a case
     - BENCH PASS
   * - whole top, flattened, with that change
     - BENCH PASS (extremes, workload, table, reset_core)

The table merge wrote the new slot with an indexed part-select on the left of
an assignment in ``always_comb`` (``merged_word[32*slot +: 32] = slot_data``).
The logic that Yosys built for it put table slots in the wrong place, so every
netlist synthesized before the change wrote wrong influence values, and the
routed database of run route_first carries that fault.
The slot is now decoded by a case, and no other indexed part-select is
assigned in the RTL.

After the change the mutant run passed its bars, with 8 survivors listed in
the mutant record, and coverage passed (90% of lines and branches).
Signoff's ``rtl`` check, which compares the final netlist with the RTL over
random cycles, would have shown the same fault after routing; the mutant run
showed it first.
