Gyeongju-PME specification
==========================

Gyeongju-PME is the reciprocal-space engine of one particle-mesh Ewald replica.
It takes a 16x16x16 complex grid whose real part is the charge grid and whose
imaginary part is the dispersion grid, runs one forward 3D FFT, scales every
mirror bin pair by the two real influence functions in one spectral pass, runs
one inverse 3D FFT and streams both potential grids out.
It is hardened as one flat ASAP7 block, ``gyeongju_pme``, clocked at 1.067 GHz.

The ports, registers and protocols are given in *Gyeongju-PME interface*.
This document gives the arithmetic, the memory layout and schedule, the
clocking and reset rules, and the physical plan.
Every rule that the testbench and the reference model need is stated once, here
or in the interface document.

Names and sizes
---------------

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Top module and sign-off level
     - ``gyeongju_pme``, one flat level
   * - Core clock
     - ``clk``, period 0.937 ns (1.0672 GHz)
   * - Control clock
     - ``cfg_clk``, period 4.0 ns, asynchronous to ``clk``
   * - Resets
     - ``rst_n`` (core), ``cfg_rst_n`` (control), active low
   * - Modes
     - ``func`` and ``shift`` (scan shift, both clocks at 10 ns)
   * - Lane count
     - parameter ``LANES`` of the top, 2 (1 is synthesizable for counting only)
   * - Module prefix
     - ``pme_`` for every module but the top
   * - Grid banks
     - eight ``fakeram_256x64``, two complex points a word
   * - Influence table
     - one ``fakeram_256x128``, four 32-bit bins a word

Data formats
------------

A point is a complex value of two 16-bit two's complement components.
In a 32-bit point slot the real part is in bits 15:0 and the imaginary part in
bits 31:16.
On input the real part is the charge grid and the imaginary part the dispersion
grid, and on output the real part is the electrostatic potential grid and the
imaginary part the dispersion potential grid.

All points of one grid share one exponent *e*.
Both transforms are unnormalized, so together they scale by 4,096 = 2^12, and
an output value *v* stands for v x 2^(e - 12) in the units of the input grid
times the influence function.
The input grid has exponent 0.

Two operations appear in every rounding point below:

* ``rnd(v, s)`` divides the integer *v* by 2^s and rounds half up, that is
  ``floor((v + 2^(s-1)) / 2^s)`` for s > 0, and ``rnd(v, 0) = v``.
* ``sat(v)`` clamps *v* to the range -32768 to 32767.

Twiddle factors
~~~~~~~~~~~~~~~

The twiddle W16^k = exp(-2 pi i k / 16), k = 0 to 7, is held in signed Q2.14,
so 16384 stands for 1.0 and the factor k = 0 is exact.
The values are round-half-up of 16384 cos and -16384 sin.

.. list-table::
   :header-rows: 1

   * - k
     - real
     - imaginary
   * - 0
     - 16384
     - 0
   * - 1
     - 15137
     - -6270
   * - 2
     - 11585
     - -11585
   * - 3
     - 6270
     - -15137
   * - 4
     - 0
     - -16384
   * - 5
     - -6270
     - -15137
   * - 6
     - -11585
     - -11585
   * - 7
     - -15137
     - -6270

The inverse transform uses the conjugate, (real, -imaginary).

Influence functions
~~~~~~~~~~~~~~~~~~~

The table holds Ge (electrostatic) and Gd (dispersion) for the 729 bins of one
octant, each a signed Q1.15 value, so 32768 stands for 1.0.
Bin k = (kx, ky, kz) of the grid uses octant bin
``b = ax + 9 ay + 81 az`` with ``a = min(k, 16 - k)`` on each axis.
Slot b holds Ge in bits 15:0 and Gd in bits 31:16; slot b is in table word
``b / 4`` at bits ``32 (b mod 4) + 31 : 32 (b mod 4)``.
The influence functions must be even, G(k) = G(-k), which the octant form
guarantees.
The host scales them so that they fit in Q1.15, and the exponent of the output
carries no scale of the table.

Transform
---------

Storage position
~~~~~~~~~~~~~~~~

