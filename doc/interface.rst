.. ---------------------------------------------------------------------------
.. interface.rst  Ports, registers and packets of the peak search unit
.. ---------------------------------------------------------------------------

=========================================
STONECHAT-HPU Interface Specification
=========================================

1. Overview
===========

The peak search unit counts time-of-flight events from the four TDC groups of
a 128-zone SPAD array into partial histograms, finds each zone's strongest
peaks in every subframe and keeps each zone's four best entries over a frame.
A frame's lists leave as one result packet on the readout clock. The unit is
configured through in-band command packets.

This document defines what is seen at the ports and in the registers. It is
the reference for the testbench and the reference model. Internal signals
are given in the Unit Interfaces document.

2. Ports
========

The ports are listed below by interface. Group g of the TDC port uses bit g
of tdc_valid and tdc_gate, bits 7g+6:7g of tdc_zone and bits 12g+11:12g of
tdc_time.

================  =====  =====  ========  ==========================================
Port              Dir    Width  Clock     Function
================  =====  =====  ========  ==========================================
clk               in     1                event clock, 120 MHz or 140 MHz
rst_n             in     1                reset of the clk domain, active low
tdc_valid         in     4      clk       event valid, one bit per group
tdc_zone          in     28     clk       zone of the event, 7 bits per group
tdc_time          in     48     clk       timestamp in bins, 12 bits per group
tdc_marker        in     1      clk       subframe marker, one cycle
tdc_gate          out    4      clk       window gate, one bit per group
tdc_gate_start    out    12     clk       first bin of the open segment
cmd_valid         in     1      clk       command word valid
cmd_ready         out    1      clk       command word accepted
cmd_data          in     32     clk       command word
cmd_last          in     1      clk       last word of a command packet
rd_clk            in     1                readout clock, 100 MHz
rd_rst_n          in     1                reset of the rd_clk domain, active low
res_valid         out    1      rd_clk    result word valid
res_ready         in     1      rd_clk    result word accepted
res_data          out    32     rd_clk    result word
res_last          out    1      rd_clk    last word of a result packet
scan_en           in     1                scan enable, 0 in functional mode
scan_in           in     8                scan chain inputs
scan_out          out    8                scan chain outputs
================  =====  =====  ========  ==========================================

Every input is sampled on the rising edge of its clock. A transfer on the
command or result stream takes place at a rising edge at which both valid and
ready are high. Once res_valid is asserted, it stays asserted with res_data
and res_last unchanged until the word is taken, unless rd_rst_n is asserted.
cmd_valid may be asserted or withdrawn at any edge.

3. Clocks and Resets
====================

clk runs at 120 MHz (8.333 ns) at every level except hpu_final_140, the
140 MHz speed grade of hpu_final_eco2, where it runs at 140 MHz (7.142 ns).
rd_clk runs at 100 MHz at every level. clk and rd_clk are asynchronous to
each other. Each reset pin acts at once when it is asserted and is released
through a synchronizer on its own clock.

3.1 Reset Length
----------------

rst_n and rd_rst_n must each be held low for at least 8 rising edges of clk
and 8 rising edges of rd_clk, with both clocks running. This is the minimum
length for both reset synchronizers, the synchronizers of each reset into the
other domain and the flush of the result FIFO. Between the end of one reset
and the start of the next reset of either domain, at least 8 rising edges of
each clock must pass, so that the FIFO's flush handshake can finish.

3.2 Effect of rst_n
-------------------

While rst_n is low, cmd_ready and tdc_gate are low. Every register of the clk
domain returns to its reset value, including the configuration, the counters
and the status flags. The result FIFO is emptied and both of its sides are
held until both resets have ended.

The edges after a release of rst_n are counted from the first rising edge of
clk at which rst_n is sampled high (edge 0). cmd_ready is low at edges 0 to 2
and high at edge 3, whether or not cmd_valid is asserted, and it stays high
until a word is accepted. The first command word can therefore be accepted
at edge 3.

