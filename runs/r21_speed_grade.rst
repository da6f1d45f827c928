.. ---------------------------------------------------------------------------
.. r21_speed_grade.rst  The 140 MHz speed grade hpu_final_140
.. ---------------------------------------------------------------------------

=====================================
r21 The 140 MHz Speed Grade
=====================================

The level hpu_final_140 is hpu_final_eco2's function synthesized and laid
out again with clk at 7.142 ns in hpu_final's outline, pins and macro places
(Design Specification, Section 12). It was first placed and routed with the
released flow unchanged, and then with one fix a run, each at the cause that
the slack classes of the run before showed. Four layouts were made, A to D,
each from synthesis at four threads. D is the grade's layout, signed off with
--record (SIGNOFF PASS, 30 checks). Every other level was built again from
the changed flow and came out byte for byte as in release 1.3.

1. Placement with the Released Flow
===================================

The placed layout (ideal clocks, the flow's estimate, slow corner) was timed
by make slack-classes, which sorts each endpoint below a bound into the
classes of the Design Specification's budgets. Below 0 ns only two classes
fail, and below 0.3 ns three more appear:

==================================  =====  =========  =====  =========
Class                               < 0    worst ns   < 0.3  worst ns
==================================  =====  =========  =====  =========
bank read capture                   256    -0.569     256    -0.569
macro inputs                        2      -0.100     7      -0.100
TDC, command and result ports       0                 2      +0.077
scanner correction and compare      0                 9      +0.257
lane loop                           0                 1      +0.269
every other class                   0                 0
==================================  =====  =========  =====  =========

The other classes are the list read capture, merge, command read
multiplexer, command decoder, clock gate enables, sequencer, readout and
result FIFO.

The read capture fails by the whole of its budget: DOUT comes 6.92 ns after
the macro clock at the slow corner, and the scan flop takes 0.35 ns of
setup, where 6.89 ns are left. Its cure is the macro clock lead, which only
the clock tree gives, so placement could not judge it. The two macro input
ends (u_sequencer.seg_offset to the enables of bank 4) are the other side of
the same lead. The TDC port end is the reset forcing term to tdc_gate[0],
which the tree's mean arrival moves. No class called for an RTL change.

2. Runs
=======

Each run is listed with its cause and fix, and its result at the clock tree
stage, after the routed repair round (the flow's result timing with the
sign-off Liberty) and at sign-off.

===  ===================================================  ============  =============  ==============
Run  Fix                                                  Tree, setup   Routed, setup  Sign-off
                                                                        and hold       setup and hold
===  ===================================================  ============  =============  ==============
A    none (released flow at 7.142 ns)                     -0.024        +0.079 +0.083  +0.093 +0.081
B    two buffers ahead of the registers' tree root        +0.153        +0.194 +0.102  not run
C    B, and hold repair keeps the 0.3 ns setup margin     +0.241        +0.262 +0.093  not finished
D    C, and the routed round mends setup up to 0.3 ns     +0.241        +0.347 +0.092  +0.354 +0.075
===  ===================================================  ============  =============  ==============

Run A. The macro tree led the registers by 0.727 ns at the slow corner and
0.341 ns at the fast one, 0.17 ns inside the read capture's bound of
0.56 ns (Design Specification, Section 3.1). After the tree 256 capture ends
were under 0.3 ns, the worst at -0.024 ns on u_bank_5.read_data[11]. The
routed layout passed at +0.079 ns, and sign-off passed setup, hold, DRC and
LVS at +0.093 and +0.081 ns, but failed the bench, coverage, mutants and
gate-level runs, all on three runs whose cases the model had written at
8.333 ns (review case I1), and the record, which had no row yet.

Run B. The lead was moved to the middle of its window by two sg13g2_buf_4
ahead of the registers' clk tree root (register_clock_delay), 0.28 ns at the
slow corner. The lead became 1.003 ns and 0.458 ns, and the read capture
came out of the tree at +0.241 ns. The macro inputs' worst setup fell from
+0.616 to +0.350 ns (u_bank_6). The worst class after the tree then became
the TDC inputs, 22 ends under 0.3 ns and tdc_time[6] at +0.153 ns, behind a
sg13g2_dlygate4sd3_1 of 0.696 ns that hold repair had put where 0.13 ns of
hold was missing at the fast corner.

Run C. Hold repair now keeps the setup repair's margin (hold_repair_args),
and it chose shorter delays: 3 sg13g2_dlygate4sd3_1 and 93 of the sd2 size
after the tree, against 25 and 71 in run B. No TDC input was under 0.3 ns
after the tree. Routed, three ends stayed under 0.3 ns: a lane 1 count path
at +0.262 ns, the command read multiplexer at +0.279 ns and a bank capture
at +0.294 ns. The lane path's last gate, an OAI21 of the smallest size,
drove 151 fF over 220 um at 1.45 ns of slew, and there the flow read
0.125 ns worse than the sign-off parasitics.

Run D. The routed repair round mends setup up to 0.3 ns in this level
(routed_setup_margin, 0.15 ns in the others). It routed 10 nets again
without a DRC fault, and the routed result rose to +0.347 ns. Sign-off:

::

    SIGNOFF PASS hpu_final_140: 30 passed; not applicable: rebuilt, levels, faults, record
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    figures: ... power_mw=75.143 period_ns=7.142 setup_slack_ns=0.35422 hold_slack_ns=0.075488 ...
             energy_per_cycle_pj=536.74

3. Slack by Class after Routing
===============================

The worst setup and hold slack of each class in run D are listed below, from
make slack-classes at the routed stage (flow extraction, sign-off Liberty).

==================================  ==========  ==========
Class                               setup ns    hold ns
==================================  ==========  ==========
bank read capture                   +0.347      +1.741
TDC, command and result ports       +0.375      +0.092
lane loop                           +0.410      +0.130
command read multiplexer            +0.425      +0.142
scanner correction and compare      +0.535      +0.122
command decoder                     +0.729      +0.126
macro inputs                        +0.729      +0.208
merge                               +0.880      +0.112
sequencer                           +1.052      +0.125
list read capture                   +1.065      +1.264
readout                             +1.267      +0.122
clock gate enables                  +1.456      +0.320
result FIFO                         +1.693      +0.132
scan and reset ports                            +0.142
bank and list registers                         +0.144
other                                           +0.181
==================================  ==========  ==========

The lead costs the macro inputs setup and pays their hold: their worst setup
is +0.729 ns routed, and the hold repair put 162 hold buffers in the grade
against 244 in hpu_final, with 6 sg13g2_dlygate4sd3_1 against 96.

4. Flow against Sign-off
========================

make correlation timed run D with the flow's parasitics and with those of
the sign-off run, with the sign-off Liberty, on the ten worst setup ends of
func at the slow corner and the ten worst hold ends of each mode at the
fast corner, by either set of parasitics. The setup ends are listed below. The twenty hold ends agree
within 0.001 ns (worst u_lane_1.port_time[7], +0.092 against +0.093 ns).

==================================  =======  ========  =======
Setup end                           flow     sign-off  diff
==================================  =======  ========  =======
u_bank_5.read_data[13]              +0.347   +0.355    -0.008
u_bank_2.read_data[12]              +0.352   +0.355    -0.003
u_bank_5.read_data[11]              +0.361   +0.361    0.000
u_bank_2.read_data[13]              +0.362   +0.365    -0.003
u_bank_0.read_data[17]              +0.363   +0.365    -0.002
tdc_gate[1]                         +0.375   +0.379    -0.003
u_bank_5.read_data[14]              +0.397   +0.404    -0.007
u_lane_2.port_time[10]              +0.402   +0.407    -0.005
u_lane_1.count_data[2]              +0.410   +0.522    -0.112
tdc_gate[2]                         +0.417   +0.420    -0.003
==================================  =======  ========  =======

The flow reads no end better than sign-off's parasitics by more than
0.005 ns (u_lane_3.port_zone[2], +0.430 against +0.425 ns, among sign-off's
ten worst).
It reads the lane 1 count path 0.112 ns worse, from the long net of run C,
to which the flow's extraction gives a few percent more capacitance. By
sign-off's parasitics that path has 0.17 ns more than the worst end. The
sign-off command's own worst setup, +0.354 ns on u_bank_2.read_data[12],
agrees with the flow's +0.347 ns on the bank read capture.

5. Figures
==========

The grade's figures are listed below beside hpu_final's and
hpu_final_eco2's (release 1.3, run r19), from the sign-off runs.

===============================  ================  ================  ================
Figure                           hpu_final         hpu_final_eco2    hpu_final_140
===============================  ================  ================  ================
clk period                       8.333 ns          8.333 ns          7.142 ns
cells after synthesis            26,887            29,245            26,802
starting utilization             58.96%            hpu_final's       58.92%
cell area after routing          599,761 um2       601,452 um2       601,768 um2
placed cells                     32,702            32,827            33,289
wire length                      2.022 m           2.047 m           2.041 m
setup slack, slow corner         +0.854 ns         +0.849 ns         +0.354 ns
hold slack                       +0.088 ns         +0.089 ns         +0.075 ns
macro clock lead, slow and fast  0.75, 0.36 ns     as hpu_final      1.00, 0.46 ns
clk insertion delay              1.654 ns          1.663 ns          1.949 ns
clock skew                       0.148 ns          0.738 ns          0.171 ns
clock slew                       71 ps             71 ps             64 ps
port skew                        0.089 ns          0.095 ns          0.087 ns
power at the workload            64.17 mW          64.29 mW          75.14 mW
macros                           43.79 mW          43.79 mW          51.09 mW
sequential                       13.22 mW          13.27 mW          15.35 mW
clock tree                       5.83 mW           5.90 mW           7.11 mW
combinational                    1.33 mW           1.34 mW           1.59 mW
energy a clk cycle               534.7 pJ          535.8 pJ          536.7 pJ
===============================  ================  ================  ================

Energy is power times the clk period. The grade spends 0.9 pJ a cycle more
than hpu_final_eco2, whose function it has: its clock tree 1.7 pJ more, from
the two delay buffers and a tree of 1,255 buffers against 935 in hpu_final,
its logic 0.2 pJ more and its registers 1.0 pJ less. Its cell area is 0.05% above
hpu_final_eco2's, and its repair added about as much area as hpu_final's
(63,008 um2 from the synthesized netlist with scan flops to the routed
layout, against 61,014 um2). The gating report of the
grade finds all 63 clock gates with 3,052 registers behind them, as in
hpu_final.

.. image:: hpu_final_140_route.png

6. Other Levels and Checks
==========================

The grade's settings change every stage's inputs, so hpu_base, hpu_final
and the four ECO levels were made again from the changed flow (make layout
at each): every synthesized netlist and final DEF came out byte for byte as
in release 1.3. The grade's own checks passed on run D: scan shift through
its eight chains (5,284 flops), port skew (0.054 ns at most from the mean,
limit 0.300 ns), TopMetal2, floorplan against hpu_final's pins and macros
(38 passed), four-state reset, the five directed runs at 7.142 ns with its
ID (a wrong ID fails the id run), the equivalence of its placed netlist to
its RTL, the hand-off views and their check, the port timing of those
views against the budgets (make port-timing, least margin 0.095 ns on
tdc_gate's early clock-to-output at the fast corner), and the gating report, whose
clock frequencies now come from the level's design file (it fails on a
design file without rd_clk and on activity at another clock).

7. What Failed on the Way
=========================

- Run A's bench: the model had written the grade's cases at 8.333 ns
  (review case I1). The grade's cases are now written at its period.
- Two make calls on one build folder at once (a layout and a slack report)
  broke a stage; that folder was deleted and run A made again alone.
- make directed failed at the grade on a comma in a message inside make's
  if, which split the shell line.
- The sign-off command refuses --record with --release; the record run went
  without the release bars, which the release run applies.
- Run C's sign-off was stopped before its DRC, when run D replaced it.

8. Not Checked
==============

The sign-off mutation check at the grade kills what it kills at hpu_final;
the directed mutants stay at hpu_final, since they are patches of its RTL.
The four-state bench runs at its own clock of 8.333 ns at every level. No
flow stage fails on a macro clock lead outside its window; the lead is
reported by the clock tree stage and the read capture is timed at sign-off.
