Runs
====

Every run below was made at 4 threads with the flow of the commit it names,
at the slow corner (1.08 V, 125 C) with scan flops, 5% derates and 0.2 ns of
setup uncertainty. Placement figures use placement parasitics and ideal
clocks, and later stages the tree and global-route parasitics. The DRC
count is that of the router's own checker. Overflow is the global-route
estimate summed over Metal2 to Metal5.

1 Run table
-----------

The runs that decided something are listed in the following table.

==============  ========  ===================  ========  =========  =========  =========  =====  ===========================
Run             Level     Stage reached        WNS (ns)  TNS (ns)   Hold (ns)  Overflow   DRC    Area
==============  ========  ===================  ========  =========  =========  =========  =====  ===========================
zone-place-1    pwb_zone  placement, repaired  +0.048    0          +0.001     9,557      n/a    54.5% at floorplan
zone-place-2 a  pwb_zone  placement, repaired  +0.117    0          n/r        10,903     n/a    55.1% at floorplan
zone-place-2 b  pwb_zone  placement, repaired  +0.011    0          +0.018     4,790      n/a    51.6% at floorplan
top-place-1 a   pwb_top   global placement     -52.16    -184,436   +0.20      4,887,635  n/a    1,173,795 um2 top cells
top-place-1 b   pwb_top   placement, repaired  -2.37     -1,154     n/r        588        n/a    745,417 um2 top cells
top-place-2     pwb_top   placement, repaired  -2.40     -1,918     +0.25      0          n/a    749,957 um2 top cells
zone-route-1    pwb_zone  tree, global route   -0.920    -5.41      +0.05      7,317      n/a    60.5% after the tree
zone-route-2    pwb_zone  tree, global route   -0.584    -2.049     +0.016     0          0      51.6% at floorplan
top-place-3     pwb_top   placement, repaired  -0.03     -0.13      +0.14      474        n/a    7,059 top scan flops
top-route-1     pwb_top   detailed route       -1.29     -124       -0.11      0          0      on an earlier placement
zone-route-3    pwb_zone  GDS, sign-off        +0.009    0          -0.001     0          0      29,994 cells, 58.75% of core
top-route-2     pwb_top   GDS, sign-off        -1.42     -205       met        0          0      die 4,823.04 x 2,184.84 um
zone-route-4    pwb_zone  GDS, views           +0.148    0          +0.030     0          0      29,395 cells, 58.1% of core
zone-route-5    pwb_zone  GDS, sign-off        +0.004    0          +0.033     0          0      29,723 cells, 58.6% of core
top-route-3     pwb_top   GDS, sign-off        -0.744    -55.7      +0.036     0          0      53,055 cells, die 4,823.04 x 2,184.84 um
zone-route-6    pwb_zone  GDS, sign-off        +0.136    0          +0.030     0          0      29,744 cells, 58.6% of core
top-route-4     pwb_top   GDS, sign-off        -0.650    -3.60      -0.080     0          0      53,433 cells, die 4,823.04 x 2,184.84 um
top-route-5     pwb_top   GDS, sign-off        -0.671    -3.64      +0.031     0          0      53,438 cells, die 4,823.04 x 2,184.84 um
zone-route-7    pwb_zone  GDS, sign-off        +0.136    0          +0.030     0          0      29,744 cells, 58.6% of core
top-route-6     pwb_top   GDS, sign-off        -0.538    -4.54      -0.004     0          0      53,508 cells, die 4,823.04 x 2,184.84 um
top-route-7     pwb_top   GDS, sign-off        -0.464    -1.15      +0.044     0          0      53,535 cells, die 4,823.04 x 2,184.84 um
zone-route-8    pwb_zone  GDS, sign-off        +0.136    0          +0.030     0          0      29,744 cells, 58.6% of core
top-route-8     pwb_top   GDS, sign-off        -0.388    -5.94      +0.042     0          0      53,581 cells, die 4,823.04 x 2,184.84 um
top-route-9     pwb_top   detailed route       -0.53     -34.57     +0.07      0          0      39.4% strip with growth
zone-route-9    pwb_zone  GDS, sign-off        +0.136    0          +0.030     0          0      29,744 cells, 58.6% of core
top-route-10    pwb_top   GDS, sign-off        -0.411    -10.08     -0.004     0          0      51,859 cells, die 4,823.04 x 2,184.84 um
top-route-11    pwb_top   repair round 1       -0.25     -0.51      +0.06      0          n/r    die 4,823.04 x 2,184.84 um
zone-route-10   pwb_zone  GDS, sign-off        +0.136    0          +0.030     0          0      29,744 cells, 58.6% of core
top-route-12    pwb_top   GDS, sign-off        -0.321    -4.51      +0.052     0          0      51,991 cells, die 4,823.04 x 2,184.84 um
zone-route-11   pwb_zone  GDS, sign-off        +0.135    0          +0.030     0          0      29,751 cells, 58.6% of core
top-route-13    pwb_top   detailed route       -0.57     -17.91     +0.01      0          0      die 4,823.04 x 2,184.84 um
zone-route-12   pwb_zone  GDS, sign-off        +0.135    0          +0.030     0          0      29,751 cells, 58.6% of core
top-route-14    pwb_top   detailed route       -0.69     -11.81     +0.02      0          0      die 4,823.04 x 2,184.84 um
zone-route-13   pwb_zone  GDS, sign-off        +0.135    0          +0.030     0          0      29,751 cells, 58.6% of core
top-route-15    pwb_top   GDS, sign-off        +0.002    0          +0.040     0          0      die 4,823.04 x 2,184.84 um
zone-route-14   pwb_zone  GDS, sign-off        +0.135    0          +0.030     0          0      29,751 cells, 58.6% of core
top-route-16    pwb_top   GDS, sign-off        +0.002    0          +0.040     0          0      die 4,823.04 x 2,184.84 um
zone-route-15   pwb_zone  GDS, sign-off        +0.135    0          +0.030     0          0      29,751 cells, 58.6% of core
top-route-17    pwb_top   GDS, sign-off        -0.253    -0.253     +0.066     0          0      die 4,823.04 x 2,184.84 um
top-route-18    pwb_top   GDS, views           -0.32     -0.39      +0.05      0          0      die 4,823.04 x 2,184.84 um
top-route-19    pwb_top   GDS, sign-off        -0.009    -0.009     +0.065     0          0      die 4,823.04 x 2,184.84 um
top-route-20    pwb_top   repair round 1       -1.17     -5.78      +0.03      0          n/r    die 4,823.04 x 2,184.84 um
top-route-21    pwb_top   GDS, views           -0.12     -1.04      +0.05      0          0      die 4,823.04 x 2,184.84 um
top-route-22    pwb_top   GDS, sign-off        +0.156    0          -0.026     0          0      die 4,823.04 x 2,184.84 um
zone-route-16   pwb_zone  GDS, sign-off        +0.031    0          +0.034     0          0      32,048 cells, 59.3% of core
top-route-23    pwb_top   GDS, sign-off        +0.150    0          +0.059     0          0      die 4,823.04 x 2,184.84 um
==============  ========  ===================  ========  =========  =========  =========  =====  ===========================