tdc_marker is first sampled at edge 2, once the synchronized reset has
ended. A marker at edge 0 or 1 is neither acted on nor counted, and a marker
from edge 2 on falls in the clearing pass and is counted in IGNORED_MARKERS
(Section 5.4).

After rst_n is released, the unit clears all eight histogram banks.
STATUS.clearing is high during this pass, which ends at edge 517. Commands
are accepted during it. A START received during the pass takes effect when
it ends.

When rst_n is asserted, the rd_clk side lets the word that it offers be
taken as usual. If the packet is then still open (a word of it taken and its
status word not yet taken), the rd_clk side ends it with one abort status
word (Section 8.2) with res_last. A header that was offered and not yet taken
thus gets its abort word after it, while a status word that was offered
closes its packet and needs none. The rd_clk side learns of the reset
through a synchronizer, so up to four further words that were already in
the FIFO can be sent before the abort word. They may complete the open
packet, or form whole packets that were complete in the FIFO, which then
need no abort word. An abort word that is
still due when rd_rst_n is asserted is not sent. The next packet starts with
its header.

3.3 Effect of rd_rst_n
----------------------

While rd_rst_n is low, res_valid is low. The result FIFO is emptied and held
until both resets have ended. Counted from the first rising edge of rd_clk at
which rd_rst_n is sampled high (edge 0), res_valid is low at edges 0 to 5 for
any ratio of the two clocks, since the flush must end on the clk side and be
seen on the rd_clk side first. On the clk side the readout discards the rest
of the packet that it was writing into the FIFO. A frame packet discarded in
this way counts as a dropped frame. A register reply that was held or being
written when the flush began is discarded, and the command decoder goes on.
A READ that waits for the discarded reply (Section 7.2) is answered after
the flush.
The flush lasts until both sides have seen both resets end, a few cycles
after the later reset. A READ accepted during it, for example in the first
cycle after a reset ends, keeps its reply until the flush has ended and then
receives it. A READ accepted in the few cycles before the flush begins may be
answered or dropped, and a READ whose reply is not yet held when rst_n is
asserted is lost with the decoder's state. If the flush
removed a complete packet, STATUS.flush_loss is set. The FIFO's write side
judges this by its copy of the read pointer, which can lag the reader by up
to three cycles of rd_clk, so a packet taken in those cycles can also set the
flag. The first word sent after rd_rst_n ends is always a header.

3.4 Both Resets
---------------

Asserting both resets together has the effect of each. Either may end first.
No port accepts or offers a transfer while the logic behind it is in reset.

4. Event Counting
=================

4.1 Lanes
---------

Lane g takes the events of group g. It counts an event when all of the
following hold at the edge at which the event is sampled:

- tdc_valid[g] is high.
- A subframe is open and the unit is not in overrun (Section 5.3).
- Bit g of GROUP_ENABLE is set in the frame's configuration.
- The zone's two upper bits equal g.
- The timestamp lies in the open segment, 0 <= time - offset <= 31, where
  offset is the segment's first bin. The difference is taken without wrap.

The local bin is time - offset. The count of the zone's local bin is
increased by one and saturates at 65535. Every event that meets these rules
is counted, at any rate up to one per group per cycle, including repeated
events on one bin in consecutive cycles. Lanes never conflict, since each
lane owns the banks of its own 32 zones.

An event of another group's zone is dropped and counted in WRONG_ZONE of its
lane. An event outside the segment is dropped and counted in OUTSIDE of its
lane. An event during overrun is dropped and counted in OVERRUN_DROPS of its
lane. These counts are taken only while a subframe is open and the group is
enabled. Events at other times are ignored. An event that is dropped for
several reasons is counted once, in OVERRUN_DROPS during overrun, else in
WRONG_ZONE, else in OUTSIDE.

4.2 Latency
-----------

An event's count is written into its bank five cycles after the edge at
which the event is sampled. This is not visible at the ports. The subframe
marker follows the last event of a subframe by at most six cycles, so every
event sampled before the marker's edge is counted in the subframe that the
marker closes.