A point's storage position is (px, py, pz), three 4-bit coordinates.
The grid is loaded in natural order, so the point (x, y, z) goes to
(px, py, pz) = (x, y, z).
It stays in place for the whole convolution.
After the forward transform the position (px, py, pz) holds bin
(bitrev(px), bitrev(py), bitrev(pz)), where bitrev reverses four bits.
The inverse transform returns natural order, so the output point (x, y, z) is
read from position (x, y, z).

The word index is the 11-bit value ``u = {pz[3:0], py[3:0], px[3:1]}``,
and px[0] selects the half of the word: half 0 (bits 31:0) holds the point
with px[0] = 0 and half 1 (bits 63:32) the point with px[0] = 1.

Passes
~~~~~~

A pass is one radix-2 stage along one axis, applied to all 2,048 butterfly
pairs of the grid.
Forward pass f = 0 to 11 works on axis ``f / 4`` (0 is x, 1 is y, 2 is z) with
span ``h = 8 >> (f mod 4)``.
Inverse pass f = 0 to 11 works on axis ``f / 4`` with span ``h = 1 << (f mod 4)``.
A butterfly pair is two points that differ only in the axis coordinate bit of
value h.
The top point *a* has that bit 0 and the bottom point *b* has it 1.
With *i* the top point's coordinate on the axis, the twiddle index is
``k = (i mod h) x (8 / h)``.

Each pass halves its outputs when the previous stage peaked, as defined under
Exponent.
With the halving flag *s* (0 or 1), the forward (decimation-in-frequency)
butterfly is, for each component separately where written so:

.. code-block:: text

   sum  = sat(rnd(a + b, s))
   diff = sat(rnd(a - b, s))
   p.re = diff.re * w.re - diff.im * w.im
   p.im = diff.re * w.im + diff.im * w.re
   a'   = sum
   b'   = sat(rnd(p, 14))

The product is saturated because a rotation can grow a component by up to
the square root of two: with halving on, a = (24000, 24000), b = -a and
k = 2 give 24,000 x 23,170 / 16,384 = 33,940 before saturation, so the
written value is 32,767 and not the wrapped -31,596.

The inverse (decimation-in-time) butterfly uses the conjugate twiddle and does
not saturate the product before the post-adder:

.. code-block:: text

   t.re = b.re * w.re + b.im * w.im
   t.im = b.im * w.re - b.re * w.im
   t    = rnd(t, 14)                  (18-bit, not saturated)
   a'   = sat(rnd(a + t, s))
   b'   = sat(rnd(a - t, s))

Spectral step
~~~~~~~~~~~~~

The spectral pass works on the bit-reversed result of the forward transform.
The mirror of bin k is -k, taken modulo 16 on each axis.
For a mirror pair the canonical member is the bin with the smaller linear
index ``kx + 16 ky + 256 kz``.
With A the canonical bin's value and Z the mirror's value, and G the octant
influence values of the pair:

.. code-block:: text

   S.re = sat(rnd(A.re + Z.re, 1))     S.im = sat(rnd(A.im - Z.im, 1))
   D.re = sat(rnd(A.re - Z.re, 1))     D.im = sat(rnd(A.im + Z.im, 1))
   P = rnd(Ge * S, 15)                  (each component, 17-bit)
   R = rnd(Gd * D, 15)                  (each component, 17-bit)
   canonical.re = sat(rnd(P.re + R.re, s))
   canonical.im = sat(rnd(P.im + R.im, s))
   mirror.re    = sat(rnd(P.re - R.re, s))
   mirror.im    = sat(rnd(R.im - P.im, s))

S is the charge spectrum and D is i times the dispersion spectrum, so the new
canonical value is Ge Q + i Gd D and the mirror receives its conjugate pair.
The halving by two in S and D is part of the separation, not a stage halving.
A self-mirror bin (k = -k, the eight bins with every coordinate 0 or 8) is its
own mirror, and both formulas give the same value for it.
Because the arithmetic always starts from the canonical member, the result does
not depend on which word of a pair is read first.

Exponent
~~~~~~~~

The stages of one convolution are, in order, the load, the 12 forward passes,
the spectral pass and the 12 inverse passes.
The peak flag of a stage is set when any real or imaginary component that the
stage writes has a magnitude of 8,192 or more (v >= 8192 or v <= -8192).
For the load the written components are the input grid.
A stage halves (s = 1) exactly when the peak flag of the previous stage is set.
The load never halves.
The grid exponent is the number of stages that halved, 0 to 25, and it is sent
with every output beat.

