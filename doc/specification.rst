==========================
Tamega-PWB specification
==========================

1 Design
========

Tamega-PWB is the posted-write combining bridge of the zonal gateway SoC. It
takes ordered AXI4 writes from four zone ports (64-bit data, 32-bit address,
4-bit ID), gathers them into 64-byte lines and sends the lines to the SoC
fabric through one AXI4 master with 128-bit data and an 8-bit ID. Each write
is answered on its zone port with an early B response as soon as it is
buffered. Reads from a zone port pass a barrier that holds each read until
the earlier posted writes of the same port and ID have completed on the
fabric, whose write responses return in any order.

This specification is that of release 1.0, commit ``32d85e2``, which is not
signed off at the top (release notes, section 4).

The bridge is built in IHP SG13G2 for a 140 MHz core clock at the slow corner
(1.08 V, 125 C). It holds 20 SRAM macros and, at the present sizes, about
148,000 placed cells. The ports and registers are specified in the interface
specification and the register map.

1.1 Levels and instances
------------------------

The design has the two levels listed in the following table. The partition
holds the logic that serves one zone port, and is hardened once and placed
four times, all in orientation R0. The top holds the four instances, the
fabric master and the logic that the ports share.

=========  ========  ================================  ======================
Level      Module    Instances                         Macros
=========  ========  ================================  ======================
Partition  pwb_zone  u_zone0 to u_zone3, west to east  4 x 256x32, 1 x 256x16
Top        pwb_top   one                               the four partitions
=========  ========  ================================  ======================

The parameter ``LINES`` of ``pwb_zone`` is the number of 64-byte lines in each
partition's combine buffer, and is 32. At the first synthesis the partition RTL
gave 22,088 cells at 48 lines and 17,054 at 32 (16,033 without tie cells), so
32 is the value nearest the estimate. The top does not override it, so the
four instances are equal. Line indices are 6 bits wide at any value, and a bank
entry (line x 4 + beat pair) stays within the 256 words of a macro up to 64
lines.

1.2 Sizes
---------

The planned size of each level is its synthesized size in the present flow,
given in the following table. The figures are the cell statistics that Yosys
prints when ``make top-synth`` synthesizes the partition and then the top,
before scan replacement, clock tree and repair. They include the buffers that
synthesis inserts, and leave out the macros and the partition instances.

=========  ========  ======  ==========  ======  =======  ========  ========
Level      Module    Cells   Area (um2)  Flops   Buffers  First     Sign-off
                                                          estimate  limit
=========  ========  ======  ==========  ======  =======  ========  ========
Partition  pwb_zone  22,685  430,066     5,684   1,815    16,000    32,000
Top        pwb_top   48,658  714,211     6,992   11,349   15,000    30,000
=========  ========  ======  ==========  ======  =======  ========  ========

The five macros add 442,587 um2 to each partition. The sign-off size check
allows 1.5 times the limit, and counted 38,622 logic cells at the top in run
``top-route-2``.

The top's own logic is over three times its first estimate. At the first
synthesis, with the hierarchy kept and before buffering, it gave 33,495
cells, the largest units being ``top_epochs`` (14,130 cells),
``top_tracker`` (5,386), ``top_barrier`` (5,285), ``top_arbiter`` (4,552) and
``top_rdata`` (2,801). The tracker was then sized to 4 x ``LINES`` entries
and each epoch count to 6 bits, which gave 30,752 cells. The present flow
synthesizes the top flat, and its size in the table is the top's planned
size. The strip of section 6.4 is sized from the cell area that the
floorplan leaves, with scan flops in and the synthesis buffers removed. The
top carries its own ``LINES`` constant, which must equal the partition's
(design review R17).

2 Clocks, resets and modes
==========================

2.1 Clocks
----------

The two clocks are given in the following table. Both are generated or
entered at the top, and the partition has only ``clk_core``.

=========  ====================================================  ==========  ==========================
Clock      Source                                                Period      Use
=========  ====================================================  ==========  ==========================
clk_core   input port on the west edge at the southwest corner,  7.142 ns    everything but the
           where the SoC clock generator sits                                AXI4-Lite port and
                                                                             registers
clk_cfg    divide-by-2 register on clk_core in u_clocks, then    14.284 ns   top_regs and the AXI4-Lite
           the test clock mux u_cfg_clock_mux                                port
=========  ====================================================  ==========  ==========================

``clk_cfg`` is synchronous with ``clk_core``. The SDC creates it as a
generated clock (divide by 2 of ``clk_core``) on the output pin ``X`` of the
mux cell ``u_clocks/u_cfg_clock_mux/u_cell``, not on the divider register.
While ``test_mode`` is high the mux selects ``clk_core``, so all flops shift
on one clock.

The divider and ``clk_cfg_phase`` are reset only from ``rst_cfg_n``, never
from ``rst_core_n``, so ``clk_cfg`` keeps running through a core reset, and
the registers stay accessible. While ``rst_cfg_n`` is low ``clk_cfg_phase`` is
held high. The divider stops ``clk_cfg`` low at the end of a whole pulse, six
``clk_core`` edges after ``rst_cfg_n`` falls, so after a pulse shorter than 5
``clk_core`` cycles ``clk_cfg`` can still rise up to edge r + 2, and it rises
again at edge r + 5, with r the first edge that samples ``rst_cfg_n`` high
(interface specification, section 7). ``clk_cfg_phase`` stays high up to the
cycle that ends at edge r + 5, except after a pulse of 2 ``clk_core`` cycles,
when it can read 0 in the cycle that ends at edge r + 3.
``clk_core`` must run while ``rst_cfg_n`` is low. ``clk_cfg_phase`` is registered on
``clk_core`` as defined in section 3 of the interface specification, and is
held at 1 in test mode.

The ``clk_cfg`` flops never read a ``clk_core`` register that can change at a
``clk_cfg`` rising edge. Because ``clk_cfg`` is a register output, zero-delay
simulation would otherwise show them the value after that edge, one
``clk_core`` cycle earlier than the hardware. The status, error and MBIST
fields, the MBIST run clear and the end of the core reset are therefore
copied in ``top_regs`` only at
``clk_core`` edges where ``clk_cfg`` does not rise, and in every cycle in test
mode. A change at ``clk_core`` edge k is returned by a register read whose
address is taken at ``clk_cfg`` edge j when k <= j - 2.

2.2 Resets
----------

``rst_core_n`` is asserted asynchronously and released synchronously.
Both edges of ``rst_cfg_n`` pass two synchronizers on ``clk_core`` before
they reach the registers, because the AXI4-Lite registers drive ``clk_core``
flops that stay out of reset, and their outputs must change only at
``clk_core`` edges. The registers' reset and the port's release are then
synchronized on ``clk_cfg``. The core copies of
the register controls (enable, age limit, flush, clears, MBIST run) are
forced to their reset values from the third ``clk_core`` edge after
``rst_cfg_n`` falls, and the registers are cleared after that same edge.
Only the AXI4-Lite valids and readies and ``clk_cfg_phase`` follow
``rst_cfg_n`` at once. In ``test_mode`` the raw pins bypass the
synchronizers. What each reset does at the ports is given in
section 7 of the interface specification.

==========  ====================================  ======================================================
Reset       Synchronizers                         Resets
==========  ====================================  ======================================================
rst_core_n  u_clocks/u_core_reset_sync, then one  the clk_core domain: partitions, arbiter, tracker,
            register stage in each top unit, and  epochs, barrier, read routing, MBIST control and
            one synchronizer in each partition    status, sticky error bits, ERR_ID and irq
            on its rst_core_n pin
