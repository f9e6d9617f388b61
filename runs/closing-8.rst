Eighth closing run: the top on a wider window
=============================================

Run ``closing-8`` is ``make handoff THREADS=4`` in a fresh checkout whose
build folder held a copy of ``closing-7``'s partition stages, which the
commits since leave unchanged by content (each stage read "inputs
unchanged"). It began at 11:05 at commit ``7691222`` and was stopped at
11:29, in the top's global routing, when its placement was found not to
repeat that of a trial with the same settings (section 2). The checkout
was moved to commit ``0604155`` and ``make handoff`` started again at
11:30; the top's synthesis was unchanged by content, and the top was
built again from its floorplan on. The rest of ``make signoff``'s recipe
runs from a script in the same checkout, with the recipe's commands and
folders: the sign-off command on the partition, started at 11:05, and,
once the hand-off ends, on the top beside the gate simulations, then the
project's own checks. Its partition run is ``zone-route-12``, the same
database as ``zone-route-11``, and its top run ``top-route-14``.

1 What the run carries
----------------------

Against ``closing-7``, two commits of the top's flow:

* commit ``7691222``: the centre's window holds its members at 45% of its
  area instead of 55% (3,327 um wide instead of 2,722 um); no top cell
  stands within 15 um of a partition's north edge over the span of its
  pins, widened by 10 um on each side, and these keep-outs hold through
  repair; the routing stage's own legalization moves cells out of the
  blockages first;
* commit ``0604155``: the fabric port registers under one pin are ordered
  by name, and the window's members summed in the database's order, where
  both followed a Tcl array keyed by database handles.

2 Diagnosis and trials
----------------------

``closing-7``'s repair stage. Its first round was run again on
``closing-7``'s routed top, in a checkout of commit ``3b87bf0``, with the
router held to two iterations. It
took up the same 551 nets and read 16,094 markers after the router's 0th
iteration (``closing-6``: 3,450) and 4,592 after the 1st, among them
1,634 Metal2 shorts, 1,179 Metal3 shorts and 717 Metal2 spacing markers.
3,966 of the 4,592 lie between y 1,700 and 1,800 um, the strip's south
band just above the partitions' north edge at y 1,701 um: 1,166 between x
1,050 and 1,250 um, at the south-west corner of the window, 1,558 between
1,500 and 1,700 um, over ``u_zone1``'s ``drn_`` pins, and 519 between
2,500 and 2,900 um, over ``u_zone2``'s pins. The nets named most are
``u_arbiter.u_west_stage.skid_payload`` bits and ``drn_data``.

Cell area per 50 x 20 um bin of ``closing-7``'s routed top, fillers, taps
and decaps left out: the window stood at 60% to 90% from y 1,700 to
1,900 um across x 1,050 to 3,750 um, and its south band (y 1,700 to
1,760 um) at 85% to 110% (a bin counts each cell at its centre). The
window had been sized for its members at 55% before repair, the tree and
hold buffers.

Trials at placement, each a top from synthesis on ``closing-7``'s
partition at commit ``3b87bf0`` with the keep-out code of commit
``7691222`` and the settings below given on the command line, judged on the placement report's global routing, which holds
back 0.65, 0.50 and 0.15 of the tracks (worst setup on placement
parasitics and ideal clocks; overflow summed over the layers):

.. code-block:: text

   trial                                    worst setup   overflow   wire
   closing-6 (window 0.55)                  -0.11 ns         6       4.339 m
   closing-7 (window 0.55)                  -0.43 ns        42       4.409 m
   t1 keep-out 15 um, window 0.55           -0.04 ns       105       4.412 m
   t2 keep-out 30 um, window 0.55           -0.02 ns       122       4.453 m
   t3 keep-out 15 um, window 0.45           -0.30 ns         0       4.272 m
   t4 no keep-out,    window 0.45           -0.07 ns         1       4.285 m
   t5 keep-out 15 um, window 0.50           -0.23 ns         1       4.304 m

With the window at 55% the keep-out did not help (t1 and t2 against
``closing-7``), though single comparisons carry the placements' noise
(below). The wider window removed the overflow and shortened the wire,
with or without the keep-out.
After the tree, the routing stage's global routing with its own
adjustments took t3 to no overflow in 10 extra iterations (5.112 m) and t4
in 22 (5.122 m), against 14 for ``closing-7`` (5.274 m) and 14 for
``closing-6`` (5.109 m). t3's settings were taken.

t3's routing stage then stopped in the stage's own legalization after its
last repair, which had added two buffers on one net (``DPL-0036`` on
``wire21562``). The stage has no hook between that repair and the
legalizer, so ``route_diodes.tcl`` wraps ``detailed_placement`` for the
rest of the stage with the move out of the blockages that every other
stage makes; on t3 the stage then ended with ``Moved 1 cells out of the
partitions and channels`` and no overflow.

The trials' placements do not repeat. A first start of this run at commit
``7691222`` placed the same settings as t3 to -0.21 ns where t3 had read
-0.30 ns, from the same floorplan database. ``place_hold.tcl`` ordered the
fabric port registers that share a pin, and summed the window's members,
in the order of a Tcl array keyed by database handles, whose text holds
an address that changes from one session to the next. After commit
``0604155`` the top's placement of two checkouts at different paths gave
identical databases at every step from the first global placement to
timing repair. The trial figures above carry that noise.

3 The flow
----------

The top's synthesis and placement at commit ``0604155`` (11:30 to 11:43):

.. code-block:: text

   worst slack max -0.10        (u_barrier.head_addr[11])
   tns max -0.18
   Total  2088542  470386  22.52%  0 / 0 / 0
   Total wirelength: 4272170 um

The placement report's global routing, with its tighter adjustments, ends
with no overflow, as in t3. The scan stitch and the tree ran from 11:43
to 11:52 (``Clock insertion, slow, 7062 sinks: min 3.698 mean 3.820 max
3.903 ns, spread 0.205 ns``). Global routing after the tree used 21.30% of
the tracks and ended with no overflow after 12 extra iterations, with
5,095,749 um of global routes (``closing-7``: 22.02%, 14 iterations,
5,273,625 um); its repair found 356 setup endpoints and inserted 89 and 18
hold buffers. The diodes placed beside the partitions' inputs, which
``route_diodes.tcl`` puts 1 um outside the edge, now stand in the keep-out,
and the stage moves them to its north side, 15 um from the pins (``Moved
400 cells out of the partitions and channels``).

Detailed routing took 106 minutes (12:02 to 13:48; ``closing-7``: 78,
``closing-6``: 37). In the router's count: 29,818 markers after the 0th
iteration, 1,080 after the 3rd, 97 after the 10th and none after the
19th; after its antenna repair (62 violations, 93 diodes) it began again
at 2,721 and met at its 14th iteration. So the routing itself is not
faster than ``closing-7``'s; what changed is the repair stage.

The repair stage's first lines:

.. code-block:: text

   ECO before: setup violations 93, hold violations 0      (worst -0.69 ns at u_read_issue.credits[11])
   ECO before: slew 0, capacitance 0, fanout 0
   ECO before: antenna nets 8
   Tap balance round 0, target 4.114 ns: u_zone0 -0.232 u_zone1 -0.126 u_zone2 -0.053 u_zone3 +0.000 ...
   Divider round 0: clk_core registers 4.132 ns, clk_cfg registers 3.771 ns
   ECO: 558 nets with changed pins routed again

The 20 worst ``clk_core`` setup endpoints before repair are seven bits of
``u_read_issue.credits``, seven of ``u_errors.error_id``, four of
``u_read_issue.fab_araddr``, one of ``fab_arsize`` and one
``u_rdata.rdat_data`` bit; no ``u_mbist`` endpoint is among them, as in
``closing-7``.

Recovery met before repair (+0.90 ns at the worst reset pin), where
``closing-7`` read -0.45 ns on ``u_barrier.slot_addr``. The first round's
repair ended at +0.308 ns on the session's figures (544 endpoints within
its 0.4 ns margin) and took up 558 nets, as ``closing-7``'s took up 551.
Its detailed routing read 3,484 markers after the 0th iteration
(``closing-7``: 16,094; ``closing-6``: 3,450), 262 after the 3rd, 91
after the 8th and 14 after the 12th, the last that its bound allows
(``closing-7``: 645 after the 11th). The first marker pass then took up
the wires of 170 signal nets around those 14 markers, and the router
began again at 1,495 markers and read 197 after its 7th iteration, at
15:17. At 15:20 a command meant for another checkout ended the make
processes of this run (``pkill -f build/flow-zone``, which matched the
flow's make command lines through their ``ZONE_VIEWS`` argument); the
router's own process and its log went on. A script now waits for it, runs
the rest of the stage's recipe with the recipe's own commands (taken from
``make -n top-eco``: the extraction after round 1, round 2, its
extraction, the hold session and the last extraction), writes the stage's
stamp with the recipe's own hash, and then runs ``make handoff
THREADS=4`` and the rest of ``make signoff``'s recipe as above. The
repair stage was still in its first round's marker pass when this record
was written.

4 Sign-off
----------

The partition's sign-off (folder ``build/signoff/pwb_zone``, 11:05 to
11:35):