Run ``zone-place-2 a`` is the flow of ``zone-place-1`` on the RTL of commit
``ce1587b``, and ``zone-place-2 b`` the same RTL with the floorplan of commit
``b473bf6``. Run ``top-place-1 b`` is commit ``a070620``, and
``top-place-2`` commit ``ed72187``. Runs ``zone-route-1`` and
``zone-route-2`` used the partition RTL of commit ``1f27fc7`` with the flow
of commit ``a6b61d0`` (``zone-route-2``) and the arrangement before it
(``zone-route-1``); the DRC count of ``zone-route-2`` is its detailed route.
Run ``top-place-3`` is commit ``581276f``, and ``top-route-1`` an earlier
placement of the same series with the stages of commit ``47bd558``, where
the timing figures are those after extraction. Run ``zone-route-3`` is the
flow of commit ``aac990f`` on the RTL of commit ``a6b61d0``, with the
figures of the sign-off command (extracted, hold at the fast corner), and
run ``top-route-2`` the flow of commits ``eaaaf13`` to ``f6f701d`` on the
views of ``zone-route-3``, with the sign-off command's figures; it found no
hold miss at any corner. Run ``zone-route-4`` is the flow of the commit that
adds its record, with the figures of its repair stage after routing
(extracted, hold at the fast corner); its RTL is that of commit ``a6b61d0``
with the drain change of commit ``e416b5a`` and not its ingress change. Run
``zone-route-5`` is the same flow on the RTL of commit ``e416b5a``, with the
sign-off command's figures, and run ``top-route-3`` the flow of commit
``1d53853`` on the RTL of commit ``12c18d2`` and the views of
``zone-route-5``, with the sign-off command's figures. Run ``zone-route-6``
is ``zone-route-5`` from its routed database on, with the repair stage of
commit ``7588666``. Run ``top-route-4`` is the flow of commit ``d874d4b``
on the RTL of commit ``830141a`` and the views of ``zone-route-6``, and run
``top-route-5`` is ``top-route-4`` from its routed database on, with the
repair stage of commit ``97e0f7e``. All three carry the sign-off command's
figures. Runs ``zone-route-7`` and ``top-route-6`` are the closing run
``closing-1``, one ``make signoff`` of commit ``b504d85`` from a clean
checkout with an empty build folder, and run ``top-route-7`` is
``top-route-6`` from its routed database on, with the repair stage of commit
``76a8ebb``. All three carry the sign-off command's figures. Runs
``zone-route-8`` and ``top-route-8`` are the closing run ``closing-2``, one
``make signoff`` of commit ``c22ae68`` from a clean checkout with an empty
build folder, which stopped in the top's repair stage and was resumed on
the same build folder at commit ``904c90c``; both carry the sign-off
command's figures. Run ``top-route-9`` is commit ``553242f`` on the views of
``zone-route-8``. It stopped in the repair stage, and its figures are those
of that stage's extraction of the routed top, before repair; its area
figure is the strip's planned density. Runs ``zone-route-9`` and
``top-route-10`` are the closing run ``closing-3``, one ``make signoff`` of
commit ``f0982bf`` from a clean checkout with an empty build folder, which
ran to the end; both carry the sign-off command's figures. Run
``top-route-11`` is the top of ``closing-4``, one ``make signoff`` of commit
``d53661e`` from a clean checkout, which the session's end left in the
repair stage's second round; its figures are the repair stage's own, on its
extraction after the first round, and no sign-off figure comes from it.
Runs ``zone-route-10`` and ``top-route-12`` are the closing run
``closing-6``, one ``make signoff`` from a clean checkout of commit
``f617fe4`` with an empty build folder, whose checkout was moved to commit
``32d85e2`` (the repair stage's script alone) before the top's repair
stage; both carry the sign-off command's figures, and both levels were also
judged with ``--release``.
Runs ``zone-route-11`` and ``top-route-13`` are the closing run
``closing-7``, one ``make signoff`` from a clean checkout of commit
``71bbf41`` with an empty build folder, which stopped at the top's global
routing and was resumed from that stage at commit ``75ac998``;
``zone-route-11`` carries the sign-off command's figures, and
``top-route-13``'s are those of the repair stage's extraction before
repair, since the repair stage had not ended when they were recorded.
Runs ``zone-route-12`` and ``top-route-14`` are the closing run
``closing-8``, ``make handoff`` at commit ``0604155`` in a fresh checkout
whose build folder held ``closing-7``'s partition stages, unchanged by
content, so that ``zone-route-12`` is the database of ``zone-route-11``
signed off again; ``top-route-14``'s figures are those of the repair
stage's extraction before repair. Runs ``zone-route-13`` and
``top-route-15`` are the closing run ``closing-9``, one ``make signoff``
from a clean checkout of commit ``95c1c0d`` with an empty build folder on
a new machine, stopped in the top's global routing and started again at
commit ``3797c36``, which rebuilt the top from synthesis; both carry the
sign-off command's figures (the top's worst setup is that of shift and
capture; func and mbist read +0.188 ns). Runs ``zone-route-14`` and
``top-route-16`` are the closing run ``closing-10``, one uninterrupted
``make signoff`` from a clean checkout of commit ``5ef8e48`` with an
empty build folder, whose final databases are the same bytes as
``zone-route-13``'s and ``top-route-15``'s. Runs ``zone-route-15`` and
``top-route-17`` are the closing run ``closing-11``, the stages of ``make
signoff`` run one by one at commit ``000020f`` from an empty build folder,
with the repair of the lost MBIST request, ``mbist_start`` timed in every
mode, five supply taps a rail and the top's closing repair stage;
``zone-route-15`` is the database of ``zone-route-14`` signed off again
with the new mode SDCs, and ``top-route-17``'s worst setup is that of shift
and capture (func and mbist read +0.013 ns). Runs ``top-route-18`` and
``top-route-19`` are the closing run ``closing-12``, the top rebuilt from
its clock tree on in ``closing-11``'s build folder, with the partition's
stages unchanged: ``top-route-18`` at commit ``7d51865`` carries the
figures of its repair stage's closing extraction with the flow SDC and
was not signed off, and ``top-route-19`` at commit ``435d48a`` carries the
sign-off command's figures (its worst setup is that of shift and capture).
Runs ``top-route-20`` to ``top-route-22`` are the closing run
``closing-13``, the top rebuilt from its scan stage on in the same build
folder, each started from a clean checkout: ``top-route-20`` at commit
``a92244a`` carries its first repair round's extraction with the flow SDC
and was stopped there, ``top-route-21`` at commit ``9acae2b`` the figures
of its closing extraction with the flow SDC, and ``top-route-22`` at
commit ``ee6c36e`` the sign-off command's figures (its worst setup is
that of shift and capture, and its worst hold that of shift and capture
at the slow corner). Runs ``zone-route-16`` and ``top-route-23`` are the
closing run ``closing-14``, both levels built from an empty build folder
on a new machine at commit ``12a6b3e``, with antenna diodes at the
partition's and the SRAMs' inputs, and signed off at commit ``cf3c12b``;
both carry the sign-off command's figures. "n/r" marks a figure that the
run did not report.