rst_cfg_n   u_clocks/u_phase_reset_sync and       top_regs and the AXI4-Lite port, the clk_cfg divider
            u_cfg_request_sync on clk_core, then  and clk_cfg_phase
            u_cfg_reset_sync and
            u_port_reset_sync on clk_cfg.
            u_port_reset_sync is cleared by the
            pin.
==========  ====================================  ======================================================

Each partition synchronizes its ``rst_core_n`` input so that it signs off alone
with that input asynchronous. The partitions take the top synchronizer's
output, and the top units take it through one register stage each, so that
no reset net crosses the die in one cycle. The top units leave reset one
edge after the synchronizer and the partitions one cycle after the top. The first allocation event leaves a partition at
least three cycles after its zone port becomes ready, which covers that
difference. ``rst_core_n`` is also the AXI reset of the zone ports and of the
fabric port, so the zone masters and the fabric port must be reset with it. A
core reset discards lines that were already acknowledged, which is why the
bridge is flushed before one (integration notes, section 4).

With the two stages at the top, the two in the partition and the registered
ready, WREADY rises at the fifth ``clk_core`` edge that samples ``rst_core_n``
high. In ``test_mode`` the pin reaches every flop directly, so WREADY rises at
the first such edge, and the rule that every ready is low in the first cycle
after reset does not apply. ``rst_core_n`` may be asserted and released while
``clk_core`` is stopped. The outputs then fall without a clock edge, and the
count above starts when the clock restarts.

2.3 Modes
---------

The three modes are listed below. The SDC files, limits and reports use these
names.

======  ============================================  ==================================================
Mode    Clock periods                                 Held by case analysis
======  ============================================  ==================================================
func    clk_core 7.142 ns, clk_cfg 14.284 ns          test_mode = 0, scan_en = 0
shift   clk_core 50 ns (20 MHz), clk_cfg follows it   test_mode = 1, scan_en = 1
        through the test mux
mbist   as func (MBIST at 140 MHz)                    test_mode = 0, scan_en = 0
======  ============================================  ==================================================

``mbist_start`` is held in no mode. The top raises it in the first cycle of a
request and drops it on a refusal, an abort or a write of 0, whatever the zone
traffic, and each partition uses it in the next cycle for its port readies,
its start counter and its sequencer start. Its path from ``top_mbist`` across
the strip to every partition is therefore timed at 140 MHz in func and mbist,
which time the same paths, and the partition budgets its ``mbist_start`` pin
as a top input (4.2 ns).

2.4 Timing exceptions of the top
--------------------------------

Each level is placed and repaired with a flow SDC of its own besides the
three mode SDCs. The flow SDC of the top holds ``test_mode`` at 0 as func and
mbist do, so that the reset bypass and the test clock path do not drive the
functional placement. Shift times them with ``test_mode`` at 1. The same
file leaves ``scan_en`` free, so that both inputs of every scan mux get hold
repair. From global routing on, the top's stages read ``flow_test.sdc``
after the flow SDC. It frees ``test_mode`` and holds the test clock mux on
its functional input, so that every repair after the tree also times the
reset bypass from both reset ports, at the bounds of shift and capture,
while the clocks and the register paths stay those of func.

The top's exceptions are listed in the following table. The partition bounds
its own 5.0 ns from its ``rst_core_n`` pin, and its timing view is written with
that pin cut.

.. list-table::
   :header-rows: 1
   :widths: 30 14 56

   * - Exception
     - SDC
     - Reason
   * - ``zone_bresp[0]`` and ``ord_line[5]`` of every partition held at 0 by
       case analysis
     - func, shift, mbist, flow
     - Every partition ties both low, because the bridge answers only OKAY or
       SLVERR and 32 lines need five index bits. The partition's view has no
       arc to either pin, which would leave the top endpoints behind them
       unconstrained. Each constant must go if the partition drives the bit.
   * - ``rst_core_n`` from the port to each partition's ``rst_core_n`` pin,
       3.0 ns maximum delay without clock latency
     - func, shift, mbist, flow, flow_test
     - The top's share of the reset path. It covers the top's wire of up to
       5 mm, on assertion and release.
   * - ``test_mode`` free, the test clock mux's select held at 0 by case
       analysis, and a false path from the ``test_mode`` port
     - flow_test
     - Every mode holds ``test_mode`` at one level, so no path starts at the
       port. The mux keeps the functional clocks, so the paths that
       ``test_mode`` opens are those of the reset bypass, which shift and
       capture time.
   * - ``scan_en`` and ``scan_in`` at the shift budget of 10 ns, with a
       7-cycle setup multicycle (hold 6)
     - flow
     - Every functional mode holds ``scan_en`` at 0, and the only mode in
       which ``scan_en`` changes is shift, whose 50 ns period is seven core
       periods (49.99 ns).
   * - False path to the partitions' ``scan_in`` pins
     - func, mbist
     - The view keeps the setup arc on ``scan_in`` whatever ``scan_en``
       holds, while with ``scan_en`` at 0 the chain is cut inside the
       partition. These paths are timed in shift.

3 Partition pwb_zone
====================

3.1 Units
---------

The partition contains the units below, one module per file. SRAMs, clock
gates and synchronizers are reached only through the wrappers
``pwb_sram_2p_256x32``, ``pwb_sram_2p_256x16``, ``pwb_clock_gate`` (on
sg13g2_slgcp_1, test enable on ``test_mode``), ``pwb_sync`` and
``pwb_reset_sync``.

============  ======================================================================================
Unit          Function
============  ======================================================================================
zone_ingress  two-entry skid registers with registered ready on AW, W and AR in and on B and R out,
              and a queue of the arrival order of AW and AR
zone_match    splits bursts into segments at 64-byte line boundaries, compares each segment with all
              tags, allocates free lines, decides closings and drives the order channel
zone_merge    a 4-segment queue, the written flags, and the bank and mask write registers. It issues
              the early B.
zone_drain    queues closed lines in closing order and reads each out as four 128-bit beats with
              their strobes, through 5 output slots
zone_rdata    buffers 8 read beats for the zone port, reserved by credits before the top issues a
              read piece
zone_mbist    March C- sequencer on the BIST ports of the five macros
============  ======================================================================================

3.2 Memories
------------

The five macros of a partition are listed in the following table. A fabric
beat k of a line is bytes 16k to 16k+15 of the line. The even bank holds the
zone beats with address bit 3 low (bytes 0 to 7 of each fabric beat) and the
odd bank those with bit 3 high.

============  ================================  ======================================================
Instance      Macro                             Contents
============  ================================  ======================================================
u_even_low    RM_IHPSG13_2P_256x32_c2_bm_bist   bytes 0 to 3 of each fabric beat
u_even_high   RM_IHPSG13_2P_256x32_c2_bm_bist   bytes 4 to 7
u_odd_low     RM_IHPSG13_2P_256x32_c2_bm_bist   bytes 8 to 11
u_odd_high    RM_IHPSG13_2P_256x32_c2_bm_bist   bytes 12 to 15
u_mask        RM_IHPSG13_2P_256x16_c2_bm_bist   byte-valid bits of the fabric beat, bit j for byte j
                                                (bits 7:0 even half, 15:8 odd half)
============  ================================  ======================================================

The word address of each macro is line x 4 + address[5:4], so one index
reads a whole fabric beat and its strobes. Port A of each macro only writes
and port B only reads for the drain. ``A_DLY`` and ``B_DLY`` are tied to 1.
Mask bits are written with the macro's bit mask, so a merge needs no read. A
written flag per entry, held in flops, marks the first write of an
allocation. That write rewrites the whole mask entry, which clears strobes
left from the line's previous use. The flags are cleared for the entries of
a line when it is allocated, and read and set per beat in merge, in beat
order. The drain sends zero strobes for an entry that was never written.

