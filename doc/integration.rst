.. ---------------------------------------------------------------------------
.. integration.rst  Integration notes for the chip team
.. ---------------------------------------------------------------------------

======================================
STONECHAT-HPU Integration Notes
======================================

1. Design
=========

stonechat_hpu is the peak search unit of the 128-zone SPAD ranging sensor,
delivered as one flat hard block in IHP SG13G2. It takes events from the four
TDC groups of the array on its south edge, returns the window gates to them,
and exchanges command and result packets on its north edge. It contains ten
of the kit's SRAM macros. Its function, ports and registers are defined in the
Interface Specification, and its floorplan, clocking and power grid in the
Design Specification.

The block is delivered in two revisions. Both have the module name
stonechat_hpu, the same 188 port bits, the same outline, the same pin
positions and the same macro placement, so either can take the one place
reserved for it on the chip. Everything after the floorplan was laid out
again for the final revision's netlist. ECO 1 then changed the overrun rule
of both revisions by a script on each released layout, and ECO 2 set a fix
field in ID by a change in metal alone on each ECO 1 layout, which gives
four more levels with the same pins.

A speed grade of the final revision with ECO 1 and ECO 2, level
hpu_final_140, runs clk at 140 MHz for a sensor variant whose TDC array has
a 560 MHz coarse counter. It was synthesized and laid out again in the same
outline and pins (Section 11).

2. Revisions
============

The levels are listed below. Each is built with ``make LEVEL=<level>
handoff``, which writes its views into build/<level>/handoff.

==============  ==========  =================================================
Level           ID          Content
==============  ==========  =================================================
hpu_base        0x53430001  base revision, peaks ranked by count, address
                            0x0A is an unknown register, released overrun
                            rule
hpu_final       0x53430002  ambient-corrected ranking, AMBIENT_SCALE at
                            0x0A, released overrun rule
hpu_base_eco1   0x53430001  hpu_base with the ECO 1 overrun rule
hpu_final_eco1  0x53430002  hpu_final with the ECO 1 overrun rule
hpu_base_eco2   0x53430101  hpu_base_eco1 with the fix field of ID set, made
                            in metal alone
hpu_final_eco2  0x53430102  hpu_final_eco1 with the fix field of ID set, made
                            in metal alone
hpu_final_140   0x53430102  function of hpu_final_eco2, synthesized and laid
                            out again with clk at 140 MHz (Section 11)
==============  ==========  =================================================

Under the released rule a marker 518 to 551 cycles after the marker that
closed a subframe may be taken as a normal or an overrun marker. Under the
ECO 1 rule every marker fewer than 552 cycles after it is an overrun marker
(Interface Specification, Section 5.3). ID does not tell the released rule
from ECO 1's, so the TDC array's controller should leave at least 552 cycles
of clk after each closing marker, which gives the same result at every
level. ECO 1 changes nothing at the pins, in the outline or in the macro
placement, and in functional mode nothing else at the ports. In shift mode
one chain is ten flip-flops longer (Section 7). ECO 2 keeps ECO 1's rule and
sets bits 15:8 of ID to 0x01, by which software can tell it apart. Software
should identify the unit and revision by bits 31:16 and 7:0 and read bits
15:8 as the fix level. ECO 2 changes the Metal1, Via1, Metal2, Via2 and
Metal3 masks of the ECO 1 layout and no other, and its scan chains are
ECO 1's. hpu_final_140 reads the same ID as hpu_final_eco2 (Section 11.3).

In the final revision each scanner takes the four smallest counts of a zone
as its ambient level and ranks the zone's peaks by count less a multiple of
that level (Interface Specification, Section 6.3). The multiple is the
register AMBIENT_SCALE, in sixteenths, with a reset value of 0x10. With
AMBIENT_SCALE at 0 the final revision returns the base revision's entries.
The ID register (Interface Specification, Section 7.3) tells the chip's
software which revision it talks to. From release 1.3 the final revision and
its ECO levels are clock-gated (Section 5). Their function, ports, ID and
timing views at the boundary are those of release 1.2, and their power at
the sign-off workload is about 15 mW lower.

3. Outline and Pins
===================

The outline and pin edges of both revisions are listed below.

=========================  ===================================================
Item                       Value
=========================  ===================================================
die                        1,993.44 x 1,217.16 um, long edge south
core                       1,973.28 x 1,194.48 um, 10.08 um inside the east
                           and west edges, 11.34 um inside the north and
                           south edges
south edge                 99 pins on Metal2, TDC port, clk, rst_n
north edge                 72 pins on Metal2, command and result streams,
                           rd_clk, rd_rst_n
west edge                  9 pins on Metal3, scan_en and scan_in
east edge                  8 pins on Metal3, scan_out
=========================  ===================================================

Group g of the TDC port lies below lane g, and the position of every pin is
given in the Pin Order document. The eight banks stand in one row above a
113.4 um south strip, and the two list memories stand in the north-west and
north-east corners (Design Specification, Section 5). The abstract blocks
Metal1 to Metal5 over the whole outline, so the chip cannot route across the
block below TopMetal1.

Both revisions hold islands of spare cells for later fixes in metal alone,
52 in the base revision, 57 in the final revision and 51 in the 140 MHz
grade, about 2% of the cell area (Design Specification, Section 5.4). Their cells are named spare_ISLAND_CELL
and their tie nets spare_ISLAND_tieVALUE_N_net. A chip-level ECO may use
them only through the block's own layout, since the abstract covers them.
ECO 2 uses one spare NAND2 in each revision.

