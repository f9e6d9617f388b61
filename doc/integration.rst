===============================
Tamega-PWB integration notes
===============================

1 Block
=======

``pwb_top`` is delivered as one hard block with a die of 4,823.04 x
2,184.84 um (run ``top-route-23``), which holds the four zone-port partitions
``u_zone0`` to ``u_zone3``, their 20 SRAM macros and the fabric master. The
zone DMA engines adjoin its south edge and the NoC router is reached from its
north edge. The clock, the resets, the AXI4-Lite port and the test pins enter
at its southwest corner, where the SoC clock generator sits. Signals are
routed on Metal1 to Metal5 and the supply grid uses TopMetal1 and TopMetal2.
The ports are given in the interface specification and the registers in the
register map.

2 Clock
=======

2.1 Entry and distribution
--------------------------

``clk_core`` (140 MHz, 7.142 ns) is the only clock input. It enters on the
first pin of the west edge at the southwest corner and runs north through the
west margin to a trunk along the south edge of the strip. The trunk taps each
partition's clock pin and the trees of the strip, and its nearer taps are
balanced to the farthest one, the clock pin of ``u_zone3``. The taps of the
strip's registers and of the ``clk_cfg`` divider hang on branch buffers
beside the trunk, so that the trunk's stages carry no load away from its
row.

``clk_cfg`` (70 MHz) is divided from ``clk_core`` inside the block and is
not a port. Its tree starts at the test clock mux in the strip and is built
into the same insertion window as ``clk_core``, because paths between the two
clocks are timed as synchronous.

2.2 Insertion and balance
-------------------------

The insertion delay at any flop or macro pin of either level is limited to
5.1 ns and planned at 4.6 ns, with a skew of at most 0.7 ns over both levels
(specification, section 7). The port budgets of section 5 count from the mean
clock arrival at the block's registers on the port paths, so the SoC must
balance the clock at the zone DMA engines and at the fabric's port to that
arrival. The figures of the routed design are given in the following table
(slow corner).

==========================================  =================  ==================================
Figure                                      Value              Run
==========================================  =================  ==================================
Partition mean arrival from its clock pin   1.929 ns           zone-route-16, sign-off
Partition skew, alone                       0.482 ns           zone-route-16, sign-off
Partition sinks, flat                       4.094 to 4.715 ns  top-route-23 and zone-route-16,
                                                               flat clock check
Spread inside one partition, flat           0.506 ns           top-route-23 and zone-route-16,
                                                               flat clock check
Top clk_core flops and latches, flat        up to 4.664 ns     top-route-23, flat clock check
                                                               (4.499 ns in func and mbist)
clk_cfg flops and latches, flat             4.180 to 4.220 ns  top-route-23, flat clock check
clk_cfg divider clock pin                   2.635 ns           top-route-23, flat clock check
Insertion, func, shift and capture          4.715 ns           top-route-23 and zone-route-16,
                                                               flat clock check
Skew over both levels, func, shift and      0.622 ns           top-route-23 and zone-route-16,
capture                                                        flat clock check
==========================================  =================  ==================================

The divider's clock pin is tapped early by design and launches data to no
other register, since the divider is kept off the scan chains, so it stands
outside the skew set in every mode. In the closing run ``closing-14`` (runs
``zone-route-16`` and ``top-route-23``) both limits are met in every mode:
at the slow corner the insertion has 0.385 ns to spare and the skew
0.078 ns, and the fast corner reads 2.198 ns and 0.463 ns. The earliest
data sinks are drain capture registers of ``u_zone0`` and the latest the
tag cover registers of ``u_zone3``. The port budgets count from the mean arrival
that the mode SDCs compute when they are read on the hand-off netlist and
SPEF (section 10), and the SoC balances its clock at the zone DMA engines
and the fabric's port to that arrival.

2.3 The AXI4-Lite master
------------------------

The register master is clocked by ``clk_core`` and uses ``clk_cfg_phase`` as
its clock enable. It takes handshakes and samples ``cfg_*`` only at a
``clk_core`` edge that ends a cycle with ``clk_cfg_phase`` high, and changes
its ``cfg_*`` outputs only after such an edge, so that they are stable for two
``clk_core`` cycles. ``clk_cfg_phase`` keeps running through a core reset and
is held high during a register reset and in test mode.

