===================================
Tamega-PWB interface specification
===================================

1 Ports of pwb_top
==================

The bridge is seen through four AXI4 zone ports, one AXI4 fabric master, an
AXI4-Lite register port, two sideband outputs and the scan ports. The port
groups are listed in the following table with their clock, edge and timing
budget.

================  ==============================  ============  ========================  ================
Group             Ports                           Clock         Edge                      Budget
================  ==============================  ============  ========================  ================
Zone ports        zone<n>_*, n = 0 to 3           clk_core      south, below u_zone<n>    2.9 ns in and
                                                                                          out
Fabric master     fab_*                           clk_core      north, centred            3.6 ns in and
                                                                                          out
AXI4-Lite         cfg_*                           clk_cfg       west                      6.4 ns in and
                                                                                          out
Clock and resets  clk_core, rst_core_n,           none          west, southwest corner    asynchronous
                  rst_cfg_n                                                               resets
Sideband          clk_cfg_phase, irq              clk_core      west                      2.9 ns out
Test              test_mode, scan_en, scan_in,    clk_core      west, southwest corner    10 ns in shift
                  scan_out
================  ==============================  ============  ========================  ================

The AXI channels carry valid, ready, ID, address, length, size, burst, data,
strobe, last and response only. Exclusive access is not supported, so the
bridge never generates EXOKAY, and fabric read responses pass to the zone
unchanged (section 9). All outputs of ``pwb_top`` leave flops with an
asynchronous reset.

The signals of zone port n are given in the following table. Each of the four
ports has the same signals under the prefix ``zone<n>_``.

==================  ====  ======  ====================================================================
Signal              Dir   Width   Description
==================  ====  ======  ====================================================================
awvalid             in    1       write address valid
awready             out   1       write address ready
awid                in    4       write ID
awaddr              in    32      byte address of the first beat
awlen               in    8       beats minus one, 0 to 255
awsize              in    3       bytes per beat as a power of two, 0 to 3
awburst             in    2       FIXED (0), INCR (1) or WRAP (2)
wvalid              in    1       write data valid
wready              out   1       write data ready
wdata               in    64      write data
wstrb               in    8       byte strobes, bit i for byte lane i
wlast               in    1       last beat of the burst
bvalid              out   1       write response valid
bready              in    1       write response ready
bid                 out   4       ID of the write
bresp               out   2       OKAY, or SLVERR for a FIXED or reserved-type burst
arvalid             in    1       read address valid
arready             out   1       read address ready
arid                in    4       read ID
araddr              in    32      byte address of the first beat
arlen               in    8       beats minus one, 0 to 255
arsize              in    3       bytes per beat as a power of two, 0 to 3
arburst             in    2       FIXED (0), INCR (1) or WRAP (2)
rvalid              out   1       read data valid
rready              in    1       read data ready
rid                 out   4       ID of the read
rdata               out   64      read data
rresp               out   2       fabric response of the beat unchanged, or SLVERR for a FIXED burst
rlast               out   1       last beat of the zone burst
==================  ====  ======  ====================================================================

The signals of the fabric master are given in the following table.

