.. ---------------------------------------------------------------------------
.. r13_eco1.rst  ECO 1 on both released layouts
.. ---------------------------------------------------------------------------

=====================================
r13 ECO 1 on Both Released Layouts
=====================================

ECO 1 gives the overrun rule one bound of 552 cycles (Interface
Specification, Section 5.3). It was made as a script, eco/eco1.tcl, on the
routed database of each revision of release 1.0, which make rebuilds from the
released RTL and scripts. The RTL and test change is eco/eco1.patch, applied
to a copy in the ECO level's folder. The patched copy was synthesized with
the release's synthesis script. The script then imported into the released
layout the fan-in cones of every register input that reads the new count,
removed the logic that no longer drives anything, and placed, clocked,
stitched, repaired and routed only the patch. The sign-off command was run
at hpu_base_eco1 and hpu_final_eco1 with --record at commit 78b36c0, and
ended SIGNOFF PASS at both, 30 checks passed, frozen included.

1. Patch
========

The script's own counts are listed below. Every changed register input is a
D pin of the sequencer. The ten new flip-flops are sg13g2_sdfrbpq_1 scan
flops whose reset pin is tied high, as synthesis gave them, since the count
is reset synchronously.

================================  ==============  ===============
Item                              hpu_base_eco1   hpu_final_eco1
================================  ==============  ===============
register inputs changed           253             277
cells in their cones              957             977
cells removed as dead logic       842             915
new flip-flops                    10              10
new leaf buffers of the clk tree  2               2
new tie cells                     2               2
nets routed anew                  1,353           1,432
chain lengthened by ten           3               1
ECO stage at 4 threads            20.0 s          21.7 s
================================  ==============  ===============

Every released cell was locked while the patch was placed, first by a
global placement of the patch cells alone and then by legalization. Fillers
that no patch cell covers went back under their own names. No leaf of the
ungated clk tree within 60 um had room under the fanout limit of 8, so each
revision got two new leaf buffers on the nearest branch with room. Repair
ran with every released cell and every released net whose pins were
unchanged under dont_touch.

2. Before and After
===================

The sign-off figures of the released layouts (run r12) and of the ECO
layouts (this run) are listed below. Cells added, removed, resized and moved
and nets rerouted are the sign-off command's frozen figures against the
released DEF. Synthesized cells are those of each level's own synthesis,
which for an ECO level is the patched RTL's and not the ECO netlist.

====================================  ==========  =============  ==========  ==============
Figure                                hpu_base    hpu_base_eco1  hpu_final   hpu_final_eco1
====================================  ==========  =============  ==========  ==============
cells added, removed                  n/a         976, 842       n/a         1,005, 915
cells resized, moved                  n/a         0, 0           n/a         0, 0
nets rerouted                         n/a         2,337          n/a         2,653
setup slack, ns                       +1.012      +1.010         +0.386      +0.403
hold slack, ns                        +0.091      +0.091         +0.114      +0.117
TNS, ns                               0           0              0           0
DRC, antenna                          0, 0        0, 0           0, 0        0, 0
IR drop VDD, VSS                      0.34 %,     0.341 %,       0.33 %,     0.331 %,
                                      0.33 %      0.332 %        0.33 %      0.334 %
power, mW                             75.43       75.51          78.77       78.87
wire length, um                       1,732,100   1,746,606      2,043,860   2,061,430
placed cells                          25,815      25,949         33,803      33,893
cell area, um2                        498,779     500,270        599,472     600,748
synthesized cells                     21,717      22,150         29,158      29,151
====================================  ==========  =============  ==========  ==============

The worst setup and hold paths at sign-off are released paths at all four
levels (setup: u_bank_1 read data at hpu_base_eco1, u_command's reply at
hpu_final_eco1). Through the patch, the ECO stage's own extraction gives the
paths below.

::

    hpu_base_eco1   setup  +0.81 ns  u_sequencer.seg_offset[0] -> u_bank_3.u_sram
    hpu_base_eco1   hold   +0.14 ns  u_sequencer.close_holdoff[9] -> close_holdoff[0]  (fast, both modes)
    hpu_final_eco1  setup  +0.26 ns  u_sequencer.close_holdoff[0] -> context_first
    hpu_final_eco1  hold   +0.13 ns  u_sequencer.close_holdoff[8] -> close_holdoff[7]  (fast, both modes)

The patch path runs from the count through the OR of its bits and the
closing marker to the registers that the marker loads, which synthesis built
as a chain of small gates. Sign-off's worst setup path at hpu_final_eco1 is
a released one at +0.403 ns, so its own extraction reads the patch path no
worse than that.

3. Checks
=========

eqcheck proved each ECO netlist (10_eco.odb) equal to the patched RTL with
scan_en held at 0:

::

    Verdict: EQUIVALENT (exit 0) ... boxes, compared at their pins alone: 10

The sign-off command's equiv and rtl checks passed on the final netlist of
each ECO level. The project's ECO compare (scripts/eco_compare.py) passed at
both levels: every added, removed and rerouted object is on the patch list,
no released cell moved or changed size, and 142 (base) and 306 (final) nets
off the list had wires moved by the router only. It failed as it should on
a copy of the base ECO's DEF with one register moved by one site:

::

    eco_compare: cells moved              0         1
    eco_compare: FAIL moved u_lane_0.address_half$_DFF_P_ PLACED 401280 34020 N -> PLACED 401760 34020 N not listed
    eco_compare: 6317 passed, 1 failed

Scan shift passed through all eight chains of both ECO layouts, with 4,830
and 5,284 flops. The floorplan check (35 passed, the macros held to the
base), port skew, TopMetal2 spacing and the hand-off checks passed at both
ECO levels.

The ECO levels' bench runs the released runs on the patched RTL, with
marker_timing extended by the ECO's markers. That run fails on the released
sequencer of both revisions at the marker 551 cycles after a close:

::

    BENCH FAIL cycle 12266 rd_cycle 10222: tdc_gate f, expected 0
    BENCH FAIL cycle 12266 rd_cycle 10222: tdc_gate_start 64, expected 96

Coverage reached 100% of lines at both ECO levels and 99.24% and 99.30% of
branches. Mutants: 27 of 30 caught at both, control 20 of 20 and 19 of 20.
The survivors are the kinds of run r11 (FIFO clock gate inversion, merge
range-bin tie, readout entry count, the final scanner's multiple load).

4. On the Way
=============

The first trial imported the cones without repair and placed the patch by
legalization alone. Setup was -9.6 ns on the count's chain, whose cells
stood up to 242 um from their first places, and hold read -1.0 ns at the
TDC inputs because the script had read the constraints without the built
tree's port budgets. Setting clock_tree_built before the constraints,
placing the patch by a global placement of its own cells and repairing the
patch with 0.5 ns of setup margin gave the figures above. The first repaired
trial met setup by +0.29 ns after extraction against +0.83 ns on global
routes, which set that margin.

Other faults found on the way: the patch list left out the nets that the
sweep removed, fillers of the kit's decap cell were dropped with the plain
fillers, the frozen table's exceptions at first named two decap cells that
the placement check treats as fill, the hand-off needed the level's pin
order, and the floorplan check lost the chains at hold delay cells on the
scan paths of a routed layout.

5. Not Checked
==============

The branch of the script that repairs antennas after the detailed route was
not taken, as both routes ended with no antenna fault. The ECO levels'
sign-off runs use the released [[crossing]] entries, and the new count
crosses no clock.