3 Resets
========

3.1 Core reset
--------------

``rst_core_n`` is active low, asserted asynchronously and released
synchronously. It is synchronized by ``u_clocks/u_core_reset_sync``, passes one
register stage in each top unit, and is synchronized once more in each
partition on its ``rst_core_n`` pin. It may be asserted and released while
``clk_core`` is stopped, and the outputs then fall without a clock edge. The
zone port readies, ``fab_bready`` and ``fab_rready`` rise no more than 8
``clk_core`` edges after the first one that samples ``rst_core_n`` high, also
when the clock restarts after the release.

``rst_core_n`` is the AXI reset of the four zone ports and of the fabric
port, so the zone masters and the fabric's slave port must be reset with it.
A fabric port that is not reset can return a response of a transaction
issued before the reset, which is recorded as an unexpected ID or, when a new
transaction uses the same ID, taken as its response. A core reset discards
lines that were already answered with B, which is why the bridge is flushed
before one (section 4). The registers stay accessible and ``CTRL`` and
``AGE_LIMIT`` keep their values, because ``clk_cfg`` runs through a core
reset.

3.2 Register reset
------------------

``rst_cfg_n`` is active low. Its reset sequence runs on ``clk_core`` up to
the ``clk_cfg`` divider, and the registers and the port leave reset through
synchronizers on ``clk_cfg``. It resets the register port, the registers, the
``clk_cfg`` divider and ``clk_cfg_phase``, and the register master must be
reset with it. It must be held low for at least 2 ``clk_core`` cycles with
``clk_core`` running. A shorter pulse can release the port before the
registers have been reset, and a write presented after it is then accepted
and never answered. ``clk_cfg`` stops low six ``clk_core`` edges after ``rst_cfg_n`` falls,
and the core copies of the register controls take their reset values from
the third edge. The core keeps running on those values (enable set, age limit
0x40), and a memory test in progress is aborted. The AXI4-Lite readies rise no
more than 16 ``clk_core`` cycles after the release. ``clk_core`` must run
while ``rst_cfg_n`` is low.

3.3 Order
---------

At power-up both resets are asserted together with ``clk_core`` running, and
they may be released in either order. Afterwards each reset may be asserted
alone, also in the middle of traffic, with the effects given in section 7 of
the interface specification. ``test_mode`` is held low in functional
operation, because while it is high the raw reset pins reach the flops
without synchronizers.

The reset recovery and removal of every register behind these resets are
met after extraction in every mode and corner, with +0.462 ns of recovery
at the slow corner at the top (run ``top-route-23``).

4 Flush before a core reset
===========================

The bridge answers a write with B as soon as the write is buffered, so a core
reset discards writes that the zone masters regard as done. To keep them, the
bridge is emptied before ``rst_core_n`` is asserted:

1. Clear ``CTRL.enable``, or stop the zone masters.
2. Wait until every accepted write has its B at the zone port.
3. Write 1 to ``FLUSH``.
4. Read ``STATUS`` until ``idle`` is 1. All lines have then been written to
   the fabric and completed, and no read is outstanding.
5. Assert ``rst_core_n``.

5 Port budgets
==============

The budgets that the SoC must meet outside the block are given in the
following table. Each delay counts from the mean clock arrival at the block's
registers (section 2.2). Every input is driven by an sg13g2_buf_4 in the
constraints, every output drives 10 fF, and the fabric outputs drive 20 fF.

================  ========================================  ==========  ===============  ==================
Group             Ports                                     Clock       Budget, in       Budget, out
================  ========================================  ==========  ===============  ==================
Zone ports        zone<n>_*                                 clk_core    2.9 ns           2.9 ns
Fabric master     fab_*                                     clk_core    3.6 ns           3.6 ns
AXI4-Lite         cfg_*                                     clk_cfg     6.4 ns           6.4 ns
Sideband          clk_cfg_phase, irq                        clk_core    none             2.9 ns
Test              test_mode, scan_en, scan_in, scan_out     clk_core    10 ns in shift   10 ns in shift
                                                                        and capture      and capture
Resets            rst_core_n, rst_cfg_n                     none        asynchronous     none
================  ========================================  ==========  ===============  ==================

