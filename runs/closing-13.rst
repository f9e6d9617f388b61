Thirteenth closing run: the top's repair on its own wire estimate
=================================================================

Run ``closing-13`` rebuilds the top from its scan stage on, in the build
folder of ``closing-12``, to meet setup in shift and capture on the
test-mode reset bypass into ``u_zone3`` by mending what the run record of
``closing-12`` names as its cause: the top's repair rounds judge the nets
that they change on an estimate that the router's wires at the top do not
follow. It holds three top runs, each started with ``make handoff`` on a
clean checkout: ``top-route-20`` (commit ``a92244a``), stopped in its
second repair round; ``top-route-21`` (commit ``9acae2b``, started as
``947c008``, the same tree before its message was corrected), built to its
views; and ``top-route-22`` (commit ``ee6c36e``), which was signed off. The
partition's stages all read "inputs unchanged", so its database is the
signed-off one of ``zone-route-15`` (``d8547aac7e2e...``) and its sign-off
was not run again.

1 The cause
-----------

In ``top-route-19`` the bypass read 3.009 ns against its 3.0 ns bound. At
sign-off, the stage from ``rebuffer20172``'s output to the output of the
buf_16 that the closing round put midway took 0.391 ns. The net between
them (``net20168``) runs 686 um with 72 cuts, and reads 1.741 kohm from
the database's wires on the fitted layer and cut values (1.750 kohm summed
from the flow's extraction) and 148 fF, where the repair rounds' estimate
(``flow/layer_rc.tcl``: 0.437 ohm and 0.161 fF a um) gives 0.300 kohm and
110 fF. Its wire is laid in Metal5 and Metal3 pieces of 3 to 46 um joined
by Metal4 jogs of a few tracks.

A probe of the strip's band over ``u_zone2``'s east half (x 2,510 to
3,110 um, y 1,707 to 1,800 um) found 44% to 61% of each gcell row's
Metal3 tracks and 57% to 70% of its Metal5 tracks in use, and no track of
either layer free along the whole 600 um (the longest free pieces of a row
62 to 341 um on Metal3 and 223 to 526 um on Metal5). Each long net of the
band is laid on pieces of free track, so this is the rule at the top, not
one net's bad luck. Over the routed top of ``top-route-19``, the signal nets'
wires read, by routed length (resistance and capacitance from the flow's
extraction, cuts counted from the database):

.. code-block:: text

   length         nets   ohm/um median (p90)   fF/um median (p90)   cuts per 100 um
   50-100 um     6,561        3.69 (5.70)         0.175 (0.205)           16.1
   100-200 um    4,368        2.68 (4.34)         0.180 (0.209)           11.2
   200-400 um    2,295        1.64 (2.68)         0.182 (0.222)            6.2
   400-800 um    1,503        1.03 (1.59)         0.203 (0.244)            3.2
   800-1600 um     606        0.89 (1.39)         0.212 (0.246)            2.5
   over 1600 um     57        0.58 (0.75)         0.163 (0.208)            0.8

The 4,462 signal nets routed over 200 um read 1.181 ohm and 0.194 fF a um
together, 2.7 and 1.2 times the estimate, with a cut every 27 um.

Two probes relaid ``net20168`` alone on a copy of the final database. With
its guides widened by two gcells on each side, the router took 94 cuts and
2.20 kohm; with its Metal4 and Metal5 guides moved to Metal3, it took 42
cuts and 1.13 kohm, still leaving the guides. With the band this full,
laying one net again does not make it straight, and neither was adopted.

2 The change
------------

Commit ``a92244a`` gives the top's setup repair an estimate of its own.
``scripts/fit_top_wire_rc.py`` fits it from a routed top and its
extraction, as the ratio of the summed resistance and capacitance of the
signal nets routed over 200 um to their summed routed length, and writes
``flow/pwb_top_wire_rc.tcl``, here from ``top-route-19``: 1.181 ohm and
0.1938 fF a um, nominal, scaled per corner like the rest. The repair
sessions of ``flow/pwb_top/eco.tcl`` load it over the partition's estimate;
the hold sessions keep the lighter estimate, which reads less delay in the
wires that they add. After routing, every session lists the nets that it
laid and that read over twice their estimate's resistance, by more than
20 ps against the estimate's capacitance at the slow corner; on the final
database of ``top-route-19`` that list is led by ``net20168`` (1.741 kohm
against 0.810 kohm on the new estimate).

