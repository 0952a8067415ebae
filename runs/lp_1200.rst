.. ============================================================================
.. lp_1200.rst - record of the release 3.1 runs, power recovery
.. ============================================================================

=============================================
Run record: release 3.1, power recovery
=============================================

Release 3.1 is release 3.0's die, pins and macro places with release 3.2's
function (release 2.2's with the copy of the clk-domain state read as zero in
a clk reset), an engine clock gate at the root of the clk tree, gated
registers and a leakage recovery stage after routing. Runs 71 to 87 were made
on release 2.2's function, runs 96 to 111 on release 3.2's (sections 10 and
11). Table 1 gives the runs, all made in the working build folder but runs
87, 102, 103, 108 and 111, in clean clones or scratch copies. The design and the checks are in the
Trierarch-GRD specification, section 18.

.. table:: Table 1. Runs of release 3.1

   ==== ============================================ ========== ============================================
   Run  Content                                      Wall time  Outcome
   ==== ============================================ ========== ============================================
   71   trial: synthesis, floorplan, grid, scan,     about      placed -2.5 ps at SS (ideal clocks), tree
        placement and clock tree at 4 threads,       15 min,    329.2 ps insertion and 48.4 ps skew over
        global route trial, and the power on the     16 min     9,609 sinks, +8.3 ps setup and +5.2 ps hold;
        tree-built database (make lp-trial-power)    power      45.25 mW workload, 1.91 mW idle
   72   routing at 8 threads, first with the rail-   4 min      5,798 router violations at the new rail-end
        end stacks as drawn, then mended             each       stacks, then none; +24.5 ps setup, +7.9 ps
                                                                hold (the layout tool's timer)
   73   leakage stage on a copy of release 3.0's     18.5 min   1.302 to 0.784 mW at SS on 3.0's workload
        routed database, 4 threads                              activity, no endpoint under its floor
   74   leakage stage and finish on release 3.1      about      1.427 to 0.754 mW at the timer's default
        (make lp-leakage lp-layout), 8 threads       20 min     activity; SLVT 22.19% to 9.87% of cells
   75   signoff run signoff/grd_engine_1200_lp.toml  41.3 min   29 passed, record failed (no row yet);
        on run 74's layout, 8 threads                           setup +10.2 ps SS, hold +7.8 ps FF,
                                                                44.41 mW, IR 1.42%
   76   power by group on the workload and at idle   about      44.47 mW on the workload, 1.315 mW at
        (make power-groups, release 3.1)             32 min     idle without the macros
   77   sign-off bench, coverage and mutants; idle   6 min,     16 of 16 runs, 96.2%; two survivors, both
        and wake bench with its bad inputs           9 min      failed by the idle and wake bench
   78   make ci in a clean clone with an empty HOME  26 min 3 s passed, beside run 79
   79   leakage stage and finish again with the      26 min     39,900 swaps, 0.755 mW at the default
        spares kept, 8 threads, and the spare,                  activity; spare, threshold and clock
        threshold and clock checks                              checks pass; sign-off not repeated
   80   tree stage trials on run 79's placed         3 to 7 min 13 trees; the layout with BUFx4f leaves
        database in a scratch folder, 4 and 8        each, 58   reached 353.8 ps insertion, over the
        threads; the layout with BUFx4f leaves and   min        limit; the one-at-a-time pass tried every
        every candidate of the leakage stage tried              candidate and kept 277 more
   81   make lp-layout with the chosen tree, 8       45 min     337.8 ps and 55.7 ps routed, 7,343 hold
        threads                                                 buffers, 0.664 mW at the default activity
   82   signoff run signoff/grd_engine_1200_lp.toml  33.1 min   29 passed, record failed (no row yet);
        on run 81's layout, 8 threads                           43.55 mW, leakage 0.757 mW, setup +6.6 ps
                                                                SS, hold +8.0 ps FF, IR 1.38%
   83   power by group (make power-groups)           about      43.64 mW on the workload, 1.051 mW at
                                                     20 min     idle without the macros
   84   make check-floorplan, check-clock and        2 min      pass; 337.8 ps and 55.7 ps at SS, 223.2
        check-vt on run 81's layout                             ps and 37.4 ps at FF, 9.00% SLVT
   85   make ci in five streams in a scratch copy    16 min     passed, beside a layout run
        with an empty build and HOME                 50 s
   86   make signoff in a fresh clone at the commit  stopped    layouts of 1.0 to 3.0 in 16 min, their final
        that changed its order, empty HOME and       after      DEFs those of run 64; 3.1's layout that of
        build folder, in three streams               about 3 h  run 81; own checks of 1.0 to 3.0 and 3.1
                                                                passed but handoff-3.1; sign-off runs of
                                                                1.0, 1.1 and 2.0 passed; stopped before 2.1
   87   make ci in a clean clone with an empty HOME  18 min     passed, beside run 86
        at the commit that mends the hand-off        47 s
        constraints
   96   sign-off bench on release 3.1's sources with 33 s       reset_clk fails with 5 errors: STATUS at
        release 3.2's bench, a scratch configuration            k+2 reads 0009, 000c, 000b (twice) and
        that names their design file                            0019 where 0008 is due
   97   sign-off lock, design, bench, coverage and   about      pass: 16 of 16 runs, 100% lines and
        mutants on release 3.2's sources with the    4 min      branches, 28 of 30 mutants (the same two
        units of rtl/lp, 8 threads                              survivors), 20 of 20 control
   98   idle and wake bench on the same sources,     about      pass with either reference: 59,185 edges,
        against release 2.2 and against release      3 min      0 mismatches; the four bad inputs fail
        3.2, with its four bad inputs                           with the text that each names
   99   make lp-layout from synthesis, 8 threads     15 min     +10.0 ps setup SS, +9.0 ps hold FF (layout
                                                     45 s       tool's timer), 341.7 and 58.3 ps, 8,325
                                                                hold buffers, 0 router violations
   100  signoff run signoff/grd_engine_1200_lp.toml  19 min     SIGNOFF PASS, 30 passed, five faults
        --record on run 99's layout, 8 threads       32 s       caught; 43.61 mW, leakage 0.775 mW, setup
                                                                +8.8 ps SS, hold +8.0 ps FF, IR 1.38%
   101  release 3.1's own checks and reports (make   about      all 20 pass; 43.71 mW on the workload and
        signoff's stream), one at a time, beside run 18 min     1.056 mW at idle by group; 61.73%
        100                                                     starting utilization; 9.29% SLVT
   102  make ci in a clean clone with an empty HOME  8 min 17 s passed, in six streams
        at the commit that builds release 3.1 on
        release 3.2's sources
   103  fresh clone beside the locked copy, empty    31 min     final DEFs of releases 3.0 and 3.1 byte for
        HOME and build: release 3.0's and 3.1's      27 s       byte run 99's build; SIGNOFF PASS, 31
        layouts, then signoff run signoff/grd_engine            passed, lock and record passing
        _1200_lp.toml, 8 threads
   104  the bench's random test at seeds 1 to 40 on  about      seeds 3, 7, 18 and 24 start a run of one
        release 3.1's RTL, and at seeds 1, 2, 3, 7,  1 min      plane and pass; with the fault, seeds 1
        18 and 24 with planes_done set on                       and 2 pass and the four stall
        plane_first >= plane_last
   105  sign-off bench of releases 1.0 and 3.2 with  31 s each  16 of 16 pass on each
        the same fault in rtl/grd_retire.sv, 4
        threads, in a scratch copy
   106  sign-off lock, design, bench, coverage and   3 min      pass: 16 of 16, 100% lines and branches,
        mutants with the extra run, 6 threads, in a  38 s       28 of 30 (survivors 12 and 21), 20 of 20
        scratch copy
   107  make lp-bench-one-plane and check-lp-one-    26 s       planes 156 to 156, BENCH PASS; both bad
        plane-cases                                             inputs fail with their text
   108  make ci-bench-4 with the fault, 4 threads,   2 min      coverage and mutants fail on the extra run
        in a scratch copy                            14 s       (engine stalled), bench 16 of 16
   109  signoff run ... --only faults, 4 threads,    3 min      6 of 6 faults caught
        in a scratch copy                            52 s
   110  signoff run signoff/grd_engine_1200_lp.toml  18 min     SIGNOFF PASS, 31 passed, 6 of 6 faults,
        on the layout built again (final DEF         20 s       record passing; 43.61 mW, leakage
        4152a1dd...), 8 threads                                 0.775 mW, setup +8.8 ps SS, hold +8.0 ps
   111  make ci in a clean clone with an empty HOME  10 min     passed, in six streams
        at the commit that adds the one-plane run    35 s
   ==== ============================================ ========== ============================================

1 Sources and cells
===================

Synthesis ran with release 2.0's settings and aim on release 2.2's sources
with the units of ``rtl/lp`` in their place. The netlist has 38,440 cells at
the first synthesis (release 3.0: 38,088), 43,184 after placement (42,831)
and 54,838 after routing (52,905), taps and fill left out. The clk registers
by clock net are in the specification, Table 20 (make clock-sinks): 102
registers stay on the free branch with no gate, where release 3.0 had 875 on
ungated clocks.

2 Trial before routing
======================

The trial took release 3.0's floorplan settings, bands, channels, pins, macro
places and spare grid (run 71). Table 2 gives its figures against release
3.0's placed trial (run 59).

.. table:: Table 2. Placed trial, releases 3.0 and 3.1 (runs 59 and 71)

   ========================================== ============== ==============
   Figure                                     3.0            3.1
   ========================================== ============== ==============
   starting utilization                       61.55%         61.80%
   utilization at placement (63% ceiling at   63.92%         64.09%
   the start)
   setup WNS at placement, SS, ideal clocks   -7.4 ps        -2.5 ps
   setup and hold at the tree stage           -7.2, +5.3 ps  +8.3, +5.2 ps
   clk insertion and skew, tree stage         284.3, 46.3 ps 329.2, 48.4 ps
   SLVT share at placement                    25.4%          31.3%
   global route overflow, placed database     24 tracks      151 tracks on
                                                             144 edges
   power on the workload, tree stage          n/a            45.25 mW
   power at idle without the macros           n/a            1.91 mW
   ========================================== ============== ==============

The engine gate's enable path, from engine_active's sources to the gate's
enable pin, had +263.2 ps of slack on the global route estimate, and the
grid_tready path no longer came first. The placed timing was within 5% of
the period (41.7 ps), so routing went ahead.

The trial read 45.25 mW on the workload, above the 44.7 mW at which the plan
asks for more recoverable power before routing. The cause that the split
showed was leakage, 1.49 mW at the tree stage against release 3.0's 1.30 mW
at sign-off, since the repair had raised the SLVT share to 31%, and the clk
tree behind the gate, 2.95 mW over 1,971 cells, of which about 800 are delay
cells of the balance rounds. The leakage stage was built for the first, and
it took leakage under release 3.0's. The delay cells were left as they are,
since the skew limit needs them. Global route overflow was six times release
3.0's, most of it in the slab band where the cell density rose to 0.571, and
detailed routing cleared it.

3 Power grid
============

The first routing left 5,798 violations (run 72), all at the new rail-end
stacks. 5,204 were M3 rectangle-only faults: the M3 pads of the two vias of a
stack form a cross, which the grid covers with an M3 patch on its own stacks.
198 were cut shorts and spacing where a new stack overlapped a part stack of
the grid 57 nm away, in the channel between the FIFO and table macros. The
stage now gives each new stack the grid's patch and takes out the overlapped
part stack, and the routing ended with no violation. The grid stage logs::

    rail_ends: 2912 cut rail ends, 297 given a stack on a strap that crosses near them, 2338 on 46 short straps
    rail_ends: 2635 stacks added, 297 rails lengthened, 198 overlapped grid vias replaced
    rail_ends: farthest cut end 0.392 um from a stack, 0 over 0.500 um

4 Leakage recovery
==================

The stage swapped 39,966 cells (run 74). Table 3 gives its report at the
timer's default activity, with which it works. The clock tree keeps its
2,236 SLVT cells and 0.379 mW.

.. table:: Table 3. Leakage at SS by kind before and after the stage, default activity, run 74 (mW)

   ============== ======== ======== ============================
   Kind           Before   After    Cells swapped
   ============== ======== ======== ============================
   clock tree     0.379    0.379    none
   registers      0.394    0.132    6,770
   hold buffers   0.022    0.004    7,993 to RVT
   logic          0.624    0.230    25,203
   spares         0.008    0.008    none (dont_touch)
   all            1.427    0.754    39,966
   SLVT share     22.19%   9.87%    of cells
   ============== ======== ======== ============================

The stage started with no setup endpoint under +10 ps at SS and 42 hold
endpoints under +10 ps, which kept their slack, and ended with setup at
+10.0 ps at SS, hold at +7.9 ps at FF and +15.0 ps at TT, and insertion at
333.1 ps, on the layout tool's timer. On the workload's activity the cells
leak 0.862 mW (run 76), over the 0.8 mW target. The clock tree's SLVT cells
hold half of what is left.

5 Second and third attempts
===========================

On the workload's activity the first layout's cells leaked 0.862 mW and the
engine drew 1.315 mW at idle (run 76). The split showed the causes. The clock
network held 2,236 SLVT cells and 0.42 mW of the sign-off leakage: 918 BUFx2
delay cells of the balance rounds, 206 BUFx12f roots of the trees below the
gates and 809 leaves. At idle 0.157 mW went to 89 delay cells on the free
branch, which toggles at every edge, since each of its seven branches had a
chain of 12 to 14 cells of its own.

The second attempt changed the tree. The free branch's branches now share one
chain ahead of the free-branch buffer, the balance rounds take HB4 and HB2
delay cells before BUFx2, and the trees below the gates take a BUFx6f root.
Thirteen trees were built on run 79's placed database and compared at the
tree stage, then routed where the choice was close (run 80). The leakage and
power of Table 4 are the clock network's at the tree stage, at the timer's
default activity with every clock running.

.. table:: Table 4. Tree stage trials, clock network (run 80)

   ===================================== ========== ========== ========== ==========
   Tree                                  Leakage    Power      Insertion  Routed
   ===================================== ========== ========== ========== ==========
   release 3.0's tree (run 79)           0.372 mW   7.08 mW    344.0 ps   333.2 ps
   shared chain, HB4 and BUFx2           0.361 mW   6.75 mW    343.4 ps   n/a
   and BUFx4f leaves                     0.340 mW   6.78 mW    352.5 ps   n/a
   and BUFx6f roots, BUFx4f leaves       0.275 mW   6.10 mW    349.9 ps   353.8 ps
   and BUFx6f roots                      0.301 mW   6.26 mW    349.4 ps   347.9 ps
   and BUFx6f roots, HB2 (chosen)        0.285 mW   5.77 mW    338.7 ps   337.8 ps
   ===================================== ========== ========== ========== ==========

HB4 delay cells at a step of 48 ps overtook the latest branch and raised the
insertion to 386 ps, so each step is now longer than its cell's delay. A
larger cluster, a higher slew aim and BUFx16f in the H-tree each made the
tree later. The BUFx4f leaves read 349.9 ps at the tree stage but 353.8 ps
after routing, over the 350 ps limit, since the weaker leaves meet more wire
resistance than the estimate gives. The chosen tree keeps the builder's own
leaves. Its tree stage log reads::

    cts: 2 delay cells ahead of clock_free_root, clk insertion 348.1 ps  skew 143.7 ps over 9609 sinks
    cts: balanced, clk insertion 338.7 ps  skew 48.2 ps over 9609 sinks

The third attempt was on the leakage stage. Its one-at-a-time pass had left
8,615 cells untried, those whose slack did not cover a share of their delay,
while it kept 95% and 85% of the cells it tried. On run 80's layout the pass
tried every cell over the floor: it kept 5,717 of 9,010 SLVT cells and 9,301
of 16,534 LVT cells, and the cells other than the clock network leaked
0.385 mW after it against 0.376 mW in run 79. The pass gained nothing that the
different start does not explain and took 10 minutes more, so the shares
were kept.

Run 81 is the layout with the chosen tree. The stage swapped 38,863 cells,
and Table 5 gives its report at the default activity.

.. table:: Table 5. Leakage at SS by kind before and after the stage, default activity, run 81 (mW)

   ============== ======== ======== ============================
   Kind           Before   After    Cells swapped
   ============== ======== ======== ============================
   clock tree     0.290    0.290    none, 1,846 SLVT cells
   registers      0.397    0.141    6,506
   hold buffers   0.019    0.004    6,893 to RVT
   logic          0.614    0.220    25,464
   spares         0.009    0.009    none
   all            1.329    0.664    38,863
   SLVT share     21.17%   9.00%    of cells
   ============== ======== ======== ============================

Run 81's final DEF was drawn with the finish stage's picture commands at 0.26
um a pixel. Hold repair left 7,343 hold buffers, against 7,558 in release 3.0 and 8,520
in run 79. The routed insertion is 337.8 ps and the skew 55.7 ps at SS, and
the stage ended with setup at +10.0 ps at SS and hold at +7.8 ps at FF and
+16.2 ps at TT on the layout tool's timer.

6 Sign-off
==========

The sign-off command on run 81's layout passed 29 checks and failed only the
record, since runs/signoff.csv holds no row of release 3.1 until make signoff
records one (run 82, 33.1 minutes at 8 threads, beside other runs). It gave::

    PASS  frozen       3 of 3 items passed, 464 s
    PASS  slack        36 of 36 items passed, 581 s
    PASS  power        4 of 4 items passed, 1574 s
    PASS  ir           2 of 2 items passed, 1852 s
    PASS  gatesim      24 of 24 items passed, 1907 s
    PASS  mutants      2 of 2 items passed, 1959 s
    PASS  goals        3 of 3 items passed, 0 s
    ERROR record       0 of 1 items passed, 0 s
    SIGNOFF FAIL grd_engine_1200_lp (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt, levels, faults

Table 6 gives its figures against release 3.0's release run and the first
layout's sign-off run (run 75).

.. table:: Table 6. Sign-off figures of releases 3.0 and 3.1 (runs 65, 75 and 82)

   ==================================== ============== ============== ==============
   Figure                               3.0            3.1, run 75    3.1, run 82
   ==================================== ============== ============== ==============
   power on the workload at SS          46.85 mW       44.41 mW       43.55 mW
   leakage of the cells at SS           1.30 mW        0.86 mW        0.76 mW
   setup at SS, hold at FF              +2.3, +7.6 ps  +10.2, +7.8 ps +6.6, +8.0 ps
   IR drop, worst rail                  2.35%          1.42%          1.38%
   cells (sign-off count), placed       38,058, 52,905 38,410, 54,838 38,410, 53,247
   workload rate, coverage              96.2%, 100%    96.2%, 100%    96.2%, 100%
   mutants caught, all and control      30 of 30, 100% 93.3%, 100%    93.3%, 100%
   gate-level runs                      24 of 24       24 of 24       24 of 24
   die area                             19,745 um2     19,745 um2     19,745 um2
   ==================================== ============== ============== ==============

The worst setup path at SS is grid_tready into u_retire.grid_tuser[7], at
+6.6 ps. It holds release 3.0's +2.3 ps but misses the aim of +10 ps: the
leakage stage keeps every endpoint at +10 ps on the layout tool's timer,
which reads this port path 3.4 ps later than the sign-off command does. In
run 75 the two timers agreed within 0.2 ps. The two surviving mutants (the
engine gate's test enable tied to 1, and bank 3 left out of the slab's term)
change no port, and the idle and wake bench fails on each (run 77).

The first layout's sign-off run (run 75) was on run 74's layout, whose
leakage stage had taken the 66 spare flops to RVT against the spare
inventory. The stage now keeps every spare (run 79), and runs 81 and 82 are
made with it.

7 Power
=======

Run 76 split the first layout's power as run 66 split release 3.0's, and
run 83 split run 81's. The integration notes, section 8.1, give every group.
Table 7 gives the groups that changed.

.. table:: Table 7. Power at SS by group, runs 66, 76 and 83 (mW)

   ==================================== ========== ========== ==========
   Figure                               3.0        3.1        3.1
                                        run 66     run 76     run 83
   ==================================== ========== ========== ==========
   workload, with the macros            46.92      44.47      43.64
   idle, without the macros             4.84       1.315      1.051
   clk tree ahead of the gates, idle    2.66       0.345      0.213
   leakage on the workload              1.30       0.862      0.756
   leakage at idle                      1.23       0.850      0.719
   ==================================== ========== ========== ==========

At idle the tree ahead of the gates falls from 110 cells to 46, since the
free branch's seven chains of 12 to 14 BUFx2 became one chain of two HB4, and
leakage falls with the tree's smaller cells. The idle figure is now under
the 1.3 mW target.

8 Make signoff
==============

make signoff now runs in three streams once the layouts of releases 1.0 to
3.0 are built: the sign-off runs one at a time, the own checks of releases
1.0 to 3.0, and release 3.1's layout with its own checks and the reports.
Run 86 ran it in a fresh clone with an empty HOME and build folder. Its
times, from the start at 00:45:

* patched copies, release 1.0's floorplan and the layouts of releases 1.0 to
  3.0 in two streams: 16 minutes. Their six final DEFs are byte for byte
  those of run 64's build, the release run of release 3.0.
* release 3.1's layout: 29 minutes, its final DEF byte for byte run 81's.
  Its own checks, the power split (43.643 and 1.051 mW, as run 83) and the
  rail report followed in about 30 minutes. handoff-3.1 failed: the hand-off
  constraints follow the clock from its port through buffers to an ungated
  register, and release 3.1's free branch now starts with two HB4 delay
  cells. The script now follows delay cells too, and make handoff-3.1 passes
  on run 81's layout.
* the own checks of releases 1.0 to 3.0: every one passed, and the last
  ended about 1 h 15 min after the layouts.
* the sign-off runs: releases 1.0, 1.1 and 2.0 gave SIGNOFF PASS in 29, 30
  and 43 minutes, each about twice their earlier time while the other two
  streams and a make ci ran beside them. Their rows left runs/signoff.csv
  byte for byte as committed.

The lock check was not applicable in the first two sign-off runs, because
the clone was not yet beside the locked copy, and passed in the third. The run was stopped after
release 2.0's sign-off run, so it gives no row of release 3.1 and no whole
time. A sign-off run alone took 13 to 24 minutes for the earlier releases
(runs 28 to 30, 47, 57 and 61) and 33 minutes for release 3.1 (run 82), so
the order of run 86 should end within the 5-hour bound, which a whole run
must still show. The make ci of run 87 took 18 min 47 s beside it.

9 What failed on the way
========================

* The first free branch, one buffer driving both the control unit's gates
  and the free registers, nested branch heads, and the delay rounds ran the
  insertion to 1,252 ps. The gates and the registers of each tap region now
  hang apart.
* make ci failed at release 3.1's floorplan, which read release 3.0's final
  DEF for the macro places, since make ci routes no layout. It now reads
  release 3.0's grid DEF, whose macro places and pins are the same.
* The leakage stage swapped the 66 spare flops to RVT, which the spare
  inventory check caught on run 74's layout. The stage now leaves spares
  alone (run 79).
* The spare distance check named release 3.0's one skid gate, which release
  3.1 splits in eight. It now takes the first part's gate for release 3.1.
* Setting the leakage stage's values in the release's settings file reruns
  every stage of the release, since the file is an input of each.
* HB4 delay cells at a 48 ps step, BUFx4f leaves, larger clusters, a higher
  slew aim and BUFx16f in the H-tree each made the tree later (run 80).
* The leakage stage's pass over every candidate gained nothing (run 80).
* make signoff failed at handoff-3.1 on the new tree's delay cells (run 86).

10 Release 3.2's mend
=====================

Runs 71 to 87 built release 3.1 on release 3.0's sources, release 2.2's
patched ring without release 3.2's mend (Trierarch-GRD specification,
section 19). Its ring therefore took running, stopping, ready and late into
the STATUS read value from the copy of the clk-domain state unmasked beside
clk_in_reset, and a READ of STATUS whose data word passed at the third
ring_clk edge after rst_n fell returned them beside clk_reset. Its bench had
no case at that edge. With release 3.2's bench on release 3.1's sources, the
reset_clk run failed with five errors (run 96)::

    STATUS at k+2, running set, slot 1: READ 02 with its data word at ring_clk edge k+2 (rst_n fell 2.619 ns before k) answered 0001 with data 0009, expected 0001 with 0008
    STATUS at k+2, late set, slot 1: READ 02 with its data word at ring_clk edge k+2 (rst_n fell 2.652 ns before k) answered 0001 with data 0019, expected 0001 with 0008

Release 3.1 now takes release 3.2's patched copy of the sources, release
2.2's with release 3.2's RTL and bench patches, and the units of ``rtl/lp``
in place of their namesakes. Its sign-off configuration runs release 3.2's
five faults through its own design file. The idle and wake bench compares it
in lock step against release 3.2's RTL. Against release 2.2's it passed as
well (run 98), since its reads in a clk reset come 40 ns after rst_n falls,
long after the copy has cleared.

The layout was made again from synthesis with the same settings (run 99).
Table 8 gives its figures against run 81's, on the layout tool's timer and
the project's checks, and Table 9 the leakage stage's report.

.. table:: Table 8. Layouts of release 3.1 before and after the mend (runs 81, 99 and 101)

   ========================================== ============== ==============
   Figure                                     run 81         run 99
   ========================================== ============== ==============
   cells at synthesis (sign-off count)        38,410         38,366
   starting utilization                       61.80%         61.73%
   cells after routing                        53,247         54,216
   hold buffers                               7,343          8,325
   setup at SS, hold at FF, layout tool       +10.0, +7.8 ps +10.0, +9.0 ps
   clk insertion and skew at SS               337.8, 55.7 ps 341.7, 58.3 ps
   clk insertion and skew at FF               223.2, 37.4 ps 220.2, 34.2 ps
   SLVT share of cells                        9.00%          9.29%
   leakage at the default activity, end       0.664 mW       0.679 mW
   ========================================== ============== ==============

.. table:: Table 9. Leakage at SS by kind before and after the stage, default activity, run 99 (mW)

   ============== ======== ======== ============================
   Kind           Before   After    Cells swapped
   ============== ======== ======== ============================
   clock tree     0.293    0.293    none, 1,872 SLVT cells
   registers      0.385    0.140    6,359
   hold buffers   0.021    0.004    7,883, 7,880 of them to RVT
   logic          0.609    0.233    24,797
   spares         0.009    0.009    none
   all            1.317    0.679    39,039
   SLVT share     20.93%   9.29%    of cells
   ============== ======== ======== ============================

The mend adds a mask on the copy's reads, a few gates in the ring domain, so
the netlist differs little, but placement, the tree and hold repair start
from a different netlist: hold repair left 982 more buffers than in run 81,
as run 79 had left 1,177 more. runs/lp_1200.png is run 99's final DEF, drawn
by the finish stage and scaled to 802 pixels across.

The sign-off command on run 99's layout gave SIGNOFF PASS and recorded
release 3.1's first row in runs/signoff.csv (run 100, 19 min 32 s at 8
threads, beside run 101)::

    PASS  slack        36 of 36 items passed, 202 s
    PASS  ir           2 of 2 items passed, 871 s
    PASS  mutants      2 of 2 items passed, 976 s
    PASS  gatesim      24 of 24 items passed, 990 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  faults       5 of 5 items passed, 173 s
    SIGNOFF PASS grd_engine_1200_lp: 30 passed; not applicable: antenna, rebuilt, levels, record

