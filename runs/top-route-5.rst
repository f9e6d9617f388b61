Top at sign-off's corner capacitance, with the B ID decoded per port
====================================================================

Run ``top-route-4`` built the top from synthesis to the GDS with the flow of
commit ``d874d4b``, on the RTL of commit ``830141a`` and the views of
partition run ``zone-route-6``, in 70 minutes at 6 threads (8 in routing and
the repair stage). Run ``top-route-5`` is the same routed database with the
repair stage of commit ``97e0f7e``, and the GDS and final report after it.
Each had a whole sign-off run (``signoff run signoff/pwb_top.toml -j 8``)
from a clean copy of the tree at the commit named.

1 Causes and fixes
------------------

* Correlation. The sign-off command reads the extraction with a capacitance
  unit of 1.12 pF at the slow corner and 0.88 pF at the fast one, while the
  flow read it at 1.0. On the database of ``top-route-3`` the repair
  stage's worst setup read -0.22 ns nominal and -0.744 ns at sign-off, with
  identical SPEF otherwise. The top's estimates now scale the fitted layer
  capacitance per corner (``flow/pwb_top/layer_rc.tcl``) and the repair
  stage reads scaled copies of its extraction (``flow/eco_common.tcl``).
* The tracker's completion paths (-0.744 ns on 275 endpoints). Each of the
  32 bits of ``b_line_hot_q`` fed the entry reads of all four ports, and its
  buffer tree took about 2.5 ns of a 6.3 ns path. The B ID is now
  registered one-hot over port and line (128 bits), so that each bit loads
  one port's entries. Behaviour is unchanged cycle by cycle, and the bench
  passes.
* Clock taps. Balanced on the placement estimate, the taps arrived up to
  0.54 ns apart once extracted (``u_zone0`` early, ``column06`` late). The
  repair stage now pads the early taps again on the extracted arrivals.
  In ``top-route-4`` it left ``clk_cfg`` where it was, and hold from
  ``u_regs.flush_request`` (clk_cfg) to ``u_regs.flush_seen`` (clk_core)
  failed by 0.052 ns, output hold at ``cfg_wready`` by 0.080 ns. In
  ``top-route-5`` ``clk_cfg`` is followed through the divider's clock pin
  and padded to the mean of the top's clk_core registers.
* Test-mode reset to ``u_zone3`` (-0.628 ns against 3.0 ns). The repair in
  shift after the tree keeps 0.6 ns in hand.
* Clock skew set. The divider leaves the scan chains and holds its state in
  shift, so its early clock pin launches data to no other register.

The repair stage's own lines, before and after, in ``top-route-5``:

.. code-block:: text

   ECO before: setup violations 386, hold violations 0
   ECO before: slew 43, capacitance 9, fanout 8
   Tap balance round 0, target 4.487 ns: u_zone0 -0.540 u_zone1 -0.119 u_zone2 -0.181 u_zone3 -0.147 column00 -0.459 column06 +0.000 margin -0.363 ...
   Divider round 0: clk_core registers 4.499 ns, clk_cfg registers 4.111 ns
   Divider round 2: clk_core registers 4.499 ns, clk_cfg registers 4.337 ns
   ECO: 735 nets with changed pins routed again
   worst slack max -0.67
   ECO after: setup violations 23, hold violations 0
   ECO after: slew 0, capacitance 5, fanout 8
   ECO after: antenna nets 0

The stage's fanout count includes nets that sign-off does not count, and
sign-off finds no fanout miss.

2 Sign-off
----------

The lines of the sign-off run of ``top-route-5`` that did not pass:

.. code-block:: text

   OPEN  electrical   33 of 37 items passed
           fail capacitance/func/slow_1p08V_125C: 5 pins over; worst u_arbiter.u_west_stage.out_payload[96]$_DFFE_PN0P_/Q 321.8 fF (at most 300), u_arbiter.u_east_stage.out_payload[153]$_DFFE_PN0P_/Q 315.9 fF (at most 300)
   OPEN  slack        76 of 78 items passed
           fail setup/func/slow_1p08V_125C: -0.67066 ns (at least 0), u_barrier.head_ready[0]$_DFF_PN0_/Q to u_read_issue.fab_arsize[0]$_DFFE_PN0P_/D; 39 of 15552 endpoints miss, by 3.641 ns in all
   OPEN  mutants      1 of 2 items passed
           fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
   FAIL  levels       1 of 2 items passed
           fail pending/*: nothing fails under the pending row pwb_top:levels: remove the row
   SIGNOFF FAIL pwb_top (not signed off): 25 passed; failed: levels; open: mutants, slack, electrical

The levels check itself passed on the partition's SIGNOFF PASS, and its
pending row was removed after the run (commit ``c591798``), so the same
database now reads OPEN with the misses above. DRC, LVS, antennas, IR,
gate simulation, bench, coverage, equivalence and crossings passed. The
project's own checks on this run are given in the README and in
``signoff/pending``: flat setup -0.671 ns in func and mbist, flat output
hold at ``cfg_wready`` -0.011 ns in shift and capture at the fast corner,
skew 0.792 ns in func and insertion 5.111 ns. The gate simulations of
``make gatesim`` pass on its netlists.

3 Figures
---------

The main figures of the sign-off runs are given in the following table.

==================================  ===============  ===============  ===============
Figure                              top-route-3      top-route-4      top-route-5
==================================  ===============  ===============  ===============
Setup slack, slow, func and mbist   -0.744 ns (275)  -0.650 ns (37)   -0.671 ns (39)
Setup slack, slow, shift, capture   -0.628 ns (3)    met              met
Hold slack, fast                    +0.036 ns        -0.052 ns (8)    +0.031 ns
Output hold, shift and capture      met              -0.080 ns (20)   met
Slew pins over                      38               2                0
Capacitance pins over               29               5                5
Mutants caught                      25 of 30         25 of 30         25 of 30
Placed cells                        53,055           53,433       53,438
Power (merge_stress)                261 mW           262 mW       262 mW
Static IR drop                      0.39%            0.39%          0.39%
==================================  ===============  ===============  ===============

3.1 What binds now
------------------

The worst path runs from ``u_barrier.head_ready[0]`` to
``u_read_issue.fab_arsize[0]``. An ``a22oi_1`` there drives 170 fF with
2.2 ns of slew, and the read issue and read data units follow within
0.45 ns. The five capacitance misses are flop outputs of the arbiter's
stages. The repair stage buffers on placement estimates of the routed nets,
which read them under the SDC's 300 fF. Both call for a repair that reads
the extracted loads, or for the arbiter's and read issue's cells placed
closer to the fabric port.
