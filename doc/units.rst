.. ---------------------------------------------------------------------------
.. units.rst  Unit interfaces inside the peak search unit
.. ---------------------------------------------------------------------------

===================================
STONECHAT-HPU Unit Interfaces
===================================

1. Design
=========

The unit is built from the modules below, under the top module
stonechat_hpu. Every module lies in rtl/ in a file of its own name. The top
instantiates them under fixed instance names, which the layout scripts use.

==================  ==========================  =======================================
Module              Instances                   Function
==================  ==========================  =======================================
hpu_lane            u_lane_0 to u_lane_3        port registers, rebase, read-modify-write
hpu_bank            u_bank_0 to u_bank_7        2-port bank wrapper, port select, capture
hpu_scanner         u_scanner_0 to u_scanner_3  scan, clear, local peaks, candidates
hpu_merge           u_merge_0, u_merge_1        best-4 lists, list memory port
hpu_list_ram        u_list_0, u_list_1          single-port list memory wrapper
hpu_sequencer       u_sequencer                 marker, frames, segments, clearing pass
hpu_command         u_command                   command decoder, registers, status
hpu_readout         u_readout                   result packets, frame half
hpu_result_fifo     u_result_fifo               clk to rd_clk FIFO, resets, abort word
hpu_sync            several                     two-stage synchronizer
hpu_reset_sync      two                         reset synchronizer
hpu_clock_gate      several                     clock gate with test enable
==================  ==========================  =======================================

Lane g owns u_bank_<2g> (bank 0 of the pair) and u_bank_<2g+1> (bank 1).
Scanner g serves the same pair. Merge slice s takes scanners 2s and 2s+1 and
owns u_list_<s>. Inside hpu_bank and hpu_list_ram the macro instance is
u_sram.

The parameter CANDIDATES (default 3) is set once in stonechat_hpu and passed
to hpu_scanner and hpu_merge. Each lane gets its group number through the
parameter GROUP. No other parameter is overridden at the top.

2. Clocking and Reset Conventions
=================================

Every register of the clk domain is clocked by clk or by a clock gate on
clk, and every register of the rd_clk domain by rd_clk. Registers use a
synchronous reset, active low, from the domain's reset synchronizer output
(rst_sync_n on clk, rd_rst_sync_n on rd_clk). Data registers that are always
written before they are read may go without a reset.

hpu_reset_sync has ports clk, reset_in_n and reset_out_n. Its two flip-flops
are cleared asynchronously by reset_in_n and release on clk, so reset_out_n
falls at once and rises on the second edge after reset_in_n rises.

hpu_sync has parameter WIDTH, ports clk, reset_n (synchronous), d and q, and
two stages. The result FIFO ties the reset of its pointer synchronizers high,
so that each side sees the other's real state during its own reset.

hpu_clock_gate has ports clk, enable, test_enable and gated_clk, and
instantiates the kit's sg13g2_slgcp_1. test_enable is tied to scan_en. The
user forces enable high while its domain's reset is asserted wherever the
gated registers have a reset. The result FIFO's storage words have none and
must keep their contents through a reset of the writing side until the
reading side has seen the flush, and the final revision's groups without a
reset are always written before they are read.

3. Lane and Sequencer
=====================

The sequencer registers tdc_marker at its pin. It sends the lanes the
segment state below. Each signal is registered in the sequencer and applies
to the event that is in the lane's transport register in the same cycle, so
an event sampled at the marker's edge sees the new state. Call the edge that
samples an event in the lane's port register edge 0. The sequencer's outputs
for the marker sampled at edge 0 change at edge 1.

=================  =====  ==========================================================
Signal             Width  Meaning
=================  =====  ==========================================================
seg_open           1      a subframe is open
seg_overrun        1      events are dropped and counted as overrun
seg_bank           1      bank of the pair that the open subframe fills
seg_offset         12     first bin of the open segment
group_enable       4      enabled groups of the frame's configuration
=================  =====  ==========================================================

