.. ---------------------------------------------------------------------------
.. r05_first_signoff.rst  First routed layout and whole sign-off run
.. ---------------------------------------------------------------------------

==================================
r05 First Routed Layout, Sign-off
==================================

``make -k signoff`` in a fresh clone at commit 1c0ad03 (RTL of commit
35af67d) built hpu_base from synthesis to GDS and ran the
whole sign-off command in both modes at the slow, typical and fast corners.
Every check passed except record, which had no runs/signoff.csv to compare
with. A second whole run with ``--record`` wrote that file and ended with
the lines below.

::

    PASS  slack        36 of 36 items passed, 68 s
    PASS  clocks       16 of 16 items passed, 150 s
    PASS  ir           2 of 2 items passed, 239 s
    PASS  lvs          11 of 11 items passed, 277 s
    PASS  drc          3 of 3 items passed, 877 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS hpu_base: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The main figures are listed below, from the sign-off report unless stated.

====================================  ==========================================
Figure                                Value
====================================  ==========================================
clk setup slack, worst corner         +1.035 ns
hold slack, worst corner and mode     +0.076 ns (fast corner)
clock latency, skew, port skew        1.517 ns, 0.104 ns, 0.029 ns
clock slew at typical                 61.8 ps
placed cells, cell area               27,864, 513,312 um2
wire length                           1,778,363 um
router violations, DRC, LVS           0, pass, pass
power (workload run)                  75.4 mW, of which the macros 43.8 mW
static IR drop                        0.34% (4.0 mV), fed at the strap ends
global route overflow at reserves     6 tracks, all within real capacity
====================================  ==========================================

The clock tree builds the macros a tree of their own from the clk port, so
that they are clocked 0.61 to 0.65 ns ahead of the registers at the slow
corner and 0.24 to 0.25 ns at the fast corner (review finding R7). With that
lead, 109 hold buffers met the macros' input hold, which is at least +0.167
ns at the slow corner and +0.032 ns at the fast corner by the flow's own
extraction. A first route failed two checks: the eight scan inputs had no
port buffer, and one shift-mode hold path from scan_in[1] missed by 0.2 ps,
because repair timed only the functional mode. Buffers on the scan inputs
and repair in both modes at both corners cleared both.

The project's own checks passed on the same layout: scan shift through all
eight chains, port-register skew within 22 ps of the mean (extracted
parasitics), no TopMetal2, the floorplan check with utilization open, the
lane latency of 5 cycles and the four-state reset check. The hand-off views
were written and read back with every check passing.

The picture of the routed layout is shown in run r06, whose layout differs
from this one only in detail.
