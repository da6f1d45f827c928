.. ---------------------------------------------------------------------------
.. design_review.rst  Plan review findings and their cover
.. ---------------------------------------------------------------------------

==================================
STONECHAT-HPU Design Review Record
==================================

1. Findings
===========

The plan was reviewed before design work by readers who had only the
requirements and the plan, and once more later by reading alone. Each row
below gives a failing case that was shown against the plan, its severity, the
change that followed and the test or run that covers it. Run names are those
of the top-level testbench (test=NAME) unless another bench is named.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - Id
     - Failing case
     - Severity
     - Fix
     - Cover
   * - R1
     - Hits on one word three cycles apart: the write of the first lands on
       port B at the edge at which port A reads the word for the second, and
       the macro has no conflict handling.
     - serious
     - Whole-word count and history registers with bank and word address,
       newest-match bypass, port A held off on a same-word write, assertion
       in hpu_bank.
     - lane bench (every distance 1 to 4, both halves), lane model
   * - R2
     - An event sampled one to five cycles before the marker wrote the
       finished bank after its scan had started, leaving a stale count.
     - serious
     - Scan starts five cycles after the marker, port B stays with the lane
       until then, subframe of at least 552 cycles.
     - marker_timing, bank swap model
   * - R3
     - Scanner and merge read the sequencer's current state one subframe
       late, so range bins, first and last flags and late writes went wrong.
     - serious
     - Context latched at the swap and carried with each zone result,
       configuration snapshot per frame, readout after the last merge.
     - snapshot
   * - R4
     - rst_n alone withdrew res_valid mid-packet, and the consumer took the
       next header as packet data.
     - serious
     - Packet-open flag on rd_clk and an abort status word with res_last.
     - reset_cut
   * - R5
     - The lane and both bank wrappers did not fit a 60 um channel (the
       channels are now 50 um).
     - serious
     - Channel holds the wrappers only, lanes sit at the channel's south
       mouth.
     - first placement density map and trial route (runs record)
   * - R6
     - The outline check would have frozen an outline at 45% utilization.
     - serious
     - Outline derived from the first synthesis with scan flops, channel
       width as the free parameter. Not met: the base netlist has 0.450 mm2
       of cells, so the 1.6:1 outline that the bank row sets starts at
       46.3%, and the miss is listed as open.
     - runs r01 and r04, floorplan check
   * - R7
     - Macro input hold of 0.85 to 1.20 ns at the slow corner was read as
       setup, so about 930 macro pins missed hold.
     - serious
     - Macros clocked about 0.6 ns ahead of their registers, delay cells
       budgeted in the channel.
     - hold reports at both corners after the clock tree, sign-off
   * - R8
     - rd_rst_n alone dropped complete packets silently, and a waiting
       register read never ended.
     - minor
     - Sticky flush_loss flag, waiting read ended.
     - resets
   * - R9
     - Handshakes stayed open for two cycles after a reset pin fell.
     - minor
     - Reset synchronizers assert at once, cmd_ready, res_valid and
       tdc_gate forced inactive from their output.
     - resets
   * - C1
     - After a dropped frame the halves alternated, so frame N+2 overwrote
       the lists of frame N while its packet was stalled.
     - serious
     - The half switches only when a frame is accepted for readout, a
       dropped frame's half is reused.
     - drops
   * - C2
     - rd_rst_n alone in mid-packet left the packet's tail to be sent as a
       new packet.
     - serious
     - The readout discards the rest of its packet on a flush and counts the
       frame as dropped, the next word is a header.
     - drops, resets
   * - C3
     - One early marker delayed every later swap by about 250 cycles at a
       legal marker spacing, losing half of all events for good.
     - serious
     - Overrun is defined by busy scan and merge work, the next marker that
       finds them idle swaps, markers in between only count.
     - marker_timing, bank swap model
   * - C4
     - The local peak rule took a shoulder on a rising edge (equal
       neighbours) for a peak and lost a real target.
     - serious
     - A run of equal counts is one bin, a peak needs lower counts on both
       sides, the run's first bin is reported.
     - peaks
   * - C5
     - A snapshot taken between two configuration writes gave a frame half
       of a new set, with segments beyond bin 4095.
     - serious
     - Staging registers and a COMMIT command that checks the whole set.
     - snapshot
   * - C6
     - The abort word could be taken as a register value or list entry,
       since any 32-bit value is legal data.
     - serious
     - Every packet ends with a status word carrying res_last, complete or
       aborted.
     - reset_cut, resets
   * - C7
     - A READ taken in the first cycles after a reset ended was answered
       while the FIFO flush was still in progress, so its reply was dropped
       with no flag and the host waited for ever.
     - serious
     - Only a reply held when the flush begins is dropped; one that arrives
       during the flush waits for its end.
     - resets
   * - C8
     - The specification judged the abort word when rst_n fell, so a header
       offered but not yet taken got no abort, and a status word offered got
       one too many.
     - serious
     - The rd_clk side judges the packet once the offered word is taken.
       The RTL already did so; the text was corrected.
     - reset_cut
   * - C9
     - A frame waiting for FIFO room counted as not being written, so two
       frames could be accepted and the second overwrite the first's half.
     - serious
     - A frame packet is pending from its acceptance. The RTL already did so;
       the text was corrected.
     - drops
   * - C10
     - Peaks at bins 29 and 31 of one zone (counts 5, 9, 2, 7 at bins 28 to
       31) looked as if they were decided on one scan cycle.
     - minor
     - None needed: a peak ending on a word's upper bin is decided with the
       next word, so the two fall on consecutive cycles.
     - peaks
   * - C11
     - The starting utilization of 46.3% misses the 50% target. A core of
       1,973.28 x 1,198.26 um (1.65:1) would start at 50.0% for the base and
       about 54% for the final revision.
     - serious
     - Open, for the plan's own review of the outline (Implementation Plan,
       Section 8).
     - floorplan check

2. Not Reached
==============

The readers did not work through the scan shift and capture switch, malformed
command packets beyond the length rule, the final revision's ambient
arithmetic at saturation, scan chain balance, sizing at CANDIDATES = 3,
port hold with minimum delays, or the grid's strap pitches and IR figures in
detail. These are covered by the designers' own checks where the runs record
says so.