.. code-block:: text

   SIGNOFF PASS pwb_zone: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

with the figures of ``zone-route-11``: setup +0.135 ns, hold +0.030 ns at
the fast corner, 42.7 mW, 29,751 placed cells, ``clock_skew_ns`` 0.471 and
``clock_latency_ns`` 1.893.

The top's repair stage, its GDS and views, its sign-off, the project's
own checks and the gate simulations had not ended at the time of this
record.

5 Findings
----------

* ``closing-7``'s slow repair stage came from the placement: its router's
  markers lay in the window's south band, where repair, the tree and hold
  buffers had brought a window sized for 55% to between 60% and 90% of
  its area, and its south band to 85% and more. Widened to 45%, the window gave a
  placement whose first repair routing began from about as many markers
  as ``closing-6``'s.
* The keep-out over the partitions' pins did not help on its own; it was
  kept because with the wider window it gave no overflow where the trial
  without it gave one, and after the tree fewer extra iterations (10
  against 22) and a slightly shorter global routing.
* The top's placement did not repeat from one session to the next before
  commit ``0604155``, so earlier comparisons of top placements between
  runs carry a share of noise from that alone.
* The top's detailed routing took longer than in either earlier run, so
  the wider window did not speed the routing itself.
* The repair stage's marker pass takes up every signal net whose guides
  cross a marker's box on its layer or the next: 170 nets for 14 markers
  here, and the router's search starts again from 1,495 markers. With few
  markers left, the router's late iterations run on about one thread for
  5 to 7 minutes each. Neither was changed in this run.

