==========================
Tamega-PWB release notes
==========================

1 Release
=========

Tamega-PWB is the posted-write combining bridge of the zonal gateway SoC, in
IHP SG13G2 at 140 MHz, delivered as the hard block ``pwb_top`` with four
instances of the partition ``pwb_zone``. The RTL is frozen at commit
``a6b61d0``, with the partition outline at 1,138.08 x 1,629.18 um and the
top's die at 4,823.04 x 2,184.84 um; later RTL changes each answer a failing
run.

Release 1.0 is commit ``32d85e2``, built by the closing run ``closing-6``
(runs ``zone-route-10`` and ``top-route-12``). **The release is not signed
off.** The partition signs off; the top misses the targets listed in
section 4, each after at least three different attempts, and the hand-off
goes on from the closing run's databases, which are the best routed ones of
the project, as the requirements provide for such misses.

2 Sign-off
==========

The sign-off command (1.6d) was run with ``--release`` on both levels of
``closing-6``, in the run's own build folder. The release runs are given in
the following table.

==========  ==================  ==================  =====================================
Level       Release run         Commit              Verdict
==========  ==================  ==================  =====================================
pwb_zone    zone-route-10       32d85e2             SIGNOFF PASS (29 checks passed)
pwb_top     top-route-12        32d85e2             SIGNOFF FAIL (26 checks passed)
==========  ==================  ==================  =====================================

The top's release run failed four checks. The mutants (25 of 30 caught)
and setup at the slow corner in func and mbist (-0.321 ns on 21 endpoints)
are open rows of ``signoff/pending``; a release run counts them as
failures, since nothing may be open in one. The slack and electrical
checks also failed the pending rows for hold and fanout, because nothing
failed under them any more: hold meets (+0.052 ns at the fast corner) and
no pin exceeds its fanout limit, and both rows are now removed. The record
check failed one figure, excepted endpoints 28,324 against the 28,316
recorded from the closing run before; ``runs/signoff.csv`` now holds this
run's figures, and no sign-off run has read it yet. Every other check
passed, DRC, LVS, IR and the gate simulations among them. The sign-off run
of ``make signoff`` on the same databases, without ``--release``, is
recorded in ``runs/closing-6.rst``.

3 Views
=======

The views of both levels are built by ``make handoff`` from the release
databases and are never committed. Their content and use are given in
section 10 of the integration notes. The manifest ``MANIFEST.json`` holds the
path, size and SHA-256 of each view, the database it was built from, and the
commit with the state of the checkout. The manifest's record is given in the
following table.

==========  ==================================  ==================================
Level       Database (SHA-256, first 12)        Commit, checkout
==========  ==================================  ==================================
pwb_zone    6_final.odb, de80d1a0712f           32d85e2, clean, 26 views in all
pwb_top     6_final.odb, 44db5e1b785d           32d85e2, clean, 26 views in all
==========  ==================================  ==================================

4 Known limitations
===================

Every open item stands with its figure in ``signoff/pending``, and section
11 of the integration notes gives those that bear on integration.

* Top setup misses by 0.321 ns at the slow corner on the 21 MBIST fail
  status registers (func and mbist), whose load waits for the four
  partitions' ``mbist_done``; flat, by 0.444 ns on 23 endpoints. At the
  slow corner the fail status captured in the cycle when the last
  partition is done is not guaranteed.
* Flat clock skew is 0.744 ns against 0.7 ns at the slow corner, most of
  it the spread inside each partition; the insertion meets (4.685 ns).
* The top's mutants: 25 of 30 caught against 26; the five survivors showed
  no difference at any port in the probes recorded in ``signoff/pending``.

The hand-off SPEF of each corner scales the nominal extraction's capacitance
as sign-off reads it and keeps its resistance, because the kit gives one set
of extraction rules.
