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
(levels hpu_base_eco2 and hpu_final_eco2). A 140 MHz speed grade of the
final revision (level hpu_final_140) has hpu_final_eco2's function and is
laid out again in the same outline, for a sensor whose TDC array runs a
560 MHz coarse counter.

![Routed layout of hpu_base](runs/hpu_base_route.png)

## Targets and results

Release 1.4 is commit 1449135. The figures below come from its release
run r22, in which `make -k signoff RELEASE=1` in a clean checkout built
every level to GDS, ran the sign-off command with the release bars and ended
in SIGNOFF PASS at all seven levels, with records compared and the project's
checks and the hand-off checks passing. The release adds the 140 MHz speed
grade hpu_final_140 (Design Specification, Section 12, run r21), while the
six levels of release 1.3 rebuild to its synthesized netlists and DEFs byte
for byte. All seven levels are signed off with nothing pending, and the
points still open are listed under Status. Earlier releases, CI runs and the
changes made since a release are listed in the runs record, Section 2.

| Target | Requirement | hpu_base | hpu_final | hpu_base_eco1 | hpu_final_eco1 | hpu_base_eco2 | hpu_final_eco2 | hpu_final_140 |
|---|---|---|---|---|---|---|---|---|
| Increments per cycle | 4, same-bin repeats included | 4.000 | 4.000 | 4.000 | 4.000 | 4.000 | 4.000 | 4.000 |
| Event-to-write latency | at most 6 cycles | 5 cycles | 5 cycles | 5 cycles | 5 cycles | 5 cycles | 5 cycles | 5 cycles |
| clk setup, slow corner, 5% OCV, 250 ps | slack >= 0 | +0.995 ns | +0.854 ns | +0.870 ns | +0.849 ns | +0.870 ns | +0.849 ns | +0.354 ns at 7.142 ns |
| Hold, every corner and mode, 50 ps | slack >= 0 | +0.099 ns | +0.088 ns | +0.097 ns | +0.089 ns | +0.097 ns | +0.089 ns | +0.075 ns |
| TDC 5.4 ns, command 3.7 ns, result 4.0 ns | met at the mean clock arrival | met | met | met | met | met | met | met |
| Scan shift, 25 MHz | both clocks | 8 chains | 8 chains | 8 chains | 8 chains | 8 chains | 8 chains | 8 chains |
| Static IR drop | within 3% per rail | 0.33% | 0.28% | 0.33% | 0.28% | 0.33% | 0.28% | 0.37% |
| DRC and LVS | no error, no waiver | pass | pass | pass | pass | pass | pass | pass |
| Power at the sign-off workload | final: at most 68.0 mW (release 1.3) | 75.84 mW | 64.17 mW | 75.94 mW | 64.29 mW | 75.94 mW | 64.29 mW | 75.14 mW at 140 MHz, 536.7 pJ a cycle (at most 566.7) |
| Starting utilization | 50% (base), about 54% (final) | 50.16% | 58.96% | as released | as released | as released | as released | 58.92% |
| Clock gates | final: registers that hold in most cycles | 16 | 63 (3,052 registers) | 16 | 63 | 16 | 63 | 63 (3,052 registers) |
| Spare islands | about 1 to 2% of the cell area, every cell within about 150 um | 52, 9,128 um2, 153 um | 57, 9,999 um2, 153 um | unused | unused | one NAND2 used | one NAND2 used | 51, 8,954 um2, 151 um |
| Outline | about 1.6:1, long edge south | 1,993.44 x 1,217.16 um | frozen | frozen | frozen | frozen | frozen | frozen |
| Cells | about 28,000 | 26,578 placed | 32,702 placed | 26,701 placed | 32,827 placed | 26,701 placed | 32,827 placed | 33,289 placed |
| ECO changes | released cells unmoved; metal only at ECO 2 | n/a | n/a | 969 added, 846 removed | 1,039 added, 914 removed | no cell changed, 4 nets, 5 masks | no cell changed, 4 nets, 5 masks | n/a |

