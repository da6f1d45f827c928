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
level.

![Routed layout of hpu_base](runs/hpu_base_route.png)

## Targets and results

Release 1.0 is commit e283514. Both revisions are signed off: `make -k
signoff RELEASE=1` in a clean checkout at that commit (run r12) built both to
GDS, ran the sign-off command with the release bars and ended in SIGNOFF PASS
at hpu_base and at hpu_final, with every project check and the hand-off checks
passing at both levels. The figures below come from that run, and run r11 at
commit f26bbc1 gave the same. Run records are in runs/.

| Target | Requirement | hpu_base | hpu_final | Source |
|---|---|---|---|---|
| Increments per cycle | 4, same-bin repeats included | 4.000 | 4.000 | bench run test=workload, r12 |
| Event-to-write latency | at most 6 cycles | 5 cycles | 5 cycles | lane bench, r12 |
| clk setup, slow corner, 5% OCV, 250 ps | slack >= 0 | +1.012 ns | +0.386 ns | r12 |
| Hold, every corner and mode, 50 ps | slack >= 0 | +0.091 ns | +0.114 ns | r12 |
| TDC 5.4 ns, command 3.7 ns, result 4.0 ns | met at the mean clock arrival | met | met | r12, port skew check |
| Scan shift, 25 MHz | both clocks | all 8 chains shift | all 8 chains shift | r12 |
| Static IR drop | within 3% per rail | 0.34% | 0.33% | r12 |
| DRC and LVS | no error, no waiver | pass, pass | pass, pass | r12 |
| Starting utilization | 50% (base), about 54% (final) | 50.16% | 60.80% | r12, scripts/utilization.tcl |
| Outline | about 1.6:1, long edge south | die 1,993.44 x 1,217.16 um, 1.64:1 | same, frozen | r12 |
| Cells | about 28,000 (ceiling 56,000 / 60,000) | 21,717 synthesized, 25,815 placed | 29,158 synthesized, 33,803 placed | r12 |
| Power | none | 75.43 mW | 78.77 mW | r12 |

The final revision starts at 60.80%, above the 54% that the requirements
expected from an estimate of 8% more logic. Its correction adds 21% to the cell
area (Design Specification, Section 9, and review case F2). It still routes
without a violation and signs off in the frozen outline.

## Status

Closed:

- Specification, interface, unit interfaces, pin order, review record with
  the final revision's review (cases F1 to F10), and integration notes (doc/).
- Protocol models of bank ownership and of the lane pipeline (`make model`).
- Both revisions' RTL, the reference model with a revision switch, the
  top-level testbench (ten runs on both revisions, two more on the final), the
  lane bench, the four-state reset check and the scan shift simulation.
- The outline frozen at 1.64:1 with the ten rows taken from the south strip
  (run r09), and the base revision laid out and signed off in it (r10, r11, r12).
- The final revision laid out in the same outline, pins and macro placement,
  which the sign-off command's frozen check and the floorplan check hold to
  the base's layout (r11, r12).
- Hand-off views of both revisions from `make handoff`: GDS, abstract LEF,
  Liberty for each corner and mode, netlists, SPEF for each corner, SDC for
  each mode and the pin order.

Open:

- Nothing is listed in signoff/pending. The final revision's starting
  utilization is 60.80% against the expected 54% (see above), a figure that
  the requirements give as an expectation, not a limit.
- The rd_clk reset synchronizer's first stage, stuck at 1, would not be seen
  by the bench (run r11), and four mutation survivors stand with the reasons
  given in run r11.

## Use

The test command is `make ci`. For each level it runs the sign-off command's
lock, design, bench, coverage and mutant checks, the lane bench with its
latency check, the four-state reset check, the flow through detailed
placement, the floorplan check, the early sign-off check on the placed DEF and
the equivalence proof. `.ci/run` installs what it needs and calls it.

| Target | Does |
|---|---|
| `make synth`, `floorplan`, `place` | the flow up to that stage, in build/LEVEL |
| `make groute` | a trial global route with usage and overflow by region |
| `make check`, `early`, `prove` | floorplan check, early sign-off check, equivalence |
| `make test` | benches and the sign-off command's function checks |
| `make layout` | the flow on to the routed, filled layout and its GDS |
| `make handoff` | GDS, LEF, Liberty per corner and mode, SPEF per corner, netlists, SDC per mode, pin order |
| `make pin-table` | doc/pin_order.rst from the floorplan's pin list |
| `make -k signoff` | both levels: layout, the whole sign-off command and the project's own checks |
| `make model` | the protocol models (needs Debian's rumur, installs it) |

LEVEL selects the revision (hpu_base by default, or hpu_final) for every
target but `ci` and `signoff`, which run both. The sign-off command `signoff`
is a tool the project needs; its checks are configured in signoff/. The design
tools and their versions, and which one runs each step, are listed in
tools/README.rst. The flow needs the IHP SG13G2 kit in $PDK_ROOT and
OpenROAD's platform files in $FLOW_HOME. build/ may be a link to a folder
outside the checkout.

The design is flat, so there is no timing across a hierarchy to check.