The ``clk_cfg`` budgets are against its 14.284 ns period. Inside the block,
the top bounds the wire of ``rst_core_n`` from its port to each partition's
pin at 3.0 ns.

6 Pins
======

The pins are placed on the edges of the die as in the following table. The
east edge has no pins. Each pin is 0.24 um wide and 1.2 um deep.

========  ========================================  ========  ==================================================
Edge      Pins                                      Layer     Placement
========  ========================================  ========  ==================================================
South     zone<n>_*, 258 per port                   Metal2    each directly below the partition pin of u_zone<n>
                                                              that it feeds
North     fab_*, 410                                Metal4    at a pitch of 1.44 um, centred on the edge
West      clk_core, rst_core_n, rst_cfg_n,          Metal3    at a pitch of 0.84 um, upward from the southwest
          test_mode, scan_en, scan_in, scan_out,              corner in this order, the first at y = 30.66 um
          clk_cfg_phase, irq, cfg_*, 145 in all
========  ========================================  ========  ==================================================

7 Supply
========

7.1 Grid
--------

The top grid has a ring of TopMetal2 and TopMetal1 of 9 um at 5 um spacing.
Over the strip, TopMetal1 straps of 4 um at 16 um per net are crossed by
TopMetal2 straps of 15 um at 50 um per net, and via stacks reach the Metal1
rails at every TopMetal1 strap. Over each partition the top draws an upright
TopMetal2 column of 20 um on each of the partition's TopMetal1 supply pins
(2.2 um at a pitch of 75.6 um), joined to the pin along its whole length.
The widths and pitches are derived in the specification, section 8.1.

7.2 Taps
--------

The block is fed at five taps per rail on its TopMetal2 ring, where the SoC
core ring meets it, and the SoC ring must connect all five of each rail.
Each tap is a pin 20 um wide along the ring and 9 um deep, on the 5 nm
drawing grid. No supply is taken from the east or west edges. The tap
centres are given in the following table, with x measured from the west
edge of the die (run ``top-route-23``).

=====  ======  ==============================================================
Rail   Edge    x (um)
=====  ======  ==============================================================
both   north   602.88, 1,808.64, 3,014.40, 4,220.16
both   south   2,411.52
=====  ======  ==============================================================

The block draws 259.8 mW at the peak workload (``merge_stress``, typical
corner), which counts each partition at the 42.8 mW of its own run (runs
``top-route-23`` and ``zone-route-16``). That is 216 mA per rail at 1.20 V
and 271 mA at 1.25 times the workload's power, a mean of 43 mA and 54 mA
per tap. The current of each tap on the routed design at 1.25 times the
workload's power is given in section 8.2 of the specification (run
``top-route-23``). The north taps carry 57.7 to 73.6 mA each on either
rail, and the south tap at most 7.3 mA.

7.3 IR budget
-------------

The IR-drop limit of 2% per rail at 1.25 times the peak workload's power
covers the block from its taps down, and the drop in the SoC ring is outside
it. It is shared between the levels as in the following table, with the
measured drops at the workload's power.

==========  ====================  ==========================  ==================================
Level       Share at 1.25 x peak  Limit at workload power     Measured
==========  ====================  ==========================  ==================================
Top         1.4%                  1.12%                       0.581% VDD, 0.518% VSS
                                                              (top-route-23)
Partition   0.6%                  0.48%                       0.096% VDD, 0.132% VSS
                                                              (zone-route-16)
==========  ====================  ==========================  ==================================

