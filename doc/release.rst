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

Release 1.1 is commit ``5ef8e48``, built by the closing run ``closing-10``
(runs ``zone-route-14`` and ``top-route-16``), one ``make signoff`` from a
clean checkout with an empty build folder. **The release is not signed
off.** The partition signs off; the top meets every sign-off check but its
mutants check, which stands open after three different attempts
(section 4), and the hand-off goes on from the closing run's databases, as
the requirements provide for such misses. Release 1.0 (commit ``32d85e2``,
closing run ``closing-6``) is superseded; its record is kept in
``runs/closing-6.rst``.

2 Sign-off
==========

The sign-off command (1.6d) was run with ``--release`` on both levels of
``closing-10``, in the run's own build folder, each into a folder of its
own beside the sign-off runs of ``make signoff``. The release runs are
given in the following table.

==========  ==================  ==================  =====================================
Level       Release run         Commit              Verdict
==========  ==================  ==================  =====================================
pwb_zone    zone-route-14       5ef8e48             SIGNOFF PASS (29 checks passed)
pwb_top     top-route-16        5ef8e48             SIGNOFF FAIL (29 checks passed)
==========  ==================  ==================  =====================================

The top's release run failed one check, the mutants (25 of 30 caught
against 26), an open row of ``signoff/pending``, which a release run
counts as a failure, since nothing may be open in one. Every other check
passed, setup, hold, recovery, DRC, LVS, IR, the levels check, the record
figures and the gate simulations among them. The sign-off runs of
``make signoff`` on the same databases, without ``--release``, read
SIGNOFF PASS for the partition and SIGNOFF OPEN for the top, and are
recorded in ``runs/closing-10.rst``.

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
pwb_zone    6_final.odb, d8547aac7e2e           5ef8e48, clean, 26 views in all
pwb_top     6_final.odb, 5ca1e293ce04           5ef8e48, clean, 26 views in all
==========  ==================================  ==================================

4 Known limitations
===================

Every open item stands with its figure in ``signoff/pending``, and section
11 of the integration notes gives those that bear on integration.

* The top's mutants: 25 of 30 caught against 26. The five survivors showed
  no difference at any port in the probes recorded in ``signoff/pending``.
* Setup in shift and capture has +0.002 ns at the slow corner on the
  test-mode wire of ``rst_core_n`` to ``u_zone3``; top hold has +0.040 ns
  and flat hold +0.030 ns.
* The partition pin ``u_zone3/ord_id[15]`` drives 10 cells against the
  kit's fanout of 8; the partition's view sets no limit, and sign-off's
  electrical check passes.

The hand-off SPEF of each corner scales the nominal extraction's capacitance
as sign-off reads it and keeps its resistance, because the kit gives one set
of extraction rules.
