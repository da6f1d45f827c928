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
     - The core was lowered to 316 rows (1,973.28 x 1,194.48 um, die 1.64:1).
       Keeping 1.6:1 would have needed channels of about 43 um, and the
       channels are the most crowded region. The base starts at 50.16%.
     - floorplan check, die area goal, r09
   * - O1
     - Ten rows taken from the north region, which holds most of the cells,
       raise its starting density from about 56% to about 64% for the base
       and about 72% for the final revision.
     - serious
     - Trials to global route of three splits with the base netlist and the
       final revision's netlist, on one measure by region. The rows come
       from the south strip (151.2 to 113.4 um), which gave the fewest
       tracks over the reserves and leaves the north as it was.
     - r09

2. Final Revision
=================

The final revision's plan (ambient-corrected ranking) was reviewed in the
same way by three readers with only the requirements and the plan, one on
ordinary operation, one on limits, errors and mode changes, and one on the
budgets. Their cases are listed below. Cases that two readers found are
entered once.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - Id
     - Failing case
     - Severity
     - Fix
     - Cover
   * - F1
     - The Design Specification still gave the 326-row outline (base at
       46.3%, final at 50.0%) while the plan had frozen 316 rows (50.2% and
       54.2%). The die area differed by 75,352 um2.
     - serious
     - Sections 5.1 and 8 give the frozen 316-row outline.
     - floorplan check, die area goal
   * - F2
     - The added logic was taken as 8% of the base (about 9,000 um2 a
       scanner), but a tracker of the four smallest counts that takes two
       counts a cycle alone needs 11,600 to 14,100 um2 a scanner by the
       readers' own synthesis, and a whole correction 23,000 um2 or more.
       The final revision would start at 55 to 62%, and the north region at
       75 to 86% if the rows came from it.
     - serious
     - The final netlist's area is measured by the same script as the
       base's, and the row split was chosen by trials with that netlist.
       The rows come from the south strip. The final netlist has 21% more
       cell area than the base and starts at about 61%. No cheaper form of
       the specified function was found (the tracker alone is about 10,500
       um2 a scanner), so the expected 54% is not reached.
     - r09, runs table
   * - F3
     - With the clamp, four peaks of counts 24, 26, 28 and 30 over an
       ambient that clamps all of them give three different lists, by
       choice by count, by corrected rank and by a merge that trusts the
       hand-off order.
     - moderate
     - The Interface Specification states that candidates are chosen by
       count before the correction and that clamped ones are ordered by
       range bin in the list. The merge orders candidates itself.
     - ambient
   * - F4
     - The last subframe of a frame seemed to take the next frame's
       multiple and threshold, since the next frame's snapshot is taken at
       the marker that opens that last subframe.
     - moderate
     - None needed in the RTL: the frame's set is held from its first
       subframe to the marker that closes its last, which loads the next
       set at the same edge. The Design Specification now says so.
     - snapshot, ambient (multiple changed by COMMIT mid-frame)
   * - F5
     - A marker 518 to 551 cycles after the one before it has no defined
       outcome, and the final revision's correction stages move the end of
       the work.
     - moderate
     - The window is stated as free in both revisions. The correction keeps
       the hand-off's cycle, and the work of both ends 536 cycles after the
       marker. The base RTL is frozen, so overrun is not redefined by a
       counter.
     - marker_timing, both revisions
   * - F6
     - A COMMIT accepted in the cycles before a snapshot marker has no
       defined frame, and the result packet does not show which multiple a
       frame used.
     - moderate
     - A COMMIT acts one to nine cycles after its last word, and that
       window is stated as free. The frame header is kept the same in both
       revisions, so the multiple is read back with READ.
     - snapshot
   * - F7
     - rd_rst_n while a frame packet is accepted but its header is not yet
       in the FIFO has no defined outcome.
     - moderate
     - Stated as free (sent whole or counted as dropped). The model reports
       the case as open, and no run asserts it.
     - none
   * - F8
     - A command packet cut by rst_n: the rest of its words are taken as
       headers, which the text did not say.
     - minor
     - Row added to the table of requests that meet.
     - none
   * - F9
     - Two peaks (bins 29 and 31) decided in a zone's last word.
     - moderate
     - None needed, as for C10.
     - peaks
   * - F10
     - The plan's wording differs from the Interface Specification in three
       places: a 514-word frame packet, a peak rule without runs, and the
       ambient level as a mean.
     - minor
     - None in the project: the Interface Specification defines 515 words,
       the run rule and C = floor(M x S / 64).
     - commands, peaks, ambient

