Partition clock tree and routing estimate
=========================================

Run ``zone-route-1`` took the placed partition of ``zone-place-2 b`` through
the clock tree to global route, to find why Metal4 over the macro column
overflows. Global route did not converge, so detailed routing, the GDS and
the views were not started.

1 Cause
-------

The SRAMs block Metal1, Metal2, Metal3 and Metal4 over their whole area. On
Metal4 their obstructions and supply pins leave no gap wider than the
spacing rule, so no vertical track crosses a macro, and only Metal5 crosses
it, horizontally, between the grid straps. The router still reports the
overflow as Metal4 over the macros, because nets whose pins lie straight
above each other on both sides of a macro row are routed straight across.
The detour out of a channel mouth, along the spine and back is up to 1,000
um long, and the router's search box does not reach it: 30 congestion
iterations gave 4,705 and 100 iterations gave 4,317 (590 s).

About 630 nets cross the lowest macro row, 283 of them with every pin east
of the spine. The placer puts logic of the band under the column and fills
the channels with logic that is not tied to the macros (tag state, drain
closing, MBIST capture fan-out), because its wirelength model does not see
the macros as walls.

2 Changes tried
---------------

Each net that spans two compartments of the column (band, even channel, odd
channel, north band) now gets a buffer at the mouth of every compartment
that holds loads but not its driver (``mouth_buffers.tcl``, 712 buffers on
666 nets after the tree). The router then finds the detour, and the timing
estimate sees its length. The overflow did not fall, because the traffic
moved to two places that are full:

* the spine at the height of the lowest macro row, where every net between
  the band and the north half must pass in 432 um of Metal2 and Metal4;
* the west ends of the macros and channels (x 400 to 560 um), where all
  channel traffic turns into the spine on Metal3 and Metal5.

Splitting the tree's nets at the mouths too, with the non-default rules of
the tree removed, gave 7,308. Region adjustments over the spine reduced its
capacity further (15,047). A global 0.3 on Metal2 and Metal3 and 0.1 above
did not converge within 30 iterations either.

The figures are given below. All are global-route overflow summed over
Metal2 to Metal5, with 30 congestion iterations unless stated.

===========================================  ======  =====  ======  =====  ======
Database                                     M2      M3     M4      M5     Total
===========================================  ======  =====  ======  =====  ======
placed, no iteration                                                       19,713
placed                                       1,218   308    2,675   504    4,705
placed, mouth buffers, ideal clock                                         5,389
tree, flow run (iteration 10, not ended)                                   7,317
tree, tree nets split, rules off (10 it.)    1,146   723    3,614   1,825  7,308
placed, column in the southeast corner       422     98     1,536   204    2,260
the same, mouth buffers, ideal clock                                       2,022
===========================================  ======  =====  ======  =====  ======

After the tree and its repair the slow corner misses setup by 0.920 ns (TNS
-5.41 ns, on paths that cross the column up to four times) and hold at the
fast corner is met with the 0.05 ns margin (734 delay cells). The partition
has 31,085 cells and 60.5% utilization at this stage. The insertion delay is
about 2.8 ns, over the 1.6 ns of the clock plan, because the register tree
is delayed 0.8 ns to balance the 58 clock gates' subtrees.

3 Next step
-----------

The cut through the lowest macro row has too little vertical capacity for
the nets that the present arrangement sends across it. Either the
partition gets wider, which takes its utilization below the specification's
53% +- 3%, or the column moves to the southeast corner so that no logic
sits under it and the band lies beside the column instead.

The second was tried on a scratch copy with the same outline: the column
flush with the south edge of the core (logic band and band gap of 0 um),
the zone pins west of the column, and the supply check after the grid left
out, since the unplaced tie cells then lie under a macro. Placed timing
improved from +0.017 to +0.137 ns, and the overflow halved, as the last two
rows of the table show. What remains is vertical over the bank pair and
``u_odd_high``, from the ideal clock net and the nets between the two
channels and the north band.

4 Not checked
-------------

Detailed routing, fill, the GDS, the views and the sign-off were not run.
The routing hooks (``antennas.tcl``, ``fill.tcl``) and the stages after
``zone-cts`` in ``flow/pwb_zone.mk`` have not been run to the end. The
picture ``pwb_zone_cts_overflow.png`` shows the overflow of the flow run
after the tree (iteration 20).
