Twelfth closing run: the test-mode reset bypass in the top's repair
===================================================================

Run ``closing-12`` rebuilds the top from its clock tree on, in the build
folder of ``closing-11``, to meet setup in shift and capture on the
test-mode reset bypass into ``u_zone3``. It holds two top runs:
``top-route-18``, with the bypass timed in every repair from global
routing on (commit ``7d51865``), built to its views and stopped before
sign-off, and ``top-route-19``, which adds the closing round's thinning of
repeater chains and splitting of long wires (commit ``435d48a``) and was
signed off. The partition's stages all read "inputs unchanged", so its
database is the signed-off one of ``zone-route-15`` (``d8547aac7e2e...``)
and its sign-off was not run again.

1 The miss
----------

In ``closing-11`` (run ``top-route-17``) the top's sign-off read
-0.253 ns in shift and capture on the path from the ``rst_core_n`` pin at
the southwest corner through the test-mode bypass to
``u_zone3/rst_core_n``, against the top's 3.0 ns share of the 8.0 ns that
the two levels share. After detailed routing the path read -0.011 ns; the
repair stage's first round, working on the functional reset from the top's
synchronizer to the same pin, put ``rebuffer20194`` at x = 2,513 um, and
the 1.17 mm after it took 0.41 ns. No repair round timed the bypass,
because the flow SDC holds ``test_mode`` at 0, and a repair session in the
shift SDC on the routed database changed nothing (``makeBufferedNet
failed`` on every driver). That session is the first of the three
attempts that ``signoff/pending`` counts.

The figures of the bypass below come from OpenSTA on the flow's closing
extraction, at the slow corner's capacitance scale, with the shift SDC;
on ``top-route-17`` this reads -0.253 ns, the sign-off's figure to the
picosecond.

2 Run top-route-18: the bypass timed in every repair
-----------------------------------------------------

Commit ``7d51865`` adds ``constraints/pwb_top/flow_test.sdc``, which the
tree stage appends to the SDC that it writes: ``test_mode`` free, the test
clock mux held on its functional input, no path from the ``test_mode``
port, and the 3.0 ns bound from the ``rst_core_n`` port to each partition
pin. On the routed top of ``closing-11`` it added one violating endpoint
to the flow SDC (``u_zone3/rst_core_n``, -0.01 ns) and changed no other
figure. A first trial without the false path from ``test_mode`` read
-0.92 ns into ``u_zone3``, from the ``test_mode`` port itself through the
bypass, a path that no mode has.

The tree stage ran again (15:08 UTC) with its database unchanged
(``140f0d68...``), and global and detailed routing wrote the same
database as ``top-route-17`` (``5_route.odb`` ``257a501b...``). The repair
stage's first round found the bypass its worst endpoint and put the same
rebuffer ahead of ``u_zone3`` (``rebuffer20172``), which its estimate read
at +0.114 ns. Routed, the 1.17 mm after it holds 116 vias between Metal3,
Metal4 and Metal5 (Metal3 679 um, Metal5 492 um, Metal4 97 um, 40 Via3 and
76 Via4), 3.1 kohm where the fitted estimate gives 0.5 kohm for its
length; ``top-route-17``'s routing of the net before the rebuffer ran
1.7 mm mostly on Metal5 with 25 such vias. The later rounds judge that net
on its estimate, so none changed it:

.. code-block:: text

   ECO before:  setup violations 209   worst -0.59 ns   (u_zone3/rst_core_n -0.01 ns)
   ECO round_1: setup violations 8     worst -0.32 ns   (u_zone3/rst_core_n)
   ECO round_2: setup violations 3     worst -0.32 ns
   ECO closed:  setup violations 3     worst -0.32 ns   (u_zone3/rst_core_n -0.32 ns,
                                                         u_regs.cfg_rdata[12]/SCD -0.05 ns,
                                                         u_errors.error_id[1] -0.02 ns)

The bypass read -0.32 ns (3.318 ns). The run's sign-off was stopped in its
DRC checks, since the path could not pass; this run is the second attempt.

3 Run top-route-19: repeater chains and long wires
---------------------------------------------------

