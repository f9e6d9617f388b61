Seventh closing run from a clean checkout
=========================================

Run ``closing-7`` began as one ``make signoff THREADS=4`` on a clean
checkout of commit ``71bbf41`` with an empty build folder, started at
04:24 UTC. The top's global routing stopped at 05:32 with an overflow of
15 (GRT-0116), and ``make signoff`` stopped with it. Commit ``75ac998``
changes the top's global-routing layer capacity after the tree
(``flow/pwb_top/route_layers.tcl``), an input of the top's global routing
and later stages alone. The checkout was moved to it, and ``make handoff
THREADS=4`` resumed at 05:41 from the top's global routing, every earlier
stage being unchanged by content. The rest of ``make signoff``'s recipe
was then run by hand from the same checkout: the sign-off command on the
partition (started at 05:43, once the partition's views existed) and on
the top, the project's own checks and the gate simulations, with the
commands and folders of the recipe. Its partition run is ``zone-route-11``
and its top run ``top-route-13``.

1 What the run carries
----------------------

Against ``closing-6``:

* commit ``15c67df``: ``top_mbist`` registers the four partitions'
  ``mbist_done`` before they load the 20 fail registers, which
  ``closing-6``'s setup report asked for (-0.321 ns on 21 endpoints, the
  cone from ``u_zone3/mbist_done`` through a ``nand4_1`` into the fail
  registers' load enable). ``STATUS.mbist_done`` is set one edge later,
  at b + 2,589 (interface specification, section 10); the review bench
  reads busy at b + 2,590 and done at b + 2,592, and fails on the old RTL
  (``STATUS 00000005 with AR at b + 2590, expected busy alone``);
* commit ``71bbf41``: the partition's repair stage puts buffers ahead of
  every clock leaf whose registers arrive more than 0.25 ns before the
  median on the extracted design, one buf_2 for each 0.15 ns of the gap,
  four at most;
* commit ``75ac998``: the top's global routing after the tree holds back
  0.05 of Metal4 and Metal5 instead of 0.10.

2 Trials before the run
-----------------------

The partition's clock spread. On ``closing-6``'s partition view
(``zone-route-10``, slow corner, 5,718 register clock pins), eight MBIST
capture registers on the leaf ``clkbuf_7_61_0_clk_core_regs_mouth1_leaf``
were clocked at 1.281 ns, 0.125 ns before the next register (1.406 ns)
and 0.32 ns before the median (1.601 ns); the latest was 1.883 ns
(``u_match.g_tag[20].cover_q``). The tree stage had tapped that branch
within 0.06 ns of its target on the placement estimate, so the stage's own
figures did not show it.

A first trial padded such branches in the tree stage, on the placement
estimate: it found one other branch early and not this one, and was not
taken. The repair stage of commit ``71bbf41`` was then run on
``zone-route-10``'s routed database (``make zone-eco`` on a copy of its
build folder), with these lines:

.. code-block:: text

   Clock leaves: 5708 registers from 1.635 to 2.260 ns, median 1.968 ns
   Clock pad clkbuf_leaf_131_clk_core_regs: registers 1.637 ns, 0.331 ns before the median, 2 buffers
   Clock pad clkbuf_leaf_132_clk_core_regs: registers 1.641 ns, 0.327 ns before the median, 2 buffers
   Clock pad clkbuf_7_61_0_clk_core_regs_mouth1_leaf: registers 1.635 ns, 0.333 ns before the median, 2 buffers
   Clock leaves padded: 3
   ECO after slow setup: WNS 0.1350 ns       (zone-route-10: 0.1361)
   ECO after fast hold: WNS 0.0301 ns        (zone-route-10: 0.0297)

Timed in OpenSTA on the repaired database and its extraction, with the
repair stage's SDC (whose clock carries the port budgets' source latency),
the register clock pins spread over 0.472 ns (1.714 to 2.186 ns) against
0.601 ns (1.585 to 2.186 ns) for ``zone-route-10``; the earliest register
is now ``u_rdata.input_beat[67]``, and the latest is unchanged.

The top's global routing. With 0.10 held back on Metal4 and Metal5, the
top's global routing after the tree ended at an overflow of 15, and its
snapshots every five extra iterations counted 356, 94, 53, 45, 17 and 17
gcell overflows, so more iterations would not have cleared it. The
overflow lay in two patches of the strip's south band, over the
partitions' ``drn_`` and ``rdat_`` pins:

.. code-block:: text

   Metal2  379738  121211  31.92%   0 / 1 /  5
   Metal3  661976  200006  30.21%   1 / 0 /  2
   Metal4  624985  105626  16.90%   0 / 1 /  3
   Metal5  803983  152248  18.94%   1 / 0 /  5
   Total  2470682  579091  23.44%   2 / 2 / 15
   [ERROR GRT-0116] Global routing finished with congestion.

   comment: capacity:24 usage:25 overflow:1   bbox = (1728.0, 1728.0) - (1735.2, 1735.2)
   comment: capacity:16 usage:17 overflow:1   bbox = (2880.0, 1756.8) - (2887.2, 1764.0)