Memory layout and schedule
--------------------------

Bank map
~~~~~~~~

Word u lives in bank ``{c1, c0, p}`` (0 to 7) at address ``a``, where

.. code-block:: text

   p  = xor of all 11 bits of u
   c0 = py[1] ^ py[2] ^ pz[0]
   c1 = py[0] ^ pz[3]
   a  = {pz[2], pz[1], py[3], py[2], py[1], py[0], px[3], px[2]}

This map is a bijection between the 2,048 words and the 8 x 256 bank locations.
Given bank and address, the word is recovered with
``pz[0] = c0 ^ py[1] ^ py[2]``, ``pz[3] = c1 ^ py[0]`` and
``px[1] = p ^ (xor of all other bits of u)``.
Two words that differ in one bit of u always have different parity, so the two
words of a butterfly pair lie in different banks on every axis.

Butterfly pass schedule
~~~~~~~~~~~~~~~~~~~~~~~

Each cycle of a butterfly pass reads one word pair and, 11 cycles later, writes
it.
In cycle n = 0 to 1023 of the pass, the even-parity word *e* is the word at
bank ``{n[1], n[0], 0}`` and address ``n[9:2]``.
Its partner is ``o = e ^ (1 << j)``, where j is the bit of u that the pass
works on (u[2], u[1], u[0] for x spans 8, 4, 2; u[6:3] for y spans 8 to 1;
u[10:7] for z spans 8 to 1).
The x pass of span 1 works inside words, and for it j is 0: each of the two
words is then a separate butterfly pair (half 0 is a, half 1 is b).
For every other pass, lane 0 does the butterfly of the two half-0 points and
lane 1 that of the two half-1 points, with the word whose bit j is 0 as top.
For the x span-1 pass, lane 0 does word e and lane 1 does word o.

The colour ``{c1, c0}`` of e steps 0, 1, 2, 3 and the lane latency is 11, which
is not a multiple of 4.
The two reads and the two writes of any cycle therefore use four different
banks: the reads differ in parity, and the even read and the even write differ
in colour, as do the odd ones.
A pass takes 1,024 read cycles and 12 more until the next pass may read, so the
last write of a pass always lands before the next pass reads.

Spectral pass schedule
~~~~~~~~~~~~~~~~~~~~~~

The spectral pass reads one word a cycle, 2,056 reads in all, and writes each
word exactly 11 cycles after its read.
A word holds the bins kx8 and kx8 + 8 of one (ky, kz) row, with
kx8 = bitrev(px) mod 8, and its mirror word holds the bins -kx8 and 8 - kx8
of row (-ky, -kz).
Words are read in pairs, first word then mirror word on the next cycle, in four
segments, with kx8 counting fastest:

.. list-table::
   :header-rows: 1

   * - Segment
     - kz
     - ky
     - kx8
     - Pairs
   * - A
     - 1 to 7
     - 0 to 15
     - 0 to 7
     - 896
   * - B
     - 0, then 8
     - 1 to 7
     - 0 to 7
     - 112
   * - C
     - 0, then 8
     - 0, then 8
     - 1 to 3
     - 12
   * - D
     - 0, then 8
     - 0, then 8
     - 0, then 4
     - 8

The first word of a pair is the word holding bin (kx8, ky, kz) and the second
holds (-kx8, -ky, -kz).
In segment D the first word is its own mirror and is read twice.
With the bank map above, the bank read in every cycle t differs from the bank
read in cycle t - 11, so no read meets the write in flight in its bank and no
idle slot is needed.
The reference model proves this for every cycle.

When the mirror word arrives, lane 0 computes the mirror pair that contains the
first word's half-0 bin and lane 1 the pair that contains its half-1 bin.
For kx8 = 0 the halves pair straight (half 0 with half 0), and otherwise they
cross.
The canonical member is the first word's bin, except in lane 1 throughout
segment C and in lane 1 for segment D with kx8 = 4, where it is the mirror
word's bin.
In segment D with kx8 = 4 both lanes compute the same pair (bins 4 and 12 of
one word) and write the same values.
The table is read once a cycle: the octant bin of lane 0's pair with the first
word and that of lane 1's pair with the second word.
The pass takes 2,056 read cycles and 12 more.

Lane pipeline
~~~~~~~~~~~~~

