.. ---------------------------------------------------------------------------
.. r20_directed_runs.rst  Directed runs, mutants and a clean sign-off run
.. ---------------------------------------------------------------------------

===================================================
r20 Directed Runs, Mutants and a Clean Sign-off Run
===================================================

After release 1.3 the design and its layouts are unchanged. This record
covers the directed runs that catch the sign-off command's surviving
mutants, the cause of the clock skew figure at the final ECO levels, two
review mends of the flow and the equivalence job, a landing run of CI that
failed for want of disk space, and a whole sign-off run from a clean
checkout at commit e142ade.

1. CI Failure
=============

The landing run of CI at commit fd8f60a failed after 913 s. The bench and
coverage checks of hpu_final_eco2 stopped in the simulator's build, while it
wrote its precompiled header, and every earlier level had passed. The
machine's disk was read afterwards with 2.8 GB free (98% used), taken by
the build folders of earlier release and CI runs. Those folders were
removed, and .ci/run now stops first with the cause when the checkout's disk
has less than 8 GB free (commit 12a7834; seen to stop with the limit set
above the free space). A clean CI build measured 2.9 GB. CI then passed at
12a7834 in 13 min 23 s, beside other work.

2. Directed Runs and Mutants
============================

The sign-off command's mutation check left four mutants alive at hpu_final
and one control mutant, and three at hpu_base (run r19). The locked bench
list is full at the final revision, so three new model cases run beside it
on both revisions, with checks bound inside the top, and a merge slice
bench reaches the tie rule that the sequencer never exercises. Each
survivor is kept as an RTL patch in tests/cases/mutants, and ``make
directed`` applies each to a copy and runs the four runs on it. The result
is listed below.

==============================  ================================================  ========================
Patch                           Change                                            Caught by
==============================  ================================================  ========================
final_ambient_gate_test_enable  test enable inverted at one gate of scanner 1     gate check, 3 runs
final_lane_overrun_drop_reset   lane 0's overrun drop pulse not reset             drop check, 3 runs
final_scanner_zone_last         scanner 3's zone_last stuck at 1                  slice check, 3 runs
final_merge_tie_range_bin       range bin bit 4 of entry 1 lost in a tie compare  merge slice bench
base_fifo_word_clock            FIFO word 1's gate clocked on the inverted clk    gate check, 3 runs
base_merge_tie_range_bin        range bin compare of entry 1 stuck at 0           merge slice bench
final_readout_entry_count       entry count cleared in HEADER, not IDLE           none (listed miss)
base_readout_entry_count        entry count cleared in HEADER, not IDLE           none (listed miss)
==============================  ================================================  ========================

None of the eight changes an output of the block in the locked bench's runs,
and the changes explain why. The gated registers behind an always-open gate
load only values that their logic holds anyway, FIFO word 1 is written half
a cycle early with the same data, the two merge slices run in step so a
slice reporting every subframe as the frame's last is never read alone, and
within a frame every later subframe starts at a higher range bin, so an old
entry always wins a tie. The bound checks and the merge bench see the unit's
own rule broken.

The readout's entry count is cleared in the header state under the mutant,
which every packet passes before its first entry, and no run shows a
difference. The equivalence checker, given the readout unit and its mutant
with both reset and the clock gates read as enables, ended INCONCLUSIVE
("runs made paired registers differ, but no port showed it"). A property
proof did settle both. scripts/mutant_miter.py writes a miter of the unit
and its mutant: both copies see the same inputs, start from any state, are
held in reset for their first three clk edges, and every output must agree
from the seventh edge on, the FIFO data while the FIFO write is high. The
kit's clock gate is modelled as a latch and an AND gate, so the final's
gated registers keep their own edges (a proof over both clock phases).
scripts/prove_mutant.sh applies the patch to a copy and runs abc pdr on the
miter through SymbiYosys. The results are listed below.

=========================  ========  ===========  ====================================
Patch                      Result    Time         Run
=========================  ========  ===========  ====================================
base_readout_entry_count   PASS      233 s        scripts/prove_mutant.sh as committed
final_readout_entry_count  PASS      6,035 s      the same job by hand, files equal
                                                  to those of scripts/prove_mutant.sh
final_readout_entry_count  PASS      5,916 s      scripts/prove_mutant.sh as committed
=========================  ========  ===========  ====================================

