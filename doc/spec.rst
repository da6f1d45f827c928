.. ---------------------------------------------------------------------------
.. spec.rst  Design specification of the peak search unit
.. ---------------------------------------------------------------------------

=====================================
STONECHAT-HPU Design Specification
=====================================

1. Design
=========

The peak search unit sits beside the TDC array of a 128-zone SPAD ranging
sensor. Four increment lanes take the events of the array's four TDC groups
and add them to partial histograms in eight two-port banks. Each lane owns a
ping-pong pair of banks. While a lane fills one bank of its pair, a scanner
reads and clears the other, finds each zone's strongest local peaks and
passes them to a merge slice. The two merge slices fold the peaks into each
zone's list of the four best entries, held in two single-port list memories.
When a frame ends, its lists leave as one result packet on the readout
clock. A sequencer steps the 32-bin segment across the frame's subframes and
drives the window gates back to the array. Configuration arrives as in-band
packets on a command stream.

The block is implemented flat, as one level, in IHP SG13G2 at 120 MHz. Its
ports, registers and packets are defined in the Interface Specification, and
the signals between its modules in the Unit Interfaces document. Two
revisions are built from one outline: the base revision, and the final
revision, which adds ambient-corrected ranking in the scanners.

2. Data Flow
============

2.1 Banks and Zones
-------------------

Each bank is an RM_IHPSG13_2P_512x32_c2_bm_bist macro of 512 words of 32
bits. Lane g writes the zones 32g to 32g+31. A zone has 32 bins of 16 bits,
two bins a word, at word address {zone[4:0], bin[4:1]}, with bin 2k in bits
15:0 and bin 2k+1 in bits 31:16. Port A reads and port B writes.

Each list memory is an RM_IHPSG13_1P_256x64_c2_bm_bist macro. It holds 64
zones in two halves, at address {half, zone[5:0], word}, with two 32-bit
entries a word. One half is built by the running frame while the other can
be read out.

2.2 Lane Pipeline
-----------------

The lane pipeline is listed below. Edge 0 is the clock edge at which the
port register samples the event.

=====  ==========  ==========================================================
Edge   Stage       Work
=====  ==========  ==========================================================
0      port        valid, zone and timestamp registered beside the pins
1      transport   event moved to the lane, segment state applied
2      address     rebase and checks, word address to port A of the bank
3      read        read data captured beside the bank's DOUT pins
4      increment   half taken from read data or bypass, saturating +1
5      write       whole word written through port B
=====  ==========  ==========================================================

A count is therefore written five cycles after its event is sampled, one
cycle inside the six-cycle bound that the marker spacing sets. The read at
edge 2 misses the writes of the three events before it. The count register
and two history registers hold those three writes as whole words with bank
and word address, and the increment takes the newest matching word in place
of the read data. When port B writes a word at the edge at which port A
would read it, the read is suppressed and the bypass supplies the word,
because the macro has no conflict handling. The count register feeding its
own increment is the single-cycle loop that counts repeated hits on one bin.

2.3 Swap and Scan
-----------------

The sequencer registers the marker at its pin and decides at the next edge
whether it is a normal marker or an overrun marker. It sends the lanes the
open segment's offset, the bank to fill and the open and overrun flags,
timed so that they apply to the event in each lane's transport register. The
event sampled at the marker's edge is therefore the first of the new
subframe. The context of the closed subframe (offset, threshold, first and
last flags) is latched at the same edge, and five cycles after the marker the
scanners start on the finished banks with that context. By then the last
write of an event sampled before the marker has landed.

A scanner reads one word a cycle through port A and clears it through port B
a cycle later. A zone takes 16 cycles and a bank 512. The scanner tracks runs
of equal counts across the two bins of each word, so a plateau is judged as
one bin, and inserts at most one peak a cycle into its candidate registers.
At the end of each zone it passes its candidates, with range bin = offset +
local bin, to its merge slice.

2.4 Merge and Readout
---------------------

Scanners 2s and 2s+1 feed merge slice s, which owns list memory s. A slice
spends at most four accesses on a zone (two reads, skipped in a frame's first
subframe, and two writes), eight in every sixteen cycles for its two
scanners. The readout takes the free cycles. When the last merge of a frame
has ended, the readout either starts the frame's packet and turns the other
half over to the next frame, or drops the frame if a frame packet is still
being written.

2.5 Ambient Correction
----------------------

The final revision adds ambient-corrected ranking to the scanners (Interface
Specification, Section 6.3). While a zone is read, each scanner keeps the
four smallest counts seen so far, taking the word's two bins in each cycle,
in parallel with the peak search. At the end of the zone it adds them, forms
the correction from the multiple in the subframe's context and subtracts it
from each candidate with a clamp at zero. The sum and the correction are
registered in the two cycles after the zone's last word leaves the run
stage, while the candidates wait in their register, and the subtraction
feeds the merge slice's hold register. The candidate compare path therefore
keeps its single compare a cycle, and the zone result is offered in the same
cycle as in the base revision. The work after a marker ends at the same
cycle in both revisions, within the 552 cycles of the Interface
Specification, Section 5.3.

