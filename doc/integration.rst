===============================
Tamega-PWB integration notes
===============================

1 Block
=======

``pwb_top`` is delivered as one hard block of about 4,823 x 2,174 um, which
holds the four zone-port partitions and the fabric master. The size is
derived from the partition outline and has not yet been placed
(specification, section 6.4). The zone DMA engines adjoin its south edge, the NoC router is reached from its north edge,
and the clock, the resets, the AXI4-Lite port and the test pins enter at its
southwest corner, where the SoC clock generator sits. Its ports are given in
the interface specification and its registers in the register map.

2 Clocks
========

``clk_core`` (140 MHz) is the only clock input. The insertion delay inside the
block is at most 5.1 ns at any flop or macro pin, and is planned at 4.6 ns, so
the fabric clock is balanced to that figure at the port. The zone port
budgets are 2.9 ns in and out, and the fabric port budgets are 3.6 ns in and
out, both on ``clk_core``.

The AXI4-Lite port runs on ``clk_cfg`` (70 MHz), which is divided from
``clk_core`` inside the block and is not a port. The register master is
clocked by ``clk_core`` and uses ``clk_cfg_phase`` as its clock enable. It
takes handshakes and samples ``cfg_*`` only at a ``clk_core`` edge that ends a
cycle with ``clk_cfg_phase`` high, and changes its ``cfg_*`` outputs only
after such an edge. The port budget is 6.4 ns in and out against the
14.284 ns period of ``clk_cfg``, and ``clk_cfg_phase`` itself has a budget of
2.9 ns. ``clk_cfg_phase`` runs through a core reset, and is held high during
a register reset.

3 Reset sequencing
==================

Both resets are active low, asserted asynchronously and released
synchronously inside the block. Each must be held low for at least 2
``clk_core`` cycles with the clock running, and ``clk_core`` must run during
the release. At power-up both are asserted and may be released in either
order. ``clk_cfg`` runs through a core reset, so the registers can be read and
written while the core is held in reset.

``rst_core_n`` is the AXI reset of the four zone ports and of the fabric
port, so the zone masters and the fabric's slave port must be reset together
with it. A fabric port that is not reset can return a response of a
transaction issued before the reset, which is recorded as an unexpected ID or,
when a new transaction uses the same ID, taken as its response.
``rst_cfg_n`` resets the register port and the registers only, and the
register master must be reset with it. The core keeps running on the reset
values of the registers (enable set, age limit 0x40).

``test_mode`` is held low in functional operation. While it is high, the raw
reset pins reach the flops without synchronizers.

4 Flush before a core reset
===========================

The bridge answers a write with B as soon as the write is buffered, so a core
reset discards writes that the zone masters regard as done. To keep them, the
bridge is emptied before ``rst_core_n`` is asserted:

1. Clear ``CTRL.enable`` (write 0 to 0x004), or stop the zone masters.
2. Wait until every accepted write has its B at the zone port.
3. Write 1 to ``FLUSH`` (0x00C).
4. Read ``STATUS`` (0x010) until ``idle`` is 1. All lines have then been
   written to the fabric and completed, and no read is outstanding.
5. Assert ``rst_core_n``.

A memory test needs no such steps, because a request closes the zone ports
itself and is refused while the bridge is busy. Steps 1 to 4 taken first make
the request succeed. After the run, 0 is written to ``MBIST_CTRL.run`` to
reopen the zone ports.

5 Supply taps
=============

The block is fed at five taps per rail on TopMetal2, where the SoC core ring
meets it. Three taps are on the north edge, at one tenth, one half and nine
tenths of the width, and two are on the south edge, at three and seven
tenths. The IR-drop budget of 2% per rail at 1.25 times the peak workload's
power covers the block from these taps down, and the drop in the SoC ring is
outside it. No supply is taken from the east or west edges.

6 Pins by edge
==============

The pins are placed as in the following table. The east edge has no pins.

========  ========================================  ==================================================
Edge      Pins                                      Placement
========  ========================================  ==================================================
South     zone<n>_*, 258 per port                   on Metal2, each directly below the partition pin
                                                    of u_zone<n> that it feeds
North     fab_*, 410                                on Metal4 at a pitch of 1.44 um, centred on the
                                                    edge
West      clk_core, rst_core_n, rst_cfg_n,          on Metal3 at a pitch of 0.84 um, upward from the
          test_mode, scan_en, scan_in, scan_out,    southwest corner in this order
          clk_cfg_phase, irq, cfg_*, 145 in all
========  ========================================  ==================================================

7 The partition as a hard block
===============================

``pwb_zone`` is hardened once and placed four times in the top, as
``u_zone0`` to ``u_zone3`` from west to east, all in R0. The four instances
are identical, because ``LINES`` is set once in the partition and not
overridden. The partition routes signals on Metal1 to Metal5 and owns those
layers inside its outline, so the top routes no signal over it. Its supply
pins are its TopMetal1 straps, and the top's TopMetal1 straps lie exactly over
them. Its zone port pins are on its south edge, and the other pins are on its
north edge. The clock and reset are at the west end, the drain pins over the
macro column, and the other pins over the logic spine between them
(specification, section 6.5).

The top is timed with the partition's abstract (LEF) and its timing views
(Liberty at the slow and fast corners), which carry its port timing and clock
latency. The partition signs off alone, with the port budgets of section 6.3
of the specification and with its ``rst_core_n`` asynchronous and
synchronized inside. Any change to the partition is hardened again and
the top is run again on the new views.

8 Scan chain hookup
===================

The block has 16 scan chains, chain k from ``scan_in[k]`` to ``scan_out[k]``,
balanced to within a few flops. Each chain runs through one chain of a
partition and then through top flops, with lockup latches where it leaves a
partition and where it crosses between the ``clk_cfg`` and ``clk_core``
branches. Shift runs at 20 MHz on ``clk_core`` with ``test_mode`` and
``scan_en`` high, and the port budget in shift is 10 ns. ``test_mode`` stays
high during capture, so the clock gates pass the clock and ``clk_cfg``
follows ``clk_core``. ``rst_core_n`` and ``rst_cfg_n`` are held high during
shift, because in test mode they reach the flops directly.

9 Hand-off views
================

The Makefile builds the following views of each level from a clean checkout.
The SRAM macros are taken from the PDK and are not part of the hand-off.

==========  ========================================  ================================================
View        Content                                   Use
==========  ========================================  ================================================
GDS         layout of pwb_top with the partitions,    chip assembly
            and of pwb_zone
LEF         abstract of pwb_top and of pwb_zone       placement and routing at the level above
Liberty     timing views at the slow corner (1.08 V,  timing at the level above
            125 C) and the fast corner
Netlist     final Verilog netlist of each level       simulation, equivalence and timing
SPEF        parasitics extracted from the final       timing
            layout, maximum and minimum RC
SDC         constraints of each level for func,       timing in each mode
            shift and mbist
==========  ========================================  ================================================

The hand-off also holds the grid figures at 1.25 times the peak power, and the
scan and MBIST simulations on the final netlist.