The lane latency is exactly 11 cycles: a word whose read address is on the
bank pins in cycle t has its write address and data on the bank pins in cycle
t + 11.
The stages below name the register that each stage ends in.
Stages 1 and 11 are the SRAM access stages; stages 2 to 10 are the balanced
stages whose routed worst setup slacks must lie within 90 ps of each other.

.. list-table::
   :header-rows: 1

   * - Stage
     - Ends in
     - Work
   * - 1
     - read capture (bank channel)
     - SRAM clock to output
   * - 2
     - lane feed
     - selection of the word of each parity among each channel's banks,
       crossing to the lane's feed, selection between channels
   * - 3
     - lane input
     - operand order
   * - 4
     - pre-adder
     - forward sum and difference with halving and saturation, spectral S and D
   * - 5
     - partial products
     - first multiplier stage
   * - 6
     - products
     - second multiplier stage
   * - 7
     - product sum
     - real and imaginary product sums (skipped by the spectral first word)
   * - 8
     - post-adder
     - product rounding, inverse sum and difference, spectral P + R and P - R
   * - 9
     - lane output
     - halving, rounding, saturation and peak detection
   * - 10
     - write register (bank channel)
     - crossing back to the channel, word assembly
   * - 11
     - SRAM
     - write setup

In the spectral pass the second word of a pair reaches stage 4 one cycle after
the first, so the pair is computed from the second word's stage-4 cycle.
The first word's results skip the product-sum register and are written 11
cycles after its read, and the second word's results wait one cycle and are
written 11 cycles after theirs.

Convolution schedule
~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Phase
     - Work per cycle
     - Cycles
   * - load
     - one beat, two word writes
     - 1,024 beats, at the producer's pace
   * - forward, 12 passes
     - two butterflies, two word reads and two word writes
     - 12 x 1,036 = 12,432
   * - spectral
     - one word read and one word write
     - 2,068
   * - inverse, 12 passes
     - as forward
     - 12,432
   * - unload
     - two word reads, one beat
     - 1,024

The number of cycles from the last input beat to the first output beat is
exactly 26,940 in every convolution: 26,932 for the passes and eight for the
load and unload pipelines.
With input beats back to back, the first input beat to the last output beat
is 1,023 + 26,940 + 1,023 = 28,986 cycles.
Beat cycles are counted at the rising edge of ``clk`` that samples the beat,
so a beat sampled at edge E and a beat sampled at edge E + 1 are one cycle
apart.

The banks hold exactly one grid, so the engine raises the grant for the next
grid only once the last output beat of the previous grid has left (the edge
is given in *Gyeongju-PME interface*, section Grid input).

Clocks, resets and modes
------------------------

Clocks
~~~~~~

``clk`` runs the whole datapath, the banks, the table and all control and
status registers.
``cfg_clk`` runs only the control-port handshake in ``pme_cfg_port``.
The two clocks are asynchronous.
A control request crosses to ``clk`` by a four-phase handshake with two-flop
synchronizers on the request and acknowledge levels, and the address, write
flag and write data are held stable in ``cfg_clk`` registers for the whole
handshake, so the core copies them without a synchronizer.
The read data wait in a ``clk`` register from before the acknowledge level
rises until the handshake ends, and no reset clears that register, so the
port samples it without a synchronizer during either reset as well.

Clock gates (``ICGx1_ASAP7_75t_R`` behind ``pme_clock_gate``) sit in front of
the lane data registers, the table data path, the load and output staging
data registers and the data registers of the register block, each enabled
only when its data moves, with ``scan_en`` on the test input.
Valid, enable, state and flag flops stay on the free-running clock, and so do
the registers that load in every cycle of a pass: the channels' read capture
and write registers, the lane feeds and the address generator's delay lines.
The grid input registers also stay on the free clock, because they are port
registers, and the ``grid_in_*`` budget counts from the mean clock arrival of
all port registers; behind a gate they reached their clock 45 ps after that
mean.
The ``cfg_clk`` registers of the control port load through enables.

Resets
~~~~~~