4. Supply
=========

4.1 Straps
----------

VDD and VSS are pins on TopMetal1 straps, 2.2 um wide, which run north-south
over the whole core. Each net has 28 straps, laid in pairs with a gap of
2.0 um and VSS to the west. A pair lies 24, 110 and 180 um inside the pin
edge of each bank and one more over the middle of each channel, so the pairs
stand 49.01 to 86.0 um apart. The first pair has VSS at x = 46.65 um and VDD
at x = 50.85 um, and the last has VSS at x = 1,940.37 um and VDD at
x = 1,944.57 um. The positions of all straps are the pin shapes of the
abstract. The block has no other shape on TopMetal1, and its abstract has no
TopMetal1 obstruction.

4.2 Feed Points
---------------

The chip must feed every strap at both ends, 15 um inside the south and north
die edges (y = 15.0 um and y = 1,202.16 um), because sign-off measured the
block's static drop with the supply applied at these 112 points. The drop of
each level at release 1.6 (run r25) is listed below, against a limit of 3%
per rail.

==============  =====  =====
Level           VDD    VSS
==============  =====  =====
hpu_base        0.31%  0.33%
hpu_final       0.25%  0.28%
hpu_base_eco1   0.31%  0.33%
hpu_final_eco1  0.25%  0.28%
hpu_base_eco2   0.31%  0.33%
hpu_final_eco2  0.25%  0.28%
hpu_final_140   0.36%  0.37%
==============  =====  =====

The drops of the chip's grid and of the block add, so the chip's budget for
its own grid is what its limit leaves after the block's share, which is
largest at hpu_final_140.

4.3 TopMetal2
-------------

TopMetal2 is left to the chip, and the block draws nothing on it. The chip's
TopMetal2 straps and rings over the block must keep the kit's rule TM2.bR:
two TopMetal2 lines must stand at least 5 um apart where one of them is
wider than 5 um and they run side by side for more than 50 um.

5. Clocks
=========

The clocks are listed below. clk and rd_clk are asynchronous to each other
in both modes.

========  =====  ========  ===========  ======================================
Clock     Mode   Period    Frequency    Pin
========  =====  ========  ===========  ======================================
clk       func   8.333 ns  120 MHz      south edge, x = 996.96 um, Metal2
clk       func   7.142 ns  140 MHz      as above, hpu_final_140 only
rd_clk    func   10.0 ns   100 MHz      north edge, x = 1,029.60 um, Metal2
clk       shift  40.0 ns   25 MHz       as above
rd_clk    shift  40.0 ns   25 MHz       as above
========  =====  ========  ===========  ======================================

clk runs at 120 MHz at every level except hpu_final_140, where it runs at
140 MHz. rd_clk and the scan shift rate are the same at every level
(Section 11.1).

Only the result FIFO and the reset and status synchronizers cross between the
two clocks. Both clock trees are inside the block, and the timing views
include their insertion delay.

The clk tree holds clock gates (sg13g2_slgcp_1): 16 on the result FIFO's
storage in every revision, and 47 more in the final revision, over the
command, sequencer, readout, scanner and merge registers that hold in most
cycles (Design Specification, Section 4.4). The gates' enable checks are
timed inside the block, at both corners, and the timing views need no
constraint for them. Each gate takes scan_en as its test enable, so every
gate is open while the chains shift, and in capture, with scan_en low, each
gate follows its functional enable. Every port delay counts from the clock's mean
arrival at the block's registers, not from its pin (Section 8).

6. Resets
=========

The resets are listed below. Both are active low, act at once when asserted
and are released through a synchronizer on their own clock.

==========  ========  =====================================
Reset       Domain    Pin
==========  ========  =====================================
rst_n       clk       south edge, x = 995.04 um, Metal2
rd_rst_n    rd_clk    north edge, x = 1,031.52 um, Metal2
==========  ========  =====================================

Each reset must be held low for at least 8 rising edges of clk and 8 rising
edges of rd_clk, with both clocks running, and at least 8 rising edges of
each clock must pass between the end of one reset and the start of the next
(Interface Specification, Section 3.1). While rst_n is low, cmd_ready and
tdc_gate are low, and while rd_rst_n is low, res_valid is low. After rst_n
ends, the block clears its histogram banks for 517 cycles of clk (4.31 us at
120 MHz) before a START can take effect (Interface Specification, Section
3.2). In both modes
the constraints bound each reset pin to one functional period of its domain
(8.333 ns and 10.0 ns), without a hold check.

At hpu_final_140 the same counts of clock edges apply. The reset lengths and
the clearing pass therefore take less time at 140 MHz, and the 517 cycles of
the pass last 3.69 us instead of 4.31 us. The constraints bound rst_n to
7.142 ns there, and rd_rst_n keeps its bound of 10.0 ns.

7. Scan
=======

The block has full scan with muxed scan flip-flops in eight chains. scan_en
selects the chains and also enables every clock gate. It must be low in
functional mode and high while the chains shift. No chain mixes clocks, so the
chains have no lockup latch. The tester drives clk and rd_clk at 25 MHz while
shifting, with no fixed phase between them. The chains are listed below with
their lengths in the four layouts, the final ones as laid out for release
1.3.

