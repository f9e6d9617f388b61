Second closing run from a clean checkout
=======================================

Run ``closing-2`` is one ``make signoff THREADS=4`` on a clean checkout of
commit ``c22ae68`` with an empty build folder, which stopped in the top's
repair stage, and the same command on the same build folder after the fix
of commit ``904c90c``. It built the partition (``zone-route-8``) and the top
(``top-route-8``) from the RTL to the GDS and the hand-off views, ran the
sign-off command on each level, and then the project's own checks and gate
simulations.

1 The stop and the resumption
-----------------------------

The repair stage's first round found a driver that the extraction put over
the capacitance limit with no stronger cell of its kind, and
``insert_buffer`` stopped the session:

.. code-block:: text

   Signal 11 received
    3# odb::_dbBlock::makeNewName[abi:cxx11](odb::dbModInst*, char const*, ...)
    4# odb::dbBlock::makeNewInstName[abi:cxx11](odb::dbModInst*, char const*, ...)
    5# odb::dbInsertBuffer::checkAndCreateBuffer()
    ...
    9# rsz::insert_buffer_after_driver_cmd(...)
   make[1]: *** [flow/pwb_top_finish.mk:188: top-eco] Error 1

On the routed top of this run, ``insert_buffer`` without names stopped a
session in the same way, and with ``-buffer_name`` and ``-net_name`` it
inserted the buffer. Commit ``904c90c`` gives both names. The clean
checkout was then brought to that commit and ``make signoff THREADS=4`` ran
again on the same build folder. Every stage before the repair stage read
its inputs as unchanged, by content, and was not run again:

.. code-block:: text

   zone-synth: inputs unchanged
   ...
   zone-views: inputs unchanged
   top synth: inputs unchanged
   ...
   top drt: inputs unchanged

The databases are therefore those that a clean build of commit ``904c90c``
makes, on the condition that the flow repeats exactly at a fixed thread
count, which ``closing-1`` showed for the partition.

2 Partition
-----------

The partition took 33 minutes from synthesis to its timing views and came
out identical to ``zone-route-7``: sign-off gave the same figures (setup
+0.136 ns at the slow corner, hold +0.030 ns at the fast one, 29,744
placed cells, 42.7 mW, 27 of 30 mutants):

.. code-block:: text

   SIGNOFF PASS pwb_zone: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

The lock check is not applicable because the checkout stands alone, with no
locked limits beside it; the limits files of ``signoff/`` were read as they
are.

3 Top
-----

The repair stage's own lines:

.. code-block:: text

   ECO before: setup violations 556, hold violations 0      (worst -1.30 ns, TNS -178.14 ns)
   ECO before: slew 67, capacitance 9, fanout 8
   ECO before: antenna nets 8
   Tap balance round 2, target 4.520 ns: u_zone0 -0.064 u_zone1 -0.033 u_zone2 +0.065 u_zone3 +0.000 ...
   Extracted load: 5 drivers resized, 2 buffered
   ECO: 826 nets with changed pins routed again
   ECO round_1: setup violations 140, hold violations 0     (worst -0.54 ns, TNS -10.77 ns)
   ECO round_1: slew 1, capacitance 0, fanout 8
   ECO round_1: antenna nets 2
   Tap balance round 2, target 4.672 ns: u_zone0 +0.000 u_zone1 -0.031 u_zone2 -0.005 u_zone3 +0.047 ...
   Extracted load: 1 drivers resized, 0 buffered
   ECO: 204 nets with changed pins routed again
   ECO after: setup violations 49, hold violations 0        (worst -0.39 ns, TNS -6.30 ns)
   ECO after: slew 0, capacitance 0, fanout 8
   ECO after: antenna nets 1

The lines of the sign-off run that did not pass:

.. code-block:: text

   FAIL  antenna      0 of 1 items passed
           fail nets: 1 nets break an antenna rule: u_clocks.divider on Metal2 at u_clocks.u_cfg_clock_mux.u_cell/A0 (ratio 217.33, at most 200.00)
   FAIL  slack        74 of 78 items passed
           fail recovery/func/slow_1p08V_125C: -0.032188 ns (at least 0), g_reset_stage[3].stage_q$_DFF_PN0_/Q to u_read_issue.skid_addr[13]$_DFF_PN0_/RESET_B; 8 of 7241 endpoints miss, by 0.2336 ns in all
           fail recovery/mbist/slow_1p08V_125C: (the same)
           fail setup/func/slow_1p08V_125C: -0.38824 ns (at least 0), u_zone3/mbist_done to u_mbist.fail[0]$_DFFE_PN0P_/D; 40 of 15552 endpoints miss, by 5.935 ns in all
           fail setup/mbist/slow_1p08V_125C: (the same)
   FAIL  record       18 of 19 items passed
           fail excepted_endpoints: 29400, recorded as 29320 (within 0.02)
   SIGNOFF FAIL pwb_top (not signed off): 26 passed; failed: antenna, slack, record; open: mutants; not applicable: lock, frozen, rebuilt, faults

Hold (+0.042 ns), slew, capacitance, fanout, DRC, LVS, routing, IR (0.39%
static drop), the levels check, the gate simulations from random starts,
bench, coverage, equivalence, crossings and clocks passed, and shift and
capture meet setup by 0.435 ns. The record figure is that of
``top-route-7``, whose database differed; ``runs/signoff.csv`` now holds
this run's figures. The top has 53,581 placed cells and draws 262.0 mW on
the ``merge_stress`` workload.

The recovery miss runs from reset stage 3 through an ``o21ai_1`` that
drives 112 fF at 1.72 ns of transition and six ``buf_1`` of the reset tree,
up to 240 fF each at 1.52 ns, 6.3 ns from the stage's clock pin to the
unit's reset pins. The antenna miss is the divider's output on Metal2 at
the test clock mux. ``top-route-7`` met both, on another placement.

4 Own checks
------------

The project's own checks ran on this run's sign-off outputs with the
scripts of commit ``904c90c``: flat clock insertion 5.192 ns against 5.1 ns
and skew 0.695 ns; flat setup -0.514 ns on 58 endpoints in func and mbist,
shift and capture +1.569 ns, hold met in every mode; IR summed over the
levels at 1.25 times the workload's power 0.604% (VDD) and 0.596% (VSS);
grid current density 27.5% at most; the top floorplan check 41.3% with
growth against 40%. The gate simulations of ``make gatesim`` (scan flush,
four-state reset, MBIST with its guard cycles and with one stuck bit)
passed. ``make signoff`` ended with status 2, as it must while a level
fails.

5 Findings
----------

* Building from scratch reproduced the partition exactly a second time.
* The clean flow of ``c22ae68`` stopped in the top's repair stage at the
  first buffer that it had to insert (``904c90c`` fixes it).
* The top's placement differs from that of ``closing-1``: before repair the
  extraction read -1.30 ns and 67 slew misses, and the run adds a recovery,
  an antenna and a flat insertion miss that ``top-route-7`` did not have.
* The strip density miss is closed in the RTL of ``37b62ff`` (run
  ``top-route-9``), which this run does not carry.