The mask macro stands at the far end of the column and is written one cycle
after the banks, so that only registered values travel to it. A drain read of
a line follows its last mask write by at least three cycles, and an assertion
checks that a drain read does not meet a merge write of the same entry. A write
on port A followed one cycle later by a read on port B of the same address is
assumed to return the new data, because the SRAM datasheet gives no rule
between the ports.

The SRAM read sets the partition's hardest path. Clock to DOUT is 5.25 to
5.56 ns at the slow corner, 5.84 ns with the 5% derate, against 6.94 ns after
uncertainty. Each read capture register therefore sits beside its macro pin
with no logic before it. SRAM input hold is up to 1.1 ns at the slow corner
and 0.64 ns at the fast corner, and is repaired with delay cells.

3.3 Write pipeline
------------------

The following table shows the uncontended pipeline of a single-beat write
whose AW and W arrive together. Cycle 0 starts at the edge that registers
the later of the AW handshake and the W handshake.

======  ==========  ====================================================================================
Cycle   Stage       Work
======  ==========  ====================================================================================
0       ingress     AW and W in their skid registers. The burst is split and its first segment is
                    loaded into the match register.
1       match       segment compared with all tags and with the segment in the allocate stage
2       allocate    hit resolved or free line allocated, tag written, closing decided, order channel
                    register loaded
3       merge       head of the segment queue and the W beat loaded into the bank write registers
                    beside the macro pins, mask entry prepared, B loaded into the B skid register
4       respond     BVALID high at the zone port. The banks are written at the end of the cycle and
                    the mask one cycle later.
======  ==========  ====================================================================================

Later beats of a burst whose line is known go from the segment queue
straight to merge, one beat per cycle. A burst that crosses a line boundary
enters the match stage as one segment per line, back to back. AW and AR enter
the match stage one per cycle in the order in which the zone port accepted
them, and an AW and an AR accepted in the same cycle are taken AW first.

The stages wait as follows:

* The match stage waits while the allocate stage is stalled. An AR waits in
  the match stage while the partition holds no order credit.
* The allocate stage waits while the matching line is closed, draining or in
  flight, while no line is free, and while the segment queue is full.
* Merge waits for a W beat. The last beat of a burst also waits for space in
  the B skid register.
* The drain waits until the head line has no pending segment, and for one of
  its 5 output slots.

A stall in the match or allocate stage holds all later requests of the port,
because one pipeline serves AW and AR in zone-port order. The latency bound of
6 cycles, its conditions and the figure that the testbench reports are given
in section 4.2 of the interface specification.

3.4 Line states
---------------

A line passes through the states in the following table.

==========  ========================================  ==================================================
State       Entered when                              Left when
==========  ========================================  ==================================================
free        after reset, or when cpl_valid names the  a write segment that misses is allocated to it
            line
open        a segment allocates it                    one of the closing rules of section 3.5 applies
closed      a closing rule applies                    its pending segments are merged, its allocation
                                                      event has been sent and it heads the closing
                                                      order, then it drains
draining    its first beat is read                    its fourth beat is accepted on drn\_
in flight   its last beat is accepted                 the top signals that its fabric B has been
                                                      processed (cpl_valid)
==========  ========================================  ==================================================

Each line has a count of the segments that have hit it and are not yet
merged. A hit raises the count in the allocate stage, so a line closed in the
cycle of a hit drains after the hit's beats. A line can drain only after its
allocation event has been sent on ``ord_``. The top writes the tracker entry
one cycle after the event, and a line allocated in cycle t cannot drain before
cycle t + 2, so the entry exists before the line's fabric B can return.

3.5 Closing rules
-----------------

An open line is closed by the first of the following rules that applies:

1. Full. Each of its eight 8-byte slots lies whole within the address range of
   a segment that has hit or allocated the line. Strobes are not considered,
   so a full line may carry low strobes, and a slot covered in parts by two
   segments does not count. A beat with all strobes low still allocates, so
   a line can reach the fabric with all strobes low.
2. Age. The age counts ``clk_core`` cycles from the allocation and is compared
   as age >= ``AGE_LIMIT``. A line allocated at edge e is closed at edge
   e + ``AGE_LIMIT`` + 2 when nothing else closes it. A new value therefore
   applies at once to lines that are already open, and a value of 0 turns age
   closing off.
3. Read. An AR in the allocate stage closes every open line of its ID, whatever
   the address.
4. Flush. A flush pulse closes the lines that are open in the cycle after the
   pulse is registered in the partition. Writes still in the pipeline may open
   new lines afterwards.
5. No line free. A segment needs a new line, no line is free, and none is
   closed, draining or in flight. Nothing would free a line in that case, so
   the open line with the lowest index is closed. The decision is registered
   and taken only if the case still holds one cycle later. Without this rule
   the port deadlocks with age closing off and all lines open (design review
   R16).

Closed lines drain in closing order, and lines closed in the same cycle drain
in ascending index.

3.6 Match rules
---------------

The match rules decide the cases where requests meet on one line.

* A segment matches an open line when both its line address and its zone ID
  equal the line's, and then merges into it.
* A segment whose line address and ID equal those of a closed, draining or in
  flight line stalls until that line is freed. Two writes of one ID to one
  line therefore never travel on the fabric at once.
* Open lines of one address with different IDs may coexist, and their order on
  the fabric is free.
* A segment that misses and finds no free line stalls until one is freed, or
  until rule 5 of section 3.5 closes one.

The match stage sees the line tables as the allocate stage leaves them in the
same cycle. A segment of the same line and ID as the segment in the allocate
stage takes that segment's line index and written flags. A line that the
allocate stage closes in that cycle (full, age, flush or an AR of its ID) is
treated as closed, and a line allocated in that cycle is not free. Two
back-to-back writes to one line therefore do not open two lines, and a write
does not merge into a line that closed as it was compared (design review R1 and
R15). The RTL registers the tag compare and the comparison with the allocate
stage separately and resolves both against the line state at the start of the
allocate stage, which gives the same result. The free line is picked from
registered state, so a line freed in one cycle can be allocated from the next.

FIXED bursts are not combined. Their writes are discarded and answered with
SLVERR, and their reads are answered with SLVERR beats without a fabric read.
INCR and WRAP bursts of all legal lengths and sizes are combined. The handling
of illegal bursts is given in section 4.5 of the interface specification.

3.7 Reads at the partition
--------------------------

An AR passes the match stage once, in order with the write segments, closes
every open line of its ID, and is sent whole on the order channel behind the
allocation events that preceded it. It is sent only while the partition holds
one of its 3 order credits. An AR without a credit waits in the match stage
and holds the writes behind it, so the order is kept. The credit returns as
an ``ord_credit`` pulse, which the partition registers before use, as it does
``cpl_valid``.

Read beats from the top enter an 8-beat buffer and leave through the R skid
register. ``rdat_credit`` pulses when a beat moves from the buffer into the R
skid register.

3.8 Memory test
---------------

``zone_mbist`` tests the five macros in parallel with March C- and solid data
(all 0 or all 1). Port A writes and port B reads. The elements are up w0, up
(r0, w1), up (r1, w0), down (r0, w1), down (r1, w0) and up r0. An element
that reads and writes spends two cycles on each address, read then write, so
the March takes 2,560 cycles. Each read is captured in a register beside the
macro pin before it is compared, and each macro has a sticky fail bit.

The partition starts its sequencer 21 cycles after ``mbist_start`` rises, and
only while its own ``ctl_idle`` is high. That is later than the top's idle
check (section 10 of the interface specification), so a refused request
does not reach the macros. The sequence is as follows:

1. ``mbist_active`` rises. The zone port is already closed, because its
   readies fall one cycle after ``mbist_start`` rises. Functional write and
   read enables drop one cycle after ``mbist_active`` rises, and the written
   flags are cleared while it is high.
2. Two cycles later ``bist_en`` rises. One more cycle passes with all enables
   low, and then the March runs.