=====  ======  ====  =====  =========  ==========  =========================  =========================
Chain  Clock   Base  Final  Base ECO1  Final ECO1  Input, west edge           Output, east edge
=====  ======  ====  =====  =========  ==========  =========================  =========================
0      clk     679   744    679        744         scan_in[0], y = 63.00 um   scan_out[0], y = 62.16 um
1      clk     680   745    680        745         scan_in[1], y = 64.68 um   scan_out[1], y = 63.84 um
2      clk     680   744    680        744         scan_in[2], y = 66.36 um   scan_out[2], y = 65.52 um
3      clk     679   745    689        755         scan_in[3], y = 68.04 um   scan_out[3], y = 67.20 um
4      clk     680   744    680        744         scan_in[4], y = 69.72 um   scan_out[4], y = 68.88 um
5      clk     680   745    680        745         scan_in[5], y = 71.40 um   scan_out[5], y = 70.56 um
6      clk     680   745    680        745         scan_in[6], y = 73.08 um   scan_out[6], y = 72.24 um
7      rd_clk  62    62     62         62          scan_in[7], y = 74.76 um   scan_out[7], y = 73.92 um
=====  ======  ====  =====  =========  ==========  =========================  =========================

The base revision has 4,820 scan flip-flops and the final revision 5,274.
ECO 1 adds the ten flip-flops of its count to each, in one chain next to
the register nearest them. ECO 2 leaves the chains as ECO 1 has them. The
spare flip-flops (Section 3) are on no chain.
The chains are stitched by location in each layout, so their lengths follow
the layout from which the views were made. scan_en lies on the west edge at
y = 61.32 um, below the scan inputs. The scan outputs are driven by the chain
ends in functional mode too, and the functional constraints hold scan_en and
scan_in at 0.

7.1 Test Scope
--------------

This section says what the chains reach and what they leave untested, for
the chip's DFT. Register, net and pin names are those of the hand-off netlist
(build/<level>/handoff/stonechat_hpu.v), where each register's instance
carries a suffix from synthesis, such as u_reset_sync.first_stage$_DFF_PN0_.
The counts come from scripts/test_scope.py, which traces that netlist with
the kit's Liberty views; its listings for all seven levels are in
runs/test_scope, written by ``make LEVEL=<level> test-scope`` (run r24). The crossings come from the
sign-off command's crossing report of each level (run r24), and the tie
values from the RTL (rtl/hpu_bank.v, rtl/hpu_list_ram.v), which the listings
confirm in the netlist.

**Registers and chains.** Every flip-flop of the netlist is a muxed scan flop
(sg13g2_sdfrbpq_1 or _2), and the netlist holds no other flip-flop or latch
but those inside the clock gates. The registers of each level are listed
below.

================  =========  ========  ========  ==========  ========  ==============  ======
Level             Registers  On a      On no     Chains 0    Chain 7   Behind a clock  Clock
                             chain     chain     to 6 (clk)  (rd_clk)  gate (clk)      gates
================  =========  ========  ========  ==========  ========  ==============  ======
hpu_base          4,873      4,820     53        4,758       62        528             16
hpu_final         5,332      5,274     58        5,212       62        3,052           63
base ECO 1, 2     4,883      4,830     53        4,768       62        528             16
final ECO 1, 2    5,342      5,284     58        5,222       62        3,052           63
hpu_final_140     5,336      5,284     52        5,222       62        3,052           63
================  =========  ========  ========  ==========  ========  ==============  ======

The grade's chains 0 to 6 hold 746 registers each. The registers on no chain
are the spare flops and nothing else: one in each spare island (52, 57 and 51
islands) and a second, on rd_clk, in the island at the rd_clk registers
(Design Specification, Section 5.4). The islands are made after the chains
are stitched, and a spare flop carries no function, so none is on a chain. A
metal fix that takes a spare flop into use leaves it off the chains unless
the fix also wires it into one. A spare flop's D, SCD and SCE are tied low
and its RESET_B high, so it loads 0 in every capture. The clock gates'
latches are on no chain either (see Clock gates below).

Chain 7 holds the 62 rd_clk registers: the result FIFO's read side
(u_result_fifo.read_binary, read_gray, read_flush, read_flush_last,
abort_due, out_valid, packet_open, res_data, res_last), the two stages of
u_result_fifo.u_write_pointer_sync and u_result_fifo.u_write_state_sync, and
u_rd_reset_sync. Chains 0 to 6 hold every other register, all on clk. The
shift path of a chain passes some buffers that invert (0 to 18 inversions
per chain, listed for each level), which a chip ATPG tool finds when it
traces the chain. The hand-off files (Section 10) hold no chain order file
or test protocol. The chain order is that of the netlist, from scan_in[n]
through the SCD pins to scan_out[n] with scan_en high.

**Scan enable.** Every SCE pin of a chain register and of a clock gate is
driven from the scan_en port through buffers, none inverting. The spare
flops' SCE pins are tied low.