3 Run top-route-20: a buffer sent to the south margin
-----------------------------------------------------

The first repair round on the new estimate (21:41 to 21:55 UTC) left 10
setup misses on the extraction, the bypass at -0.28 ns and the worst at
-1.17 ns at
``u_epochs.g_state[2].lookup_zero_q[3]``, behind ``u_zone2/ord_id[1]``,
whose pin drove 613 fF at a 1.9 ns transition. The round's rebuffer
there, ``rebuffer20236``, stood at y = 64 um, in the south margin, 1.6 mm
from the pin on the partition's north edge that it serves. Repair had put
it at the pin, inside the partition's blockage, and
``move_out_of_blockages`` (``flow/pwb_top/keep_out.tcl``) tried the spot
just north of the partition, found it in the pin-access keep-out that
follows the partition there (y 1,701 to 1,716 um), and took the south
edge instead. The run was stopped in its second round.

Commit ``9acae2b`` carries such a spot on past every blockage that holds
it, in the same direction. ``keep_out.tcl`` is sourced by the scan, tree,
global-route and repair stages of the top, and only the repair stage
named it among its inputs; those stages now name it, and it left the
placement stages' inputs. The top's synthesis, floorplan and placement
therefore ran again and wrote the same placement (``6da09be04d71...``),
and every top stage from the scan stage on ran again.

4 Run top-route-21: a hold buffer on a setup path
-------------------------------------------------

Run ``top-route-21`` (22:00 UTC to 23:42 UTC) routed with no overflow and
no marker, and its repair stages read, on the flow's extraction at the
slow corner with the flow SDC (which times the test-mode reset bypass):

.. code-block:: text

   ECO before:  setup violations 216   worst -0.69 ns   hold -0.02 ns
   ECO round_1: setup violations 1     worst -0.10 ns   (u_zone3/rst_core_n)
   ECO round_2: setup violations 1     worst -0.12 ns   (u_zone3/rst_core_n)
   ECO after:   setup violations 82    worst -0.38 ns   (u_tracker.b_line_hot_q[79])
   ECO round_3: setup violations 20    worst -0.12 ns   (u_tracker.b_line_hot_q[96])
   ECO closed:  setup violations 20    worst -0.12 ns   (bypass into u_zone3 +0.16 ns)

Against ``top-route-18``, whose first two rounds ended at 8 and 3
violations and -0.32 ns, the rounds on the top's own estimate left only
the bypass, and the closing round's thinning of its repeater chain then
took it to +0.16 ns. The slow-net lists named 37 of the 760 nets that
the first round laid, 5 of 103 in the second and 4 of 240 in the closing
round (the worst ``net13324``, 927 um at 2.41 kohm against 1.10 kohm
estimated).

The hold session between the second round and the closing round, which
loads the fast corner alone, found five endpoints under its 0.05 ns margin
(the worst at +0.009 ns) and put four hold cells in. One,
``hold20336`` (sg13g2_dlygate4sd3_1), went on ``fab_bid[4]`` ahead of the
port buffer, for the last 2 ps of ``u_tracker.b_id_q[4]``'s margin (it
read +0.048 ns; the message of commit ``ee6c36e`` and its first comment in
``eco.tcl`` name ``b_id_q[5]`` and 0.04 ns, which commit ``2f3006e`` corrects); it
takes 0.70 ns at the slow corner, and the B line decode behind the same
port buffer (``u_tracker.b_line_hot_q[64]`` to ``[111]``) read -0.38 ns
on the next extraction. The closing round cannot take a buffer out
(``-skip_buffer_removal``) and left 20 of those endpoints at up to
-0.12 ns. The run was built to its views and not signed off.