3. ECO 1
========

The ECO 1 change to the overrun rule (Interface Specification, Section 5.3)
was reviewed with the requirements, the specification and the planned RTL
patch by a reader who had no part in them. The cases are listed below. The
run marker_timing is the ECO levels' run, which goes on after its released
part with the ECO's markers.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - Id
     - Failing case
     - Severity
     - Fix
     - Cover
   * - E1
     - Markers 551 and 552 cycles after a close: the second closes the
       subframe, while the row for two markers in consecutive cycles gave
       it as an overrun marker.
     - serious
     - Row reworded: the second is an overrun marker if the first closed a
       subframe, else Section 5.3 decides.
     - marker_timing
   * - E2
     - A marker at edge 0 or 1 after rst_n is released is neither acted on
       nor counted, since the synchronized reset ends at edge 1. The text
       counted every marker of the clearing pass.
     - serious
     - Section 3.2 states that tdc_marker is first sampled at edge 2. The
       same at every level, so the RTL is unchanged.
     - marker_timing (marker in the first cycle after rst_n)
   * - E3
     - The ten new flip-flops lengthen one scan chain, so "nothing else at
       the ports differs" was wrong in shift mode.
     - serious
     - The ECO script makes them scan flip-flops on the nearest scan enable
       net and splices them into the nearest clk chain. Section 5.3 is
       limited to functional mode, and the integration notes list the ECO
       levels' chain lengths.
     - scan shift simulation and equivalence proof of each ECO layout
   * - E4
     - The counter sentence read two ways at 552 cycles, and did not say
       which reset clears the count.
     - minor
     - The rule is given by distance, with the value that a marker k
       cycles after the close meets. rst_n clears the count, rd_rst_n alone
       does not.
     - marker_timing (551 and 552, and rd_rst_n alone during the count)
   * - E5
     - "1 to 551 cycles after a close is always an overrun marker" was
       wrong for the first marker after START and for markers while idle.
     - minor
     - Limited to an active run whose first subframe is open.
     - marker_timing (START while the count runs)
   * - E6
     - The Unit Interfaces, the Design Specification and the integration
       notes gave the released rule only, and the notes counted from any
       marker rather than the closing one.
     - minor
     - Each names the ECO 1 rule, counted from the closing marker.
     - none
   * - E7
     - No existing case could tell the two rules apart, and the model's
       fast corner ended the work at 517 cycles, where the specification
       gives 518.
     - minor
     - The model takes the rule as an option and ends the work at 518 at
       the earliest. The ECO levels' marker_timing adds markers 517, 518,
       551, 552 and 553 cycles after a close, which fail on the released RTL.
     - marker_timing
   * - E8
     - ID reads the same at the released and ECO levels, so software cannot
       tell which rule applies.
     - minor
     - Kept, since the ECO changes nothing else at the ports. The
       integration notes ask the array's controller for 552 cycles after
       each closing marker, which works at every level.
     - none

4. ECO 2
========

