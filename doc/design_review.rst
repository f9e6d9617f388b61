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
       write, W R W R of one ID, and R W R of one ID with the AW one edge
       after the first AR), message model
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
       partition, which gives 30,752 cells (Yosys, hierarchy kept). The top's
       own logic is then planned at its synthesized size in the present flow,
       48,658 cells and 714,211 um2 (specification, section 1.2), and the
       strip of the frozen outline holds its cell area (specification,
       section 6.4).
     - sign-off size check of pwb_top (38,622 logic cells against 1.5 times
       30,000 in run ``top-route-2``), top floorplan (strip of 457.38 um at
       39.4% with 20% growth in run ``top-route-9``)
     - covered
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
     - pwb_zone global-route overflow by layer, then detailed routing (no
       overflow after placement and after the clock tree in run
       ``zone-route-2``, 34.8% of tracks after the tree and no router, DRC
       or antenna violation in run ``zone-route-3``)
     - covered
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
     - The ``clk_core`` values that ``clk_cfg`` flops read (status, error
       and MBIST fields, MBIST run clear) are copied in ``top_regs`` only at
       ``clk_core`` edges where ``clk_cfg`` does not rise, so RTL, zero-delay
       gate simulation and timed hardware sample the same value. A change at
       edge k is read by an AR taken at edge j when k <= j - 2.
     - ``power_up`` (a stray B moved from five cycles before to three cycles
       after the AR of an ERR_STATUS read), which fails on the earlier RTL
       with the error one cycle before and at the AR edge
     - covered

2 Review of the interface and register documents
================================================

The interface specification and the register map were reviewed independently
of their writing, from those two documents alone, by working out a test plan
from them. Each place where requests meet on one address or resource, and each
rule that a test needs, that the documents left open, ambiguous or
contradictory was raised as a finding, I1 to I27. Each finding was settled
against the RTL, with a directed simulation where reading was not enough, and
its outcome is now stated in the section of the interface specification (IS)
or the register map (RM) named for it. Findings I5 and I18 showed faults of
the design, which are described in section 2.2 with their fixes. The
documents state the fixed behaviour for both.

2.1 Findings
------------

The findings are listed in the following table with their outcome and the
bench run that covers each one.

