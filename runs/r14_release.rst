.. ---------------------------------------------------------------------------
.. r14_release.rst  Release run of all four levels from a clean checkout
.. ---------------------------------------------------------------------------

=====================================
r14 Release Run of All Four Levels
=====================================

``make -k signoff RELEASE=1`` was run in a fresh clone at commit bdac5ca
with an empty build folder, after the ECO levels' record figures had been
committed (run r13). It rebuilt hpu_base and hpu_final from synthesis to GDS
with the released RTL and scripts, then made ECO 1 on each of those layouts,
and ran the sign-off command with the release bars, the project's own checks
and the hand-off at all four levels. Make ended without an error after 39
minutes, with the flow at four threads and the sign-off command at eight.
This commit is release 1.1.

1. Result
=========

::

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS hpu_base: 30 passed; not applicable: frozen, rebuilt, levels, faults
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS hpu_final: 31 passed; not applicable: rebuilt, levels, faults
    PASS  frozen       6 of 6 items passed, 136 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS hpu_base_eco1: 31 passed; not applicable: rebuilt, levels, faults
    PASS  frozen       6 of 6 items passed, 230 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS hpu_final_eco1: 31 passed; not applicable: rebuilt, levels, faults

The released levels rebuilt unchanged: their recorded figures equal run
r12's, setup slack +1.012 and +0.386 ns, hold slack +0.091 and +0.114 ns,
498,779 and 599,472 um2 of placed cells. The ECO levels' figures equal run
r13's, setup slack +1.010 and +0.403 ns, hold slack +0.091 and +0.117 ns,
976 cells added and 842 removed at hpu_base_eco1, 1,005 added and 915
removed at hpu_final_eco1, none moved or resized. The project's checks
passed at every level:

::

    scan_shift: PASS, 8 chains, 4820 flops, build/hpu_base/final.def
    scan_shift: PASS, 8 chains, 5274 flops, build/hpu_final/final.def
    scan_shift: PASS, 8 chains, 4830 flops, build/hpu_base_eco1/final.def
    scan_shift: PASS, 8 chains, 5284 flops, build/hpu_final_eco1/final.def
    check_floorplan: 34 passed, 0 failed              (hpu_base)
    check_floorplan: 35 passed, 0 failed              (each other level)
    port_skew: PASS, every port register within the limit at both corners
    check_tm2: PASS, no wide TopMetal2 pair closer than 5.0 um over 50.0 um
    check_latency: PASS, worst event-to-write latency 5 cycles, limit 6
    xprop_sim: PASS                                    (every file list)
    eco_compare: 6317 passed, 0 failed                 (hpu_base_eco1)
    eco_compare: 6831 passed, 0 failed                 (hpu_final_eco1)
    eqcheck: Verdict: EQUIVALENT (exit 0)              (both ECO netlists)

The hand-off checks passed at all four levels.

2. Bench Findings
=================

The resets run passes under the four-state simulator at both revisions
(exit 0, BENCH PASS). With the bench of release 1.0 the same run exits 1
with 412 assertion failures from the bank wrapper before the first reset.
The run ends with rd_clk at 40 ns and six rd_rst_n releases, so that
res_valid rises at the earliest edge allowed. A copy of the RTL with the
rd_clk synchronizer's first stage stuck at 1 fails it at both revisions.

3. Notes
========

CI ran .ci/run in a clean clone at the same commit with an empty HOME, on
the same machine while this run was going, and passed in 14 minutes. The
final revision's starting utilization stays at 60.80%.
