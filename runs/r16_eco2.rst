.. ---------------------------------------------------------------------------
.. r16_eco2.rst  ECO 1 again, and ECO 2 in metal alone
.. ---------------------------------------------------------------------------

=========================================
r16 ECO 1 Again, and ECO 2 in Metal Alone
=========================================

ECO 2 was made by eco/eco2.tcl on the ECO 1 layouts of run r15 (Design
Specification, Section 11). The sign-off command was run with --record at
both ECO 2 levels, one at a time, on layouts built from the files of commit
566926f, and ended SIGNOFF PASS at each, 30 checks passed, frozen with base
layers and the four goals of unchanged cells included. eqcheck proved both
ECO 2 netlists equal to the ECO 2 RTL (EQUIVALENT), and the project's ECO
compare in metal-only mode passed at both.

1. ECO 2 Patch
==============

The script's choices are listed below. The half perimeters are those of the
nets that the spare joins, before (with the inverter) and after.

==================================  ===========================  ===========================
Item                                hpu_base_eco2                hpu_final_eco2
==================================  ===========================  ===========================
spare used                          spare_read_path_nand2_1_0    spare_read_path_0_nand2_1_0
distance to reply_value[8]          84.7 um                      28.0 um
copies of nsel found                _06012_, net10002            _06102_, ~_06103_, net11969
copy taken                          net10002                     _06102_
inverter left with an open output   _22793_                      _29852_
nets routed again                   _05919_, _05920_, net10002,  _05991_, _05992_, _06102_,
                                    one tie net                  one tie net
half perimeters before, after       13.2 um, 287.5 um            5.9 um, 105.1 um
cells added, removed, resized,      0, 0, 0, 0                   0, 0, 0, 0
moved
masks changed                       Metal1, Via1, Metal2, Via2,  Metal1, Via1, Metal2, Via2,
                                    Metal3                       Metal3
ECO stage at 4 threads              10.0 s                       7.7 s
==================================  ===========================  ===========================

Every other net was held as special shapes in the scratch route, 26,686 in
the base and 34,733 in the final. The masks from Via3 to TopMetal2 are
unchanged, which the sign-off command's frozen check holds with base layers,
pins, pin order, outline and clock tree, and no cell excepted. The ECO stage
run twice gives the same database byte for byte. The digest of each ECO 1
start's components is recorded in eco/eco2_start.txt.

.. image:: hpu_final_eco2_patch.png

2. Paths Through the Patch
==========================

The worst paths through the spare NAND2, by the ECO stage's own extraction,
are listed below. Both end at reply_value[8].

================  =======================  ===========  ==============  ===========
Level             Setup, from              Setup slack  Hold, from      Hold slack
================  =======================  ===========  ==============  ===========
hpu_base_eco2     u_command.word[18]       +2.54 ns     word_last       +0.37 ns
hpu_final_eco2    u_command.word[17]       +0.83 ns     word_last       +0.54 ns
================  =======================  ===========  ==============  ===========

3. Before and After
===================

The sign-off figures of the ECO 1 levels (run r15) and of the ECO 2 levels
are listed below. Cells and nets are the sign-off command's frozen figures
against the ECO 1 DEF.

==========================  ===========  ===========  ===========  ===========
Figure                      base_eco1    base_eco2    final_eco1   final_eco2
==========================  ===========  ===========  ===========  ===========
clk setup slack             +0.870 ns    +0.870 ns    +0.268 ns    +0.268 ns
hold slack                  +0.097 ns    +0.097 ns    +0.108 ns    +0.108 ns
cells added, removed        n/a          0, 0         n/a          0, 0
cells resized, moved        n/a          0, 0         n/a          0, 0
nets rerouted               n/a          4            n/a          4
power                       75.94 mW     75.94 mW     79.27 mW     79.27 mW
static IR drop, worst rail  0.33%        0.33%        0.32%        0.32%
wire length                 1,759.48 mm  1,759.87 mm  2,064.36 mm  2,064.52 mm
DRC and LVS                 pass         pass         pass         pass
==========================  ===========  ===========  ===========  ===========

The worst paths of both revisions are ECO 1's and lie elsewhere (run r15),
so sign-off's setup and hold figures do not move. The new wire is 0.39 mm in
the base and 0.16 mm in the final revision.

The directed bench check of ID (run id at the base levels, commands with
+id at the final levels) passes on the ECO 2 RTL and fails on the ECO 1 RTL
with the ECO 2 cases ("ID reads 53430001, the level's ID is 53430101"), in
the simulator, at both revisions. Bench, coverage and mutants pass on the
patched copies at both ECO 2 levels, in sign-off and in CI.

4. What Failed on the Way
=========================

The first scratch route held only the nets within 20 um of the changed
nets' pins and left the rest out. The final revision's route then crossed
wires that it could not see, and extraction found 14 shorts. Every net is
now held. The DEF writer refused the held nets' patches as special wires
("odd in both directions"), so they are removed before the scratch DEF is
written, which only the changed nets' statements are taken from.

The result step first read the constraints without the built tree's port
budgets, and read hold at -0.95 ns on the TDC inputs. With the budgets it
reads as the main flow does.

The first mapping took nsel from bit 30's OAI21. In the final revision that
copy lies in the north region, 800 um from bit 8 across the bank row, and
bit 8 read -1.04 ns. An OR2 behind the inverter, on the copy of nsel's
inverse beside bit 8, added a gate to the data path and read -0.11 ns, and
rerouting that copy, which crosses the bank row, changed Metal4 and Metal5.
Keeping the copy's wires and routing only a branch from its nearest pin
found no access point on that pin, and with the pin's own shapes released
the branch's via overlapped the old one (a cut short). The NAND2 in place of
the inverter, on the copy with the least wire, keeps the data path's depth
and the masks to Metal3, which the reply register's island beside bit 8 made
short.

The ECO compare in metal-only mode was seen to fail on a copy of the base's
ECO 2 DEF with one buffer added ("metal-only change, but cell
eco2_extra_buffer differs").