Table 10 gives its figures against run 82's.

.. table:: Table 10. Sign-off figures of release 3.1 before and after the mend (runs 82 and 100)

   ==================================== ============== ==============
   Figure                               run 82         run 100
   ==================================== ============== ==============
   power on the workload at SS          43.55 mW       43.61 mW
   leakage of the cells at SS           0.757 mW       0.775 mW
   setup at SS, hold at FF              +6.6, +8.0 ps  +8.8, +8.0 ps
   setup in shift at SS                 +444.6 ps      +413.3 ps
   IR drop, worst rail                  1.38%          1.38%
   cells placed                         53,247         54,216
   workload rate, coverage              96.2%, 100%    96.2%, 100%
   mutants caught, all and control      93.3%, 100%    93.3%, 100%
   gate-level runs, faults              24 of 24, n/a  24 of 24, 5 of 5
   ==================================== ============== ==============

Run 103 rebuilt release 3.0's layout and then release 3.1's in a fresh
clone beside the locked copy, with an empty HOME and build folder: both final
DEFs were byte for byte those of the working build (sha256 8db2bd10... and
4152a1dd...), release 3.1's layout took 13 minutes, and the sign-off command
on it gave SIGNOFF PASS with 31 checks passed, the lock and the record
against run 100's row among them, in 14.5 minutes.

