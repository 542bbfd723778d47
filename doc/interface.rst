Gyeongju-PME interface
======================

This is what an integrator, and the testbench, sees of ``gyeongju_pme`` at its
ports and through its registers.
The arithmetic and schedule behind it are in *Gyeongju-PME specification*.
All ports are sampled and driven on the rising edge of their clock, and every
output is driven from a register.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Meaning
   * - ``clk``
     - in
     - 1
     - 
     - north
     - core clock, 0.937 ns
   * - ``rst_n``
     - in
     - 1
     - async
     - north
     - core reset, active low
   * - ``cfg_clk``
     - in
     - 1
     - 
     - north
     - control clock, 4.0 ns
   * - ``cfg_rst_n``
     - in
     - 1
     - async
     - north
     - control reset, active low
   * - ``grid_in_valid``
     - in
     - 1
     - ``clk``
     - west
     - beat valid, no back-pressure
   * - ``grid_in_data``
     - in
     - 128
     - ``clk``
     - west
     - four points of one x row
   * - ``grid_in_grant``
     - out
     - 1
     - ``clk``
     - west
     - the engine accepts a grid of 1,024 beats
   * - ``pot_out_valid``
     - out
     - 1
     - ``clk``
     - east
     - beat valid, the consumer must take every beat
   * - ``pot_out_data``
     - out
     - 128
     - ``clk``
     - east
     - four points of one x row
   * - ``pot_out_exp``
     - out
     - 6
     - ``clk``
     - east
     - grid exponent of the beat's grid
   * - ``cfg_req``
     - in
     - 1
     - ``cfg_clk``
     - north
     - request, held until acknowledged
   * - ``cfg_we``
     - in
     - 1
     - ``cfg_clk``
     - north
     - 1 for a write
   * - ``cfg_addr``
     - in
     - 12
     - ``cfg_clk``
     - north
     - register or table address
   * - ``cfg_wdata``
     - in
     - 32
     - ``cfg_clk``
     - north
     - write data
   * - ``cfg_ack``
     - out
     - 1
     - ``cfg_clk``
     - north
     - acknowledge, one cycle a request
   * - ``cfg_rdata``
     - out
     - 32
     - ``cfg_clk``
     - north
     - read data, valid with ``cfg_ack``
   * - ``scan_en``
     - in
     - 1
     - 
     - north
     - scan shift enable, 0 in functional mode
   * - ``scan_in``
     - in
     - 9
     - 
     - north
     - chain inputs, chains 0 to 7 on ``clk``, chain 8 on ``cfg_clk``
   * - ``scan_out``
     - out
     - 9
     - 
     - north
     - chain outputs

Point packing
-------------

A beat carries points 4n to 4n + 3 of the grid in raster order (x fastest,
then y, then z), so beat n holds x = 4 (n mod 4) to 4 (n mod 4) + 3 of row
y = (n / 4) mod 16, z = n / 64.
Point i of the beat (i = 0 to 3) is in bits 32i + 31 : 32i, with the real part
in the low 16 bits and the imaginary part in the high 16 bits.
On input the real part is the charge grid and the imaginary part the dispersion
grid, both 16-bit two's complement.
The output uses the same order and packing.
An output value v stands for v x 2^(``pot_out_exp`` - 12), because both
transforms are unnormalized.

Grid input
----------

The engine raises ``grid_in_grant`` when it is idle, not in reset and the HOLD
bit is 0.
With HOLD at 0 it raises the grant at the edge that samples the previous
grid's last output beat, and within two cycles of HOLD being cleared in an
idle engine; after a core reset, within the bound given in section Resets.
A beat is accepted at a rising edge of ``clk`` where both ``grid_in_valid``
and ``grid_in_grant`` are 1.
Accepted beats are beats 0 to 1,023 of one grid, in order, and may come with
gaps of any length.
The edge that accepts beat 1,023 also lowers the grant, which stays low until
the grid has been sent out.

A beat with ``grid_in_valid`` at 1 and the grant at 0 is dropped and counted in
DROPPED, except while the core is in reset, when it is neither accepted nor
counted.
A grant that falls before beat 1,023, which only a core reset does, aborts the
grid: the producer starts again from beat 0 at the next grant.

Potential output
----------------

``pot_out_valid`` is 1 for exactly 1,024 consecutive cycles per grid, one beat
a cycle, in raster order.
The first beat comes exactly 26,940 cycles after the edge that accepted the
grid's last input beat.
``pot_out_exp`` carries the grid's exponent with every beat.
``pot_out_data`` and ``pot_out_exp`` are 0 in every cycle in which
``pot_out_valid`` is 0.
A core reset ends the stream at once with no marker.