The lane pipeline is that of the Implementation Plan, Section 4: port
register at edge 0, transport register at edge 1, address to port A of bank
seg_bank at edge 2, read data captured by hpu_bank at edge 3, saturating
increment into the count register at edge 4, whole-word write through port B
at edge 5. The count register and two history registers hold the three
writes in flight with bank and word address, and the bypass takes the newest
match. Port A's enable is held low when port B writes the same word of the
same bank at that edge. Each pipeline entry carries its bank.

The lane holds the window gate register of its group:
tdc_gate[g] = seg_open and not seg_overrun and group_enable[g], registered at
edge 2 and forced low while rst_sync_n is low.

The lane sends hpu_command one pulse per dropped event on wrong_zone_drop,
outside_drop or overrun_drop, registered at edge 2. An event gives at most one
pulse, with overrun first, then wrong zone, then outside the segment.
hpu_command holds the counters WRONG_ZONE, OUTSIDE and OVERRUN_DROPS (16
bits, saturating) and clears them on CLEAR. Only these twelve pulse nets,
rather than the counts, cross the bank row.

4. Bank
=======

hpu_bank has two requesters on each port. The lane drives lane_a_en,
lane_a_addr, lane_b_en, lane_b_addr and lane_b_data. The scanner drives
scan_a_en, scan_a_addr, scan_b_en and scan_b_addr, and its writes are
zeros. A port takes the lane's request when lane_x_en is high, else the
scanner's. The bank asserts that the two requesters never use one port in
one cycle, and that port A and port B never access the same word at the same
edge. A_DLY and B_DLY are tied high, both masks to all ones, and the BIST
inputs off.

read_data is the word that port A read at the previous edge, registered in
the wrapper beside DOUT. It is valid for one cycle, the cycle after the
capture edge, and both the lane and the scanner see it.

5. Scanner, Merge and Readout
=============================

5.1 Scanner Start
-----------------

At the marker that closes a subframe, the sequencer latches the closed
subframe's context. Five cycles after the edge that sampled the marker it
pulses scan_start to all four scanners with that context and scan_bank, the
bank to scan. Each scanner latches the context, so later changes in the
sequencer do not reach the work on this subframe.

===============  =====  =======================================================
Context field    Width  Meaning
===============  =====  =======================================================
offset           12     first bin of the scanned segment
threshold        16     least peak count
first            1      the subframe is the first of its frame
last             1      the subframe is the last of its frame
===============  =====  =======================================================

The scanner reads one word a cycle through port A, clears every word through
port B at least one cycle after reading it, and keeps scan_busy high from
scan_start until its last clear has been written and its last zone result has
been taken by the merge. The sequencer also pulses clear_start after reset.
Each scanner then clears both banks of its pair through port B, keeping
scan_busy high.

5.2 Zone Results
----------------

At the end of each zone the scanner offers a zone result with zone_valid for
one cycle. It holds the local zone (5 bits), the context's first and last
flags, and CANDIDATES candidates, each with valid, range_bin (12), amplitude
(16) and flags (edge, saturated, corrected), strongest first. Scanners 2s and
2s+1 run in step, so their results for one zone reach merge slice s in the
same cycle. The merge must take both within the 16 cycles before the next
pair arrives.

5.3 Merge Busy and Frame Done
-----------------------------

merge_busy is high while a slice holds a result that it has not yet written.
The sequencer treats a marker as an overrun marker while any scan_busy or
merge_busy is high, or while a scan_start is still due. At the ECO 1 levels
it also does so while the 10-bit counter close_holdoff is not 0. The counter
is loaded with 551 at the edge after a closing marker and counts down to 0
(Interface Specification, Section 5.3). When a slice writes
the last zone of a subframe whose last flag is set, it pulses
slice_frame_done. The readout treats the frame as complete when both slices
have pulsed.

