.. ---------------------------------------------------------------------------
.. r23_release.rst  Release 1.5: lead check, cell names and CI jobs
.. ---------------------------------------------------------------------------

==============================================
r23 Release 1.5: Lead Check, Names and CI Jobs
==============================================

Release 1.5 changes no layout. The clock tree stage now fails on a macro
clock lead outside its window, the grade's two delay cells get names of
their own, the grade's constraints are compared value by value as the timer
reads them, the final ECO levels run the directed id run, and CI runs its
levels as jobs side by side. ``make -k signoff RELEASE=1`` was then run in
a fresh clone at commit 1f64cbf with an empty build folder. This commit
is release 1.5.

1. Macro Clock Lead Check
=========================

The clock tree stage reads the window of each macro master at the level's
clk period, which ``scripts/macro_budget.py --window`` writes from the
macros' Liberty (Design Specification, Section 3.1), and checks every
macro's lead over the registers' mean arrival at both corners. On the
grade's placed database of release 1.4 it passed, with the leads and
timing of 7_cts_macros.rpt unchanged:

::

    u_bank_0.u_sram      slow       0.926     0.995     0.551     0.636     0.559     6.080
    u_bank_0.u_sram      fast       0.449     0.451     0.262     4.180    -3.847     2.168
    cts: macro clock lead check passed, 10 macros at two corners each in their window

hpu_base and hpu_final passed at the 8.333 ns window with leads of 0.57 to
0.60 ns and 0.74 to 0.76 ns at the slow corner. Two bad inputs were built
from the same database in a scratch copy of the flow, the stage alone:

==============================================  ==================  =========
Input                                           Lead, slow corner   Result
==============================================  ==================  =========
grade as released                               0.991 to 1.013 ns   pass
grade without its delay cells                   0.715 to 0.737 ns   pass
grade with its delay cells ahead of the macros  0.438 to 0.459 ns   fail
==============================================  ==================  =========

Without the delay cells the lead still lies inside the window, whose least
value at the slow corner is 0.559 ns, so the check passes, as it should.
The delay cells give the read capture its margin. With the two cells moved
ahead of the macro tree root the stage failed and wrote no database:

::

    cts: macro clock lead check FAILED
    cts:   u_bank_0.u_sram leads by 0.442 ns at the slow corner, outside 0.559 to 6.080 ns
    ...
    cts:   u_bank_7.u_sram leads by 0.459 ns at the slow corner, outside 0.559 to 6.080 ns
    Error: cts.tcl, 280 cts: 8 macro clock leads outside their window

The two list memories stayed inside their own window (-0.914 ns least).

2. Names of the Delay Cells
===========================

The tool numbers the name that it is given, so the two delay cells were
clk_register_delay14205 and clk_register_delay14206 and their nets
clk_register_delay14097 and clk_register_delay14098. The clock tree stage
now renames each cell to clk_register_delay_1 (beside the register tree
root) or clk_register_delay_2 (ahead of it), and the net that it drives to
the cell's name with _net added. The first form gave each net its cell's
name, which the DEF takes but a Verilog netlist does not: the first release
run failed on it (Section 6). The grade's layout was built again from its
placed database. Its final DEF differs from release 1.4's in five lines,
the two cells', clk's and the two delay nets':

::

    -    - clk_register_delay14205 sg13g2_buf_4 + SOURCE TIMING + PLACED ( 896160 60480 ) FS ;
    +    - clk_register_delay_1 sg13g2_buf_4 + SOURCE TIMING + PLACED ( 896160 60480 ) FS ;
    -    - clk_register_delay14097 ( clk_register_delay14205 X ) ( clkbuf_0_clk A ) + USE CLOCK ...
    +    - clk_register_delay_1_net ( clk_register_delay_1 X ) ( clkbuf_0_clk A ) + USE CLOCK ...

With the four names mapped back, the DEF equals release 1.4's byte for byte
(SHA-256 7c288cd1...). hpu_base and hpu_final were built again from their
placed databases to the same final DEFs as release 1.4. The mapping was
made by a short script outside the project, for this comparison alone.

