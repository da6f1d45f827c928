.. ---------------------------------------------------------------------------
.. r07_trial_outline.rst  Trial of a 1.65:1 outline for the review
.. ---------------------------------------------------------------------------

=============================
r07 Trial Outline at 1.65:1
=============================

The starting utilization of the frozen outline is 46.57% against the 50%
target. For the outline's review, the flow was run once, to the routed and
filled layout, in a scratch copy of commit 9cb94e5 with one setting changed:
the core height of 1,232.28 um was lowered to 1,198.26 um, which makes the
core 1,973.28 x 1,198.26 um (1.65:1). The width, the bank row, the channels
and the pins stayed as they are. The floorplan check's ratio band was
widened in the copy to let the stage pass. Nothing of this run is
committed. The results are listed below beside run r04 and r05.

==================================  ==================  ==================
Figure                              1.60:1 (r04, r05)   1.65:1 (r07)
==================================  ==================  ==================
core height um                      1,232.28            1,198.26
row area um2                        971,109             903,978
starting utilization                46.57%              49.74%
global route, tracks over reserves  6                   105
detailed route violations           0                   0
setup slack, flow extraction        +0.998 ns           +0.844 ns
hold slack, flow extraction         +0.032 ns           +0.055 ns
==================================  ==================  ==================

The lower north region raises the overflow at the reserves, but every edge
keeps free tracks and the detailed route ends clean. With the final
revision's 8% more logic, the same core would start at about 54%. The
sign-off command was not run on this trial. The outline stays at 1.6:1
until its review decides.