The multiple travels with the offset and threshold in the subframe context.
The sequencer holds a frame's set from the opening of its first subframe and
latches it into the context at each marker that closes one of its subframes.
The marker that closes a frame's last subframe also loads the next frame's
set, at the same edge, so the last subframe keeps its own frame's multiple
and threshold. The merge orders
entries by their valid flag and amplitude. The base revision's RTL is not
changed, and the final revision's modules stand in files of their own with
the same module names and top-level ports.

3. Timing Budgets
=================

The budgets below hold at the slow corner, for clk at 8.333 ns (120 MHz) in
the released levels and at 7.142 ns (140 MHz) in the speed grade
hpu_final_140 (Section 12). Each period is reduced by the 250 ps setup
uncertainty before the 5% derate. The port budgets, rd_clk and the scan
shift rate are the same at both clocks.

==================================  ===========================  ===========================  ==============================
Path                                Budget at 8.333 ns           Budget at 7.142 ns           Consequence
==================================  ===========================  ===========================  ==============================
tdc\_ input to port register         8.333 - 5.4 - 0.25 = 2.68    7.142 - 5.4 - 0.25 = 1.49    register beside its pin
register to tdc\_ output             2.68 ns                      1.49 ns                      gate register beside its pin
cmd\_ ports                          8.333 - 3.7 - 0.25 = 4.38    7.142 - 3.7 - 0.25 = 3.19    one register stage at the pins
res\_ ports                          10.0 - 4.0 - 0.25 = 5.75     5.75 ns                      rd_clk register at the pins
bank clock to DOUT capture          6.56 x 1.05 = 6.89 of 8.08   6.89 of 6.89, with a lead    capture beside DOUT, bank early
lane loop                           select and 16-bit +1         about 3 ns of 6.89           about 3 ns, one cycle
list memory clock to DOUT           5.15 ns                      5.15 ns                      one capture stage
clock gate enable                   about 7.2 ns                 about 6.0 ns                 from registered state
==================================  ===========================  ===========================  ==============================

The bank and list inputs need 0.85 ns (address and enables) to 1.20 ns (data)
of hold at the slow corner and 0.34 to 0.40 ns at the fast corner, while
their setup requirement is negative. At 8.333 ns the ten macros are
therefore clocked about 0.6 ns ahead of the registers that drive them, which
also gives the read data capture 0.6 ns more, and delay cells make up the
rest in the channels. At 7.142 ns the capture itself needs the macros ahead,
by the lead of Section 3.1.

3.1 Macro Clock Lead at 140 MHz
-------------------------------

At 7.142 ns the bank's clock-to-DOUT time fills the whole period, so the
macro clock lead becomes a setup budget of the read capture as well as a
hold budget of the macro inputs. The macros' Liberty gives the figures below
at a clock slew of 0.11 ns, a data slew of 0.19 ns and 10 fF on DOUT, at
the nearest points of their tables, as make macro-budget prints them. Each
input figure is the larger of the bank's and the list's.

=======================================  ============  ============
Figure                                   slow, ns      fast, ns
=======================================  ============  ============
bank clock to DOUT, latest and earliest  6.62, 6.51    2.42, 2.39
list clock to DOUT, latest and earliest  5.22, 5.10    1.92, 1.88
address setup, hold                      -0.52, 0.77   -0.11, 0.26
data and mask setup, hold                -0.69, 0.92   -0.13, 0.27
MEN setup, hold                          0.53, 0.29    0.28, 0.10
WEN setup, hold                          0.52, 0.29    0.28, 0.10
REN setup, hold                          0.20, 0.33    0.15, 0.11
=======================================  ============  ============

With a lead L of the macro clocks over the registers' mean arrival, each
bound follows from one path:

* Read capture setup (slow): 6.62 x 1.05 + 0.15 (buffer and wire to the
  capture register) + 0.35 (scan flop setup) + 0.25 - 7.142 = 0.56 ns
  at least. The same sum at 8.333 ns is -0.63 ns, so the 120 MHz levels need
  no lead for it. The list's is -0.91 ns.
* Read capture hold (fast): 2.39 x 0.95 - 0.05 (capture hold) - 0.05 =
  2.17 ns at most.
* Macro input setup (slow): a path of delay D from its register meets MEN's
  setup while 1.05 D is at most 7.142 - 0.25 - 0.53 - L = 6.36 - L.
* Macro input hold: an input needs no delay cell once L is at least its
  hold plus 0.05 ns, 0.97 ns at the slow corner and 0.32 ns at the fast one.

With the 120 MHz flow the macro tree gives the grade's netlist a lead of
0.73 ns at the slow corner and 0.34 ns at the fast one (hpu_final's own is
0.75 and 0.36 ns), which leaves the read capture 0.17 ns before repair. The
speed grade therefore delays the registers' clk tree at its root by two
buffers, about 0.28 ns at the slow corner and 0.12 ns at the fast one, for a
lead of 1.00 ns and 0.46 ns. That is 0.44 ns above the read capture's bound
at the slow corner and 1.71 ns inside its hold bound at the fast one. It
leaves the macro inputs 5.36 ns for D at the slow corner, and covers their
hold at both corners, with 0.03 ns to spare at the slow one. The port
registers move with every other register, and the port budgets count from
the registers' mean arrival, so the ports keep their budgets.

