Ninth closing run: a new machine, and no hold repair on ideal clocks
===================================================================

Run ``closing-9`` is one ``make signoff THREADS=4`` on a clean checkout of
commit ``95c1c0d`` with an empty build folder and an empty HOME, on a
machine whose build folders of the earlier runs were gone, started at
18:02 UTC. At 19:00, while the top was in its global routing after the
tree, the run was stopped and the checkout moved to commit ``3797c36``,
which changes the top's placement stage alone (section 2); ``make signoff``
was started again there, every partition stage read "inputs unchanged",
and the top was built again from synthesis (its stamps hash the top's
configuration file, which the commit changes). The partition's sign-off
ran beside the top from 18:37, with the sign-off command of the recipe,
into a folder of its own (``build/signoff/pwb_zone-early``). Its partition
run is ``zone-route-13`` and its top run ``top-route-15``.

1 What the run carries
----------------------

Against ``closing-8``:

* commit ``95c1c0d``: the top's repair stage routes with a bound of 30
  iterations instead of 12, and its first marker pass takes up the
  markers' own nets alone (``runs/closing-8.rst``, section 6);
* commit ``3797c36``: the top's placement stage repairs setup alone.

2 Diagnosis: hold buffers from the placement stage
--------------------------------------------------

``closing-8``'s repair stage left its last router markers in a box over
``u_zone2``'s drain pins that held 182 hold delay cells. The first start of
this run built the same top as ``closing-8`` (placement at -0.10 ns and
4,272,170 um of global route, as in ``closing-8``), and its databases were
read up to the tree:

* The tree stage's own hold repair (``cts_repair.tcl``) took up 545
  endpoints, partition inputs from the zone ports and ``u_rdata``
  registers, none on the drain interface.
* The delay cells on the drain outputs were already in the placed
  database: the placement stage's ``repair_timing -repair_tns 10`` repairs
  setup and then hold, and on ideal clocks it found 1,174 hold endpoints
  and inserted 1,453 hold buffers (``Inserted 1453 hold buffers`` in
  ``3_6_place_repair_timing.log``). 357 of them are ``dlygate4sd3`` cells
  on the partitions' ``drn_`` outputs: 171 at ``u_zone1``, 177 at
  ``u_zone2``, 9 at ``u_zone0`` and ``u_zone3``.
* After the tree, per 40 um column of the strip's band from y 1,700 to
  1,900 um, cell area stood at 73% to 85% over ``u_zone1``'s and
  ``u_zone2``'s drain pins, with 39 to 67 of those delay cells per column.
* On the tree stage's database, with those 357 cells taken out and their
  loads joined to their inputs, both corners and the flow SDC loaded as
  in the tree stage's repair: no hold endpoint failed (worst +0.05 ns, the
  margin that repair leaves). Timed one corner at a time in func, the
  drain paths' hold slack without the cells was at least +0.43 ns at the
  fast corner and +1.02 ns at the slow corner.

So the cells answered hold misses that exist only on ideal clocks, where
the partitions' views launch and capture at their own tree latency and the
top's registers at none. Commit ``3797c36`` holds the placement stage's
repair to setup (``place_setup_only.tcl``); hold is repaired after the
tree, as before.

3 The flow
----------

The partition took 32 minutes (18:02 to 18:34, views included). At the
top, on commit ``3797c36``:

.. code-block:: text

                                  first start (= closing-8)   3797c36
   placement, worst setup         -0.10 ns                    -0.12 ns
   placement, TNS                 -0.18 ns                    -0.38 ns
   global route at placement      4,272,170 um, no overflow   4,223,016 um, no overflow
   hold buffers at placement      1,453                       0
   drain delay cells after tree   357                         0
   hold buffers, tree stage       545                         526
   global route after the tree    (closing-8: 21.30%,         20.64%, 7 extra iterations,
                                   12 extra iterations,       4,927,528 um
                                   5,095,749 um)
   setup at global route, repair  (closing-8: 356 endpoints)  342 endpoints, -0.037 ns left
   hold buffers at global route   (closing-8: 89 and 18)      97 and 16

Over ``u_zone1``'s and ``u_zone2``'s drain pins, the band's columns fell
from 73% to 85% to 65% to 76% after the tree.

Detailed routing took 24 minutes (19:23 to 19:47; ``closing-8``: 106).
In the router's count: 26,497 markers after the 0th iteration, 182 after
the 3rd and none after the 4th (``closing-8``: 29,818, 1,080, and none
after the 19th); after its antenna repair it began again at 1,690 and met
at its 4th (``closing-8``: 2,721 and the 14th).

The repair stage took 36 minutes (19:47 to 20:23):