On ``top-route-18``'s path the eight repeaters from the west margin
(``load_slew14183``, ``wire14182`` to ``wire14176``, buf_8 and buf_16 about
200 um apart) took 0.13 to 0.18 ns each, mostly their own delay, and the
repair rounds keep every buffer (``-skip_buffer_removal``). Removing four
of them in a session on the second round's extraction took the path from
-0.319 to +0.288 ns on the estimate of the merged nets, and the design's
worst from -0.32 to +0.15 ns. Commit ``435d48a`` makes this part of the
closing round (``flow/pwb_top/eco_thin.tcl``): on every path that misses on
the extraction, every second buffer of a run of three or more single-load
buffers goes, the first kept, and a wire of more than 0.25 ns gets a
buf_16 midway between driver and load.

Four starts failed before the run, each on a copy of the repair stage's
database or in the stage itself:

* ``remove_buffers`` inside the global router's incremental mode stopped
  on its first merged net (``GRT-0703``);
* removed before that mode, the merged nets kept the old guides of the net
  that they grew from, and the router laid ``net13360`` across ``u_zone0``
  (67 shorts on Metal2 to Metal4 after two passes, trial stopped);
* reading each pin's arrival while walking the paths freed the paths that
  ``find_timing_paths`` had returned (segmentation fault);
* one start read a ``eco_thin.tcl`` that had been moved aside while it
  ran.

The buffers are now chosen before the incremental mode and taken out in
it by hand (each load moved to the buffer's input net, buffer and output
net deleted), and the paths are read whole before any pin is queried. A
trial of the chain thinning alone on a copy of the database routed with no
marker and read -0.01 ns on the bypass. Adding ``eco_thin.tcl`` also made
the top's placement stages run again, since they read every hook of
``flow/pwb_top`` that the later stages do not name; they rewrote the same
placement (``3_6_place_repair_timing.odb`` ``6da09be0...``) and the later
stages read "inputs unchanged". The repair stage ran again twice after
changes to ``eco.tcl`` and wrote the same database each time
(``5_4_eco.odb`` ``de8f4c7f...``).

The closing round of the run (18:49 to 19:02 UTC):

.. code-block:: text

   Long wire to u_zone3/rst_core_n: 0.410 ns from rebuffer20172/X
   Repeater chain of 8 to u_zone3/rst_core_n: load_slew14183 wire14182 ... wire14176
   Repeater chain of 11 and of 12 to u_errors.error_id[4] and [1], and one of 3 to both
   Repeater chains: 16 buffers removed
   ECO: 111 nets with changed pins routed again
   ECO round_3: setup violations 2, hold violations 0   (worst -0.05 ns, cfg_rdata[12]/SCD)
   ECO closed:  setup violations 2, hold violations 0   (u_zone3/rst_core_n -0.01 ns, hold +0.05 ns)
   ECO closed: slew 0, capacitance 0, fanout 0, antenna nets 0

The bypass reads 3.009 ns (-0.009 ns). The four thinned repeaters gained
0.31 ns (1.50 to 1.19 ns from ``load_slew14183`` to ``fanout14167``); the
split gained nothing, since the router laid both halves through vias again
(0.416 ns from ``rebuffer20172`` to the pin, against 0.41 ns). The error ID
paths of ``u_errors`` gained with their chains: the func SDC's worst on the
same extraction is ``u_errors.error_id[4]`` at +0.13 ns. This is the third
attempt.

4 Sign-off, own checks and gate simulations
-------------------------------------------

The top's sign-off (``build/signoff/pwb_top``, -j 4, ``--record``, 19:07 to
20:11 UTC) read the two pending rows of the shift and capture miss with the
new figure, written before it started:

.. code-block:: text

   OPEN  slack        76 of 78 items passed
           fail setup/shift/slow_1p08V_125C: -0.009353 ns (at least 0), rst_core_n to u_zone3/rst_core_n
           fail setup/capture/slow_1p08V_125C: -0.009353 ns (at least 0), rst_core_n to u_zone3/rst_core_n
   OPEN  mutants      1 of 2 items passed
           fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
   PASS  drc          3 of 3 items passed
   PASS  levels       1 of 1 items passed
   SIGNOFF OPEN pwb_top (not signed off): 28 passed; open: mutants, slack; not applicable: frozen, rebuilt, faults, record