3. After the March one cycle passes with all enables low, ``bist_en`` falls,
   one more cycle passes, and ``mbist_active`` falls.
4. ``mbist_done`` rises after the memories are released, and is held while
   ``mbist_start`` stays high. ``mbist_fail`` is held until the next start.

A run takes 2,567 cycles from the start of the sequencer to ``mbist_done``,
which is 2,588 cycles from the rise of ``mbist_start``. A fall of
``mbist_start`` before done aborts the run through the same exit guard. The
MEN and BIST_MEN inputs are thus low for one cycle on each side of each change
of BIST_EN, as the SRAM datasheet requires. A core reset during a run cannot
keep that rule, because all enables and ``bist_en`` drop together
asynchronously.

4 Top pwb_top
=============

4.1 Units
---------

The top contains the units below.

==============  ====================================================================================
Unit            Function
==============  ====================================================================================
top_arbiter     grants whole lines into the fabric AW and W in two levels, a registered 2:1 stage
                above u_zone1 (zones 0 and 1) and one above u_zone2 (zones 2 and 3), then a 2:1
                stage at the fabric port
top_tracker     4 x LINES entries, one per fabric write ID {port, line} in use (zone ID, epoch and
                valid), and the B input; a B whose line is LINES or more finds nothing outstanding
top_epochs      per port and zone ID, the current epoch, an allocated flag, and for each of 4 epochs a
                count of lines not yet completed, whose zero and one flags are decoded from it
top_barrier     3 read slots per port with their wait masks, released in order per port and ID into a
                queue per port, and the cutting of reads into pieces
top_read_issue  AR arbiter, read credits, order credits and the error beats of FIXED reads
top_rdata       routes fabric R beats onto one shared 64-bit bus with a valid per port
top_errors      sticky error bits, ERR_ID and irq in clk_core
top_regs        AXI4-Lite registers on clk_cfg
top_mbist       starts the four partition sequencers, registers their done flags on arrival and
                collects the 20 fail bits
top_clocks      instance u_clocks, which holds the reset synchronizers, the clk_cfg divider, the test
                clock mux and clk_cfg_phase
==============  ====================================================================================

4.2 Ordering bookkeeping
------------------------

The fabric write ID is {port[1:0], line[5:0]} and the fabric read ID is
{port[1:0], 2'b00, zone ID[3:0]}. The order channel of each partition carries
allocation events, which the top always accepts at a fixed latency, and ARs,
which need one of 3 credits per port. The top registers each transfer before
use.

Per port and zone ID, the top keeps a current epoch (modulo 4), a flag that is
set when a line is allocated, and a line count for each of the 4 epochs. A
count steps by one: up, bit b toggles when every lower bit is set; down, when
every lower bit is clear. Its zero and one flags are decoded from it. Commit
c22ae68 kept the one flag in a register and stepped the count with an adder;
``make epochs-proof`` proves the two forms equal in every reachable state. The
epoch rule is as follows:

1. An allocation event writes the tracker entry of {port, line} with the
   current epoch, increments that epoch's count and sets the flag.
2. An AR advances the current epoch by one only if the flag is set, and then
   clears the flag. Back-to-back reads therefore share an epoch, and an
   advance always lands on a free epoch, because held reads per port (3) are
   fewer than epochs per port and ID (4).
3. At its arrival the AR records a wait mask. It holds every epoch of its port
   and ID with a nonzero count, except the epoch that is current after the AR
   and an epoch that drains in that same cycle.
4. When a fabric B brings the count of an epoch to zero, a drain event clears
   that epoch from the masks of the reads of the port and ID. No drain event
   is sent when a new line enters that epoch in the same cycle.
5. The oldest held read of a port and ID is released in the cycle its mask
   becomes empty.

A read thereby waits only for the lines of its port and ID that were
allocated before it, and not for a write that reaches the top after it.
The message model checks this rule (section 11). The rule of the plan,
which released the head read when its own epoch and every older epoch count
zero, failed in the model, because a read could wait on writes issued after it
(counterexample M7, design review R14).

4.3 B-to-release loop
---------------------

A fabric write response updates its ID's count and releases the read held
behind it. The loop is timed as in the following table, in which edge k is
the edge that registers the B. The B input registers and the tracker sit
beside the fabric B pins.

========  ============================================================================================
Edge      Work
========  ============================================================================================
k         fab_bvalid, fab_bid and fab_bresp registered at the port (cycle 0)
k + 1     tracker entry registered with port, zone ID and epoch decoded, and the entry's valid cleared
k + 2     count updated, the held read released when its mask empties, and the
          line-free event (cpl) registered
k + 3     fab_arvalid high, when the AR channel is free
========  ============================================================================================

The tracker read has a separate cycle because the whole loop in one cycle
(tracker read, count select, decrement, zero test) does not fit 6.94 ns at
the slow corner.

4.4 Held reads and AR issue
---------------------------

Each port has 3 read slots, used by held and released reads alike. The port's
queue is its released slots, oldest first. A second read of the same ID is
released one cycle after the one ahead of it, and an AR with nothing to wait
for is released 2 cycles after its order-channel transfer is registered.
Release means that the read joins its port's queue, so a busy AR channel
delays the AR but not the release.

The top cuts each released AR into pieces. A piece ends at a 64-byte line
boundary, at the wrap point of a WRAP burst, or after 8 zone beats,
whichever comes first, so each piece fits the 8-beat read buffer. All pieces
of one AR share its epoch and its fabric read ID and are issued in order, so
they return in order. A read that has started keeps its port's head register
until its last piece is issued. The next piece is computed from that register
over two cycles, so a port issues at most one piece every 2 cycles.

The AR arbiter is a round-robin over the four ports. A piece is issued only
while its port holds as many read credits as the piece has beats, and each
``rdat_credit`` pulse returns one. The AR output is one register with a skid
register behind it. The order credit returns to the partition when the AR
handshake of the last piece completes, or when the last error beat of a FIXED
read is sent, at most one pulse per cycle per port.

A FIXED read waits until no piece of the same port and ID is outstanding on
the fabric, so its beats follow the data of earlier reads of that ID. It then
sends one SLVERR beat with data 0, each taking one read credit, at most one
every 2 cycles per port and only in a cycle when the read bus is free. Fabric beats have priority on the bus, and no new piece is
issued while an error beat waits for it.

4.5 Read data
-------------

``top_rdata`` tracks up to 8 outstanding pieces per port. Each fabric R beat is
taken by the oldest outstanding piece of its port with a matching ID, and the
64-bit lane is picked from the beat address that the piece tracks.
``rdat_last`` is set on the beat with RLAST of the AR's last piece. The shared
bus is registered one cycle after the R port register. An R beat with nothing
outstanding sets ERR_STATUS bit 2 and is dropped. Fabric read error responses
pass to the zone's RRESP and are not recorded.

4.6 Write arbitration
---------------------

Each arbiter stage holds two beats and has a registered ready. At the end of a
line the grant passes to the other source if it is valid, so each stage
alternates between its inputs when both hold a line, and lines follow each
other with no idle cycle. The fabric AW queue is 2 deep, so W can run up to
2 lines ahead of AW while ``fab_awready`` is low.

A stage's output register loads in every cycle in which it is free (empty,
or its beat taken), from the skid register when that is full and from the
granted source when not. Its load enable therefore depends on registered
terms alone, and not on the sources' valid, which arrives late from the
partitions. While ``fab_wvalid`` is low, ``fab_wdata``, ``fab_wstrb`` and
``fab_wlast`` carry the granted source's lines and have no meaning; while it
is high and ``fab_wready`` low they hold.

4.7 Errors and idle
-------------------

