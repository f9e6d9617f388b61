Tenth closing run: one uninterrupted make signoff at commit 5ef8e48
===================================================================

Run ``closing-10`` is one ``make signoff THREADS=4`` on a clean checkout of
commit ``5ef8e48`` with an empty build folder and an empty HOME, started at
23:22 UTC and not stopped or restarted. It ended at 03:22 with exit
status 0, after 4 hours. Its partition run is
``zone-route-14`` and its top run ``top-route-16``. Beside it, the
sign-off command ran with ``--release`` on each level of the same build,
each into a folder of its own (``build/signoff/pwb_zone-release`` and
``build/signoff/pwb_top-release``); the release runs read the databases
that ``make signoff`` had finished and wrote nothing that it reads.

1 What the run carries
----------------------

Against ``closing-9``, whose top was built at commit ``3797c36``: the
removal of the top's setup row from ``signoff/pending`` and the record
figures of ``runs/signoff.csv`` (commit ``22a3999``), the flat timing
check's cut through the partitions' ``scan_in`` pins in func and mbist
(commit ``1e03d23``), and records and documents. No file that the flow
reads changed, so the run is the test that the committed files rebuild
the signed-off partition and the top of ``closing-9`` from nothing.

2 The flow
----------

.. code-block:: text

   partition, synthesis to views     23:22 to 23:55   33 min
   top, synthesis to placement       23:55 to 00:05
   top, scan, tree, global route     00:05 to 00:18
   top, detailed route               00:18 to 00:46   28 min
   top, repair stage                 00:47 to 01:27   40 min
   top, GDS, views and hand-off      01:27 to 01:31
   partition sign-off                01:31 to 01:57
   top sign-off                      01:57 to 03:00   63 min
   own checks                        03:00 to 03:14
   gate simulations                  03:14 to 03:22

The top's repair stage printed the lines of ``closing-9`` (section 3 of
its record), from ``ECO before: setup violations 159, hold violations 0``
through ``ECO: 487 nets with changed pins routed again`` and ``ECO: 218
nets ...`` to ``ECO after: setup violations 0, hold violations 0`` with
``fanout 1`` and ``antenna nets 0``. Detailed routing and the repair
stage took 4 minutes longer than in ``closing-9``, with the partition's
release run beside them on the same machine.

Both final databases are the same bytes as ``closing-9``'s (hand-off
manifest, SHA-256):

.. code-block:: text

   pwb_top   6_final.odb  5ca1e293ce04...   closing-9 and closing-10
   pwb_zone  6_final.odb  d8547aac7e2e...   closing-9 and closing-10

The manifest holds 26 views at commit ``5ef8e48``, checkout clean. The
GDS and SPEF files differ from ``closing-9``'s in their bytes; the
databases that they are written from do not.

3 Sign-off
----------

The sign-off runs of ``make signoff`` (-j 4):

.. code-block:: text

   SIGNOFF PASS pwb_zone: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   OPEN  mutants      1 of 2 items passed, 3651 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
   PASS  drc          3 of 3 items passed, 3883 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF OPEN pwb_top (not signed off): 29 passed; open: mutants; not applicable: lock, frozen, rebuilt, faults

The release runs (``--release``, -j 4), the partition's from 23:58 to
00:18 beside the top's flow and the top's from 01:56 to 02:30 beside the
top's sign-off run:

.. code-block:: text

   SIGNOFF PASS pwb_zone: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   FAIL  mutants      1 of 2 items passed, 2053 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
   SIGNOFF FAIL pwb_top (not signed off): 29 passed; failed: mutants; not applicable: lock, frozen, rebuilt, faults

"lock" reads N/A because the checkout stood outside the project's working
copy, as in CI; ``signoff lock`` in the working copy reads LOCK PASS.

