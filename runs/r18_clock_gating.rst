.. ---------------------------------------------------------------------------
.. r18_clock_gating.rst  Clock gating of the final revision, ECOs again
.. ---------------------------------------------------------------------------

===========================================================
r18 Clock Gating of the Final Revision, and its ECOs Again
===========================================================

Release 1.2's final revision drew 79.15 mW at the sign-off workload, of which
25.00 mW were sequential and 8.89 mW clock tree, while its only clock gates
were the result FIFO's 16. Every other clk register drew about 5 uW, loading
or holding. The final RTL now gates 2,524 registers behind 47 more gates
(Design Specification, Section 4.4), and the layout, ECO 1 and ECO 2 were
made again on it. The sign-off command ended SIGNOFF PASS with --record at
hpu_final, hpu_final_eco1 and hpu_final_eco2, one at a time, with the power
goal of at most 68.0 mW at each. The base levels rebuilt to release 1.2's
DEF.

1. Power
========

The sign-off power at the workload is listed below by class, before (release
1.2, run r17) and after.

=======================  ===========  ===========
Class                    1.2 mW       1.3 mW
=======================  ===========  ===========
total                    79.15        64.17
macros                   43.79        43.79
sequential               25.00        13.22
clock tree               8.89         5.83
combinational            1.47         1.33
switching (in total)     6.61         4.61
=======================  ===========  ===========

The register power and the power of the tree cells that serve only one unit
are listed below by unit, from the project's gating report (make
gating-report) on both layouts. The shared tree is the part of the tree
above the units.

=================  =======  =========  ==============  ==============
Unit               gates    gated      registers mW    tree mW
=================  =======  =========  ==============  ==============
u_command          0 / 7    0 / 437    2.636 / 0.385   0.136 / 0.088
u_sequencer        0 / 5    0 / 279    1.537 / 0.186   0.084 / 0.067
u_readout          0 / 7    0 / 370    1.981 / 0.338   0.219 / 0.057
u_scanner_0 to 3   0 / 20   0 / 742    7.949 / 4.546   0.813 / 0.720
u_merge_0 and 1    0 / 8    0 / 696    3.522 / 0.345   0.433 / 0.106
u_lane_0 to 3      0 / 0    0 / 0      4.410 / 4.452   0.400 / 0.311
u_result_fifo      16 / 16  528 / 528  0.580 / 0.581   0.247 / 0.174
shared tree                                            6.477 / 4.165
=================  =======  =========  ==============  ==============

The saving is 14.98 mW (18.9%), of which the registers give 11.78 mW, the
tree 3.06 mW and the logic 0.14 mW. The design's estimate was 11.9 mW from
the registers and more from the tree below closed gates.

2. Gates
========

Every new gate has a tree of its own, two to 29 buffers below it, and its
registers lie in one region of the floorplan. The enable duties at the
workload, weighted by the registers behind each gate, are listed below by
unit.

=============  =====  =================  ===============  ===================
Unit           gates  registers a gate   buffers a gate   enable duty
=============  =====  =================  ===============  ===================
u_command      7      4 to 192           2 to 29          0.0007 to 0.0061
u_sequencer    5      32 to 96           5 to 16          0.0010 to 0.0574
u_readout      7      18 to 64           4 to 13          0.0005 to 0.0297
u_scanner_*    20     6 to 93            2 to 17          0.0009 to 0.1133
u_merge_*      8      64 to 103          11 to 18         0.0297 to 0.0594
=============  =====  =================  ===============  ===================

The clock figures of the two layouts are listed below, from the sign-off
command's clocks check and report.

===================================  ====================  ==================
Figure                               1.2                   1.3
===================================  ====================  ==================
clock pins of the clk tree           5,351                 5,350
largest clock slew, typical corner   63.5 ps (limit 150)   71.1 ps
skew, sign-off report                0.141 ns              0.148 ns
port register skew, slow corner      0.042 ns              0.057 ns
port register skew, shift mode       0.042 ns              0.089 ns
===================================  ====================  ==================

The tree builder balanced the gated branches with the free ones: the flow's
tree report gave register latencies of 1.681 to 1.758 ns at the slow corner.

3. Layout
=========

The main figures of the final revision are listed below, before and after.
Starting utilization is measured by the project's script on the stitched
netlist, the rest at sign-off.