The clock tree stage holds every macro's lead at both corners to the window
of its master at the level's clk period, and fails outside it. The window
is written from the macros' Liberty for each build (make macro-budget
prints it at both periods). At each corner the least lead is the read
capture's setup bound and the greatest its hold bound, with the capture
register's setup and hold and the wire to it taken from the binding corner
(setup slow, hold fast) at both. The windows are given below.

==========  ======  ====================  ====================
Macro       Corner  8.333 ns, ns          7.142 ns, ns
==========  ======  ====================  ====================
bank        slow    -0.632 to 6.080       0.559 to 6.080
bank        fast    -5.038 to 2.168       -3.847 to 2.168
list        slow    -2.105 to 4.747       -0.914 to 4.747
list        fast    -5.567 to 1.689       -4.376 to 1.689
==========  ======  ====================  ====================

The macros of hpu_base lead by 0.57 to 0.60 ns at the slow corner and 0.27
to 0.29 ns at the fast one, those of hpu_final by 0.74 to 0.76 ns and 0.35
to 0.38 ns, and those of the grade by 0.99 to 1.01 ns and 0.44 to 0.47 ns.
Built without its delay cells the grade would lead by 0.72 to 0.74 ns at
the slow corner, which lies inside the window. The delay cells give the read
capture its margin, while the check catches a tree that no longer meets the
bounds. Each ECO level keeps the tree of the layout that it
starts from and has no clock tree stage, so its lead is judged at sign-off.

4. Clocks, Resets and Test
==========================

4.1 Clocks
----------

The clocks are listed below with their modes.

========  ========  ==========  ===========  ==================================
Clock     Mode      Period ns   Frequency    Registers
========  ========  ==========  ===========  ==================================
clk       func      8.333       120 MHz      all but the result FIFO's read side
rd_clk    func      10.0        100 MHz      FIFO read side and result port
clk       shift     40.0        25 MHz       chains 0 to 6
rd_clk    shift     40.0        25 MHz       chain 7
========  ========  ==========  ===========  ==================================

clk and rd_clk are asynchronous. Only the result FIFO's Gray pointers and the
reset and status synchronizers cross between them, each through a
two-stage synchronizer. The crossings are bounded in the constraints by a
maximum delay, never cut.

Clock gates (sg13g2_slgcp_1 behind hpu_clock_gate) take scan_en as their test
enable, and their enable is forced high while their domain is in reset. The
result FIFO's storage gates are the exception. The storage has no reset, and
a word written before a reset of clk must stay until the rd_clk side has
seen the flush.

4.2 Resets
----------

Each reset pin clears its domain's reset synchronizer at once and is released
on the second edge of its clock. Every other register that needs a reset uses
a synchronous reset from that output, while data registers that are always
written before they are read have none. The result FIFO's pointers are
cleared by its flush handshake rather than by either reset, once both sides
are in flush, so that neither side ever sees a pointer jump in mid-flight. cmd_ready, res_valid and tdc_gate are forced
inactive from it, so no port accepts a transfer while the logic behind it is
in reset. The result FIFO synchronizes each reset into the other domain and
holds both of its sides until both have ended. The minimum reset length of
eight edges of each clock covers both synchronizers and that handshake.

4.3 Scan
--------

The design has full scan with muxed scan flip-flops. The flip-flops are
swapped for their scan versions after the floorplan and stitched by location
after global placement into eight chains. Chains 0 to 6 hold clk registers
and chain 7 holds rd_clk registers, so no chain mixes clocks and no lockup
latch is needed. No chain ends on a synchronizer's first stage. scan_en is
buffered as a tree.

4.4 Clock Gating in the Final Revision
--------------------------------------

In the final revision every group of clk registers that holds its value in
most cycles is clocked through a clock gate of its own (hpu_clock_gate). The
gate passes the clock only in cycles in which the group loads, so a closed
group draws no clock power and needs no hold multiplexer. The base revision
keeps one clock for all its registers but the result FIFO's storage, as
released. The final revision therefore takes its own copy of the readout, as
it does of its other gated units.

A gate's enable is the load condition of its group, the condition under
which any register of the group can change. A group whose registers have a
reset also takes the domain's reset, so that the enable is forced high while
the domain is in reset and the synchronous reset reaches every register.
Registers without a reset are always written before they are read and are
not clocked in reset. Inside the group the registers load their next value
without a hold branch, except where a register must hold in a cycle in which
its group's enable is high. The result FIFO's storage gates stay as they are
(Section 4.1).

A gate is worth its area and its own clock pin from four registers on, so a
smaller group keeps the free clock and its enable. Registers that load in
most cycles keep the free clock as well: the scanners' address counters and
compare pipeline, the merge step, the synchronizers and every register of
the lanes and bank wrappers. A lane loads each of its registers in every
cycle, and a bank's read capture takes DOUT in every cycle while port A
reads in about half of them, so neither unit has a group to gate. The gates,
their groups and their enables are listed below.

