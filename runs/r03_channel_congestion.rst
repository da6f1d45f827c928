.. ---------------------------------------------------------------------------
.. r03_channel_congestion.rst  Channel congestion and placement timing
.. ---------------------------------------------------------------------------

===================================
r03 Channel Congestion and Timing
===================================

A series of placements and global routes on one RTL snapshot at CANDIDATES =
3 looked for the causes of the channel overflow of run r02. Each step kept
the change before it. Overflow is in tracks.

=====  ==============================================  ========  =====  ======  ========
Step   Change                                          Channels  Gaps   Total   WNS ns
=====  ==============================================  ========  =====  ======  ========
R1     platform technology view only                   9,664     1,431  11,170  -3.469
R3     east bank of each pair MXR90 in place of R270   3,924     786    4,778   -3.692
R4     macro tie pins share tie cells                  4,020     861    4,948   -3.694
R5     setup repair at placement                       2,474     456    2,968   +0.782
R6     reserves 0.30, 0.50, 0.10, 0.15                 5         0      5       +0.782
R7     placement density 0.55                          7         0      7       +0.640
=====  ==============================================  ========  =====  ======  ========

R3 was the main cause. Turned R270, the east bank of a pair reverses its pin
order along the edge, so bit k of one bank sat at the bottom of the channel
and bit k of its partner at the top. Every net that the pair shares (the
lane's write word, both address buses, the read-data selects) then ran the
channel's full 685 um. Mirrored as MXR90, both banks keep one order.

R4 removed 1,716 of 2,478 tie cells along the macro pin edges by letting up
to eight tied pins within 12 um share one cell. It did not change overflow.
Repair splits shared macro ties again, so the sharing runs after repair.

R5 took WNS from -3.69 ns to +0.78 ns. The worst path ran from a scanner's
busy flag across the bank row into the sequencer through about 25 gates.

R6 lowered the Metal2 and Metal4 reserves. Trial detailed routes, from the
R5 placement routed globally at the stock reserves (2,968 tracks over) and
from the final placement, all ended with 0 violations in 5 to 9 s, so the
stock reserve bought nothing here. R7 lowered the density because two of
twelve seeds at 0.60 split the scanners across the bank row.

Tried and rejected: exclusive fences for the wrapper cells in the channels
(26,000 to 37,000 tracks), region constraints for units (2,600 to 5,500),
timing-driven global placement (7,400 to 11,600), channels of 70 um (0 to 22
tracks at the final reserves, but about 42% utilization at 1.6:1).

The 7 tracks left lie one a channel near the middle of channels 1 to 3. No
detailed route has yet been run in the flow itself.
