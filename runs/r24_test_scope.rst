.. ---------------------------------------------------------------------------
.. r24_test_scope.rst  Test scope of the hand-off netlists for the chip's DFT
.. ---------------------------------------------------------------------------

==================================
r24 Test Scope of the Netlists
==================================

Run r24 built no layout and changed no RTL, constraint, bench or limit. It
read the hand-off netlists of all seven levels of release 1.5 to write the
Integration Notes, Section 7.1 (Test Scope): what the chains reach, what
each macro pin is tied to, and what a chip ATPG meets in capture.

1. Netlists Read
================

The hand-off of each level was made again with ``make LEVEL=<level>
handoff`` in the working build at commit 55af731, whose flow inputs are
release 1.5's. No layout stage ran again: each level's synthesized netlist
and final DEF have the checksums of release 1.4's files, but the grade's
DEF, which differs from release 1.4's in the five lines of its two delay
cells' names, as run r23, Section 6, records for release 1.5. The hand-off
check passed at every level ("handoff: every check passed"). The netlists
read were:

::

    e144396a3fce2d61fc04ceef3ad490bacf8719e3872f37a964cc011d1717854d  build/hpu_base/handoff/stonechat_hpu.v
    2b1b39e043d14c6771d4aa521ce169a87e8af690eb0dba128c7046a8cc630e60  build/hpu_final/handoff/stonechat_hpu.v
    63b5ec223352d0ed4042d47c0aeb71557766c5d34aeddd54869a4805e2645db0  build/hpu_base_eco1/handoff/stonechat_hpu.v
    55dd771ab857d6325a7505f2da44066e05245ab95f5da3947f43b0f55eef27fb  build/hpu_final_eco1/handoff/stonechat_hpu.v
    d6b3f8552ee19d4b7e45e79627f065ab2fcc74313392a2a2da6975f6ca0daaeb  build/hpu_base_eco2/handoff/stonechat_hpu.v
    13e80abafee33069c5af95b9ad741c054510f99c715b52e91f0656d11b473d4d  build/hpu_final_eco2/handoff/stonechat_hpu.v
    0b36fd1bbe8d51b565c30eb1698645278076b1d714051cf810061922a9702dd3  build/hpu_final_140/handoff/stonechat_hpu.v

2. Listings
===========

``make LEVEL=<level> test-scope`` runs scripts/test_scope.py on the level's
hand-off netlist with the kit's typical Liberty views of the standard cells
and the two macro masters, which it reads for pin directions, bus widths,
output functions and which cells hold state. It traces the netlist alone
and writes runs/test_scope/<level>.rpt, committed for all seven levels:

- each register's clock, back through buffers, inverters and clock gates to
  a clock port, and the rd_clk registers by RTL register;
- each chain, from scan_in[n] forward through buffers and inverters to the
  one SCD pin or scan output that the path reaches, with the inversions on
  the way, and the registers on no chain, grouped by spare island;
- the source of every SCE, RESET_B and clock gate enable;
- each macro input pin's tie value or driver, the loads of each macro
  output, and the macro input pins and logic cells that no register, clock
  gate or output port sees through any logic.

The listings agree with what the documents state: the chain lengths are
those of the Integration Notes, Section 7 (and 746 in each of the grade's
chains 0 to 6), every spare island holds a flop on no chain, and the tie
values are those of rtl/hpu_bank.v and rtl/hpu_list_ram.v. hpu_base's
listing reads, in part:

::

    [scan chains] traced from each scan input through SCD pins to a scan output
      chain 0: scan_in[0] -> scan_out[0], 679 registers, clocks clk 679, 6 inversions on the path
      ...
      chain 7: scan_in[7] -> scan_out[7], 62 registers, clocks rd_clk 62, 0 inversions on the path
      on a chain: 4820 registers; on no chain: 53
      on no chain, spare flops: 52 spare islands, 53 registers
    [scan enable] source of each SCE pin, through buffers
      chain      port scan_en             4820
      clock gate port scan_en             16
      no chain   tie 0                    53
    [asynchronous reset] source of each RESET_B pin, through buffers
      port rd_rst_n                2  u_rd_reset_sync.first_stage, u_rd_reset_sync.reset_out_n
      port rst_n                   2  u_reset_sync.first_stage, u_reset_sync.reset_out_n
      tie 1                     4869
    [macro outputs] loads of each output pin, through buffers
      RM_IHPSG13_1P_256x64_c2_bm_bist A_DOUT: 128 bits; register D 128
      RM_IHPSG13_2P_512x32_c2_bm_bist A_DOUT: 256 bits; register D 256, sg13g2_antennanp 1
      RM_IHPSG13_2P_512x32_c2_bm_bist B_DOUT: 256 bits; no load 256
      logic cells off the clock tree: 18822; seen by no register, clock gate or port: 2052, of which 0 drive no pin

The script was seen to fail, with exit 1 and no listing, on five bad
inputs made from hpu_base's netlist in a scratch folder (whose path is
shortened to ... below):

::

    SCD of u_sequencer.active tied low instead of the chain:
    test_scope: FAIL, chain 3: after u_sequencer.next_subframes[0]$_SDFFE_PP1P_ the scan path reaches 0 SCD pins or scan outputs
    CLK of u_sequencer.active taken from a data net:
    test_scope: FAIL, u_sequencer.active$_SDFFE_PP0P_.CLK is clocked from logic sg13g2_a21oi_1, not from clk or rd_clk
    an assign statement added:
    test_scope: FAIL, .../assign.v: unparsed text near "= 1'b0;\nendmodule"
    the macros' Liberty views left out:
    test_scope: FAIL, no Liberty view of RM_IHPSG13_2P_512x32_c2_bm_bist (u_bank_0.u_sram)
    a netlist that does not exist:
    test_scope: FAIL, cannot read .../none.v: [Errno 2] No such file or directory: '.../none.v'

The listing names what is seen at the netlist's structure only. "Seen by
no register, clock gate or port" means that no path through any logic leads
from the pin or cell to one, with every gate taken as passing; a path that
the logic's function blocks is still counted as seen, so the count of cells
seen only at the macros is a lower bound.

3. Crossings
============

The sign-off command's crossing check was run alone at each level,
``signoff run signoff/<level>.toml --only crossings -j 4 --out
build/signoff/<level>_dft``. It passed at all seven levels ("PASS crossings
7 of 7 items passed", 15 to 19 s), and its report
(crossings/crossings.tsv) lists at every level the same register pairs: 528
from the FIFO storage to res_data and res_last, 6 each way through the Gray
pointer and flush synchronizers, one from u_rd_reset_sync.reset_out_n to
the read state synchronizer, and the two reset pins to their synchronizers.
Every row is in functional mode. The command notes that it did not search
the shift mode ("mode shift only shifts scan chains, and was not searched")
and that it checks structure only, leaving Gray coding and the data's
stability to the bench. The Integration Notes, Section 7.1, gives the pairs
by register.

4. Not Run
==========

No ATPG tool is installed on this machine, so no ATPG, fault simulation or
coverage count was run, and no test patterns exist. No capture cycle was
simulated: the scan shift bench holds scan_en high throughout. No memory
test was run, functional or through the macros' BIST ports, which are tied
off. The ATPG procedure that Section 7.1 gives (one clock in a capture
cycle, both reset pins high, the read capture registers masked with the
macros as black boxes) follows from the netlist's structure and has not
been tried on a tool.