==================  ====  ======  ====================================================================
Signal              Dir   Width   Description
==================  ====  ======  ====================================================================
fab_awvalid         out   1       write address valid
fab_awready         in    1       write address ready
fab_awid            out   8       {port[1:0], line[5:0]}, line 0 to 31
fab_awaddr          out   32      line address, 64-byte aligned
fab_awlen           out   8       always 3
fab_awsize          out   3       always 4 (16 bytes)
fab_awburst         out   2       always INCR
fab_wvalid          out   1       write data valid
fab_wready          in    1       write data ready
fab_wdata           out   128     beat k carries bytes 16k to 16k+15 of the line
fab_wstrb           out   16      strobes of the bytes written since the line was allocated
fab_wlast           out   1       fourth beat of the line
fab_bvalid          in    1       write response valid
fab_bready          out   1       high outside reset
fab_bid             in    8       ID of the write
fab_bresp           in    2       write response
fab_arvalid         out   1       read address valid
fab_arready         in    1       read address ready
fab_arid            out   8       {port[1:0], 2'b00, zone ID[3:0]}
fab_araddr          out   32      address of the first beat of the piece
fab_arlen           out   8       beats of the piece minus one, 0 to 7
fab_arsize          out   3       ARSIZE of the zone burst
fab_arburst         out   2       always INCR
fab_rvalid          in    1       read data valid
fab_rready          out   1       high outside reset
fab_rid             in    8       ID of the read
fab_rdata           in    128     read data, the lane of address bit 3 is used
fab_rresp           in    2       read response, passed unchanged to the zone beat
fab_rlast           in    1       last beat of a piece
==================  ====  ======  ====================================================================

``fab_wdata``, ``fab_wstrb`` and ``fab_wlast`` have meaning only while
``fab_wvalid`` is high, and then hold until ``fab_wready`` takes the beat.
While ``fab_wvalid`` is low they may change in any cycle.

The AXI4-Lite port, clocks, resets, sideband and test signals are given in the
following table.

==================  ====  ======  ====================================================================
Signal              Dir   Width   Description
==================  ====  ======  ====================================================================
cfg_awvalid         in    1       write address valid
cfg_awready         out   1       write address ready
cfg_awaddr          in    12      byte address, bits 11:2 select the register
cfg_wvalid          in    1       write data valid
cfg_wready          out   1       write data ready
cfg_wdata           in    32      write data
cfg_wstrb           in    4       byte strobes, only bit 0 is used
cfg_bvalid          out   1       write response valid
cfg_bready          in    1       write response ready
cfg_bresp           out   2       OKAY, or SLVERR for an unmapped address
cfg_arvalid         in    1       read address valid
cfg_arready         out   1       read address ready
cfg_araddr          in    12      byte address, bits 11:2 select the register
cfg_rvalid          out   1       read data valid
cfg_rready          in    1       read data ready
cfg_rdata           out   32      read data, 0 for an unmapped address
cfg_rresp           out   2       OKAY, or SLVERR for an unmapped address
clk_core            in    1       core clock, 140 MHz
rst_core_n          in    1       core reset, active low, asynchronous assertion
rst_cfg_n           in    1       register port reset, active low, asynchronous assertion
clk_cfg_phase       out   1       phase of clk_cfg (section 3)
irq                 out   1       high while any bit of ERR_STATUS is set
test_mode           in    1       scan and test clocking, low in func and mbist
scan_en             in    1       scan shift enable
scan_in             in    16      scan chain inputs, chain k at bit k
scan_out            out   16      scan chain outputs, chain k at bit k
==================  ====  ======  ====================================================================

2 Ports of pwb_zone
===================

The partition is a hard block, so its ports are specified here as well.
Its zone port ``zone_*`` has the signals of zone port n above. The other
ports run to the top and are listed in the following table. All outputs leave
a flop, and each input enters a flop or one level of logic before a flop. The
partition's port budgets are derived in section 6.3 of the specification.

==============  ====  ======  ========================================================================
Signal          Dir   Width   Description
==============  ====  ======  ========================================================================
clk_core        in    1       core clock
rst_core_n      in    1       core reset, synchronized inside the partition
drn_valid       out   1       drain beat valid
drn_ready       in    1       drain beat ready
drn_addr        out   26      address bits 31:6 of the line
drn_line        out   6       line index, 0 to 31
drn_data        out   128     beat k carries bytes 16k to 16k+15 of the line
drn_strb        out   16      strobes of the beat, 0 for bytes never written
drn_last        out   1       fourth beat of the line
ord_valid       out   1       order channel transfer, at most one per cycle, with no ready
ord_read        out   1       0 for an allocation event, 1 for an AR
ord_line        out   6       allocated line (allocation event)
ord_id          out   4       zone ID of the allocation event or AR
ord_addr        out   32      ARADDR (AR)
ord_len         out   8       ARLEN (AR)
ord_size        out   3       ARSIZE (AR)
ord_burst       out   2       ARBURST (AR), FIXED included. ord_addr to ord_burst are don't-care on
                              an allocation event.
ord_credit      in    1       one-cycle pulse, one AR credit returned
cpl_valid       in    1       one-cycle pulse, the fabric B of cpl_line has been processed and the
                              line is free
cpl_line        in    6       line that is freed
rdat_valid      in    1       read beat for this partition on the shared bus
rdat_data       in    64      zone beat, lane already picked
rdat_id         in    4       zone ID
rdat_resp       in    2       response of the beat
rdat_last       in    1       last beat of the zone AR
rdat_credit     out   1       one-cycle pulse per beat that moves from the read buffer into the R skid
ctl_enable      in    1       level, low holds AWREADY and ARREADY low
ctl_age_limit   in    8       age limit in clk_core cycles, 0 turns age closing off
ctl_flush       in    1       one-cycle pulse, close every open line
ctl_idle        out   1       every line free, nothing in ingress, match, merge or drain, no B or R
                              pending, read buffer empty
mbist_start     in    1       level, rising edge starts a run, falling before done aborts it
mbist_done      out   1       run complete, held while mbist_start stays high
mbist_fail      out   5       fail bit per macro (0 even low, 1 even high, 2 odd low, 3 odd high, 4
                              mask), held until the next start
test_mode       in    1       clock gate test enable and reset bypass
scan_en         in    1       scan shift enable
scan_in         in    4       scan chain inputs
scan_out        out   4       scan chain outputs, tied low in the RTL and connected by the flow
==============  ====  ======  ========================================================================

A line leaves on ``drn_`` as four beats, each a valid and ready handshake,
with the same ``drn_addr`` and ``drn_line``. Lines leave in closing order, and
the beats of one line are never interleaved with another line's. The
partition can send a beat every cycle while ``drn_ready`` stays high, with no
idle cycle between its lines. A closed line drains only after its allocation
event has been sent on ``ord_``. Allocation events and ARs appear on ``ord_``
in zone-port order. The partition starts with 3 order credits after reset and
sends an AR only while it holds one. The top starts with 8 read credits per
port and issues a piece of n beats only while it holds n of them.

Two outputs are tied low in the partition. ``zone_bresp[0]`` is 0 because the
bridge answers only OKAY or SLVERR, and ``ord_line[5]`` is 0 because 32 lines
need five index bits. The partition's timing view has no arc to either pin,
so the top's constraints hold both at 0 (specification, section 2.4).

3 Clocking at the ports
=======================

All ports but the AXI4-Lite port are sampled and driven on the rising edge of
``clk_core``. The AXI4-Lite port works on ``clk_cfg``, which is not a port of
the block. ``clk_cfg_phase`` is high in the ``clk_core`` cycle that ends with a
rising edge of ``clk_cfg``, which is every second cycle. A master clocked by
``clk_core`` takes AXI4-Lite handshakes and samples the ``cfg_*`` outputs only
at a ``clk_core`` edge that ends a cycle with ``clk_cfg_phase`` high, and
changes its ``cfg_*`` inputs only after such an edge, so that they are stable
for two ``clk_core`` cycles. ``clk_cfg`` and ``clk_cfg_phase`` keep running
through a core reset. While ``rst_cfg_n`` is low ``clk_cfg_phase`` is held
high. ``clk_cfg`` stops low six ``clk_core`` edges after ``rst_cfg_n`` falls,
so after a pulse shorter than 5 ``clk_core`` cycles it can still rise up to
edge r + 2, and it rises again at edge r + 5, with r as in section 7.
``clk_cfg_phase`` stays high up to the cycle that ends at edge r + 5, except
after a pulse of 2 ``clk_core`` cycles, when it can read 0 in the cycle that
ends at edge r + 3.

While ``test_mode`` is high, ``clk_cfg`` follows ``clk_core``, every
synchronized reset follows its pin directly and every clock gate passes the
clock, so the registers behind the gates load in every cycle. Zone and
fabric traffic is therefore not supported in test mode. ``test_mode`` may
change only while both resets are asserted, because the switch of the clock
mux can give ``clk_cfg`` a short pulse and a scan shift leaves every flop at
an arbitrary value. After ``test_mode`` falls, both resets are released
before any zone, fabric or register transfer. The AXI4-Lite port works in
test mode at the rate of ``clk_core``, with ``clk_cfg_phase`` held high.

4 Zone port
===========

4.1 Writes
----------

INCR and WRAP bursts of all legal lengths and sizes are combined, including
narrow and unaligned ones. Exactly the bytes whose WSTRB bit is set are
written, at the line and word that the beat's address selects. Strobe bits of
lanes outside the bytes that the beat's address and size cover are ignored. A
beat with WSTRB all low writes no byte, but its segment is matched and
allocated like any other, so a line may reach the fabric with all strobes low.

WREADY does not wait for AWVALID. Up to 2 W beats are accepted ahead of their
AW and wait in the W skid register. WREADY then stays low until the merge
stage takes beats, which it does once the AW has passed the allocate stage.
While ``CTRL.enable`` is clear, a W beat is accepted only when an AW that the
port has already accepted still owes beats, so a beat ahead of its AW waits
at the port until enable is set. The beats of an AW are counted from the
cycle after its handshake, so WREADY can be low for one cycle after an AW
taken with enable clear.

In the first two cycles in which WREADY is high after a core reset or an
MBIST request, it does not depend on the enable, which reaches the partition
only after them. A beat accepted ahead of its AW in those cycles, or before
a clear of enable takes effect (section 4.6), stays in the W skid register
until enable is set and the AW is taken. ``STATUS.idle`` reads 0 meanwhile,
so an MBIST request is refused.

AWREADY and ARREADY are low while their skid register is full, while
``CTRL.enable`` is clear, while an MBIST request holds the port closed
(section 10), and in reset. WREADY is low while the W skid register is full,
while ``CTRL.enable`` is clear and no accepted AW owes a beat, while MBIST
holds the port closed, and in reset. All ready outputs of the zone
port are registered, so each falls one cycle after its cause reaches the
partition. The cycles at which register writes reach the port are given in
section 4.6.

4.2 Write response and its latency bound
----------------------------------------

B (OKAY) leaves the zone port as soon as the last beat of the write is
buffered, before the line reaches the fabric. The zone B does not depend on
the line's fabric write. It can be handed over before or after that line's
fabric B, and it is OKAY whatever the fabric BRESP. The B responses of one
port are returned in AW order, whatever their IDs, because one pipeline serves
the port. A FIXED write is answered with SLVERR in the same order.

The latency is counted as follows. Let k be the ``clk_core`` edge at which the
later of the write's AW handshake and its last W handshake is sampled. Cycle 0
is the cycle that starts at edge k. BVALID for the write is high in cycle 6 or
earlier. With m the first edge at which BVALID is sampled high for that write,
the testbench reports the largest value of m - k - 1 over the ``latency`` run
as ``b_latency_max_cycles``, and it must be at most 6. A single-beat write
whose AW and W arrive together gives 4.

The bound holds for all writes, FIXED bursts included, while these
conditions hold from edge k to the B handshake:

* BREADY is high. B responses of earlier writes that are still waiting at
  edge k do not break the bound.
* Neither the write nor any earlier request of its port stalls in the match
  or allocate stage, because the requests of a port pass these stages in
  order. The stalls are a write to a line of its port and ID that is closed,
  draining or in flight, a segment that finds no free line, an AR without an
  order credit (section 4.3) and a full segment queue.
* At most one AR that the port accepted before the write's AW is still in the
  ingress when the AW is accepted. With the port's pipeline free, an AR
  leaves the ingress at the edge after its handshake.
* MBIST and reset are inactive.

4.3 Reads
---------

An AR closes every open line of its ID in its partition. It is then held at
the barrier until the writes of the same port and ID that are ahead of it
(section 4.4) have completed on the fabric, and is issued as pieces (section
5.2). Reads are held per ID, so a read of another ID of the same port is not
held for them and can be issued and returned first.

Each port has 3 read slots and 3 order credits, shared by all IDs and used by
held and released reads alike. A read takes its order credit in the match
stage and returns it when the AR handshake of its last piece is complete, or
when the last error beat of a FIXED read is sent. A fourth AR waits in the
match stage for a credit, and every later request of the port waits behind it
(section 8).

Read data of one ID is returned in AR order, and beats of different IDs may
interleave. RRESP is the fabric response of each beat (section 9), and RLAST
is high only on the last beat of the zone burst. A FIXED read is held and
released like any read of its ID, but no fabric read is issued. It waits only
for the pieces of its own ID that are outstanding, and then returns ARLEN+1
beats with RRESP SLVERR and RDATA 0, after the data of earlier reads of its
ID.

4.4 Order between reads and writes
----------------------------------

A write is ahead of a read of its port and ID when its AW was accepted before
the read's AR, or in the same cycle, because the partition takes an AW and an
AR of one cycle AW first. This holds whether or not the write's W beats have
arrived. The read closes the write's line and is held until the line's fabric
B, so it returns the written data, provided the fabric orders a read after a
completed write. A master must therefore not hold back the W beats of such a
write until the read's data has returned. A write whose AW is accepted after
the AR is not ahead of the read. Writes and reads of other IDs or other ports
are not ordered against the read.

Read data always comes from the fabric and never from a line in the bridge.
For a write that is not ahead of the read, each piece of the read (section
5.2) returns the bytes as the fabric holds them when it serves that piece, so
a read may return such a write in some of its pieces and not in others.

4.5 Illegal bursts
------------------

Masters must keep to the AXI4 rules on bursts (no 4 KB crossing, WRAP lengths
of 2, 4, 8 or 16 with an aligned address, sizes up to 3, AWLEN+1 W beats with
WLAST on the last). The partition handles three illegal write bursts as
follows:

* A write with the reserved burst type (3) is treated as FIXED. Its beats are
  discarded and it is answered with SLVERR.
* A WRAP write with an illegal length is treated as INCR.
* A write with AWSIZE above 3 is treated as size 3.

A read with the reserved burst type is treated as INCR.

The partition counts the W beats of a burst from AWLEN and does not use
WLAST. A WLAST that does not fall on the beat that AWLEN gives, so too few or
too many W beats, is flagged by an assertion in simulation, and later bursts
of the port then take the wrong beats. No other violation is flagged. An INCR
write that crosses a 4 KB boundary continues linearly into the next page,
while the pieces of an INCR read that crosses one wrap to the start of its
page. The outcome of any other violation, such as a WRAP burst with an
unaligned address, an illegal WRAP length or ARSIZE above 3 on a read, is not
specified.

4.6 Enable, flush and age
-------------------------

The effect of a register write at the zone port is counted from edge b of
the write (section 6) and is given in the following table.

==================  ================================================================================
Register write      Effect at the zone port
==================  ================================================================================
CTRL.enable 0       AWREADY and ARREADY are low from the cycle after edge b, so the last AW or AR is
                    accepted at edge b + 1.
CTRL.enable 1       AWREADY and ARREADY rise in the cycle after edge b, unless something else holds
                    them low.
FLUSH               The lines that are open in the cycle after edge b are closed. With the port's
                    pipeline free, they include the line of every write whose AW is accepted at edge
                    b - 2 or earlier, and no line opened by a write whose AW is accepted at edge b - 1
                    or later.
AGE_LIMIT           The new limit is compared from edge b + 1, and an open line whose age has
                    reached it is closed at edge b + 3, whatever the old limit was.
MBIST_CTRL.run 1    The zone ports close at edge b (section 10).
==================  ================================================================================

Clearing ``CTRL.enable`` stops new AWs and ARs and the W beats ahead of them.
Writes and reads that were already accepted complete, their W beats are still
accepted (section 4.1), and B and R continue.

Zone traffic is not stopped by a flush, so a write still in the pipeline, or
one that arrives later, opens a new line. Software that needs the bridge idle
clears ``CTRL.enable``, makes sure that no W beat waits without its AW,
collects every B and then flushes (integration notes, section 4).

A line is closed by age when nothing else closes it. Its age counts
``clk_core`` cycles from its allocation, also while ``AGE_LIMIT`` is 0, and
stops at 255. With ``AGE_LIMIT`` at L and the port's pipeline free, a line
allocated by a write whose AW is accepted at edge a is closed at edge
a + L + 5. Its first fabric W beat is sampled valid no earlier than edge
a + L + 16, and at that edge when its W beats came with or before the AW,
the drain, the arbiter and ``fab_awready`` are free, and each 2:1 arbiter
stage on the line's path last granted that line's side. Each stage whose last
grant went to its other input adds one cycle. An ``AGE_LIMIT`` of 0
leaves lines open until another rule of section 4.7 closes them. A register
reset sets ``AGE_LIMIT`` to 0x40, which the partitions follow as they follow
a write.

4.7 Lines and segments
----------------------

Each partition holds 32 lines of 64 bytes, with indices 0 to 31. The terms
used for the combining in this document are given in the following table.

=================  =================================================================================
Term               Meaning
=================  =================================================================================
segment            The part of one zone burst that falls in one line. An INCR burst gives one
                   segment for each line it touches, and a WRAP burst of up to 64 bytes gives one.
                   A 128-byte WRAP burst gives one to the end of its first line, one for the other
                   line and, when it did not start at its first line's boundary, a third one back
                   in its first line.
match stage        The stage in which a segment is compared with the tags of all lines, cycle 1
                   after the AW handshake when the port's pipeline is free.
allocate stage     The stage in which a segment's hit on an open line is taken or a free line is
                   allocated to it, and in which lines are closed, cycle 2 after the AW handshake
                   when the port's pipeline is free.
allocate           Take a free line for a segment that matches no open line of its address and ID.
merge              Write the beats of a segment into the line that it matched or was allocated.
segment queue      The 4 segments between the allocate stage and the merge stage, waiting for
                   their W beats.
written flags      One flag per 16-byte entry of a line, which marks the first write of an
                   allocation so that strobes of the line's previous use are cleared.
line states        Open, closed, draining, in flight and free (specification, section 3.4). A
                   closed line takes no more segments and drains in closing order. A line in
                   flight has left on the fabric and waits for its fabric B.
tracker            The entry of each write ID {port, line} in the top. The line's allocation event
                   writes its zone ID and epoch, and the entry is outstanding from the line's fabric
                   AW handshake until its fabric B.
epoch              Per port and ID, the lines allocated between two ARs, on which a held read
                   waits (specification, section 4.2).
=================  =================================================================================

A segment merges into an open line of its port, ID and line address when that
line is open in the cycle the segment is in the allocate stage, including the
cycle in which the line closes, and the line then drains after the segment's
beats. A segment whose line was closed in an earlier cycle, or is draining or
in flight, stalls until that line is freed and then takes a new line. A
segment of the same line and ID as the one just ahead of it in the allocate
stage takes that segment's line, so two back-to-back writes open one line.

A segment that needs a line takes the free line with the lowest index, which
is the line field of its ``fab_awid``. Free lines are picked from the line
table of the previous cycle, so a line freed by a fabric B handshake at edge
k can be allocated from cycle k + 5.

An open line is closed by the first of the following rules that applies:

1. Full. Each of its eight 8-byte slots lies whole within the address range
   of a segment that has merged into it. Strobes are not considered, so a
   line with all strobes low can be full, and a slot covered in parts by two
   segments does not count.
2. Age (section 4.6).
3. Read. An AR closes every open line of its ID in the cycle it is in the
   allocate stage. Every line opened by a write ahead of it in zone order is
   open by then.
4. Flush (section 4.6). A line allocated in the cycle in which the flush acts
   stays open.
5. No line free. A segment needs a new line, no line is free, and none is
   closed, draining or in flight. The open line with the lowest index is then
   closed.

When nothing else closes it, each line that a burst touches reaches the fabric
once, also the line that a 128-byte WRAP burst enters twice. With the port's
pipeline free, a later write of the same port and ID to an open line merges
into it when its AW is accepted no later than the edge given in the following
table, and otherwise opens a second line after the first line's fabric B. Edge
a is that of the AW that allocated the line.

================  ==========================================================
Line closed by    Later write merges if its AW is accepted by edge
================  ==========================================================
Age               a + AGE_LIMIT + 2
FLUSH             b - 1, with b the edge b of the FLUSH write
AR of the ID      never, for an AW accepted after the AR
Full rule         never, for an AW accepted after that of the write that fills the line
================  ==========================================================

5 Fabric master
===============

5.1 Writes
----------

Each line is written with one AW (``fab_awid`` = {port, line}, ``fab_awaddr``
= line address, AWLEN 3, AWSIZE 4, INCR) and four W beats. An entry that was
never written has strobe 0. With ``fab_awready`` high, the AW of a line is
valid in the same cycle as its first W beat. W beats do not wait for their AW,
and up to two AWs can wait for ``fab_awready`` while their beats go ahead. A
further line is held back until one of them is accepted. The beats of one
line are contiguous, and lines follow each other on W in AW order. Lines of
one partition leave in closing order. At most one line per fabric write ID is
outstanding, because a line is freed only by its B.

Each 2:1 stage of the arbiter alternates between its inputs when both hold a
line, and after reset it favours its lower-numbered input, so lines offered
by all four partitions at once leave for zones 0, 2, 1 and 3 in that order.
With ``fab_awready`` and ``fab_wready`` high, a line that is ready to drain
waits for at most 3 lines of other partitions. While ``fab_wready`` is low no
partition drains, since all share the W channel. Zone B responses continue
meanwhile for as long as segments find an open line of their address and ID
or a free line (section 4.7).

5.2 Reads
---------

The top cuts each released zone AR into pieces. A piece ends at a 64-byte
line boundary, at the wrap point of a WRAP burst, or after 8 beats, whichever
comes first. Each piece is issued as an INCR burst with the zone AR's size, the
address of its first beat and its beat count. All pieces of one AR share its
fabric read ID and are issued in order. The AR arbiter takes the ports in
round-robin order among those that have a piece ready and the read credits
for it, starting with port 0 after reset, so a port with a piece ready waits
for at most 3 pieces of other ports. A port issues at most one piece every 2
cycles. The 64-bit lane of each 128-bit R beat is picked by the beat's address
bit 3. The AR payload (``fab_arid``, ``fab_araddr``, ``fab_arlen``,
``fab_arsize``, ``fab_arburst``) may change while ``fab_arvalid`` is low, and
is held while ``fab_arvalid`` is high and ``fab_arready`` is low.

5.3 Responses
-------------

B responses may arrive in any order. R beats of one ID must arrive in AR order,
and beats of different IDs may interleave. ``fab_bready`` and ``fab_rready``
are high outside reset, because read data space is reserved before a piece is
issued. The fabric must keep to the AXI4 protocol.

A B is matched by its ID to the tracker entry of {port, line}, which is
outstanding from the edge after the line's fabric AW handshake until its
fabric B. An R beat is matched to the oldest piece of its port and ID whose AR
the fabric has accepted and which has not had its last beat. A read held at
the barrier, or a piece whose AR waits for ``fab_arready``, therefore has no
piece that a beat can match. Responses that find no outstanding entry or
piece are covered in section 9.

5.4 Throughput figure
---------------------

In the testbench's ``throughput`` run all four ports post full-line INCR
bursts (64-byte aligned, AWLEN 7, AWSIZE 3, all strobes set), and the fabric
model holds ``fab_awready`` and ``fab_wready`` high and returns each B. The
figure ``fabric_beat_pct`` is the number of fabric W handshakes in 2,048
consecutive cycles, times 100, divided by 2,048. The window starts 300
``clk_core`` cycles after the first fabric W handshake of the run. The figure
must be 100.

6 AXI4-Lite port
================

The register port is an AXI4-Lite slave on ``clk_cfg`` with a 12-bit address
and 32-bit data. Bits 11:2 of the address select the register and bits 1:0
are ignored. Its behaviour is as follows:

* AW and W may arrive in either order, and each is held until the other has
  arrived. BVALID is first sampled high at the second ``clk_cfg`` edge after
  the one that takes the later of AW and W, and RVALID at the first
  ``clk_cfg`` edge after the AR handshake.
* One write and one read are handled at a time. The next AW or W is accepted
  at the ``clk_cfg`` edge after the B handshake of the previous write at the
  earliest, and the next AR at the edge after the R handshake of the previous
  read.
* A write changes only fields of byte 0, and only when ``cfg_wstrb[0]`` is
  set, since all writable fields lie in bits 7:0.
* A mapped address is answered with OKAY. A write to a read-only register is
  ignored and answered with OKAY.
* An unmapped address (0x01C and 0x028 upward) is answered with SLVERR, its
  write is ignored and its read returns 0.
* The readies are low in reset and rise as given in section 7.

Edge b of a register write is the first ``clk_cfg`` edge at which its BVALID
is sampled high. The register takes its new value one ``clk_cfg`` cycle
before it, and the times at which a write acts on the rest of the bridge are
counted from it (sections 4.6, 9 and 10, and the register map).

A read accepted after the B of a write returns the value after that write.
When a read and a write are in progress at once, the read returns the value
from before or after the write, and the order is free. A value held in the
``clk_core`` domain (STATUS, ERR_STATUS, ERR_ID, MBIST_FAIL) that changes at
edge k is returned by every read whose AR is accepted at edge k + 2 or later.
A flush or an ERR_STATUS clear reaches the ``clk_core`` domain in the first
core cycle of its ``clk_cfg`` pulse and acts once. The register map is given
in the register map document.

7 Resets
========

The two resets can be asserted and released in any order, alone or
overlapping, also in the middle of traffic. While a reset is low, its effect
on each port is as given in the following table, and the logic of the other
reset keeps running.

==============  ========================================  ==========================================
Port            rst_core_n asserted                       rst_cfg_n asserted
==============  ========================================  ==========================================
Zone ports      AWREADY, WREADY, ARREADY, BVALID and      No effect, but CTRL and AGE_LIMIT return
                RVALID low. Transfers in progress are     to their reset values (enable set, age
                lost, so the zone masters must be reset   limit 0x40), which the partitions follow,
                with rst_core_n.                          and an MBIST request ends (section 10).
Fabric port     fab_awvalid, fab_wvalid, fab_arvalid,     No effect.
                fab_bready and fab_rready low.
                Transactions in progress are abandoned,
                so the fabric port must be reset with
                rst_core_n.
AXI4-Lite       No effect on the port. CTRL and           Every valid and ready low at once, and
                AGE_LIMIT keep their values, ERR_STATUS,  clk_cfg stopped low six clk_core edges
                ERR_ID and the MBIST status read as       after the fall. A transfer in progress
                cleared, and MBIST_CTRL.run reads 0.      is lost, so the master must be reset
                                                          with rst_cfg_n.
Sideband        irq low, clk_cfg_phase keeps running.     clk_cfg_phase held high, irq unchanged.
==============  ========================================  ==========================================

A core reset discards all buffered lines, including lines already answered
with B, clears the tracker, the epochs, the held reads, the read buffers,
ERR_STATUS, ERR_ID and the MBIST status and results, and ends a run. It
clears ``MBIST_CTRL.run`` by the second ``clk_cfg`` edge after ``rst_core_n``
falls. A write of 1 to it while ``rst_core_n`` is low is answered with OKAY
and ignored, so no run starts after the release, and so is one whose edge b
is at r + 5 or earlier, with r as defined below. One whose edge b is at r + 6
or later is a request. A register reset clears CTRL, AGE_LIMIT and
MBIST_CTRL, which ends an MBIST request as a write of 0 does. ERR_STATUS,
ERR_ID and the MBIST status and results live in the ``clk_core`` domain and
are kept. ``rst_cfg_n`` must be held low for at least 2 ``clk_core`` cycles
with ``clk_core`` running.

A register write in progress when ``rst_cfg_n`` falls is lost. A flush or
ERR_STATUS clear whose AW and W were both taken before ``rst_cfg_n`` fell may
act or not, and acts at most once. One whose AW or W was not yet taken never
acts. A register write while ``rst_core_n`` is low takes effect
in the ``clk_cfg`` domain, and its flush or ERR_STATUS clear has no effect.

No port accepts a transfer while the logic behind it is in reset, and every
ready output is low in the first cycle after its reset ends. Let r be the
first ``clk_core`` edge at which the reset pin is sampled high. The release is
then as given in the following table.

==============  ================================================================================
Reset           After the release
==============  ================================================================================
rst_core_n      ``fab_bready`` and ``fab_rready`` rise at edge r + 3. WREADY of every zone port
                rises at edge r + 4, and AWREADY and ARREADY at edge r + 5, on all four ports
                together, unless something else holds them low. With the ports idle,
                ``STATUS.idle`` is set at edge r + 6.
rst_cfg_n       The AXI4-Lite readies rise at edge r + 13, which is a ``clk_cfg`` edge, so the
                first handshake is at edge r + 15.
==============  ================================================================================

A master may present a transfer in the first cycle after either reset ends.
It keeps VALID high, and the transfer is accepted when READY rises and
completes as it would at any other time.

8 Requests that meet
====================

The outcome of each case where requests meet on one address or resource is
given in the following table. The order between two events that the table
calls free may differ from run to run.

==========================  ========================================================================
Case                        Outcome
==========================  ========================================================================
Writes of one port and ID   The later segment merges into the line, a byte written by both takes the
to one open line            later value, and the line reaches the fabric once. The edges up to
                            which a later write merges are given in section 4.7.
The same, in consecutive    As above. The second write hits the line that the first is allocating,
cycles                      and no second line is opened.
Write of one port and ID    The segment stalls until that line's fabric B has been processed, and
to a closed, draining or    then opens a new line, so the earlier data is written first. All later
in flight line              requests of the port wait behind it.
Write to a line that        A segment in the match stage when its line closes is treated as a write
closes as it is compared    to a closed line, and stalls as above. It never merges into the closing
                            line.
Hit in the cycle its line   A segment in the allocate stage when its line closes is merged, and the
closes                      line drains after the segment's beats, whatever closed it.
Writes of one port with     Each ID opens its own line. The lines are separate fabric writes, which
other IDs to one line       may complete in either order, even when the zone B of one was returned
                            before the other write was accepted. A byte written under both IDs
                            ends with the value of the fabric write that completes last.
Writes of different ports   As for other IDs. Ports are not ordered against each other. To order a
to one line                 write before later writes of other IDs or ports, the master reads with
                            the write's port and ID, with an AR accepted no earlier than the
                            write's AW, and waits for the last R beat, which is returned only after
                            the write's fabric B.
Read behind writes of its   The read closes every open line of its ID and is held until the writes
port and ID                 ahead of it (section 4.4) have their fabric B. A write whose fabric B is
                            an error counts as completed.
Read and write of one ID    The AW is taken first, so the write is ahead of the read. The read is
accepted together           held until the write's fabric B, even when the write's W beats come
                            later, and returns the written data.
Read behind writes of       The read is not held for them. Each piece returns the data that the
another ID or port          fabric holds when it serves that piece (section 4.4).
Write behind a read of its  The read does not wait for it. The write may complete on the fabric
port and ID                 before the held read is issued, so the read may return the new data.
Two reads of one port and   Released and returned in AR order, even when the writes ahead of the
ID                          second complete first.
Reads of different IDs      A read is not held for the writes or the held reads of another ID, and
                            may be issued and returned before them. Beats may interleave, and each
                            ID keeps its AR order. The order credits and read slots of the port
                            are shared by all IDs (section 4.3).
W ahead of AW               Up to 2 beats are accepted and held. While CTRL.enable is clear they
                            wait at the port (section 4.1). The latency bound counts from the later
                            handshake.
FIXED write                 All beats are accepted and discarded, B is SLVERR in AW order, and
                            nothing reaches the fabric or the lines. It neither merges into,
                            closes nor stalls on a line of its ID, and is never ahead of a read.
FIXED read                  Held and released in order like any read of its ID. No fabric read,
                            ARLEN+1 beats of SLVERR with RDATA 0.
Write with no free line     The segment stalls until a line is freed, and later requests of the port
                            wait. When no line is closed, draining or in flight, the open line with
                            the lowest index is closed.
AR without an order credit  The AR waits in the match stage, and the writes behind it wait too.
                            With RREADY low, the port's pieces stop for want of read credits, so
                            its reads keep their order credits, and once 3 are held the next AR and
                            every later request of the port wait.
BREADY low                  The port holds 2 B responses. It accepts the W beats of those 2 writes,
                            all but the last beat of the third, and 2 beats more, and at most 10
                            AWs of writes to one line each. Later ARs of the port wait behind
                            them. Other ports and the fabric go on.
Flush during traffic        Lines open in the cycle after edge b of the FLUSH write are closed
                            (section 4.6). Later segments open new lines.
CTRL.enable cleared during  Accepted writes and reads complete, and their W beats are still
traffic                     accepted. New AWs and ARs, and W beats ahead of them, wait.
Register read and write at  The order is free (section 6).
once
MBIST request during        The zone ports close at edge b of the run write. A transfer accepted
traffic                     before then that is still in the bridge in cycle b + 8 leads to a
                            refusal (section 10).
==========================  ========================================================================

9 Errors
========

The error cases and their outcomes are listed in the following table. Error
bits are sticky, are kept in the ``clk_core`` domain so that no single-cycle
event is missed, and raise ``irq``.

==========================  ==============================  ======================================
Event                       At the zone port                Recorded
==========================  ==============================  ======================================
Fabric B with BRESP other   Nothing, the zone already had   ERR_STATUS bit 0
than OKAY, EXOKAY included  OKAY. The line is freed and
                            counts as completed.
Fabric B whose ID has no    Nothing. The response is        ERR_STATUS bit 1
write outstanding on the    accepted and dropped.
fabric
Fabric R whose ID has no    Nothing. The beat is accepted   ERR_STATUS bit 2
piece outstanding on the    and dropped.
fabric
Fabric R with RRESP other   The beat carries that RRESP     not recorded
than OKAY                   unchanged, EXOKAY included.
FIXED or reserved-type      SLVERR (section 8).             not recorded
write, FIXED read
Unmapped register address   SLVERR, read data 0, write      not recorded
                            ignored.
==========================  ==============================  ======================================

An error is registered at edge k + 2, where k is the edge of its fabric
handshake, and ``irq`` rises at that same edge. ``irq`` is high while any bit
is set. One B response can set bits 0 and 1 together. Events in the same cycle
set all their bits. ERR_ID takes the fabric ID of an error that arrives while
ERR_STATUS is all clear, after any clear of the same cycle, and otherwise
keeps its value. When a B error and an R error arrive in that cycle, ERR_ID
takes the ID of the B. Which errors a clear removes, and when ``irq`` falls,
is given in section 2.6 of the register map.

A write is outstanding on the fabric from its AW handshake until its B, and a
piece from its AR handshake until its last beat. A B whose ID names a free
line, a line index of 32 or more, or a line that is open, closed, draining
or waiting for its AW to be accepted finds nothing outstanding. A dropped
response changes no line, epoch count or held read, so the line keeps its
data and the B that the fabric later returns for it completes it as usual. A
fabric that keeps to AXI4 never sends such a response.

10 Memory test
==============

A run is requested by writing 1 to ``MBIST_CTRL.run``. Counted from edge b of
that write (section 6), it proceeds as follows:

1. The run bit reads 1 from the write on. The top raises ``mbist_start`` at
   edge b - 1, which sets ``STATUS.mbist_busy`` and clears ``mbist_done``,
   ``mbist_refused`` and ``MBIST_FAIL``. The zone ports close at edge b, with
   AWREADY, WREADY and ARREADY low from then on, so the last zone transfer is
   accepted at edge b. A STATUS read whose AR is accepted at edge b + 2 or
   later returns ``mbist_busy`` 1 until the run is done, refused or aborted.
2. The top samples the bridge idle at edge b + 12, with the partitions as
   they were in cycle b + 8. If the bridge is busy, the request is refused at
   that edge. ``STATUS.mbist_refused`` is set, ``mbist_busy`` is cleared and
   the zone ports reopen. A STATUS read whose AR is accepted at edge b + 14
   or later returns ``mbist_refused`` 1. The run bit is cleared at edge
   b + 14, so a MBIST_CTRL read whose AR is accepted at b + 16 or later
   returns 0. A write of 1 that the register takes at b + 14 or earlier does
   nothing, and one that it takes at b + 16 or later is a new request.
3. Otherwise the partitions start their sequencers at edge b + 20, and their
   ``mbist_done`` rises at edge b + 2,587. The top registers the four done
   flags at edge b + 2,588. ``STATUS.mbist_done`` is set and ``mbist_busy``
   is cleared at edge b + 2,589, so a STATUS read whose AR is accepted at
   edge b + 2,591 or later, the first being b + 2,592, returns
   ``mbist_done`` 1.
   ``MBIST_FAIL`` then holds the 20 fail bits.
4. The run bit stays 1 and the zone ports stay closed until 0 is written to
   ``MBIST_CTRL.run``. ``mbist_done`` and ``MBIST_FAIL`` are held until the
   next request.

The bridge is idle in cycle b + 8 when every transfer accepted on a zone port
has had its last handshake (B, or R with RLAST) at edge b + 8 or earlier, no
W beat waits without its AW, and every line is free. A transfer accepted in
the last cycles before the ports close therefore leads to a refusal unless it
completes in time, as a FIXED write whose B is taken at once can.

Register writes during a request take effect as at any other time and do not
disturb the run. CTRL and AGE_LIMIT take their new values, and an enable of 1
opens the AW and AR channels only after the request ends. A FLUSH during a
run closes nothing, since every line is free. ERR_STATUS keeps recording
fabric errors, ``STATUS.idle`` reads 1 during a run, and ``MBIST_FAIL`` reads
0 from the request until done.

Writing 1 while a run is requested changes nothing. Writing 0 ends the
request. Before done it aborts the run, after which ``mbist_busy``,
``mbist_done``, ``mbist_refused`` and ``MBIST_FAIL`` read 0. After done it
reopens the zone ports with ``mbist_done`` and ``MBIST_FAIL`` kept. A register
reset ends the request in the same way. When the end of a request and the
refusal fall in the same cycle, which only a register reset can cause, the
abort is taken and ``mbist_refused`` reads 0. ``rst_core_n`` ends a run and
clears the request, so no run starts again by itself. A new request is
handled normally at any time after the B of the write of 0.

An abort before the sequencers start leaves the lines and their data as they
were. A run starts only when every line is free, so after a run, aborted or
complete, all lines are free and all written flags clear.
