Partition to GDS and its first whole sign-off
=============================================

Run ``zone-route-3`` took the partition from the RTL with the drain change
(``drn_ready`` off the FIFO entry gate enables) through placement, the
clock tree, routing, the GDS and the timing views, with the flow of commit
``aac990f``, and then ran the whole sign-off command on it
(``signoff run signoff/pwb_zone.toml -j 4 --record``).

1 Clock tree
------------

The first tree of this RTL, with repeaters every 100 um, put 13 ``buf_16``
stages and three delay buffers between the clock pin and a leaf, and the
SRAM clock pins hung on leaf nets. The changes and their effect on the
arrival at the 5,694 flop and macro clock pins (slow corner, placement
parasitics, with the SDC's driving cell on the clock pin) are given below.

==========================================  =================  ===========
Tree                                        Arrival (ns)       Spread (ns)
==========================================  =================  ===========
Repeaters every 100 um                      2.52 to 3.19       0.66
Repeaters every 250 um                      2.07 to 2.73       0.66
and a clock buffer for each SRAM            2.07 to 2.64       0.57
==========================================  =================  ===========

Each SRAM's four clock pins now hang on a ``buf_8`` of their own beside
them, fed from the net of the nearest leaf buffer. Two skid clock nets of 16
sinks are split in two, for the kit's fanout limit of 8.

2 Result
--------

Global route after the tree had no overflow (34.8% of tracks), detailed
routing ended with no violation and no antenna violation in 20 minutes at 8
threads, and the timing views were written one corner a session. The
sign-off figures are given in the following table.

================================  ======================================
Figure                            Value
================================  ======================================
Setup, func, slow                 +0.009 ns
Hold, func, fast                  -0.0012 ns (one scan input)
Clock latency, mean (slow)        1.92 ns from the partition pin
Clock skew (slow)                 0.569 ns
Clock slew, typical               380 ps on 5 of 5,684 pins (limit 150)
Placed cells, utilization         29,994, 58.75% of the core
Power at merge_stress             42.7 mW
Static IR drop                    0.29% (3.5 mV)
DRC, LVS, routing, antennas       pass
Gate simulations (12 runs x 2)    pass
Mutants, all modules              22 of 30 (26 needed)
================================  ======================================

.. code-block:: text

   FAIL  slack        hold/func/fast  -0.001206 ns, u_drain.drn_data[25] to u_merge.odd_wr_data[32]/SCD
   FAIL  clocks       slew/func/typ   380.15 ps (at most 150), u_mbist.even_high_capture[25]/CLK; 5 of 5684 pins
   FAIL  electrical   capacitance/func/slow  u_ingress.u_w_skid.out_data[40]/Q 405.6 fF (at most 300)
   FAIL  mutants      all: 22 of 30 caught

3 Causes still open
-------------------

The slow clock pins are MBIST capture registers in the bank channels. The
tree builder placed their level-7 drivers over the column, and legalization
left them below it, up to 970 um from their leaves. Moving such drivers to
the centre of their sinks was tried on the placed database and raised the
arrival to 2.22 to 2.94 ns, so it was not kept. The W skid outputs drive long
nets whose extracted load is 35% over the limit, where repair kept 20%, and
one scan input misses hold by 1.2 ps after extraction. These need a
post-route ECO on the routed database, which is not written yet.

4 Earlier run
-------------

The first sign-off run of the same flow before the SRAM clock buffers
failed gate simulation, at the first clock edge, because the design's
assertions judged registers that no reset had set yet; the bench now holds
them off until reset has acted, and the gate simulations pass.

5 Not checked
-------------

The project's flat timing, insertion and skew across both levels, IR at
1.25 times the workload's power and current density read this run together
with the top's, and are reported with the top's run.
