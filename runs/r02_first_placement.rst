.. ---------------------------------------------------------------------------
.. r02_first_placement.rst  First placement on the planned floorplan
.. ---------------------------------------------------------------------------

==========================
r02 First Placement
==========================

The first placement used the planned floorplan at CANDIDATES = 2: eight banks
in one row above a 151 um south strip, 50 um channels, 5 um gaps between
pairs, 4 um halos, the list memories against the north edge. The bank row
sets the core width at 1,973.28 um, and at 1.6:1 the core is 1,973.28 x
1,232.28 um with a die of 1,993.44 x 1,254.96 um.

The trial global route at reserves of 0.65, 0.50, 0.15 and 0.15 on Metal2 to
Metal5 gave 12,027 tracks over capacity, as listed below.

==============  ============
Region          Tracks over
==============  ============
channel 0       1,099
channel 1       3,509
channel 2       3,554
channel 3       1,922
elsewhere       1,943
==============  ============

Setup slack after placement, before repair, was -2.182 ns (TNS -176.5 ns) in
u_command, and hold -0.466 ns with ideal clocks. The starting utilization was
42.84%.

Two causes were read from the congestion map and the route guides. The lanes'
192 drop-counter bits crossed the bank row to the register read in the
command decoder, and most of that traffic climbed through channels 1 and 2.
Inside each channel, every net shared by a pair ran the channel's full
height (run r03). The first cause was fixed in the RTL (commit 35af67d): the
lanes send one pulse per dropped event, and the counters sit beside the
decoder. The second was fixed in the floorplan.
