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
level. ECO 1 fixes the overrun bound of both at 552 cycles, as a script on
each released layout (levels hpu_base_eco1 and hpu_final_eco1).

![Routed layout of hpu_base](runs/hpu_base_route.png)

## Targets and results

Release 1.1 is commit bdac5ca. All four levels are signed off: `make -k
signoff RELEASE=1` in a clean checkout at that commit (run r14) built every
level to GDS, ECOs included, ran the sign-off command with the release bars
and ended in SIGNOFF PASS at hpu_base, hpu_final, hpu_base_eco1 and
hpu_final_eco1, with every project check and the hand-off checks passing at
each. The figures below come from that run. Runs r12 (release 1.0, commit
e283514) and r13 (the ECO levels, commit 78b36c0) gave the same. CI passed at
the same commit in 14 minutes. Run records are in runs/.

| Target | Requirement | hpu_base | hpu_final | hpu_base_eco1 | hpu_final_eco1 |
|---|---|---|---|---|---|
| Increments per cycle | 4, same-bin repeats included | 4.000 | 4.000 | 4.000 | 4.000 |
| Event-to-write latency | at most 6 cycles | 5 cycles | 5 cycles | 5 cycles | 5 cycles |
| clk setup, slow corner, 5% OCV, 250 ps | slack >= 0 | +1.012 ns | +0.386 ns | +1.010 ns | +0.403 ns |
| Hold, every corner and mode, 50 ps | slack >= 0 | +0.091 ns | +0.114 ns | +0.091 ns | +0.117 ns |
| TDC 5.4 ns, command 3.7 ns, result 4.0 ns | met at the mean clock arrival | met | met | met | met |
| Scan shift, 25 MHz | both clocks | 8 chains | 8 chains | 8 chains | 8 chains |
| Static IR drop | within 3% per rail | 0.34% | 0.33% | 0.34% | 0.33% |
| DRC and LVS | no error, no waiver | pass | pass | pass | pass |
| Starting utilization | 50% (base), about 54% (final) | 50.16% | 60.80% | as released | as released |
| Outline | about 1.6:1, long edge south | 1,993.44 x 1,217.16 um | frozen | frozen | frozen |
| Cells | about 28,000 | 25,815 placed | 33,803 placed | 25,949 placed | 33,893 placed |
| ECO changes | released cells unmoved | n/a | n/a | 976 added, 842 removed | 1,005 added, 915 removed |
| Power | none | 75.43 mW | 78.77 mW | 75.51 mW | 78.87 mW |

The levels differ in their overrun rule only where the Interface
Specification, Section 5.3, says so: under ECO 1 a marker fewer than 552
cycles after the last closing marker is always an overrun marker. The ECO
levels keep the released pins, outline, macros, placement and clock tree,
which the sign-off command's frozen check holds with only the patch's cells
excepted. eqcheck proves each ECO netlist equal to the patched RTL, and the
project's ECO compare finds no released cell moved or resized.

The final revision starts at 60.80%, above the 54% that the requirements
expected from an estimate of 8% more logic. Its correction adds 21% to the cell
area (Design Specification, Section 9, and review case F2). It still routes
without a violation and signs off in the frozen outline.

## Status

Closed:

- Specification, interface, unit interfaces, pin order, review record with
  the final revision's review (F1 to F10) and ECO 1's (E1 to E8), and
  integration notes (doc/).
- Protocol models of bank ownership and of the lane pipeline (`make model`).
- Both revisions' RTL, the reference model with a revision and an overrun
  rule switch, the top-level testbench (ten runs on both revisions, two more
  on the final), the lane bench, the four-state reset check and the scan
  shift simulation.
- Both revisions laid out in the frozen outline and signed off (r10 to r12).
- ECO 1 on both released layouts (eco/, run r13), signed off at its two
  levels. Its bench run marker_timing fails on the released sequencer. After
  release 1.1 the run gained a case of rd_rst_n alone during the count, which
  changes no RTL or layout (bench, coverage and mutants rerun at both ECO
  levels, and CI at commit 14e0a57 passed in 12 min 49 s). A later tidy of
  the ECO script (commit a42b8d1) rebuilds both ECO layouts, patch lists and
  chain lists byte for byte as run r14 made them.
- The resets run now passes under both simulators: the bank wrapper's
  assertions wait for the first reset, and nothing written before it survives
  the clearing pass. The run also catches the rd_clk reset synchronizer's
  first stage stuck at 1 in a planted copy.
- Hand-off views of all four levels from `make handoff`: GDS, abstract LEF,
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
- The ECO script's antenna repair branch after the detailed route was never
  taken, since neither ECO route broke an antenna rule.
- ID reads the same at a revision's released and ECO levels, so software
  cannot tell the overrun rules apart. The integration notes ask the TDC
  array's controller for 552 cycles after each closing marker.

## Use

The test command is `make ci`. For each released level it runs the sign-off
command's lock, design, bench, coverage and mutant checks, the lane bench
with its latency check, the four-state reset check, the flow through detailed
placement, the floorplan check, the early sign-off check on the placed DEF and
the equivalence proof. For each ECO level it runs the same function checks on
the patched copy, builds the released layout and the ECO on it, and runs the
early check on the ECO's layout. `.ci/run` installs what it needs and calls
it.

| Target | Does |
|---|---|
| `make synth`, `floorplan`, `place` | the flow up to that stage, in build/LEVEL |
| `make groute` | a trial global route with usage and overflow by region |
| `make check`, `early`, `prove` | floorplan check, early sign-off check, equivalence |
| `make test` | benches and the sign-off command's function checks |
| `make layout` | the flow on to the routed, filled layout and its GDS, or at an ECO level the ECO on the released layout |
| `make eco-compare`, `eco-except` | an ECO level's changes against its patch list, and the frozen table's exceptions from that list |
| `make handoff` | GDS, LEF, Liberty per corner and mode, SPEF per corner, netlists, SDC per mode, pin order |
| `make pin-table` | doc/pin_order.rst from the floorplan's pin list |
| `make -k signoff` | every level: layout, the whole sign-off command and the project's own checks |
| `make model` | the protocol models (needs Debian's rumur, installs it) |

LEVEL selects the level (hpu_base by default, hpu_final, hpu_base_eco1 or
hpu_final_eco1) for every target but `ci` and `signoff`, which run all four.
The sign-off command `signoff` is a tool the project needs; its checks are
configured in signoff/. The design tools and their versions, and which one
runs each step, are listed in tools/README.rst. The flow needs the IHP SG13G2
kit in $PDK_ROOT and OpenROAD's platform files in $FLOW_HOME. build/ may be a
link to a folder outside the checkout.

The design is flat, so there is no timing across a hierarchy to check.
