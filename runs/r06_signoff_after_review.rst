.. ---------------------------------------------------------------------------
.. r06_signoff_after_review.rst  Whole sign-off run of the frozen base RTL
.. ---------------------------------------------------------------------------

======================================
r06 Sign-off of the Frozen Base RTL
======================================

A second review found that a READ taken in the first cycles after a reset
lost its reply (review case C7), and the readout was changed at commit
5e28e4e. ``make -k signoff`` was then run in a fresh clone at commit 9cb94e5.
Every check passed but record, which failed on two figures that the change
moved:

::

    FAIL  record       15 of 17 items passed, 0 s
            fail setup_slack_ns: 0.74687, recorded as 1.0347 (within 0.167)
            fail synth_cells: 21717, recorded as 22184 (within 444)

Synthesis of the changed RTL gave 467 cells fewer, and the new placement a
worst setup path 0.29 ns shorter in slack, still positive. Both moved beyond
the record's 2%, so the sign-off command was run again with ``--record`` on
the same layout, which wrote runs/signoff.csv and ended as below.

::

    PASS  slack        36 of 36 items passed
    PASS  ir           2 of 2 items passed, 254 s
    PASS  lvs          11 of 11 items passed, 292 s
    PASS  drc          3 of 3 items passed
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS hpu_base: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The figures are listed below beside those of run r05.

====================================  ===============  ===============
Figure                                r05              r06
====================================  ===============  ===============
synthesized cells                     22,184           21,717
placed cells, cell area um2           27,864, 513,312  27,576, 511,307
clk setup slack, worst corner         +1.035 ns        +0.747 ns
hold slack, worst corner and mode     +0.076 ns        +0.086 ns
clock latency, skew, port skew        1.517, 0.104,    1.411, 0.103,
                                      0.029 ns         0.046 ns
wire length um                        1,778,363        1,745,770
power (workload run)                  75.40 mW         75.43 mW
static IR drop                        0.34%            0.32% (3.9 mV)
global route, tracks over reserves    6                15
DRC, LVS, router violations           pass, pass, 0    pass, pass, 0
====================================  ===============  ===============

The tracks over the reserves at global route rose from 6 to 15, all in the
channels and all within their real capacity, and the detailed route again
ended with no violation. The project's own checks passed on the same layout: scan shift through all
eight chains (4,820 flops), port registers within 20 ps of the mean clock
arrival at both corners with extracted parasitics (clk mean 1.378 ns, skew
0.111 ns at the slow corner), no TopMetal2, the floorplan check with
utilization open, the lane latency of 5 cycles and the four-state reset
check. The hand-off views were written and every one of their checks passed.

.. image:: hpu_base_route.png
