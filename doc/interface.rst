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
strobe, last and response only. Exclusive access is not supported, so EXOKAY
is never returned. All outputs of ``pwb_top`` leave flops with an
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
bresp               out   2       OKAY, or SLVERR for a FIXED burst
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
rresp               out   2       fabric response of the beat, or SLVERR for a FIXED burst
rlast               out   1       last beat of the zone burst
==================  ====  ======  ====================================================================

The signals of the fabric master are given in the following table.

==================  ====  ======  ====================================================================
Signal              Dir   Width   Description
==================  ====  ======  ====================================================================
fab_awvalid         out   1       write address valid
fab_awready         in    1       write address ready
fab_awid            out   8       {port[1:0], line[5:0]}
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
fab_rresp           in    2       read response, passed to the zone beat
fab_rlast           in    1       last beat of a piece
==================  ====  ======  ====================================================================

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
drn_line        out   6       line index, 0 to LINES-1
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
through a core reset. During a register reset ``clk_cfg`` is stopped low and
``clk_cfg_phase`` is held high, and the first ``clk_core`` edge after the
release is a rising edge of ``clk_cfg``.

While ``test_mode`` is high, ``clk_cfg`` follows ``clk_core``, every
synchronized reset follows its pin directly and every clock gate passes the
clock, so the registers behind the gates load in every cycle. Zone and
fabric traffic is therefore not supported in test mode, and the ports must
be idle whenever ``test_mode`` changes. The AXI4-Lite port works in test mode
at the rate of ``clk_core``, with ``clk_cfg_phase`` held high.

4 Zone port
===========

4.1 Writes
----------

INCR and WRAP bursts of all legal lengths and sizes are combined, including
narrow and unaligned ones. Exactly the bytes whose WSTRB bit is set are
written, at the line and word that the beat's address selects. A beat with
WSTRB all low writes no byte, but its segment is matched and allocated like
any other, so a line may reach the fabric with all strobes low.

WREADY does not wait for AWVALID. Up to 2 W beats are accepted ahead of their
AW and wait in the W skid register. WREADY then stays low until the merge
stage takes beats, which it does once the AW has passed the allocate stage.
The partition counts the beats of a burst from AWLEN, and WLAST is checked
only by an assertion.

AWREADY and ARREADY are low while their skid register is full, while
``CTRL.enable`` is clear, while an MBIST request holds the port closed
(section 10), and in reset. WREADY is low while the W skid register is full,
while MBIST holds the port closed, and in reset. All ready outputs of the zone
port are registered, so each falls one cycle after its cause reaches the
partition.

4.2 Write response and its latency bound
----------------------------------------

B (OKAY) leaves the zone port as soon as the last beat of the write is
buffered, before the line reaches the fabric. The B responses of one port are
returned in AW order, whatever their IDs, because one pipeline serves the
port. A FIXED write is answered with SLVERR in the same order.

The latency is counted as follows. Let k be the ``clk_core`` edge at which the
later of the write's AW handshake and its last W handshake is sampled. Cycle 0
is the cycle that starts at edge k. BVALID for the write is high in cycle 6 or
earlier. With m the first edge at which BVALID is sampled high for that write,
the testbench reports the largest value of m - k - 1 over the ``latency`` run
as ``b_latency_max_cycles``, and it must be at most 6. A single-beat write
whose AW and W arrive together gives 4.

The bound holds for all writes, FIXED bursts included, while these
conditions hold from edge k to the B handshake:

* BREADY is high.
* No stall of the match or allocate stage holds the write (a closed, draining
  or in flight line of its address and ID, no free line, an AR waiting for an
  order credit, a full segment queue).
* At most one AR enters the match stage ahead of the write.
* MBIST and reset are inactive.

4.3 Reads
---------

An AR closes every open line of its ID in its partition. It is then held at
the barrier until the writes of the same port and ID that are ahead of it
(section 4.4) have completed on the fabric, and is issued as pieces (section
5.2). Read data of one ID is returned in AR order, and beats of different IDs
may interleave. RRESP is the fabric response of each beat, and RLAST is high
only on the last beat of the zone burst. A FIXED read is held and released
like any read of its ID, but no fabric read is issued. It returns ARLEN+1
beats with RRESP SLVERR and RDATA 0, after the data of earlier reads of its ID.