Commit ``ee6c36e`` guards the hold sessions: each extraction session,
which loads both corners, lists the drivers with under 0.75 ns of setup
slack (the delay cell's 0.70 ns at the slow corner with the hold margin),
and the next hold session closes their nets to hold buffers, so that
repair delays the paths nearer their endpoints or leaves the margin
short; a hold miss that the guard leaves is repaired all the same. On
the second round's database of ``top-route-21`` the guard closed 3,517
nets, and the hold session put three cells in, none on ``fab_bid[4]``.

5 Run top-route-22
------------------

Run ``top-route-22`` (00:04 to 01:00 UTC) ran the top's repair stages
again from the routed database of ``top-route-21``, which every earlier
stage found unchanged. Its first two rounds wrote the same databases as
in ``top-route-21``; the guarded hold session and what follows it
differ:

.. code-block:: text

   ECO before:  setup violations 216   worst -0.69 ns   hold -0.02 ns
   ECO round_1: setup violations 1     worst -0.10 ns   (u_zone3/rst_core_n)
   ECO round_2: setup violations 1     worst -0.12 ns   (u_zone3/rst_core_n)
   Hold guard:  3,517 nets closed, 3 hold cells, RSZ-0064 (margin short)
   ECO after:   setup violations 1     worst -0.12 ns   (u_zone3/rst_core_n)
   Repeater chain of 8 to u_zone3/rst_core_n: 4 buffers removed
   ECO round_3: setup violations 0     worst +0.11 ns
   Hold guard:  3,390 nets closed, 15 hold cells
   ECO closed:  setup violations 0     worst +0.11 ns   hold +0.05 ns
                (u_zone3/rst_core_n +0.16 ns, u_regs.cfg_rdata[12]/SCD +0.11 ns,
                 clk_core +0.27 ns at u_epochs.g_state[2].lookup_zero_q[3])
   ECO closed:  slew 0, capacitance 0, fanout 0, antenna nets 0

The slow-net lists named 37 of the 760 nets laid in the first round, 5 of
103 in the second and 4 of 138 in the closing round, none in the hold
sessions; the worst, ``net13324`` of the closing round (930 um, 2.41 kohm
against 1.10 kohm estimated), was timed on the next extraction with the
rest, and no path missed. No wire on a missing path was long enough to be split.
Detailed routing ended with no marker, and global routing with no
overflow. ``make handoff`` wrote 26 views with the manifest at commit
``ee6c36e``, checkout clean.

6 Sign-off, own checks and gate simulations
-------------------------------------------

The top's sign-off (``build/signoff/pwb_top``, -j 4, ``--record``, 01:01
to 02:00 UTC) read the mutants row of ``signoff/pending``; the two rows of
the shift and capture setup miss had been taken out before it started:

.. code-block:: text

   FAIL  slack        76 of 78 items passed
           fail hold/shift/slow_1p08V_125C: -0.026158 ns (at least 0), cfg_awaddr[8] to u_regs.write_word[6]$_DFFE_PN0P_/D;
                8 of 15059 endpoints miss, by 0.09789 ns in all
           fail hold/capture/slow_1p08V_125C: -0.026158 ns (at least 0), the same paths
   OPEN  mutants      1 of 2 items passed
           fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
   PASS  drc          3 of 3 items passed
   SIGNOFF FAIL pwb_top (not signed off): 28 passed; failed: slack; open: mutants; not applicable: frozen, rebuilt, faults, record

Setup passes in every mode at every corner: +0.266 ns in func and mbist at
the slow corner (``u_epochs.g_state[2].lookup_zero_q[3]``; +0.131 ns in
``top-route-19``) and +0.156 ns in shift and capture, on the bypass into
``u_zone3`` (-0.009 ns). Hold reads +0.098 ns in func and mbist at the
slow corner and +0.056 ns at the fast corner in every mode (+0.065 ns).
Recovery reads +0.634 ns (+0.555 ns), the clock slew 108.5 ps (99.3 ps),
the static drop 0.580% on VDD and 0.517% on VSS and the power 259.27 mW,
as before. DRC, LVS, antennas, routing, the clocks, electrical and levels
checks pass. The mutants' survivors are 1, 2, 4, 9 and 29, as before.