Each reset pin is synchronized in its own domain by ``pme_reset_sync`` (two
flops) and used synchronously, because no ASAP7 scan flop has an asynchronous
reset.
The control reset is also synchronized into the ``clk`` domain, where it clears
the core side of the handshake and the CONTROL register.
What each reset does at the ports, at which clock edges, and when the clocks
must run are given in *Gyeongju-PME interface*, section Resets.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
     - Clears
     - Leaves alone
   * - ``rst_n``
     - 16 ``clk`` cycles
     - sequencer, address generation, lanes' valid flags, grant, output
       stream, exponent, status counters
     - CONTROL, the control handshake and any request in flight, bank and
       table contents
   * - ``cfg_rst_n``
     - 4 ``cfg_clk`` cycles
     - control handshake on both sides, ``cfg_ack``, ``cfg_rdata``, CONTROL,
       a request not yet started
     - the convolution in progress, status counters, bank and table contents

The minimum lengths cover the two synchronizer flops, the clock-gate latches
and the widest handshake in flight with margin: 4 ``cfg_clk`` cycles are 17
``clk`` cycles.
While the core is in reset it does not start a control access.
A request held across a core reset is carried out once the core leaves reset.
A core reset cuts an output grid with no marker: the interpolation unit must
restart its beat count with ``rst_n``.

Modes
~~~~~

In ``func`` the clocks run at their periods and ``scan_en`` is held at 0.
In ``shift`` both clocks run at 10 ns and ``scan_en`` is held at 1.
Scan replaces every flop but the first stage of each synchronizer.
Chains 0 to 7 hold the ``clk`` flops, balanced to within one flop, and chain 8
holds the ``cfg_clk`` flops, so no chain crosses a clock.
Chains end on no synchronizer first stage.
The chains are stitched twice.
The scan stage links them by placement, so that the placed database carries
whole chains, and the clock tree stage stitches them again once the tree is
built: the flops of each clock are grouped by the clock leaf that drives them,
the leaves follow a snake over their centroids, and the flops of a leaf a
snake of their own.
Consecutive flops then mostly share a leaf and its arrival, so a link needs
hold delay only where the chain passes from one leaf to the next.
The ports stay as they were: ``scan_in[N]`` and ``scan_out[N]`` for chain N,
eight ``clk`` chains of 564 and 565 flops and one ``cfg_clk`` chain of 84.

Physical plan
-------------

Outline
~~~~~~~

The core is twice as wide as it is tall, and its area makes the scan-inserted
netlist's standard cells plus the nine macros fill 54% of it.
The macros take 8 x 16.72 x 42.0 + 16.72 x 84.0 = 7,023 um2.
At two lanes, the largest lane count, the frozen RTL synthesizes to 34,736
cells with 4,349 um2 of standard-cell area, and the scan swap adds 335 um2
(run release).
The core is therefore (4,349 + 335 + 7,023) / 0.54 = 21,680 um2, which the
floorplan rounds to 208.44 x 104.22 um on the row grid, in a die of
217.08 x 108.54 um.
Repair buffers, hold buffers and the clock tree bring the block to about
39,000 placed cells (39,213 in run release), which is its planned size.
An estimate of 48,000 cells made before the first synthesis is superseded by
these figures.
Raising hold to the 10 ps floor at FF and the spare gates then took the
final layout of Release 1.1 to 44,734 placed cells (run closure_final),
7,907 of them hold buffers and 392 spare and tie cells.
The plan did not count the spare and tie cells, so the placed-cell target
of Release 1.2 below is the planned 39,000 plus those 392.
A balanced clock tree, scan chains stitched on it and margins chosen corner
by corner (sections Clock tree and Hold margin) brought the final layout of
Release 1.2 to 38,541 placed cells and 5,155.3 um2, 2,368 of them hold
buffers (run release_1_2).
The clock pads (section Clock tree) brought Release 1.2.1 to 38,778 placed
cells and 5,182.2 um2 (run release_1_2_1).
Release 1.2.2 has 38,789 placed cells and 5,179.5 um2, with 180 pad stages
among 913 clock tree buffers and 2,420 hold buffers (run release_1_2_2).
The outline and its derivation are unchanged.
The outline was frozen at RTL freeze.