=============  =====================  =========  ==============================================
Unit           Gate                   Registers  Enable
=============  =====================  =========  ==============================================
hpu_command    u_write_address_gate   8          header of a WRITE
hpu_command    u_check_gate           49         start of the COMMIT range check, or checking
hpu_command    u_staging_gate         76         WRITE data word held, or reset
hpu_command    u_active_gate          76         range check done, or reset
hpu_command    u_status_gate          4          word held, status event or CLEAR, or reset
hpu_command    u_drop_counter_gate    192        any lane drop or CLEAR, or reset
hpu_command    u_reply_header_gate    32         word held while no reply is held
hpu_sequencer  u_snapshot_gate        96         marker, START or START pending, or reset
hpu_sequencer  u_segment_gate         38         marker, START or START pending, or reset
hpu_sequencer  u_frame_gate           41         marker, START or START pending, or reset
hpu_sequencer  u_close_gate           72         marker
hpu_sequencer  u_counter_gate         32         marker or CLEAR, or reset
hpu_readout    u_completion_gate      18         frame complete or discarded, or reset
hpu_readout    u_frame_header_gate    64         frame accepted for readout
hpu_readout    g_slot[i].u_slot_gate  4 x 64     list word landing in slot i
hpu_readout    u_counter_gate         32         frame lost, status pushed or CLEAR, or reset
hpu_scanner    u_context_gate         37         scan start
hpu_scanner    u_peak_gate            31         peak found, or entry holding a peak
hpu_scanner    u_candidate_gate       93         zone offered or entry holding a peak, or reset
hpu_scanner    u_ambient_gate         18         last word of a zone
hpu_scanner    u_zone_gate            6 or 7     scan start or zone offered, or reset
hpu_merge      u_lower_gate           102        zone result of the lower scanner
hpu_merge      u_upper_gate           103        zone result of the upper scanner
hpu_merge      u_capture_gate         64         step 3 (first list word read)
hpu_merge      u_compare_gate         79         step 4 (second list word read)
=============  =====================  =========  ==============================================

Each scanner and each merge slice has its own copies of its unit's gates, so
the final revision has 47 new gates over 2,524 registers, beside the result
FIFO's 16 gates over 528. The counts are those of the synthesized netlist,
in which each scanner's peak entry keeps 31 of its 32 bits and two zone
groups 6 of their 7. Where the enable is coarser than the exact load
condition, which passes through the range check's 19-bit compare or
through work_busy from the scanners and merges, the exact condition stays
inside the group. The scanners' candidate list and peak entry load in every
cycle as released, but only change when a zone is offered or a peak is held,
so they are gated on those conditions, which are exact for every register
value.

The gate's clock pin sees the clock earlier than its registers, by the
insertion delay of the branch below it, so its enable must settle earlier
by that delay plus the gate's own setup. At the slow corner a branch of up
to 64 registers has about 0.5 ns of insertion and the gate about 0.1 to
0.4 ns of setup, which leaves about 7.2 ns of the 8.333 ns period, less the
250 ps uncertainty, for the enable. Every enable is therefore made from
registered state through a few gates. Where a group's exact load condition
comes from a long path, such as a compare result, the gate takes a coarser
enable that covers it (a state flag of its unit), and the exact condition
stays inside the group. No enable is taken from a memory's read data or from
a TDC input.

scan_en is every gate's test enable. It opens every gate in scan shift, so
the chains shift through gated registers as through free ones, and in
capture, with scan_en low, each gate follows its functional enable. The enable of a group with a reset
includes the reset, so its gate is open during the reset whatever its
enable's other terms hold after power-up. A group without a reset is
written before it is read. The scanners' peak entry, whose gate's enable
reads the entry itself, is cleared in the first cycle in which it holds a
bit other than bit 0 (review case H7).

The expected saving follows from the release's sign-off power at the
workload, where a register that holds draws about 5.0 uW against 0.32 uW
behind a closed gate. The 2,524 gated registers, whose enables are high in a
few percent of the cycles, therefore save about 2,524 x 4.7 uW = 11.9 mW,
the 47 gates' own clock pins cost about 0.2 mW, and the tree buffers below
closed gates save more. The goal is at most 68.0 mW, which needs 11.15 mW
of the release's 79.15 mW. The measured figures are given in the runs
record.

5. Floorplan
============

5.1 Size and Outline
--------------------

The requirements estimate about 28,000 cells and the ten macros. The frozen
base netlist has 21,717 cells after synthesis (0.4497 mm2 with scan flops,
without synthesis buffers) and about 27,600 once placed, with the clock
tree and repair cells. The locked limits hold the synthesized netlist to a
ceiling of 56,000 cells for the base and 60,000 for the final revision,
twice the estimate, since synthesis settings alone move the count by up to
half.

The outline is set by the bank row. The eight banks are turned on their side
(219.77 um wide, 685.49 um tall) and stand in one row. The two banks of pair g
face each other across the channel of lane g, and back-to-back banks of
neighbouring pairs stand 5 um apart, since those edges carry no pins. With
the channel width c as the free parameter, the row is 8 x 219.77 + 3 x 5 +
4c um wide. The channel must be at least 50 um, which gives a core width of
1,973.28 um on the site grid.