Every figure of both levels' ``report.json`` equals ``closing-9``'s (113
at the top, 107 in the partition) but the bench's own simulation time
(``rtl_simulation_s``). Among them: partition setup +0.135 ns and hold
+0.030 ns, 42.743 mW; top setup +0.188 ns in func and mbist and
+0.002 ns in shift and capture at the slow corner, hold +0.040 ns (slow,
shift and capture) and +0.054 ns (fast), recovery +0.402 ns, clock slew
50.6 ps, static drop 0.386% on VDD, 260.1 mW. The mutants' survivors are
those of ``closing-9``: 1, 2, 4, 9 and 29.

4 Own checks and gate simulations
---------------------------------

Every own check and gate simulation passed, on the same build:

.. code-block:: text

   PASS insertion 4.509 ns at u_zone2/u_match.g_tag[20].cover_q[4]$_DFF_PN0_/CLK, limit 5.1 ns (func slow_1p08V_125C, 29885 sinks)
   PASS skew 0.551 ns, from 3.958 ns at u_zone3/u_rdata.input_beat[67]$_DFFE_PN0P_/CLK, limit 0.7 ns (func slow_1p08V_125C)
   PASS insertion 2.083 ns ... (func fast_1p32V_m40C), PASS skew 0.339 ns ... (func fast_1p32V_m40C)
   PASS setup WNS 0.135 ns, TNS 0.000 ns, 0 endpoints failing, worst at u_zone1/u_match.line_pending[62]$_DFF_PN0_/D (func slow_1p08V_125C)
   PASS setup WNS 1.055 ns, TNS 0.000 ns, 0 endpoints failing, worst at u_zone3/u_drain.drn_data[127]$_DFF_PN0_/RESET_B (shift slow_1p08V_125C)
   PASS hold WNS 0.030 ns, TNS 0.000 ns, 0 endpoints failing, worst at u_zone1/u_match.g_tag[18].cover_q[6]$_DFF_PN0_/SCD (func fast_1p32V_m40C)
   VDD        0.312%        0.386%     0.096%   0.482%    0.602%   PASS limit 2%, worst partition u_zone1
   VSS        0.290%        0.345%     0.131%   0.476%    0.595%   PASS limit 2%, worst partition u_zone1
   VSS   Metal1           0.1339     30.4%  PASS 0.44 um wide at (2650.32, 2097.9)-(2650.58, 2097.9)
   PASS strip utilization 32.8% at the floorplan, 39.4% with 20% growth (at most 40%)
   SCAN PASS pwb_zone (zone), 4 chains, 0 failed checks
   SCAN PASS pwb_top (top), 16 chains, 0 failed checks
   SCAN PASS pwb_top (full), 16 chains, 0 failed checks
   RESET PASS (0 failed checks)
   PASS all 20 macros pass
   PASS failing macros: u_zone2/u_odd_high, the stuck u_zone2/u_odd_high alone, and the other 19 pass

The flat timing check is that of commit ``1e03d23``, which ``closing-9``
had read again after its run; here it ran inside ``make signoff``. The
result tables of the documents (``doc/results_tables.rst``) are written
from this run by ``make results-tables``.

5 What it closes and what stays open
------------------------------------

The run is one whole ``make signoff`` from a clean checkout with an empty
build folder, uninterrupted, on the committed files alone. The partition signs off (SIGNOFF PASS), and the
own checks pass. The top is at SIGNOFF OPEN with one open row,
``pwb_top:mutants:all``, 25 of 30 caught against 26, which has stood
through three attempts at better tests and stays in ``signoff/pending``
with its figure and the reason recorded there. Its release run fails on
that check alone.

Open, as before: the thin margins (+0.002 ns on the test-mode reset wire
to ``u_zone3`` in shift and capture, hold +0.040 ns at the top and
+0.030 ns flat), the net ``u_zone3/ord_id[15]`` of 10 loads that the
top's repair stage counts over the kit's fanout of 8 and leaves, since
the partition's view sets no limit, and the partition placement stage's
hold repair on ideal clocks (325 buffers), left as signed off.