Release 1.2 holds the final layout to the following targets, besides every
target above and the sign-off limits, and Release 1.2.1 and Release 1.2.2
keep them.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Release 1.2 (run release_1_2)
     - Release 1.2.2 (run release_1_2_2)
   * - placed cells, every tree, repair, spare and tie cell counted
     - at most 39,400
     - 38,541
     - 38,789
   * - standard-cell area
     - at most 5,250 um2
     - 5,155.3 um2
     - 5,179.5 um2
   * - ``clk`` arrival spread at SS, the latest arrival with the late derate
       less the earliest with the early derate, over the 4,525 register and
       macro clock pins
     - at most 100 ps
     - 136.8 ps, not met
     - 77.9 ps
   * - hold buffers whose output drives both a scan input and functional
       logic
     - none
     - none
     - none
   * - workload power
     - at most 75.7 mW
     - 73.4 mW
     - 73.5 mW
   * - LVT cells
     - at most 10,492
     - 9,676
     - 9,764

A buffer that drives scan inputs alone is allowed.
The LVT limit is a count, because the share rises as buffers go.

Macro field
~~~~~~~~~~~

The nine macros form one field in the middle of the core, flush with the south
core edge.
From west to east it holds bank stack 0 (banks 0 and 1, pins east), channel 0,
bank stack 1 (banks 2 and 3, pins west), the influence table (pins east) with
its own channel, bank stack 2 (banks 4 and 5, pins east), channel 1 and bank
stack 3 (banks 6 and 7, pins west).
A bank stack is two 42 um banks one above the other with a 2.16 um gap, so
that the upper bank's lowest M4 pin keeps its spacing to the lower bank's
obstruction.
Each channel is at least 15 um wide so that its rows get taps, and holds the
bank channel logic and the hold buffers of the banks facing it.
Lane 0 sits west of the field and lane 1 east of it.
Each lane's feed is fenced in a strip along the field's edge on its lane's
side, sized for 40% density over the field height, so that a feed's words
cross the field in stage 2 and reach the lane in stage 3 over a few microns.
The input staging sits at the west edge beside lane 0 and the output staging at
the east edge beside lane 1.
The sequencer, address generation, registers and control port sit in the strip
north of the field, under the north pins.

Crossing budget
~~~~~~~~~~~~~~~

East-west wires can cross the field only on M6 (M5 and M7 are vertical on
ASAP7, and the macros block M1 to M4).
Over the 84 um field height M6 has 84 / 0.064 = 1,312 tracks at its 64 nm
pitch, about 1,100 once the power straps are taken out, and about 850 after
the router's layer adjustment.
Each channel selects the word of each parity among its own banks, so only
selected words cross: two 64-bit words from channel 1 to lane 0's feed, two
from channel 0 to lane 1's feed, a 64-bit half-word pair from each lane to the
far channel, and the 32-bit gains, with control.
Each lane has its own feed, which selects between the channels and registers
the lane's control, so the crossing ends in stage 2 and no control register is
shared by the two lanes.
The unload bus shares lane 1's feed.
The load bus cannot share lane 0's write path, because a beat fills two whole
words of one channel and lane 0 writes only half words, so it runs as a
128-bit bus of its own to both channels.
The placed design of the release run has 761 nets across the centre of the
field, 69% of the tracks left by the straps and 90% of those left after the
adjustment, and a trial global route had no overflow on M6 or any other
layer.
The busiest M6 rows lie along the north edge of the field, where the control
strip's wires turn east and west.

Pins
~~~~

``grid_in_*`` are on the west edge, ``pot_out_*`` on the east edge, and the
control port, clocks, resets and scan ports on the north edge.

Power grid and routing
~~~~~~~~~~~~~~~~~~~~~~

Signal routing uses M1 to M7, and M8 and M9 belong to the chip grid, so nothing
is drawn above M7.
The grid has M1 and M2 rails, M5 and M6 straps and M7 straps, which are the
block's supply pins.
Each macro's M4 supply pins are strapped on M5 by a macro grid.
The static IR drop stays within 2% on each rail with 3 mW per grid bank and
4 mW for the table.
The chip grid adds its own drop above M7; the block's 2% is its own share.

Spare cells
~~~~~~~~~~~

Spare gates are placed with the logic, so that a later fix can be made by
changing metal only.
Each group holds 12 gates with their inputs tied low by two TIELOx1 cells and
their outputs open, and the groups are placed at the median cell of each tile
of a region's placed logic.

