.. ---------------------------------------------------------------------------
.. r09_outline_split.rst  Trials of the ten-row split in the frozen outline
.. ---------------------------------------------------------------------------

=====================================
r09 Row Split in the Frozen Outline
=====================================

The frozen outline is ten rows (37.8 um) lower than the 1.60:1 core. Before
the bank row's place was settled, the flow was run to global route with the
rows taken from the north region, from the south strip, and five from each,
with the base netlist and with the final revision's netlist, and once more
at 326 rows for comparison. The trials ran in scratch copies of commit
54ca2f3 with the core height and south strip changed in the settings, and
with rtl/files_final.f for the final netlist (the RTL of commit 6a503ad).
Each trial used four threads, so it repeats exactly.

The measure is the one that flow/groute.tcl now prints. Usage is the wire
length of the route guides on each layer, along its direction and clipped to
the region, over the tracks that the layer offers there after its routing
adjustment (the macros take Metal2 to Metal4). Overflow is counted at the
reserves and again with no reserve. Density is the stitched netlist's cell
area in each region over its rows, before repair.

1. Base Netlist
===============

The base netlist starts at 50.16% in the 316-row outline and 46.3% at 326
rows.

===================  =========  =========  =========  =========
Figure               326 rows   north      mixed      south
===================  =========  =========  =========  =========
south strip um       151.2      151.2      132.3      113.4
north region um      395.6      357.8      376.7      395.6
density south        43.7%      49.2%      48.4%      47.0%
density north        46.5%      50.8%      52.0%      51.6%
usage south strip    18.7%      21.1%      20.4%      20.0%
usage channels       44.0%      44.5%      41.8%      40.1%
usage north band     22.5%      24.8%      24.1%      23.8%
usage control        14.0%      17.3%      20.3%      20.1%
over the reserves    12         490        523        355
  in the channels    12         416        420        277
over real capacity   0          0          0          0
===================  =========  =========  =========  =========

2. Final Netlist
================

The final netlist starts at 60.80% in the 316-row outline and 56.13% at 326
rows.

===================  =========  =========  =========  =========
Figure               326 rows   north      mixed      south
===================  =========  =========  =========  =========
density south        56.2%      61.3%      61.1%      61.1%
density north        57.2%      62.0%      62.8%      61.8%
usage south strip    23.2%      26.1%      25.9%      26.5%
usage channels       47.8%      47.5%      45.8%      46.4%
usage north band     25.4%      26.3%      27.1%      27.1%
usage control        17.6%      18.8%      19.0%      19.2%
over the reserves    426        49         22         51
  in the channels    324        48         17         40
over real capacity   0          0          0          0
===================  =========  =========  =========  =========

3. Findings
===========

The placer spreads the cells evenly, so no region rises to the 64% or 72%
that the plan expected for a lowered north region. Every region stays
within two points of the block's density in every trial. The overflow at the
reserves is placement noise more than a property of the split: the same
final netlist gives 426 tracks at 326 rows and 22 to 51 at 316, where it has
less room. It lies almost all in the channels, at their mouths in the south
split and along their height in the north split. No trial has a track over
the real capacity.

Usage, the steadier figure, is lowest in the channels with the south split
for the base (40.1% against 44.5%) and within a point for the final. The
south split also keeps the north region, which holds the scanners, the merge
slices and all of the final revision's added logic, at its 1.60:1 size. The
rows are therefore taken from the south strip, which is 113.4 um tall, and
the lanes there start at 47%.

A partial blockage of the channels (45% at most) was tried once on the
south split, to keep logic out of them. It pushed the bank wrappers' cells
away from the macro pins and left 13,415 tracks over the reserves, so the
channels keep no blockage. Routability-driven placement left the placement
unchanged.

Not done: detailed routing of the trials, and more than one placement of
each (the overflow's spread between placements was not measured).