.. code-block:: text

   ECO before: setup violations 159, hold violations 0     (worst -0.67 ns at u_errors.error_id[5], TNS -18.42 ns)
   ECO before: slew 0, capacitance 0, fanout 1
   ECO before: antenna nets 4
   ECO: 487 nets with changed pins routed again             (router: 2,303, 406, 363, 3, 0 markers)
   ECO round_1: setup violations 1, hold violations 0       (worst -0.07 ns)
   ECO: 218 nets with changed pins routed again             (router: 990, 168, 118, 0 markers)
   ECO round_2: setup violations 0, hold violations 0       (worst +0.19 ns, hold +0.05 ns)
   ECO hold: 6 hold buffers, 12 nets routed again           (router: 7, 6, 5, 0 markers)
   ECO after: setup violations 0, hold violations 0         (worst +0.19 ns, hold +0.05 ns)
   ECO after: slew 0, capacitance 0, fanout 1
   ECO after: antenna nets 0

No routing of the stage reached its bound, so no marker pass ran. The
"fanout 1" is the stage's own count, which takes the kit's limit of 8 for
every driver: ``ord_id[15]`` of ``u_zone3`` drives 10 cells. The
partition's timing view sets no fanout limit on its pins, and repair,
which reads the Liberty limits, left the net as it was. The top's GDS and
views followed at 20:25; the whole top took 85 minutes from the restart.

4 Sign-off
----------

The partition's sign-off (folder ``build/signoff/pwb_zone-early``, 18:37
to 19:04, and the recipe's own run into ``build/signoff/pwb_zone``, which
read the same):

.. code-block:: text

   SIGNOFF PASS pwb_zone: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

with the figures of ``zone-route-12``: setup +0.135 ns, hold +0.030 ns at
the fast corner, 42.743 mW, ``excepted_endpoints`` 22,852, 29,751 placed
cells. The partition built on this machine from a clean checkout repeats
the earlier runs' figures.

The top's sign-off in the recipe (folder ``build/signoff/pwb_top``, -j 4,
about 65 minutes):

.. code-block:: text

   FAIL  slack        78 of 79 items passed
           fail pending/setup/*/slow_1p08V_125C: nothing fails under the pending row pwb_top:slack:setup/*/slow_1p08V_125C: remove the row
   OPEN  mutants      1 of 2 items passed
           fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
   FAIL  record       15 of 19 items passed
           fail cell_area_um2: 8.9735e+05, recorded as 9.1784e+05 (within 1.84e+04)
           fail excepted_endpoints: 28348, recorded as 28324 (within 0.02)
           fail setup_slack_ns: 0.002116, recorded as -0.32054 (within 0.143)
           fail wire_length_um: 3.9591e+06, recorded as 4.1151e+06 (within 8.23e+04)
   SIGNOFF FAIL pwb_top (not signed off): 27 passed; failed: slack, record; open: mutants; not applicable: lock, frozen, rebuilt, faults

Its slack items, after extraction:

.. code-block:: text

   setup/func/slow_1p08V_125C      0.18841 ns   u_tracker.error_unknown to u_errors.error_id[0]
   setup/shift/slow_1p08V_125C     0.002116 ns  rst_core_n to u_zone3/rst_core_n
   recovery/func/slow_1p08V_125C   0.40204 ns   g_reset_stage[3].stage_q to u_read_issue.fab_araddr[17]/RESET_B
   hold/shift/slow_1p08V_125C      0.039851 ns  cfg_awaddr[10] to u_regs.write_word[8]
   hold/func/fast_1p32V_m40C       0.05449 ns   u_barrier.slot_rest[5] to u_barrier.slot_rest[11]/SCD

with clock slew 50.6 ps at the typical corner, static drop 0.386% (VDD)
and 0.345% (VSS) against 1.12%, and 260.1 mW on ``merge_stress``. DRC,
LVS, routing, antennas, electrical, levels and the gate simulations from
random starts passed. A sign-off run of the same top started beside the
partition's recipe run (folder ``build/signoff/pwb_top-first``) could not
read the partition's report, which the recipe writes first, and its
power, IR, DRC, LVS and levels checks stopped on that; its other figures
equal the recipe run's.

Commit ``22a3999`` removes the setup row and writes ``runs/signoff.csv``
from the recipe run's reports (``make record-figures``). A second top
sign-off at that commit, on the same databases (folder
``build/signoff/pwb_top-second``, -j 6, 22:01 to 23:00), reads:

.. code-block:: text

   PASS  slack        78 of 78 items passed
   OPEN  mutants      1 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  levels       1 of 1 items passed
   PASS  record       19 of 19 items passed
   SIGNOFF OPEN pwb_top (not signed off): 29 passed; open: mutants; not applicable: lock, frozen, rebuilt, faults

The lock check is not applicable in the run's checkout, which has no
locked files beside it; ``signoff lock`` in the project's checkout reads
LOCK PASS (0 of 2 locked files missing or changed).

5 The project's own checks and gate simulations
-----------------------------------------------

The recipe's ``own-checks`` at commit ``3797c36`` passed the top
floorplan (strip 39.4% with growth), flat clocks, the summed drop and the
current density, and failed flat timing:

