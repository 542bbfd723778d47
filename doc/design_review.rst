Gyeongju-PME design review
==========================

The plan was reviewed against the requirements before design work, by reviewers who
took no part in it and worked concrete cases through it.
A second reading of the plan against the requirements added three cases (R10 to R12).
The lane feeds, the pre-adder carry and the staging clock gates were reviewed
the same way once they were in the RTL, which added R13 to R16.
Each row gives the failing case, its severity, the fix now in the specification and
the test or run that covers it.
Rows M25 to M100 are mutants that the sign-off's mutant check drew and the
testbench missed, numbered as in its mutant table.
M92 is now caught, and each of the others is given the reason why no port value
can differ.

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
       acknowledge register is cleared only by the handshake and the
       synchronized control reset, and its read-data register only by the
       handshake, since the control side can still sample it for several
       ``cfg_clk`` edges after the synchronized control reset has acted in the
       core.
     - Testbench runs ``reset_cfg`` (with control resets one to three
       ``cfg_clk`` cycles before a read's acknowledge), ``reset_both`` and
       ``handshake_sweep``, and the table write stalled by the spectral pass in
       run ``table``.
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
   * - M25
     - Lane 0 also computes every spectral first word (``control_3.second``
       stuck at 1 in ``compute_3``).
     - none
     - None needed. The first word then loads lane 0's stage 4 to 7 registers
       (operands, coefficients, multiplier stages, ``product_6``,
       ``direct_4`` to ``direct_7`` and ``sum_7``). The pair's second word
       follows in the next cycle, as the lane asserts, and reloads each of them
       before it is read, except ``sum_7`` and ``direct_7`` while the first
       word is in stage 7. There they reach only ``high_next`` and so
       ``result_high``, which no spectral bank write takes (the channels write
       ``lane_0_low`` and ``lane_1_low``) and which the peak flag ignores in the
       spectral pass. No bank word, exponent or port value can differ.
     - Testbench runs ``workload`` and ``extremes`` (spectral results
       bit-exact against the model).
   * - M91
     - ``unload_word_valid`` loses its core reset.
     - none
     - None needed. It loads ``unload_valid`` at every edge, and that is the
       end of the address generator's unload delay line, which the core reset
       clears at its first edge. So it is 0 from the second reset edge, and
       ``pot_out_valid`` has its own reset until then. The core reset lasts at
       least 16 edges, so the first edge after it sees 0 as before. Only a core
       reset one edge long, below the specification's minimum, would show it.
     - Testbench run ``reset_core``: core resets whose first reset edge would
       present output beat 0, 500 and 1,023, with ``pot_out_valid`` and the
       data checked after every edge.
   * - M92
     - A table write is reported complete one cycle early (``!slot_write``
       stuck at 1 in ``completing``), so ``cfg_ack`` can come one
       ``cfg_clk`` cycle early.
     - low
     - The interface bounds the acknowledge time of every access (Control
       port), and the testbench checks each one.
     - Every testbench run; ``make cfg-ack-bound-test``.
   * - M93
     - ``core_read_data`` keeps its value between handshakes.
     - none
     - None needed. ``cfg_rdata`` takes ``core_read_data`` only at the
       ``cfg_clk`` edge where the port is waiting and ``acknowledge_seen`` is
       1. The core loads ``core_read_data`` at the edge that raises
       ``acknowledge_level``, and lowers the level only after
       ``request_level`` has fallen at that same ``cfg_clk`` edge and crossed
       back. So every sample sees the current access's data, and the cleared
       value is never sampled. No reset clears it.
     - Read data checked in every testbench run, and runs ``reset_cfg``,
       ``reset_both`` and ``handshake_sweep``.
   * - M100
     - ``table_gain_valid`` is 1 during a core reset.
     - none
     - None needed. The flag only enables the clock gate of
       ``table_capture``, ``table_gain`` and ``table_gain_delayed``, which have
       no reset, so they load during the reset and one edge after it. The
       lanes take a gain only with a spectral second word, by which time the
       table pipeline has reloaded all three for that pair, as it must after
       power-up, when they start at any value.
     - Testbench run ``reset_core`` (core reset in the spectral pass, then a
       full grid).

Closure of the frozen outline
-----------------------------

The closure of the block in its frozen outline settled the following, each
with the run that closed it (*Closure in the frozen outline*, *Release 1.0*
and *Release 1.1*):

* Hold: every endpoint keeps at least 10 ps at FF after routing and the ECO.
  The ECO judges hold on its own extracted result with the fast corner alone
  and buffers each endpoint under 15 ps; the worst hold is 16.8 ps, at an
  SRAM pin (runs closure_final, release_1_0 and release_1_1, where a register
  of the register block shares it; run closure had 8.1 ps).
* Spare cells: 336 gates and 56 tie cells in 28 groups over both lanes, both
  channels and the control strip (run closure_first on).
* ECO locality: the ECO changed 39 cells and routed 63 nets again, and its
  extracted patch 6 cells and 23 nets (runs closure_final and release_1_1;
  run release: 134 cells, 7,728 nets).
* Lane stage spread: detailed routing left two channel write-data registers
  under 110 ps; the ECO upsizes their drivers, and the spread is 70.2 ps
  against 90 (run closure_final; 67.1 ps in run release_1_1; run
  closure_hold, without the upsizes, had 93.6 ps).
* The bank channel's conflict assertion judges only after the first reset
  has acted, and still fires on a real bank conflict (``make
  bank-conflict-test``).
* M92 is caught by the acknowledge-time bound; M25, M91, M93 and M100 keep
  the arguments above.

Open: the layout rule markers of the 16 rules that the sign-off does not
judge (20,303 in run release_1_1, placed by ``make drc-markers``) have no
waiver, and the SRAM figures rest on typical views only.

Area recovery for Release 1.2
-----------------------------

Release 1.1 placed 44,734 cells, 7,911 of them hold buffers, against the
planned 39,000.
The causes found in its records (C1 to C4) and the findings of the review of
the recovery's order (A1 to A5) are below, each with the run or check that
covers it (*Area recovery*, *Release 1.2*, *Release 1.2.1*, *Release
1.2.2*).

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - The clock tree is not balanced across its clock gates. At SS ``clk``
       reached its register and macro pins between 266.4 and 511.4 ps, the
       read-data registers behind ``u_regs/u_read_gate`` last, and before
       repair the tree stage read hold at -107.7 ps (SS) and -78.3 ps (FF),
       so skew set most of the 7,786 hold buffers of the tree stage.
     - medium
     - The tree stage moves each clock gate, each late or early branch and
       each SRAM clock pin to a tap of its own tree whose arrival makes up the
       difference, moves single register clock pins to a nearby leaf that
       arrives on time, and upsizes far leaf drivers instead of adding a
       stage (specification, Clock tree). Since Release 1.2.1 the route
       stage pads the branches that still arrive early on global routes
       with buffer chains ahead of their own clock cells.
     - ``make clock-report`` (spread and each gated tree) on the release
       build: 77.9 ps against 245.0 ps in Release 1.1, 136.8 ps in Release
       1.2 and 91.5 ps in Release 1.2.1, within the 100 ps target (run
       release_1_2_2). Before the pads, trees with the clock gates copied
       down to groups of nearby registers came to 122.2 ps at best on the
       tree's estimate, against 84.1 ps for the tree builder with no gate at
       all (run recovery_gate_copies, commit 559265d).
   * - C2
     - The scan chains were stitched by a snake over a rough placement before
       the tree existed, so consecutive flops of a chain hung on leaves far
       apart in arrival.
     - medium
     - The chains are stitched again after the tree, by leaf and then by
       placement, nine chains on the same ports, the eight ``clk`` chains
       564 and 565 flops long (specification, Scan chains).
     - Scan shift simulation through all nine chains, with the lengths
       traced in the final netlist; ``make hold-buffers``.
   * - C3
     - Hold was repaired against a flat 30 ps margin at the tree and 25 ps at
       global routing, at both corners and on every endpoint, where the
       specification asks for 10 ps after routing.
     - medium
     - The tree stage repairs only real misses, global routing lifts every
       endpoint to 22 ps, and the ECO holds 12 ps on the extracted layout at
       SS and at FF (specification, Hold margin).
     - ``make hold-classes`` in both modes at SS, TT and FF on the release
       build: 41.5, 25.5 and 13.6 ps at worst (run release_1_2_2), against
       32.3, 24.4 and 12.3 ps in run release_1_2_1 and 36.0, 24.5 and
       12.4 ps in run release_1_2.
   * - C4
     - A scan link's hold buffer went on the shared stem of the flop's
       output, so it also delayed the functional fanout (1,907 buffers).
     - medium
     - Scan links get delay cells on their SI pin alone before the general
       repair, and a shared hold buffer gives its scan inputs back to its
       input.
     - ``make hold-buffers``: no buffer feeds both a scan input and
       functional pins, against 1,907 in Release 1.1 (runs release_1_2,
       release_1_2_1 and release_1_2_2).
   * - A1
     - The release bar asked for SIGNOFF PASS with nothing open and also let
       a missed new target stand as an open row, so a miss could be closed
       only by easing a goal.
     - medium
     - A missed new target stays open with its best figure, the release
       record quotes the verdict that the release run gives, and the README
       says which target is not met. No goal or script is eased.
     - The release run and its record.
   * - A2
     - The planned 39,000 placed cells came from a run without the 392 spare
       and tie cells; without every scan-link buffer Release 1.1 still had
       39,414 cells.
     - medium
     - The target is 39,400 placed cells, the plan plus the spare and tie
       cells, with every tree and repair buffer counted.
     - ``make cell-count``: 38,789 on the release build of Release 1.2.2,
       38,778 on Release 1.2.1's, 38,541 on Release 1.2's, 44,734 on
       Release 1.1's.
   * - A3
     - The scan flop has one output, so a buffer on its scan branch alone
       still sits on a net that feeds functional logic; read literally,
       Release 1.1 scored 5,320, not 1,907.
     - medium
     - The class is defined by the buffer's output: no hold buffer whose
       output drives both a scan input and functional logic.
     - ``make hold-buffers`` on the release build.
   * - A4
     - The LVT share rises from 23.5% to about 27.8% when 7,000 buffers go
       with no cell changing its threshold, and the clock spread mixes early
       and late derates.
     - medium
     - LVT is held as a count (10,492), the spread is taken as the clock
       report prints it over its 4,525 pins, and each new script gives
       Release 1.1's figures on Release 1.1's build first.
     - The before column of *Area recovery*.
   * - A5
     - Before repair hold was -107.7 ps at SS and -78.3 ps at FF, because
       skew grows at SS; margins aimed at the FF floor alone could leave an
       SS endpoint at +1 ps, which flat timing in the chip turns negative.
     - high
     - The 10 ps floor holds at SS, TT and FF in both modes, global routing
       repairs both corners to 22 ps, and the ECO's extracted check times SS
       as well as FF.
     - ``make hold-classes`` at every corner in the release run.
