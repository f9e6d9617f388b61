Fourteenth closing run: antenna diodes at the hard blocks' inputs
=================================================================

Run ``closing-14`` rebuilds both levels from an empty build folder on a
new machine, with antenna diodes at the partition's and the SRAMs' inputs
and the capture-mode hold session of commit ``0f5bc31`` in the top's
closing stage. It holds the partition run ``zone-route-16`` and the top run
``top-route-23``, both built by ``make zone-views zone-route-image`` and
``make handoff`` at commit ``12a6b3e`` (the partition's global-route and
repair stages had stopped twice before, at ``07bb09c`` and ``8b65105``;
section 2), and signed off at commit ``cf3c12b``, which adds the bench case
of section 3 and changes no flow input.

1 The faults
------------

The top's GDS of commit ``a3f0b83`` broke the technology LEF's antenna
ratio of 200 on two partition inputs, measured on the GDS with the
partitions' and SRAMs' metal and gates:

.. code-block:: text

   u_zone3/rdat_data[47] (net net16975)   561 on Metal3
   u_zone2/rdat_data[6]  (net rdat_data[6])   231 on Metal3

Neither level's check sees these nets whole. The partition's
``check_antennas`` does not see the top's metal on its inputs, the top's
sees the partition only through its abstract, which has no antenna values,
and neither sees the wire inside an SRAM (3.9 um2 of Metal2 on a 0.2 um2
gate for each data input of the 256x32 macro). The kit's deck passes such a
net when any diffusion joins it at any layer, so a driver that reaches a
Metal3 run only through Metal4 hides it.

A second fault passed every test: with the condition on the allocated flag
of ``top_epochs`` inverted (``if (!(alloc_hot[p][i]))``), no bench run
failed.

2 The changes
-------------

``flow/pwb_zone/route_diodes.tcl``, the partition's pre-global-route
hook, places a diode beside each partition input, beside each gate that an
input drives and beside each SRAM input, 10.5 um off the macro's edge past
its keep-out. The global-route stage reported:

.. code-block:: text

   Antenna diodes: 276 at partition inputs, 552 at their gates, 1412 at SRAM inputs

Legalized on the tree-stage database, 249 diodes stand within 5 um of the
pin that they guard, 834 within 15 um, 993 within 30 um (the SRAM rows,
whose pins lie beyond the keep-out), 162 within 60 um and two of the gate
diodes of ``zone_wlast`` 64 and 66 um away. The top already placed a diode
outside the partition beside each partition input (2,446 in this run).

The first start stopped in global routing, because the stage sources the
hook inside a proc, where its variables were local (commit ``8b65105``);
the second in the partition's repair stage, which sourced
``PRE_GLOBAL_ROUTE_TCL`` for the layer adjustments and so placed a second
set of diodes on the routed database (DPL-0036; commit ``12a6b3e``).

``scripts/antenna_strict.py`` writes a copy of the kit's antenna deck into
the work folder at run time, in which a layer's ratio counts until
diffusion joins the gate's metal at that layer and the diode's higher
limit is never granted, and fails on any gate at or over the limit.
``make own-antennas`` runs it on both levels' GDS as part of
``own-checks``. CI runs it on three generated one-gate layouts
(``antenna-bad-inputs``): a gate with a diode on Metal1 passes, and a
bare gate and one whose diode joins only through Metal4 fail at 302.4 on
Metal3; the kit's own deck passes the last.

3 The bench case
----------------

The barrier run gains the case ``read_write_read``: one port and ID take a
read, a write and a second read, the AW one to three edges after the first
AR, with single-line and line-crossing writes whose fabric B the bench
holds. The first read must complete while the B is held, the second must
reach the fabric only after the B of every line of the write and return
its bytes. On a copy of the RTL with the inverted condition the barrier run
fails:

.. code-block:: text

   BENCH ERROR cycle 2905: barrier: fabric read 06 at 10058000 issued before the earlier write port 0 id 6 ...
   BENCH ERROR cycle 2938: read, write, read of zone 0, round 0: 2 fabric reads with the write's B held, expected the first read's 1
   BENCH ERROR cycle 3095: read, write, read of zone 2, round 2: second read issued with the first line's B still held
   SIGNOFF FAIL pwb_top (not signed off): 1 passed; failed: bench

With the inverted flag, an allocation on the order channel in the cycle
after an AR of its ID leaves the flag clear, so the AR behind that write
keeps the write's epoch and is released before its B. Only the rounds with
the AW one edge after the first AR show it. The sign-off command allows
twelve bench runs and all twelve are used, so the case is part of the
barrier run. The unchanged RTL passes every run at both levels. The
mutants check's own draw does not hold this mutant, and its figure is
unchanged (section 5).

4 The runs
----------

.. code-block:: text

   partition, synthesis to the tree        18:56 to 19:01
   partition, global and detailed route    19:03 to 19:22
   partition, repair stage to views        19:33 to 19:43   (after the second stop)
   partition sign-off                      19:43 to 20:13   beside the top
   top, synthesis to placement             19:43 to 19:58
   top, scan, tree, global route           19:58 to 20:08
   top, detailed route                     20:08 to 20:40
   top, repair stages                      20:40 to 21:28
   top, GDS, views and hand-off            21:28 to 21:33
   top sign-off                            21:34 to 22:47

The partition's repair stage read:

.. code-block:: text

   ECO before slow setup: WNS -0.1460 ns at u_merge.u_even_gate.u_cell/GATE
   ECO after slow setup: WNS 0.0312 ns at u_match.m_line[9]$_DFFE_PN0P_/D
   ECO after fast hold: WNS 0.0338 ns at u_even_low.u_macro/A_BIST_MEN
   ECO after setup: 0 endpoints failing over both corners

The top's repair stages read:

.. code-block:: text

   ECO before:  setup violations 126   worst -0.68 ns   antenna nets 2
   ECO round_1: setup violations 2     worst -0.20 ns   (u_zone1/rst_core_n)
   ECO round_2: setup violations 3     worst -0.15 ns   (u_zone3/rst_core_n)
   ECO after:   setup violations 3     worst -0.15 ns   36 hold cells at the fast corner
   Repeater chains to u_zone0, u_zone1 and u_zone3 rst_core_n: 10 buffers removed
   ECO round_3: setup violations 0     worst +0.04 ns
   ECO held:    setup violations 0     worst +0.04 ns   1 hold cell at the fast corner
   ECO capture session: 5_capture.sdc at the slow corner, hold -0.08 ns, 21 hold cells, +0.21 ns
   ECO closed:  setup violations 0     worst +0.04 ns   hold +0.05 ns
                (u_regs.write_word[2]/SCD on clk_cfg +0.04 ns, u_zone3/rst_core_n +0.23 ns,
                 clk_core +0.26 ns at u_read_issue.fab_araddr[14])
   ECO closed:  slew 0, capacitance 0, fanout 0, antenna nets 0

The slow-net lists named 32 of the 729 nets laid in the first round, 4 of
219 in the second, 3 of 127 in the closing round and none in the hold
sessions; the worst, ``net13057`` of the first round (943 um, 2.314 kohm
against 1.114 kohm estimated), was timed by the next extraction. Detailed
routing ended with no marker. ``make handoff`` wrote 26 views with the
manifest at commit ``12a6b3e``; the manifest names one changed path,
``runs/signoff.csv``, which the partition's sign-off with ``--record``
wrote while the top was being built.

5 Sign-off, own checks and gate simulations
-------------------------------------------

The partition's sign-off (``build/signoff/pwb_zone``, -j 4, ``--record``,
19:43 to 20:13 UTC) read SIGNOFF PASS:

.. code-block:: text

   PASS  antenna      1 of 1 items passed
   PASS  slack        78 of 78 items passed
   PASS  mutants      2 of 2 items passed      27 of 30, control 18 of 20
   SIGNOFF PASS pwb_zone: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Setup reads +0.031 ns at the slow corner in func and mbist (+0.135 ns in
``zone-route-15``) and hold +0.034 ns at the fast corner (+0.030 ns). The
static drop is 0.096% on VDD and 0.132% on VSS, at ``diode_in_1616``, the
power 42.79 mW and the clock slew 75.2 ps. The partition holds 32,048
placed cells (29,751 before), 59.3% of its core.

The top's sign-off (``build/signoff/pwb_top``, -j 4, ``--record``, 21:34
to 22:47 UTC) read the mutants row of ``signoff/pending`` alone, the two
hold rows having been taken out before it started (commit ``cf3c12b``):

.. code-block:: text

   PASS  slack        78 of 78 items passed
   PASS  bench        15 of 15 items passed
   OPEN  mutants      1 of 2 items passed
           fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
   SIGNOFF OPEN pwb_top (not signed off): 29 passed; open: mutants; not applicable: frozen, rebuilt, faults, record

==========================================  ===============  ===============
Figure (slow corner unless named)           top-route-22     top-route-23
==========================================  ===============  ===============
Setup, func and mbist                       +0.266 ns        +0.150 ns
Setup, shift and capture (bypass)           +0.156 ns        +0.227 ns
Hold, shift and capture                     -0.026 ns        +0.256 ns
Hold, func and mbist                        +0.098 ns        +0.256 ns
Hold, fast corner, every mode               +0.056 ns        +0.059 ns
Recovery                                    +0.634 ns        +0.462 ns
Clock slew, typical corner                  108.5 ps         81.6 ps
Static drop, VDD and VSS                    0.580%, 0.517%   0.581%, 0.518%
Power                                       259.27 mW        259.78 mW
==========================================  ===============  ===============

The worst setup in func and mbist is ``fab_bid[0]`` to
``u_tracker.b_line_hot_q[29]``, and in shift and capture the bypass into
``u_zone3/rst_core_n``. The worst hold at the slow corner is now on an
``u_barrier`` scan input, and the ``cfg_`` paths into ``u_regs`` that
missed in ``top-route-22`` pass. DRC, LVS, antennas, routing, the clocks,
electrical, IR, power, gate-simulation and levels checks pass. The
mutants' survivors are 1, 2, 4, 9 and 29, as before; the mutant of
section 1 is not in the check's draw.

The layout antenna check ran on both levels' GDS beside the builds, with
the two commands that ``make own-antennas`` runs:

.. code-block:: text

   PASS no gate over the antenna limit in pwb_zone (31 categories checked)
   FAIL 4 gates over the antenna limit in pwb_top, worst Ant.b_Metal4 202.4 at (2484.685, 2083.580)

   first rule             gate x       gate y      ratio
   Ant.b_Metal4         2484.685     2083.580      202.4    hold19724, input fab_rid[7]
   Ant.b_Metal4         2484.685     2085.545      202.4    hold19724, input fab_rid[7]
   Ant.b_Metal4         2572.650     2153.380      201.3    _82595_, a data input
   Ant.b_Metal4         2571.765     2151.780      201.3    _82595_, a data input

Both nets are the top's own. ``fab_rid[7]`` comes from a north pin on
Metal4 into a hold cell and has no driver inside the die, so nothing joins
its metal; the mux's input (``net1188`` from
``u_arbiter.u_fabric_stage.out_payload[54]`` or ``net15326`` from
``wire15330``) has a driver that joins its lower metal only through a
higher layer. The two partition inputs of section 1 are no longer flagged.
Commit ``c99229d`` places a diode beside each top input that reaches a
gate of the top and beside each such gate; on the tree-stage database of
``top-route-23`` it placed 1,826 and legalized them, but it has not run in
the flow, and it does not reach the mux.

