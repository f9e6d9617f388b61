Top to GDS with the routed partition, and its first whole sign-off
==================================================================

Run ``top-route-2`` built the top on the timing views and LEF of the routed
partition (run ``zone-route-3``), from synthesis through placement, the 16
scan chains, the clock trunk, routing and the GDS with the partition's
layout merged, with the flow of commits ``eaaaf13`` and ``f6f701d``. The
whole sign-off command then ran on it
(``signoff run signoff/pwb_top.toml -j 8 --record``).

1 Flow
------

The placement used the fabric pins at a pitch of 1.44 um. Global route
after the tree had no overflow (21.9% of tracks), so the strip was kept at
121 rows; a strip taller by 11% was tried on the placed views and routed
without overflow too, but gave no reason to grow the die. Detailed routing
reached no violation in 35 minutes at 8 threads, and its antenna repair
left one net over the ratio. The chains are 441 top flops and one
partition chain of 1,421 flops each. The tree gave the following figures at
the slow corner, with placement parasitics, in the flow.

======================================  ================
Figure                                  Value
======================================  ================
Trunk, pin to u_zone3's tap             13 buf_16, 2.84 ns
Partition latency from its view         1.80 ns
Top flops, 7,109 sinks                  4.78 to 5.01 ns
======================================  ================

2 Result
--------

The sign-off checks that fail are listed below, with their worst item.

.. code-block:: text

   FAIL  slack       setup/func/slow     -1.4228 ns, u_tracker.b_line_hot_q[24] to u_tracker.done_id_hot[7]; 432 of 15186 endpoints
   FAIL  slack       recovery/func/slow  -1.2009 ns, g_reset_stage[1].stage_q to u_tracker.entry_id[70]/RESET_B; 311 of 7053
   FAIL  electrical  slew/func/slow      119 pins, worst ctl_idle_q[0]/D 3.194 ns (at most 2.507)
   FAIL  electrical  capacitance         44 pins, worst u_arbiter.u_west_stage.out_payload[115]/Q 405.3 fF (at most 300)
   FAIL  electrical  fanout              wire18545/X 27 (at most 8)
   FAIL  antenna     clknet_4_12_0_clk_cfg on Metal2 at u_regs.cfg_rdata[19]/CLK, ratio 233.71 (at most 200)
   FAIL  ir          VDD 1.6036 % (at most 1.12), 19.2 mV at u_zone2
   FAIL  macros      lef/pwb_zone: obstructions on Metal1 to Metal5 differ from the LEF the layout was made with
   FAIL  structure   37 constant outputs and 31 unread inputs not listed
   FAIL  drc         32 of 'topmetal2_pin_Offgrid' at (1436.91, 2.46) and 31 more
   FAIL  gatesim     every run fails from the second random start
   FAIL  levels      the partition's run says FAIL

Placement, grid, crossings, equivalence, the RTL check, the bench, routing,
LVS (the partition as a black box, passed in its own run), clocks, hold in
every mode and corner (+0.024 ns at worst), power (259 mW at merge_stress)
and the SDC checks pass. The run took 63 minutes at 8 threads, most of it in
DRC. The constant outputs and unread inputs are now listed with their
reasons, and a run of the structure check alone passes; the other failures
stand.

3 Causes
--------

Hold is met, but setup after extraction is 1.3 ns worse than the flow's
global-route figure (-0.11 ns). The worst path runs through small cells on
long nets (a buf_1 at 206 fF with 1.06 ns of slew, a nand4_1 at 130 fF with
2.34 ns), which repair at global route did not see as loaded. The same gap
showed in ``top-route-1`` (-0.35 to -1.29 ns). The reset recovery misses
are the reset stage of the tracker driving its 1,100 flops. Both need repair
against extracted parasitics, as an ECO on the routed database or a flow
with wider margins, and neither was tried.

The IR drop is highest over ``u_zone2``, where the top feeds the
partition's TopMetal1 straps. The top's supply enters only at its five pin
shapes on TopMetal2.

The LEF check fails because the top was placed on the views of an earlier
route of the partition, and the later stages read the partition's master
from that placement. The flow now rebuilds the placement first whenever the
views change.

The gate simulations fail on the top's synthesized and final netlists with
the partitions as RTL: from the second random start, fabric W beats lose
their WLAST alignment and the drain FIFO overflow assertion of ``u_zone3``
fires, after the bench's six-cycle reset. The cause is not found yet. The
partition's own run of the same bench, with the top as RTL, passes from
every start.

The DRC finding is the top's own supply pins on TopMetal2, whose shapes are
not snapped to the 5 nm drawing grid.

4 Not checked
-------------

The strict antenna deck of the kit was not run on the top's GDS, and no
post-route ECO was tried at either level.