The height then follows from the cell area. The rows are the core less the
macros (1.392 mm2) and their halos and gaps. At 1.6:1 (1,232.28 um, 326 rows)
they would hold 0.971 mm2 and the base would start at 46.3%. Keeping 1.6:1
at 50% would need channels of about 43 um, but the channels are the block's
most crowded region, with 6 to 15 tracks over the routing reserves at 50 um.
The core is therefore lowered to 316 rows, 1.65:1, which makes the die
1.64:1. The outline is held to about 1.6:1, which the floorplan check takes
as a die ratio of 1.55 to 1.65.

The ten rows were taken from the south strip, which goes from 151.2 um to
113.4 um. Trials to global route of the three splits (run r09) gave the
fewest tracks over the reserves with the south split, and it leaves the
north region, which holds about 70% of the cells and all of the final
revision's added logic, as it was. The lanes fill about 43% of the lower
strip.

The main sizes are listed below.

=================================  ===============================
Item                               Value
=================================  ===============================
core                               1,973.28 x 1,194.48 um, 316 rows
die                                1,993.44 x 1,217.16 um, 2,426,335 um2
margins                            10.08 um east and west, 11.34 um
                                   north and south
channel width                      50.025 um
gap between pairs                  5 um
macro halo                         4 um
south strip                        113.4 um
bank row                           685.49 um tall, from y = 113.4 um
north region                       395.59 um
list memories                      784.48 x 118.78 um, north corners
rows for standard cells            0.8965 mm2
starting utilization, base         50.16%
=================================  ===============================

Utilization is the netlist's cell area with scan flops, before tree and
repair cells, over the rows, as measured by the project's utilization
script after the scan chains are stitched. The final revision starts in the
same outline (Section 9).

5.2 Placement of the Units
--------------------------

Each lane sits in the south strip at the mouth of its channel, right above
its group's TDC pins, so that its port registers are within reach of the
2.68 ns input budget and its read-modify-write loop stays compact. The
channels hold the bank wrappers: port selects, read capture registers and
tie cells. Each scanner sits above the bank row over its channel, and each
merge slice along the pin edge of its list memory. The sequencer, command
decoder, readout and result FIFO fill the north region between the list
memories, near the cmd\_ and res\_ pins.

Both banks of a pair must show the same pin order along the channel. The
west bank is turned R90 and the east bank MXR90 (mirrored), so bit k of both
banks lies at one height. With the east bank turned R270 instead, every net
that a pair shares ran the channel's full 685 um, and global routing
overflowed by 11,170 tracks.

The macros block Metal1 to Metal4, so traffic between the south strip and
the north region climbs through the channels and the gaps. The lanes send
the command decoder one pulse per dropped event rather than their counts, so
only twelve drop nets cross the row.

5.3 Pins
--------

Group g's tdc\_ pins lie on the south edge below lane g, on Metal2. tdc_marker,
tdc_gate_start, clk and rst_n lie at the south edge's centre. The cmd\_ and
res\_ pins, rd_clk and rd_rst_n lie on the north edge between the list
memories. scan_en and scan_in lie on the west edge and scan_out on the east,
on Metal3. The full order is listed in the Pin Order document.

5.4 Spare Cells
---------------

Both revisions carry islands of spare cells, so that a late fix can be made
in metal alone. An island holds the gates that a fix of a few gates needs, a
scan flop with reset, and its own tie cells, since a metal-only change can
add no cell and a new constant must come from a tie cell already placed. An
AND2 or OR2 with its inputs joined serves as a buffer. The mix of one island
is given below.

================  =====  ==========  =======================================
Cell              Count  Area um2    Use
================  =====  ==========  =======================================
sg13g2_nand2_1    1      7.26        NAND, inverter with inputs joined
sg13g2_nor2_1     1      7.26        NOR
sg13g2_and2_1     1      9.07        AND, buffer
sg13g2_or2_1      1      9.07        OR, buffer
sg13g2_a21oi_1    1      9.07        AND-OR-invert
sg13g2_o21ai_1    1      9.07        OR-AND-invert
sg13g2_xor2_1     1      14.52       compare, conditional invert
sg13g2_mux2_1     1      18.14       select
sg13g2_inv_1      1      5.44        invert
sg13g2_sdfrbpq_1  1      63.50       register with reset
sg13g2_tielo      2      14.52       ties, constants for a fix
sg13g2_tiehi      1      7.26        ties, constants for a fix
================  =====  ==========  =======================================

The kit limits every output, tie cells included, to a fanout of 8. The 23
spare inputs of an island therefore need three tie cells. The flop's D, SCD
and SCE and 13 gate inputs go to the two tie-low cells, and its RESET_B and
the other gate inputs to the tie-high cell. An island takes 174.2 um2, and
the rd_clk island, with its second flop and a fourth tie cell, 244.9 um2.