5. Frames and Subframes
=======================

5.1 Normal Operation
--------------------

A frame is a sequence of SUBFRAMES subframes. Subframe k of a frame uses the
segment whose first bin is FIRST_OFFSET + k x STEP. After a START command the
first marker opens subframe 0 of the first frame. Each further marker closes
the open subframe and opens the next. The marker that closes a frame's last
subframe opens subframe 0 of the next frame, unless the unit is stopping. An
event sampled at the marker's own edge belongs to the subframe that the
marker opens.

The unit stops after FRAMES frames have been closed, or at the end of the
frame in which a STOP command is received, whichever comes first. FRAMES is
read from the active configuration when START takes effect, and 0 runs until
STOP. A STOP received while the unit waits for its first marker stops it at
once, and a STOP during the clearing pass cancels a START that waits for it.
The first marker after a START always opens subframe 0, even while the scan
of a previous run's last subframe is still in progress, since it closes no
subframe.

5.2 Window Gates
----------------

tdc_gate[g] is high while a subframe is open, group g is enabled and the unit
is not in overrun. tdc_gate_start shows the first bin of the open segment.
Both take their new values at the second rising edge after the edge that
samples the marker. tdc_gate_start holds its value while no segment is open,
and is 0 after reset.

5.3 Overrun
-----------

After a marker closes a subframe, the unit scans the finished banks and
merges their peaks. A marker 552 or more cycles after the closing marker
always finds this work ended, and one fewer than 518 cycles after it never
does. From
an overrun marker's edge on, every lane drops and counts its events, the
gates close and the segment does not advance. The next marker that is not an
overrun marker closes the subframe that was open at the first overrun marker
and opens the next. Overrun markers in between only count. Each overrun
marker is counted in OVERRUN_MARKERS, sets STATUS.overrun and sets the
overrun flag of the frame whose subframe was affected, in bit 27 of its
header, and is counted in bits 7:0 of its frame word (Section 8.1).

Which markers are overrun markers depends on the level, as listed below. A
marker is k cycles after the closing marker when it is sampled k rising
edges of clk after the edge that sampled the closing marker. The released
layouts of both revisions (levels hpu_base and hpu_final) follow the first
rule, and ECO 1 of both revisions (levels hpu_base_eco1 and hpu_final_eco1)
follows the second. In functional mode nothing else at the ports differs
between the two. ID reads the same at a revision's released and ECO 1
levels, so software cannot tell those two rules apart, and a controller that
leaves 552 cycles or more after each closing marker sees no overrun under
either rule. ECO 2 of both revisions (levels hpu_base_eco2 and
hpu_final_eco2) follows the ECO 1 rule and sets the fix field of ID
(Section 7.3), by which software can tell it apart.

===============================  =============================================
Levels                           Overrun marker
===============================  =============================================
hpu_base, hpu_final              a marker while the work is still in
                                 progress; a marker 518 to 551 cycles after
                                 the closing marker may be taken either way
hpu_base_eco1, hpu_final_eco1,   a marker fewer than 552 cycles after the
hpu_base_eco2, hpu_final_eco2    marker that closed the last subframe, or
                                 while the work is still in progress
===============================  =============================================

While a run is active and its first subframe is open, a marker 1 to 551
cycles after the last closing marker is therefore an overrun marker under
ECO 1, and a marker 552 or more cycles after it is a normal marker, since the
work has then always ended. The count is kept by a 10-bit counter of the clk
domain that is 0 after reset. The edge after the one that samples a closing
marker loads it with 551, and each later edge lowers it by one until it is 0.
A marker sampled k cycles after the closing marker thus meets the value
552 - k for k up to 552, and 0 after that, and is an overrun marker while
that value is not 0. Only a marker that closes a subframe loads the counter.
An overrun marker, START, STOP and CLEAR leave it as it is. rst_n clears it,
and rd_rst_n alone does not.

