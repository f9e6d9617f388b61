Top placement with registered release decisions
===============================================

Run ``top-place-3`` placed the top on the RTL of commit ``581276f``, with
scan flops in the top before placement and with the partition views of
``top-place-2``. It is the fifth of a series of placements, each made after
reading the worst paths of the one before.

1 Causes and fixes
------------------

The paths that bound ``top-place-2`` and the change made for each are given
below.

* The barrier head registers (-2.40 ns) were loaded through a 16-way select
  of the epochs' drain events by each slot's zone ID. ``top_epochs`` now
  keeps each held read's ID one-hot and registers that ID's count-is-one
  flags a cycle ahead, so each slot's release is decided from registers.
  The tracker sends completions as one register set per port, with a copy
  of low fanout for the barrier.
* The wait masks of new held reads (-2.02 ns in the first placement of the
  series) now take the current epoch, allocated flag and zero and one flags
  of the next order-channel ID, registered a cycle ahead.
* The tracker decodes the B ID one-hot before its register, and the arbiter
  has one grant copy for each 32-bit slice. The skid and AW spare registers
  load without waiting for ``fab_wready`` or ``fab_awready``.
* The ``idle`` register (-2.27 ns) takes busy terms that the barrier, read
  issue and read data register first.
* The synchronized core reset passes one register per unit (11 in all), so
  no reset net crosses the strip in one cycle, and the partitions take the
  synchronizer's output.

The release cycle of a held read and ``fab_arvalid`` are unchanged, and the
bench's exact release check passes.

2 Result
--------

The figures before and after are given in the following table.

=================================  ================  ===================
Figure                             top-place-2       top-place-3
=================================  ================  ===================
WNS, slow, clk_core (ns)           -2.40             -0.03
TNS, slow (ns)                     -1,918            -0.13 (8 endpoints)
Worst hold, fast (ns)              +0.25             +0.14
Recovery, removal (ns)             -0.57, n/r        +0.49, +0.25
Scan flops in the top              none              7,059
Global route usage, overflow       24.44%, 0         21.91%, 474
=================================  ================  ===================

.. code-block:: text

   u_barrier.head_*   setup, slow   about -0.03 ns
   u_read_issue.fab_araddr[0]/RESET_B   recovery   6.61   6.12   0.49 (MET)

The four placements before gave -2.02, -1.01, -0.83 and -0.65 ns. From one
placement to the next the worst slack scattered by up to 0.5 ns, so the
margin is thin.

3 Not checked
-------------

The global-route figure comes from the quick estimate of five iterations in
the placement report, and its overflow of 474 on Metal3 (at most 1 on any
edge) is not explained. The partition views are still those written from
its earlier placement. The reset budget of the partition pins no longer has
a path in func and mbist, because the pins are now driven from the
synchronizer; the top's SDC must bound that path instead.