The hold miss is new. In shift and capture the test clock mux clocks
``u_regs`` from the divider tap, and the ``cfg_`` port budgets refer to a
``clk_core`` register: against ``top-route-19``, ``u_regs.write_word[6]``'s
clock arrives 0.085 ns later (4.159 ns) and the reference register's
0.058 ns earlier (4.012 ns), and the path that read +0.150 ns there reads
-0.026 ns. The flow repairs capture-mode hold after the tree
(``cts_capture.tcl``) and after global routing (``route_capture.tcl``),
not after the repair rounds, although those pad the clock taps again. Run
once outside the flow on a copy of the closing database, a hold session
with the capture SDC at the slow corner, with the guard of commit
``ee6c36e``, put in 20 hold cells; on the flow's extraction of the result
the shift and capture SDCs read hold +0.07 ns at the slow corner
(-0.03 ns before, against the sign-off's -0.026 ns) and the flow SDC setup
+0.11 ns, as before. Commit ``0f5bc31`` adds that session to the flow's
closing stage, after an extraction of the fast-corner hold session's
database; it has not yet run in the flow, and no database with it was
signed off. The miss stands in ``signoff/pending``.

The own checks (``make own-checks``) and the gate simulations (``make
gatesim``) on this sign-off run all passed. Flat, the ``u_regs`` path that
misses at the top reads +0.010 ns, since the flat timing takes the
partitions' own clock arrivals where the views give their mean; the
test-mode reset path into ``u_zone3`` meets the levels' shared 8.0 ns with
1.272 ns to spare (1.157 ns in ``closing-12``), and the flat insertion and
skew fell from 4.804 and 0.656 ns:

.. code-block:: text

   PASS insertion 4.609 ns at u_zone0/u_match.g_tag[20].cover_q[4]$_DFF_PN0_/CLK, limit 5.1 ns (func slow_1p08V_125C)
   PASS skew 0.609 ns, from 4.001 ns at u_zone3/u_rdata.input_beat[67]$_DFFE_PN0P_/CLK, limit 0.7 ns (func slow_1p08V_125C)
   PASS insertion 2.104 ns, skew 0.340 ns (func), 0.322 ns (shift, capture) at the fast corner
   PASS setup WNS 0.124 ns, worst at u_epochs.g_state[2].lookup_zero_q[3]$_DFF_PN1_/D (func slow_1p08V_125C)
   PASS setup WNS 1.272 ns, worst at u_zone3/u_drain.drn_data[127]$_DFF_PN0_/RESET_B (shift slow_1p08V_125C)
   PASS hold WNS 0.010 ns, worst at u_regs.write_word[6]$_DFFE_PN0P_/D (shift slow_1p08V_125C)
   PASS hold WNS 0.030 ns, worst at u_zone0/u_match.g_tag[18].cover_q[6]$_DFF_PN0_/SCD (func fast_1p32V_m40C)
   VDD   0.845% summed at 1.25 x, VSS 0.810%                     PASS limit 2%
   VDD   Metal1  42.1% of the LEF limit, VSS Metal1 30.2%          PASS limit 70%
   PASS strip utilization 32.9% at the floorplan, 39.5% with 20% growth (at most 40%)
   SCAN PASS pwb_zone (zone), pwb_top (top) and pwb_top (full); RESET PASS; MBIST PASS

The gate simulations all passed: the scan flush of the partition's 4
chains, the top's own 16 and the full design's 16 (1,864 to 1,868 flops),
the four-state reset (161 samples of 73 output ports, no control output
unknown), MBIST over AXI4-Lite at the 20 macros and MBIST with one stuck
read bit (reported at ``u_zone2/u_odd_high`` alone).

7 What it closes and what stays open
------------------------------------

The top's setup repair now judges the nets that it changes on an estimate
fitted to the top's own routing, repair cells no longer land on the far
side of a partition, and the fast-corner hold sessions keep off nets that
are short of setup slack. Setup passes in every mode at every corner, the
bypass into ``u_zone3`` with +0.156 ns against its 3.0 ns bound, and the
flat insertion and skew fell to 4.609 and 0.609 ns.

Open: hold in shift and capture at the slow corner, -0.026 ns on eight
paths from the ``cfg_`` ports into ``u_regs`` (section 6), with a
capture-mode hold session after the closing round tried once outside the
flow and added to it by commit ``0f5bc31``, not yet run there; the mutants
check at 25 of 30; both in ``signoff/pending``. The
slow-net lists still name nets that the router laid at over twice their
estimate's resistance, which the next extraction times but no session
lays again, and the estimate is fitted once, to ``top-route-19``. No
release run was made.
