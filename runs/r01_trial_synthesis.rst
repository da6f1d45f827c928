.. ---------------------------------------------------------------------------
.. r01_trial_synthesis.rst  Trial synthesis and sizing
.. ---------------------------------------------------------------------------

==============================
r01 Trial Synthesis and Sizing
==============================

The full-size RTL was synthesized at the slow corner with CANDIDATES set to
1, 2 and 3, before the RTL's first commit. The results are listed below.
Area with scan adds, for each flop, its scan twin's area less its own.

==========================  ========  ========  ========
Figure                      C = 1     C = 2     C = 3
==========================  ========  ========  ========
cells                       19,422    21,916    24,270
cells without buffers       18,225    20,633    22,818
flops                       4,741     5,069     5,397
cell area um2               364,053   399,746   435,732
cell area with scan um2     432,877   473,338   514,071
synthesis slack ns          +0.038    +0.040    +0.013
==========================  ========  ========  ========

CANDIDATES = 3 comes nearest the estimate of 28,000 cells and was chosen. It
was also the only setting that reached 0.50 mm2, the area below which the
plan's 50% utilization and 1.6:1 outline cannot both hold with the bank row.

That margin did not last. Before the commit the merge slices lost 128 output
registers and the readout and FIFO changed, and at commit e52669a the same
setting gives 21,718 cells and 460,468 um2 with scan. After the drop counters
moved to the command decoder (commit 35af67d) it gives 22,184 cells and
464,568 um2, or 452,134 um2 without synthesis buffers. The design is
therefore below the 0.50 mm2 review threshold at every allowed setting, and
the starting utilization is listed as open.
