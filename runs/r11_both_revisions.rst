.. ---------------------------------------------------------------------------
.. r11_both_revisions.rst  First whole run of both revisions
.. ---------------------------------------------------------------------------

==================================
r11 First Whole Run of Both Levels
==================================

``make -k signoff RELEASE=1`` was run in a fresh clone at commit f26bbc1
with an empty build folder. It built hpu_base and then hpu_final from
synthesis to GDS, ran the sign-off command with the release bars at each
level, and ran the project's own checks and the hand-off of each. The whole
run took 15 minutes on eight threads.

1. Result
=========

The base revision passed everything, with the record figures of run r10:

::

    PASS  drc          3 of 3 items passed, 256 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS hpu_base: 30 passed; not applicable: frozen, rebuilt, levels, faults

The final revision passed every check but record, since runs/signoff.csv had
no row for it yet:

::

    PASS  frozen       3 of 3 items passed, 90 s
    PASS  drc          3 of 3 items passed, 342 s
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for hpu_final
    SIGNOFF FAIL hpu_final (not signed off): 30 passed; failed: record

Its figures were then written with ``--record`` by a partial run of the
checks that make them, on the same layout, and committed. The frozen check
compares the final layout's pins, pin order and outline with the base's
routed layout. The floorplan check held all ten macros to the base's places.
The project's checks passed at both levels:

::

    scan_shift: PASS, 8 chains, 4820 flops, build/hpu_base/final.def
    scan_shift: PASS, 8 chains, 5274 flops, build/hpu_final/final.def
    port_skew: PASS, every port register within the limit at both corners
    check_tm2: PASS, no wide TopMetal2 pair closer than 5.0 um over 50.0 um
    check_floorplan: 34 passed, 0 failed              (hpu_base)
    check_floorplan: 35 passed, 0 failed              (hpu_final, macro_frozen)
    check_latency: PASS, worst event-to-write latency 5 cycles, limit 6
    xprop_sim: PASS
    handoff: every check passed                        (both levels)

2. Figures
==========

The two revisions are compared below, by the same scripts.

=============================  ==============  ==============
Figure                         hpu_base        hpu_final
=============================  ==============  ==============
cells after synthesis          21,717          29,158
netlist area with scan um2     449,679         545,069
starting utilization           50.16%          60.80%
placed cells                   25,815          33,803
placed cell area um2           498,779         599,472
trial route, over reserves     355             51
trial route, over capacity     0               0
flow route, over reserves      58              155
setup slack ns, slow           +1.012          +0.386
TNS ns                         0               0
hold slack ns, fast            +0.091          +0.114
DRC and LVS                    pass, pass      pass, pass
wire length um                 1,732,105       2,043,860
power mW                       75.43           78.77
IR drop VDD, VSS               0.34%, 0.33%    0.33%, 0.33%
tie cells after the tree       1,471           1,517
=============================  ==============  ==============

The trial route is ``make groute`` on the placed design before the clock
tree, and the flow route is the global route after repair. Both detailed
routes ended without a violation.

3. Worst Paths
==============

The final revision's worst setup path at the slow corner runs from the
command decoder's word register (u_command.word[17]) to its reply register
(u_command.reply_value[8]), +0.386 ns, through the register read
multiplexer, which AMBIENT_SCALE widens. The scanners' correction stage
(ambient_scale to correction) is not among the worst paths. The worst hold
path at the fast corner runs from u_merge_0.lower_candidates[58] to
u_scanner_0.candidates[28], +0.114 ns. In the base the worst paths are those
of run r10.

4. Notes of the Sign-off Command
================================

The rtl check of the final revision passed with 61 of 18,933 compare points
resting on 20,000 random cycles rather than a proof. They are the scanners'
correction registers, behind the 8 x 18 product. The equivalence proof of
the placed netlist against the RTL (make prove, in CI) proves them.

The mutation check passed at both levels. Its survivors and their reasons:

- 8, an inverted clock on one storage word's clock gate in the result FIFO:
  the word is written half a cycle off, which only timing shows.
- 11, the clk reset synchronizer's first stage stuck at 1: caught since
  commit bb76274, whose bench checks the edge at which cmd_ready rises after
  rst_n (Interface Specification, Section 3.2). This run's clone predates it.
- 15, the merge's range-bin compare: range bins only rise within a frame, so
  an old entry never loses a tie on range bin to a new candidate, and no
  legal input reaches it.
- 18 (base) and 19 (final), the readout's entry count: shown unable to
  change an output.
- 101 (final), the scanner's multiple loaded in every cycle instead of at
  scan_start: the context changes only at a normal marker, which cannot come
  while the scan and its merge run, so the loaded value is the same.

5. Not Checked
==============

The final revision starts at 60.80%, above the about 54% that the
requirements expected (review case F2). The rd_clk reset synchronizer's
first stage stuck at 1 would not be caught by the bench, since res_valid's
rise after rd_rst_n depends on the clock phases (the check holds only the
earliest edge).
