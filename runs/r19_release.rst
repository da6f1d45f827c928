.. ---------------------------------------------------------------------------
.. r19_release.rst  Release run of release 1.3 from a clean checkout
.. ---------------------------------------------------------------------------

=====================================
r19 Release Run of Release 1.3
=====================================

``make -k signoff RELEASE=1`` was run in a fresh clone at commit 8f42a31
with an empty build folder, after the final levels' record figures had been
committed (run r18). It built hpu_base and hpu_final from synthesis to GDS,
made ECO 1 on each and ECO 2 on each ECO 1 layout, and ran the sign-off
command with the release bars, the project's own checks and the hand-off at
all six levels. Make ended without an error after 52 min 13 s, with the flow at
four threads and the sign-off command at eight. This commit is release 1.3.

1. Result
=========

::

    SIGNOFF PASS hpu_base: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS hpu_final: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS hpu_base_eco1: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS hpu_final_eco1: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS hpu_base_eco2: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS hpu_final_eco2: 31 passed; not applicable: rebuilt, levels, faults
    PASS  record       17 of 17 items passed, 0 s          (each level)
    PASS  frozen       13 of 13 items passed               (each ECO 2 level)
    PASS  goals        8 of 8 items passed, 0 s            (hpu_final_eco2, power included)

Every level rebuilt to its recorded figures: setup slack +0.995, +0.854,
+0.870, +0.849, +0.870 and +0.849 ns, hold slack +0.099, +0.088, +0.097,
+0.089, +0.097 and +0.089 ns, and power at the workload 75.84, 64.17, 75.94,
64.29, 75.94 and 64.29 mW, in the order above. The final levels met their
power goal of at most 68.0 mW. hpu_base, hpu_base_eco1 and hpu_base_eco2
rebuilt to release 1.2's synthesized netlist and DEF, byte for byte. The
project's checks passed at every level:

::

    scan_shift: PASS, 8 chains, 4820 flops, build/hpu_base/final.def
    scan_shift: PASS, 8 chains, 5274 flops, build/hpu_final/final.def
    scan_shift: PASS, 8 chains, 4830 flops, build/hpu_base_eco1/final.def
    scan_shift: PASS, 8 chains, 5284 flops, build/hpu_final_eco1/final.def
    scan_shift: PASS, 8 chains, 4830 flops, build/hpu_base_eco2/final.def
    scan_shift: PASS, 8 chains, 5284 flops, build/hpu_final_eco2/final.def
    check_floorplan: 37 passed, 0 failed               (hpu_base)
    check_floorplan: 38 passed, 0 failed               (each other level)
    port_skew: PASS, every port register within the limit at both corners
    check_tm2: PASS, no wide TopMetal2 pair closer than 5.0 um over 50.0 um
    check_latency: PASS, worst event-to-write latency 5 cycles, limit 6
    XPROP PASS                                         (every level)
    eco_compare: 6297 passed, 0 failed                 (hpu_base_eco1)
    eco_compare: 6717 passed, 0 failed                 (hpu_final_eco1)
    eco_compare: 5 passed, 0 failed                    (each ECO 2 level, metal only)
    equivalence: EQUIVALENT (exit 0), mode strict, register by register
                                                       (hpu_final against release 1.2's RTL)
    equivalence: EQUIVALENT (exit 0)                   (all four ECO netlists)
    gating report written                              (every level)
    handoff: every check passed                        (every level)

The gating report of hpu_final equals that of run r18, line for line. The
ECO 2 builds found the ECO 1 starts' component digests equal to those of
eco/eco2_start.txt. The ECO compare, moved after this run into a shared
DEF reader (commit 3b2887d), gave the same counts on this run's layouts.

2. What Failed on the Way
=========================

The first clean run, at commit 97dd50a (52 min), ended SIGNOFF FAIL at
hpu_final_eco2 on one record figure alone: synth_cells read 26,594 against a
recorded 29,245. The record run of r18 had called the sign-off command
without make, which builds an ECO 2 level's synthesized netlist, and read
the netlist left from release 1.2. Every other check passed at all six
levels in that run, and its layouts are the ones above. The figure was
renewed from the level's own netlist (commit 485416a), and the run was made
again from a fresh clone.
