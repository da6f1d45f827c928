.. ---------------------------------------------------------------------------
.. README.rst  Table of layout and synthesis runs
.. ---------------------------------------------------------------------------

==================
STONECHAT-HPU Runs
==================

1. Table
========

Each run that decided something is listed below, with the stage it reached.
Slacks are for clk at the slow corner (1.08 V, 125 C) with 5% derates and
250 ps setup uncertainty, with ideal clocks until a clock tree exists.
Overflow is tracks over capacity in global routing at the routing reserves
of the run. Cells and area are standard cells only, after the stage named.
A short record of each run follows in the file named in the first column.

=============================  =========  ===========  =======  ========  =======  =========  =====  =========  ========
Run                            Commit     Stage        WNS ns   TNS ns    Hold ns  Overflow   DRC    Area um2   Cells
=============================  =========  ===========  =======  ========  =======  =========  =====  =========  ========
r01_trial_synthesis            none       synthesis    +0.040   0         n/a      n/a        n/a    473,338    21,916
r02_first_placement            none       placement    -2.182   -176.5    -0.466   12,027     n/a    416,000    n/a
r03_channel_congestion         none       placement    +0.640   0         n/a      7          n/a    483,821    25,158
r04_ci_placement               4078e08    placement    +0.684   0         -0.429   7          n/a    483,394    25,128
r05_first_signoff              1c0ad03    sign-off     +1.035   0         +0.076   6          0      513,312    27,864
r06_signoff_after_review       9cb94e5    sign-off     +0.747   0         +0.086   15         0      511,307    27,576
r08_release_signoff            c9f7186    sign-off     +0.747   0         +0.086   15         0      511,307    27,576
r07_trial_outline              none       routed       +0.844   0         +0.055   105        0      n/a        n/a
r09_outline_split              54ca2f3    groute       n/a      n/a       n/a      22-523     n/a    449,679    20,443
r10_base_frozen_outline        e96a835    sign-off     +1.012   0         +0.091   58         0      498,779    25,815
r11_both_revisions base        f26bbc1    sign-off     +1.012   0         +0.091   58         0      498,779    25,815
r11_both_revisions final       f26bbc1    sign-off     +0.386   0         +0.114   155        0      599,472    33,803
r12_release base               e283514    sign-off     +1.012   0         +0.091   58         0      498,779    25,815
r12_release final              e283514    sign-off     +0.386   0         +0.114   155        0      599,472    33,803
r13_eco1 base                  78b36c0    sign-off     +1.010   0         +0.091   4          0      500,270    25,949
r13_eco1 final                 78b36c0    sign-off     +0.403   0         +0.117   212        0      600,748    33,893
r14_release base               bdac5ca    sign-off     +1.012   0         +0.091   58         0      498,779    25,815
r14_release final              bdac5ca    sign-off     +0.386   0         +0.114   155        0      599,472    33,803
r14_release base_eco1          bdac5ca    sign-off     +1.010   0         +0.091   4          0      500,270    25,949
r14_release final_eco1         bdac5ca    sign-off     +0.403   0         +0.117   212        0      600,748    33,893
r15_spares base                566926f    sign-off     +0.995   0         +0.099   112        0      508,631    26,578
r15_spares final               566926f    sign-off     +0.405   0         +0.100   784        0      612,405    34,719
r15_spares base_eco1           566926f    sign-off     +0.870   0         +0.097   25         0      510,006    26,701
r15_spares final_eco1          566926f    sign-off     +0.268   0         +0.108   212        0      613,657    34,811
r16_eco2 base_eco2             566926f    sign-off     +0.870   0         +0.097   0          0      510,006    26,701
r16_eco2 final_eco2            566926f    sign-off     +0.268   0         +0.108   0          0      613,657    34,811
r17_release base               09d0f72    sign-off     +0.995   0         +0.099   112        0      508,631    26,578
r17_release final              09d0f72    sign-off     +0.405   0         +0.100   784        0      612,405    34,719
r17_release base_eco1          09d0f72    sign-off     +0.870   0         +0.097   25         0      510,006    26,701
r17_release final_eco1         09d0f72    sign-off     +0.268   0         +0.108   212        0      613,657    34,811
r17_release base_eco2          09d0f72    sign-off     +0.870   0         +0.097   0          0      510,006    26,701
r17_release final_eco2         09d0f72    sign-off     +0.268   0         +0.108   0          0      613,657    34,811
r18_clock_gating final         33c68eb    sign-off     +0.854   0         +0.088   263        0      599,761    32,702
r18_clock_gating f_eco1        33c68eb    sign-off     +0.849   0         +0.089   72         0      601,452    32,827
r18_clock_gating f_eco2        33c68eb    sign-off     +0.849   0         +0.089   0          0      601,452    32,827
r19_release base               8f42a31    sign-off     +0.995   0         +0.099   112        0      508,631    26,578
r19_release final              8f42a31    sign-off     +0.854   0         +0.088   263        0      599,761    32,702
r19_release base_eco1          8f42a31    sign-off     +0.870   0         +0.097   25         0      510,006    26,701
r19_release final_eco1         8f42a31    sign-off     +0.849   0         +0.089   72         0      601,452    32,827
r19_release base_eco2          8f42a31    sign-off     +0.870   0         +0.097   0          0      510,006    26,701
r19_release final_eco2         8f42a31    sign-off     +0.849   0         +0.089   0          0      601,452    32,827
r20_directed_runs base         e142ade    sign-off     +0.995   0         +0.099   112        0      508,631    26,578
r20_directed_runs final        e142ade    sign-off     +0.854   0         +0.088   263        0      599,761    32,702
r20_directed_runs base_eco1    e142ade    sign-off     +0.870   0         +0.097   25         0      510,006    26,701
r20_directed_runs final_eco1   e142ade    sign-off     +0.849   0         +0.089   72         0      601,452    32,827
r20_directed_runs base_eco2    e142ade    sign-off     +0.870   0         +0.097   0          0      510,006    26,701
r20_directed_runs final_eco2   e142ade    sign-off     +0.849   0         +0.089   0          0      601,452    32,827
r21_speed_grade A              445caf5    sign-off     +0.093   0         +0.081   698        0      n/a        n/a
r21_speed_grade B              none       routed       +0.194   0         +0.102   858        n/a    n/a        n/a
r21_speed_grade C              7c840b5    routed       +0.262   0         +0.093   645        n/a    n/a        n/a
r21_speed_grade D              6cbcf79    sign-off     +0.354   0         +0.075   645        0      601,768    33,289
r22_release base               1449135    sign-off     +0.995   0         +0.099   112        0      508,631    26,578
r22_release final              1449135    sign-off     +0.854   0         +0.088   263        0      599,761    32,702
r22_release base_eco1          1449135    sign-off     +0.870   0         +0.097   25         0      510,006    26,701
r22_release final_eco1         1449135    sign-off     +0.849   0         +0.089   72         0      601,452    32,827
r22_release base_eco2          1449135    sign-off     +0.870   0         +0.097   0          0      510,006    26,701
r22_release final_eco2         1449135    sign-off     +0.849   0         +0.089   0          0      601,452    32,827
r22_release final_140          1449135    sign-off     +0.354   0         +0.075   645        0      601,768    33,289
r23_release base               1f64cbf    sign-off     +0.995   0         +0.099   112        0      508,631    26,578
r23_release final              1f64cbf    sign-off     +0.854   0         +0.088   263        0      599,761    32,702
r23_release base_eco1          1f64cbf    sign-off     +0.870   0         +0.097   25         0      510,006    26,701
r23_release final_eco1         1f64cbf    sign-off     +0.849   0         +0.089   72         0      601,452    32,827
r23_release base_eco2          1f64cbf    sign-off     +0.870   0         +0.097   0          0      510,006    26,701
r23_release final_eco2         1f64cbf    sign-off     +0.849   0         +0.089   0          0      601,452    32,827
r23_release final_140          1f64cbf    sign-off     +0.354   0         +0.075   645        0      601,768    33,289
r25_release base               718f643    sign-off     +0.995   0         +0.099   112        0      508,631    26,578
r25_release final              718f643    sign-off     +0.854   0         +0.088   263        0      599,761    32,702
r25_release base_eco1          718f643    sign-off     +0.870   0         +0.097   25         0      510,006    26,701
r25_release final_eco1         718f643    sign-off     +0.849   0         +0.089   72         0      601,452    32,827
r25_release base_eco2          718f643    sign-off     +0.870   0         +0.097   0          0      510,006    26,701
r25_release final_eco2         718f643    sign-off     +0.849   0         +0.089   0          0      601,452    32,827
r25_release final_140          718f643    sign-off     +0.354   0         +0.075   645        0      601,768    33,289
=============================  =========  ===========  =======  ========  =======  =========  =====  =========  ========

