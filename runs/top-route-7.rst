Top repaired in two rounds on the extracted loads
=================================================

Run ``top-route-7`` is the repair stage of commit ``76a8ebb`` on the routed
top of run ``top-route-6``, the top of the closing run ``closing-1``. It was
made by ``make handoff`` in a copy of that run's build folder, with the
checkout mounted at that run's path, because the top's stage stamps hold
absolute paths. Commit ``7c117ba`` took the later stages' scripts out of the
input lists of synthesis, floorplan and placement, which changed their
stamps and nothing that they read, so those three stamps were rewritten by
``make top-place TOP_ORFS=true`` without a rerun. Every stage up to detailed
routing then read its inputs as unchanged. The repair and final
stages ran, then the hand-off views of commit ``6c7a097``, and the sign-off
command ran on the result (``signoff run signoff/pwb_top.toml -j 8``), with
the partition's verdict from ``closing-1``.

1 Causes and fixes
------------------

* Repair on estimates. The repair stage of ``top-route-6`` read the
  extraction, but ``repair_design`` judges each routed net on its Steiner
  estimate, and every net that repair changes is judged on its estimate
  until it is routed and extracted again. It left -0.54 ns, two
  capacitance pins at 317.8 fF and a clock net over the antenna ratio. The
  stage now repairs twice, the second round on the extraction of the first,
  and before ``repair_timing`` it upsizes, or buffers at the driver, each
  driver that the extraction still puts over the capacitance or slew limit.
* Tap balance. Padding every tap up to the latest one (``column06``) left
  the partition taps 0.17 ns apart after three rounds and raised the
  insertion. The stage now pads to the latest partition tap, and a register
  tap raises the target only where it lies more than half the partition's
  own clock spread above it (0.286 ns from the view's 1.220 and 1.793 ns).

The repair stage's own lines:

.. code-block:: text

   ECO before: setup violations 388, hold violations 0      (worst -0.75 ns, TNS -70.31 ns)
   ECO before: slew 77, capacitance 11, fanout 8
   Tap balance round 2, target 4.526 ns: u_zone0 +0.047 u_zone1 +0.006 u_zone2 +0.077 u_zone3 +0.000 column00 +0.012 column06 +0.116 ...
   Extracted load: 5 drivers resized, 0 buffered
   ECO round_1: setup violations 36, hold violations 0     (worst -0.38 ns)
   ECO round_1: slew 0, capacitance 1, fanout 7
   Tap balance round 1, target 4.632 ns: u_zone0 -0.036 u_zone1 -0.010 u_zone2 +0.000 u_zone3 -0.041 ...
   Extracted load: 1 drivers resized, 0 buffered
   ECO: 151 nets with changed pins routed again
   ECO after: setup violations 23, hold violations 0       (worst -0.46 ns, TNS -1.46 ns)
   ECO after: slew 0, capacitance 0, fanout 7
   ECO after: antenna nets 0

The stage's fanout count includes nets that sign-off does not count, and
sign-off finds no fanout miss.

2 Sign-off
----------

The lines of the sign-off run that did not pass:

.. code-block:: text

   FAIL  electrical   37 of 38 items passed
           fail pending/*: nothing fails under the pending row pwb_top:electrical: remove the row
   OPEN  slack        76 of 78 items passed
           fail setup/func/slow_1p08V_125C: -0.46373 ns (at least 0), u_read_issue.credits[6]$_DFF_PN0_/Q to u_read_issue.busy$_DFF_PN0_/D; 15 of 15552 endpoints miss, by 1.152 ns in all
           fail setup/mbist/slow_1p08V_125C: (the same)
   OPEN  mutants      1 of 2 items passed
   SIGNOFF FAIL pwb_top (not signed off): 26 passed; failed: electrical; open: mutants, slack

The electrical row was removed after the run, and the electrical and slack
checks run again alone with the new list (``--only electrical,slack``) gave
PASS and OPEN, so the same database reads OPEN with the setup miss and the
mutants. Hold, recovery, slew,
capacitance, antennas, DRC, LVS, IR, gate simulation, bench, coverage,
equivalence, crossings and clocks passed. The project's own checks and the
gate simulations of ``make gatesim`` ran on this run's outputs with the
scripts of commit ``6c7a097``. The flat clock check now finds the divider in
shift and capture too.

3 Figures
---------

The main figures of the closing run's top and of this run are given in the
following table, from the sign-off command and, for skew, insertion and
flat timing, from the project's own checks.

==================================  =================  =================
Figure                              top-route-6        top-route-7
==================================  =================  =================
Setup slack, slow, func and mbist   -0.538 ns (30)     -0.464 ns (15)
Setup slack, slow, shift, capture   met                met (+0.370 ns)
Hold slack, fast                    -0.004 ns (3)      +0.044 ns
Capacitance pins over               2                  0
Antenna nets over                   1                  0
Flat insertion, slow                5.323 ns           5.089 ns
Flat skew, slow, func               0.852 ns           0.670 ns
Flat skew, slow, shift, capture     2.267 ns           0.670 ns
Flat setup, func and mbist          -0.538 ns (116)    -0.464 ns (79)
Flat hold, all modes                met                met (+0.030 ns)
Mutants caught                      25 of 30           25 of 30
Placed cells                        53,508             53,535
Power (merge_stress)                261.7 mW           261.7 mW
Static IR drop                      0.39%              0.39%
==================================  =================  =================

The flat clock figures are those of the own check of each run; the skew of
``top-route-6`` in shift and capture counted the divider, which the check of
that commit did not yet find there.

3.1 What binds now
------------------

The worst path runs from ``u_read_issue.credits[6]`` to
``u_read_issue.busy`` through four gates, a ``nor4_2``, a ``nand4_1``, a
second ``nor4_2`` and a ``nand2b_1``. Each drives about 110 fF of wire with
1.2 to 1.5 ns of slew, so the cells of this small cone lie far apart in the
strip. The second-worst paths end at ``u_barrier.head_id`` and
``head_addr`` behind an ``a22oi_1`` on 112 fF. Clock skew is not the cause:
launch and capture differ by 0.07 ns once the common path's pessimism is
removed.

A trial on the repaired database, outside the flow, buffered the drivers of
pins on failing paths whose extracted slew exceeded 1 ns (six buffers, one
resize). It lifted the ``busy`` path from -0.46 to -0.11 ns on the session's
estimates, but the ``head_id`` path read 0.31 ns worse, because each driver's
original net kept its extracted wire while the buffer's new net was estimated
again, so the wire was counted twice. ``insert_buffer`` stopped that session
with a segmentation fault, and the buffers were placed by odb. The trial is
not part of the flow. A repair of these cones needs the parasitics of the
split nets, or placement that keeps the read issue unit's cells together.
