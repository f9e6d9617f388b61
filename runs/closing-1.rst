Closing run from a clean checkout
=================================

Run ``closing-1`` is one ``make signoff THREADS=4`` on a clean checkout of
commit ``b504d85`` with an empty build folder. It built the partition
(``zone-route-7``) and the top (``top-route-6``) from the RTL to the GDS and
the hand-off views, ran the sign-off command on each level, and then the
project's own checks and gate simulations. The partition took 41 minutes
from synthesis to its timing views, the top 98 minutes from synthesis to its
GDS (detailed routing 36, the repair stage 28), and the sign-off command 31
minutes on the partition and 82 on the top, DRC being the longest check.

1 Partition
-----------

The partition came out identical to ``zone-route-6``, which was made stage
by stage. Its repair stage printed the same lines, and sign-off gave the same
figures (setup +0.136 ns at the slow corner, hold +0.030 ns at the fast one,
29,744 cells, 42.7 mW, 27 of 30 mutants):

.. code-block:: text

   SIGNOFF PASS pwb_zone: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

2 Top
-----

The top's stages up to detailed routing are those of ``top-route-5``'s
flow, with the tree of commit ``97e0f7e``. Its repair stage read the
extraction once and padded the taps up to ``column06``:

.. code-block:: text

   ECO before: setup violations 388, hold violations 0      (worst -0.75 ns, TNS -70.31 ns)
   ECO before: slew 77, capacitance 11, fanout 8
   Tap balance round 2, target 4.641 ns: u_zone0 -0.116 u_zone1 -0.060 u_zone2 +0.058 u_zone3 -0.041 ...
   ECO after: setup violations 32, hold violations 0        (worst -0.54 ns, TNS -4.79 ns)
   ECO after: slew 0, capacitance 2, fanout 7
   ECO after: antenna nets 1

The lines of the sign-off run that did not pass:

.. code-block:: text

   FAIL  antenna      0 of 1 items passed
           fail nets: 1 nets break an antenna rule: clknet_5_9_0_clock_tap_margin_net on Metal2 at u_clocks.divider_hold[1]$_DFF_P_/CLK (ratio 266.49, at most 200.00)
   OPEN  electrical   33 of 37 items passed
           fail capacitance/func/slow_1p08V_125C: 2 pins over; worst u_arbiter.u_west_stage.out_payload[81]$_DFFE_PN0P_/Q 317.8 fF (at most 300), ...
   FAIL  slack        72 of 78 items passed
           fail hold/func/fast_1p32V_m40C: -0.003969 ns (at least 0), zone1_wdata[54] to u_zone1/zone_wdata[54]; 3 of 15545 endpoints miss
           fail setup/func/slow_1p08V_125C: -0.53765 ns (at least 0), u_tracker.g_done_port[0].slot_epoch_hot_q[0]$_DFF_PN0_/Q to u_barrier.head_id[3]$_DFFE_PN0P_/D; 30 of 15552 endpoints miss
   OPEN  mutants      1 of 2 items passed
   FAIL  record       18 of 19 items passed
           fail excepted_endpoints: 29328, recorded as 29388 (within 0.02)
   SIGNOFF FAIL pwb_top (not signed off): 25 passed; failed: antenna, slack, record; open: mutants, electrical

Hold misses in the same way in shift, mbist and capture. DRC, LVS, IR,
routing, gate simulation, bench, coverage, equivalence, crossings and
clocks passed. The record figure differs from the one recorded for
``top-route-5``, whose database differed.

3 Own checks
------------

The project's own checks ran on this run's sign-off outputs with the
scripts of commit ``b504d85``:

* flat clocks: insertion 5.323 ns against 5.1 ns at
  ``u_zone1/u_match.g_tag[20].cover_q[4]``, skew 0.852 ns in func at the slow
  corner against 0.7 ns, and 2.267 ns in shift and capture, where that
  commit's script still counted the divider's clock pin;
* flat timing: setup -0.538 ns on 116 endpoints in func and mbist at the
  slow corner, the rest met, hold met in every mode at both corners;
* IR summed over the levels at 1.25 times the workload's power 0.604% (VDD)
  and 0.596% (VSS), grid current density 27.0% at most, both passing;
* top floorplan: strip 41.3% with 20% growth against 40%, the rest met;
* gate simulations (``make gatesim``): scan flush of every chain at both
  levels, four-state reset, MBIST with its guard cycles and with one stuck
  read bit at ``u_zone2/u_odd_high``, all passing.

``make signoff`` ended with status 2, as it must while a level fails.

4 Findings
----------

* Building from scratch reproduced the partition exactly. The top is not
  comparable with ``top-route-5``, whose routed database came from an
  earlier tree, so the closing run is the top's reference.
* One repair round leaves misses on the nets that it changes, which it
  judges on their estimates (``top-route-7`` repairs twice).
* The tap balance to the latest tap left the partition taps 0.17 ns apart
  and raised the flat insertion to 5.323 ns (``top-route-7`` balances to
  the partitions).
* The top's stage stamps hold the checkout's absolute path, so a copy of
  this build folder reads as stale from any other path. ``top-route-7``
  was therefore built with its checkout mounted at this run's path.
* A stricter copy of the kit's antenna deck, with the diode credit removed
  as sign-off's help describes, ran once on this run's top GDS, outside the
  repository. It flagged six gate pins (54 items over the upper layers), the
  worst at 268 on Metal1 and Metal2 in the west margin, where sign-off also
  found the clock net ``clknet_5_9_0_clock_tap_margin_net`` at 266. The
  other five were not traced, and the deck was not run on ``top-route-7``.