``top_errors`` keeps the sticky error bits, ERR_ID and ``irq`` in the
``clk_core`` domain, so no single-cycle event is missed. The events and their
precedence are given in section 9 of the interface specification.

The bridge idle (``STATUS.idle``) is a registered AND of the four partitions'
``ctl_idle`` and of the top's queues, stages and credit counters being as
after reset. The barrier, read issue and read data units register their own
busy terms first, so those reach ``STATUS.idle`` one cycle later than the
others. The partition terms still cover every transfer accepted before the
zone ports close, so the MBIST start check 13 cycles later is unchanged. ``mbist_start`` is one flop in ``top_mbist`` that fans
out to the four partitions.

5 Throughput
============

With all four ports posting full-line bursts and the fabric always ready, the
fabric W channel carries a beat every cycle, which is a line every four
cycles, or 2.24 GB/s at 140 MHz. Four zone ports can offer 32 bytes per cycle
against the 16 bytes per cycle of the fabric port, so the fabric port is the
limit. Each port receives a quarter of it when all four are busy, because
each 2:1 stage of the arbiter alternates between its inputs.

This needs three things of the design. A partition sends a drain beat every
cycle while ``drn_ready`` stays high, with no idle cycle between its lines.
The arbiter switches between lines with no idle cycle. A line always drains as
4 beats whatever its strobes, so partial lines cost the same fabric time as
full ones. The figure ``fabric_beat_pct`` that checks this is defined in
section 5.4 of the interface specification, and must be 100.

6 Floorplan
===========

The floorplan follows the data flow. Zone ports enter on the south edge of
each partition, lines leave on its north edge, and the top logic sits in a
strip along the north edge of the die, under the fabric pins. The sizes below
are derived from the synthesized cell areas and from the global-route
estimates of the placement runs.

6.1 Partition outline
---------------------

The partition width is set by the nets that pass the macro column, not by
cell area. The macros block Metal1 to Metal4 over their whole area and only
Metal5 crosses them, horizontally, so every vertical net beside the column
must run in the spine. The outline is derived in the following table.

================  ====================  ================================================================
Item              Value                 Derivation
================  ====================  ================================================================
Cells             467,845 um2           20,271 cells at the first placement, after scan replacement and
                                        removal of the synthesis buffers
Macros            442,587 um2           4 x 702.83 x 136.97 um + 419.95 x 136.97 um
Core width        1,132.32 um           2,359 sites of 0.48 um, for the macro column of 702.83 um flush
                                        east, its keep-out of 40 um and a spine of 389 um
Core height       1,621.62 um           429 rows of 3.78 um, for the macro column with its keep-outs
                                        and the logic band under it (section 6.2)
Utilization       51.6%                 947,115 um2 of cells, taps, scan flops and macros at the
                                        floorplan, over 1,132.32 x 1,621.62 um
Outline           1,138.08 x            core plus 6 sites (2.88 um) and one row (3.78 um) on each side
                  1,629.18 um
================  ====================  ================================================================

6.2 Partition arrangement
-------------------------

The five macros stand in one column in the northeast corner of the core,
flush with its north and east edges. The zone logic (ingress, match, tags,
merge, B and R) fills a band about 650 um high under the column along the
south edge, and the spine, 389 um wide, runs north along the west side to
the north pins. No logic lies north or east of the column, so a net between
two regions never has to cross a macro. All signal pins of these macros lie
on one long edge, so the bank macros face each other in pairs across shared
channels of standard-cell rows (lower macro MX, upper macro R0), and the mask
at the foot of the column faces the band. The column is listed below from
south to north, with positions in die coordinates (core coordinates are 2.88
um and 3.78 um less).

============  ======  ========  ==========  ============================================================
Instance      Orient  x (um)    y (um)      North of it
============  ======  ========  ==========  ============================================================
u_mask        R0      715.20    653.94      its pin keep-out, then u_even_low
u_even_low    MX      432.00    812.70      even channel, 120.1 um
u_even_high   R0      432.00    1,069.74    back-to-back gap, 21.79 um
u_odd_low     MX      432.00    1,228.50    odd channel, 120.1 um
u_odd_high    R0      432.00    1,485.54    the north core edge, 2.89 um away
============  ======  ========  ==========  ============================================================

Each macro has a placement keep-out of 40 um on its west side towards the
spine, and 10 um on its pin edge and on its back edge. The east edge is the
core's. A back-to-back gap is made of the two back keep-outs alone, because no
vertical wire can leave it past the macros. Each bank channel keeps 100 um of
rows between its pin keep-outs. The pocket west of ``u_mask`` and under
``u_even_low`` carries a hard placement blockage, since a cell there could be
reached only across a macro.

The bank and mask write registers and the read capture registers sit in these
channels beside the pins. Each bank channel carries about 270 wires along its
length to the spine (write data, strobes and addresses, 64 captured read bits,
the BIST inputs and the raw read data for the sequencer). Its 100 um of rows
give 476 tracks on Metal3 and Metal5, so the wires take 57% of them and leave
room for the registers' local nets. Drain beats therefore run west along the
channels and north through the spine.

During global placement each bank channel is held to 35% cell density and
the spine beside the column to 45%. The channels then keep their interface
registers and take no other logic, which the placer would otherwise pull in
from the band, and the spine keeps tracks for the wires between the band and
the north edge. Both limits are removed before legalization. A net that still
spans two compartments of the column gets a buffer at each channel mouth
after the clock tree, so that global routing sees the detour.

Every north pin lies west of the column, so no wire from a pin crosses it.
The edges are given in section 6.5.

With this arrangement the global-route estimate has no overflow on any
layer, both after placement and after the clock tree (run ``zone-route-2``).
The earlier arrangement, with the column in the middle of the east side,
overflowed by 4,705 (design review R18).

6.3 Partition port budgets
--------------------------

The partition signs off alone, with its port delays taken from the top's
budgets as in the following table. Each partition input comes from a top
flop or port, and each output goes to one.

============  ======================  =============================================================
Ports         Delay in and out        Derivation
============  ======================  =============================================================
zone\_*       3.2 ns (func, mbist)    the top's own 2.9 ns outside its pins, plus 0.3 ns for its port
                                      buffer row and the short wire up to the partition pin
all others    4.2 ns (func, mbist)    of 7.142 - 0.2 = 6.94 ns, the top takes 4.2 ns for clock to Q
                                      or setup and up to 2.5 mm of buffered strip wire, and the
                                      partition keeps 2.74 ns for one gate level or a flop and its
                                      pin wire
all ports     12 ns (shift)           the top's 10 ns outside its pins, plus 2 ns of its wire or
                                      lockup latch to any partition pin
============  ======================  =============================================================

6.4 Top and die
---------------

The four partitions stand in a row along the south edge, and the top logic
fills a strip along the north edge. The die is derived in the following table
by the top's floorplan step from the partition outline of section 6.1 (run
``top-route-3``).

==============  ========================  ==============================================================
Item            Value                     Derivation
==============  ========================  ==============================================================
South margin    45.36 um                  12 rows of zone port buffers, each below the partition pin
                                          that it feeds
West margin     100.32 um                 100 um rounded up to sites. It carries about 140 wires from
                                          the west pins north to the strip on Metal2 and Metal4 (418
                                          tracks), with the clock trunk and the repeater rows.
Channels        39.84 um                  the largest whole number of sites within 40 um. They carry no
                                          signal, because all partition pins are on the north and south
                                          edges.
Core width      4,772.16 um               100.32 + 4 x 1,138.08 + 3 x 39.84
Strip height    457.38 um                 121 rows, the frozen outline, which holds the cell term below
Core height     2,131.92 um               45.36 + 1,629.18 + 457.38
Core margin     25.44 um, 26.46 um        25 um rounded up to sites and rows
Die             4,823.04 x 2,184.84 um    ratio 2.21:1
==============  ========================  ==============================================================