2 Records
---------

* ``zone-place-1.rst``: placement repair and the first congestion figures of
  the partition
* ``zone-place-2.rst``: the cause of the partition's overflow and the floorplan
  change that halved it
* ``top-place-1.rst``: the top's boundary constraints and the gathering of the
  B loop at the fabric port
* ``top-place-2.rst``: the one-hot AR select, and the barrier head paths that
  now bind
* ``zone-route-1.rst``: why no vertical track crosses a macro, and the
  overflow after the tree
* ``zone-route-2.rst``: the column in the northeast corner, with no overflow
* ``top-place-3.rst``: registered release decisions and reset stages, and the
  top within its placed timing target
* ``top-route-1.rst``: the first pass of the top's scan, trunk, routing and
  GDS stages
* ``zone-route-3.rst``: the partition's shorter clock tree, its GDS and its
  first whole sign-off run
* ``top-route-2.rst``: the top on the routed partition's views, its GDS and
  its first whole sign-off run
* ``zone-route-4.rst``: wire parasitics fitted to the extraction, the clock
  tree around the macro column and the repair stage after routing
* ``zone-route-5.rst``: the partition on the fixed RTL, which the top's
  closing run is built on, and its whole sign-off run
* ``top-route-3.rst``: the tracker's reset copies, the repair stage after
  routing and the new grid, with the top's whole sign-off run