.. code-block:: text

   PASS insertion 4.509 ns at u_zone2/u_match.g_tag[20].cover_q[4]$_DFF_PN0_/CLK, limit 5.1 ns (func slow_1p08V_125C, 29885 sinks)
   PASS skew 0.551 ns, from 3.958 ns at u_zone3/u_rdata.input_beat[67]$_DFFE_PN0P_/CLK, limit 0.7 ns (func slow_1p08V_125C)
   PASS insertion 2.083 ns at u_zone3/u_match.g_tag[20].cover_q[4]$_DFF_PN0_/CLK, limit 5.1 ns (func fast_1p32V_m40C, 29885 sinks)
   PASS skew 0.339 ns, from 1.744 ns at u_zone0/u_drain.capture_beat[170]$_DFF_PN0_/CLK, limit 0.7 ns (func fast_1p32V_m40C)
   FAIL setup WNS -0.292 ns, TNS -0.301 ns, 2 endpoints failing, worst at u_zone3/u_match.free_grant[26]$_DFF_PN0_/SCD (func slow_1p08V_125C)
   PASS setup WNS 1.055 ns, TNS 0.000 ns, 0 endpoints failing, worst at u_zone3/u_drain.drn_data[127]$_DFF_PN0_/RESET_B (shift slow_1p08V_125C)
   PASS hold WNS 0.030 ns, TNS 0.000 ns, 0 endpoints failing, worst at u_zone1/u_match.g_tag[18].cover_q[6]$_DFF_PN0_/SCD (func fast_1p32V_m40C)
   VDD  0.482% summed, 0.602% at 1.25x   PASS limit 2%
   VSS  0.476% summed, 0.595% at 1.25x   PASS limit 2%
   VSS  Metal1  30.4%  PASS (top), 21.7% at most in the partition

The two failing flat endpoints are the SCD pins of ``u_zone3``'s first
chain flops, reached from the top's ports ``scan_in[14]`` and
``scan_in[12]`` through 2.2 to 2.7 ns of the top's wire. func.sdc and
mbist.sdc cut those paths (``set_false_path -to [get_pins
u_zone*/scan_in*]``, since scan_en holds at 0 there), but in the flat
netlist a partition pin is no endpoint and the cut was dropped with
STA-1551 ("'u_zone0/scan_in[3]' is not a valid endpoint"). Commit
``1e03d23`` restates the cut through the pins in ``flat_exceptions.sdc``
for func and mbist, as that file already restates the reset bound; shift,
which times those paths, reads +1.055 ns as before. Run again at that
commit on the same databases (folder ``build/own-checks-2``), every own
check passed:

.. code-block:: text

   PASS setup WNS 0.135 ns, TNS 0.000 ns, 0 endpoints failing, worst at u_zone1/u_match.line_pending[62]$_DFF_PN0_/D (func slow_1p08V_125C)
   PASS setup WNS 0.135 ns, TNS 0.000 ns, 0 endpoints failing, worst at u_zone1/u_match.line_pending[62]$_DFF_PN0_/D (mbist slow_1p08V_125C)
   PASS setup WNS 1.055 ns, TNS 0.000 ns, 0 endpoints failing, worst at u_zone3/u_drain.drn_data[127]$_DFF_PN0_/RESET_B (shift slow_1p08V_125C)
   PASS hold WNS 0.030 ns, TNS 0.000 ns, 0 endpoints failing, worst at u_zone1/u_match.g_tag[18].cover_q[6]$_DFF_PN0_/SCD (func fast_1p32V_m40C)

and the flat clock, drop, density and floorplan reports equal the first
run's. ``doc/results_tables.rst`` is generated from these reports.

The gate simulations (``make gatesim``) passed: the full design's 16
chains of 1,864 to 1,867 flops, the top's own 16 of 437 to 440 and the
partition's 4 of 1,427 shift; no control output of ``pwb_top`` is unknown
through reset; MBIST over AXI4-Lite passes at the 20 macros; with one
stuck read bit the fail status names ``u_zone2/u_odd_high`` alone.
``make signoff`` ended at 22:18 with an error, from the flat timing check.

6 Findings
----------

* The top's placement stage put 1,453 hold buffers on ideal clocks, 357
  of them at the drain pins of ``u_zone1`` and ``u_zone2``, where
  ``closing-7``'s and ``closing-8``'s repair stages left their markers.
  Without them the top's detailed routing took 24 minutes instead of 106,
  and the whole repair stage 36 minutes, its routing meeting in 4
  iterations with no marker pass, where ``closing-8``'s first round was
  still routing 90 minutes in (13:48 to 15:17 in its record) and ended
  with 152 markers.
* With the MBIST done flags registered (commit ``15c67df``) and the
  lighter placement, the top meets setup after extraction in every mode:
  +0.188 ns in func and mbist where ``closing-6`` read -0.321 ns.
* The thinnest margin is the test-mode reset wire to ``u_zone3``, +0.002
  ns against its 3.0 ns bound in shift and capture at the slow corner.
* The partition's placement stage also repairs hold on ideal clocks (325
  hold buffers); it is signed off and was not changed.
* The top's repair stage counts one net over the kit's fanout limit
  (``u_zone3/ord_id[15]``, 10 loads), which sign-off, reading the
  Liberty and SDC limits, does not flag, since the partition's view sets
  none.
