# STONECHAT-HPU

STONECHAT-HPU is the partial-histogram peak search unit of a 128-zone SPAD
direct time-of-flight sensor, built in IHP SG13G2 for a 120 MHz event clock.
Four increment lanes count the events of the sensor's four TDC groups into
eight two-port SRAM banks, four scanners find each zone's strongest peaks in
every subframe, and two merge slices keep each zone's four best entries in two
list memories, which leave as result packets on a 100 MHz readout clock. The
block is flat, with ten SRAM macros, and comes in two revisions in one
outline: the base revision (hpu_base) and the final revision (hpu_final),
which ranks peaks by count less a programmable multiple of the zone's ambient
level. Both carry islands of spare cells for fixes in metal alone. ECO 1
fixes the overrun bound of both at 552 cycles, as a script on each released
layout (levels hpu_base_eco1 and hpu_final_eco1), and ECO 2 sets a fix field
in ID with one spare gate per revision, in metal alone on the ECO 1 layouts
(levels hpu_base_eco2 and hpu_final_eco2).

![Routed layout of hpu_base](runs/hpu_base_route.png)

## Targets and results

Release 1.2 is commit 09d0f72. All six levels are signed off: `make -k
signoff RELEASE=1` in a clean checkout at that commit (run r17, 63 minutes)
built every level to GDS, ECOs included, ran the sign-off command with the
release bars and ended in SIGNOFF PASS at hpu_base, hpu_final,
hpu_base_eco1, hpu_final_eco1, hpu_base_eco2 and hpu_final_eco2, records
compared, with every project check and the hand-off checks passing at each.
The figures below come from that run, and runs r15 and r16 gave the same.
CI passed at that commit in 20 min 42 s while the release run loaded the
machine, and at commit dadd87f, which changes only documents, in 20 min 1 s
alone, at the 20 minutes that CI aims for (six levels, against four and
12.5 minutes at release 1.1). After a review mend that shares the instance
centre procedure (commit 83e0807, every layout rebuilt unchanged), CI passed
in 18 min 18 s alone. Release 1.1 is
commit bdac5ca (run r14). Run records are in runs/.

| Target | Requirement | hpu_base | hpu_final | hpu_base_eco1 | hpu_final_eco1 | hpu_base_eco2 | hpu_final_eco2 |
|---|---|---|---|---|---|---|---|
| Increments per cycle | 4, same-bin repeats included | 4.000 | 4.000 | 4.000 | 4.000 | 4.000 | 4.000 |
| Event-to-write latency | at most 6 cycles | 5 cycles | 5 cycles | 5 cycles | 5 cycles | 5 cycles | 5 cycles |
| clk setup, slow corner, 5% OCV, 250 ps | slack >= 0 | +0.995 ns | +0.405 ns | +0.870 ns | +0.268 ns | +0.870 ns | +0.268 ns |
| Hold, every corner and mode, 50 ps | slack >= 0 | +0.099 ns | +0.100 ns | +0.097 ns | +0.108 ns | +0.097 ns | +0.108 ns |
| TDC 5.4 ns, command 3.7 ns, result 4.0 ns | met at the mean clock arrival | met | met | met | met | met | met |
| Scan shift, 25 MHz | both clocks | 8 chains | 8 chains | 8 chains | 8 chains | 8 chains | 8 chains |
| Static IR drop | within 3% per rail | 0.33% | 0.32% | 0.33% | 0.32% | 0.33% | 0.32% |
| DRC and LVS | no error, no waiver | pass | pass | pass | pass | pass | pass |
| Starting utilization | 50% (base), about 54% (final) | 50.16% | 60.80% | as released | as released | as released | as released |
| Spare islands | about 1 to 2% of the cell area, every cell within about 150 um | 52, 9,128 um2, 153 um | 58, 10,173 um2, 142 um | unused | unused | one NAND2 used | one NAND2 used |
| Outline | about 1.6:1, long edge south | 1,993.44 x 1,217.16 um | frozen | frozen | frozen | frozen | frozen |
| Cells | about 28,000 | 26,578 placed | 34,719 placed | 26,701 placed | 34,811 placed | 26,701 placed | 34,811 placed |
| ECO changes | released cells unmoved; metal only at ECO 2 | n/a | n/a | 969 added, 846 removed | 1,005 added, 913 removed | no cell changed, 4 nets, 5 masks | no cell changed, 4 nets, 5 masks |
| Power | none | 75.84 mW | 79.15 mW | 75.94 mW | 79.27 mW | 75.94 mW | 79.27 mW |

The levels differ in their overrun rule only where the Interface
Specification, Section 5.3, says so: under ECO 1 a marker fewer than 552
cycles after the last closing marker is always an overrun marker. ID tells
the revision and, from ECO 2 on, the fix level (Section 7.3). The ECO levels
keep the released pins, outline, macros, placement and clock tree, which the
sign-off command's frozen check holds, with only ECO 1's patch cells
excepted and nothing excepted at ECO 2, whose base layers and every layer
from Via3 up it holds too. eqcheck proves each ECO netlist equal to its
patched RTL, and the project's ECO compare finds no released cell moved or
resized, and at ECO 2 no cell changed at all and no unlisted net moved.