* ``zone-route-6.rst``: the repair stage at sign-off's corner capacitance,
  and the partition's first SIGNOFF PASS
* ``top-route-5.rst``: the tracker's per-port B decode, estimates and repair
  at sign-off's corner capacitance, and the taps balanced after extraction
  (runs ``top-route-4`` and ``top-route-5``)
* ``closing-1.rst``: one ``make signoff`` from a clean checkout, which
  rebuilt the partition exactly and gave the top's reference (runs
  ``zone-route-7`` and ``top-route-6``)
* ``top-route-7.rst``: two repair rounds with extracted-load strengthening,
  and the taps balanced to the partitions, which met the flat clock limits
* ``closing-2.rst``: the second ``make signoff`` from a clean checkout, its
  stop in the top's repair stage and the fix (runs ``zone-route-8`` and
  ``top-route-8``)
* ``top-route-9.rst``: the epoch counts decoded, which brings the strip
  within its planned density, the 1.0 ns transition limit through
  placement, and the repair stage's stop in the timer
* ``closing-3.rst``: the third ``make signoff`` from a clean checkout, the
  repair stage's timer fix, the closed antenna and recovery misses, and
  repair to a wider setup margin (runs ``zone-route-9`` and
  ``top-route-10``)
* ``closing-4.rst``: the fourth ``make signoff`` from a clean checkout,
  with the arbiter stage's enable off ``drn_valid``, the tree buffer split
  and the fast-corner hold session, up to its stop in the repair stage
  (run ``top-route-11``)