The strip takes the 121 rows (457.38 um) of the frozen outline, because the
die area is a sign-off goal and chip integration plans with that outline. The
outline must hold the larger of a floor of 400 um, set for the partition-bus
wires (design review R12), and a cell term, rounded up to whole rows, and the
floorplan warns when it does not. The cell term is 1.2 x cell area /
(0.40 x core width), which places the top's own cells at a density of 40%
after 20% is added for the clock tree and timing repair. The cell area is
taken as the floorplan leaves it, with the synthesis buffers removed and
every flop counted at the size of its scan flop.

Until commit c22ae68 the cell term exceeded the outline: the top floorplan
check of the project read 34.4% of the strip at the floorplan and 41.3% with
the 20% growth in the closing run ``closing-2``. The epoch counts then lost
their registered one flags, which are decoded from the counts, and their
adders, which became toggle chains (section 4.2), and the top's cells at the
floorplan fell from 751,896 to 716,505 um2. The cell term is now 450.1 um, and
the check reads 32.8% and 39.4% at the outline (run ``top-route-9``). Routing
needs far less than the cells. Global route after the clock tree used 21.9% of the tracks on
Metal2 to Metal5 with no overflow (run ``top-route-2``, on the same strip).

The port buffers of the zone ports stand in the south margin, with each top
pin directly below the partition pin that it feeds. The fabric master, the
last arbiter stage, the tracker, the epochs and the barrier sit at the centre
of the strip, with the B input registers and the tracker beside the fabric B
pins. During global placement the fabric port registers are held in rows
under the ``fab_`` pins, and the ends of the strip above a 60 um band along
the partitions and the channels are blocked, so that the B-to-release loop
gathers at the centre. The centre's open window is sized for its seed
registers and their logic at 45% of its area (3,327 x 397 um), since at 55%
repair, the tree and hold buffers filled it to 60% to 90% by routing, and
routing markers gathered in its south band (closing run ``closing-7``). The
holds and blockages are released before timing repair, except for one
keep-out per partition: no top cell stands within 15 um of a partition's
north edge over the span of its pins (347 Metal2 pins in 408 um),
widened by 10 um on each side, so that those pins' wires leave the edge
before they meet the top's cell pins. The partitions are hard blocks on
Metal1 to Metal5, so top signals route only in the strip, the margins and
the channels.

The strip's read loop runs across it in one cycle, and the kit has its nand3
and nand4 gates in one drive strength only. Under the Liberty's 2.5 ns limit,
placement repair left such gates driving up to 140 fF of strip wire at 1.6 to
1.9 ns of transition. The top's flow constraints therefore hold every net to
1.0 ns through placement and the clock tree, so that repair buffers those
wires; on one floorplan the placement's worst setup slack went from -0.417 to
-0.093 ns (run ``top-route-9``). From global routing on, nets take the
Liberty's limit again, because nets from the south margin to the strip cross
a partition, where no buffer can stand. Sign-off keeps the Liberty's limit.

6.5 Pins by edge
----------------

The pins of both levels are placed on the edges in the following table.
Partition positions are measured from the west end of its north edge.

==========  ========================================  ==================================================
Level       Edge                                      Pins
==========  ========================================  ==================================================
Top         south                                     zone<n>_* (258 per port), below u_zone<n>, on
                                                      Metal2
Top         north                                     fab_* (410), centred at a pitch of 1.44 um, on
                                                      Metal4
Top         west, from the southwest corner           clk_core, rst_core_n, rst_cfg_n, test_mode,
                                                      scan_en, scan_in, scan_out, clk_cfg_phase, irq,
                                                      cfg_* (145 in all), on Metal3 at 0.84 um
Partition   south                                     zone_* (258)
Partition   north, 0 to 20 um                         clk_core, rst_core_n
Partition   north, 25 to 215 um                       ord_*, cpl_*, rdat_*, ctl_*, mbist_*, test_mode,
                                                      scan_en, scan_in, scan_out (166)
Partition   north, 225 to 427 um, west of the column  drn_* (179)
==========  ========================================  ==================================================

Signals use Metal1 to Metal5 at both levels. The partition grid uses Metal5 and
TopMetal1, and the top grid uses TopMetal1 and TopMetal2.

Each input of a hard block has an antenna diode beside its pin, because the
metal of the level above and the wire inside an SRAM are seen by neither
level's antenna repair. In the partition, a diode is placed beside each input
pin, beside each gate that an input drives and beside each SRAM input. In the
top, a diode is placed outside the partition beside each partition input and
beside each gate that a partition output drives, and beside each of the top's
own inputs that reaches a gate of the top and beside each such gate (placed by
the flow from commit c99229d on, and not yet in a routed top). A diode counts
only from the layer that joins it to the gate's metal, so each one stands next
to its pin.

7 Clock plan
============

The clock enters at the southwest corner and runs north through the west
margin to a trunk along the south edge of the strip, which taps each
partition's clock pin and the trees of the strip. The trunk has a buffer
every 500 um. The partition taps stand on the trunk's row, and the taps of
the strip's registers and of the divider, which stand away from it, hang on
branch buffers beside the trunk buffers, so that each trunk stage drives
the next trunk buffer and the row's partition taps alone. The path to the
farthest tap, the clock pin of ``u_zone3``, is about 5.2 mm at the present
outline, and the nearer taps are balanced to it. The budget is given in the following
table.

======================================  ========  ======================================================
Item                                    Budget    Note
======================================  ========  ======================================================
clk_core pin to a partition clock pin   3.0 ns    trunk and taps, balanced to u_zone3
partition clock pin to its sinks        1.6 ns    flops and macro clock pins, tight and checked at the
                                                  first placement
insertion at any flop or macro pin      4.6 ns    against the limit of 5.1 ns
skew over both levels                   0.7 ns    every flop and macro pin of the top and the four
                                                  partitions
======================================  ========  ======================================================

The skew is taken over the clock pins of every flop and macro on both clocks
(``clk_core`` and ``clk_cfg``) at both levels, timed flat with the
parasitics of both levels. The clock pin of the ``clk_cfg`` divider is the
root of ``clk_cfg`` in every mode, also in shift and capture, where
``test_mode`` selects ``clk_core`` at the clock mux and ``clk_cfg`` is not
defined. It is left out of the skew only if the divider launches no data to
another register in that mode, because no path is then timed between it and
the other sinks. The divider is kept off the scan chains, and
``clk_cfg_phase`` is loaded from a copy of the divider on ``clk_core``, so
the divider launches no data. Its insertion still counts against the limit.

The insertion of each sink of both levels is planned between 3.9 and 4.6
ns, which meets both limits. The routed design of release 1.0 (runs
``zone-route-10`` and ``top-route-12``, slow corner, extracted and flat)
has partition sinks between 3.942 and 4.685 ns and the top's flops and
latches up to 4.353 ns, so the insertion is 4.685 ns and meets its limit,
and the skew is 0.744 ns and misses it by 0.044 ns. The partition's own
tree spreads 0.623 ns flat (0.57 ns in its timing view, 1.220 to 1.793 ns),
from its MBIST capture registers to its tag registers, which is most of the
skew budget. Eight of those capture registers, on one leaf 580 um from its
mouth copy, were clocked 0.125 ns before any other register of the
partition, because the tree stage balances on the placement estimate,
which reads long clock wires slow. The partition's repair stage after
routing therefore puts buffers ahead of every leaf whose registers lie more
than 0.25 ns before the partition's median on the extracted design, about
one for each 0.15 ns of the gap. At the top, the repair stage pads the clock taps so that
the four partition pins arrive close together (0.12 ns apart in
``top-route-12``) and the top's registers lie within the partitions'
spread. The divider's clock pin is tapped early
by design, at 2.875 ns, so that the ``clk_cfg`` tree, which starts at the mux
output in the strip, is built into the same window as ``clk_core``. Paths
between the two clocks are timed as synchronous. The top is timed with the
clock latency of the partition from its timing view, and the project's flat
timing checks the two levels together.

