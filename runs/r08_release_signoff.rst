.. ---------------------------------------------------------------------------
.. r08_release_signoff.rst  make signoff from a clean checkout
.. ---------------------------------------------------------------------------

=======================================
r08 make signoff from a Clean Checkout
=======================================

``make -k signoff`` was run in a fresh clone at commit c9f7186, after the
layout stages were refactored to open their timed sessions through one
procedure and the testbench's cut allowance was tightened to four words. The
flow rebuilt hpu_base from synthesis to GDS, the sign-off command ran whole,
and the project's own checks and the hand-off views followed. Make ended
without an error. The sign-off command ended as below, with the record check
now comparing against the figures that run r06 wrote.

::

    PASS  drc          3 of 3 items passed, 999 s
    PASS  goals        1 of 1 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS hpu_base: 30 passed; not applicable: frozen, rebuilt, levels, faults

Every figure equals run r06: setup slack +0.747 ns, hold slack +0.086 ns,
21,717 synthesized cells, 511,307 um2 of placed cells, 1,745,770 um of wire,
75.43 mW. The layout is the same as r06's, as the refactored stages rebuild
an identical final DEF. The project's own checks passed:

::

    scan_shift: PASS, 8 chains, 4820 flops, build/hpu_base/final.def
    port_skew: PASS, every port register within the limit at both corners
    check_tm2: PASS, no wide TopMetal2 pair closer than 5.0 um over 50.0 um
    check_floorplan: 33 passed, 0 failed
    check_floorplan: 1 open, listed in signoff/pending
    check_latency: PASS, worst event-to-write latency 5 cycles, limit 6
    xprop_sim: PASS
    handoff: every check passed

The open item is the starting utilization (46.57% against 50%), listed in
signoff/pending.
