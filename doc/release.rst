==========================
Tamega-PWB release notes
==========================

1 Release
=========

Tamega-PWB is the posted-write combining bridge of the zonal gateway SoC, in
IHP SG13G2 at 140 MHz, delivered as the hard block ``pwb_top`` with four
instances of the partition ``pwb_zone``. The RTL is frozen at commit
``a6b61d0``, with the partition outline at 1,138.08 x 1,629.18 um and the
top's die at 4,823.04 x 2,184.84 um.

No release has been declared, and these notes are a draft. Release 1.0 is
declared only when the sign-off command, run with ``--release`` on the
databases that the hand-off views are built from, ends in SIGNOFF PASS at
both levels. In that mode nothing may stand open, so every row of
``signoff/pending`` must be closed first. The blank entries of the tables
below are filled from those runs.

2 Sign-off
==========

The release runs of both levels are given in the following table.

==========  ==================  ==================  ==================
Level       Release run         Commit              Verdict
==========  ==================  ==================  ==================
pwb_zone
pwb_top
==========  ==================  ==================  ==================

The figures of the last recorded runs (``zone-route-9`` and ``top-route-10``)
and their misses are given in section 11 of the integration notes. No figure
is carried here before the release runs.

3 Views
=======

The views of both levels are built by ``make handoff`` from the release
databases and are never committed. Their content and use are given in
section 10 of the integration notes. The manifest ``MANIFEST.json`` holds the
path, size and SHA-256 of each view, the database it was built from, and the
commit with the state of the checkout, which must be clean for a release.
The manifest's record is given in the following table.

==========  ==================================  ==================================
Level       Database                            Commit, checkout
==========  ==================================  ==================================
pwb_zone
pwb_top
==========  ==================================  ==================================

4 Known limitations
===================

Every open item stands with its figure in ``signoff/pending``. The hand-off
SPEF of each corner scales the nominal extraction's capacitance as sign-off
reads it and keeps its resistance, because the kit gives one set of
extraction rules.