Control port
------------

A request starts at a rising edge of ``cfg_clk`` at which ``cfg_req`` is 1 and
the port is ready.
The port copies ``cfg_we``, ``cfg_addr`` and ``cfg_wdata`` at that edge.
The master must hold ``cfg_req`` and the request's fields until the edge that
samples ``cfg_ack`` at 1.
``cfg_ack`` is 1 for exactly one ``cfg_clk`` cycle per request, and in that
cycle ``cfg_rdata`` holds the read data, or 0 for a write.
``cfg_rdata`` is 0 in every cycle in which ``cfg_ack`` is 0.
A ``cfg_req`` still at 1 in the cycle after ``cfg_ack`` is a new request, so a
master can run requests back to back without lowering ``cfg_req``.
The port is ready from the third rising edge of ``cfg_clk`` after
``cfg_rst_n`` rises, and again from the third edge after the one that samples
``cfg_ack`` at 1.
A back-to-back request therefore starts three edges after the previous
acknowledge is sampled, and the master holds it as for any other request.

Acknowledge time
~~~~~~~~~~~~~~~~

The acknowledge time is counted in ``cfg_clk`` cycles from the request edge to
the edge that samples ``cfg_ack`` at 1.
At the specified periods (``clk`` 0.937 ns, ``cfg_clk`` 4.0 ns) it stays within
the bounds below for any phase between the two clocks.
The testbench checks every acknowledged request against them.

.. list-table::
   :header-rows: 1

   * - Access
     - Fewest
     - Most
   * - Register, or any address from 0x400 up, read or write
     - 5
     - 5
   * - Table read
     - 5
     - 6
   * - Table write
     - 6
     - 6
   * - Table read or write that meets the spectral pass
     - as above
     - 491
   * - Table access queued behind one that a control reset cut in the spectral
       pass
     - as above
     - 492

The bounds follow from the crossing.
The request level is sampled by the first ``clk`` edge after the request edge,
a time a in (0, 0.937] ns later.
From that edge the core raises its acknowledge level after N ``clk`` cycles:
one for the second synchronizer flop, one to take the request and one to
present the access, then two for a register (done, acknowledge), five for a
table read (wait, read, merge, done, acknowledge) and six for a table write
(wait, read, merge, write, done, acknowledge).
So N is 5, 8 or 9, and the level rises at t = a + 0.937 N ns.
It passes two ``cfg_clk`` flops and the port registers ``cfg_ack`` at the next
edge, so the edge that samples ``cfg_ack`` at 1 is number floor(t / 4.0) + 4.

.. list-table::
   :header-rows: 1

   * - Access
     - N
     - t (ns)
     - Edge
   * - register
     - 5
     - 4.685 to 5.622
     - 5
   * - table read
     - 8
     - 7.496 to 8.433
     - 5 or 6
   * - table write
     - 9
     - 8.433 to 9.370
     - 6
   * - table access that waits 2,072 cycles
     - 2,080 or 2,081
     - 1,948.960 to 1,950.834
     - 491

The table is busy with the spectral pass from the 12,422nd to the 14,493rd
rising edge of ``clk`` after the edge that accepts the grid's last input beat,
2,072 edges in all: the last 12 cycles of the last forward pass and the first
2,060 of the spectral pass.
A table access whose read step, the fifth ``clk`` edge after the one that
first samples the request, falls in that window waits until it ends, at most
2,072 ``clk`` cycles.
A table access that a control reset cuts after the core has started it still
finishes there, and a table access that comes after it waits up to five more
``clk`` cycles, which adds one edge.

A request held across a core reset is presented again at the third rising
edge of ``clk`` after ``rst_n`` rises, the first at which the core is out of
reset.
Its acknowledge is sampled no later than the later of two edges: the request
edge plus the bound above, and the fourth (register) or fifth (table)
``cfg_clk`` edge after the first ``cfg_clk`` edge that follows that ``clk``
edge.

Registers
---------