**Resets.** Only four registers have an asynchronous clear:
u_reset_sync.first_stage and reset_out_n from rst_n, and
u_rd_reset_sync.first_stage and reset_out_n from rd_rst_n (rtl/hpu_reset_sync.v).
Every other RESET_B is tied high, and every other reset in the design is
synchronous, taken from u_reset_sync.reset_out_n or u_rd_reset_sync.reset_out_n.
Both are on chains, so scan sets every functional reset in capture. The
scan shift constraints take rst_n and rd_rst_n as high while the chains
shift (they bound both pins and hold neither), and the scan shift bench
holds them high. A low rst_n would hold its two registers at 0 and break the
shift through their chain, and a low rd_rst_n likewise in chain 7. The chip's ATPG should hold both pins high in shift and in capture.
The clear of those four registers is then left untested by scan. Nothing in
the block's constraints or benches covers a pulse of either reset pin in a
capture cycle.

**The ten macros.** The block gives no memory test access at its pins: no
BIST, bypass or shadow logic, and no port among its 188 port bits reaches a
macro other than through the function. Each macro's BIST port, which in the
kit's behavioural model switches the macro's address, data, mask, enables
and clock to the BIST inputs when BIST_EN is high, is tied off inside the
block. In that model the BIST inputs are only a second set of inputs, and
nothing in the macro runs a test of its own. The pins of the banks
(RM_IHPSG13_2P_512x32_c2_bm_bist) and of the list memories
(RM_IHPSG13_1P_256x64_c2_bm_bist) are tied or driven as below, where x
stands for A or B and logic means driven by the block's logic.

=========================  ==================================  ==================================
Pin                        Banks, u_bank_0 to u_bank_7.u_sram  Lists, u_list_0 and u_list_1.u_sram
=========================  ==================================  ==================================
A_CLK, B_CLK               clk                                 clk (A only)
A_MEN, A_ADDR              read enable and address, logic      enable and address, logic
A_WEN, A_REN               0, 1 (port A only reads)            write enable, logic; 1
A_DIN                      0                                   write data, logic
B_MEN, B_ADDR, B_DIN       write enable, address, data, logic  no port B
B_WEN, B_REN               1, 0 (port B only writes)           no port B
A_BM, B_BM                 all 1                               all 1 (A only)
A_DLY, B_DLY               1                                   1 (A only)
A_BIST_EN, B_BIST_EN       0                                   0 (A only)
x_BIST_CLK, x_BIST_MEN,    0                                   0
x_BIST_WEN, x_BIST_REN
x_BIST_ADDR, x_BIST_DIN,   all 0                               all 0
x_BIST_BM
A_DOUT                     u_bank_N.read_data D pins           u_list_N.read_data D pins
B_DOUT                     open                                no port B
=========================  ==================================  ==================================

A memory test through the macros' BIST ports would need pins that the frozen
pin set does not have (at least a BIST enable, a test clock and each port's
address, data and controls, or a test controller inside the block with its
own pins). It would take a new revision. From the pins, the macros can be
reached only through the function: the lanes read and update counts in the
banks and the scanners read and clear them, the merges read and write the
lists and the readout reads them, and what was stored shows only as peaks
and lists in the result stream. No functional memory test has been written or run.

In capture a chip ATPG meets the macros as follows.

- Read side: the 384 read capture registers (u_bank_0 to u_bank_7.read_data,
  32 bits each, and u_list_0 and u_list_1.read_data, 64 bits each) load DOUT
  at every clk edge, with nothing between DOUT and their D pins but buffers
  (and, for 8 bits of the grade, two inverters in series). Scan does not
  control DOUT, so with the macros as black boxes these captures are
  unknown and must be masked, unless the ATPG tool models the macros as
  memories. The registers themselves are on chains, so the logic
  that they drive is tested from them.
- Write side and addresses: no register or port sees the banks' A_MEN,
  A_ADDR, B_MEN, B_ADDR and B_DIN, or the lists' A_MEN, A_ADDR, A_DIN and
  A_WEN (at the base revision's levels one list's A_WEN net also reaches a
  register). The logic cells that reach only macro input pins are counted
  below. Their faults show only through a write and a later read of a
  macro, so a scan ATPG with the macros as black boxes cannot detect them.

================  ==========================  =========================  =====
Level             Logic cells off the clock   Seen only at macro input   Share
                  tree                        pins
================  ==========================  =========================  =====
hpu_base          18,822                      2,052                      10.9%
hpu_final         24,143                      2,064                      8.5%
base ECO 1, 2     18,931                      2,052                      10.8%
final ECO 1, 2    24,254                      2,065                      8.5%
hpu_final_140     24,474                      2,067                      8.4%
================  ==========================  =========================  =====

**Capture across clk and rd_clk.** Every register but the 62 of chain 7
(and the rd_clk spare) and all ten macros capture on clk. The sign-off
crossing report lists the same crossings at all seven levels, in functional
mode, which is the capture mode (scan_en low).

==================  =============================================  ==============================================
Crossing            From                                           To
==================  =============================================  ==============================================
clk to rd_clk       u_result_fifo.write_gray[4:0]                  u_result_fifo.u_write_pointer_sync.first_stage[4:0]
clk to rd_clk       u_result_fifo.fifo_flush                       u_result_fifo.u_write_state_sync.first_stage
clk to rd_clk       u_result_fifo.g_word[0:15].word[32:0]          u_result_fifo.res_data[31:0], res_last
                    (FIFO storage, 528 registers)                  (through the read multiplexer)