4.4 Order between reads and writes
----------------------------------

A write is ahead of a read of its port and ID only when both its AW and its
last W beat were accepted before the read's AR. The read then returns the
written data, provided the fabric orders a read after a completed write. AXI
gives no order between the read and write channels, so a write whose AW or
last W is accepted in the cycle of the AR or later may or may not be seen by
the read, and a master that needs the order waits for the B. Writes and reads
of other IDs or other ports are not ordered against the read.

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

A read with the reserved burst type is treated as INCR. The outcome of any
other violation, and of an illegal WRAP length or ARSIZE above 3 on a read,
is not specified.

4.6 Enable, flush and age
-------------------------

Clearing ``CTRL.enable`` holds AWREADY and ARREADY low. Writes and reads that
were already accepted complete, so W beats of accepted AWs, B responses and R
beats continue.

Writing 1 to ``FLUSH`` closes the lines that are open in the cycle after the
flush is registered in the partition. Zone traffic is not stopped by a flush,
so a write still in the pipeline, or one that arrives later, opens a new
line. Software that needs the bridge idle clears ``CTRL.enable`` and collects
every B before it flushes (integration notes, section 4).

A line is closed by age ``AGE_LIMIT`` + 2 ``clk_core`` cycles after its
allocation when nothing else closes it. An ``AGE_LIMIT`` of 0 leaves lines
open until they are full, read or flushed, or until a segment finds no free
line (specification, section 3.5). A register write reaches the partitions no
more than 4 ``clk_core`` cycles after BVALID of that write rises on the
AXI4-Lite port.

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
one partition leave in closing order, and each 2:1 stage of the arbiter
alternates between its inputs when both hold a line. At most one line per
fabric write ID is outstanding, because a line is freed only by its B.

5.2 Reads
---------

The top cuts each released zone AR into pieces. A piece ends at a 64-byte
line boundary, at the wrap point of a WRAP burst, or after 8 beats, whichever
comes first. Each piece is issued as an INCR burst with the zone AR's size, the
address of its first beat and its beat count. All pieces of one AR share its
fabric read ID and are issued in order. The AR arbiter takes the ports in
round-robin order among those that have a piece ready and the read credits
for it. The 64-bit lane of each 128-bit R beat is picked by the beat's address
bit 3. The AR payload (``fab_arid``, ``fab_araddr``, ``fab_arlen``,
``fab_arsize``, ``fab_arburst``) may change while ``fab_arvalid`` is low, and
is held while ``fab_arvalid`` is high and ``fab_arready`` is low.

5.3 Responses
-------------

B responses may arrive in any order. R beats of one ID must arrive in AR order,
and beats of different IDs may interleave. ``fab_bready`` and ``fab_rready``
are high outside reset, because read data space is reserved before a piece is
issued. The fabric must keep to the AXI4 protocol. Responses with an ID that
has nothing outstanding are covered in section 9.

5.4 Throughput figure
---------------------

In the testbench's ``throughput`` run all four ports post full-line INCR
bursts (64-byte aligned, AWLEN 7, AWSIZE 3, all strobes set), and the fabric
model holds ``fab_awready`` and ``fab_wready`` high and returns each B. The
figure ``fabric_beat_pct`` is the number of fabric W handshakes in 2,048
consecutive cycles of steady state, times 100, divided by 2,048. It must be
100.

6 AXI4-Lite port
================

The register port is an AXI4-Lite slave on ``clk_cfg`` with a 12-bit address
and 32-bit data. Bits 11:2 of the address select the register and bits 1:0
are ignored. Its behaviour is as follows:

* AW and W may arrive in either order, and each is held until the other has
  arrived. B is valid one ``clk_cfg`` cycle after both are held, and R one
  cycle after the AR handshake.
* One write and one read are handled at a time. The next AW, W or AR is
  accepted after the response of the previous one.
* A write changes only fields of byte 0, and only when ``cfg_wstrb[0]`` is
  set, since all writable fields lie in bits 7:0.
* A mapped address is answered with OKAY. A write to a read-only register is
  ignored and answered with OKAY.
