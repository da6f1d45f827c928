.. ---------------------------------------------------------------------------
.. r10_base_frozen_outline.rst  The base revision in the frozen outline
.. ---------------------------------------------------------------------------

=========================================
r10 Base Revision in the Frozen Outline
=========================================

The base revision was laid out again in the frozen outline (die 1,993.44 x
1,217.16 um, core 316 rows, rows taken from the south strip as run r09
chose) and ``make -k signoff`` was run in a fresh clone at commit e96a835
with an empty build folder. Two flow changes came with it: the macro tie
cells are shared again after every repair step, and the starting
utilization is judged from the stitched netlist. The run took 20 minutes,
17 of them in the DRC deck.

1. Result
=========

Every check of the sign-off command passed except record, whose figures
still came from the 1.60:1 layout:

::

    PASS  drc          3 of 3 items passed, 1029 s
    PASS  goals        3 of 3 items passed, 0 s
    FAIL  record       13 of 17 items passed, 0 s
            fail die_area_um2: 2.4263e+06, recorded as 2.5017e+06 (within 5e+04)
            fail setup_slack_ns: 1.0118, recorded as 0.74687 (within 0.167)
    SIGNOFF FAIL hpu_base (not signed off): 29 passed; failed: record

The figures moved because the outline and the tie cells changed, so the
checks that make them were run once more on the same layout with
``--record`` (size, bench, placement, routing, power, slack, constrained,
exceptions, sdc, goals), and runs/signoff.csv was committed from that run.
The project's own checks all passed:

::

    scan_shift: PASS, 8 chains, 4820 flops, build/hpu_base/final.def
    port_skew: PASS, every port register within the limit at both corners
    check_tm2: PASS, no wide TopMetal2 pair closer than 5.0 um over 50.0 um
    check_floorplan: 34 passed, 0 failed
    check_latency: PASS, worst event-to-write latency 5 cycles, limit 6
    xprop_sim: PASS

2. Tie Cells
============

Repair gives each tied macro pin a tie cell of its own. At r08 the clock
tree step had split the 762 shared cells again into 1,716 more. The sharing
now runs after the repairs of the placement, clock tree, global route and
ECO steps, with the same bound (eight pins within 12 um along the pin
edge):

::

    place: tie cells 3196 before sharing, 1480 after, 762 shared by macro pins
    cts: tie cells 3187 before sharing, 1471 after, 762 shared by macro pins
    route: tie cells 3187 before sharing, 1471 after, 762 shared by macro pins

The placed cell area fell by 12,528 um2, most of it tie cells.

3. Comparison
=============

The two layouts are compared below. The 1.60:1 figures are run r08's.

=============================  ==============  ==============
Figure                         1.60:1 (r08)    1.64:1 (r10)
=============================  ==============  ==============
die um2                        2,501,687       2,426,335
starting utilization           46.31%          50.16%
global route, over reserves    15              58
global route, over capacity    0               0
setup slack ns                 +0.747          +1.012
TNS ns                         0               0
hold slack ns                  +0.086          +0.091
DRC and LVS                    pass, pass      pass, pass
wire length um                 1,745,770       1,732,105
power mW                       75.43           75.43
IR drop VDD, VSS               0.32%           0.34%, 0.33%
placed cells                   27,576          25,815
placed cell area um2           511,307         498,779
=============================  ==============  ==============

The over-reserve figures are those of the flow's global route after repair.
The detailed route ended with no violation in both.

4. Worst Paths
==============

The worst setup path at the slow corner runs from bank 1's read port
(u_bank_1.u_sram A_DOUT[17]) to its capture register
u_bank_1.read_data[17], +1.012 ns. It is set by the macro's clock-to-output
and by the macro clock, which runs about 0.55 ns ahead of the registers so
that the macro inputs meet hold.

The worst hold path at the fast corner, with 50 ps of uncertainty, runs from
u_merge_0.old_word_1[36] to list memory 0's A_DIN[36], +0.091 ns. The list
memory's clock arrives 0.175 ns before the register's at that corner and
takes 0.373 ns of hold, and the data takes 0.340 ns through four gates and a
buffer. The macro clock's lead covers half of the hold time, and the
repair's 0.1 ns margin the rest.

5. Not Checked
==============

The global route's overflow at the reserves is higher than at r08 (58
against 15), all within real capacity, and the detailed route is clean. The
record figures were renewed by a partial run on the same layout, not by a
second whole run; run r11 is the whole run that compares them.