``closing-6``'s top had used 22.33% of the tracks and cleared its overflow
after 13 extra iterations; here the global routes were 5.4% longer
(5,367,996 um against 5,109,213 um), on a placement whose resizing step
had inserted 5,450 buffers in 1,587 nets against 5,417 in 1,566. With 0.05 held back on Metal4 and
Metal5 (commit ``75ac998``) the same stage ended with no overflow, using
22.02% of the tracks.

3 The flow
----------

The partition's stages took 39 minutes (04:24 to 05:03). The top's
synthesis, placement, scan and tree took from 05:03 to 05:25, its global
routing from 05:41 to 05:48, and its detailed routing 78 minutes, to
07:06; ``closing-6``'s had taken 37. The detailed routing met with no
marker after its antenna repair, whose second search held three Metal4
markers for two iterations and cleared them in the ninth.

The top's placement already stood worse than ``closing-6``'s, on the
placement report of the same script (placement parasitics, ideal clocks;
the top cells' share of the area outside the partitions in brackets):

.. code-block:: text

                       closing-6                         closing-7
   worst setup         -0.11 ns (TNS -0.35)              -0.43 ns (TNS -14.86), at u_rdata.rdat_data[1]
   top cells           805,305 um2 (29.2%)               816,939 um2 (29.6%)

The partition's timing view of ``rdat_data[1]`` is the same in both runs
(setup -0.803 ns, hold 0.882 ns at the slow corner), so the difference
comes from the top's own placement, which the four new registers of commit
``15c67df`` and the synthesis around them changed; nothing in this run
shows a cause beyond that.

At the top's tree stage the estimated insertion was 3.717 to 3.882 ns
(``Clock insertion, slow, 7082 sinks: min 3.717 mean 3.816 max 3.882 ns,
spread 0.165 ns``), against a spread of 0.232 ns in ``closing-6``. Repair
at global routing found 344 setup endpoints and inserted 147 hold buffers.
The repair stage's first lines:

.. code-block:: text

   ECO before: setup violations 150, hold violations 0     (worst -0.57 ns at u_errors.error_id[6], TNS -17.91 ns)
   ECO before: slew 2, capacitance 0, fanout 1
   ECO before: antenna nets 6
   Tap balance round 0, target 4.265 ns: u_zone0 -0.368 u_zone1 -0.175 u_zone2 -0.123 u_zone3 +0.000 ...
   ECO: 551 nets with changed pins routed again

The worst setup groups before repair were ``u_barrier.slot_addr`` reset
pins (recovery, -0.45 ns), ``u_arbiter.u_fabric_stage.out_payload``,
``u_errors.error_id`` and ``u_epochs.g_state``. No ``u_mbist`` endpoint is
among the 20 worst of any path group, where ``closing-6``'s same report
listed 16 bits of ``u_mbist.fail`` and ``u_mbist.done``, so the registered
done flags have taken that cone out of the worst paths.

The first round's detailed routing converged slowly. In the router's own
count, which starts at the 0th: 2,106 markers after its 4th iteration,
1,385 after its 7th (558 Metal2 shorts and 304 Metal2 spacing markers
among them), 932 after its 10th and 645 after its 11th at 09:15, which
alone took 45 minutes; ``closing-6``'s first round met within the same
bound. At the time of this record the repair stage was in its 12th
iteration, the last that the bound allows before the marker passes, so the
top had not been signed off, and the run ended with the session.

4 Sign-off
----------

The partition's sign-off (folder ``build/signoff/pwb_zone``):

.. code-block:: text

   SIGNOFF PASS pwb_zone: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

Against ``zone-route-10``: setup +0.135 ns (+0.136), hold +0.030 ns at the
fast corner (+0.030), 42.7 mW, 29,751 placed cells (29,744), and the clock
figures ``clock_latency_ns`` 1.893 (1.892) and ``clock_skew_ns`` 0.471
(0.594). A second sign-off run of the same partition, started earlier on
the same database into a folder of its own, gave the same verdict and
figures, the simulation's run time aside. Timed alone from its view (slow corner, register clock pins), the
partition's registers now lie between 1.410 ns (``u_rdata.input_beat[67]``)
and 1.883 ns (``u_match.g_tag[20].cover_q``), a spread of 0.472 ns against
0.601 ns, and the MBIST capture register that set it, ``u_mbist.even_high_capture[23]``,
is at 1.541 ns.

The top's sign-off, the project's own checks and the gate simulations
had not run at the time of this record.

5 Findings
----------

* The partition's repair stage took the spread inside the partition from
  0.601 to 0.472 ns without changing its setup, hold or power, and the
  partition still signs off. With the partition pins as close as in
  ``closing-6`` (0.12 ns), the flat skew would be about 0.6 ns, within the
  0.7 ns limit; that figure needs the top of this run.
* The registered done flags removed the MBIST cone from the worst paths of
  the top's routed design before repair.
* The top's placement missed setup by 0.43 ns where ``closing-6``'s missed
  by 0.11 ns, and the run went on through the tree and routing without
  that comparison being made; a closing run should be judged against the
  last one at placement before it goes on.
* The top's routing came out 5% longer than ``closing-6``'s and its repair
  stage's first routing did not converge within the time of this record; the strip's south
  band over the partitions' bus pins is where both the overflow and the
  markers gather.
