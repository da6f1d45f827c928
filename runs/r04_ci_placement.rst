.. ---------------------------------------------------------------------------
.. r04_ci_placement.rst  Placement of the committed flow
.. ---------------------------------------------------------------------------

===========================
r04 Placement of the Flow
===========================

``make ci`` at commit 4078e08 rebuilt hpu_base from synthesis to detailed
placement and ran every landing check in 1 min 42 s. The figures below were
read from build/hpu_base.

=================================  ==============================
Figure                             Value
=================================  ==============================
core                               1,973.28 x 1,232.28 um (1.60:1)
die                                1,993.44 x 1,254.96 um
channel width                      50.025 um
standard cells                     25,128, 483,394 um2
starting utilization               46.57% (target 50%)
scan chains                        7 of 679 to 680 flops on clk, 62 on rd_clk
clk setup slack, placement         +0.684 ns, TNS 0
clk hold slack, ideal clocks       -0.429 ns
global route overflow              7 tracks
equivalence with the RTL           proved
early sign-off                     lock, sdc, constrained, exceptions pass
=================================  ==============================

The placement check reports 33 items passed. Utilization is the one open
item: the netlist's 452,285 um2 of cells fill 46.57% of the 971,109 um2 of
rows that the bank-row outline leaves (signoff/pending). Hold is left to the
clock tree stage, where the macros will be clocked ahead of their registers.

.. image:: hpu_base_place.png
