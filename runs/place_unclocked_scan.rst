Global placement with unclocked scan flops
==========================================

The first timing-driven global placement of the whole block reported a worst
slack of -1,324.5 ps and a total of -2,649.1 ps, so only two endpoints failed,
both by far more than any logic path could explain.
Two separate faults lay behind it.

Reset bound below the input delay
---------------------------------

The two failing endpoints were the first stages of the control reset
synchronizers::

   Startpoint: cfg_rst_n (input port clocked by cfg_clk)
   Endpoint: u_cfg_reset_sync/first_stage$_DFF_P_
                        2200.0 2200.0 ^ input external delay
                         28.4 2232.8 ^ input14/Y (BUFx2_ASAP7_75t_R)
                        937.0  937.0   max_delay
                              -1324.5   slack (VIOLATED)

A ``set_max_delay`` from an input port counts the port's input delay, and the
bound of 937 ps was smaller than the 2,200 ps budget of ``cfg_rst_n``.
Each reset bound is now the pin's input delay plus one ``clk`` period: 1,312 ps
for ``rst_n`` and 3,137 ps for ``cfg_rst_n`` in functional mode.

Scan flops without a clock
--------------------------

The same run had no register-to-register path on ``clk`` at all, and
``check_setup`` listed 4,594 unclocked register pins, one for every scan flop.
The scan stage rebuilds each flop as its scan twin under the old name and
reconnects the old nets, but it reconnected only pins of signal type SIGNAL,
and a flop's ``CLK`` pin has type CLOCK.
The stage now reconnects every pin but the supplies.
The floorplan check fails on such a database, because ``check_setup`` must
report nothing.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Global placement
     - Worst slack (ps)
     - Total negative slack (ps)
     - Unclocked register pins
   * - before
     - -1,324.5
     - -2,649.1
     - 4,594
   * - after
     - 5.0
     - 0.0
     - 0

Both figures are at the slow corner with ideal clocks and placement
parasitics.