8 Power grid and IR drop
========================

The partition grid has Metal1 rails on each row (0.44 um) and TopMetal1 straps
(2.2 um wide at a pitch of 75.6 um), which are the partition's supply pins. The
rails connect straight up to the TopMetal1 straps. Metal5 straps (2.0 um at a
pitch of 20 um) are drawn only over the SRAMs, where they cross the macros'
Metal4 supply pins. Metal5 straps over the standard-cell rows stopped the grid
generator with PDN-0179.

The top grid has a ring of TopMetal2 and TopMetal1 around the core,
TopMetal1 and TopMetal2 straps over the strip and the margins, and an upright
TopMetal2 column on each TopMetal1 supply pin of the partitions. Over the
partitions the top also draws a TopMetal1 strap on each partition pin, of the
same net and outline, so that the top's IR analysis counts that metal. The
supply is fed at five taps per rail on the TopMetal2 ring, where the SoC core
ring meets the block, and the analysis takes the taps alone as sources. The
grid is derived in section 8.1.

The IR-drop limit of 2% per rail at 1.25 times the peak workload's power is
shared between the levels as in the following table, since their drops add.
Static drop scales with current, so the limits checked at the workload's
power are the shares divided by 1.25. The peak workload is the testbench's
``merge_stress`` run.

==========  ====================  ==========================  ============================================
Level       Share at 1.25 x peak  Checked at workload power   Metal counted
==========  ====================  ==========================  ============================================
Top         1.4%                  1.12%                       TopMetal2 and TopMetal1 over the whole die,
                                                              including the columns over the partitions
Partition   0.6%                  0.48%                       from its TopMetal1 pins down to the rails
                                                              and the macro pins
==========  ====================  ==========================  ============================================

DC current density at 1.25 times the peak power is held under 70% of the
technology LEF limits in every grid wire and via, checked by a project script.

8.1 Top grid
------------

At the workload's power the block takes 259 mW, or 216 mA a rail at 1.20 V,
of which each partition takes 35.6 mA (42.7 mW) and the strip 73.6 mA. The
top's share of 1.12% is 13.4 mV. Signals stop at Metal5, so TopMetal1 and
TopMetal2 carry supply only. The kit allows both from 1.64 um (TopMetal1) and
2.0 um (TopMetal2) of width and space, and 25% to 70% of each layer in any
200 um window. It asks for 5 um between TopMetal2 lines wider than 5 um that
run side by side for more than 50 um (TM2.bR), and for slits in any plate
larger than 35 x 35 um (Slt.i). Every strap is therefore narrower than 35 um,
at least 5 um from the other net on TopMetal2, and covers at most 60% of its
layer. The partitions own TopMetal1 inside their outline, since their
abstract obstructs the layer, so over them the top has TopMetal2 alone.
TopMetal2 meets the kit's minimum density with the straps alone (52% of the
die). TopMetal1 covers about 19%, so it needs fill, in the strip from the top
and inside the partitions from the partition.

The grid is derived in the following table.

================  ==========================  ==================================================================
Element           Size                        Derivation
================  ==========================  ==================================================================
Partition         TopMetal2, 20 um wide on    A partition pin (2.2 um of TopMetal1, 1,629.18 um long) is 15.6
columns           each partition pin, 15 a    ohm end to end. Fed from the strip alone, its share of 2.4 mA
                  net in each partition       would drop 18 mV, which was most of the 19.2 mV that the earlier
                                              grid left over ``u_zone2``. A 20 um column is 1.18 ohm, so pin and
                                              column together drop 1.3 mV. The columns leave 17.8 um between
                                              the nets and cover 53% of TopMetal2 over the partitions.
Column vias       TopVia2, one row of 0.9 um  The only cut that fits the 2.2 um pin with 0.5 um of enclosure.
                  cuts at 1.96 um along the   Vias of five cuts show the analysis a connection every 9.8 um.
                  whole pin
Strip TopMetal1   4 um at 16 um per net       Via stacks reach the Metal1 rails every 16 um per net, where
                                              40 um let the rails reach 95% of their limit. Stacks have at most
                                              four cuts a level, so their pads on Metal2 to Metal5 are 1.5 um
                                              wide and block 18% of the vertical tracks, against 19% for the
                                              3.9 um pads at 40 um. The straps cover 50% of the layer, 4 um
                                              apart.
Strip TopMetal2   15 um at 50 um per net      Spreads each tap's current along the strip at 0.048 ohm a square
                                              per net, with 10 um between the nets and 60% of the layer.
Band at the       no horizontal TopMetal2     The columns run 20 um into the strip, where they take the strip's
partitions        from 5 um below to 25 um    TopMetal1 straps of their net with TopVia2, and stay 5 um clear
                  above the partitions        of the horizontal straps. A 20 um column always covers a strap of
                                              its net at a pitch of 16 um.
Ring              9 um, 5 um apart, 2 um off  Fills the core margin of 25.44 um (2 + 9 + 5 + 9 = 25 um). Each
                  the core                    side of a tap carries at most 34 mA at 1.25 times the workload's
                                              power, 24% of the TopMetal2 limit (run top-route-22).
Taps              20 x 9 um on the ring,      See below. A north tap carries up to 73.5 mA at 1.25 times the
                  five a rail                 workload's power (run top-route-22), which needs 7 um of
                                              TopMetal2 at 70% of the limit.
================  ==========================  ==================================================================

The drop that is left is set by the spreading of each tap's current from the
ring into the strip, not by the straps' length. The current leaves the ring
through the TopMetal1 straps beside the tap, and the Metal1 rails under them
carry part of it. Those rails also feed the cells in the rows beside the
ring, and they are loaded most where those rows are full. Below the fabric
port, in the middle of the north edge, the read data unit and the port
buffers fill about 60% of the rows within 40 um of the ring, against 35% at
3/8 of the width and none at the ends. A tap
over the middle drove the rails beside it to 69% of their limit, and to
115% when it was one of three on the north edge. The block is therefore fed
at four taps a rail on the north edge, at the middle of each quarter of the
width (1/8, 3/8, 5/8 and 7/8), and one at the middle of the south edge. The
south tap carries little, because the partitions are fed from the strip, but
it feeds the south margin and the ring. Chip integration must connect the SoC
core ring to all five taps of each rail.

The grid was checked on the placed top with OpenROAD's static analysis, fed at
the taps alone, with 89.3 mW spread over the strip's cells by area and each
partition at 42.7 mW (``scripts/grid_probe.tcl`` on the detailed placement of
commit ``3fd7dcc``). The figures at the workload's power, and the rails at
1.25 times that power, are given in the following table.

=========================================  ==========  ==========  ===============================
Taps a rail                                VDD drop    VSS drop    Metal1 rails of limit, VDD, VSS
=========================================  ==========  ==========  ===============================
Ten, north at 1/16 to 15/16, south at      0.39%       0.31%       33.4%, 34.5%
3/10 and 7/10
Five, north at 1/10, 1/2 and 9/10, south   0.81%       0.68%       125%, 77.5%
at 3/10 and 7/10
Five, north at 1/6, 1/2 and 5/6, south at  0.74%       0.63%       115%, 71.2%
1/4 and 3/4
Five, north at 1/8, 3/8, 1/2 and 7/8,      0.63%       0.54%       69.1%, 54.9%
south at 1/2
Five, north at 1/8, 3/8, 5/8 and 7/8,      0.62%       0.49%       35.0%, 35.4%
south at 1/2 (this grid)
=========================================  ==========  ==========  ===============================

