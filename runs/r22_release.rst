.. ---------------------------------------------------------------------------
.. r22_release.rst  Release run of release 1.4 from a clean checkout
.. ---------------------------------------------------------------------------

=====================================
r22 Release Run of Release 1.4
=====================================

``make -k signoff RELEASE=1`` was run in a fresh clone at commit 1449135
with an empty build folder, after the grade's record figures had been
committed (run r21). It built hpu_base and hpu_final from synthesis to GDS,
made ECO 1 on each and ECO 2 on each ECO 1 layout, built the 140 MHz grade
hpu_final_140 from synthesis to GDS, and ran the sign-off command with the
release bars, the project's own checks and the hand-off at all seven
levels. Make ended without an error after 65 min 6 s, with the flow at four
threads and the sign-off command at eight. This commit is release 1.4.

1. Result
=========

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
    PASS  goals        4 of 4 items passed, 0 s            (hpu_final_140, energy a cycle included)

Every level rebuilt to its recorded figures: setup slack +0.995, +0.854,
+0.870, +0.849, +0.870, +0.849 and +0.354 ns, hold slack +0.099, +0.088,
+0.097, +0.089, +0.097, +0.089 and +0.075 ns, and power at the workload
75.84, 64.17, 75.94, 64.29, 75.94, 64.29 and 75.14 mW, in the order above.
The grade's energy of a clk cycle was 536.7 pJ against its bound of
566.7 pJ. The six 120 MHz levels rebuilt to the synthesized netlists and
final DEFs that this checkout held before the grade's first change,
byte for byte, and the grade to run r21's layout D. The project's checks
passed at every level:

::

    scan_shift: PASS, 8 chains, 4820 / 5274 / 4830 / 5284 / 4830 / 5284 / 5284 flops
    check_floorplan: 37 passed, 0 failed               (hpu_base)
    check_floorplan: 38 passed, 0 failed               (each other level)
    port_skew: PASS, every port register within the limit at both corners
    check_tm2: PASS, no wide TopMetal2 pair closer than 5.0 um over 50.0 um
    check_latency: PASS, worst event-to-write latency 5 cycles, limit 6
    XPROP PASS                                         (every level)
    directed_runs: PASS, 4 runs on the base RTL / 5 runs on the final RTL
                                                       (hpu_base, hpu_final, hpu_final_140)
    eco_compare: 6297 / 6717 passed, 0 failed          (the ECO 1 levels)
    eco_compare: 5 passed, 0 failed                    (each ECO 2 level, metal only)
    equivalence: EQUIVALENT (exit 0), mode strict, register by register
                                                       (hpu_final against release 1.2's RTL)
    equivalence: EQUIVALENT (exit 0)                   (all four ECO netlists, hpu_final_140)
    handoff: every check passed                        (every level, DEF copy included)
    timing_correlation: largest difference -0.112 ns, largest with the flow better
                        0.005 ns, limit 0.100 ns       (hpu_final_140)
    port_timing: slow and fast corners written, no budget missed   (hpu_final_140)
    speed_grade_sdc: func_140.sdc and shift_140.sdc up to date     (hpu_final_140)
    gating report written                              (every level)

The directed runs at hpu_base and hpu_final caught every mutant patch but
the two readout entry-count patches, which tests/cases/mutants/misses.txt
lists as proved equal to the RTL.

2. Runs on the Way
==================

Two clean runs before this one were stopped once review mends followed. At
commit 58fc556 hpu_base, hpu_final and both ECO 1 levels ended SIGNOFF PASS
with their netlists and DEFs as before the grade's changes. At commit
b515c53 hpu_base, hpu_final and hpu_base_eco1 ended SIGNOFF PASS, after
which the hand-off gained the routed DEF (commit 1449135). CI passed at
b515c53 in 18 min 10 s beside that run.