The own checks (``make own-top-floorplan own-flat-clocks own-flat-timing
own-ir-total own-current-density`` on both sign-off runs, 22:47 to 23:06
UTC; the layout antennas above were their sixth target) and the gate
simulations (``make gatesim``, 21:34 to 22:00 UTC) all passed:

.. code-block:: text

   PASS insertion 4.715 ns at u_zone3/u_match.g_tag[20].cover_q[3]$_DFF_PN0_/CLK, limit 5.1 ns (func slow_1p08V_125C)
   PASS skew 0.622 ns, from 4.094 ns at u_zone0/u_drain.capture_beat[170]$_DFF_PN0_/CLK, limit 0.7 ns (func slow_1p08V_125C)
   PASS insertion 2.198 ns, skew 0.463 ns (func), 0.406 ns (shift, capture) at the fast corner
   PASS setup WNS 0.032 ns, worst at u_zone2/u_match.m_line[9]$_DFFE_PN0P_/D (func slow_1p08V_125C)
   PASS setup WNS 1.423 ns, worst at u_zone3/u_drain.drn_data[127]$_DFF_PN0_/RESET_B (shift slow_1p08V_125C)
   PASS hold WNS 0.153 ns, worst at u_zone2/u_ingress.u_ar_skid.out_data[23]$_DFF_PN0_/SCD (every mode, slow_1p08V_125C)
   PASS hold WNS 0.034 ns, worst at u_zone1/u_even_low.u_macro/A_BIST_MEN (func fast_1p32V_m40C)
   VDD   0.846% summed at 1.25 x, VSS 0.812%                     PASS limit 2%
   VDD   Metal1  39.5% of the LEF limit, VSS Metal1 40.0%          PASS limit 70%
   PASS strip utilization 32.9% at the floorplan, 39.5% with 20% growth (at most 40%)
   SCAN PASS pwb_zone (zone), pwb_top (top) and pwb_top (full); RESET PASS; MBIST PASS

Against ``closing-13`` the flat insertion rose from 4.609 to 4.715 ns and
the skew from 0.609 to 0.622 ns, and the flat setup in func and mbist fell
from +0.124 to +0.032 ns, on the partition's own worst path, which its
diodes and the repair that followed them left at +0.031 ns. The flat hold
in shift and capture at the slow corner rose from +0.010 to +0.153 ns.
The gate simulations shifted the full design's 16 chains of 1,864 to 1,868
flops, the top's own 16 and the partition's 4, found no control output
unknown through reset (161 samples of 73 output ports), passed MBIST at
the 20 macros and reported a stuck read bit at ``u_zone2/u_odd_high``
alone.

Not run in this closing run: ``make own-antennas`` as a make target (its
two commands ran by hand, as above), and the sign-off command with
``--release``.

6 What it closes and what stays open
------------------------------------

The partition's inputs and SRAM inputs carry antenna diodes, and the two
partition inputs that broke the ratio in the top's GDS of commit
``a3f0b83`` pass the layout check, which runs on both levels' GDS and in
CI on its bad inputs. The top's capture-mode hold repair ran in the flow
for the first time, and every check of the top's sign-off command passes
but the mutants check. The inverted allocated flag of ``top_epochs`` now
fails the barrier run.

Open: the top's layout antennas, two nets of its own at 202.4 and 201.3
on Metal4 (section 5), with commit ``c99229d`` placing diodes at the top's
inputs but not run, and nothing yet for the mux; the mutants check at 25
of 30; both in ``signoff/pending``. The bench's scoreboard counts fewer
writes as ahead of a read than the interface specification does (section
4.4), which the new case checks for itself. The margins are thin:
partition setup +0.031 ns, flat setup +0.032 ns and flat skew 0.622 ns.
The slow-net lists still name nets laid at over twice their estimate's
resistance, and the estimate is fitted once, to ``top-route-19``. No
release run was made.