.. list-table::
   :header-rows: 1

   * - Region
     - Instances
     - Groups
   * - lane 0
     - ``g_two_lanes.u_lane_0``
     - 8, in 4 columns and 2 rows
   * - lane 1
     - ``g_two_lanes.u_lane_1``
     - 8, in 4 columns and 2 rows
   * - channel 0
     - ``u_channel_0``
     - 3, in one column
   * - channel 1
     - ``u_channel_1``
     - 3, in one column
   * - control strip
     - ``u_sequencer``, ``u_addr_gen``, ``u_regs``, ``u_cfg_port``
     - 6, in 3 columns and 2 rows

.. list-table::
   :header-rows: 1

   * - Cell
     - Per group
     - In the block
   * - NAND2x1
     - 2
     - 56
   * - NOR2x1
     - 2
     - 56
   * - INVx2
     - 2
     - 56
   * - BUFx2
     - 1
     - 28
   * - AOI21x1, OAI21x1, AOI22x1, OAI22x1
     - 1 each
     - 28 each
   * - AO22x1, a 2:1 mux with one inverter on its select
     - 1
     - 28
   * - TIELOx1
     - 2
     - 56

The 336 gates and 56 tie cells are about 1% of the placed cells.
The kit has no 2:1 mux cell, so AO22x1 serves as one.
No spare is a flop, because every flop must stay on a scan chain.
Each spare is named ``spare_REGION_GROUP_GATE`` and is marked do-not-touch, so
repair leaves it alone.
Sign-off needs no entry for them, since an open output has no path to time and
a tied input no transition.

Clock tree
~~~~~~~~~~

The tree builder makes one tree for the registers of ``clk`` and one for
its clock gates, then a tree below each of the 24 gates, and delays the
register tree to match the gates' latency.
A gated tree's own depth (the gate plus two to four buffer levels, 70 to
155 ps at SS) is not part of that match, so in Release 1.1 the gated
registers reached their clock up to 150 ps after the free-running ones.
The SRAM clock pins are taken off the net before the trees are built, and
each then hangs on the nearest leaf that clocks registers of the free-running
tree, never on a leaf of the gates' own tree, which arrives about 150 ps
earlier.
The tree stage therefore balances the built tree itself, at the slow corner
on placement estimates:

* Each clock gate, each branch whose registers arrive early or late and each
  SRAM clock pin moves to a tap of its own tree (the free-running tree, or
  the gate's tree for a branch below a gate) whose arrival makes up the
  difference, within 40 um. Only buffers that do not move serve as taps, so
  no move closes a loop.
* A single register clock pin more than 8 ps from the target moves to a leaf
  of its own tree within 15 um whose registers arrive within 4 ps of it.
* A round that widens the spread is undone, and the stage stops there.

The target is the median arrival of all 4,525 ``clk`` register and macro
clock pins.
A leaf whose clock pins lie more than 20 um from its driver gets the largest
buffer (BUFx16f) instead of a buffer among its pins, which in Release 1.1
added a stage and left its registers 30 to 45 ps late.
The tree builder adds no dummy loads, which were 452 cells in Release 1.1.

The spread that the clock report gives is the latest arrival, with the late
derate, less the earliest, with the early derate, at SS.
At an insertion of about 350 ps the early and late timing of one pin already
differ by about 15%, about 52 ps, so a spread of 100 ps leaves about 48 ps for
the difference between branches.
Copying each clock gate down to groups of nearby registers lowers the
insertion to about 265 ps, but the copies, on a tree of their own or among
the registers, left 122.2 ps at best on the tree's estimate, and the tree
builder leaves 84.1 ps with no gate at all (run recovery_gate_copies), so the
tree stage keeps the balance above.

On global routes the balanced tree still spreads 144.5 ps at SS (run
release_1_2_2), because whole branches arrive early, and a branch moved there
takes a new route whose delay the move did not foresee (run recovery_grbal).
The route stage therefore pads the early branches before its repairs:

* A chain of up to three buffers goes ahead of the clock cell whose whole
  cone arrives early, beside that cell, so that the cone arrives later by the
  chain's delay and every other route stays. A register clock pin is padded
  alone only where its leaf cannot be padded as a whole.
* A cone is padded when the chain lifts its earliest arrival to 75 ps under
  the tree's latest arrival before any pad, without taking its own latest
  arrival past that latest less a guard of 8 ps; otherwise the walk goes on
  below it, and a site less than 3 ps short is left.
* Each stage takes the smallest buffer (LVT counted a tenth above RVT of the
  same size) that lifts the cone enough, timed in place from the stage's own
  input, since the resizer estimates the parent net without its wire until
  that net is routed again.
* Each of four rounds legalizes the pads alone, routes the changed nets
  globally and times the tree again; a pad that overshoots stays, since a
  routed pad given another cell stopped the next insertion (EST-0104).

The 75 ps leave 25 ps of the target for the change from global to extracted
routes.
In run release_1_2_2 180 stages took the spread on global routes from 144.5
to 77.6 ps, and on the final layout the clock report reads 77.9 ps (279.4
to 357.3 ps), within the target.

Hold margin
~~~~~~~~~~~

Flat timing of a block inside a chip has read hold 4 to 6 ps worse than the
block timed alone on this kit, so every endpoint of this block keeps at least
10 ps of hold slack at SS, TT and FF in both modes after routing and the ECO.
The margins are chosen from what the later stages took in Release 1.1: from
the tree's placement estimate to the global routes the worst hold fell by
15 ps at FF and 33 ps at SS, and from the global routes to the extracted
layout by 6 ps at FF and 11 ps at SS.

.. list-table::
   :header-rows: 1

   * - Stage
     - Margin, both corners
     - Reason
   * - clock tree
     - 0 ps
     - its estimate moves by up to 33 ps before global routing, so it
       mends only real misses
   * - global routing
     - 22 ps
     - covers the 11 ps that SS and the 6 ps that FF lose once extracted,
       above the 10 ps floor
   * - ECO
     - 12 ps
     - judged on the extracted layout, one corner in a session, at SS and
       FF in both modes

Scan links are repaired first at each stage, with HB4xp67 delay cells on the
SI pin alone, so that the general repair finds only functional endpoints.
The kit's hold cells serve only there, because at SS an HB4xp67 takes 118 ps,
which a functional or port path cannot spare.
A hold buffer that the general repair puts on a flop's output and that also
feeds the next scan input gives that scan input back to its own input, and
the scan link is then delayed on its SI pin alone.
The ECO extracts its routed result, times each corner alone, and gives each
endpoint still under 12 ps delay buffers on its own pin, up to three times.
It takes the tree's non-default rules off before it routes, because a second
router session judges the routed clock wires' double spacing against the
cells' own pins beside the rails, and it routes every net again if a route
of the changed nets leaves violations.

Timing budgets
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - ``clk`` period and uncertainty
     - 0.937 ns, setup 28 ps, hold 8 ps
   * - ``cfg_clk`` period
     - 4.0 ns, asynchronous
   * - ``shift`` period
     - 10 ns on both clocks
   * - ``grid_in_*`` input and output delay
     - 375 ps, against the mean clock arrival
   * - ``pot_out_*`` output delay
     - 375 ps
   * - ``cfg_*`` input and output delay
     - 2.2 ns on ``cfg_clk``
   * - any other port in ``func``
     - 375 ps
   * - every port in ``shift``
     - 3.0 ns
   * - corners
     - setup at SS (0.63 V, 100 C), hold at SS and FF, 5% OCV, 10% on the
       macros, which have a typical view only
   * - SLVT share
     - at most 35% of cells

Both SRAM macros have a typical view only, with a 218 ps clock to output and
50 ps setup and hold, so every figure that rests on them is an estimate.

Verification
------------

The reference model (``model/pme_model.py``) follows this document bit for
bit.
It proves that no bank is used twice in any cycle of any pass and of the
spectral order, that every word is written exactly 11 cycles after its read,
and that swapping the read order of every mirror pair gives identical results.
It writes the test cases in ``tests/cases``.

The self-checking testbench is written from this document and the interface
document, and checks every output beat bit for bit against the model's cases.
Every run that completes a convolution prints ``FIGURE turnaround_cycles N``,
and runs whose input beats come back to back also print
``FIGURE conv_cycles N``.

The gate-level runs of the testbench, and the project's lane-latency runs on
the final netlist, are zero-delay, because the cell models carry no timing.
They show function and cycle counts only, and timing rests on static timing
with extracted parasitics.

The Liberty models of the block must agree with flat timing of the same small
chip, in which a register of each abutting unit sits at every port, to within
10 ps of setup and hold slack on every port at each corner.
That is half of the 2% of the ``clk`` period (18.7 ps) within which the
sign-off holds a slack to its record, so a chip timed on the models stays
inside the tolerance of the block's own record.