* An unmapped address (0x01C and 0x028 upward) is answered with SLVERR, its
  write is ignored and its read returns 0.
* The readies are low in reset and rise 14 ``clk_core`` cycles (7
  ``clk_cfg`` cycles) after the release.

A read accepted after the B of a write returns the value after that write.
When a read and a write are in progress at once, the read returns the value
from before or after the write, and the order is free. A flush or an
ERR_STATUS clear reaches the ``clk_core`` domain in the first core cycle of
its ``clk_cfg`` pulse and acts once. An error registered at or after the first
``clk_cfg`` edge at which BVALID of the clearing write is sampled high is
kept. The register map is given in the register map document.

7 Resets
========

Each reset can be asserted alone, in the middle of traffic. Its effect on
each port is given in the following table.

==============  ========================================  ==========================================
Port            rst_core_n asserted                       rst_cfg_n asserted
==============  ========================================  ==========================================
Zone ports      AWREADY, WREADY, ARREADY, BVALID and      No effect, but CTRL and AGE_LIMIT return
                RVALID low. Transfers in progress are     to their reset values (enable set, age
                lost, so the zone masters must be reset   limit 0x40), which the partitions follow,
                with rst_core_n.                          and an MBIST run is aborted.
Fabric port     fab_awvalid, fab_wvalid, fab_arvalid,     No effect.
                fab_bready and fab_rready low.
                Transactions in progress are abandoned,
                so the fabric port must be reset with
                rst_core_n.
AXI4-Lite       No effect on the port. CTRL and           Every valid and ready low at once, and
                AGE_LIMIT keep their values, ERR_STATUS,  clk_cfg stopped low after its current
                ERR_ID and the MBIST status read as       pulse. A transfer in progress is lost,
                cleared, and MBIST_CTRL.run is cleared.   so the master must be reset with
                                                          rst_cfg_n.
Sideband        irq low, clk_cfg_phase keeps running.     clk_cfg_phase held high, irq unchanged.
==============  ========================================  ==========================================

A core reset discards all buffered lines, including lines already answered
with B, clears the tracker, the epochs, the held reads, the read buffers,
ERR_STATUS, ERR_ID and the MBIST status and results, and ends a run. A
register reset clears CTRL, AGE_LIMIT and MBIST_CTRL, and so aborts a run.
ERR_STATUS, ERR_ID and the MBIST status and results live in the ``clk_core``
domain and are kept.

No port accepts a transfer while the logic behind it is in reset, and every
ready output is low in the first cycle after its reset ends. After
``rst_core_n`` rises, the ready outputs of the zone ports rise no more than 8
``clk_core`` cycles later, unless something else holds them low, and
``fab_bready`` and ``fab_rready`` rise in the same time. After ``rst_cfg_n``
rises, the AXI4-Lite ready outputs rise no more than 16 ``clk_core`` cycles
later. A master may present a transfer in the first cycle after either reset
ends. It keeps VALID high, and the transfer is accepted when READY rises and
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
to one open line            later value, and the line reaches the fabric once.
The same, in consecutive    As above. The second write hits the line that the first is allocating,
cycles                      and no second line is opened.
Write of one port and ID    The segment stalls until that line's fabric B has been processed, and
to a closed, draining or    then opens a new line, so the earlier data is written first. All later
in flight line              requests of the port wait behind it.
Write to a line that        The write is treated as a write to a closed line, and stalls as above. It
closes as it is compared    never merges into the closing line.
Writes of one port with     Each ID opens its own line. The lines may reach the fabric and complete
other IDs to one line       in either order, so a byte written under both IDs ends with either
                            value.
Writes of different ports   As for other IDs. Ports are not ordered against each other.
to one line
Read behind writes of its   The read closes every open line of its ID and is held until the writes
port and ID                 ahead of it (section 4.4) have their fabric B. A write whose fabric B is
                            an error counts as completed.