===============================  ==============  ==============
Figure                           1.2 (r17)       1.3
===============================  ==============  ==============
cells after synthesis            29,158          26,887
clock gates                      16              63
cell area with scan flops        0.5451 mm2      0.5286 mm2
starting utilization             60.80%          58.96%
placed cells                     34,719          32,702
placed cell area                 612,405 um2     599,761 um2
wire length                      2,050,318 um    2,022,281 um
setup, slow corner               +0.405 ns       +0.854 ns
hold, fast corner                +0.100 ns       +0.088 ns
static IR drop                   0.32%           0.28%
power at the workload            79.15 mW        64.17 mW
===============================  ==============  ==============

The routed final layout is shown below (hpu_final_route.png).

.. image:: hpu_final_route.png

The worst setup path of release 1.2 ran from u_scanner_2.bank_select
through an inverter on 219 fF and an AOI22 on 132 fF, at slews of 1.38 and
1.74 ns. The repair round stops at 0.15 ns of slack, and the placement's
and the tree stage's setup repair aimed at zero, so the path kept its
weakest drivers. With the gated netlist and repair to zero, the worst path
became the command decoder's read of a drop counter into reply_value[5]
(+0.136 ns): a buffer_2 drove 384 fF at 1.20 ns and an AOI22 115 fF at 1.50
ns. The final revision's setup repair now aims 0.3 ns above zero in
placement, the tree stage and global route (flow/settings.tcl), and the
worst path at sign-off is +0.854 ns. The base keeps the repair it was
released with.

4. What Failed on the Way
=========================

- Four copies of bank_select in each scanner first steered the read data by
  byte (release 1.2's worst path then sat at +0.39 ns in the flow). They are
  new state, so the proof against release 1.2 could not pair registers, and
  in mode replace with free registers it gave no answer (exit 2, asking for
  the reset to be named). A run in mode reset with eight reset cycles was
  stopped at its 20-minute budget, and one in mode settled after 10 minutes without an
  answer. The copies were dropped for the repair margin above, and each
  scanner's peak gate leaves out the entry's bit 0, which is always written
  as 0. The paired proof then passed in 2 s.
- With reply_value gated as well (32 more registers, about 0.15 mW), global
  placement drew the sequencer's configuration and context registers and
  about 110 cells of scanner 0 into the south strip, and global route failed
  (GRT-0116): 848 nets had to cross the strip's north edge over 748 tracks,
  with 159% demand in lane 0's channel. reply_value keeps the free clock.
- A region holding the scanners, merges and control units north of the bank
  row for global placement held only their registers, because synthesis
  names the logic cells without their unit, and 5,937 nets then crossed the
  bank row. It was dropped.
- One tie net into bank 5's BIST address pins broke the antenna rule on
  Metal2 (ratio 215.9 against 200) with a diode already on the net, out of
  the diode's reach, and the route stage's repair could not mend it
  (GRT-0243). The repair round now gives such a pin a tie cell of its own.
- ECO 2's mapping stopped on the new ECO 1 layout: bit 30 of the reply loads
  through an A21O there, whose B1 input is the inverse of nsel. The script
  takes that form too, and found a copy of nsel 33 um from bit 8.

5. Checks
=========

The locked testbench passed at every level. The equivalence checker proved
the placed netlist of hpu_final equal to release 1.2's final RTL (commit
09d0f72) register by register with the clock gates read as enables (make
prove-release, mode strict), and that job reported a data difference (exit 2)
on a copy whose status gate had lost its word_full term. The sign-off
command's own equivalence check proved the netlist equal to the new RTL. The
project's scan shift, port skew, TopMetal2 and floorplan checks passed at
hpu_final, scan shift and port skew at both final ECO levels and the
floorplan check at hpu_final_eco1. The release run (r19) ran every project
check at every level. The gating report failed as it should (exit 1, "gate
u_result_fifo.g_word[5].u_gate.u_gate has no activity on GATE") on a copy of
release 1.2's activity without that gate's GATE line.

The mutant check passed with 86.7% of the drawn mutants killed (90.0% in
release 1.2) and 95.0% of the control mutants. The survivors are a clock
gate's test enable inverted, which leaves the gate open in functional mode,
so that only the power differs, the readout's entry count and the merge's
range-bin tie (both as in run r11), scanner 3's zone_last stuck at 1, and
the reset of lane 0's overrun drop. The testbench is locked in this
release, so none got a better test. The locked four-state bench cannot read
the gates' latches either (review case H7).

6. ECO 1 and ECO 2 Again
========================

ECO 1 and ECO 2 were made again by their scripts on the new final layout.
eco/eco1.patch and eco/eco2.patch needed new line numbers only in their
final sequencer and command decoder hunks. ECO 1 found 10 new registers and
277 register inputs changed, copied 991 cells of their cones and removed 914
cells as dead logic. The 10 new registers hang on new leaf buffers of the
ungated clk tree, none behind a gate, and are stitched into chain 3, which
grows from 745 to 755. ECO 2 found bit 30 of the reply loaded through an
A21O and took a copy of nsel 33.2 um from bit 8 (spare_read_path_1_nand2_1_0),
with no spare inverter. The results are listed below beside release 1.2's.

=================================  =================  =================  =================  =================
Figure                             ECO 1, 1.2         ECO 1, 1.3         ECO 2, 1.2         ECO 2, 1.3
=================================  =================  =================  =================  =================
cells added, removed               1,005, 913         1,039, 914         0, 0               0, 0
cells resized, moved               0, 0               0, 0               0, 0               0, 0
nets rerouted (sign-off)           2,727              2,711              4                  4
masks changed                      all                all                Metal1 to Metal3   Metal1 to Metal3
setup, slow corner                 +0.268 ns          +0.849 ns          +0.268 ns          +0.849 ns
hold, fast corner                  +0.108 ns          +0.089 ns          +0.108 ns          +0.089 ns
power at the workload              79.27 mW           64.29 mW           79.27 mW           64.29 mW
static IR drop                     0.32%              0.28%              0.32%              0.28%
port register skew                 0.064 ns           0.095 ns           0.064 ns           0.095 ns
clock skew, sign-off report        0.357 ns           0.738 ns           0.357 ns           0.738 ns
=================================  =================  =================  =================  =================

The sign-off report's clock skew at ECO 1 rose from 0.148 ns at hpu_final to
0.738 ns. No limit binds that figure, the clocks check passed with port
register skew of 0.095 ns at most, and its cause was not traced. The
equivalence checker proved both ECO netlists equal to their patched RTL, and
the project's ECO compare passed at both, in metal-only mode at ECO 2 (four
nets, one spare, Metal1, Via1, Metal2, Via2 and Metal3 changed).