The worst setup path at SS is grid_tready into u_retire.skid_user[2], at
+8.8 ps, 1.2 ps under the layout tool's +10.0 ps. The two surviving mutants
are those of run 82, the engine gate's test enable tied to 1 and bank 3 left
out of the slab's term. The own checks and reports of make signoff's third
stream all passed on run 99's layout (run 101). The power split gave
43.71 mW on the workload and 1.056 mW at idle without the macros, of which
0.743 mW is leakage; release 3.0's split repeated run 66's 46.92 mW.

11 One-plane run
================

A retire unit that sets planes_done at the start of a run whose first and last
planes are equal (``plane_first >= plane_last`` for ``plane_first >
plane_last`` in rtl/lp/grd_retire.sv) retires no plane of such a run. The
design file's twelve runs, as many as the sign-off command allows, start runs
of 3 to 256 planes, and runs whose first plane is above the last, but none of
one plane, so they pass with that fault. The random test draws each
run's last plane 0 to 15 planes above its first; of seeds 1 to 40, four start
a run of one plane (run 104)::

    1: 51 to 62;3 to 9;42 to 55; BENCH PASS
    2: 174 to 182;71 to 70;10 to 25; BENCH PASS
    3: 157 to 166;156 to 156;129 to 130; BENCH PASS
    7: 97 to 98;55 to 60;143 to 143; BENCH PASS
    18: 95 to 95;238 to 250;154 to 155; BENCH PASS
    24: 193 to 200;141 to 156;47 to 47; BENCH PASS