The ECO 2 change (the fix field of ID, made with a spare gate in metal
alone) was reviewed with the requirements, both specifications, the spare
cell section and the planned mapping, routing and sign-off table by a reader
who had no part in them. The reader timed the planned taps on the release
1.2 layouts by estimate. The cases are listed below.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - Id
     - Failing case
     - Severity
     - Fix
     - Cover
   * - G1
     - The plan took nsel from bit 30's OAI21. The final revision splits
       the reply register across the bank row, so that copy lies 800 um
       from bit 8, and the estimate lost 1.5 ns on bit 8 and 0.9 ns on the
       other ID bits.
     - serious
     - The script collects every copy of nsel and its inverse through
       buffers and inverters and takes the spare and copy with the least
       wire. A unit split far apart gets a spare island at each group, so
       the final takes the copy beside bit 8 and a spare 28 um from it.
     - paths through the patch in run r16, sign-off setup at both ECO 2
       levels, eqcheck
   * - G2
     - The scratch route held only the nets near the change and dropped the
       rest, so a detour could cross wires that the router could not see.
     - moderate
     - Every other net is held as special shapes. The first trial, with
       nets dropped, gave 14 shorts at extraction.
     - DRC of the finishing stage, metal-only compare, sign-off DRC and LVS
   * - G3
     - An antenna fault on a long rerouted net cannot be repaired by a
       diode in a metal-only change.
     - moderate
     - The least-wire choice keeps the new nets short, and the script calls
       no antenna repair. A fault stops the finishing stage.
     - antenna check of the finishing stage and sign-off
   * - G4
     - The frozen table did not name the masks, and a layer comparison
       cannot see an untouched net moved on a changed layer.
     - moderate
     - The table keeps pins, pin order, outline, base layers and the clock
       tree, lists Via3 to TopMetal2 as unchanged, and holds the figures of
       added, removed, resized and moved cells at 0. The ECO compare in
       metal-only mode fails on any unlisted net whose wires moved. The
       changed masks are Metal1 to Metal3 with Via1 and Via2.
     - sign-off frozen check, ECO compare
   * - G5
     - The start is a rebuild of ECO 1, and a metal-only change is valid
       only on the base layers that were signed off.
     - moderate
     - make stops the ECO 2 build unless the digest of each start's
       components, fill included, matches eco/eco2_start.txt. The release
       run signs off the ECO 1 levels before the ECO 2 levels.
     - digest check in every ECO 2 build
   * - G6
     - The model and the four-state bench held the released IDs, and the
       four-state script read its bench from the checkout.
     - moderate
     - The patch gives the model a rule eco2 and the four-state bench the
       ECO 2 IDs, and the script reads the bench of the level's copy.
     - run id (base) and commands with +id (final) at every level,
       four-state check at both ECO 2 levels
   * - G7
     - The ID text left later fixes and whole-word compares open, and
       Section 9, the integration notes and the Design Specification named
       ECO 1 only.
     - minor
     - Interface Specification, Section 7.3, makes the fix field a level
       and identifies the unit by bits 31:16 and 7:0. Section 9 names both
       ECOs. The notes and Design Specification, Section 11, describe ECO 2.
     - reading
   * - G8
     - A DEF carries no dont_touch, so the ECO 2 database lost it on every
       spare.
     - minor
     - The script sets it again on the spares and their tie nets and stops
       unless the count matches ECO 1's database.
     - count in the ECO 2 log (782 base, 872 final)

The reader also checked the mapping for a READ of another register, an
error reply, no command and a held reply, a READ completing as rst_n is
asserted (its reply is lost at every level, as Section 3.3 states), the
unknown states after reset, scan shift and capture (only bit 8's captured
function changes), and hold (every changed path gets longer), and found no
fault there.

5. Clock Gating
===============

The clock gating of the final revision (Design Specification, Section 4.4)
was reviewed with the requirements, both specifications, the integration
notes, the released final RTL and the gated RTL as it was being written, by
a reader who had no part in them. The reader worked the gating rules through
the release 1.2 layout, its register activity at the workload and the
sign-off configuration, and ran a four-state simulation of the kit's gate
model. The cases are listed below, with what was done about each.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - Id
     - Failing case
     - Severity
     - Fix
     - Cover
   * - H1
     - The saving reached the goal only with groups that the first draft of
       Section 4.4 did not admit. At the workload's duties and 5.0 uW
       against 0.32 uW a register, the groups with a released load
       condition saved about 8.1 mW, and the RTL reached an estimated
       11.5 mW only by also gating the scanners' candidates and peak entry,
       which load in every cycle as released, and the drop, marker and frame
       counters, against a need of 11.15 mW.
     - serious
     - Section 4.4 admits a load condition derived from the released logic
       where it is exact for every register value (a register that loads
       its own value or an empty entry holds), and counters of rare events.
       The goal is measured at sign-off, where the clock tree below closed
       gates saves as much again.
     - power goal (power_mw at most 68.0) at the three final levels,
       gating report
   * - H2
     - The proof against the release freed the registers (mode replace), so
       a group that lost an inner load condition could pass wherever no
       port shows the difference (the reply value, loaded in a cycle with a
       held word and no reply waiting).
     - serious
     - The job against the release pairs registers one to one, with clock
       gates read as enables. The select copies of H4 were dropped for it.
     - make prove-release (strict, register by register); fails on a copy
       whose status gate lost word_full
   * - H3
     - The proof against the release, run at an ECO level, compares ECO RTL
       with released RTL and fails by design.
     - minor
     - The target refuses every level but hpu_final. The ECO levels are
       proved against their own patched RTL.
     - make prove at each ECO level
   * - H4
     - Four copies of bank_select in each scanner, added to steer the read
       data by byte, are new state that a paired proof cannot pair.
     - minor
     - The copies were dropped. The slow path they served is mended by the
       final revision's repair margin of 0.3 ns instead.
     - make prove-release, sign-off setup
   * - H5
     - The reply register and the sequencer's close group span the bank row
       (bits at y 50 to 100 um and 850 to 900 um), so their gates cannot
       stand beside every register and their branches cross about 750 um.
     - minor
     - None in the RTL. The tree builder buffers each branch below its gate,
       and the branches are held to the clock slew limit.
     - sign-off clocks and electrical checks, gating report
   * - H6
     - Gated nets of ten registers or fewer may be left without a tree,
       which the sign-off clocks check fails.
     - minor
     - None needed: every gated net of the built layout has a tree and the
       clocks check passes.
     - sign-off clocks check
   * - H7
     - The peak gate has no reset term and its enable reads peak_entry,
       which has no reset. The four-state simulation clocks a register
       behind a gate with an unknown enable as if the gate were open, so it
       cannot show a gate that never resolves.
     - minor
     - None. The gate opens in the first cycle in which the entry holds a
       bit other than bit 0, which clears it. The four-state testbench is
       locked in this release and cannot read the gates' latches.
     - directed runs, added after release 1.3: the bound gate check fails
       on an enable still unknown after 64 edges, and catches a planted
       gate whose enable is never driven
   * - H8
     - eco/eco2_start.txt held the digest of release 1.2's hpu_final_eco1,
       so make stops ECO 2 once ECO 1 is made again.
     - minor
     - The hpu_final_eco1 line holds the new ECO 1 layout's digest. The
       base line is unchanged.
     - make at hpu_final_eco2