The islands are made after global placement and the scan stitch, from the
placed logic, and the starting utilization (Section 5.1) is measured before
them. Islands stand first where late changes are likely: at the register
centre of the sequencer, the command decoder, the reply register at the end
of the register read path, the readout and each merge, where the lanes'
registers meet each bank's pin edge, and at the rd_clk registers. The last
island has a second flop on rd_clk. Placement splits some of these units
into two groups of registers, such as the final revision's reply register
in release 1.2, whose low half lay in the south strip and high half in the
north region.
A unit whose two groups lie more than 300 um apart gets an island at each.
More islands are added where the logic is dense, one for every 700 logic
cells, and moved by k-medians with the first ones held. Islands are then
added where a logic cell would otherwise lie more than 150 um from every
island. Each centre is moved onto the nearest logic cell, so that no island
stands in a macro, a halo or an empty channel. The counts are given below
for the base revision as released, the final revision of release 1.3 and
the 140 MHz grade.

=========  =======  ==========  =====  =====  ============  ==============
Revision   Islands  Where late  Dense  Reach  Spare area    Logic cells
=========  =======  ==========  =====  =====  ============  ==============
Base       52       17          13     22     9,128 um2     449,679 um2
Final      57       17          20     20     9,999 um2     528,618 um2
140 MHz    51       21          16     14     8,954 um2     528,225 um2
=========  =======  ==========  =====  =====  ============  ==============

The spare area is 2.03% of the base's logic cell area and 1.89% of the
final's, both measured before repair. Detailed placement makes the islands
legal, and the floorplan check then allows 160 um from any logic cell to the
nearest island's centre.

Spare gates and tie cells, with the tie nets, are dont_touch, so that no
repair sizes, buffers or removes them. The spare flops are left free, since
the clock tree builder refuses a dont_touch flop. They are sinks of the clk
or rd_clk tree like any flop, so that a fix that uses one needs no new
clock wiring and meets the tree's skew. They join no scan chain, because
their outputs are open and a chain would have to be stitched again when a
fix uses one. Their D input holds 0, so they hold 0 after the first edge.

6. Power Grid
=============

The grid is drawn on Metal1 rails and TopMetal1 straps running north-south,
which carry the block's VDD and VSS pins. TopMetal2 is left to the chip. Each
bank's supply stripes run east-west on Metal4 once the bank is turned, so a
pair of TopMetal1 straps crosses each bank 24, 110 and 180 um in from its pin
edge, and a pair runs over the middle of each channel to feed the rows that
the banks cut off. The list memories' Metal4 stripes run north-south and are
crossed by Metal5 straps, which TopMetal1 then joins.

Metal5 straps are drawn only over the list memories. Over the rows they
would run beside the Metal1 rails and feed nothing, so the core grid joins
the rails straight to TopMetal1.