The spare islands hold NAND2, NOR2, AND2, OR2, AOI21, OAI21, XOR2, MUX2,
INV, a scan flop with reset and three tie cells each, where late changes are
likely and where the logic is dense (Design Specification, Section 5.4).
The starting utilization is the netlist's, measured before them.

The final revision starts at 60.80%, above the 54% that the requirements
expected from an estimate of 8% more logic. Its correction adds 21% to the cell
area (Design Specification, Section 9, and review case F2). It still routes
without a violation and signs off in the frozen outline.

## Status

Closed:

- Specification, interface, unit interfaces, pin order, review record with
  the final revision's review (F1 to F10), ECO 1's (E1 to E8) and ECO 2's
  (G1 to G8), and integration notes (doc/).
- Protocol models of bank ownership and of the lane pipeline (`make model`).
- Both revisions' RTL, the reference model with a revision and an overrun
  rule switch, the top-level testbench (eleven runs on both revisions, two
  more on the final, among them the directed run id against each level's
  ID), the lane bench, the four-state reset check and the scan shift
  simulation.
- Both revisions laid out in the frozen outline with spare islands and
  signed off (r15), and the floorplan check's spare checks (island count,
  mix, reach, use), seen to fail on a layout with one island removed.
- ECO 1 on both released layouts (eco/eco1.tcl), made again on the layouts
  with spares (r15), the spares locked and unused.
- ECO 2 in metal alone on both ECO 1 layouts (eco/eco2.tcl, run r16): one
  spare NAND2 each, four nets routed again, the Metal1 to Metal3 and Via1
  and Via2 masks changed, no cell added, removed, resized or moved. The ID
  check fails on the ECO 1 RTL.
- Hand-off views of all six levels from `make handoff`: GDS, abstract LEF,
  Liberty for each corner and mode, netlists, SPEF for each corner, SDC for
  each mode and the pin order.

Open:

- Nothing is listed in signoff/pending. The final revision's starting
  utilization is 60.80% against the expected 54% (see above), a figure that
  the requirements give as an expectation, not a limit.
- Mutation survivors stand with the reasons given in run r11 (FIFO clock
  gate inversion, merge range-bin tie, readout entry count, the final
  scanner's multiple load). The sign-off command's draw does not contain the
  rd_clk synchronizer fault, which only the planted copy shows.
- ECO 1's detailed route moves wires of nets beside the patch. In the final
  revision a lane 1 increment path none of whose cells changed lost 0.57 ns
  to it (+0.848 to +0.268 ns at sign-off), and the cause was not traced
  further. ECO 1's antenna repair branch was never taken.
- The ECO stages' own extraction reads the final revision's lane 1 path at
  -0.09 ns, where sign-off reads +0.27 ns, and the base's ECO 1 patch at
  +0.58 ns against +0.87 ns. On the released layouts the two agree within
  0.13 ns. Sign-off is the judge, and the difference is not explained.
- The final levels run the directed ID run only outside sign-off, which
  allows 12 runs a level. There ID is checked through the run commands with
  the level's +id.
- ECO 2's script stops if bit 8 is not loaded through an inverter or bit 30
  not through an OAI21, and has no other mapping.

## Use

The test command is `make ci`. For each released level it runs the sign-off
command's lock, design, bench, coverage and mutant checks, the lane bench
with its latency check, the four-state reset check, the flow through detailed
placement, the floorplan check, the early sign-off check on the placed DEF and
the equivalence proof. For each ECO level it runs the same function checks on
the patched copy, builds the layouts that it starts from and the ECO on them, and runs the
early check on the ECO's layout. `.ci/run` installs what it needs and calls
it.

| Target | Does |
|---|---|
| `make synth`, `floorplan`, `place` | the flow up to that stage, in build/LEVEL |
| `make groute` | a trial global route with usage and overflow by region |
| `make check`, `early`, `prove` | floorplan check, early sign-off check, equivalence |
| `make test` | benches and the sign-off command's function checks |
| `make layout` | the flow on to the routed, filled layout and its GDS, or at an ECO level the ECO on its start: the released layout for ECO 1, ECO 1's for ECO 2 |
| `make eco-compare`, `eco-except` | an ECO level's changes against its patch list, and the frozen table's exceptions from that list |
| `make handoff` | GDS, LEF, Liberty per corner and mode, SPEF per corner, netlists, SDC per mode, pin order |
| `make pin-table` | doc/pin_order.rst from the floorplan's pin list |
| `make -k signoff` | every level: layout, the whole sign-off command and the project's own checks |
| `make model` | the protocol models (needs Debian's rumur, installs it) |

LEVEL selects the level (hpu_base by default, hpu_final, hpu_base_eco1,
hpu_final_eco1, hpu_base_eco2 or hpu_final_eco2) for every target but `ci`
and `signoff`, which run all six.
The sign-off command `signoff` is a tool the project needs; its checks are
configured in signoff/. The design tools and their versions, and which one
runs each step, are listed in tools/README.rst. The flow needs the IHP SG13G2
kit in $PDK_ROOT and OpenROAD's platform files in $FLOW_HOME. build/ may be a
link to a folder outside the checkout.

The design is flat, so there is no timing across a hierarchy to check.