Holding the wires of every untouched net in ECO 1's route, as ECO 2 does,
was tried on release 1.2's final layout, in a copy of eco/eco1.tcl. Made
special in a scratch session read from the DEF, every untouched net shut in
193 pins without an access point (DRT-0073): each of the 21 pins that the router
named had a neighbour's Metal2 wire over it. A route in a session of its own
read from the edited DEF also left about 34,000 violations with nothing
held, while in the edit session itself it converged. Holding every net but
the touched ones and the 900 that pass within 0.3 um of a touched pin did
route clean (425 violations at first, none at the end, 30 s at 4 threads),
but 189 of those 900 still moved, and setup at sign-off fell from +0.268 to
+0.150 ns. The lane 1 increment path lost more, not less, because its loss
does not come from moved wires. Its output nets kept their wires exactly,
and their capacitance rose by coupling to the patch's own new nets, which
run beside lane 1 in the south strip, as listed below. The held route was
therefore not adopted, and ECO 1 routes as released.

==========  =========  =============  ===========  ==================================
Net         hpu_final  ECO 1, 1.2     held route   largest coupling to a patch net
==========  =========  =============  ===========  ==================================
_20721_     47.3 fF    65.9 fF        69.8 fF      eco1_net19378, 15.0 fF
_20822_     45.1 fF    58.1 fF        56.8 fF      eco1_net00878, 8.0 fF
==========  =========  =============  ===========  ==================================

What the re-made ECO 1 costs paths whose cells it did not change was
measured with sign-off's own slacks at hpu_final and hpu_final_eco1. Of
11,214 setup endpoints (functional mode, slow corner), 10,817 have no ECO 1
cell in their fan-in cone, and 5,772 of those lost slack. The worst slack
went from +0.854 to +0.849 ns, and among the 100 worst endpoints without an
ECO 1 cell the largest loss is 0.072 ns (0.009 ns for hold at the fast
corner). The largest losses lie far from the worst slack and are listed
below.

====================================  ========================================  =========  =========  ==============
Endpoint                              Cause                                     hpu_final  ECO 1      change
====================================  ========================================  =========  =========  ==============
u_command.active_step[3] (SCD)        launch net gained an ECO load 245 um off  7.348      6.860      -0.488
u_sequencer.seg_bank (SCD)            context_offset[3] gained an ECO load      5.785      5.432      -0.353
u_scanner_0 to 3 offset[3]            context_offset[3] gained an ECO load      6.48-6.51  6.22-6.26  -0.24 to -0.27
u_bank_5.read_data[28] (SCD)          coupling from a rerouted threshold net    6.910      6.668      -0.243
u_lane_1.count_data[*]                coupling from rerouted threshold nets     1.44-2.22  1.25-2.02  -0.19 to -0.21
u_scanner_2.threshold[5], hold        threshold net rerouted shorter            0.553      0.367      -0.186
====================================  ========================================  =========  =========  ==============