A rough estimate gives a static drop far below the 3% limit (32.4 mV at the
slow corner's 1.08 V). The
straps of each net stand at most 86 um apart, so a Metal1 rail at a local
50 mW/mm2 drops about 0.05 mV and its via stack about 0.3 mV, and each bank
draws 4.8 mA through about 60 stacks. The sign-off command measures the drop
on the layout.

7. Verification
===============

The reference model (model/hpu_model.py) is written from the Interface
Specification. Its case generator writes the stimulus and expected packets of
the top-level testbench's runs into tests/cases/. The testbench runs are
listed below.

==================  ==============================================================
Run                 Content
==================  ==============================================================
workload            four events a cycle with same-bin repeats, FIGURE increments_per_cycle
marker_timing       events at every distance before the marker, early markers
snapshot            offset and threshold changed mid-frame, staging and COMMIT
reset_cut           rst_n alone at several points of a packet under backpressure
resets              each reset alone and both together, at minimum length
commands            every opcode, every register, every error code
id                  ID first after reset, behind a held reply, around rst_n and
                    between other registers, against the level's +id value
peaks               plateau rule, ties, thresholds, edge peaks, saturation
drops               dropped frames under a stalled packet, rd_rst_n mid-packet
random              mixed traffic against the model, two seeds
ambient             final revision: ranking by corrected amplitude, M = 0, clamp, ties
                    among the four smallest, multiple changed mid-frame
ambient_saturation  final revision: saturated zone and the widest sums at M = 255
==================  ==============================================================

Every run takes +revision=base or +revision=final, which selects that
revision's expected results. The first eleven runs run on both revisions and
the last two on the final revision. The sign-off command takes at most 12
runs of a level, so the final levels leave the run id out and check ID
through the run commands, which reads it four times and takes the level's
+id value too. The directed runs below run id at hpu_final and at the
speed grade, and the final ECO levels run id alone on their patched copy
with their own ID.

Three directed runs lie outside the sign-off list and run on both
revisions through ``make directed`` at the released levels. They are listed
below.

=============  ===============================================================
Run            Content
=============  ===============================================================
overrun_reset  rst_n while every lane drops events in overrun, then drops in
               lane 0 alone
frame_end      frames of three subframes, one packet cut by rd_rst_n in its
               entries
list_ties      equal amplitudes between list entries and candidates
=============  ===============================================================

They run with checks bound inside the top: every clock gate's output
against its enable and test enable, and that enable known from the 65th
edge on, every lane's drop pulses low after an
edge in reset, and both merge slices reporting a frame's end in the same
cycle. A merge slice bench feeds a later subframe with lower range bins than
the list holds, which the sequencer never does, to reach the tie rule of the
Interface Specification, Section 6.2. Each mutant that the sign-off command's
mutation check left alive is kept as an RTL patch, and these runs must catch
it. The two mutants of the readout's entry count are not caught and are
listed with their reason. ``make prove-mutants`` proves both equal to the
RTL at the readout's ports, from any start state once the reset has been
held for three edges, with the FIFO data compared while the write is high.

The lane bench drives one lane and its two banks through every bypass
distance and measures the event-to-write latency at port B. The four-state
simulation holds every control output to a known value after both resets.
The protocol models check bank ownership across the swap and the lane
pipeline before the RTL. The bank's simulation model reports a read and a
write of one word at one edge, which the macro leaves undefined.

8. RTL Freeze
=============

The base RTL was frozen at commit 35af67d, after the first whole sign-off run
of the routed layout found nothing that asked for an RTL change. From the
freeze on, an RTL change needs a reason from a report, a review or a failing
test, and the testbench's coverage of lines and branches is held to 90% on
every landing. One change has been made since, at commit 5e28e4e, for review
case C7 (a READ in the first cycles after a reset lost its reply), and the
RTL of that commit is the frozen base. The outline was frozen with it after
its review: a die of 1,993.44 x 1,217.16 um (2,426,335 um2) and a core of
1,973.28 x 1,194.48 um, with the pin order and the macro placement of the
Pin Order document and Section 5. The final revision keeps them. Its RTL,
in rtl/final and rtl/files_final.f, is that of commit 6a503ad, and the base
RTL files did not change with it.

9. Final Revision
=================

The final revision is built by the same scripts with LEVEL=hpu_final from
rtl/files_final.f. The floorplan stage places the same outline, pins and
macros, and the floorplan check holds every macro's place and orientation
to the base revision's layout. Everything after the floorplan is redone for
the final netlist.

The sizes of the netlists are listed below, by the same scripts. The final
revision is given as released in 1.2 and with the clock gates of Section 4.4
(release 1.3).

===============================  ==============  ==============  ==============
Figure                           base            final, 1.2      final, 1.3
===============================  ==============  ==============  ==============
cells after synthesis            21,717          29,158          26,887
registers                        4,820           5,274           5,274
clock gates                      16              16              63
cell area with scan flops        0.4497 mm2      0.5451 mm2      0.5286 mm2
starting utilization             50.16%          60.80%          58.96%
===============================  ==============  ==============  ==============

The requirements expected the final revision at about 54%, from an estimate
of 8% more logic. The ambient correction adds 21% to the cell area, since the
tracker of the four smallest counts, which takes two counts a cycle, needs
about 10,500 um2 in each scanner and the sum, product and clamp about 10,700
um2 more (review case F2). The clock gates take 1,450 um2 of gates and remove
the hold multiplexers of their registers, which brings the final revision
down to 58.96%. It fits the frozen outline, and its floorplan check allows
51% to 62%.


10. ECO 1
=========

ECO 1 fixes the overrun bound at 552 cycles after the marker that closed the
last subframe (Interface Specification, Section 5.3) in both revisions. It
was asked for after release 1.0, so it is made as a script on each released
layout, and the released RTL and scripts stay as they are. The RTL and test
change is the patch eco/eco1.patch, which make applies to a copy of rtl, tb,
model and tests in the ECO level's folder (build/hpu_base_eco1 and
build/hpu_final_eco1). The patch adds a 10-bit count to the sequencer, which
makes a marker an overrun marker while it is not 0.

The script, eco/eco1.tcl, opens the revision's released routed database and
reads the synthesized netlist of the patched copy. The new registers are the
only new state, so a register whose next state changed must read one of
them, and the changed registers are the ends of their fan-out cones. The
fan-in cones of those register inputs are copied into the database, the
registers keep their names, and the cells that then drive nothing are
removed. The patch is placed in free sites with every released cell locked,
the new registers are made scan flops, hung on new leaf buffers of the
ungated clk tree and spliced into the nearest clk chain, the patch alone is
repaired, and the nets whose pins changed are routed again. The main flow's
finishing stage then fills the rows and writes the database, DEF and GDS.
The results of both ECO levels are recorded in run r13. Release 1.3 made
ECO 1 of the final revision again by the same script on the gated layout of
Section 4.4, with the patch's rules unchanged (run r18).

11. ECO 2
=========

ECO 2 sets the fix field of ID, bits 15:8, to 0x01 (Interface
Specification, Section 7.3), so that software can tell a part with the ECO 1
overrun rule from a released part. It is a change in metal alone on the
ECO 1 layout of each revision, made with the spare cells of Section 5.4. The
RTL and test change is the patch eco/eco2.patch, which make applies after
eco/eco1.patch to the copy in the ECO level's folder (build/hpu_base_eco2
and build/hpu_final_eco2).

