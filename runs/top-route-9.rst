Epoch counts decoded and strip wires limited to 1.0 ns
======================================================

Run ``top-route-9`` is the top of commit ``553242f``, built by ``make
handoff`` on the partition of the closing run ``closing-2`` (run
``zone-route-8``, whose views, final database and placement log were copied
into the run's build folder). It is the fourth approach to the top's setup
miss and the first to the strip's planned density. It reached detailed
routing and stopped in the repair stage (section 3), so it has no GDS and no
sign-off run.

1 Causes and fixes
------------------

* Strip density. The top floorplan check of ``closing-2`` read the strip at
  34.4% at the floorplan and 41.3% with 20% growth against 40%, on
  751,896 um2 of cells. ``top_epochs`` held, for each of 256 counts of 6
  bits, a registered one flag and an adder. The flag is now decoded from
  the count and the count toggles its bits (specification, section 4.2),
  which takes 256 scan flops and about 35,000 um2 out. ``make
  epochs-proof`` proves the new form equal to that of commit ``c22ae68``
  in every reachable state and fails on its two bad inputs; the top bench
  passes with the same figures (15 of 15, stress end 41,309 ns), and
  mutants stay at 25 of 30 with the same five survivors.
* Weak gates on strip wires. In the first placement of this commit the
  worst paths ran from ``u_read_issue.credits`` through a ``nand3_1`` and a
  ``nand4_1`` that drove 140 and 80 fF of strip wire at 1.88 and 1.57 ns of
  transition, 2.9 ns of the cycle. The kit has nand3 and nand4 in one
  drive strength only, and placement repair buffers a net only over its
  transition limit, the Liberty's 2.5 ns. The flow constraints now hold
  every net to 1.0 ns through placement and the tree. From global routing
  on, nets take the Liberty's limit again: with 1.0 ns, the first global
  routing's repair added a buffer (``wire21420``) that detailed placement
  could not legalize (DPL-0036), and after the tree 14 two-pin segments of
  nets ran from the south margin to the strip across a partition, where no
  buffer can stand.
* Repair stage. The closing run stopped in the top's repair stage with a
  segmentation fault in ``insert_buffer`` (commit ``904c90c``), which this
  run carries.

2 Placement trials
------------------

Each trial ran placement and its repair (stages 3_1 to 3_6) on one
floorplan and was judged on its worst setup slack after repair, at the
slow corner with placement parasitics. Trials 1 to 3 used the floorplan of
the counter change alone (the one flags still registered), trials 4 and 5
that of this commit.

=====  ================================================  =================  ==========
Trial  Settings                                          Worst slack (ns)   Endpoints
=====  ================================================  =================  ==========
1      the flow of commit ``c22ae68``                    -0.224             5
2      four timing reweights, net weight up to 5         -0.194             3
3      read issue and barrier registers held in a box    -0.375             84
       of 600 um found by a first placement
4      as trial 2                                        -0.417             32
5      the flow of ``c22ae68`` with the 1.0 ns limit     -0.093             3
=====  ================================================  =================  ==========

The closing run's own placement, on the floorplan of commit ``c22ae68``,
ended at -0.246 ns on 2 endpoints. Trials 2 and 4, with the same settings
on the two floorplans, ended 0.22 ns apart, so the gain of trial 2 was not
taken as the reweights', and they were not kept.
Trial 3 drew the loop's registers into 553 um but lengthened the paths from
the epoch registers into the barrier's heads. This run is trial 5, with the
placement repair at -0.077 ns on 2 endpoints.

3 Where it stands
-----------------

The top floorplan check of the project, run by ``make own-top-floorplan``
on this run's floorplan and placement, passes every target:

.. code-block:: text

   PASS strip 457.38 um high, 121 rows (at least 400 um)
   PASS strip utilization 32.8% at the floorplan, 39.4% with 20% growth (at most 40%)
   PASS channel u_zone0 to u_zone1 holds 0.0 um2 of cells
   PASS channel u_zone1 to u_zone2 holds 0.0 um2 of cells
   PASS channel u_zone2 to u_zone3 holds 0.0 um2 of cells
     strip utilization 35.4% placed (773531 um2 of cells)
   All top floorplan targets met

Detailed routing ended with no violation. The repair stage's extraction of
the routed top read it as follows, against the same line of the closing
run's top:

.. code-block:: text

   top-route-9  ECO before: setup violations 219, hold violations 0   (worst -0.53 ns, TNS -34.57 ns)
   top-route-9  ECO before: slew 0, capacitance 0, fanout 3
   top-route-8  ECO before: setup violations 556, hold violations 0   (worst -1.30 ns, TNS -178.14 ns)
   top-route-8  ECO before: slew 67, capacitance 9, fanout 8

The repair stage's first round then stopped at the start of
``repair_timing`` with an assertion in the timer's required-time
propagation:

.. code-block:: text

   /usr/include/c++/14/bits/stl_vector.h:1130: ... std::vector<sta::Delay>::operator[] ...
   Signal 6 received
    7# sta::RequiredVisitor::visitFromToPath(...)
   ...
   13# sta::DispatchQueue::dispatch_thread_handler(unsigned long)

It stopped in the same way three more times: when ``make handoff`` ran the
stage again, in a copy of the stage at 4 threads instead of 8, and in a copy
whose constraints had the transition line removed. In a copy that reported
the worst slack before and after ``repair_design`` and after the
extracted-load step, each report ran (-0.73, -1.31 and -1.31 ns on the
stage's own parasitics), so the stop lies in ``repair_timing`` itself. No
way round it was found in this run, and the top of commit ``553242f`` has
neither a GDS nor a sign-off verdict. Its setup after repair, hold, the
flat checks and the gate simulations are therefore unknown.