With the fault, seeds 1 and 2 pass and seeds 3, 7, 18 and 24 stop on the
bench's stall check::

    seed 3: ERROR at 18982.821 ns: no sample or grid beat for 6000 cycles|BENCH FAIL: engine stalled in test random|

Release 3.1's sign-off configuration names seed 3, the first past the design
file's seeds, as an extra bench of the same top, so that coverage and mutants
run it; with it, they give the figures of run 97 (run 106). make
lp-bench-one-plane runs it alone and fails unless it starts a run of one plane
and ends in BENCH PASS (run 107)::

    one-plane run +test=random +seed=3: [11867.690 ns] run started, planes 156 to 156, 3 runs in all
      1156 samples accepted, 8 tiles, 54 late, 960 grid beats (30 planes), 32 BUSY answers
    one-plane run +test=random +seed=3: BENCH PASS
    one_plane_no_single: one-plane run +test=random +seed=1: FAIL it starts no run of one plane in its 3 runs
    fault_lp_one_plane: one-plane run +test=random +seed=3: FAIL the run ended 'BENCH FAIL: engine stalled in test random'

With the fault in a scratch copy, release 3.1's stream of make ci fails
(run 108)::

    ERROR coverage     1 of 2 items passed, 90 s
            error run: run test=random,seed=3 of grd_tb does not pass: BENCH FAIL: engine stalled in test random, ...
    PASS  bench        16 of 16 items passed, 115 s
    ERROR mutants      0 of 1 items passed, 131 s
            error run: with no mutant on, run test=random,seed=3 of grd_tb does not pass on the RTL as Yosys reads it: ...