The reader also checked, and found no fault in, the enables against every
released load condition, the groups with a reset, the registers that load in
reset or in the first cycle after it, the lanes and bank wrappers (not
gated, so the bypass, the in-flight compare and the path to the written
count are unchanged), the readout's flush clear, scan shift and capture and
the change from shift to functional mode, the port registers (none is
gated), the enable budget at both corners, and ECO 1 and ECO 2 on the gated
RTL (both patches apply, and the conditions that ECO 1 changes stay inside
the gated groups).

6. Speed Grade hpu_final_140
============================

The speed grade hpu_final_140 has the function and ID of hpu_final_eco2 and
is synthesized and laid out again in hpu_final's outline and pins with clk at
7.142 ns. Every port budget, both uncertainties, the derate, rd_clk and the
scan shift rate stay those of the 120 MHz part. The grade was reviewed, as
its first layout stood, with the requirements, the three specifications
(which did not yet describe it), the grade's constraints, sign-off
configuration and locked limits, the flow and its settings, the macro
budget script at both periods and the level's layout with the released flow
(run A of the runs record r21), by a reader who had no part in them. The reader timed copies of the level's
routed database (10_eco, sign-off Liberty, the flow's extraction) in both
modes at both corners, ran the top-level testbench on the grade's patched RTL
at both clock periods in the simulator, and compared the released levels'
input checksums with the changed Makefile. The cases are listed below with
what was done about each.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - Id
     - Failing case
     - Severity
     - Fix
     - Cover
   * - I1
     - The sign-off command runs every bench run with +period_ns of the
       level's first clock, so the grade's twelve runs go at 7.142 ns, while
       the reference model that wrote the expected results keeps
       CLK_PERIOD at 8.333 ns. On the grade's RTL at 7.142 ns, commands
       (command word 02010000 accepted at cycle 9038, due by 8988),
       marker_timing (accepted at 13514, due by 13473) and reset_cut
       (packet 6, word 513 is f0000001, expected 00000000) fail. All three
       pass at 8.333 ns, and the other nine runs pass at 7.142 ns. The
       bench check, and with it coverage, mutants and the netlist runs,
       fails at the grade, and the clk to rd_clk ratio of 1.40 is never
       checked against the model.
     - serious
     - The model's clk period is set for a grade (model/grade_cases.py),
       and the grade's copy writes every case of its runs and of its
       directed runs at 7.142 ns, with the reset phases of the cases scaled
       to the shorter window of the cycle. At 8.333 ns the same script
       writes hpu_final_eco2's cases byte for byte but their first line.
       reset_cut's outcome at the new ratio is then the model's.
     - sign-off bench, coverage, gate-level runs and mutants at
       hpu_final_140, all twelve runs passing at 7.142 ns (run r21)
   * - I2
     - The bank read capture needs a macro clock lead at the slow corner of
       at least 0.559 ns at 7.142 ns (the macro budget script), where it
       needed none at 8.333 ns (-0.632 ns). No setting holds the lead. It
       is what the macro tree happens to give, 0.715 to 0.737 ns on the
       mean and 0.54 ns on the worst path after the clock tree
       (u_bank_5.read_data[11]), where 256 capture endpoints were below
       0.3 ns and the worst at -0.024 ns. The routed
       layout passes at +0.079 ns with 22 endpoints below 0.2 ns, on
       inverter pairs that repair put on DOUT. The other side of the
       window is the macro input setup at the slow corner, +0.600 ns at
       u_bank_1 A_MEN by the reader's timing (+0.616 ns in the clock
       tree stage's report).
     - serious
     - For this level alone, two buffers delay the registers' clk tree at
       its root (register_clock_delay), for a lead of 1.00 ns at the slow
       corner and 0.46 ns at the fast one, near the middle of the window of
       the Design Specification, Section 3.1. The read capture then left the
       clock tree stage at +0.24 ns and the macro inputs at +0.35 ns. The
       clock tree stage of every level fails on a macro whose lead at
       either corner lies outside the window of its master at the level's
       clk period, written from the macros' Liberty.
     - sign-off setup at func_slow, whose worst endpoints are the bank read
       capture (run r21), and the clock tree stage's lead check, seen to
       fail with the delay cells moved ahead of the macro tree (run r23)
   * - I3
     - At the fast corner the macro lead is 0.327 to 0.356 ns on the mean
       and 0.27 ns locally (u_lane_3.count_data[14] clocked at 0.70 ns,
       u_bank_7 B_CLK at 0.43 ns), while the Design Specification,
       Section 3, gives about 0.6 ns without a corner. The timer applies 0.38 ns of hold
       at B_DIN[14], against the 0.256 ns that the macro budget script reads
       from one point of the table, so the lead alone does not cover hold
       at the fast corner and each input relies on its own path. Scan shift
       uses the same trees and paths, and the worst macro input hold is
       +0.083 ns on that path in func_fast and in shift_fast.
     - minor
     - Section 3.1 gives the lead at both corners and says at which slews
       the script reads the tables. The repair's hold margin of 0.1 ns stays
       for this level, and with the lead of I2 every macro input keeps its
       hold from its own path at both corners.
     - sign-off hold at func_fast and shift_fast on the macro inputs
   * - I4
     - The TDC input budget is 7.142 - 5.4 - 0.25 = 1.49 ns, against
       2.68 ns at 8.333 ns. The worst path, tdc_zone[27] to
       u_lane_3.port_zone[6], ends at +0.160 ns. It holds a
       sg13g2_dlygate4sd3_1 of 0.73 ns at the slow corner, put in by the
       hold repair because the minimum input delay is 0 and the margin
       0.1 ns. The budget's reference register (u_sequencer.frames_left[0],
       behind a clock gate) arrives at 1.79 ns on the late path and the port
       register at 1.57 ns on the early one, which costs 0.22 ns more. The window gates end at +0.353 ns on the rst_n forcing
       term, from u_reset_sync.reset_out_n to tdc_gate[1]. hpu_base at
       120 MHz keeps +1.33 ns on its TDC inputs.
     - minor
     - In this level the hold repair keeps the setup repair's margin of
       0.3 ns (hold_repair_args), so it picks a delay that leaves setup in
       hand. With the lead of I2 alone the TDC inputs were the worst class
       after the tree (+0.153 ns on tdc_time[6], behind a 0.70 ns delay
       cell); with both changes no TDC input is below +0.3 ns there.
     - sign-off port budgets and setup at func_slow on tdc\_ ports,
       output hold at func_fast
   * - I5
     - The command read multiplexer crosses the bank row twice. From
       u_command.word[18] at y = 861.84 um the decode runs to multiplexer
       gates in the south strip (an O21AI at y = 68.04 um and a buf_2 at
       71.82 um driving 0.27 pF), and back to u_command.reply_value[5] at
       y = 820.26 um. It ends at +0.22 ns, under the repair's own aim of
       0.3 ns, with slews of 0.89 and 1.14 ns, which is the pattern that
       ended at +0.14 ns at sign-off at 8.333 ns before the margin was
       raised.
     - minor
     - None in the placement. The routed repair round of this level mends
       setup up to 0.3 ns (routed_setup_margin), which takes the path above
       the repair's aim, and it is not among the ten worst setup endpoints
       of the routed result.
     - sign-off setup at func_slow on u_command.reply_value, timing
       correlation at hpu_final_140
   * - I6
     - The Makefile now adds shift.sdc to the inputs of synthesis, global
       placement and placement at every level, whose checksum files list
       func.sdc alone. The next make therefore synthesizes all six levels
       again and places hpu_base and hpu_final again, although nothing of
       theirs has changed.
     - minor
     - Synthesis and placement read the functional constraints alone again,
       as released. The grade's settings change every stage's inputs, so
       the six levels were built again from the changed flow, and each
       synthesized netlist and final DEF came out byte for byte as in
       release 1.3.
     - make layout at the six levels, synth.v and final.def compared with
       release 1.3 (run r21), and the release run
   * - I7
     - make test and the sign-off target at the grade run the directed runs
       on rtl/files_final.f and the final mutant patches, which is
       hpu_final's RTL without ECO 1 and ECO 2, at 8.333 ns. They repeat
       hpu_final's runs and give the grade's RTL no directed cover.
     - minor
     - The grade runs the directed runs on its copy, whose cases are
       written with ECO 2's rule at 7.142 ns, at that period and with its
       ID. The mutants are patches of hpu_final's RTL and stay at
       hpu_final.
     - make directed LEVEL=hpu_final_140 (five runs pass, a wrong ID fails
       the id run)
   * - I8
     - The grade's configuration drops the power goal and only records the
       energy of a cycle. A loss of clock gating in the new synthesis would
       pass unseen, while 68.0 mW at 120 MHz is 566.7 pJ a cycle.
     - minor
     - The goal energy_per_cycle_pj takes a maximum of 566.7 pJ.
     - sign-off goals at hpu_final_140
   * - I9
     - No document gives the grade's figures. The Interface Specification,
       Section 2, gives clk as 120 MHz, the Integration Notes, Sections 5
       and 6, give 8.333 ns for the clock and the rst_n bound, and the
       Design Specification gives its budgets (Section 3) and the enable
       budget (Section 4.4) at 8.333 ns only. The grade's ID equals
       hpu_final_eco2's, so software cannot tell the two parts apart.
     - minor
     - The Design Specification gives the budgets at 7.142 ns (Section 3),
       the lead window (Section 3.1) and the grade (Section 12), the
       Integration Notes give its clocking, port timing and differences
       from hpu_final (Section 11), and the Interface Specification says
       that ID does not tell the grade apart (Section 7.3).
     - hand-off of hpu_final_140 and its check, port timing of its views
       in the Integration Notes, Section 11.2