The speed grade closes at 7.142 ns with the macros clocked 1.00 ns ahead of
its registers (two buffers at the root of the registers' tree), hold repair
that keeps the setup margin and a routed repair round that mends setup up to
0.3 ns, each a setting of the grade alone (run r21). Its energy per cycle,
536.7 pJ, lies within 0.2% of hpu_final_eco2's, and its cell area 0.05%
above. Its worst setup endpoints are the bank read capture, and the flow's
timing of its ten worst setup and hold endpoints agrees with sign-off's
parasitics within 0.008 ns but one lane path that the flow reads 0.112 ns
worse (`make correlation`).

The final revision draws 64.17 mW at the sign-off workload, 14.98 mW (18.9%)
below release 1.2's 79.15 mW: 47 new clock gates hold 2,524 registers of the
command decoder, sequencer, readout, scanners and merge slices, which save
11.78 mW of register power and 3.06 mW of clock tree (run r18). The
equivalence checker proves the gated final RTL equal to release 1.2's
register by register with the gates read as enables (`make prove-release`),
and `make gating-report` lists every gate's fan-out and enable duty at the
workload.

The levels differ in their overrun rule only where the Interface
Specification, Section 5.3, says so: under ECO 1 a marker fewer than 552
cycles after the last closing marker is always an overrun marker. ID tells
the revision and, from ECO 2 on, the fix level (Section 7.3). The ECO levels
keep the released pins, outline, macros, placement and clock tree, which the
sign-off command's frozen check holds, with only ECO 1's patch cells
excepted and nothing excepted at ECO 2, whose base layers and every layer
from Via3 up it holds too. The equivalence checker proves each ECO netlist
equal to its patched RTL, and the project's ECO compare finds no released
cell moved or resized, and at ECO 2 no cell changed at all and no unlisted
net moved.

The spare islands hold NAND2, NOR2, AND2, OR2, AOI21, OAI21, XOR2, MUX2,
INV, a scan flop with reset and three tie cells each, where late changes are
likely and where the logic is dense (Design Specification, Section 5.4).
The starting utilization is the netlist's, measured before them.

The final revision starts at 58.96% (60.80% before its clock gates), above
the 54% that the requirements expected from an estimate of 8% more logic.
Its correction adds 21% to the cell area (Design Specification, Section 9,
and review case F2). It routes without a violation and signs off in the
frozen outline.

## Status

Closed:

- Specification, interface, unit interfaces, pin order, review record with
  the final revision's review (F1 to F10), ECO 1's (E1 to E8), ECO 2's (G1
  to G8), the clock gating's (H1 to H8) and the speed grade's (I1 to I9),
  and integration notes (doc/).
- Protocol models of bank ownership and of the lane pipeline (`make model`).
- Both revisions' RTL, the reference model with a revision and an overrun
  rule switch, the top-level testbench (eleven runs on both revisions, two
  more on the final, among them the directed run id against each level's
  ID), locked since release 1.2, the lane bench, the four-state reset check
  and the scan shift simulation.
