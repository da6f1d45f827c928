.. ---------------------------------------------------------------------------
.. r25_release.rst  Release 1.6: hand-off corner parasitics
.. ---------------------------------------------------------------------------

=============================================
r25 Release 1.6: Hand-off Corner Parasitics
=============================================

Release 1.6 changes no layout. The hand-off SPEF files, and the timing
views written from them, now carry the kit's corner resistance as well as
its corner capacitance, with the via resistance and extraction engine of
sign-off's own extraction. Port timing and a timing run on these files are
made at every level. Three figures of the Interface Specification and the
reference model were corrected (Section 5). ``make -k signoff RELEASE=1``
was then run in a fresh clone at commit 718f643 with an empty build folder.
This commit is release 1.6.

1. Hand-off Parasitics of Release 1.5
=====================================

The hand-off step extracted each level once with the kit's nominal rules
and wrote the slow and fast files with the capacitance unit set to 1.12 and
0.88. The kit's maximum and minimum rule sets also move wire resistance,
which the slow and fast files left nominal. A comparison with sign-off's
own typical extraction of hpu_base showed two more faults. The step read
the saved database's via resistance, which the flow sets to a tenth of the
LEF's for its wire estimates, and it ran the default extraction engine,
whose split of ground and coupling capacitance differs from sign-off's
(tools/extraction.tcl). The sums over every net of hpu_base are listed
below.

==========================================  =========  ===========  ==============
File                                        Ground pF  Coupling pF  Resistance MΩ
==========================================  =========  ===========  ==============
sign-off, typical                           170.74     101.57       5.186
sign-off, slow                              191.22     113.76       5.186
hand-off typical, release 1.5               123.16     157.39       1.202
hand-off slow, release 1.5                  137.94     176.28       1.202
hand-off typical, release 1.6               175.31     101.08       5.175
hand-off slow, release 1.6                  196.35     113.21       5.307
hand-off fast, release 1.6                  154.27     88.95        5.043
==========================================  =========  ===========  ==============

The hand-off typical files of release 1.5 held 23% of sign-off's resistance
at hpu_base, hpu_final, the ECO 1 levels and the grade (22.3% to 23.2%),
since most of a net's resistance lies in its vias. At the ECO 2 levels,
whose database the ECO builds again from the LEF and a DEF, the vias had
the LEF's resistance (99.5%) and only the engine differed. The typical files of
release 1.6 lie within 0.2% of sign-off's resistance and within 1.8% of its
capacitance at every level. The sums were made by a short script outside
the project, for this comparison alone.

2. Corner Rules
===============

Each corner is now extracted in a pass of its own, with the LEF's via
resistance and the engine of tools/extraction.tcl. The slow and fast passes
read a copy of the nominal rules in the level's folder, whose wire
resistance is scaled metal level by metal level by the kit's maximum or
minimum rule set against its nominal set (Integration Notes, Section 9):

::

    handoff: the kit's max rules scale resistance by 1.227, 1.170, 1.170, 1.170, 1.170, 1.167, 1.364 on metal levels 1 to 7
    handoff: the kit's min rules scale resistance by 0.773, 0.830, 0.830, 0.830, 0.830, 0.833, 0.636 on metal levels 1 to 7
    handoff: resistance in sum, fast 5.043e+06, typ 5.175e+06, slow 5.307e+06 ohm      (hpu_base)

Vias keep the LEF's resistance, so the sum of every resistance moves by
only 2.5% either way, and the median net's by about 1%. The kit's corner
rule sets could not be used as they are: on hpu_base they gave 2.4 to 3.1
times the nominal rules' capacitance in sum, most of it coupling, while
their ratio to their own nominal set (1.112 and 0.885) agrees with the 1.12
and 0.88 used.

The hand-off check now also fails unless the resistance sum rises from the
fast to the typical to the slow file. It failed on a slow file made from
the typical one with its capacitance unit at 1.12:

::

    handoff: resistance in sum, fast 5.043e+06, typ 5.175e+06, slow 5.175e+06 ohm
    handoff: parasitics resistance order FAILED
      resistance does not rise from fast to typ to slow

3. Port Timing
==============

