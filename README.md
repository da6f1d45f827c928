# STONECHAT-HPU

STONECHAT-HPU is the partial-histogram peak search unit of a 128-zone SPAD
direct time-of-flight sensor, built in IHP SG13G2 for a 120 MHz event clock.
Four increment lanes count the events of the sensor's four TDC groups into
eight two-port SRAM banks, four scanners find each zone's strongest peaks in
every subframe, and two merge slices keep each zone's four best entries in two
list memories, which leave as result packets on a 100 MHz readout clock. The
block is flat, with ten SRAM macros. The base revision passes the whole
sign-off run, with its starting utilization open; the final revision, with
ambient-corrected ranking, follows in the same outline.

![Routed layout of hpu_base](runs/hpu_base_route.png)

## Targets and results

The figures come from `make -k signoff` in a clean checkout at commit
c9f7186 (run r08, frozen RTL of commit 5e28e4e), which ended in SIGNOFF PASS
with every project check passing, unless the table says otherwise. Run r06
gave the same figures. Run records are in runs/.

| Target | Requirement | Measured | Source |
|---|---|---|---|
| Increments per cycle | 4, same-bin repeats included | 4.000 | bench run test=workload, r08 |
| Event-to-write latency | at most 6 cycles | 5 cycles | lane bench, r08 |
| clk setup, slow corner, 5% OCV, 250 ps | slack >= 0 | +0.747 ns | r08 |
| Hold, every corner and mode, 50 ps | slack >= 0 | +0.086 ns | r08 |
| TDC port 5.4 ns, command 3.7 ns, result 4.0 ns | met at the mean clock arrival | met, port skew 0.046 ns | r08 |
| Scan shift, 25 MHz | both clocks | timed in shift mode, all 8 chains shift | r08 |
| Static IR drop | within 3% per rail | 0.32% (3.9 mV) | r08 |
| DRC and LVS | no error, no waiver | pass, pass | r08 |
| Starting utilization | 50% | 46.31% (open) | r08, scripts/utilization.tcl |
| Outline | about 1.6:1, long edge south | core 1,973.28 x 1,232.28 um, 1.60:1 | r04 |
| Cells | about 28,000 | 21,717 after synthesis, 27,576 routed | r08 |

## Status

The base RTL is frozen (doc/spec.rst, Section 8). Its outline is a die of
1,993.44 x 1,254.96 um (2,501,687 um2).

Closed:

- Specification, unit interfaces, pin order and review record (doc/), with
  the plan review's findings R1 to R9 and the later cases C1 to C11.
- Protocol models of bank ownership and of the lane pipeline (`make model`).
- The full base RTL, the reference model, the top-level testbench (ten runs),
  the lane bench, the four-state reset check and the scan shift simulation.
- The layout flow from synthesis to GDS with scan, clock tree, routing, ECO
  and hand-off views, and whole sign-off runs that passed (r05, and r06 and
  r08 on the frozen RTL).

Open:

- Starting utilization is 46.31% against 50%. The netlist has 0.450 mm2 of
  cells with scan flops, and the bank row with 50 um channels fixes the core
  width, which at 1.6:1 needs 0.486 mm2 for 50%. The outline is back for
  review, as the plan foresees for this case (signoff/pending, review case
  C11). A trial at 1.65:1 started at 49.74% and routed clean (run r07).
- The locked limits' planned cell count (56,000) reads as twice the
  requirements' estimate of about 28,000; it is listed in signoff/pending for
  the specification's owner.
- The final revision.

## Use

The test command is `make ci`. It runs the sign-off command's design, bench,
coverage and mutant checks, the lane bench with its latency check, the
four-state reset check, the flow through detailed placement, the floorplan
check, the early sign-off check on the placed DEF and the equivalence proof.
`.ci/run` installs what it needs and calls it.

| Target | Does |
|---|---|
| `make synth`, `floorplan`, `place` | the flow up to that stage, in build/hpu_base |
| `make groute` | a trial global route with an overflow table by region |
| `make check`, `early`, `prove` | floorplan check, early sign-off check, equivalence |
| `make test` | benches and the sign-off command's function checks |
| `make layout` | the flow on to the routed, filled layout and its GDS |
| `make handoff` | GDS, LEF, Liberty and SPEF per corner, netlists, constraints, pin order |
| `make pin-table` | doc/pin_order.rst from the floorplan's pin list |
| `make -k signoff` | the layout, the whole sign-off command and the project's own checks |
| `make model` | the protocol models (needs Debian's rumur, installs it) |

The sign-off command `signoff` is a tool the project needs; its checks are
configured in signoff/. The design tools and their versions, and which one runs
each step, are listed in tools/README.rst. The flow needs the IHP SG13G2 kit in
$PDK_ROOT and OpenROAD's platform files in $FLOW_HOME. build/ may be a link
to a folder outside the checkout.

The design is flat, so there is no timing across a hierarchy to check.
