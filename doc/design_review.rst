Gyeongju-PME design review
==========================

The plan was reviewed against the requirements before design work, by reviewers who
took no part in it and worked concrete cases through it.
A second reading of the plan against the requirements added three cases (R10 to R12).
The lane feeds, the pre-adder carry and the staging clock gates were reviewed
the same way once they were in the RTL, which added R13 to R16.
Each row gives the failing case, its severity, the fix now in the specification and
the test or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The spectral first word is read at t and its mirror at t + 1, so with nine
       butterfly stages its result reaches the write register at t + 12 and the lane
       latency is no longer 11.
     - high
     - The spectral path skips the product-sum register and the second result waits
       one cycle (specification, Lane pipeline).
     - Model schedule proof; lane latency on the bank pins in RTL and netlist
       simulation; per-stage slack table.
   * - R2
     - A core reset during unload leaves ``pot_out_valid`` at 1 when the staging gate
       closes, and gated valid flops issue stale bank writes.
     - high
     - Valid, enable, state and flag flops stay on the free clock; only data
       registers are gated; the minimum reset length covers the gate latch.
     - Four-state simulation after reset; testbench run ``reset_core``; bank
       channel assertion.
   * - R3
     - A core reset clears the acknowledge and read data while the control side is
       synchronizing them, and a stalled table write reads the live bus, which a
       control reset changes.
     - high
     - The core copies the request fields when the synchronized request rises; its
       acknowledge and read-data registers are cleared only by the handshake and
       the synchronized control reset.
     - Testbench runs ``reset_cfg``, ``reset_both`` and ``handshake_sweep``, and the
       table write stalled by the spectral pass in run ``table``.
   * - R4
     - A halving butterfly of +20,000 and -20,000 gives 40,000 at the pre-adder,
       which wraps in a 16-bit operand; conj(-32,768) does not fit in 16 bits.
     - medium
     - Halving, rounding and saturation sit at the pre-adder output in forward
       passes and at the post-adder output in inverse passes; the spectral
       subtraction folds in the conjugate and saturates S and D.
     - Model cases ``full_scale`` and ``saturate``; testbench run ``extremes``.
   * - R5
     - With one lane a word pair's second butterfly finishes a cycle after the
       first, so its words would be written at t + 12.
     - medium
     - One lane would need a pairing register and a pair read every other cycle,
       doubling both cycle bounds. Two lanes are built; one lane is synthesized only
       to count cells and is never chosen.
     - Cell counts at both lane counts in the run records.
   * - R6
     - With read selection in the lanes, 830 to 900 nets cross the macro field on M6,
       against about 850 usable tracks.
     - medium
     - Each channel selects the word of each parity among its own banks, and the
       load and unload buses share lane write and read paths, so about 500 nets
       cross (specification, Crossing budget).
     - Congestion map of run place_first: 558 nets cross on M6 (the load bus
       could not share a lane path), with no overflow.
   * - R7
     - A core reset at load beat 500 leaves the producer sending, and the next grid
       mixes two grids; a reset during unload leaves the consumer out of step.
     - medium
     - A falling grant aborts the grid, beats with the grant low are dropped and
       counted, and the consumer restarts its count with ``rst_n``.
     - Testbench runs ``reset_core`` and ``grant_low``.
   * - R8
     - Idle slots in the spectral order contradicted the requirement, and the rule
       checked only the first word of a pair.
     - low
     - A frozen spectral order in four counter-generated segments with no idle
       slot, where the bank read in cycle t always differs from the one read in
       t - 11.
     - Model proof over every cycle of every pass; bank channel assertion.
   * - R9
     - Spectral results depend on which word of a mirror pair is read first, and the
       two lanes compute a pair inside a self-mirror word differently.
     - low
     - The arithmetic always starts from the canonical member, the bin with the
       smaller linear index.
     - Model test that swaps the read order of every pair.
   * - R10
     - In a forward pass with halving, a = (24,000, 24,000), b = -a and twiddle
       W16^2 give a product of 33,940, which wraps to -31,596 when only the
       pre-adder saturates.
     - medium
     - The forward product is also rounded and saturated to 16 bits before the
       write and the peak flag.
     - Model case ``twiddle_overflow``; testbench run ``extremes``.
   * - R11
     - Nothing orders influence-table updates against grids, so a convolution can
       use a half-updated table.
     - medium
     - CONTROL.HOLD withholds the next grant and STATUS.IDLE shows the engine idle;
       the table may be changed only with HOLD set and the engine idle.
     - Testbench run ``table``.
   * - R12
     - A master that keeps ``cfg_req`` high after ``cfg_ack`` for a second request
       hangs if the crossing level follows ``cfg_req``.
     - medium
     - ``cfg_req`` high in the cycle after ``cfg_ack`` is a new request, and the
       control port drives its own crossing level.
     - Testbench run ``table`` (back-to-back requests).
   * - R13
     - Negating the second point in stage 3 puts an incrementer behind the
       operand selection and its fanout of 72, and stage 3 fell to +82.9 ps at
       placement, the lowest of the lane stages.
     - medium
     - Stage 4 subtracts as a + ~b + (1 + r), where the constant 1 + r only
       reaches the two low bits, so neither stage holds an incrementer.
     - Testbench runs ``workload`` and ``extremes``; stage slack table.
   * - R14
     - The grid-input beat gate took its enable from ``grid_in_valid``, and the
       gate's clock pin arrives about 150 ps before the port registers' leaves,
       so the 375 ps input budget left +42.7 ps after the clock tree instead of
       +259.3 ps.
     - medium
     - The grid input registers load every cycle on the free clock, and the
       beat valid flag alone qualifies the data. A gate enabled by the
       registered grant was tried first, and its registers then reached their
       clock 45 ps after the mean of the port registers (run release_first).
     - Sign-off timing and port skew in ``func``; testbench runs ``gaps`` and
       ``grant_low``.
   * - R15
     - Without a check, a lost fence goes unnoticed, and run place_unload0 shows
       both feeds drifting into channel 1 without fences. The Clocks section
       also read as if every other data register were gated.
     - low
     - The floorplan check holds each feed's cells inside its fence, with a
       failing case, and the Clocks section lists the registers on the free
       clock.
     - ``make check-floorplan-test``.
   * - R16
     - Lane 0's feed registered a constant spectral swap, a flop with a
       constant input.
     - low
     - Lane 0's swap input is tied to 0 at the lane, so the flop has no load
       and synthesis removes it.
     - Structure check in sign-off.
