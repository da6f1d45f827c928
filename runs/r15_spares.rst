.. ---------------------------------------------------------------------------
.. r15_spares.rst  Spare cell islands in both revisions
.. ---------------------------------------------------------------------------

========================================
r15 Spare Cell Islands in Both Revisions
========================================

Both revisions were laid out again with islands of spare cells (Design
Specification, Section 5.4), made by flow/spares.tcl after the scan stitch
from the globally placed logic, and ECO 1 was made again by its script on
the new layouts with every spare locked and unused. The sign-off command was
run with --record on each level, one at a time, on layouts built from the
files of commit 566926f, and ended SIGNOFF PASS at each. Figures of the ECO 1 levels are in run r16, with ECO 2's.

1. Islands
==========

The spare stage's counts are listed below. The distances are straight lines
from a logic cell's centre to the nearest island's centre, first at global
placement (the stage's own figure) and then after detailed placement and
repair (the floorplan check, whose limit is 160 um).

================================  =========  ==========
Item                              hpu_base   hpu_final
================================  =========  ==========
islands                           52         58
where late changes are likely     17         20
for density, one per 700 cells    13         20
for reach within 150 um           22         18
spare cells                       678        756
spare area                        9,128 um2  10,173 um2
share of the logic cell area      2.03%      1.87%
largest distance, global place    148.4 um   149.9 um
largest distance, placed layout   153.2 um   142.1 um
spare flops on rd_clk             1          1
================================  =========  ==========

Placement split five units of the final revision and two of the base into
two groups more than 300 um apart, so each group got an island: the final's
sequencer, command decoder, reply register, readout and second merge, and
the base's sequencer and readout. The final revision's reply register keeps bits 0 to
15 in the south strip and bits 16 to 31 in the north region.
hpu_base_spares.png and hpu_final_spares.png show the islands in green.

.. image:: hpu_final_spares.png

2. Before and After
===================

The sign-off figures of release 1.1 (run r14) and of the new layouts are
listed below. Cells are the sign-off command's placed cells, spares
included.

==========================  ===========  ===========  ===========  ===========
Figure                      base, r14    base, r15    final, r14   final, r15
==========================  ===========  ===========  ===========  ===========
clk setup slack             +1.012 ns    +0.995 ns    +0.386 ns    +0.405 ns
hold slack                  +0.091 ns    +0.099 ns    +0.114 ns    +0.100 ns
placed cells                25,815       26,578       33,803       34,719
cell area                   498,779 um2  508,631 um2  599,472 um2  612,405 um2
spare area                  none         9,128 um2    none         10,173 um2
starting utilization        50.16%       50.16%       60.80%       60.80%
power                       75.43 mW     75.84 mW     78.77 mW     79.15 mW
static IR drop, worst rail  0.34%        0.33%        0.33%        0.32%
wire length                 1.732 m      1.746 m      2.044 m      2.050 m
DRC and LVS                 pass         pass         pass         pass
==========================  ===========  ===========  ===========  ===========

The ECO 1 levels, made again on the new layouts, are listed below against
run r14. Cells added and removed are the sign-off command's frozen figures
against the released DEF. No released cell was moved or resized, and the
spares stay unused, which the floorplan check holds.

==========================  ===========  ===========  ===========  ===========
Figure                      base_eco1,   base_eco1,   final_eco1,  final_eco1,
                            r14          r15          r14          r15
==========================  ===========  ===========  ===========  ===========
clk setup slack             +1.010 ns    +0.870 ns    +0.403 ns    +0.268 ns
hold slack                  +0.091 ns    +0.097 ns    +0.117 ns    +0.108 ns
placed cells                25,949       26,701       33,893       34,811
cell area                   500,270 um2  510,006 um2  600,748 um2  613,657 um2
cells added, removed        976, 842     969, 846     1,005, 915   1,005, 913
nets rerouted               2,337        2,351        2,653        2,727
power                       75.51 mW     75.94 mW     78.87 mW     79.27 mW
static IR drop, worst rail  0.34%        0.33%        0.33%        0.32%
wire length                 1.747 m      1.759 m      2.061 m      2.064 m
DRC and LVS                 pass         pass         pass         pass
==========================  ===========  ===========  ===========  ===========

ECO 1 now costs the base revision 0.13 ns of setup, on the patch's own
count logic. In the final revision the worst path moves to lane 1's
increment logic (take_history_1 to count_data[8] and [24]), which reads
+0.848 ns at hpu_final and +0.268 ns at hpu_final_eco1 although none of its
cells changed. The ECO's detailed route also moves wires of nets beside the
ones it routes, and at least one net of this path (the output of _44682_)
was among them. The cause of the whole 0.57 ns was not traced further. Both
levels stay positive at sign-off.

The final revision's repaired global route was 784 tracks over the routing
reserves, against 155 in run r14, with every track within the layers' real
capacity, and its detailed route ended without a violation.

The starting utilization is measured after the scan stitch, before the
islands, so it is the netlist's figure. Power rises by 0.4 mW in each
revision, which includes the clock power of the 53 and 59 spare flops.
hpu_final's frozen check against the base's
routed DEF (pins, pin order, outline) and the floorplan check's macro places
pass.

3. What Failed on the Way
=========================

The first island mix, with two of most gates, a buffer and one tie cell of
each value, tied up to 32 pins to one tie cell. The kit's fanout limit of 8
holds for tie cells too, so each island now has three tie cells, and the
mix was cut to one of each gate to keep the spare area near 2%. With reach
measured as Manhattan distance 74 islands were needed, and the straight
distance was adopted.

On the first relayout one bank address pin of the final revision was 18 ps
over the slew limit at sign-off (0.613 ns against 0.595 ns), which the
repair round had left. The round now aims 10% inside the slew and
capacitance limits and stops the flow if a limit fault is left. A later
placement left the final revision's register read path at -0.144 ns before
the round and +0.031 ns after it at a zero setup margin. The round now mends
setup up to 0.15 ns. With the islands of the reply register split, the
final layout met +0.274 ns before the round, which then had nothing to do.

ECO 1's sweep of dead logic now passes over the spares, whose outputs are
open, and make no longer redoes ECO 1 at every call, which a copied file's
old date had caused.

The floorplan check was seen to fail on a copy of the base's placed DEF
with the command island removed: "spare_islands island command missing"
and "spare_reach ... 164.7 um at (775.4, 973.4), limit 160 um".