The reader also checked, and found no fault in, the clock gate enables
(worst +1.595 ns at func_slow, u_readout.state[0] to the readout's counter
gate, and +0.326 ns of hold at the fast corner), the lane loop (count
register to itself, +1.087 ns), the scanner compare (+0.525 ns, into the
tracker of the four smallest counts) and the merge (+0.942 ns). The clk and
rd_clk crossings keep +4.965 and +6.271 ns against their 7.142 ns bounds,
which are still those of the shorter period, and the shift mode's crossing
bounds match no path, as at 120 MHz. rst_n keeps +6.696 ns in both modes,
and the scan outputs +5.40 ns in functional mode. The constraint copies
differ from the 120 MHz files only in clk's period and the bounds that
follow it, and equal what make grade-sdc writes. The locked limits differ
from hpu_final's only in the period, and the configuration has both modes,
the crossings and the frozen outline, pins and pin order.

7. Not Reached
==============

The readers did not work through the scan shift and capture switch, malformed
command packets beyond the length rule, the final revision's ambient
arithmetic at saturation, scan chain balance, sizing at CANDIDATES = 3,
port hold with minimum delays, or the grid's strap pitches and IR figures in
detail. These are covered by the designers' own checks where the runs record
says so. For ECO 1 the reader did not work through test mode beyond the
scan chains, or the timing of the patched paths, which the sign-off runs
cover. For ECO 2 the reader did not read the testbench, the ECO 1 patch or
the integration notes in full, and timed the change by estimate only.
For the clock gating the reader did not place or route a layout, run the
ECO scripts or a proof, or read the merge beyond its gates, which the runs
record covers.

For the speed grade the reader did not run the sign-off command, a proof,
the scan shift simulation or the port skew script, timed the layout only
with the flow's extraction, did not work out whether reset_cut's outcome at
the new clock ratio is one that the Interface Specification allows (the
model's cases at 7.142 ns settle it), and did not measure the time that the
grade adds to CI.