rd_clk to clk       u_result_fifo.read_gray[4:0]                   u_result_fifo.u_read_pointer_sync.first_stage[4:0]
rd_clk to clk       u_result_fifo.read_flush                       u_result_fifo.u_read_state_sync.first_stage[0]
rd_clk to clk       u_rd_reset_sync.reset_out_n                    u_result_fifo.u_read_state_sync.first_stage[1]
rst_n               port, asynchronous clear                       u_reset_sync.first_stage, reset_out_n
rd_rst_n            port, asynchronous clear                       u_rd_reset_sync.first_stage, reset_out_n
==================  =============================================  ==============================================

The two clocks have no fixed phase, on the tester as in the function, and
the constraints give the crossings only a maximum delay. A chip ATPG should
therefore pulse one of clk and rd_clk in a capture cycle, not both. Each
crossing is then an ordinary path from a register that holds its shifted
value to a register of the pulsed clock. If both clocks pulse in one capture
cycle, the captures of the 46 receiving registers in the table (39 on
rd_clk: the write pointer's and write state's first stages, res_data and
res_last; 7 on clk: the read pointer's and read state's first stages) depend
on the order of the edges and must be masked. No path between the clocks is
timed for an at-speed launch and capture.

**Clock gates.** scan_en is the test enable of every clock gate
(sg13g2_slgcp_1), so every gate is open while the chains shift. In capture,
with scan_en low, each gate follows its functional enable through its latch:
16 gates in the base revision, all on the result FIFO's storage, and 63 in
the final revision and the grade, 13 of them with the enable taken straight
from a register. The gates' latches are on no chain. An ATPG tool models the
gate from the kit's library, and a fault on an enable shows only in the
capture of the registers behind the gate.

**What was run.** No ATPG tool is installed here, so no ATPG was run, no
fault model or coverage figure is claimed and no patterns are delivered. No
capture cycle has been simulated, and no memory test has been run. What was
run is the scan shift simulation of every chain of every level's routed
netlist (scripts/scan_shift.sh: scan_en, rst_n and rd_rst_n high, both clocks
at 25 MHz, registers from random values), passing at release 1.4 and release
1.5 (runs r22 and r23), the sign-off timing of the shift mode at the slow
and fast corners of every level (run r23), the sign-off crossing check in
functional mode (runs r23 and r24; it does not search the shift mode), and
the listings of run r24.

8. Port Budgets
===============

Sign-off holds both revisions to the port budgets below, which are the block's
locked limits, and the chip's paths to and from each port must fit them.
Delays are given as minimum and maximum in ns, from the mean arrival of the
port's clock at the block's registers. Every input is driven by sg13g2_buf_2
and every output carries 10 fF.

====================================  =====  ========  ==========  ==========
Ports                                 Mode   Clock     Input       Output
====================================  =====  ========  ==========  ==========
tdc\_                                 func   clk       0.0, 5.4    0.0, 5.4
cmd\_                                 func   clk       0.0, 3.7    0.0, 3.7
res\_                                 func   rd_clk    0.0, 4.0    0.0, 4.0
clocks, resets, scan ports            func             none        none
data and scan ports                   shift  by chain  0.0, 10.0   0.0, 10.0
====================================  =====  ========  ==========  ==========

In shift mode the tdc\_ and cmd\_ ports and chains 0 to 6 count from clk,
and the res\_ ports and chain 7 from rd_clk. Clock uncertainty is 0.25 ns for
setup and 0.05 ns for hold, and every cell and net delay is derated by 5%
either way. The hand-off constraints name as reference pin the register
whose clock arrival lies nearest the mean at the slow and fast corners of the
routed layout.

hpu_final_140 has the same budgets in ns, in both modes. At 7.142 ns they
leave the block 1.49 ns of a clk period for the tdc\_ ports and 3.19 ns for
the cmd\_ ports, against 2.68 ns and 4.38 ns at 8.333 ns (Design
Specification, Section 3). The chip's share of each path stays as it is. The
res\_ ports and the shift mode budgets do not change. The grade's port
timing is given in Section 11.2.

9. Corners and Modes
====================

A timing view is written for every corner and mode. The corners are listed
below.

======  ==================  ==================  ==================  ===========  =================
Corner  Standard cells      SRAM macros         Wire resistance     Capacitance  Timed at sign-off
======  ==================  ==================  ==================  ===========  =================
slow    slow_1p08V_125C     slow_1p08V_125C     kit's maximum set   x 1.12       yes
typ     typ_1p20V_25C       typ_1p20V_25C       nominal             x 1          no
fast    fast_1p32V_m40C     fast_1p32V_m55C     kit's minimum set   x 0.88       yes
======  ==================  ==================  ==================  ===========  =================

The SRAM views have no -40 C corner, so the fast corner takes their -55 C
view. Each corner's SPEF file is extracted from the routed layout in a pass
of its own, with the kit's nominal OpenRCX rules and the via resistance of
the technology LEF. For the slow and fast files, the wire resistance of each
metal level in those rules is scaled by the ratio of the kit's maximum or
minimum rule set to its nominal set, and the capacitance unit is set to
1.12 or 0.88, since those rule sets lie about 12% either side of the
nominal one in capacitance. The resistance factors are listed below. Vias
keep the LEF's resistance at every corner, because the rule sets give none.

================  ======  ======
Layer             slow    fast
================  ======  ======
Metal1            1.227   0.773
Metal2 to Metal5  1.170   0.830
TopMetal1         1.167   0.833
TopMetal2         1.364   0.636
================  ======  ======

