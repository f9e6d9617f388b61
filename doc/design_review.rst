==========================
Tamega-PWB design review
==========================

Findings R1 to R13 were raised on the plan before design work, by working
concrete cases through it, and each was fixed in the plan. R14 to R18 were
found later, during the design, and are recorded in the same way. R19 to R24
come from a second reading of the plan, each checked by a directed case on
the design as it stood, and R25 from that testbench work. A finding
is covered when the testbench runs and model runs named for it pass on the
present RTL (the testbench through the sign-off bench check, the models
through ``make model``), and open otherwise.

1 Findings
==========

The findings are listed in the following table with the runs that cover each
one.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 27 18 12

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - State
   * - R1
     - Two single-beat writes of one ID to one line in consecutive cycles. The
       second is compared while the first is still in the allocate stage,
       misses, and opens a second line, so older data can land last. The same
       gap lets an AR one cycle behind a miss leave the new line open, an age
       close race a hit, and one segment's first-write flag clear another's
       strobes.
     - serious
     - The match stage also compares with the allocate-stage segment and takes
       its line and written flags on a hit. Closing decisions are made in the
       allocate stage, where a hit also raises the pending count.
     - ``same_line``, ``latency``, pipeline model (``BYPASS = 2`` passes,
       ``BYPASS = 0`` fails on R1)
     - covered
   * - R2
     - Write, read A, write, read B of one port and ID, with the second line's
       fabric B first. Read B is released on its own epoch and returns ahead of
       read A. A line-crossing read split into two pieces with two epochs fails
       the same way.
     - serious
     - An AR takes one epoch, advanced only if a line was allocated since the
       previous AR. Held reads of one port and ID are released in order. All
       pieces of an AR share its epoch and read ID. The release condition was
       later replaced (R14).
     - ``barrier`` (reversed fabric B order, a line-crossing read after a
       write, W R W R of one ID), message model
     - covered
   * - R3
     - The order channel had no flow control although the top could stall it.
       An allocation event held behind a read lets its line drain and its B
       return before the tracker entry exists, so the B is dropped and the line
       never freed. Held reads were unbounded.
     - serious
     - Allocation events are always accepted at a fixed latency. An AR needs
       one of 3 credits per port and otherwise holds the match stage. A closed
       line drains only after its allocation event is sent. 3 held reads and 4
       epochs per port and ID.
     - ``barrier`` (three reads held behind a slow B while another ID streams
       full lines, with no error bit allowed), message model
     - covered
   * - R4
     - A narrow INCR read (size 2, ARLEN 15) or a 16-beat FIXED read inside
       one line is one piece of 16 beats, which never gets 8 read credits, so
       the port deadlocks. A 16-beat FIXED write merges into one entry and
       loses 15 beats.
     - serious
     - Pieces end at a line boundary or after 8 beats. FIXED bursts are
       answered with SLVERR and neither combined nor forwarded.
     - ``random`` (sizes 0 to 3, lengths up to 256), ``errors`` (FIXED reads
       and writes, a narrow 16-beat read in two pieces)
     - covered
   * - R5
     - A 256-beat read passes the match stage as 32 pieces, one per cycle, so a
       write behind it gets its B 30 cycles late, and each piece takes an
       epoch.
     - serious
     - An AR passes the match stage once and takes one slot and one epoch. The
       top cuts it into pieces as it releases it.
     - ``latency`` (a long read one cycle ahead of each write)
     - covered
   * - R6
     - A B response released its read straight into the single AR output
       register. When that register was busy, the release slipped to a later
       cycle, against the same-cycle requirement.
     - moderate
     - Release is defined at the barrier, into a queue per port for the AR
       arbiter. A busy AR channel delays the AR, not the release.
     - ``barrier`` (reads on all four ports with ``fab_arready`` toggling,
       release cycle checked)
     - covered
   * - R7
     - ``rst_core_n`` in mid-traffic cuts a fabric W burst short and leaves
       reads outstanding, and old responses after the reset are taken for new
       transactions with the same IDs. ``fab_bready`` and ``fab_rready`` were
       high even in reset.
     - serious
     - ``rst_core_n`` is the AXI reset of the zone ports and the fabric port.
       Every valid and ready that the bridge drives is low while the logic
       behind the port is in reset.
     - ``reset_core`` (mid-burst with the fabric model reset too, AXI protocol
       check on every port, access in the first cycle after reset)
     - covered
   * - R8
     - MBIST started with lines open or draining changes BIST_EN next to a
       merge write or drain read, which the SRAM datasheet forbids, and the
       March patterns later drain as data. A register reset in mid-run aborts
       the same way.
     - serious
     - A start is accepted only when the bridge is idle, and is otherwise
       refused with a status bit. MEN and BIST_MEN are low for one cycle on
       each side of every BIST_EN change, an abort included. Every line is left
       free and every written flag clear.
     - ``mbist`` (refused with a line open, full run, ``rst_cfg_n`` in
       mid-run)
     - open, because nothing checks the guard cycles at the macro pins
   * - R9
     - A one-cycle error event in clk_core was sampled by registers on
       clk_cfg, which see every second core edge, so half of the events were
       lost.
     - moderate
     - The sticky error bits and the captured ID are held in clk_core and
       raise irq. The AXI4-Lite registers read and clear them.
     - ``errors`` (error responses in consecutive core cycles at both phases
       of clk_cfg)
     - covered
   * - R10
     - AXI allows W ahead of AW. A single-beat write whose AW comes 3 cycles
       after its W gets BVALID 7 cycles after the W beat.
     - moderate
     - The 6-cycle bound counts from the later of the last W handshake and the
       AW handshake.
     - ``latency`` (AW trailing W by 0 to 3 cycles and W trailing AW)
     - covered
   * - R11
     - The B-to-release loop in one cycle (B register, tracker read, count
       select, decrement, zero test, AR load into a scan flop) takes about
       6.9 ns before derate and wire against 6.94 ns, and fails by about 1 ns
       at the slow corner.
     - serious
     - The tracker read takes its own cycle after the B register. The next
       cycle decrements and releases, using a count-is-one flag beside each
       count. The tracker sits beside the fabric B pins.
     - pwb_top setup in func at the slow corner on these paths at placement,
       global route and sign-off, ``barrier`` for the cycle
     - open, because it needs the top placed, routed and analysed
   * - R12
     - A top strip of 270 um carries about 630 partition-bus wires across its
       busiest cut, 73% of the usable horizontal tracks before any local net.
     - serious
     - The drain buses of zones 0 and 1, and of zones 2 and 3, meet in
       registered 2:1 stages above u_zone1 and u_zone2, and read data runs on
       one shared 64-bit bus. The strip is at least 400 um and is set by the
       top's cell area (446.04 um).
     - pwb_top global-route overflow by layer
     - open until the top is routed. At placement (run ``top-place-2``) global
       route used 24.4% of the tracks with no overflow.
   * - R13
     - Over the partitions the only vertical supply metal is the partitions'
       TopMetal1, which the partition feeds as ideal pins and the top sees only
       as pins, so its drop is counted at neither level. The east channel alone
       would take most of the top's share.
     - serious
     - The top draws its own TopMetal1 straps over the partitions' TopMetal1
       pins and crosses them with TopMetal2, so the top counts the vertical
       run. The partition's share covers only its stack from TopMetal1 down.
     - pwb_top IR with five sources per rail on TopMetal2, the project's
       current-density script
     - open, because it needs the top placed, routed and analysed
   * - R14
     - An AR of an ID with no earlier write reaches the top, then full-line
       writes of that ID follow with slow fabric B. Under the plan's release
       condition (own and every older epoch count zero) the read keeps the
       current epoch, which the later lines enter too, so it waits on writes
       issued after it, behind an unbounded stream (message model
       counterexample M7).
     - serious
     - Each AR records a wait mask of the busy epochs of its port and ID at its
       arrival, leaving out the epoch that is current after it. Drain events
       clear epochs from the masks, and the oldest held read is released when
       its mask is empty.
     - ``barrier`` (an AR, then later writes of its ID with slow B), message
       model (``MASK_RULE`` passes, ``PLAN_RULE`` fails on M7)
     - covered
   * - R15
     - With the match stage comparing only with the tables and the
       allocate-stage segment, a write one cycle behind another of its ID and
       line merges into a line that the allocate stage closes in that cycle by
       FLUSH or age (M3), by becoming full (M4) or by an AR of its ID (M5). A
       miss one cycle behind another miss takes the last free line that the
       first is allocating (M6).
     - serious
     - The match stage sees the tables as the allocate stage leaves them in the
       same cycle. A line closed in that cycle counts as closed and a line
       allocated in that cycle is not free.
     - ``same_line``, ``age_flush``, ``merge_stress``, pipeline model
       (``BYPASS = 2``)
     - covered
   * - R16
     - ``AGE_LIMIT`` 0 and every line of a partition open, then a write to a
       new line. No line is closed, draining or in flight, so none is ever
       freed and the port stops.
     - serious
     - When a segment needs a line and none is free, closed, draining or in
       flight, the open line with the lowest index is closed. The decision is
       registered and taken if the case still holds one cycle later.
     - ``merge_stress`` (age limit 0, all lines but one open, two misses back
       to back)
     - covered
   * - R17
     - The top's own logic synthesized to 33,052 cells before scan and buffers
       (41,114 in the flow), against the estimate of 15,000 and the limit of
       30,000. The largest units are top_epochs (14,129), top_tracker (5,376),
       top_barrier (4,421), top_arbiter (4,373) and top_rdata (2,801).
     - serious
     - The tracker and the epoch counts are sized to the 32 lines of a
       partition, which gives 30,752 cells (Yosys, hierarchy kept). The strip
       height follows the cell area (specification, section 6.4).
     - sign-off size check of pwb_top, top floorplan
     - open, because the top's own logic is still about twice its estimate
       and above the limit of 30,000
   * - R18
     - The partition's global-route estimate overflowed by 10,903 (Metal2
       3,278, Metal3 466, Metal4 6,631, Metal5 528) over the lower macros and
       in the spine. About 1,030 nets crossed the lowest macro row against
       about 890 vertical tracks in the spine and its keep-out, and only 288
       of the 1,463 Metal4 tracks over a macro are free.
     - serious
     - The back-to-back gaps were cut to 20 um, the logic band raised to
       440 um and the spine widened to 389 um. The pins were moved over the
       spine and the drain pins over the macro column. In run
       ``zone-place-2`` the overflow fell to 4,790. Blockages in the channels
       raised it and are not used.
     - pwb_zone global-route overflow by layer, then detailed routing
     - open, because overflow remains over the macros and the partition has
       not been routed
   * - R19
     - One port and ID: a write allocates a line, AR1 takes the epoch and
       moves it on, and AR2 follows with no write between, so under the
       plan's rule it shares the next epoch. A stream of writes of that ID
       then keeps that epoch busy, and AR2 waits for the stream instead of
       the first write.
     - serious
     - None beyond R14. AR2's wait mask holds only the epochs busy at its
       arrival, leaving out the current one, so it waits only for the first
       write.
     - ``barrier`` (reads before a stream, eight B delays swept)
     - covered
   * - R20
     - A write to line X one cycle behind an AR of X's ID hits X in the match
       stage while the AR closes it, and X drains without the write. In the
       other order of events, a free line's old tag matches in the cycle
       that the line is reallocated to another address.
     - serious
     - None beyond R15. The match stage treats a line closed in that cycle as
       closed, and a tag matches only a line that is open.
     - ``same_line`` (the write one cycle before to three after the AR, and
       a freed line retaken under a write to its old tag)
     - covered
   * - R21
     - The top accepts an MBIST start on an idle status that is some cycles
       old, while zone ports stay ready. A write accepted then gets OKAY and
       is lost when the test clears the lines.
     - serious
     - None needed. The core first closes every zone port and samples the
       idle status 13 cycles later, then starts or refuses the run.
     - ``mbist`` (writes every cycle on all ports, and one write swept over
       eight timings of the start)
     - covered
   * - R22
     - ``rst_cfg_n`` alone clears the AXI4-Lite registers asynchronously, and
       their outputs (enable, age limit, flush, MBIST run) change between
       ``clk_core`` edges at flops that are not in reset. Partitions can
       disagree on an MBIST abort.
     - serious
     - Both edges of ``rst_cfg_n`` are synchronized on ``clk_core``. The
       core copies of the controls are forced to their reset values at one
       ``clk_core`` edge, and the registers are cleared after that edge, so
       every partition sees the same abort in the same cycle.
     - ``reset_cfg`` and ``mbist`` at the ports, and the crossing probe of
       ``make probes``, which fails on the earlier RTL
     - covered
   * - R23
     - A core reset alone would clear a divider on ``rst_core_n``, cut a
       ``clk_cfg`` pulse short and stop the AXI4-Lite clock.
     - serious
     - None needed. The divider and ``clk_cfg_phase`` are reset only from
       ``rst_cfg_n`` through their own synchronizer.
     - ``reset_core`` (``rst_core_n`` 0.3 ns after a ``clk_cfg`` edge during
       a register write) and the pulse-width probe of ``make probes``
     - covered
   * - R24
     - Scan capture is timed in no mode. With ``test_mode`` high the mux
       bypasses the divider, so ``clk_cfg`` leaves move earlier by its
       clock-to-output delay, and a capture launch from a ``clk_cfg`` register
       can break hold at a ``clk_core`` flop repaired in ``func``.
     - serious
     - A fourth mode, ``capture`` (``test_mode`` 1, ``scan_en`` 0, both
       clocks at the shift period), is constrained at both levels, repaired
       by the flow and signed off.
     - sign-off timing in ``capture`` at both levels and corners
     - open. The top meets setup and hold in ``capture`` at every corner
       (run ``top-route-2``). The partition misses hold by 1.2 ps at the fast
       corner on one scan input in every mode, ``capture`` included (run
       ``zone-route-3``)
   * - R25
     - ``clk_cfg`` is a register output, so in zero-delay simulation the
       ``clk_cfg`` flops sample ``clk_core`` registers after those have
       taken their new values, one ``clk_core`` cycle earlier than timed
       hardware, where hold is met. RTL and zero-delay gate simulation both
       show the earlier behaviour.
     - moderate
     - Open. The values that cross from ``clk_core`` to ``clk_cfg`` should
       change only on ``clk_core`` edges where ``clk_cfg`` does not rise, so
       that both views agree.
     - none yet
     - open