The final's job was first run by hand, and the script was then made to
write the same miter, unit copies and gate model, byte for byte (compared
with cmp). An earlier form of the script, with other names in the miter,
had run 42 minutes on the final without an answer when it was stopped. The
miter is not vacuous: the base miter with the count stepping by two fails
after 11 min 46 s, and a mutant that resets SENT_FRAMES to 1 fails in 3 s.
Both patches stay in tests/cases/mutants/misses.txt, marked as proved
equivalent, and make reports them so. A patch not named there that no run
catches fails the target (seen by removing the final readout's line).

Review case H7 found that the locked four-state bench cannot show a clock
gate whose enable never resolves. After the clean run of Section 5, the
gate check was extended (commit 05fbf37), and it now also fails on an enable
still unknown after the first 64 edges, and a planted fault, the readout's
counter gate with its enable never driven
(tests/cases/mutants/final_gate_enable_unknown.patch), fails three of the
four runs with "enable unknown at edge 65". The unchanged RTL passes.
The directed runs at hpu_final also run id with the ID of the bench's run
list (53430002), which the final revision's full sign-off list leaves out.
It passes, with 16 replies of ID read, and fails with a wrong +id.

3. Clock Skew at the Final ECO Levels
=====================================

The sign-off report gives 0.738 ns of clock skew at hpu_final_eco1 and
hpu_final_eco2, against 0.148 ns at hpu_final. The clk sink arrivals of the
slow functional corner in the sign-off timing output show the cause: ECO
1's ten close_holdoff registers are clocked at 1.008 to 1.020 ns, every other
clk register at 1.566 ns or later. No leaf of the gated final's tree within
60 um had room for them, so eco/eco1.tcl drove two new leaf buffers from
the nearest branch with room, one level or more above the leaves. Paths
into them keep at least +1.511 ns of setup at the slow corner and +0.175 ns
of hold at the fast corner, so the early clock costs nothing that binds.
The base's ECO 1 joined existing leaves and keeps 0.125 ns.

4. Review Mends
===============

Six copies of a loop printed each scene's worst slack (clock tree, global
route, ECO 1, ECO 2, the routed stage and the result timing). One
procedure in the settings now serves all of them, and the routed stages
leave the 10_eco reports to the result timing, which wrote them again with
the sign-off Liberty; the routed stage keeps its limit check on the kit's
Liberty (commit c340dc3). The equivalence job reads the reference's
findings only for the proof against the layout's own RTL (commit ba818c4).
All six levels were rebuilt: the synthesized netlists, DEFs, extracted
parasitics and every 10_eco report came out byte for byte as before, and
the GDS differed only in its structure dates.

5. Clean Sign-off Run
=====================

``make -k signoff RELEASE=1`` was run in a fresh clone at commit e142ade
with an empty build folder. Make ended without an error after 50 min 18 s,
with the flow at four threads and the sign-off command at eight:

::

    SIGNOFF PASS hpu_base: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS hpu_final: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS hpu_base_eco1: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS hpu_final_eco1: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS hpu_base_eco2: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS hpu_final_eco2: 31 passed; not applicable: rebuilt, levels, faults
    PASS  record       17 of 17 items passed, 0 s          (each level)
    directed_runs: PASS, 4 runs on the base RTL
    directed_runs: PASS, 4 runs on the final RTL
    directed_runs: PASS, tests/cases/mutants/final_scanner_zone_last.patch caught by 3 of 4 runs
    directed_runs: FAIL, tests/cases/mutants/final_readout_entry_count.patch not caught by any of 4 runs (listed miss)

Every level's synthesized netlist and DEF are byte for byte those of run
r19 (release 1.3), and so are the sign-off figures: setup slack +0.995,
+0.854, +0.870, +0.849, +0.870 and +0.849 ns, hold slack +0.099, +0.088,
+0.097, +0.089, +0.097 and +0.089 ns, power 75.84, 64.17, 75.94, 64.29,
75.94 and 64.29 mW, in the order above. The mutation check gave 90.0% at the
base levels (100% of control mutants) and 86.7% at the final levels (95.0%).
The scan shift, floorplan, port skew, TopMetal2, latency, four-state, ECO
compare, equivalence and gating report checks passed at every level where
they run, as in run r19, and the directed runs passed at hpu_base and
hpu_final with the six patches caught and the two listed misses reported.