- Directed runs beside the locked bench (`make directed`, Design
  Specification, Section 7): three model cases on both revisions with
  checks bound inside the top, and a merge slice bench. They catch six of
  the eight mutants that the sign-off command's mutation check left alive
  at hpu_base and hpu_final, each kept as an RTL patch in
  tests/cases/mutants. The other two, one mutant of the readout in each
  revision, are proved equal to the RTL at the readout's ports (`make
  prove-mutants`).
- Both revisions laid out in the frozen outline with spare islands and
  signed off, the base as released in 1.2, the final with its clock gates
  (r18), and the floorplan check's spare checks.
- Clock gating of the final revision: 47 gates, power goal of at most
  68.0 mW met at all three final levels, proof against release 1.2, gating
  report (seen to fail on an activity file that lacks a gate).
- ECO 1 on both released layouts (eco/eco1.tcl), made again on the final's
  gated layout (r18), the spares locked and unused.
- ECO 2 in metal alone on both ECO 1 layouts (eco/eco2.tcl): one spare NAND2
  each, four nets routed again, the Metal1 to Metal3 and Via1 and Via2 masks
  changed, no cell added, removed, resized or moved. Its mapping takes bit
  30's OAI21, A21O or NAND2 form, found by query.
- The flow times each routed result with the Liberty that sign-off reads and
  the LEF's via resistances, within about 0.1 ns of sign-off on the ten worst
  paths (run r18).
- The 140 MHz speed grade hpu_final_140 (run r21): constraints written from
  the 120 MHz ones (`make grade-sdc`, checked in `make test`), cases written
  by the model at 7.142 ns, the macro clock lead derived from the macros'
  Liberty (Design Specification, Section 3.1), the layout in hpu_final's
  outline and pins signed off with every target at 7.142 ns, its project
  checks, directed runs at its period and ID, timing correlation, hand-off
  and integration notes (Section 11). Failing endpoints are sorted by path
  class at any stage by `make slack-classes`.
- Hand-off views of all seven levels from `make handoff`: GDS, DEF, abstract LEF,
  Liberty for each corner and mode, netlists, SPEF for each corner, SDC for
  each mode and the pin order.

Open:

- Nothing is listed in signoff/pending. The final revision's starting
  utilization is 58.96% against the expected 54% (see above), a figure that
  the requirements give as an expectation, not a limit.
- The sign-off command's mutation check still counts its survivors
  (run r19: 86.7% killed at hpu_final with 95.0% of control mutants, 90.0%
  at hpu_base with 100%), since its bench list is locked and full. Outside
  sign-off the directed runs catch six of the eight, and the other two, the
  readout's entry count cleared in the header state instead of the idle
  state, are proved equal to the RTL at the readout's ports by `make
  prove-mutants` (run r20: base 233 s, final 5,916 s, from any start state
  after three edges of reset, with the FIFO data compared on a write). The
  sign-off command's draw does not contain the rd_clk synchronizer fault,
  which only the planted copy shows.
- The locked four-state bench cannot read the clock gates' latches, so an
  enable that never resolves would pass it (review case H7). The directed
  runs' gate check fails on an enable still unknown after 64 edges and
  catches a planted gate whose enable is never driven, on those runs'
  stimuli only.
- ECO 1's route moves wires of nets beside the patch, and its new and
  rerouted nets couple to released ones. Made again on the gated layout, it
  costs paths whose cells it did not change up to 0.488 ns of setup slack
  (far from the worst, which moves from +0.854 to +0.849 ns) and 0.186 ns of
  hold. Holding every untouched net's wires cannot route (pins shut in) and
  does not help the coupling (run r18). ECO 1's antenna repair branch was
  never taken. The sign-off report's clock skew at hpu_final_eco1 is 0.738
  ns against 0.148 ns at hpu_final, with no limit on it. Its cause is ECO
  1's ten new registers: no leaf of the final's tree within 60 um had room,
  so they hang on two new leaf buffers driven from a higher branch and are
  clocked 0.55 ns before every other clk register at the slow corner (1.01
  against 1.57 ns). Paths into them keep at least +1.51 ns of setup and
  +0.175 ns of hold (run r20).
- The flow's result timing reads long paths up to 0.087 ns worse than
  sign-off, from 1 to 4% more extracted capacitance a net (run r18). At the
  speed grade it reads one lane 1 count path 0.112 ns worse than the
  sign-off run's parasitics, beyond the 0.1 ns aimed at; the other nine of
  its ten worst setup endpoints agree within 0.008 ns and its hold endpoints
  within 0.001 ns, and the flow reads no endpoint better than sign-off's
  parasitics (run r21).
- The speed grade's macro clock lead is set by two buffers and reported by
  the clock tree stage at both corners; no flow stage fails on a lead
  outside its window, which the sign-off timing of the read capture and the
  macro inputs covers (review case I2). The grade's command read
  multiplexer still crosses the bank row twice (review case I5); it ends
  routed at +0.425 ns. The four-state bench runs at its own clock of
  8.333 ns at every level, the grade included, and the directed mutants run
  at hpu_final only.
- A review of the grade's changes left these unmended: both delay buffers
  of the grade's clock tree get one name from the script (the tool numbers
  them), the speed grade's constraint generator counts the literal 8.333 ns
  only, so a bound derived from the period in another form would keep its
  120 MHz value, and the gating report's nominal frequency comes from the
  same design file that sets the workload's period.
- reply_value keeps the free clock: with it gated the final's placement
  overflowed the south strip's edge in global route (run r18).
- The final levels leave the directed ID run out of sign-off, which allows
  12 runs a level, and check ID there through the run commands with the
  level's +id. `make directed` runs it at hpu_final with the released ID
  from the bench's run list; the final ECO levels do not run it.

## Use

The test command is `make ci`. For each released level it runs the sign-off
command's lock, design, bench, coverage and mutant checks, the lane bench
with its latency check, the directed runs and their mutant patches, the
four-state reset check, the flow through detailed
placement, the floorplan check, the early sign-off check on the placed DEF and
the equivalence proof. For each ECO level it runs the same function checks on
the patched copy, builds the layouts that it starts from and the ECO on them, and runs the
early check on the ECO's layout. The speed grade gets the released levels'
checks on its patched copy, its directed runs at its own period and ID, and
the check that its constraints are those written from the 120 MHz ones.
`.ci/run` installs what it needs and calls it.

| Target | Does |
|---|---|
| `make synth`, `floorplan`, `place` | the flow up to that stage, in build/LEVEL |
| `make groute` | a trial global route with usage and overflow by region |
| `make check`, `early`, `prove` | floorplan check, early sign-off check, equivalence |
| `make prove-mutants` | proofs that the readout under either listed mutant equals the RTL at its ports (SymbiYosys; the final's takes about 1 h 40 min) |
| `make prove-release` | at hpu_final, equivalence with release 1.2's RTL, register by register, clock gates read as enables |
| `make gating-report` | clock gates, their fan-out and enable duty, register and tree power by unit, after the sign-off run |
| `make test` | benches and the sign-off command's function checks, and at a released level the directed runs |
| `make directed` | the directed runs beside the sign-off list, and each mutant patch of tests/cases/mutants against them |
| `make layout` | the flow on to the routed, filled layout and its GDS, or at an ECO level the ECO on its start: the released layout for ECO 1, ECO 1's for ECO 2 |
| `make eco-compare`, `eco-except` | an ECO level's changes against its patch list, and the frozen table's exceptions from that list |
| `make handoff` | GDS, DEF, LEF, Liberty per corner and mode, SPEF per corner, netlists, SDC per mode, pin order |
| `make port-timing` | each port group's figure and slack against its budget, from the level's hand-off views |
| `make macro-budget` | the macros' Liberty figures and the window of the macro clock lead at both clocks |
| `make pin-table` | doc/pin_order.rst from the floorplan's pin list |
| `make slack-classes STAGE=7_cts` | failing endpoints of a layout stage by path class (SLACK_BELOW sets the bound) |
| `make correlation` | the routed result timed with the flow's and the sign-off run's parasitics, ten worst setup and hold endpoints |
| `make grade-sdc`, `grade-sdc-check` | the speed grade's constraints written from the 120 MHz ones, and the check that the committed copies are those |
| `make -k signoff` | every level: layout, the whole sign-off command and the project's own checks |
| `make model` | the protocol models (needs Debian's rumur, installs it) |

LEVEL selects the level (hpu_base by default, hpu_final, hpu_base_eco1,
hpu_final_eco1, hpu_base_eco2, hpu_final_eco2 or hpu_final_140) for every
target but `ci` and `signoff`, which run all seven.
The sign-off command `signoff` is a tool the project needs; its checks are
configured in signoff/. The design tools and their versions, and which one
runs each step, are listed in tools/README.rst. The flow needs the IHP SG13G2
kit in $PDK_ROOT and OpenROAD's platform files in $FLOW_HOME. build/ may be a
link to a folder outside the checkout.

The design is flat, so there is no timing across a hierarchy to check.