The marker that opens a frame's first subframe within a run is also the
marker that closes the frame before, and follows the rule. The first marker
after a START opens subframe 0 whatever the count, since it closes no
subframe (Section 5.1). The count of a previous run's last closing marker
still applies to the marker that would close that subframe 0, so a START soon
after a run ends can give an overrun marker in the first subframe of the new
run. A marker while the unit is idle or clearing is ignored (Section 5.4)
whatever the count. Section 9 lists these cases.

5.4 Ignored Markers
-------------------

A marker before a START, after the unit has stopped, or during the clearing
pass after reset is ignored and counted in IGNORED_MARKERS.

5.5 Configuration Snapshot
--------------------------

Configuration writes go to staging registers. A COMMIT command checks the
staged set and, if it is legal, copies all of it into the active
configuration in one cycle (Section 7.4). A frame uses the active
configuration as it stood at its snapshot. The snapshot of the first frame
after START is taken when the unit starts waiting for the first marker. The
snapshot of each later frame is taken at the marker that opens the last
subframe of the frame before it. A COMMIT therefore takes effect with the
first snapshot that follows it.

6. Peaks and Lists
==================

6.1 Local Peaks
---------------

Each scanner reads the 32 counts of every zone of the finished subframe. The
bins outside the segment (local bins -1 and 32) count as zero. A run is a
maximal sequence of adjacent bins with equal counts. A run from bin a to bin
b with count c is a peak when c is above the count of bin a-1, c is above the
count of bin b+1 and c is at least THRESHOLD. The peak's bin is a, the first
bin of the run. A peak is flagged as an edge peak when a is 0 or b is 31,
and as saturated when c is 65535.

Of a zone's peaks in a subframe, the CANDIDATES strongest are kept (CANDIDATES
is 3 in this design). A peak with a larger count is stronger. Between equal
counts the one with the lower bin is stronger. Each kept peak becomes a
candidate with range bin = offset + a, amplitude c and its flags.

6.2 Best Lists
--------------

Each zone has a list of four entries, best first. At the first subframe of a
frame the list starts empty. After each subframe the list becomes the four
strongest of the old list and the zone's candidates, by amplitude, with the
lower range bin first among equal amplitudes. Unused entries are invalid and
read as zero. A zone with no peak in a subframe leaves its list as it was.

6.3 Ambient Correction
----------------------

The final revision ranks peaks above the ambient level of their zone. The
base revision has no ambient correction, and its entries are those of Section
6.1 and 6.2 with the corrected flag at 0.

For each zone in each subframe, the scanner takes the four smallest of the
zone's 32 counts (local bins 0 to 31), repeated values included. Their sum S
(0 to 262,140) gives the ambient level S/4. The multiple M is the register
AMBIENT_SCALE, in sixteenths (0 to 255, that is 0 to 15.9375 times the
level). The correction and the corrected amplitude of a peak with count c
are

=====================  ===================================================
Quantity               Value
=====================  ===================================================
correction C           floor(M x S / 64), 0 to 1,044,464
corrected amplitude    c - C when c is above C, else 0
=====================  ===================================================

The correction is known only at the end of the zone, so the scanner
chooses its candidates by count before the correction, exactly as in Section
6.1, and then replaces each candidate's amplitude by its corrected
amplitude. THRESHOLD, the plateau rule and the saturated flag use the count.
A candidate whose corrected amplitude is 0 stays a valid entry. Above the
clamp the correction keeps the order by count. Candidates clamped to 0 are
ordered by range bin in the list (below), so a peak dropped by the choice by
count can have a lower range bin than the clamped candidates that were
kept.

Every candidate carries the corrected flag when M is not 0. With M = 0 every
entry equals the base revision's. The multiple is part of the staged
configuration and takes effect with a frame's snapshot (Section 5.5), so one
frame uses one multiple in all its subframes. Every value of M is legal.