make port-timing, which had run at the grade alone, now runs at every
level. The least margin of each level over both corners, before the change
(the hand-off of release 1.5's layouts, built again on this machine) and
after it, is listed below in ns.

================  =====================================  =====================================
Level             Release 1.5                            Release 1.6
================  =====================================  =====================================
hpu_base          0.103, tdc_gate_start early, fast      0.147, cmd\_ inputs hold, fast
hpu_final         0.061, tdc_gate_start early, fast      0.115, tdc_gate_start early, fast
hpu_base_eco1     0.105, tdc_gate_start early, fast      0.147, cmd\_ inputs hold, fast
hpu_final_eco1    0.059, tdc_gate_start early, fast      0.113, tdc_gate_start early, fast
hpu_base_eco2     0.133, cmd\_ inputs hold, fast         0.147, cmd\_ inputs hold, fast
hpu_final_eco2    0.134, tdc_gate_start early, fast      0.113, tdc_gate_start early, fast
hpu_final_140     0.095, tdc_gate early, fast            0.114, tdc\_ inputs hold, fast
================  =====================================  =====================================

No margin is negative, so nothing is pending for port timing. With the
vias' resistance the clock reaches the registers later inside the views,
as it already did in the port skew run that gives the mean arrival which
the budgets count from. The largest losses were on cmd_ready's late
clock-to-output at the slow corner, 0.10 to 0.16 ns, and the largest gain
0.11 ns, on its early clock-to-output at the grade's slow corner. At the
ECO 2 levels, whose vias were right before, every figure moved by
0.042 ns or less. The Integration Notes, Section 11.2, give the grade's new
figures.

4. Corner Timing
================

Sign-off's corners check passed at every level on parasitics that keep the
wire resistance nominal. Its parasitics folder holds one extraction, made
with the kit's nominal rules (IHP_rcx_patterns.rules), and its slow and
fast files differ from its typical file in the capacitance unit line alone.
The head of its slow file at hpu_base:

::

    *C_UNIT 1.12 PF
    *R_UNIT 1 OHM

signoff/pending lists this under the project's key
stonechat:corner_resistance, with a reason that starts with 'tool:'. make
corner-timing stands in. It times the routed layout with the flow's timer,
the Liberty that sign-off reads and the hand-off's slow and fast files, and
fails on a negative worst setup or hold slack in any mode. Its worst slacks
are listed below in ns beside those of the flow's result timing, which
reads the same layout with nominal resistance.

================  ==============  ==============  ==============  ==============
Level             Setup, flow     Setup, corners  Hold, flow      Hold, corners
================  ==============  ==============  ==============  ==============
hpu_base          +0.990          +0.989          +0.100          +0.095
hpu_final         +0.871          +0.873          +0.088          +0.084
hpu_base_eco1     +0.810          +0.806          +0.098          +0.093
hpu_final_eco1    +0.858          +0.865          +0.090          +0.086
hpu_base_eco2     +0.810          +0.806          +0.098          +0.093
hpu_final_eco2    +0.858          +0.865          +0.090          +0.086
hpu_final_140     +0.347          +0.354          +0.092          +0.090
================  ==============  ==============  ==============  ==============

The kit's corner resistance moves setup by -0.004 to +0.007 ns and hold by
-0.002 to -0.005 ns. The flow's timer reads the ECO 1 and ECO 2 levels of
the base revision 0.06 ns worse than sign-off does (Section 6), so these
figures do not replace sign-off's. The stand-in was seen to fail on a
missing slow file and on a slow file with its capacitance unit at 5:

::

    Error: corner_timing.tcl, 17 corner_timing: cannot read .../handoff/stonechat_hpu_slow_1p08V_125C.spef
    corner_timing: func_slow  max  worst slack  -10.659 ns
    Error: corner_timing.tcl, 37 corner_timing: negative slack, max in func_slow, max in shift_slow

5. Interface Specification and Model
====================================

A frame packet takes at most 516 cycles of rd_clk, a COMMIT acts one to
nine cycles after its last word, and the clearing pass after rst_n ends at
edge 517 (Interface Specification, Sections 8.3, 7.1 and 3.2). A short
simulation of both revisions, outside the project, showed each: one gap
after the frame word in some packets, by clock phase; the active set
changing nine edges after a COMMIT, with cmd_ready low for those edges; and
the marker at edge 517 opening subframe 0.

The reference model now ends the clearing pass at edge 517 at every corner,
with STATUS.clearing as a READ sees it one edge later, and lets a COMMIT act
one to nine cycles after its last word, with no word accepted before it
acts. model/gen_cases.py then rewrote 27 case files. No expected packet
changed. In each, the acceptance window of the START that follows the first
COMMIT widened by six cycles at its late end.

6. Release Run
==============

Before the change, release 1.5 was built again on this machine in the
working checkout at commit cfb3bca, with the model change of Section 5 not
yet committed, and every level passed (SIGNOFF PASS at all seven). Its
hand-off netlists had the SHA-256 sums of run r24, and its hand-off and port
timing give the release 1.5 column of Section 3.

The release run, at commit 718f643, ended without an error after 80 min
56 s, with the flow at four threads and the sign-off command at eight:

::

    SIGNOFF PASS hpu_base: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS hpu_final: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS hpu_base_eco1: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS hpu_final_eco1: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS hpu_base_eco2: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS hpu_final_eco2: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS hpu_final_140: 31 passed; not applicable: rebuilt, levels, faults
    PASS  record       17 of 17 items passed, 0 s          (each 120 MHz level)
    PASS  record       18 of 18 items passed, 0 s          (hpu_final_140)

The pending row of Section 4, under a key that no check of the command
uses, left every verdict a pass. Every level rebuilt to release 1.5's
figures: setup slack +0.995, +0.854, +0.870, +0.849, +0.870, +0.849 and
+0.354 ns, hold slack +0.099, +0.088, +0.097, +0.089, +0.097, +0.089 and
+0.075 ns, and power at the workload 75.84, 64.17, 75.94, 64.29, 75.94,
64.29 and 75.14 mW, in the order above. Every synthesized netlist and final
DEF has the SHA-256 sum of the rebuild of release 1.5 above. The static
drop was 0.31% and 0.33% (VDD and VSS) at the base levels, 0.25% and 0.28%
at the final levels and 0.36% and 0.37% at the grade. The port timing and
corner timing of every level, and hpu_base's SPEF files, equal those of
Sections 1 to 4, made from the same layouts in a scratch folder. The project's
checks passed at every level:

::

    cts: macro clock lead check passed, 10 macros at two corners each in their window
                                                       (hpu_base, hpu_final, hpu_final_140)
    scan_shift: PASS, 8 chains, 4820 / 5274 / 4830 / 5284 / 4830 / 5284 / 5284 flops
    check_floorplan: 37 passed, 0 failed               (hpu_base)
    check_floorplan: 38 passed, 0 failed               (each other level)
    port_skew: PASS, every port register within the limit at both corners
    check_tm2: PASS, no wide TopMetal2 pair closer than 5.0 um over 50.0 um
    check_latency: PASS, worst event-to-write latency 5 cycles, limit 6
    XPROP PASS                                         (every level)
    directed_runs: PASS, 4 runs on the base RTL / 5 runs on the final RTL
                                                       (hpu_base, hpu_final, hpu_final_140)
    directed_runs: PASS, 1 runs on the final RTL       (hpu_final_eco1, hpu_final_eco2, id alone)
    eco_compare: 6297 / 6717 passed, 0 failed          (the ECO 1 levels)
    eco_compare: 5 passed, 0 failed                    (each ECO 2 level, metal only)
    equivalence: EQUIVALENT (exit 0), mode strict, register by register
                                                       (hpu_final against release 1.2's RTL)
    equivalence: EQUIVALENT (exit 0)                   (all four ECO netlists, hpu_final_140)
    handoff: every check passed                        (every level)
    port timing and corner timing: no negative figure  (every level)
    timing_correlation: largest difference -0.112 ns, largest with the flow better
                        0.005 ns, limit 0.100 ns       (hpu_final_140)
    sdc_compare: func 673 values, 5 changed; shift 696 values, 3 changed, PASS
    gating report written                              (every level)

The directed runs at hpu_base and hpu_final caught every mutant patch but
the two readout entry-count patches, which stay listed as proved equal to
the RTL. The benches ran on the case files of Section 5 at every level.

Commit 50595a4, after the release, mends a comment of flow/settings.tcl
that every stage reads, so a build there redoes every stage. hpu_base was
built again at that commit, all thirteen layout stages, to the same
synthesized netlist and final DEF. The other levels were not built again.

A later commit lets the hand-off step and the flow's extraction share one
procedure for the LEF's via resistance and one for the scaled copies of a
SPEF file, takes the hand-off's rules and capacitance factors from the flow
settings, and lets corner timing report through the flow's report of worst
slack by scene (max for setup, min for hold). hpu_base and hpu_base_eco1
were built again at that commit through every layout stage, the hand-off,
port timing and corner timing: netlists, final DEFs, the ECO stage's SPEF
files and timing report, the hand-off SPEF files and the port timing equal
the release run's, and corner timing gives the same slacks. Both failing
inputs of Section 4 and the bad slow file of Section 2 failed again. The
quotes of Section 4 are from that commit.

7. Not Checked
==============

Vias keep the LEF's resistance at every corner, since the kit's rule sets
give none. The hand-off capacitance factors stay 1.12 and 0.88, against the
1.112 and 0.885 that the kit's rule sets gave on hpu_base. make
corner-timing times both modes at both corners in one session, as the
flow's stages do, where sign-off takes one session a mode and corner. The
flow's own corner files, which the routing and hold repair read, still
scale capacitance alone, so the released layouts were not repaired against
the kit's corner resistance.