The sign-off command extracts its own slow and fast parasitics with nominal
resistance and the same capacitance factors, so the hand-off views, the
port timing of Section 11.2 and make corner-timing count the resistance
spread that sign-off leaves out.

The two modes are functional (func, scan_en low) and scan shift (shift,
scan_en high). The shift views have setup and hold at every scan_in and
clock-to-output at every scan_out on the chain's clock, which the functional
views lack. The views are written from each mode's constraints without the
driving cell, since the timing model would otherwise count the driver into
every arc. The chip applies its own drivers.

10. Hand-off Files
==================

The files in build/<level>/handoff are listed below. Here <corner> is
slow_1p08V_125C, typ_1p20V_25C or fast_1p32V_m40C, and <mode> is func or
shift.

==================================  =========================================================
File                                Content
==================================  =========================================================
stonechat_hpu.gds                   layout with the kit's cells and macros merged
stonechat_hpu.def                   routed, filled layout of the level
stonechat_hpu.lef                   abstract, supply pins on TopMetal1, Metal1 to Metal5 blocked
stonechat_hpu.v                     netlist without the filler cells
stonechat_hpu_physical.v            netlist with every cell and the supply connections
stonechat_hpu_func.sdc              functional mode constraints
stonechat_hpu_shift.sdc             scan shift mode constraints
stonechat_hpu_<mode>_<corner>.lib   timing view, one for each mode and corner
stonechat_hpu_<corner>.spef         parasitics, one for each corner
stonechat_hpu_pin_order.csv         pin order by edge, with layer and position
==================================  =========================================================

The hand-off step checks the views against the RTL and each other before it
ends. It checks that the GDS and DEF are the level's final layout, that the
abstract, netlist and timing views carry every port of the RTL with its
direction,
that the parasitics annotate every loaded net, that their resistance rises
from the fast to the slow file, that both constraint files
read without a warning, that every output has a clock-to-output arc in
every view, that clock-to-output rises from the fast to the slow corner, and
that each chain in the shift views is timed on one clock. Its report is
build/<level>/handoff_work/check.rpt.

11. 140 MHz Speed Grade
=======================

Level hpu_final_140 serves a sensor variant whose TDC array has a 560 MHz
coarse counter. clk runs at a quarter of it, 140 MHz (7.142 ns). The grade
has the function and ID of hpu_final_eco2, which is the final revision with
ECO 1 and ECO 2. Its netlist was synthesized again from those sources and
laid out again in hpu_final's outline, with hpu_final's pins, pin order and
macro places, so it takes the same place on the chip. The TDC array's
arbitration and window-gate fan-out keep their times in ns. Every port
budget, both clock uncertainties, rd_clk and the scan shift rate are
therefore those of the 120 MHz levels. The level is built with
``make LEVEL=hpu_final_140 handoff``.

11.1 Clocking
-------------

The flow delays the registers' clk tree at its root by two buffers
(clk_register_delay_1 beside the root and clk_register_delay_2 ahead of it,
driving the nets clk_register_delay_1_net and clk_register_delay_2_net), so
that the ten macros are clocked
about 1.00 ns (slow corner) and 0.46 ns (fast corner) ahead of the
registers. At 7.142 ns the banks' read data needs this
lead to reach its capture registers within the period (Design
Specification, Section 3.1). The lead is inside the block and asks nothing
of the chip. The chip sees it as a later arrival of clk at the registers,
and every port budget counts from the mean of that arrival (Section 8).

The clock figures of hpu_final_140 are listed below. The arrivals and the
spread of the port registers were measured on the routed layout by the
port skew check, with sg13g2_buf_2 driving clk and rd_clk. The macro lead
comes from the clock tree stage, and the minimum period from the hand-off
Liberty.

=========================================  ===================  ===================
Figure                                     Slow, ns             Fast, ns
=========================================  ===================  ===================
clk at the registers, min, mean, max       1.857, 1.944, 2.026  0.823, 0.859, 0.895
rd_clk at the registers, min, mean, max    0.494, 0.498, 0.504  0.209, 0.212, 0.215
port registers from their clock's mean     within 0.054         within 0.031
macro clocks ahead of the clk mean         0.99 to 1.01         0.44 to 0.47
clk minimum period in the timing view      6.85                 2.92
=========================================  ===================  ===================

The spread of the port registers is held to 0.300 ns. rd_clk stays at
10.0 ns (100 MHz) in functional mode, and both clocks shift at 40.0 ns
(25 MHz), as in Section 5.

11.2 Port Timing
----------------

The port timing of hpu_final_140 at the block's pins is listed below. It was
read with OpenSTA from the functional hand-off Liberty at the slow and fast
corners, with sg13g2_buf_2 driving every input, clk and rd_clk included,
and 10 fF on every output. Setup and hold are given against the rising
edge at the clk or rd_clk pin, and clock-to-output from that edge, each for
the worst pin of the group. The margin is what the view leaves beyond the
budget of Section 8, counted from the mean arrival of Section 11.1 with the
clock uncertainties of Section 8, and it includes the delay of the driver
on the clock pins. make port-timing writes the table at a level from its
hand-off views and fails if a port group misses its budget.