* ``closing-6.rst``: the closing run of release 1.0, with the trunk's
  branch buffers and the bounded routing of the repair stage, the trials
  that decided both, and both levels' sign-off and release runs (runs
  ``zone-route-10`` and ``top-route-12``)
* ``closing-7.rst``: the seventh ``make signoff`` from a clean checkout,
  with the registered MBIST done flags, the partition's early clock leaves
  padded after extraction and the top's global-routing capacity, up to the
  top's repair stage (runs ``zone-route-11`` and ``top-route-13``)
* ``closing-8.rst``: the markers of ``closing-7``'s repair stage traced to
  the window's south band, the placement trials that widened the window,
  the placement made to repeat, and the top built again on
  ``closing-7``'s partition (runs ``zone-route-12`` and ``top-route-14``)
* ``closing-9.rst``: a clean ``make signoff`` on a new machine, the
  placement stage's hold buffers on ideal clocks traced as the cause of the
  repair stage's markers and taken out, and the first top to pass every
  sign-off check but the mutants (runs ``zone-route-13`` and
  ``top-route-15``)
* ``closing-10.rst``: one uninterrupted ``make signoff`` from a clean
  checkout at commit ``5ef8e48``, the same databases as ``closing-9``,
  with release runs of both levels (runs ``zone-route-14`` and
  ``top-route-16``)
* ``closing-11.rst``: the lost MBIST request repaired, ``mbist_start``
  timed in every mode, five supply taps a rail, the top's closing repair
  stage and the test-mode reset bypass that stays open (runs
  ``zone-route-15`` and ``top-route-17``)
* ``closing-12.rst``: the test-mode reset bypass timed in every repair of
  the top, repeater chains thinned and long wires split on the paths that
  the closing round finds missing, and the bypass still 9 ps over its bound
  (runs ``top-route-18`` and ``top-route-19``)
* ``closing-13.rst``: the top's setup repair on its own wire estimate,
  repair cells carried past the keep-out beside the partitions, hold
  repair kept off the nets short of setup slack, setup met in every mode,
  and a hold miss in shift and capture at the slow corner (runs
  ``top-route-20`` to ``top-route-22``)
* ``closing-14.rst``: antenna diodes at the partition's and the SRAMs'
  inputs, a layout antenna check with diodes counted per layer, capture
  hold repaired in the top's closing stage, and a bench case for a read
  behind a write between two reads of its ID (runs ``zone-route-16`` and
  ``top-route-23``)

3 Pictures
----------

The pictures are written by the flow, not drawn by hand.
``pwb_zone_place.png`` and ``pwb_zone_overflow.png`` come from
``flow/pwb_zone/layout_image.py`` on run ``zone-place-2 b``, and
``pwb_top_place.png`` (cells coloured by unit) from ``flow/pwb_top/place_map.py``
on run ``top-place-3``. ``pwb_zone_cts_overflow.png`` shows the overflow of
``zone-route-1`` after the tree, from the same script as the partition's
other pictures. ``pwb_zone_route.png`` is the routed partition of run
``zone-route-16``, from ``make zone-route-image``, and ``pwb_top_route.png``
the routed top of run ``top-route-23``, from the final report of the flow
(reduced to 1,200 pixels wide with ImageMagick).