The summed drop at 1.25 times the workload's power and the DC current
density of each grid layer and via come from the project's checks
(``make own-checks``) on runs ``top-route-23`` and ``zone-route-16``. Both
pass. The summed drop is 0.846% on VDD and 0.812% on VSS against 2%, and
the most loaded shape, a VSS Metal1 rail of the top at x = 2,698 um, 87 um
below the top edge of the die, carries 40.0% of the LEF limit against
70% (the partition's, 22.7%).

8 Test
======

8.1 Scan hookup
---------------

The block has 16 scan chains, chain k from ``scan_in[k]`` to
``scan_out[k]``. Chain k runs through chain k mod 4 of partition k div 4 and
then through a segment of top flops. A lockup latch (sg13g2_dllrq_1) is
placed where a chain leaves a partition and where it passes from the
``clk_cfg`` branch to ``clk_core``. No chain ends on a synchronizer's first
stage. A chain is 1,864 to 1,868 shift cycles long from ``scan_in`` to
``scan_out``, 1,427 of them in its partition and 437 to 441 in the top, as
traced by the gate-level shift simulation of the final netlists (runs
``zone-route-16`` and ``top-route-23``).

8.2 Modes
---------

The pins are held as in the following table in each mode.

=======  =========  =======  ========================  =====================================================
Mode     test_mode  scan_en  Clock                     Resets
=======  =========  =======  ========================  =====================================================
func     0          0        clk_core at 7.142 ns      synchronized
mbist    0          0        clk_core at 7.142 ns      synchronized
shift    1          1        clk_core at 50 ns, on     held high, because the raw pins reach the flops
                             both branches
capture  1          0        clk_core at 50 ns, on     raw pins, changed by the tester only with the clocks
                             both branches             stopped
=======  =========  =======  ========================  =====================================================

While ``test_mode`` is high, every clock gate passes the clock, the test mux
puts ``clk_core`` on the ``clk_cfg`` branch and every synchronized reset
follows its pin. ``test_mode`` changes only while the ports are idle, and
zone and fabric traffic is not supported in test mode. ``scan_en`` changes
only with ``test_mode`` high. Capture pulses come at the shift period, on
the one clock that passes the test mux.

8.3 Memory test
---------------

The macros are tested by the four partition sequencers (March C- with solid
data), which run together at 140 MHz. A run is made through the AXI4-Lite
port as follows:

1. Empty the bridge with steps 1 to 4 of section 4, or make sure that the
   zone masters are stopped and ``STATUS.idle`` reads 1.
2. Write 1 to ``MBIST_CTRL.run``. ``STATUS.mbist_busy`` is set in the next
   core cycle, and the zone ports close one cycle later.
3. Read ``STATUS`` until ``mbist_busy`` is 0. If ``mbist_refused`` is 1, the
   bridge was found busy 13 cycles after the request and nothing was tested.
   Otherwise ``mbist_done`` is 1, about 2,600 ``clk_core`` cycles after the
   write.
4. Read ``MBIST_FAIL``. Bit 5n + m is set when macro m of ``u_zone<n>`` failed,
   with m as in section 2.9 of the register map.
5. Write 0 to ``MBIST_CTRL.run`` to reopen the zone ports.

Writing 0 before done aborts the run, and so does a register reset. The
gate-level run of this sequence on the final netlists is part of
``make gatesim``, which also plants one stuck read data bit at one macro and
requires ``MBIST_FAIL`` to name that macro alone.

8.4 Gate-level results
----------------------

.. include:: results_tables.rst
   :start-after: .. results-test-begin
   :end-before: .. results-test-end

9 The partition as a hard block
===============================

``pwb_zone`` is hardened once and placed four times in the top, as
``u_zone0`` to ``u_zone3`` from west to east, all in R0. The four instances
are identical, because ``LINES`` is set once in the partition and not
overridden. The partition routes signals on Metal1 to Metal5 and owns those
layers inside its outline, so the top routes no signal over it. Its supply
pins are its TopMetal1 straps. Its zone port pins are on its south edge and
the other pins on its north edge, with the clock and reset at the west end
and the drain pins over the macro column (specification, section 6.5).

The top is placed and timed with the partition's LEF and its Liberty views
at the slow, typical and fast corners, which carry its port timing and its
clock latency. Each view is written in an OpenROAD session with only its own
corner loaded, because with several loaded the fast view takes the slow
clock-to-output delays and hides hold misses at the top. The SDC of the views
has no ``set_driving_cell``, which ``write_timing_model`` would add to every
arc, and cuts ``rst_core_n``, whose wire up to the pin the top bounds. The
views have no arc to ``zone_bresp[0]`` or ``ord_line[5]``, which the
partition ties low, so the top holds both at 0 by case analysis. The
partition signs off alone, with the port budgets of section 6.3 of the
specification, and the project's flat timing checks the two levels together.
Any change to the partition is hardened again and the top is run again on the
new views.

Every input of the partition has an antenna diode beside its pin and beside
each gate that it drives, and every SRAM input one beside its pin, so the
top's metal on a partition input cannot break the antenna ratio at a gate
inside. The top adds a diode outside the partition beside each partition
input. The top's own input pins have no diode of their own, so the chip's
antenna check must include the metal that it routes to them with the
top's GDS.

10 Hand-off views
=================

``make handoff`` builds the following views of each level from the final
databases of the build into ``build/handoff``, and fails when any input is
missing. The views of release 1.1 come from runs ``zone-route-14`` and
``top-route-16`` of the closing run ``closing-10`` (manifest at commit
``5ef8e48``, checkout clean, 26 views). The present design's views come
from runs ``zone-route-16`` and ``top-route-23`` of ``closing-14``
(manifest at commit ``12a6b3e``, 26 views; the checkout held one changed
file, ``runs/signoff.csv``, which the partition's sign-off wrote while the
top was built). The SRAM macros are taken from the
PDK and are not part of the hand-off.

==========  ==============================================  ================================================
View        Content                                         Use
==========  ==============================================  ================================================
GDS         layout of pwb_top with the four partitions      chip assembly
            merged, and of pwb_zone
LEF         abstract of pwb_top and of pwb_zone             placement and routing at the level above
Liberty     timing views at slow_1p08V_125C,                timing at the level above
            typ_1p20V_25C and fast_1p32V_m40C, one
            session each
Netlist     final Verilog netlist of each level             simulation, equivalence and timing
SPEF        parasitics of the final layout at the slow,     timing at the level above, one file per corner
            typical and fast corners
SDC         constraints of each level for func, shift,      timing in each mode
            mbist and capture
Manifest    MANIFEST.json, with each view's path, size,     tracing each view to its run
            SHA-256 and database, and the commit with the
            state of the checkout
==========  ==============================================  ================================================

The kit gives one set of extraction rules at nominal RC. The sign-off
command reads maximum RC at the slow corner and minimum RC at the fast one as
the extracted capacitance times 1.12 and 0.88, so the hand-off writes each
level's extraction once per corner with its capacitance unit scaled by 1.12,
1.00 and 0.88. The resistance is nominal in all three. The mode SDCs compute the port budgets with the sign-off command's SDC procedures
(``at_mean_arrival``), which must be present where they are read.

11 Known limitations
====================

The partition is signed off. The top is not: its mutants check catches
one mutant too few, and the project's layout antenna check finds two of
its own nets just over the limit. Both stand in ``signoff/pending``. The
items below bear on integration, each with its run.

* On the top's GDS, with a diode counted only from the layer that joins
  it, the input ``fab_rid[7]`` reads 202.4 on Metal4 at the hold cell
  ``hold19724`` and a data input of the mux ``_82595_`` 201.3, against
  the technology LEF's 200 (run ``top-route-23``). The first has no
  driver inside the die, so the fabric's metal on ``fab_rid[7]`` adds to
  it. The top's own input pins have no diode beside them in this run.
* The top's mutants check catches 25 of 30 mutants against 26. The five
  survivors showed no difference at any port in the probes that
  ``signoff/pending`` records, so the miss is one of the bench's reach,
  not a known fault of the design.
* Setup in shift and capture has +0.227 ns at the slow corner on the
  test-mode wire of ``rst_core_n`` from its pin to ``u_zone3``'s pin against
  the top's 3.0 ns bound (section 5, run ``top-route-23``). Flat, the path
  into ``u_zone3`` meets the two levels' shared 8.0 ns with 1.423 ns to
  spare.
  The tester changes ``rst_core_n`` only with the clocks stopped.
* Hold has +0.059 ns at the top at the fast corner (run ``top-route-23``)
  and +0.034 ns flat at the fast corner, at a BIST input of an SRAM of
  ``u_zone1``. Setup in func and mbist has +0.150 ns at the slow
  corner, from ``fab_bid[0]`` to ``u_tracker.b_line_hot_q[29]``, and the
  partition's own setup +0.031 ns (run ``zone-route-16``).
* The SPEF of each corner scales the nominal extraction's capacitance and
  keeps its resistance (section 10).
