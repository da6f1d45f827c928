# STONECHAT-HPU

STONECHAT-HPU is the partial-histogram peak search unit of a 128-zone SPAD
direct time-of-flight sensor, built in IHP SG13G2 for a 120 MHz event clock.
Four increment lanes count the events of the sensor's four TDC groups into
eight two-port SRAM banks, four scanners find each zone's strongest peaks in
every subframe, and two merge slices keep each zone's four best entries in two
list memories, which leave as result packets on a 100 MHz readout clock. The
block is flat, with ten SRAM macros. The base revision is being built; the
final revision, with ambient-corrected ranking, follows in the same outline.

![Placed layout of hpu_base](runs/hpu_base_place.png)

## Targets and results

The figures come from commit 4078e08 (run r04 in runs/) unless the table says
otherwise. Nothing is signed off yet: no whole sign-off run has been made.

| Target | Requirement | Measured | Source |
|---|---|---|---|
| Increments per cycle | 4, same-bin repeats included | 4.000 | bench run test=workload, sign-off bench check, commit 35af67d |
| Event-to-write latency | at most 6 cycles | 5 cycles | lane bench (make lane-test), commit 35af67d |
| clk setup, slow corner, 5% OCV, 250 ps | slack >= 0 | +0.684 ns after placement, ideal clocks | run r04 |
| Hold, slow and fast corners, 50 ps | slack >= 0 | -0.429 ns at the slow corner, ideal clocks, before the tree | run r04 |
| TDC port 5.4 ns, command 3.7 ns, result 4.0 ns | met | constrained, early sign-off check passes; slack not yet signed off | run r04 |
| Starting utilization | 50% | 46.57% (open) | run r04 |
| Outline | about 1.6:1, long edge south | 1,973.28 x 1,232.28 um core, 1.60:1 | run r04 |
| Static IR drop | within 3% per rail | not yet measured | |
| Cells | about 28,000 | 22,184 after synthesis, 25,128 placed | commit 35af67d, run r04 |

## Status

Closed:

- Specification, unit interfaces and review record (doc/), with the plan
  review's findings R1 to R9 and six later cases.
- Protocol models of bank ownership and of the lane pipeline (`make model`).
- The full base RTL, the reference model, the top-level testbench (ten runs)
  and the lane bench. Design, bench, coverage and mutant checks of the sign-off
  command pass.
- Constraints for the functional and scan shift modes, synthesis, scan
  insertion and stitching, floorplan, power grid and placement. The placed
  netlist is proved equal to the RTL.

Open:

- Starting utilization is 46.57% against 50%. The netlist has 0.452 mm2 of
  cells with scan flops, and the bank row with 50 um channels fixes the core
  width, which at 1.6:1 needs 0.486 mm2 for 50%. The outline is back for
  review, as the plan foresees for this case (signoff/pending).
- Clock tree, routing, GDS, the whole sign-off run, hand-off views and the
  RTL freeze.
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
| `make model` | the protocol models (needs Debian's rumur, installs it) |

The sign-off command `signoff` is a tool the project needs; its checks are
configured in signoff/. The design tools and their versions, and which one runs
each step, are listed in tools/README.rst. The flow needs the IHP SG13G2 kit in
$PDK_ROOT and OpenROAD's platform files in $FLOW_HOME. Make build/ a link to a
folder outside the checkout before the first run.

The design is flat, so there is no timing across a hierarchy to check.