Runs r01 to r03 were made on RTL before it was committed, so their figures
cannot be rebuilt exactly. They are kept because they decided the sizing, the
bank orientation and the routing reserves. Area in r01 is the synthesis
estimate with scan flops, and in r02 the netlist area that the utilization
script counts. Run r03 is the last of a series described in its record.

The placed layout of r04 and the routed layout of r05 are shown in their
records. Run r09 lists seven trials to global route, without repair, and its
area and cells are the base netlist's before repair. hpu_base_place.png,
hpu_base_route.png show the base layout of r15, which carries spare
islands, and hpu_final_place.png and hpu_final_route.png the clock-gated
final layout of r18. hpu_base_spares.png and hpu_final_spares.png mark the
islands in green.

The rows named base_eco1 and final_eco1 are the ECO levels hpu_base_eco1
and hpu_final_eco1, and those named base_eco2 and final_eco2 the levels
hpu_base_eco2 and hpu_final_eco2. Their overflow is that of the incremental
global route of the nets that the ECO touched, against the reserves, with
every track within the layers' real capacity. The rows f_eco1 and f_eco2
are hpu_final_eco1 and hpu_final_eco2 made again on the gated layout.
hpu_base_eco1_patch.png shows ECO 1's patch cells of r15 in red over the
released cells, and hpu_final_eco1_patch.png those of r18.
hpu_base_eco2_patch.png and hpu_final_eco2_patch.png show the spare gate
that ECO 2 uses, of r15's and r18's ECO 1 layouts.