The best lists of Section 6.2 then order entries by corrected amplitude.
Entries from different subframes of a frame are compared by their corrected
amplitudes as they stand, each corrected by the ambient level of its own
subframe. A valid entry is stronger than an unused one, also when its
amplitude is 0. Among valid entries of equal amplitude the lower range bin
is stronger.

6.4 Entry Format
----------------

A list entry is one 32-bit word, as follows.

=======  ============  =====================================================
Bits     Field         Meaning
=======  ============  =====================================================
31:20    range_bin     offset of the segment plus the peak's local bin
19:4     amplitude     count of the peak, corrected in the final revision
3        valid         entry holds a peak
2        edge          peak's run touches local bin 0 or 31
1        saturated     count is 65535
0        corrected     amplitude is ambient-corrected (final revision, M not 0)
=======  ============  =====================================================

7. Command Stream
=================

7.1 Packets
-----------

A command packet is one or more 32-bit words on cmd_data, the last one with
cmd_last high. The first word is the header.

=======  ============  =============================================
Bits     Field         Meaning
=======  ============  =============================================
31:24    opcode        command, as listed below
23:16    address       register address, for WRITE and READ
15:0     reserved      ignored
=======  ============  =============================================

The opcodes and their lengths are listed below.

======  ========  ======  ================================================
Code    Name      Words   Action
======  ========  ======  ================================================
0x01    WRITE     2       second word is written to a staging register
0x02    READ      1       the register's value is returned in a reply
0x03    COMMIT    1       the staged configuration is checked and made active
0x04    START     1       the unit starts, after the clearing pass if needed
0x05    STOP      1       the unit stops at the end of the current frame
0x06    CLEAR     1       the counters and sticky status flags are cleared
======  ========  ======  ================================================

Commands act in the order in which they arrive. A command acts one to five
cycles after the edge at which its last word is accepted, or after the held
reply is taken if it waits for one (Section 7.2). A COMMIT, whose check takes
seven cycles, acts one to nine cycles after that edge, so a COMMIT accepted
in the nine cycles before a snapshot marker may be in that snapshot or the
next. A WRITE, COMMIT, START,
STOP or CLEAR returns no packet. A READ returns a register reply, and a
faulty packet returns an error packet (Section 7.5).

7.2 Flow Control
----------------

cmd_ready is low during reset and at the edges after it given in Section
3.2. cmd_ready is low at the edge after each accepted word and at the nine
edges after a COMMIT, so the stream takes at most one word every second
cycle. The decoder holds one reply until the readout
takes it. A READ or a faulty packet that needs a reply while one is held
waits, with cmd_ready low, until the held reply has been taken. Other
commands do not wait for a held reply.

7.3 Registers
-------------

The registers are listed below. Configuration registers read back their
staged value. Bits beyond a field's width are ignored on writes and read as
zero.

=======  =================  ======  ==========  ===========================================
Addr     Name               Access  Reset       Function
=======  =================  ======  ==========  ===========================================
0x00     ID                 R       see below   unit and revision
0x01     STATUS             R       0           state and sticky flags
0x04     FIRST_OFFSET       RW      0           first bin of subframe 0, 12 bits
0x05     STEP               RW      32          segment step in bins, 12 bits
0x06     SUBFRAMES          RW      1           subframes a frame, 8 bits
0x07     THRESHOLD          RW      1           least peak count, 16 bits
0x08     GROUP_ENABLE       RW      0xF         enabled TDC groups, 4 bits
0x09     FRAMES             RW      0           frames to run, 16 bits, 0 runs until STOP
0x0A     AMBIENT_SCALE      RW      0x10        ambient multiple M in sixteenths, 8 bits, final revision only
0x10+g   WRONG_ZONE_g       R       0           events of another group's zone, lane g
0x14+g   OUTSIDE_g          R       0           events outside the segment, lane g
0x18+g   OVERRUN_DROPS_g    R       0           events dropped in overrun, lane g
0x1C     IGNORED_MARKERS    R       0           markers outside a running frame
0x1D     OVERRUN_MARKERS    R       0           overrun markers
0x1E     DROPPED_FRAMES     R       0           frames whose lists were not sent
0x1F     SENT_FRAMES        R       0           frame packets written completely
=======  =================  ======  ==========  ===========================================