The launching net of the largest loss, u_command.active_group_enable[1],
went from 5.5 to 79.0 fF (45.4 fF of it coupling) and from 140 to 565 ohm
when the ECO joined it, and the register's clock-to-output from 0.366 to
0.714 ns. The sequencer's four threshold nets to the scanners (300 to 600 fF
each) each lost one load, were routed again over their whole length, and
their new wires couple to nets that kept both pins and wires (54.2 fF onto
u_scanner_3.threshold[8], 24.3 and 18.2 fF onto two nets of lane 1's loop).
The cones followed data paths only, the clock latency of the traced paths
moved by up to about 0.04 ns, and shift mode was not compared.


7. Flow Timing against Sign-off
===============================

In release 1.2 the ECO stages' own timing read the final revision's lane 1
increment path at -0.089 ns where sign-off read +0.268 ns (hpu_final_eco1),
and the base's ECO 1 patch at +0.58 against +0.87 ns. The path was timed
again with each input of the two timers swapped in turn, and the timers
themselves agree within 1 ps on the same inputs. The gap had three causes,
which the released layouts share.

- Liberty. The flow read the kit's cell Liberty (revision 0.1.4), sign-off
  the platform's copy (0.1.3), whose pin capacitances and delays are a few
  percent lower. On the traced path this was 0.17 ns.
- Via resistance. The platform's setRC.tcl sets Via1 to Via4 to 2 ohm (the
  LEF gives 20) for the wire estimates, and the saved databases kept that
  into the flow's extraction. Summed over all nets the flow read 1.44 Mohm
  against sign-off's 6.40 Mohm, which let drivers see more of their load.
- Coupling. The layout tool's default extraction engine kept 47% more
  coupling capacitance than sign-off's extractor (222,852 against 151,810
  fF summed), and 5.8% more total capacitance on the median net.

The fix changes reports only. Extraction now gives the cut layers the LEF's
resistances back and uses the engine whose coupling matches sign-off's
within 1% (151,231 fF), and a session of its own (flow/result_timing.tcl)
times each routed result with the Liberty that sign-off reads. The repairs
keep the kit's Liberty, so no decision of the released stages changed, and
the base levels rebuilt to the released DEF. On release 1.2's layouts the
largest difference over the ten worst setup endpoints fell from 0.362 to
0.128 ns at hpu_final, from 0.408 to 0.143 ns at hpu_final_eco1 and from
0.368 to 0.062 ns at hpu_base_eco1, and over the ten worst hold endpoints
to 0.008 ns or less in functional mode. The lane 1 paths kept 0.13 to 0.14
ns, from capacitance (net _20784_ extracts at 112.8 fF against sign-off's
106.3 fF), which no extraction setting of the layout tool closed.

The flow's result timing was compared with sign-off at all six levels, on
the ten worst setup endpoints (functional mode, slow corner) and the ten
worst hold endpoints in each mode at the fast corner, matched by endpoint.
The largest differences are listed below. No endpoint differs by more than
0.1 ns, and hold agrees within 3 ps.

==============  ==========  =====================================================
Level           difference  endpoint of the largest difference (flow - sign-off)
==============  ==========  =====================================================
hpu_base        -0.013 ns   u_bank_3.read_data[5], setup
hpu_final       -0.076 ns   u_scanner_0.compare_high_above, setup
hpu_base_eco1   -0.062 ns   u_sequencer.close_holdoff[6], setup
hpu_final_eco1  -0.087 ns   u_bank_1.u_sram/A_MEN, setup
hpu_base_eco2   -0.062 ns   u_sequencer.close_holdoff[6], setup
hpu_final_eco2  -0.087 ns   u_bank_1.u_sram/A_MEN, setup
==============  ==========  =====================================================

The larger setup differences sit on long paths of 19 to 33 stages, where the
flow's extraction reads 1 to 4% more capacitance on each net, such as 290.0
against 278.5 fF on max_cap9359's output in the A_MEN path (0.031 ns). The
flow is optimistic by at most 0.025 ns, on lane 3's input port paths.

8. Not Checked
==============

Shift mode was not compared between hpu_final and its ECO 1, and ECO 2 was
not compared with ECO 1 path by path. The power goal rests on the workload
run's activity from a simulation without cell delays, so glitch power is
left out, as sign-off notes.