3. Constraint Values of the Grade
=================================

The grade's constraint check now also reads each mode's 120 MHz and
140 MHz constraints on the grade's netlist, in a timer run of its own for
each file, writes them back and compares the two sets value by value. A
value may change only from 8.333 to 7.142 ns, or as a waveform edge scaled
with the period, and the grade's set may not keep 8.333 ns or its half:

::

    sdc_compare: func: 673 values compared, 5 changed with clk's period 8.333 -> 7.142 ns, PASS
    sdc_compare: shift: 696 values compared, 3 changed with clk's period 8.333 -> 7.142 ns, PASS

Two bad copies of func_140.sdc failed. One had a TDC input delay of 5.3 ns
(81 faults, one for each TDC input port), the other the rst_n bound left at 8.333 ns:

::

    sdc_compare: func: grade's set keeps the 120 MHz period or its half (8.333), line 354:
        set_max_delay -ignore_clock_latency -from [get_ports {rst_n}] 8.333000
    sdc_compare: func: 673 values compared, 4 changed with clk's period 8.333 -> 7.142 ns, 1 fault, FAIL

A bound written as another multiple or fraction of the period (for example
8.083 for 8.333 - 0.25) that was not changed reads the same in both sets
and is not found.

4. Directed id Run at the Final ECO Levels
==========================================

The final ECO levels run the directed id run alone on their patched copy
with their own ID, in make test and in their sign-off target:

::

    directed_runs: id PASS (0.2 s)                       (hpu_final_eco1, 53430002)
    directed_runs: id PASS (0.2 s)                       (hpu_final_eco2, 53430102)
    directed_runs: id FAIL, BENCH FAIL cycle 23 rd_cycle 19: ID reads 53430102,
                   the level's ID is 53430002            (eco2's copy, eco1's ID)

5. CI
=====

At commit 7777baf CI ran every level one after another. The time of each
step of that run alone, with an empty HOME, is listed below in seconds,
read from make's trace of the run.

================  =======  =========  =========  =========  ===========  =====
Level             Benches  Function   Synthesis  Floorplan  Start        Total
                           checks     and place  check,     layout and
                                                 early,     ECO
                                                 proof
================  =======  =========  =========  =========  ===========  =====
hpu_base          15       70         11         28         n/a          124
hpu_final         18       93         11         33         n/a          155
hpu_final_140     51       94         11         32         n/a          188
hpu_base_eco1     7        72         n/a        22         92           193
hpu_final_eco1    9        98         n/a        19         95           221
hpu_base_eco2     4        64         n/a        17         12           97
hpu_final_eco2    6        118        n/a        29         22           175
all               110      609        33         180        221          1153
================  =======  =========  =========  =========  ===========  =====