Counters are 16 bits wide and saturate at 65535. In the base revision 0x0A
is an unknown register, like every address not listed.

ID is a constant of three fields: bits 31:16 hold the unit code 0x5343,
bits 15:8 the fix field, which is 0x01 at the ECO 2 levels and 0x00 at every
other level, and bits 7:0 the revision, 0x01 for the base and 0x02 for the
final revision. A set fix field also tells software that the overrun rule is
ECO 1's (Section 5.3). A later fix that software must see will take the next
value of the fix field, so software should compare bits 31:16 and 7:0 to
identify the unit and treat the fix field as a level. A read of ID is a read
like any other (Section 7.2), and its reply carries the level's value from
the first command after reset. The levels and their IDs are listed below.

==============  ===========  ======================================
Level           ID           Overrun rule (Section 5.3)
==============  ===========  ======================================
hpu_base        0x53430001   released
hpu_final       0x53430002   released
hpu_base_eco1   0x53430001   ECO 1
hpu_final_eco1  0x53430002   ECO 1
hpu_base_eco2   0x53430101   ECO 1
hpu_final_eco2  0x53430102   ECO 1
hpu_final_140   0x53430102   ECO 1
==============  ===========  ======================================

ID does not tell hpu_final_140 from hpu_final_eco2, whose function it has,
so the 140 MHz grade is told apart by the part's marking.

The STATUS bits are listed below. Sticky flags stay set until CLEAR or reset.
A flag that is set in the same cycle as a CLEAR stays set, while a counter
increment in the cycle of a CLEAR is lost.

=====  ============  ==========================================================
Bit    Name          Meaning
=====  ============  ==========================================================
0      clearing      the clearing pass after reset is running
1      running       a START has taken effect and the unit has not yet stopped
2      frame_open    a subframe is open
3      error         sticky, a command packet was faulty
4      overrun       sticky, an overrun marker was seen
5      dropped       sticky, a frame's lists were dropped
6      flush_loss    sticky, a FIFO flush removed a complete packet
=====  ============  ==========================================================

7.4 Configuration Check
-----------------------

A COMMIT accepts the staged set when all of these hold: STEP is at least 32,
SUBFRAMES is between 1 and 128, and FIRST_OFFSET + (SUBFRAMES - 1) x STEP is
at most 4064. Otherwise the active configuration is left as it was and an
error packet with code 4 is returned.

7.5 Faults
----------

A faulty packet returns an error packet and sets STATUS.error, and its action
is not carried out. The error packet is made when the word that shows the
fault is accepted. Its codes are listed below. A packet with an unknown
opcode or a wrong length is discarded up to and including its word with
cmd_last. Where a packet has several faults, the code reported is the first
of 1, 3, 2 and 5 that applies.

======  =================================================================
Code    Fault
======  =================================================================
1       unknown opcode
2       READ or WRITE of an unknown register
3       cmd_last not on the word that the opcode's length gives
4       COMMIT of an illegal configuration
5       WRITE to a read-only register
======  =================================================================

8. Result Stream
================

8.1 Packets
-----------

Every result packet starts with a header and ends with a status word, which
alone carries res_last. The header's bits 31:28 give the packet type. The
packets and their lengths are listed below.

=====  ===============  ======  ==========================================
Type   Packet           Words   Content
=====  ===============  ======  ==========================================
1      frame            515     header, frame word, 512 entries, status
2      register reply   3       header, value, status
3      error            2       header, status
=====  ===============  ======  ==========================================

The headers are laid out as follows.

