.. ---------------------------------------------------------------------------
.. r12_release.rst  Release run of both levels from a clean checkout
.. ---------------------------------------------------------------------------

=====================================
r12 Release Run of Both Levels
=====================================

``make -k signoff RELEASE=1`` was run in a fresh clone at commit e283514
with an empty build folder, after the final revision's record figures had
been committed. It rebuilt both revisions from synthesis to GDS, ran the
sign-off command with the release bars at each level, and ran the project's
own checks and the hand-off of each. Make ended without an error after 17
minutes on eight threads. This commit is release 1.0.

1. Result
=========

::

    PASS  drc          3 of 3 items passed, 303 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS hpu_base: 30 passed; not applicable: frozen, rebuilt, levels, faults

    PASS  drc          3 of 3 items passed, 393 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS hpu_final: 31 passed; not applicable: rebuilt, levels, faults

Every recorded figure equals run r11's at both levels: setup slack +1.012
and +0.386 ns, hold slack +0.091 and +0.114 ns, 21,717 and 29,158
synthesized cells, 498,779 and 599,472 um2 of placed cells, 75.43 and 78.77
mW. The project's checks passed at both levels:

::

    scan_shift: PASS, 8 chains, 4820 flops, build/hpu_base/final.def
    scan_shift: PASS, 8 chains, 5274 flops, build/hpu_final/final.def
    port_skew: PASS, every port register within the limit at both corners
    check_tm2: PASS, no wide TopMetal2 pair closer than 5.0 um over 50.0 um
    check_floorplan: 34 passed, 0 failed              (hpu_base)
    check_floorplan: 35 passed, 0 failed              (hpu_final)
    check_latency: PASS, worst event-to-write latency 5 cycles, limit 6
    xprop_sim: PASS                                    (both file lists)
    handoff: every check passed                        (both levels)

2. Mutants
==========

The reset synchronizer's survivor of run r11 (number 11) is caught at both
levels by the bench's check of the edge at which cmd_ready rises. The
survivors left are 8, 15 and 18 (base) and 8, 15, 19 and 101 (final), whose
reasons run r11 gives.

3. Not Checked
==============

The final revision's starting utilization, 60.80%, stays above the about
54% that the requirements expected. The rtl check of the final revision
rests 61 compare points behind the ambient product on random cycles, which
the equivalence proof of CI covers.