The reply register loads bit 8 through an inverter, D8 = INV(n8), where n8
is an AOI22 output. Bit 30, which ID already sets, loads in the base
revision through an OAI21 whose B1 input is nsel, the NAND of the reply's
load enable and the decode of address 0x00. In the final revision of
release 1.3 it loads through an A21O whose B1 input is the inverse of nsel.
The new bit 8 is D8 | (load & address is ID), which is NAND2(n8, nsel).
One spare NAND2 therefore takes n8 and a copy of nsel and drives bit 8 in place of the inverter, whose output is left open. The data
path keeps its depth, so only the wire to the spare is added to it. A copy of
nsel's inverse can reach the NAND2 through the island's spare inverter.

The script eco/eco2.tcl finds every object by query on ECO 1's routed
database. It checks that bit 8 is loaded through an inverter, and takes
nsel or its inverse from bit 30's gate, an OAI21, an A21O or a NAND2 beside
the hold term, and stops otherwise. It collects the copies of nsel back
through buffers and inverters to the gate that makes it and forward from
there, and takes the free spare NAND2 and copy with the least wire, since
the reply register can lie on both sides of the bank row (in release 1.2
bit 30's own copy of nsel lay 800 um from bit 8). The spare's inputs leave their tie cells, and the nets that change
are unrouted. In a scratch session read from the DEF, every other net
becomes a special net with its wires and vias as special shapes, which the
router cannot move, and only the changed nets are routed, on Metal2 and
Metal3. Their new wires are spliced into the edited DEF, and the main flow's
finishing stage writes the database, DEF and GDS. No cell is added, removed,
resized or moved, and the fill is not touched.

The changed masks are Metal1, Via1, Metal2, Via2 and Metal3, since a Via1
sits on every cell pin. The sign-off configurations hold pins, pin order,
outline, base layers and the clock tree to ECO 1's layout, and every layer
from Via3 up to TopMetal2. The project's ECO compare holds the change to
spare pins, the one listed inverter output and the listed nets. The results
of both ECO 2 levels are recorded in run r16, and the final revision's ECO 2
made again on the gated layout in run r18.

12. Speed Grade at 140 MHz
==========================

The speed grade hpu_final_140 serves the sensor variant whose TDC array runs
a 560 MHz coarse counter, so the event bus and clk run at 140 MHz (7.142 ns).
It has the function and the ID of hpu_final_eco2: the final RTL with ECO 1's
and ECO 2's patches, in a copy in the level's folder. The grade is the same
part closed at a faster clock and is told apart by its marking. Its netlist
is synthesized again at 7.142 ns and laid out again in hpu_final's outline
with hpu_final's pins, pin order and macro places. The port budgets in ns,
both uncertainties, rd_clk and the scan shift rate are those of the 120 MHz
levels (Section 3).

The grade's constraints are the 120 MHz files with clk's period changed in
the clock and in every bound that follows it (the scan outputs, rst_n and
both crossings), written by scripts/speed_grade_sdc.py. Its test cases are
written by the reference model at 7.142 ns, since the runs' command
deadlines and the ratio of clk to rd_clk follow the period. Three flow
settings apply to the grade alone and leave the 120 MHz levels as released:

==========================  ==========================================================
Setting                     Effect in the grade
==========================  ==========================================================
register_clock_delay        two buffers (clk_register_delay_1 and _2) delay the
                            registers' clk tree at its root, for a macro clock lead of
                            1.00 ns at the slow corner (3.1)
hold_repair_args            hold repair keeps the setup repair's 0.3 ns margin
routed_setup_margin         the routed repair round mends setup up to 0.3 ns
==========================  ==========================================================

The grade's figures are listed below beside hpu_final's and hpu_final_eco2's,
from their sign-off runs. Energy is the power at the sign-off workload times
the clk period.

===============================  ================  ================  ================
Figure                           hpu_final         hpu_final_eco2    hpu_final_140
===============================  ================  ================  ================
clk period                       8.333 ns          8.333 ns          7.142 ns
cells after synthesis            26,887            29,245            26,802
starting utilization             58.96%            hpu_final's       58.92%
cell area after routing          599,761 um2       601,452 um2       601,768 um2
placed cells                     32,702            32,827            33,289
wire length                      2.022 m           2.047 m           2.041 m
setup slack, slow corner         +0.854 ns         +0.849 ns         +0.354 ns
hold slack                       +0.088 ns         +0.089 ns         +0.075 ns
clk insertion delay              1.654 ns          1.663 ns          1.949 ns
clock skew, clock slew           0.148 ns, 71 ps   0.738 ns, 71 ps   0.171 ns, 64 ps
power at the workload            64.17 mW          64.29 mW          75.14 mW
energy a clk cycle               534.7 pJ          535.8 pJ          536.7 pJ
===============================  ================  ================  ================

The energy of a cycle stays within 0.2% of hpu_final_eco2's: the macros
draw 364.9 pJ a cycle at both clocks, and the registers and logic the same
to within 1 pJ. The clock tree takes 2 pJ more, from its two delay buffers
and its longer insertion. Its repair added about as much area as
hpu_final's: 63,008 um2 from the synthesized netlist with scan flops to the
routed layout, against 61,014 um2.