===============  =======================  =====  ======  =====  ======
Ports            Figure                   Slow   Margin  Fast   Margin
===============  =======================  =====  ======  =====  ======
tdc\_ inputs     setup                    -0.88  0.50    -0.40  1.07
tdc\_ inputs     hold                     1.48   0.33    0.66   0.11
tdc_gate         clock-to-output, late    2.90   0.44    1.23   1.08
tdc_gate         clock-to-output, early   2.53   0.62    1.05   0.18
tdc_gate_start   clock-to-output, late    2.69   0.66    1.14   1.18
tdc_gate_start   clock-to-output, early   2.54   0.64    1.07   0.20
cmd\_ inputs     setup                    0.28   1.05    0.12   2.24
cmd\_ inputs     hold                     1.28   0.53    0.59   0.18
cmd_ready        clock-to-output, late    4.19   0.85    1.68   2.33
cmd_ready        clock-to-output, early   3.66   1.76    1.49   0.62
res_ready        setup                    2.08   3.24    0.83   4.74
res_ready        hold                     -0.21  0.58    -0.07  0.20
res\_ outputs    clock-to-output, late    1.54   4.62    0.61   5.31
res\_ outputs    clock-to-output, early   0.91   0.44    0.38   0.15
===============  =======================  =====  ======  =====  ======

All figures are in ns. A negative setup means that data may arrive after
the edge at the pin, because the registers take clk about 1.9 ns after it
at the slow corner. Every port meets its budget at both corners. The least
margin is 0.114 ns, on the hold of the tdc\_ inputs at the fast corner
(run r25).

11.3 Differences from hpu_final
-------------------------------

The grade differs from hpu_final as listed below. The clock figures of both
levels are those of their clock tree stages. The grade's routed mean
(Section 11.1) lies 0.02 ns above it at the slow corner and 0.04 ns below it
at the fast corner.

========================  ===============================  ===================================
Item                      hpu_final                        hpu_final_140
========================  ===============================  ===================================
clk, functional mode      8.333 ns, 120 MHz                7.142 ns, 140 MHz
function                  released overrun rule            ECO 1 rule, as hpu_final_eco2
ID                        0x53430002                       0x53430102, as hpu_final_eco2
netlist                   final RTL at 8.333 ns            final RTL with ECO 1 and ECO 2,
                                                           synthesized again at 7.142 ns
registers' clk tree       macro tree alone                 two more buffers at its root
clk mean at registers     1.694 ns slow, 0.816 ns fast     1.921 ns slow, 0.900 ns fast
macro clocks ahead        0.75 ns slow, 0.36 ns fast       1.00 ns slow, 0.46 ns fast
scan flip-flops           5,274                            5,284
chains 0 to 6, 7          744 or 745 each, 62              746 each, 62
spare islands             57                               51
constraints               func.sdc, shift.sdc              func_140.sdc, shift_140.sdc
========================  ===============================  ===================================

The outline, pin positions, pin layers, pin order and macro places are
hpu_final's. Placement, clock tree, routing, scan stitching and spare cells
were redone for the grade's netlist, so its abstract has the same pins with
its own antenna figures.

ID does not tell the grade apart from hpu_final_eco2, since both read
0x53430102. The two parts are told apart by their marking.

The grade's hand-off files are those of Section 10, in
build/hpu_final_140/handoff. Its constraint files give clk a period of
7.142 ns and use it for the rst_n bound, the functional bound on scan_out
and both crossing bounds. They name u_scanner_2.candidates[47] as clk's
reference pin and u_result_fifo.res_data[0] as rd_clk's. The grade's views
must not be mixed with those of hpu_final or hpu_final_eco2, because the
netlist and layout inside differ. Its hand-off check passed every item
(build/hpu_final_140/handoff_work/check.rpt).

12. Known Limits
================

12.1 Free Outcomes
------------------

The Interface Specification leaves the outcome of the cases below open
within the bounds given, and the chip's software must accept any of them.

==================================================  ===========================================  =======
Case                                                Outcome                                      Section
==================================================  ===========================================  =======
marker 518 to 551 cycles after the closing marker   normal or overrun, overrun under ECO 1       5.3
COMMIT in the nine cycles before a snapshot         in that snapshot or the next                 7.1
READ a few cycles before a FIFO flush               answered or dropped                          3.3
packet taken up to 3 rd_clk cycles before a flush   STATUS.flush_loss set or not                 3.3
rst_n asserted during a packet                      up to four more words before the abort word  3.2
rd_rst_n after a frame is accepted, header not out  frame sent whole or counted as dropped       9
==================================================  ===========================================  =======

A marker is sure to be a normal marker at every level only when it comes at
least 552 cycles of clk after the marker that closed the last subframe. At
the ECO 1 levels that bound is exact. From an overrun marker on, the lanes
drop events until a later marker finds the scan and merge work ended
(Interface Specification, Section 5.3). A frame that ends while the previous
frame packet is still pending is dropped and counted (Interface
Specification, Section 8.3).

12.2 Implementation
-------------------

The final revision starts at 58.96% utilization in the frozen outline
(60.80% before its clock gates, release 1.2), and the 140 MHz grade at
58.92%, above the 54% that the requirements expected, because the ambient
correction adds 21% to the cell area (Design Specification, Section 9).
Both fit the outline. The requirements give 54% as an expectation from an
estimate of 8% more logic, not as a limit, so nothing is pending at
sign-off for it.

LVS compares the ten SRAM macros as black boxes, so their insides are not
checked. They are the kit's own macros.