The fault is the configuration's sixth (lp_one_plane), caught by make
lp-bench-one-plane (run 109). Releases 3.0 and 3.1 were laid out again in the
working build, whose final DEFs came out byte for byte those of runs 99 and
103 (sha256 8db2bd10... and 4152a1dd...), and the sign-off command on release
3.1's gave SIGNOFF PASS with the record passing (run 110, 18 min 20 s at 8
threads)::

    PASS  bench        16 of 16 items passed, 633 s
    PASS  mutants      2 of 2 items passed, 962 s
    PASS  faults       6 of 6 items passed, 128 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS grd_engine_1200_lp: 31 passed; not applicable: antenna, rebuilt, levels

Its figures are run 100's: 43.61 mW, 0.775 mW of leakage, +8.8 ps of setup at
SS and +8.0 ps of hold at FF, IR drop 1.38%, 28 of 30 mutants with the same
two survivors. The bench item count stays 16, since sign-off's bench check
runs the design file's runs alone. The same fault in rtl/grd_retire.sv, the
retire unit of releases 1.0 to 3.0 and 3.2, passes the sign-off bench of
releases 1.0 and 3.2 (run 105), whose configurations add no run.

12 Weaknesses
=============

* Setup at SS is +8.8 ps at sign-off (run 100), under the aim of +10 ps,
  since the leakage stage's floor is read on the layout tool's timer.
* Insertion is 341.7 ps (run 101) against the plan's 330 ps and the limit of
  350 ps.
* Hold repair leaves 8,325 hold buffers (run 99), against release 3.0's
  7,558, and the count moved by about 1,000 between layouts that differ
  little.
* The leakage stage judges each endpoint's worst path per scene, and took
  11 minutes of run 99's 16.
* The two surviving mutants are answered by the idle and wake bench, not by
  the sign-off bench, so the mutant figure is 93.3% where release 3.0 had
  30 of 30.
* make signoff has not run to its end over all releases, so release 3.1's row
  in runs/signoff.csv comes from a sign-off run in the working build
  (run 100), matched by a run in a fresh clone (run 103), and release 3.1
  has no release run.
* The one-plane run is a seed of the random test, the only input that the
  locked bench takes beside the test's name: a change to the bench's draws
  could move it off a run of one plane, which make lp-bench-one-plane then
  reports. Sign-off's bench check does not run it, and at a release its
  coverage and mutants do not count it.
* The benches of releases 1.0 to 3.0 and 3.2 start no run of one plane (run
  105).