Against ``top-route-17``: setup in func and mbist +0.131 ns at the slow
corner (``u_errors.error_id[4]``; +0.013 ns before), in shift and capture
-0.009 ns (-0.253 ns), hold +0.125 ns slow and +0.065 ns fast (+0.122 and
+0.066 ns), recovery +0.555 ns (+0.476 ns), clock slew 99.3 ps, static
drop 0.580% on VDD and 0.517% on VSS, 259.3 mW, the same as before. The
mutants' survivors are 1, 2, 4, 9 and 29, as before. The top's final
database is ``5b19b81f41de...`` (hand-off manifest, SHA-256, at commit
``7d51865`` with the four flow files of commit ``435d48a`` modified in the
checkout).

The own checks (``make own-checks``) and the gate simulations (``make
gatesim``) on this sign-off run all passed:

.. code-block:: text

   PASS insertion 4.804 ns at u_zone3/u_match.g_tag[20].cover_q[4]$_DFF_PN0_/CLK, limit 5.1 ns (func slow_1p08V_125C)
   PASS skew 0.656 ns, from 4.148 ns at u_zone0/u_rdata.input_beat[67]$_DFFE_PN0P_/CLK, limit 0.7 ns (func slow_1p08V_125C)
   PASS insertion 2.252 ns, skew 0.521 ns (func), 0.450 ns (shift, capture) at the fast corner
   PASS setup WNS 0.131 ns, worst at u_errors.error_id[4]$_DFFE_PN0P_/D (func slow_1p08V_125C)
   PASS setup WNS 1.157 ns, worst at u_zone3/u_drain.drn_data[127]$_DFF_PN0_/RESET_B (shift slow_1p08V_125C)
   PASS hold WNS 0.030 ns, worst at u_zone2/u_match.g_tag[18].cover_q[6]$_DFF_PN0_/SCD (func fast_1p32V_m40C)
   PASS hold WNS 0.025 ns, worst at cfg_rdata[12] (shift fast_1p32V_m40C)
   VDD   0.845% summed at 1.25 x, VSS 0.810%                     PASS limit 2%
   VDD   Metal1  42.6% of the LEF limit, VSS Metal1 30.2%          PASS limit 70%
   PASS strip utilization 32.9% at the floorplan, 39.5% with 20% growth (at most 40%)
   SCAN PASS pwb_zone (zone), pwb_top (top) and pwb_top (full); RESET PASS; MBIST PASS

Flat, the test-mode reset path into ``u_zone3`` meets the levels' shared
8.0 ns with 1.157 ns to spare (0.732 ns in ``closing-11``). The closing
round padded the clock taps once more, so the flat insertion rose from
4.783 to 4.804 ns and the skew from 0.636 to 0.656 ns.

The CI entry point ran on a fresh clone of commit ``435d48a`` with an empty
HOME beside the sign-off: 10 passed, 0 failed.


5 What it closes and what stays open
------------------------------------

The top's repair now times the test-mode reset bypass in every round from
global routing on, and its closing round takes out repeater chains on the
paths that miss on the extraction. The shift and capture miss shrank from
-0.253 to -0.009 ns, and setup in func and mbist rose from +0.013 to
+0.131 ns, with every other sign-off figure met as in ``closing-11``.

Open: the bypass into ``u_zone3`` at -0.009 ns after the three attempts of
sections 1 to 3, and the mutants check at 25 of 30, both in
``signoff/pending``. The cause that the third attempt left is that the
repair rounds lay long wires again in the band north of the partitions
with many layer changes (116 vias in 1.17 mm, 3.1 kohm), which the
estimate that the rounds judge on does not see; splitting such a wire did
not help, since both halves were laid the same way. The thin margins are
flat hold +0.025 ns in shift and capture and the flat skew at 0.656 ns
against 0.7 ns. No release run was made.
