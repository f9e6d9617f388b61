Partition repaired on extraction at sign-off's corners
=====================================================

Run ``zone-route-6`` is run ``zone-route-5`` from its routed database on,
with the repair stage of commit ``7588666``. The RTL is that of commit
``e416b5a``; synthesis, placement, the tree and routing were not run again.
The repair stage, the GDS and the timing views took 10 minutes at 8 threads,
and the sign-off command then ran whole (``signoff run
signoff/pwb_zone.toml -j 3``, 30 minutes).

1 Cause
-------

Run ``zone-route-5`` failed two capacitance limits at the slow corner
(``u_ingress.u_w_skid.out_data[55]`` Q at 333.8 fF against the SDC's 300 fF,
and ``u_mask.u_macro`` B_DOUT[3] at 66.25 fF against 64 fF) and four port
buffers. The sign-off command reads the extraction with a capacitance unit
of 1.12 pF at the slow corner and 0.88 pF at the fast one, which its SPEF
headers show, while the repair stage read the same extraction at 1.0. The
skid output was 298 fF there. The four scan ports were joined to flops by
the stitch after the flow's port buffers went in.

2 Fix
-----

The repair stage writes one copy of the extraction per corner with sign-off's
capacitance unit and scales the placement estimate alike
(``flow/eco_common.tcl``). It puts a buffer on every port whose net reaches
logic, which found exactly the four ports of the sign-off run. Its own lines,
before and after:

.. code-block:: text

   ECO before slow setup: WNS -0.0179 ns at u_drain.u_output_gate.u_cell/GATE
   ECO before max_slew: 3 pins over
   ECO before max_capacitance: 3 pins over
   Port buffer on scan_in[1]
   Port buffer on scan_out[0]
   ECO nets rerouted: 77
   ECO after slow setup: WNS 0.1361 ns at u_match.line_pending[62]$_DFF_PN0_/D
   ECO after fast hold: WNS 0.0297 ns at u_match.g_tag[18].cover_q[6]$_DFF_PN0_/SCD
   ECO after max_slew: 0 pins over
   ECO after max_capacitance: 0 pins over
   ECO after max_fanout: 0 pins over
   ECO after antennas: 0 nets

3 Sign-off
----------

Every check that applies passed. The one failing line was the pending row
for the electrical misses, which the command asks to remove:

.. code-block:: text

   FAIL  electrical   37 of 38 items passed
           fail pending/*: nothing fails under the pending row pwb_zone:electrical: remove the row
   SIGNOFF FAIL pwb_zone (not signed off): 27 passed; failed: electrical; not applicable: lock, frozen, rebuilt, levels, faults, record

The row was removed, and the command was run again from a clean copy of the
tree at commit ``955dea5`` on the same database:

.. code-block:: text

   SIGNOFF PASS pwb_zone: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

Both runs were made from clean copies of the tree, because bench cases were
being written in the working tree at the time. The bench cases added after
them (commit ``38f7849``) pass at this level in a bench-only run of the
sign-off command, but the whole run has not been repeated with them.

4 Figures
---------

The main figures of the sign-off run are given in the following table beside
those of run ``zone-route-5``.

==================================  ===============  ===============
Figure                              zone-route-5     zone-route-6
==================================  ===============  ===============
Setup slack, slow, func             +0.004 ns        +0.136 ns
Hold slack, fast                    +0.033 ns        +0.030 ns
Clock latency, slow (mean)          1.89 ns          1.89 ns
Clock skew inside the partition     0.596 ns         0.594 ns
Clock slew, typical (worst)         68 ps            68 ps
Static IR drop                      0.13%            0.13%
Power (merge_stress)                42.7 mW          42.7 mW
Placed cells                        29,723           29,744
Electrical pins over                2 (and 4 ports)  0
Mutants caught                      27 of 30         27 of 30
==================================  ===============  ===============

Not checked here: the flat timing and clock scripts, which need the top's
run on these views.