Read and write of one ID    The order is free (section 4.4), and the read may or may not see the
accepted together           write. Within the partition the AW is taken first.
Read behind writes of       The read is not held for them and may return older data.
another ID or port
Write behind a read of its  The read does not wait for it. The write may complete on the fabric
port and ID                 before the held read is issued, so the read may return the new data.
Two reads of one port and   Released and returned in AR order, even when the writes ahead of the
ID                          second complete first.
Reads of different IDs      Beats may interleave, and each ID keeps its AR order.
W ahead of AW               Up to 2 beats are accepted and held. The latency bound counts from the
                            later handshake.
FIXED write                 All beats are accepted and discarded, B is SLVERR in AW order, and
                            nothing reaches the fabric or the lines.
FIXED read                  Held and released in order like any read of its ID. No fabric read,
                            ARLEN+1 beats of SLVERR with RDATA 0.
Write with no free line     The segment stalls until a line is freed, and later requests of the port
                            wait. When no line is closed, draining or in flight, the open line with
                            the lowest index is closed.
AR without an order credit  The AR waits in the match stage, and the writes behind it wait too.
Hit in the cycle its line   The hit is merged, and the line drains after the hit's beats, whatever
closes                      closed it.
Flush during traffic        Lines open when the flush arrives are closed. Later segments open new
                            lines.
CTRL.enable cleared during  Accepted writes and reads complete. New AWs and ARs wait.
traffic
Register read and write at  The order is free (section 6).
once
MBIST request during        The zone ports are closed first. A transfer accepted before they closed
traffic                     completes and keeps the bridge busy, so the request is refused (section
                            10).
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
than OKAY                   OKAY. The line is freed and
                            counts as completed.
Fabric B with an ID that    Nothing. The response is        ERR_STATUS bit 1
has nothing outstanding     accepted and dropped.
Fabric R with an ID that    Nothing. The beat is accepted   ERR_STATUS bit 2
has nothing outstanding     and dropped.
Fabric R with RRESP other   The beat carries that RRESP.    not recorded
than OKAY
FIXED or reserved-type      SLVERR (section 8).             not recorded
write, FIXED read
Unmapped register address   SLVERR, read data 0, write      not recorded
                            ignored.
==========================  ==============================  ======================================

One B response can set bits 0 and 1 together. Events in the same cycle set all
their bits. ERR_ID takes the fabric ID of an error that arrives while
ERR_STATUS is all clear, after any clear of the same cycle, and otherwise
keeps its value. When a B error and an R error arrive in that cycle, ERR_ID
takes the ID of the B. A new error wins over a clear of the same bit in the
same cycle. ``irq`` is high while any bit is set, and falls no more than 4
``clk_core`` cycles after BVALID of the write that clears the last bit.

10 Memory test
==============

A run is requested by writing 1 to ``MBIST_CTRL.run``, and proceeds as follows:

1. The run bit reads 1 from the write on. In the next core cycle the top
   raises ``mbist_start`` and sets ``STATUS.mbist_busy``, and clears
   ``mbist_done``, ``mbist_refused`` and ``MBIST_FAIL``. The zone ports close
   one cycle later, with AWREADY, WREADY and ARREADY low.
2. The top samples the bridge idle 13 cycles after ``mbist_start`` rises. If
   the bridge is busy, the request is refused. ``STATUS.mbist_refused`` is set,
   ``mbist_busy`` and the run bit are cleared, and the zone ports reopen.
3. Otherwise the partitions start their sequencers 21 cycles after
   ``mbist_start`` rose, and ``mbist_done`` of all four partitions rises
   2,588 cycles after it. ``STATUS.mbist_done`` is then set,
   ``mbist_busy`` is cleared and ``MBIST_FAIL`` holds the 20 fail bits, about
   2,600 ``clk_core`` cycles after the register write.
4. The run bit stays 1 and the zone ports stay closed until 0 is written to
   ``MBIST_CTRL.run``. ``mbist_done`` and ``MBIST_FAIL`` are held until the
   next request.

A transfer accepted before the ports closed completes and keeps the bridge
busy, so it leads to a refusal. Writing 1 while a run is requested changes
nothing. Writing 0 before done aborts the run, and so does ``rst_cfg_n``, which
clears the run bit. After an abort ``mbist_busy``, ``mbist_done`` and
``mbist_refused`` read 0. ``rst_core_n`` ends a run and clears the request, so
no run starts again by itself. After a run, aborted or complete, all lines are
free and all written flags clear.
