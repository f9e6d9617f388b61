Partition column in the northeast corner
========================================

Run ``zone-route-2`` moved the macro column of the partition into the
northeast corner of the core, with the same outline, and took it through the
clock tree to global route. It follows ``zone-route-1``, which found that no
vertical track crosses a macro.

1 Cause
-------

With the column in the middle of the east side, logic lay on three sides of
it (the band under it, the channels and the north band), so every net
between those regions had to leave by a channel mouth and run along the
spine. A column flush with a core edge removes one of those regions, and a
column flush with two edges removes two. The logic that the placer still put
in the channels came from the band, because its wirelength model does not
see the macros as walls.

2 Fix
-----

The changes kept are these:

* the column is flush with the north and east core edges, with ``u_mask`` at
  its foot in R0, facing the band;
* a hard placement blockage fills the pocket west of ``u_mask`` under
  ``u_even_low``, where cells could reach only by crossing a macro;
* each bank channel is held to 35% density during global placement, which
  leaves room for the SRAM interface registers and keeps other logic out,
  and the limit is removed before legalization;
* every north pin lies west of the column, so no net from a pin crosses it.

The macro positions are given in the following table, in die coordinates.

=============  ======  ====================
Macro          Orient  x, y (um)
=============  ======  ====================
u_odd_high     R0      432.00, 1,485.54
u_odd_low      MX      432.00, 1,228.50
u_even_high    R0      432.00, 1,069.74
u_even_low     MX      432.00, 812.70
u_mask         R0      715.20, 653.94
=============  ======  ====================

The channels are 120.1 um wide and the back-to-back gaps 21.79 um. The pins
``clk_core`` and ``rst_core_n`` lie 0 to 20 um from the west end of the north
edge, the control, order, completion, read data, MBIST and scan pins 25 to
215 um, and the drain pins 225 to 427 um. The zone port keeps the whole south
edge.

3 Result
--------

The figures of each arrangement tried are given below, as global-route
overflow after placement with an ideal clock (30 congestion iterations) and
slow-corner WNS after placement.

===============================================  ==========================  ======  ========
Arrangement                                      M2 / M3 / M4 / M5           Total   WNS (ns)
===============================================  ==========================  ======  ========
east side, middle (``zone-route-1``)             1,218 / 308 / 2,675 / 504   4,705   +0.017
southeast corner                                 422 / 98 / 1,536 / 204      2,260   +0.137
southeast corner, channels at 35%                57 / 0 / 1,311 / 0          1,368   +0.175
northeast corner                                 171 / 0 / 456 / 0           627     +0.231
northeast corner, channels at 25%                171 / 0 / 342 / 0           513     +0.042
northeast corner, channels at 35%                38 / 0 / 0 / 0              38      +0.524
the same, pocket blocked (kept)                  0 / 0 / 0 / 0               0       +0.493
===============================================  ==========================  ======  ========

The southeast corner also failed the supply check at the floorplan
(PSM-0069), because tie cells were left under a macro.

After the clock tree (210 mouth buffers on 151 nets) global route has no
overflow on any layer, with 3.31 m of wire on 30,089 nets. Judged one corner
a session at global route, the slow corner misses setup by 0.584 ns (TNS
-2.049 ns), and hold is met at +0.061 ns (slow) and +0.016 ns (fast).

.. code-block:: text

   u_drain.g_fifo[k].u_entry_gate   enable from drn_ready   -0.40 to -0.58 ns

Every failing endpoint is the enable of one of the four drain buffer entry
gates, which ``drn_ready`` reached through the bypass decision. The gates'
clock arrives about 1.3 ns before the registers' mean. The RTL now writes
the entry at the write pointer whenever a beat is captured, bypassed or not,
so ``drn_ready`` drives only the pointers and the output gate. That RTL has
not yet been through the partition flow.

4 Detailed routing
------------------

Detailed routing of this run, on the RTL before the drain change, first
stopped in legalization (DPL-0036), because the filler placed ahead of it
left the router's antenna repair no room for its diodes. With the filler
placed after routing instead, the router ended with no violation and no
antenna violation in 20 minutes at 8 threads. The flow now places filler
after routing.

5 Not checked
-------------

Timing after detailed routing, the GDS, the views and the partition
sign-off were not run, and the drain change has not yet been placed.