The sign-off command's function checks took 53% of the run, and no level
depends on another's function checks. make ci now runs each level as two
jobs, its function checks and its flow, four jobs at a time, each logged
apart. A flow job waits for the jobs that use the same build folder (the
final revision's floorplan check places the base, the grade's places the
final revision, an ECO level lays out the level that it starts from, and a
patched level's flow reads the copy that its function checks write). The
lane bench now builds in the level's folder and the early check writes its
own report folder, so that jobs side by side share no file. Every check of
the serial run is kept. The first run of the jobs, alone at commit c580138,
took 405 s in all:

::

    job                       start length status
    ci-test-hpu_final             0    122 0
    ci-test-hpu_final_140         0    159 0
    ci-test-hpu_final_eco1        0    116 0
    ci-test-hpu_final_eco2        0    119 0
    ci-test-hpu_base_eco1       116     91 0
    ci-test-hpu_base            119     89 0
    ci-test-hpu_base_eco2       122     89 0
    ci-flow-hpu_base            159     34 0
    ci-flow-hpu_final           193     37 0
    ci-flow-hpu_base_eco1       230     80 0
    ci-flow-hpu_final_140       230     33 0
    ci-flow-hpu_final_eco1      263    103 0
    ci-flow-hpu_base_eco2       310     33 0
    ci-flow-hpu_final_eco2      366     39 0
    ci: 405 s in all

The flows had waited for the first four function checks, so the jobs were
then ordered with the base flow and the grade's function checks first
(commit 2c89650). At the release commit 1f64cbf CI then failed, alone, in
382 s: four function check jobs ran side by side with the flows, and the
sign-off command's mutation run at hpu_final_eco1 could not start a bench
script that it had written itself:

::

    ERROR mutants      0 of 1 items passed, 65 s
            error run: the bench did not start: prlimit: failed to execute
            .../mutants/bench0/revision=final,test=snapshot,cases=cases.sh: Text file busy

The error is the operating system's refusal to run a file that is still
open for writing, which a program that writes a script and starts it while
it starts other programs can meet. It had not been seen in any serial CI
run or sign-off run, where at most one sign-off run goes at a time. Since
the command cannot be changed, make ci now holds the function checks in two
lanes, so that at most two sign-off runs go side by side, and the flows in
two more (commit 2a81546). The sign-off runs of those lanes then take four
cores each, so that with the flows' two four-thread lanes the jobs ask for
about as many threads as the machine has cores (commit 9e8f5ea). A failed
job lets its lane go on, and make ci fails if any job failed or did not
run, which a run with the placer replaced by false showed:

::

    job                       start length status
    ci-flow-hpu_base              0     20 2
    ci: ci-flow-hpu_base failed

Two CI runs of .ci/run, each alone in a clean clone at commit 2a81546 with
an empty HOME, passed in 7 min 44 s and 6 min 47 s, against 19 min 13 s
for the serial run at 7777baf. At commit 9e8f5ea, with the sign-off runs at
four cores, two more such runs passed in 9 min 45 s and 8 min 52 s. The
second of these:

::

    job                       start length status
    ci-flow-hpu_base              0     40 0
    ci-test-hpu_final_140         0    201 0
    ci-test-hpu_final_eco1        0    155 0
    ci-flow-hpu_final            40     45 0
    ci-test-hpu_base_eco2       155     90 0
    ci-flow-hpu_final_140       201     41 0
    ci-test-hpu_base_eco1       201     92 0
    ci-flow-hpu_final_eco1      242    132 0
    ci-test-hpu_final_eco2      245    149 0
    ci-flow-hpu_base_eco1       293     99 0
    ci-test-hpu_final           293    149 0
    ci-flow-hpu_base_eco2       392     37 0
    ci-flow-hpu_final_eco2      394     39 0
    ci-test-hpu_base            442     90 0
    ci: 532 s in all

The function check lane that starts with the grade (201 s, of which about
48 s write its cases) now sets the time.

6. Release Run
==============

The first run, at commit 2c89650, passed the six 120 MHz levels, each with
its synthesized netlist and final DEF byte for byte as in release 1.4, and
failed hpu_final_140. Its delay cells and their nets then shared their
names, which the written Verilog netlist cannot hold:

::

    ERROR: Cannot add cell `\clk_register_delay_1' because a signal with the same name was already created
    SIGNOFF FAIL hpu_final_140 (not signed off): 20 passed; failed: gatesim, equiv, rtl, structure,
        crossings, frozen, power, ir, parasitics, goals, record
    %Error: build/hpu_final_140/scan/netlist.v:142072:15: Unsupported in C: Instance has the same
        name as variable: 'clk_register_delay_2'

The nets were given the _net suffix (commit 1f64cbf). The grade's layout
was built again from its placed database, and the failed netlist checks
(gatesim, equiv, rtl, structure, crossings, frozen, parasitics) and the scan
shift passed on it before the second run. CI had not seen the fault,
since it builds no clock tree.

The second run, at commit 1f64cbf, ended without an error after 64 min 1 s,
with the flow at four threads and the sign-off command at eight:

::

    SIGNOFF PASS hpu_base: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS hpu_final: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS hpu_base_eco1: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS hpu_final_eco1: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS hpu_base_eco2: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS hpu_final_eco2: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS hpu_final_140: 31 passed; not applicable: rebuilt, levels, faults
    PASS  record       17 of 17 items passed, 0 s          (each 120 MHz level)
    PASS  record       18 of 18 items passed, 0 s          (hpu_final_140)

Every level rebuilt to release 1.4's figures: setup slack +0.995, +0.854,
+0.870, +0.849, +0.870, +0.849 and +0.354 ns, hold slack +0.099, +0.088,
+0.097, +0.089, +0.097, +0.089 and +0.075 ns, and power at the workload
75.84, 64.17, 75.94, 64.29, 75.94, 64.29 and 75.14 mW, in the order above,
with 536.7 pJ a clk cycle at the grade. The synthesized netlists and final
DEFs were compared with release 1.4's:

================  ===============  ===========================================
Level             Netlist          Final DEF
================  ===============  ===========================================
hpu_base          byte for byte    byte for byte
hpu_final         byte for byte    byte for byte
hpu_base_eco1     byte for byte    byte for byte
hpu_final_eco1    byte for byte    byte for byte
hpu_base_eco2     byte for byte    byte for byte
hpu_final_eco2    byte for byte    byte for byte
hpu_final_140     byte for byte    five lines with the delay cells' four names;
                                   equal with the names mapped back
================  ===============  ===========================================

Release 1.4's files were those of the working build of commit 7777baf, whose
flow inputs are release 1.4's (the commits after 1449135 changed documents
and two scripts outside the flow). The project's checks passed at every
level:

::

    cts: macro clock lead check passed, 10 macros at two corners each in their window
                                                       (hpu_base, hpu_final, hpu_final_140)
    scan_shift: PASS, 8 chains, 4820 / 5274 / 4830 / 5284 / 4830 / 5284 / 5284 flops
    check_floorplan: 37 passed, 0 failed               (hpu_base)
    check_floorplan: 38 passed, 0 failed               (each other level)
    port_skew: PASS, every port register within the limit at both corners
    check_tm2: PASS, no wide TopMetal2 pair closer than 5.0 um over 50.0 um
    check_latency: PASS, worst event-to-write latency 5 cycles, limit 6
    XPROP PASS                                         (every level)
    directed_runs: PASS, 4 runs on the base RTL / 5 runs on the final RTL
                                                       (hpu_base, hpu_final, hpu_final_140)
    directed_runs: PASS, 1 runs on the final RTL       (hpu_final_eco1, hpu_final_eco2, id alone)
    eco_compare: 6297 / 6717 passed, 0 failed          (the ECO 1 levels)
    eco_compare: 5 passed, 0 failed                    (each ECO 2 level, metal only)
    equivalence: EQUIVALENT (exit 0), mode strict, register by register
                                                       (hpu_final against release 1.2's RTL)
    equivalence: EQUIVALENT (exit 0)                   (all four ECO netlists, hpu_final_140)
    handoff: every check passed                        (every level)
    timing_correlation: largest difference -0.112 ns, largest with the flow better
                        0.005 ns, limit 0.100 ns       (hpu_final_140)
    speed_grade_sdc: func_140.sdc and shift_140.sdc up to date     (hpu_final_140)
    sdc_compare: func 673 values, 5 changed; shift 696 values, 3 changed, PASS
    gating report written                              (every level)

The directed runs at hpu_base and hpu_final caught every mutant patch but
the two readout entry-count patches, which stay listed as proved equal to
the RTL.

7. Not Checked
==============

The ECO levels have no clock tree stage, so their macro clock lead is
judged by sign-off's timing alone. The constraint compare reads both sets
on the grade's netlist at the slow corner, and sees neither a default that
the timer does not write nor a bound of another form left at its 120 MHz
value. The lead check takes the registers' mean arrival, not each read
capture register's.