===========  =======  ================================================
Packet       Bits     Field
===========  =======  ================================================
frame        31:28    type, 1
frame        27       overrun in this frame
frame        26       frames dropped since the previous frame packet
frame        25:16    zero
frame        15:0     frame number, counted from 0 after START
reply        31:28    type, 2
reply        27:8     zero
reply        7:0      register address
error        31:28    type, 3
error        27:16    zero
error        15:8     error code
error        7:0      opcode of the faulty packet
===========  =======  ================================================

The frame word holds the number of frames dropped since the previous frame
packet in bits 31:16 (saturating), the number of subframes scanned in bits
15:8 and the number of overrun markers in the frame in bits 7:0 (saturating).
Entry e of zone z follows at word 2 + 4z + e. The frame number counts every
closed frame, sent or dropped, modulo 65536.

8.2 Status Word
---------------

The status word is 0xF0000000 when the packet is complete and 0xF0000001
when it was cut by a reset (Section 3.2). The receiver can therefore
recognize every cut packet by its last word.

8.3 Frame Readout
-----------------

A frame is complete when the merge of its last subframe has ended. If no
frame packet is then pending, the frame's packet is started and the next frame's lists are built in the other half of the
list memories. Otherwise the frame's lists are dropped, DROPPED_FRAMES and
STATUS.dropped count it, and the next frame reuses the dropped frame's half.
A frame packet is pending from the cycle in which its frame is accepted
until the push of its status word, including any time that its header waits
for room in the FIFO or for a reply to finish. A frame packet takes at most
516 cycles of rd_clk when res_ready stays high.

9. Requests That Meet
=====================

The cases below are where two requests meet on one address or resource, and
their outcome.

========================================  ===================================================
Case                                      Outcome
========================================  ===================================================
same bin hit in consecutive cycles        each hit counted, at every distance
same word, other half, any distance       both halves counted, whole-word writes
hits beyond 65535                         count stays at 65535, saturated flag
marker and event on one edge              event counted in the new subframe
event one to six cycles before marker     counted in the closed subframe
marker while scan or merge runs           overrun marker (Section 5.3)
marker 518 to 551 cycles after a close    free at hpu_base and hpu_final, overrun marker under ECO 1 and 2
marker 552 or more cycles after a close   normal marker once the work has ended, always under ECO 1 and 2
two markers in consecutive cycles         second is an overrun marker if the first closed a subframe,
                                          else Section 5.3 decides
frame's subframe 0 opened by a marker     in a run it closes the frame before (Section 5.3)
first marker after START, count running   opens subframe 0, the count is kept (ECO 1 and 2)
START while a previous run's work ends    unit waits for its first marker, the count is kept (ECO 1 and 2)
rst_n while the count runs                count cleared with the clk domain (ECO 1 and 2)
merge and readout on one list memory      merge first, readout takes idle cycles, no effect
frame complete while packet pending       frame dropped and counted (Section 8.3)
frame complete while reply being written  frame packet follows the reply
reply and frame packet ready together     reply first
READ while a reply is held                READ waits, cmd_ready low
WRITE during a frame                      staged only, active after COMMIT and snapshot
COMMIT during a frame                     active set changes, frame keeps its snapshot
AMBIENT_SCALE changed mid-frame           frame keeps its snapshot's multiple in every subframe
START while running                       no effect
STOP while FRAMES is not 0                run ends with the current frame
CLEAR and a counted event in one cycle    counter cleared, the event not counted
CLEAR and a flag event in one cycle       flag stays set
event with several drop reasons           counted once: overrun, wrong zone, outside
START during clearing pass                unit starts when the pass ends
STOP before the first marker              unit stops at once
rst_n alone, packet open                  abort status word, then next header
rd_rst_n alone, packet being written      rest discarded, frame counted as dropped
rd_rst_n alone, reply held                reply discarded, decoder goes on
rd_rst_n, frame accepted, header not out  free: the packet is sent whole or counted as dropped
rst_n during a command packet             rest of the packet decoded as new headers
READ in the first cycle after a reset     reply sent once the FIFO flush has ended
both resets together                      each reset's effect, either may end first
========================================  ===================================================