Sign-off times only the slow and fast corners. The typical views are not
signed off. Sign-off's slow and fast parasitics scale the nominal
capacitance only, and keep the wire resistance nominal at every corner. The
hand-off parasitics also carry the kit's corner resistance (Section 9), and
make corner-timing times the routed layout on them.

Only the functional and shift modes are constrained. The timing views leave
out exceptions given with -to or -through, such as the bound on scan_out in
functional mode, so they can be tighter than the block's constraints there.

The gating report takes its nominal clock frequencies from the level's
design file, which also sets the period of the workload run. The report
therefore cannot find a period that is set wrongly in that file. A review
of the speed grade's changes found this, and it was not mended.

The design review did not work through the switch between scan shift and
capture, port hold with minimum delays, or the grid's strap pitches and drop
figures in detail (Design Review Record, Section 7). These are covered by
the designers' own checks where the runs record says so.

13. Build and Checks
====================

Every level is built from the checkout with the installed tools into
build/<level>. LEVEL selects the level (hpu_base by default, hpu_final,
hpu_base_eco1, hpu_final_eco1, hpu_base_eco2, hpu_final_eco2 or
hpu_final_140) for every target but ci and signoff, which run all seven
levels in turn. The make targets are listed below.

==========================================  ==============================================================
Target                                      Function
==========================================  ==============================================================
``make synth``, ``floorplan``, ``place``    the flow up to that stage
``make groute``                             a trial global route, with usage and overflow by region
``make check``, ``early``, ``prove``        floorplan check, early sign-off check, equivalence
``make prove-mutants``                      proofs that the readout under either listed mutant equals the
                                            RTL at its ports (SymbiYosys, about 1 h 40 min for the final
                                            revision)
``make prove-release``                      at hpu_final, equivalence with release 1.2's RTL, register by
                                            register, with the clock gates read as enables
``make gating-report``                      clock gates with their fan-out and enable duty, and register
                                            and tree power by unit, after the sign-off run
``make test``                               benches and the sign-off command's function checks, and the
                                            directed runs (at a final ECO level the id run alone, none at
                                            a base ECO level)
``make directed``                           the directed runs beside the sign-off list, and each mutant
                                            patch of tests/cases/mutants against them
``make layout``                             the flow on to the routed, filled layout and its GDS, or at an
                                            ECO level the ECO on its start (the released layout for ECO 1,
                                            ECO 1's layout for ECO 2)
``make eco-compare``, ``eco-except``        an ECO level's changes against its patch list, and the frozen
                                            table's exceptions from that list
``make handoff``                            the hand-off files of Section 10
``make port-timing``                        each port group's figure and slack against its budget, from
                                            the level's hand-off views
``make corner-timing``                      worst setup and hold of every mode and corner on the
                                            hand-off parasitics (Section 9)
``make macro-budget``                       the macros' Liberty figures and the window of the macro clock
                                            lead at both clocks, which the clock tree stage checks
``make pin-table``                          the Pin Order document from the floorplan's pin list
``make test-scope``                         the test scope listing of the level's hand-off netlist
                                            (Section 7.1), into runs/test_scope
``make slack-classes STAGE=7_cts``          failing endpoints of a layout stage by path class, below the
                                            bound that SLACK_BELOW sets
``make correlation``                        the routed result timed with the flow's and the sign-off
                                            run's parasitics, ten worst setup and hold endpoints
``make grade-sdc``, ``grade-sdc-check``     the speed grade's constraints written from the 120 MHz ones,
                                            and the check that the committed copies are those and that
                                            the timer reads no value changed but those of clk's period
``make ci``                                 the test command, run at every level as given below
``make -k signoff``                         every level: layout, the whole sign-off command and the
                                            project's own checks
``make model``                              the protocol models (needs Debian's rumur, which it installs)
==========================================  ==============================================================

CI calls ``make ci`` through .ci/run, which first installs what it needs.
At every level the target runs the sign-off command's lock, design, bench,
coverage and mutant checks, the lane bench with its latency check and the
four-state reset check. At hpu_base and hpu_final it also runs the directed
runs and their mutant patches, the flow through detailed placement, the
floorplan check, the early sign-off check on the placed DEF and the
equivalence proof. Each ECO level runs its function checks on the patched
copy, builds the layouts that it starts from and the ECO on them, and runs
the early check on the ECO's layout. The final ECO levels run the directed
id run with their own ID. The speed grade gets the released levels' checks
on its patched copy, its directed runs at its own period and ID, and the
checks of its constraints (the copies are those written from the 120 MHz
files, and every value that the timer reads differs from the 120 MHz one
only where it follows clk's period).

The checks of a level run as two jobs, its function checks and its flow,
each with its log in build/ci. The jobs run in four lanes: two of function
checks, with the sign-off command at four cores each (TEST_CORES, eight
elsewhere), so that at most two of its runs go side by side, and two of
flows at four threads. A flow that uses another level's build folder waits for
that level's jobs, so no two jobs write one folder. A failed job lets its
lane go on. The target prints each job's verdict and a table of the jobs'
start and length, and fails if any job failed or did not run.

``make -k signoff`` rebuilds every level to GDS, the ECO levels and the
grade included, and runs the sign-off command and the project's own checks
at each. The block is flat, so no timing across a hierarchy is checked.