5.4 List Memory Port
--------------------

Each merge slice owns its list memory. The list address is {half, zone[5:0],
word}, where zone[5] tells the slice's two scanners apart. The merge writes
into the half given by write_half from the readout and reads nothing in a
subframe whose first flag is set. The readout reads through the slice with
readout_req and readout_addr. The slice grants the request in a cycle in
which the merge does not use the memory (readout_grant) and returns the 64
bits two cycles later with readout_data_valid.

5.5 Readout and FIFO
--------------------

The readout keeps write_half. When a frame is complete and no frame packet is
being written, it starts the packet on half write_half and then inverts
write_half. Otherwise it drops the frame and leaves write_half as it is. It
also takes register replies and error packets from the command decoder
(reply_valid, reply_ready, with the header and value words) and writes every
packet into the FIFO as 33-bit words, bit 32 marking the status word.

hpu_result_fifo holds 16 words of 33 bits with Gray-coded pointers. It takes
both synchronized resets and synchronizes each into the other domain. While
either domain is in reset, as seen on the clk side, fifo_flush is high there
and the readout discards its current packet. The rd_clk side holds the output
register at the pins, the packet-open flag and the abort word.

6. Final Revision
=================

The final revision adds ambient-corrected ranking (Interface Specification,
Section 6.3). It changes hpu_command, hpu_sequencer, hpu_scanner, hpu_merge
and the wiring of stonechat_hpu, and from release 1.3 clock-gates hpu_command,
hpu_sequencer, hpu_readout, hpu_scanner and hpu_merge (Design Specification,
Section 4.4). These modules lie in rtl/final/ under the same names, and
rtl/files_final.f lists them with the unchanged base files. The two
revisions are never compiled together.

In the final revision each of the five gated units has the input scan_en,
which stonechat_hpu connects to the scan_en port, and its gates are instances
of hpu_clock_gate named u_<group>_gate. Their ports and timing at the unit
boundaries are otherwise those of the base revision.

6.1 Ambient Multiple
--------------------

AMBIENT_SCALE is staged and made active by COMMIT like the other
configuration registers. The sequencer takes it into the frame's snapshot and
latches it into the closed subframe's context with the offset and threshold.
Each scanner latches the context at scan_start. The new signals are listed
below.

=====================  =====  ===================  ====================================
Signal                 Width  Path                 Meaning
=====================  =====  ===================  ====================================
active_ambient_scale   8      command, sequencer   active AMBIENT_SCALE
context_ambient_scale  8      sequencer, scanners  multiple M of the closed subframe
=====================  =====  ===================  ====================================

6.2 Scanner
-----------

The scanner keeps the zone's four smallest counts in four 16-bit slots. Each
cycle the two counts of the word in the compare stage are merged into the
slots, and a zone's first word is merged into slots of 65535. The sum S of
the slots is registered at the edge at which the zone's last word leaves the
run stage. The correction floor(M x S / 64), held at 65535 when it is
larger, is registered one edge later.

The zone result is offered in the same cycle as in the base revision.
zone_candidates is no longer a register. It is formed from the candidate
register and the correction register, and it is valid only while zone_valid
is high, when the merge slice takes it into its hold register. The
candidates stay in order of count. Each valid one carries its amplitude
clamped at zero and the corrected flag when M is not 0.

Since the hand-off keeps its cycle, scan_busy and merge_busy keep their
timing. In both revisions the work ends 536 cycles after the marker that
closed a subframe, within the 552 cycles of the Interface Specification,
Section 5.3. A marker 536 cycles after the closing marker is therefore a
normal marker at the released levels and an overrun marker under ECO 1.

6.3 Merge
---------

The merge orders entries by their valid flag and amplitude, with the lower
range bin first among valid entries of equal amplitude. Candidates that the
correction clamps to 0 can reach the merge out of that order, so the merge
also compares the candidates of each zone among themselves and places them
accordingly.