8.2 Grid at 1.25 times the peak power
-------------------------------------

.. include:: results_tables.rst
   :start-after: .. results-grid-begin
   :end-before: .. results-grid-end

9 Test structure
================

Full scan is inserted in the flow of each level, with the scan ports declared
in the RTL. Every flop is replaced by a scan flop at the floorplan, before
the grid is built. Each partition has 4 chains, stitched by location after
global placement and cut to equal length. The partition RTL ties ``scan_out``
low, and the flow connects it. A synchronizer's first stage is always
followed by its own second stage in a chain.

The top has 16 chains. Top chain k (0 to 15) enters at ``scan_in[k]``, runs
through chain k mod 4 of partition k div 4, and then through a segment of top
flops to ``scan_out[k]``. The top segments are sized so that all 16 chains
are within a few flops of each other. A lockup latch (sg13g2_dllrq_1, reset
tied off) is placed where a chain leaves a partition for the top, and where
it passes between the ``clk_cfg`` and ``clk_core`` branches.

While ``test_mode`` is high, each ``pwb_clock_gate`` passes the clock
(``test_enable`` on ``test_mode``), the test mux puts ``clk_core`` on the
``clk_cfg`` branch, and the synchronized resets are bypassed by the raw
``rst_core_n`` and ``rst_cfg_n``. Shift runs at 20 MHz.

The macros are tested by the four ``zone_mbist`` sequencers (section 3.8),
which run together in mode ``mbist`` at 140 MHz and are started and read
through the AXI4-Lite registers.

10 Sign-off targets
===================

The targets that the design is signed off against are listed below. They stand
in the sign-off limits of the two levels, and those that the sign-off command
does not measure are checked by scripts of the project.

============================  ================================================  ========================
Target                        Value                                             Checked by
============================  ================================================  ========================
Core clock                    7.142 ns (140 MHz) at the slow corner, 1.08 V     sign-off timing
                              and 125 C
Configuration clock           14.284 ns (70 MHz)                                sign-off timing
Scan shift                    50 ns (20 MHz)                                    sign-off timing, shift
MBIST                         7.142 ns                                          sign-off timing, mbist
Corners                       slow with maximum RC, fast with minimum RC, in    sign-off timing
                              all modes
Uncertainty                   0.2 ns setup, 50 ps hold                          sign-off timing
On-chip variation             5% early and late                                 sign-off timing
Zone port delays              2.9 ns in and out                                 sign-off timing
Fabric port delays            3.6 ns in and out                                 sign-off timing
AXI4-Lite delays              6.4 ns in and out, on clk_cfg                     sign-off timing
clk_cfg_phase and irq         2.9 ns                                            sign-off timing
Test ports in shift           10 ns in and out                                  sign-off timing
Partition port delays         as section 6.3                                    sign-off timing of the
                                                                                partition
Cells                         at most 32,000 in a partition and 30,000 in the   sign-off size
                              top's own logic
Clock insertion               at most 5.1 ns at any flop or macro pin           project script
Clock skew                    at most 0.7 ns across the hierarchy               project script
Flat timing                   setup and hold met across both levels             project script
Partition utilization         53% +- 3% at the floorplan                        CI floorplan check
Channels between partitions   at most 40 um                                     top floorplan step
                                                                                (not in CI)
Die                           rectangle of about 2:1                            top floorplan step
                                                                                (not in CI)
Pins, layers, macros          edges of section 6.5, signals on Metal1 to        CI floorplan check
                              Metal5, macro orientations of section 6.2
Static IR drop                2% per rail at 1.25 x peak power, 1.12% top and   sign-off IR
                              0.48% partition at the workload's power
Current density               under 70% of the technology LEF limits at 1.25 x  project script
                              peak power
B latency                     b_latency_max_cycles at most 6                    testbench goal
Fabric throughput             fabric_beat_pct = 100                             testbench goal
B-to-release                  held read released at edge k + 2 of section 4.3   testbench, barrier run
Slew, capacitance, fanout     Liberty and SDC limits                            sign-off electrical
DRC and LVS                   clean, with no waiver                             sign-off DRC and LVS
Antennas                      no violation, also on each level's GDS with a     sign-off antenna and
                              diode counted from the layer that joins it        project script
Scan                          all 16 chains shift on the final netlist          project script
MBIST                         passes on the final netlist                       project script
Reset                         no control output unknown after reset, four-      project script
                              state simulation
============================  ================================================  ========================

11 Decisions from the protocol models
=====================================

The ordering protocol is model-checked with rumur by two Murphi models, at the
smallest sizes at which requests collide. The message model covers the
exchange between one partition and the top (allocation events, ARs and
credits on ``ord_``, drain, fabric B in any order, tracker, epochs and
release). The pipeline model covers the partition's match, allocate, merge
and drain stages cycle by cycle. Both pass with the rules below, and each fails
when its rule is replaced by the plan's (the pipeline without the match bypass
on R1, the messages with the plan's epoch rule on M7). The runs, sizes and
counterexample traces are given in the protocol models document, sections 1
to 4.

The models pass only with the following rules, which sections 3 and 4 state
in full:

1. The match stage sees the line tables as the allocate stage leaves them in
   the same cycle (section 3.6). Without it the model finds R1, and with only
   the comparison against the allocate-stage segment it finds M3 to M6.
2. An AR advances the current epoch of its port and ID only when a line of
   that port and ID has been allocated since the previous AR, and held reads
   per port are fewer than epochs per port and ID (3 and 4). With 2 epochs an
   advance lands on a busy epoch (M9).
3. An AR waits on the wait mask of section 4.2, and the oldest held read of a
   port and ID is released in the cycle its mask becomes empty. The plan's
   rule lets a read wait on a later write (M7).
4. A closed line drains only after its allocation event has been sent on
   ``ord_``. A line allocated in cycle t cannot drain before t + 2, which covers
   the cycle the top takes to write the tracker entry. Draining as the event is
   sent, before it is accepted, breaks line ownership (M8).
5. A line that is allocated and closed in the same cycle joins the closing
   order in that cycle, and the drain decides from the registered tables, so
   a hit of the closing cycle is counted.

The models leave out the parts listed in the following table, which are left
to the testbench.

=========  =========================================================================================
Model      Left out
=========  =========================================================================================
messages   other ports, the closing order of the drain (any closed line may drain), read pieces
           (an AR is one fabric read), read buffer credits, FIXED bursts, error responses, resets
           and MBIST
pipeline   multi-beat segments and the path by which later beats skip match and allocate, byte
           values and strobes, more than two lines, the drain's four beats and ``drn_ready``, the
           rule that closes the lowest open line, and the top beyond a fixed one-cycle event
           acceptance
both       timing, so the bounds of the B latency and of the B-to-release loop are left to the
           ``latency`` and ``barrier`` runs
=========  =========================================================================================

12 Design freeze
================

The RTL is frozen at commit ``a6b61d0``, the last commit that changed a file
under ``rtl/``. A later RTL change needs a reason from a report, a review or a
failing test, and is recorded with that reason. At the freeze the line and
branch coverage of the bench is 100% and 99.8% (the sign-off coverage check,
which CI runs). The floorplan outlines of the two levels are given in the
following table.

==========  ========================  ==============================================================
Level       Outline                   Source
==========  ========================  ==============================================================
pwb_zone    1,138.08 x 1,629.18 um    die of the partition, section 6.1, core 1,132.32 x 1,621.62 um
pwb_top     4,823.04 x 2,184.84 um    die of the top, section 6.4, four partitions in a row in R0
==========  ========================  ==============================================================

Review finding R25 (zero-delay simulation of the ``clk_core`` to ``clk_cfg``
crossing) is open at the freeze, and its fix would be such a change.
