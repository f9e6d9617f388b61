First top route and GDS
=======================

Run ``top-route-1`` took a placement of the top from an intermediate RTL of
the timing work (placed WNS -1.01 ns, with scan flops) through chain
stitching, the clock tree, routing and the GDS, to try the stages of
``flow/pwb_top_finish.mk`` before the final placement. The partition views
were those written from the partition's placement, so the partition cell in
the GDS is empty and every figure below depends on placed views.

1 Result
--------

The 16 chains run through one partition chain of 1,421 flops and a top
segment of 429 to 432 flops each. There are 17 lockup latches, one where
each chain leaves a partition and one where chain 0 passes from the
``clk_cfg`` branch to ``clk_core``. No chain ends on a synchronizer's first
stage. The clock trunk has 13 ``sg13g2_buf_16`` about 500 um apart from the
southwest corner, and its taps are balanced with delay cells to within
0.07 ns. Global route has no overflow (22.7% of tracks), and detailed
routing ended with no violation at 8 threads.

The timing after each stage is given below, one mode and corner a session.

==================  ====================  ===================  ====================  ===================
Mode                Global route, setup   Global route, hold   Extracted, setup      Extracted, hold
                    slow (TNS)            slow / fast          slow (TNS)            slow / fast
==================  ====================  ===================  ====================  ===================
func, mbist         -0.35 (-5.3)          +0.20 / +0.04        -1.29 (-124)          +0.25 / -0.11
shift, capture      -2.44                 +0.07 / +0.04        -4.35                 +0.13 / -0.11
==================  ====================  ===================  ====================  ===================

.. code-block:: text

   func    u_arbiter.u_west_stage.out_payload, u_tracker.done_id_hot   setup
   func    u_zone0/ctl_age_limit[6]                                     hold, fast
   shift   RESET_B of top flops through the test-mode reset bypass       5 ns bound

2 Causes
--------

The func setup paths were already near their limit in the placement taken,
which was not the final one. The fall from -0.35 to -1.29 ns after
extraction is not yet explained. In shift and capture the raw reset pin
reaches every flop's reset through the bypass, and the reset tree does not
meet the 5 ns bound. The partition views give a clock pin of 6.84 pF with a
latency of 0, so the trunk was balanced to the partition pins only, and the
insertion figures (5.17 to 5.58 ns at the slow corner) include no partition
tree.

After detailed routing, ``check_antennas`` found 125 nets and 129 pins over
the ratio. A second route with antenna repair in the router was started and
not judged.

3 Not checked
-------------

The partition GDS, metal density fill, the sign-off command, the strict
antenna deck, DRC, LVS and a flush of the chains on the routed netlist were
not run. The run must be repeated from the clock tree on the final
placement and on views from the routed partition.
