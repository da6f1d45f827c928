.. ---------------------------------------------------------------------------
.. r17_release.rst  Release run of all six levels from a clean checkout
.. ---------------------------------------------------------------------------

====================================
r17 Release Run of All Six Levels
====================================

``make -k signoff RELEASE=1`` was run in a fresh clone at commit 09d0f72
with an empty build folder, after the six levels' record figures had been
committed (runs r15 and r16). It built hpu_base and hpu_final from synthesis
to GDS with their spare islands, made ECO 1 on each and ECO 2 on each ECO 1
layout, and ran the sign-off command with the release bars, the project's
own checks and the hand-off at all six levels. Make ended without an error
after 62 min 50 s, with the flow at four threads and the sign-off command at
eight, while CI ran beside it for 21 minutes. This commit is release 1.2.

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
    PASS  goals        7 of 7 items passed, 0 s            (each ECO 2 level)

Every level rebuilt to its recorded figures: setup slack +0.995, +0.405,
+0.870, +0.268, +0.870 and +0.268 ns, hold slack +0.099, +0.100, +0.097,
+0.108, +0.097 and +0.108 ns, in the order above. The project's checks
passed at every level:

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
    xprop_sim: PASS                                    (every level)
    eco_compare: 6297 passed, 0 failed                 (hpu_base_eco1)
    eco_compare: 6687 passed, 0 failed                 (hpu_final_eco1)
    eco_compare: 5 passed, 0 failed                    (each ECO 2 level, metal only)
    eco_compare: layers with changed wires or vias  Metal1 Metal2 Metal3 Via1 Via2
                                                       (each ECO 2 level)
    eqcheck: Verdict: EQUIVALENT (exit 0)              (all four ECO netlists)
    handoff: every check passed                        (every level)

The ECO 2 builds found the ECO 1 starts' component digests equal to those
of eco/eco2_start.txt, so the base layers are those of run r15.

2. What Failed on the Way
=========================

The first clean run, at commit 62d8421, ended SIGNOFF FAIL at
hpu_base_eco2: the sign-off command found no synthesized netlist and no
patched copy of the RTL and bench, since the ECO 2 layout, unlike ECO 1's,
does not need them and make had not built them. The working tree had them
from earlier steps. Make now builds both ahead of an ECO level's sign-off
run and equivalence proof (commit 09d0f72), and the run was made again from
a fresh clone.