6 The repair stage after this record
------------------------------------

The first round's marker pass, which took up 170 signal nets around the 14
markers, ended with 97 markers, and the second pass, which took up 367
nets, with 152. Every one of the 152 lies between x 2,800 and 2,900 um and
y 1,700 and 1,900 um, over ``u_zone2``'s row of north-edge pins
(``u_zone2`` stands at x 2,481.60 to 3,619.68 um, y 71.82 to 1,701 um):
134 of its pins lie between x 2,780 and 2,920 um, among them ``drn_addr``
and ``drn_data``. The box from x 2,780 to 2,920 um and y 1,690 to 1,900 um
holds 1,009 cells with 17,957 um² of 29,400 um² (61%): 182
``dlygate4sd3`` hold delay cells, 175 buffers, 123 scan flops and 105
antenna diodes. Both passes made the count worse, and the router's own
iterations had still been falling when the bound stopped them, so the run
was stopped there and its top was not taken further.

Commit ``95c1c0d`` raises the repair stage's routing bound from 12 to 30
iterations, above the route stage's 19, and makes the first marker pass
take up the markers' own nets alone, keeping the wider pass for the second.
The stage was started again at that commit from the same routed database.
Commit ``63d9475`` had changed a comment alone in ``place_hold.tcl``, an
input of the top's floorplan and placement stages, so the stamps of those
two stages were written by hand with the recipe's own hash commands (from
``make -n``), and every later stage up to routing read its inputs
unchanged; its extraction before repair and its first round repeated
this run's figures above exactly (93 setup endpoints, 558 nets routed
again, the same marker counts in the iterations that it reached). The machine stopped during that round, and
the folder was lost with it. The density of hold delay cells, buffers and
flops at ``u_zone2``'s pins, the place where the markers stay, is left for
the next run.