Addresses count 32-bit words.
All registers are in the ``clk`` domain, no register clears on read, and every
control access is idempotent.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Contents
   * - 0x000 to 0x3FF
     - TABLE
     - read, write
     - not reset
     - influence slot b = address: Ge in bits 15:0, Gd in bits 31:16
   * - 0x800
     - CONTROL
     - read, write
     - 0 on ``cfg_rst_n``
     - bit 0 HOLD: withhold the next grant
   * - 0x801
     - STATUS
     - read
     - 
     - bit 0 IDLE, bit 1 GRANT, bits 6:4 PHASE
   * - 0x802
     - DROPPED
     - read
     - 0 on ``rst_n``
     - bits 15:0: beats dropped while the grant was low, saturating at 65,535
   * - 0x803
     - GRIDS
     - read
     - 0 on ``rst_n``
     - bits 15:0: grids sent out completely, wrapping
   * - 0x804
     - EXPONENT
     - read
     - 0 on ``rst_n``
     - bits 5:0: exponent of the last grid whose output has started, taken up
       to eight cycles before its first output beat

Unused bits read 0.
Any other address reads 0 and ignores writes, and is acknowledged as usual.
Writes to read-only registers are ignored.
Slots 729 to 1,023 of the table are storage that no bin uses.
A table write replaces one 32-bit slot by a read-modify-write of its table
word, which no spectral read can split.

PHASE is 0 idle, 1 load (grant high), 2 forward transform, 3 spectral pass,
4 inverse transform and 5 unload.
IDLE is 1 when PHASE is 0.
PHASE follows the convolution schedule of *Gyeongju-PME specification* to
within one cycle.

Changing the influence table
----------------------------

Write HOLD to 1, read STATUS until IDLE is 1, write the table, and write HOLD
to 0.
With HOLD at 1 the engine finishes any grid that it has granted and then stays
idle, so no convolution can use a half-updated table.
A granted engine goes idle only after its grid or a core reset, which HOLD
survives, so when no grid is coming, as after bring-up, pulse ``rst_n`` after
writing HOLD to 1.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Table access during the spectral pass
     - waits until the spectral pass has read its last bin, then completes
   * - Table write while a grid is in flight, outside the spectral pass
     - completes at once; the grid's spectral pass uses the new slot
   * - Register access during the spectral pass
     - completes at once
   * - HOLD written in the cycle in which the engine would raise the grant
     - order free: the grid is either granted or withheld; STATUS tells which
   * - Read of DROPPED or GRIDS in the cycle in which it changes
     - order free: the old or the new value
   * - Beat while the grant is low
     - dropped and counted in DROPPED
   * - Beat while the core is in reset
     - dropped and not counted
   * - Control request held across a core reset
     - carried out once the core leaves reset, then acknowledged
   * - Control request at a control reset, not yet started in the core
     - dropped, no acknowledge
   * - Control request at a control reset, already started in the core
     - its table write takes effect, HOLD ends at 0, and no acknowledge is
       given
   * - Table write already started in the core when both resets come together
     - order free: the slot holds the old or the new value, never a mix, and no
       acknowledge is given
   * - Request in the first ``cfg_clk`` cycle after ``cfg_rst_n`` rises, or
       after the core leaves reset
     - carried out normally
   * - Beat in the first cycle after the grant rises
     - accepted as beat 0

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
     - Effect at the ports
   * - ``rst_n``
     - 16 ``clk`` cycles
     - the core is in reset from the third rising edge of ``clk`` after the
       pin falls to the second after it rises, and grant and ``pot_out_valid``
       are low after each of those edges; a beat sampled at one of them is
       neither accepted nor counted, and the third edge after the pin rises
       is handled normally; a grid being loaded,
       transformed or sent out is lost; the grant rises again within 32 cycles
       of the reset ending when HOLD is 0
   * - ``cfg_rst_n``
     - 4 ``cfg_clk`` cycles
     - the port is in reset from the third rising edge of ``cfg_clk`` after
       the pin falls to the second after it rises, and ``cfg_ack`` and
       ``cfg_rdata`` are 0 after each of those edges; HOLD is 0 from the third
       rising edge of ``clk`` after the pin falls; the core keeps running

Both clocks must run during either reset.
At other times ``cfg_clk`` may stop while no request lies between its request
edge and the edge that samples its acknowledge.

Integration notes
-----------------

* The spreading unit must send a grid only after ``grid_in_grant`` rises, and
  start again from beat 0 whenever the grant falls before its last beat.
* The interpolation unit must take every output beat and restart its beat
  count with ``rst_n``.
* Write the influence table only as described above.
* Route ``scan_en`` low in functional mode.

Clock insertion delay, the pin map, the power contract, scan chains, the hold
margin left for flat timing, the hand-off views and the spare cells are given
in *Gyeongju-PME integration notes*.