Run r20 rebuilt every level from a clean checkout after the directed runs
and two review mends were added, to the same netlists and DEFs as r19, so
its rows repeat r19's figures.

The rows r21_speed_grade A to D are the 140 MHz grade hpu_final_140, timed
at 7.142 ns: A with the released flow, B to D each with one more setting of
the grade (its record). B was made from settings that were not committed
alone (C's commit holds B's and C's). The routed rows give the flow's result
timing with the sign-off Liberty. Of A's sign-off run only its figures line
was kept, which gives the cell area to five digits (6.0127e+05 um2) and no
cell count. hpu_final_140_route.png shows D.

Run r22, release 1.4, rebuilt every level from a clean checkout, the six
120 MHz levels to r19's netlists and DEFs and the grade to r21's layout D,
so its rows repeat their figures.

Run r23, release 1.5, rebuilt every level from a clean checkout to release
1.4's netlists and DEFs, the grade's DEF but for its two delay cells'
names, so its rows repeat r22's figures.

Run r24 built no layout. It read the hand-off netlists of release 1.5's
layouts for the test scope of the Integration Notes, Section 7.1, and has
no row.

Run r25, release 1.6, rebuilt every level from a clean checkout to release
1.5's netlists and DEFs, so its rows repeat r23's figures. It changed the
hand-off parasitics and the timing views written from them.


2. Releases and CI
==================

A release is a commit at which ``make -k signoff RELEASE=1`` in a clean
checkout built every level to GDS and ended in SIGNOFF PASS at each, with
the project's checks and the hand-off checks passing. The releases are
listed below.

=======  =======  ===========  ========================================================
Release  Commit   Run          Content
=======  =======  ===========  ========================================================
1.0      e283514  r12_release  hpu_base and hpu_final
1.1      bdac5ca  r14_release  ECO 1 levels added
1.2      09d0f72  r17_release  spare islands and ECO 2 levels added
1.3      8f42a31  r19_release  final revision clock-gated and its ECO levels made again
1.4      1449135  r22_release  140 MHz speed grade hpu_final_140 added
1.5      1f64cbf  r23_release  macro clock lead check, grade's constraint values compared,
                               CI jobs side by side, no layout changed
1.6      718f643  r25_release  hand-off parasitics with the kit's corner resistance, port
                               timing and corner timing at every level, no layout changed
=======  =======  ===========  ========================================================

The sign-off runs of all levels from a clean checkout, made for releases 1.3
to 1.6, are listed below with the time that make took.

=======  ============  =======  ==============================================================
Commit   Run           Time     Result
=======  ============  =======  ==============================================================
97dd50a  r19 (first)   52 min   SIGNOFF FAIL at hpu_final_eco2 on its synth_cells record alone
8f42a31  r19           52 min   SIGNOFF PASS at all six levels, records compared (release 1.3)
e142ade  r20           50 min   SIGNOFF PASS at all six levels, records compared
58fc556  r22 (first)   stopped  SIGNOFF PASS at four levels, stopped for review mends
b515c53  r22 (second)  stopped  SIGNOFF PASS at three levels, stopped for the DEF hand-off
1449135  r22           65 min   SIGNOFF PASS at all seven levels, records compared (release 1.4)
2c89650  r23 (first)   63 min   SIGNOFF PASS at six levels, FAIL at hpu_final_140 on a netlist
                                in which two cells and their nets shared names
1f64cbf  r23           64 min   SIGNOFF PASS at all seven levels, records compared (release 1.5)
718f643  r25           81 min   SIGNOFF PASS at all seven levels, records compared (release 1.6)
=======  ============  =======  ==============================================================

The synth_cells record that failed at 97dd50a had been taken from a stale
netlist and was renewed from the level's own netlist (commit 485416a)
before r19. The final levels' other records had been renewed with --record
in run r18, on the same layouts. At e142ade every project check passed and
every netlist and DEF came out byte for byte as in release 1.3, so release
1.3's figures hold there too.

The CI runs from the first clean run of release 1.3 on are listed below.

=======  ===========  ======  ====================================================
Commit   Time         Result  Note
=======  ===========  ======  ====================================================
97dd50a  15 min 40 s  pass    beside the first clean run
def7001  14 min 10 s  pass    alone
fd8f60a  15 min 13 s  fail    landing run that stopped in the simulator's build of
                              hpu_final_eco2's bench on a nearly full disk
12a7834  13 min 23 s  pass
3195659  14 min 5 s   pass
f8b39eb  16 min 1 s   pass
67a61e0  14 min 49 s  pass
4d2d05a  14 min 6 s   pass
16da23d  19 min 12 s  pass    with the speed grade, beside the grade's sign-off run
b515c53  18 min 10 s  pass    beside a clean sign-off run
b9edde8  17 min 10 s  pass    alone, with the speed grade, after release 1.4
318daba  21 min 8 s   pass    alone, over the 20 min aim
7777baf  19 min 9 s   pass    landing run of release 1.4
7777baf  19 min 13 s  pass    alone, each step timed (run r23, Section 5)
c580138  6 min 45 s   pass    alone, levels as jobs side by side
1f64cbf  6 min 22 s   fail    alone, four sign-off runs side by side; a mutant run
                              failed to start its bench ('Text file busy', run r23)
2a81546  7 min 44 s   pass    alone, at most two sign-off runs side by side
2a81546  6 min 47 s   pass    alone
9e8f5ea  9 min 45 s   pass    alone, sign-off function checks at 4 cores each
9e8f5ea  8 min 52 s   pass    alone
b5341b0  9 min 57 s   pass    alone, with the test scope documents (run r24)
6038465  11 min 16 s  pass    release 1.6's documents (run r25), beside a rebuild of
                              hpu_base
=======  ===========  ======  ====================================================

After the failure at fd8f60a, .ci/run stops first when less than 8 GB are
free (commit 12a7834).

The changes made after release 1.3 are listed below in the order of their
commits. The design did not change. Every level's layout rebuilt byte for
byte after def7001. The gate check (05fbf37) and the id run (f8b39eb) came
after run r20.

=======  ==================================================================================
Commit   Change
=======  ==================================================================================
3b2887d  two project scripts share one DEF section reader (review mend)
def7001  the stage timer reads its libraries through the shared procedure (review mend)
12a7834  .ci/run stops first when less than 8 GB are free
ba818c4  equivalence job tidied
c340dc3  the flow's stages share one worst-slack report (review mend)
bb47286  directed runs that catch six of the sign-off command's eight surviving mutants
05fbf37  gate check of the directed runs extended (review case H7)
f8b39eb  directed runs also run id at hpu_final
4dff36e  proofs that the other two surviving mutants equal the RTL
=======  ==================================================================================
