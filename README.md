# STONECHAT-HPU

STONECHAT-HPU is the partial-histogram peak search unit of a 128-zone SPAD
direct time-of-flight sensor, built in IHP SG13G2 for a 120 MHz event clock.
Four lanes count the events of the sensor's four TDC groups into eight
two-port SRAM banks, four scanners find each zone's strongest peaks in every
subframe, and two merge slices keep each zone's four best entries in two list
memories, read out as result packets on a 100 MHz clock. The flat block holds
ten SRAM macros. Its seven levels share one outline and pin set: the base
revision (hpu_base), the final revision (hpu_final), which ranks peaks by
count less a multiple of the zone's ambient level, their ECO 1 and ECO 2
levels, and the 140 MHz speed grade hpu_final_140.

![Routed layout of hpu_base](runs/hpu_base_route.png)

## Targets and results

Release 1.6 is commit 718f643, and the figures below come from its release
run r25. All seven levels ended there in SIGNOFF PASS, every project and
hand-off check passing. Release 1.6 changes no layout: every synthesized
netlist and final DEF is release 1.5's (run r25, Section 6). Its hand-off
parasitics and timing views now carry the kit's corner resistance as well as
its capacitance. Earlier releases are listed in the runs record, Section 2.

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
| Power at the sign-off workload | sign-off goal, final levels at most 68.0 mW | 75.84 mW | 64.17 mW | 75.94 mW | 64.29 mW | 75.94 mW | 64.29 mW | 75.14 mW at 140 MHz, 536.7 pJ a cycle (at most 566.7) |
| Starting utilization | 50% (base), about 54% (final) | 50.16% | 58.96% | as released | as released | as released | as released | 58.92% |
| Outline | about 1.6:1, long edge south | 1,993.44 x 1,217.16 um | frozen | frozen | frozen | frozen | frozen | frozen |
| Cells | about 28,000 | 26,578 placed | 32,702 placed | 26,701 placed | 32,827 placed | 26,701 placed | 32,827 placed | 33,289 placed |

The speed grade closes at 7.142 ns with the macros clocked 1.00 ns ahead of
its registers (Design Specification, Section 12, run r21). The final levels'
63 clock gates over 3,052 registers bring hpu_final 18.9% below release 1.2's
79.15 mW (Design Specification, Section 4.4, runs r18, r21). The ECO levels
change the overrun rule and ID on the released layouts (Integration Notes,
Section 2, runs r15 and r18). hpu_base holds 52 spare islands (9,128 um2),
hpu_final 57 (9,999 um2) and hpu_final_140 51 (8,954 um2), every logic cell
within 153, 153 and 151 um of one (Design Specification, Section 5.4, floorplan
check of run r23).

## Status

Closed:
- The documents, with review cases F1 to I9 (Design Review Record, Sections 2 to 6).
- Protocol models, RTL, reference model, locked testbench, lane bench,
  four-state and scan shift runs (Design Specification, Section 7).
- Directed runs and mutant proofs beside the locked bench (run r20).
- Both revisions laid out with spare islands, the final with clock gates, and
  ECO 1 and ECO 2 on each (Design Specification, Sections 10, 11, runs r15 to r18).
- Flow timing with the sign-off Liberty and the LEF's vias (run r18).
- The 140 MHz speed grade (Integration Notes, Section 11, run r21).
- Hand-off views of all seven levels (Integration Notes, Section 10), their
  slow and fast parasitics with the kit's corner resistance and capacitance,
  and port timing on them at every level (Section 9, run r25).
- The clock tree stage of the three levels that build a tree fails on a
  macro clock lead outside its window (Design Specification, Section 3.1,
  run r23, Section 1).
- The grade's constraints are compared value by value as the timer reads
  them, and its delay cells are named (run r23, Sections 2 and 3).
- The final ECO levels run the directed id run with their ID (Design
  Specification, Section 7).
- CI runs its levels as jobs side by side, in 9 min 45 s and 8 min 52 s
  alone (runs record, Section 2, run r23, Section 5).

Open:
- No sign-off check is pending. hpu_final starts at 58.96% against an
  expected 54%, which is not a limit (Integration Notes, Section 12.2).
- The sign-off command's corners check passes on slow and fast parasitics
  that keep the wire resistance nominal, while the kit's corner rules move
  it by 17 to 36% by layer. signoff/pending lists this as a tool fault under
  a key of the project's own, and make corner-timing stands in: on the
  hand-off parasitics every level keeps positive setup and hold, within
  0.007 ns of the flow's timing with nominal resistance (run r25, Section 4).
- The sign-off mutation figure (86.7% at hpu_final, 90.0% at hpu_base) cannot
  rise with the bench list locked and full. Directed runs catch six of eight
  survivors, and the two readout mutants are proved equal at the readout's
  ports (run r20). A planted rd_clk synchronizer fault, never drawn, fails the
  bench (run r14).
- The locked four-state bench cannot read the clock gates' latches (Design
  Review Record, Section 5, case H7).
- ECO 1's new and rerouted nets cost paths of unchanged cells up to 0.488 ns
  of setup (run r18, Section 6). Its antenna branch was never taken (run r13).
- hpu_final_eco1's clock skew of 0.738 ns, under no limit, comes from ECO 1's
  ten registers clocked about 0.55 ns early (run r20, Section 3).
- Flow timing reads long paths up to 0.087 ns pessimistic (run r18, Section 7)
  and, at the grade, one lane 1 path 0.112 ns (run r21, Section 4).
- The grade's command read multiplexer crosses the bank row twice, +0.425 ns
  routed (Design Review Record, Section 6, case I5).
- The four-state bench runs at 8.333 ns at every level, and the directed
  mutants at hpu_final only (run r21, Section 8).
- The gating report's nominal frequency comes from the design file that sets
  the workload's period (Integration Notes, Section 12.2).
- The grade's constraint check cannot see a bound written as another
  multiple or fraction of the period and left at its 120 MHz value (run r23,
  Section 3).
- The ECO levels have no clock tree stage, so their macro clock lead is
  judged at sign-off alone (Design Specification, Section 3.1).
- reply_value keeps the free clock (run r18, Section 4).
- The sign-off command's mutation run once failed to start a bench script
  that it had just written ('Text file busy') with four of its runs side by
  side, so CI runs at most two at a time (run r23, Section 5).
- Test scope stops at the chains: no ATPG was run, the macros have no test
  access at the pins, and the hand-off holds no chain file (Integration
  Notes, Section 7.1, run r24).

## Use

The test command is `make ci`. At every level it runs the sign-off command's
function checks, the project's benches, the flow through placement or the ECO
and the early sign-off check, and at the released levels and the grade the
floorplan check and the equivalence proof, as jobs in four lanes with their
logs in build/ci. The whole sign-off is `make -k signoff` (RELEASE=1 for
the release bars), which builds every level to GDS and runs the project's
own checks and the installed `signoff` command, a tool that the project
needs, configured in signoff/. Every target is listed in the Integration Notes,
Section 13, and the design tools, their versions and steps in tools/README.rst.
The flow needs the IHP SG13G2 kit in $PDK_ROOT and OpenROAD's platform files
in $FLOW_HOME. build/ may be a link to a folder outside the checkout.