.. list-table::
   :header-rows: 1
   :widths: 5 22 41 12 20

   * - ID
     - Question
     - Outcome
     - Section
     - Bench case
   * - I1
     - Two ports or IDs writing the same bytes
     - Separate fabric writes that complete in either order, even after the
       zone B of one. A byte ends with the fabric write that completes last.
       A write is ordered before later writes of other IDs or ports by a read
       of its port and ID whose AR is accepted no earlier than its AW.
     - IS 8
     - ``merge_stress`` and ``random`` (either value), ``review_order`` (the
       read fence, with the other port's write 0 to 200 cycles after the
       last R beat)
   * - I2
     - Which close timings let a later write of one ID merge
     - A segment merges when its line is open in its allocate-stage cycle,
       the closing cycle included. Edges per close cause (age a + AGE_LIMIT +
       2, FLUSH b - 1, never after an AR or the full rule). A line allocated
       in the cycle of a flush stays open.
     - IS 4.7
     - ``same_line`` and ``age_flush`` (data), ``review_lines`` (the age
       edge with the second write 1 to 14 cycles later, and the FLUSH edges
       of a merging and of a first write)
   * - I3
     - Visibility of a write that is not ahead of a read
     - Read data comes only from the fabric, per piece. A write whose AW is
       accepted before the AR or in its cycle is ahead, whatever the timing
       of its W beats, and the read returns it.
     - IS 4.4, 8
     - ``barrier`` (AW one cycle behind the AR), ``review_order`` (AW with
       the AR and W 20 cycles late, and AW one cycle behind)
   * - I4
     - Reads of other IDs behind a held read
     - Reads are held per ID, and other IDs are issued and returned first. The
       3 read slots and order credits of a port are shared by all IDs.
     - IS 4.3, 8
     - ``review_order``
   * - I5
     - Fabric B for a line in use, and the line a stalled write takes
     - The lowest free index of the previous cycle's table, usable from cycle
       k + 5 after a B at edge k. A B is taken only for a line whose fabric
       AW has been accepted, and an R only for a piece whose fabric AR has
       been accepted. Any other response is dropped and recorded (section
       2.2).
     - IS 4.7, 5.3, 9
     - ``errors`` (free lines) and ``review_faults`` (open line, AW waiting,
       read held behind the line, and an R beat for a piece whose AR
       waits), which fails on the RTL of the freeze
   * - I6
     - Zone B against the line's fabric B
     - Independent. The zone B can come before or after the fabric B and is
       OKAY whatever the fabric BRESP.
     - IS 4.2
     - ``review_order`` (zone B after a fabric SLVERR)
   * - I7
     - Register writes during MBIST
     - They take effect and do not disturb the run. Enable opens the AW and
       AR channels after the request. FLUSH closes nothing in a run, errors
       are recorded, and MBIST_FAIL reads 0 until done.
     - IS 10, RM 2.9
     - ``review_registers``
   * - I8
     - MBIST request during traffic, abort in the sampling window
     - Refused unless the bridge is idle in cycle b + 8, so a transfer that
       completes in time (a FIXED write) lets the run start. An abort before
       the start keeps lines and data. An abort by register reset wins over a
       refusal of the same cycle. A new request is handled at any time after
       the B of the write of 0.
     - IS 8, 10
     - ``mbist`` (writes swept over the closing, abort in the idle check),
       ``review_registers`` (the b + 8 boundary, with a FIXED write's B at
       b + 8 and b + 9)
   * - I9
     - MBIST timing at the ports
     - Ports closed from edge b, busy read from AR at b + 2, refusal at
       b + 12 and read from b + 14, done read from b + 2,592 (b + 2,590
       before the top registered the partitions' done flags).
     - IS 6, 10
     - ``mbist`` (close and done counts), ``review_registers`` (each edge
       from b, and the reads at b + 12 and b + 2,590 that do not see it yet)
   * - I10
     - Reset order, overlap and register pulses
     - Any order and overlap. The run bit reads 0 during a core reset and a
       write of 1 is ignored. Release edges r + 3 (fabric readies), r + 4
       (WREADY) and r + 5 (AWREADY, ARREADY) on all ports together.
     - IS 7, RM 2.8
     - ``reset_core`` and ``reset_cfg`` (each reset alone), ``review_resets``
       (both resets in traffic with a run request, released in either order
       0 to 20 cycles apart, and a run request during a core reset)
   * - I11
     - Register reset after a completed run
     - It ends the request as a write of 0 does. Before done it aborts, and
       in the done state it reopens the ports with mbist_done and MBIST_FAIL
       kept. MBIST_FAIL reads 0 after an abort.
     - IS 7, 10, RM 2.9
     - ``mbist`` (``rst_cfg_n`` in mid-run), ``review_registers`` (done
       state, and both aborts)
   * - I12
     - STATUS.idle after reset
     - Set at edge r + 6, read by an AR from edge r + 8.
     - IS 6, 7
     - ``age_flush`` (idle after reset), ``review_registers`` (STATUS with
       AR at r + 6 and at r + 8)
   * - I13
     - Register port readies after reset, and the handshake point
     - Readies first sampled high at edge r + 14, stated once. The next AW
       or W is taken at the ``clk_cfg`` edge after the B handshake at the
       earliest, and the next AR at the edge after the R handshake.
     - IS 6, 7
     - ``reset_cfg`` (bound of 16), ``review_resets`` (edge r + 14, and
       readies low at the B and R handshakes)
   * - I14
     - Leaving test mode
     - ``test_mode`` changes only with both resets asserted, and both are
       released before any transfer.
     - IS 3
     - ``reset_cfg`` (test mode round)
   * - I15
     - Response codes
     - Fabric RRESP passes unchanged, EXOKAY included. A fabric BRESP other
       than OKAY, EXOKAY included, sets write_error. Zone BRESP is SLVERR for
       FIXED and reserved-type writes.
     - IS 1, 9, RM 2.6
     - ``errors`` (FIXED, B error), ``review_order`` (BRESP 01, 10 and 11,
       RRESP 00 to 11 on both pieces of a read with nothing recorded, and a
       reserved-type write to an open line of its ID)
   * - I16
     - Error clear window and irq timing
     - A bit and irq are set at edge k + 2 after the fabric handshake. A bit
       set before edge b of the clear is cleared and one set at or after it
       is kept, and irq falls at edge b.
     - IS 9, RM 2.6
     - ``errors`` (events at both phases), ``review_registers`` (a stray B
       at b - 8 to b + 8 of the clear, with irq at every edge)
   * - I17
     - CTRL.enable and FLUSH against port events
     - The last AW or AR is accepted at edge b + 1. FLUSH closes the lines
       open in cycle b + 1, those of writes whose AW came at b - 2 or
       earlier, and none opened by an AW at b - 1 or later.
     - IS 4.6, RM 2.4
     - ``age_flush`` (enable, FLUSH sweep), ``review_registers`` (enable
       edges on all ports) and ``review_lines`` (FLUSH edges)
   * - I18
     - W beats accepted while the ports are closed to AW
     - While enable is clear, a W beat is accepted only when an accepted AW
       still owes it, so beats ahead of their AW wait at the port and the
       bridge reaches idle (section 2.2).
     - IS 4.1, 4.6, 8, RM 2.2
     - ``review_faults`` (quiesce with W ahead of AW), which fails on the
       RTL of the freeze
   * - I19
     - Age closing at the ports and AGE_LIMIT changes
     - Closed at edge a + AGE_LIMIT + 5, first fabric W beat no earlier than
       a + AGE_LIMIT + 16. The age counts also at limit 0, and a line past a
       new limit closes at edge b + 3.
     - IS 4.6, RM 2.3
     - ``age_flush`` (16 to 20 cycles after the AW and the limit),
       ``review_lines`` (the edge a + AGE_LIMIT + 16 at five limits, and
       limit changes)
   * - I20
     - Number of lines and allocation order
     - 32 lines, 0 to 31. A segment takes the lowest free index, and the
       forced close takes the lowest open one.
     - IS 4.7
     - ``merge_stress`` and ``same_line`` (every index used),
       ``review_lines`` (33 writes to 33 lines)
   * - I21
     - Terms, the full rule and the fabric write count
     - Terms defined in a table. A line is full when its 8-byte slots are
       covered by segment ranges, whatever the strobes. Each line touched
       reaches the fabric once, also the line a 128-byte WRAP burst enters
       twice.
     - IS 4.7
     - ``same_line`` (lines filled by halves), ``review_lines`` (WRAP and
       256-beat counts, and a full line with all strobes low)
   * - I22
     - Strobes outside the lanes of a beat
     - Ignored.
     - IS 4.1
     - ``review_lines``, reference model case ``model_strobes``
   * - I23
     - Conditions of the B latency bound
     - Stalls of earlier requests of the port count, ARs are counted in the
       ingress at the AW handshake, and Bs already waiting do not break the
       bound while BREADY is high from edge k.
     - IS 4.2
     - ``latency``, ``review_lines`` (0 to 3 B waiting)
   * - I24
     - Back-pressure limits
     - BREADY low: 2 B held, 10 one-line AWs and the beats of 2 writes, all
       but one beat of a third and 2 more. RREADY low can hold the port's
       writes once 3 reads hold their credits. fab_wready low stops every
       drain, and zone B go on while lines are found.
     - IS 5.1, 8
     - ``review_lines``
   * - I25
     - Arbitration start and bound
     - Lower inputs first after reset (zones 0, 2, 1, 3), AR round robin from
       port 0. At most 3 lines or 3 pieces of other ports ahead.
     - IS 5.1, 5.2
     - ``review_lines`` (first grants after a reset, and the bound of 3 for
       zones 0 and 3 against full traffic of the other ports, counted for a
       line from edge a + AGE_LIMIT + 16 and for a piece from the edge of a
       lone read's fabric AR)
   * - I26
     - Throughput window
     - Starts 300 cycles after the first fabric W handshake.
     - IS 5.4
     - ``throughput``
   * - I27
     - Illegal bursts and assertions
     - Only a WLAST that disagrees with AWLEN is asserted. An INCR write
       across 4 KB runs on and a read wraps in its page. A FIXED write never
       touches a line and is never ahead of a read.
     - IS 4.5, 8
     - ``errors`` (AWSIZE above 3, FIXED), reference model case
       ``model_illegal``, ``review_lines`` (INCR write across 4 KB, read
       behind a FIXED write of its ID, INCR read across 4 KB, and WLAST one
       beat early then one beat late, with the beats counted from AWLEN and
       the design's assertions held off for those two bursts)

2.2 Faults found
----------------

Two faults of the design were found by directed runs and are fixed in the RTL
after the freeze. Each is described below as found, followed by its fix.

I5, a stray fabric B frees a line in use. The top's tracker marks the entry
of {port, line} valid at the line's allocation event and tests only that flag
when a B arrives, so a B whose ID names a line that is open, closed,
draining, or in flight with its AW not yet accepted is taken as the line's
completion. A directed run sets ``AGE_LIMIT`` to 0 and writes one beat with
ID 1 to 0x1000_0100 on port 0, which opens line 0 and gets its zone B. A
fabric B with ID 0x00 is then presented while line 0 is open. The line-free
pulse follows 2 cycles after the B handshake, the partition's assertion that
only a closed line is freed fails, and ERR_STATUS stays 0. STATUS.idle reads
1 while the line still holds the data. A write with ID 2 to 0x1000_0200 is
then allocated line 0, and after a FLUSH only 0x1000_0200 reaches the
fabric, so the first write, answered OKAY, is lost. With ``fab_awready`` held
low so that the line's beats have gone ahead of its AW, the same B lets a new
write take line 0, two fabric writes with ID 0x00 are outstanding at once, and
the real B that follows is recorded as unexpected with ERR_ID 0x00. With a
read of ID 1 held behind that line, the stray B releases the read, whose
fabric AR leaves 4 cycles after the B and before the line's AW is accepted,
and the read returns the data from before the write. Only a fabric that
breaks AXI4 sends such a B, but IS 9 had promised that it is dropped and
recorded.

The allocation event now writes only the zone ID and epoch of the entry. The
entry becomes valid at the edge after the line's fabric AW handshake and is
cleared by its B, so a B that names a line with no write outstanding on the
fabric finds no entry. It is dropped, sets ERR_STATUS bit 1 with its ID in
ERR_ID, and changes no line, epoch count or held read. The read side had the
same gap, because a piece could take R beats from the cycle after its issue
into the AR registers, before its AR handshake. An R beat is now taken only
by a piece whose AR the fabric has accepted, and otherwise sets bit 2. Both
handshakes are registered before they mark an entry, and the entry read of
the B-to-release loop (specification, section 4.3) keeps its depth. The
bench case ``review_faults`` covers the three B cases and the R case.

I18, W beats keep the bridge busy while the ports are closed to AW. The
partition holds AWREADY and ARREADY low with ``CTRL.enable`` but takes W with
only the MBIST request as its enable. A directed run clears enable and then
presents a 4-beat write on port 0 with its W beats ahead of its AW. Two beats
are accepted, WREADY falls and the AW is never accepted. ``STATUS.idle``
stays 0, also after a FLUSH, and an MBIST request is refused. The quiesce of
the integration notes (section 4) then never reaches idle, and no memory
test can run until enable is set again and the AW is accepted.

Each partition now counts the W beats that its accepted AWs still owe. While
enable is clear, WREADY is high only while that count is above zero, so a
beat ahead of its AW waits at the port, and WREADY rises with AWREADY when
enable is set again. The enable reaches the partition up to two cycles after
the W channel reopens from a core reset or an MBIST request, so the W channel
ignores it for those two cycles to keep its release timing. A beat accepted
ahead of its AW in those cycles, or before a clear of enable took effect,
still waits until enable is set. With enable set, every ready is as before.
The bench case ``review_faults`` covers the quiesce with W ahead of AW.

The directed runs give the following results on the RTL of the freeze and on
the fixed RTL.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Run
     - RTL of the freeze
     - Fixed RTL
   * - B for open line 0
     - Line freed, assertion in ``zone_match``, ERR_STATUS 0, the first
       write never reaches the fabric
     - ERR_STATUS 0x2 and ERR_ID 0x00, the line stays open, both writes
       reach the fabric once
   * - B for line 0 with its AW waiting
     - Two fabric writes with ID 0x00 outstanding, the real B recorded as
       unexpected
     - ERR_STATUS 0x2 from the stray B, lines 0 and 1 written once each
       with one write of ID 0x00 outstanding at a time
   * - B for the line a read is held behind
     - Read released 4 cycles after the stray B, returns the old data
     - Read issued 4 cycles after the line's own B, returns the written data
   * - R for a piece whose AR waits
     - Beat returned as the first beat with RLAST, the read never completes
     - ERR_STATUS 0x4 and ERR_ID 0x03, the read returns the fabric data
   * - W ahead of AW with enable clear
     - 2 W beats accepted, STATUS.idle 0 after FLUSH, MBIST refused
     - No W beat accepted, STATUS.idle 1 after FLUSH, MBIST runs, the write
       completes after enable is set
