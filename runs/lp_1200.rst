.. ============================================================================
.. lp_1200.rst - record of the release 3.1 runs, power recovery
.. ============================================================================

=============================================
Run record: release 3.1, power recovery
=============================================

Release 3.1 is release 3.0's die, pins and macro places with release 2.2's
function, an engine clock gate at the root of the clk tree, gated registers
and a leakage recovery stage after routing. Table 1 gives the runs, all made
in the working build folder. The design and the checks are in the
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

5 Sign-off
==========

The sign-off command on run 74's layout passed 29 checks and failed only the
record, since runs/signoff.csv holds no row of release 3.1 until make signoff
records one (run 75, 41.3 minutes at 8 threads, beside make ci). It gave::

    PASS  frozen       3 of 3 items passed, 581 s
    PASS  slack        36 of 36 items passed, 651 s
    PASS  power        4 of 4 items passed, 1698 s
    PASS  ir           2 of 2 items passed, 2177 s
    PASS  gatesim      24 of 24 items passed, 2430 s
    PASS  mutants      2 of 2 items passed, 2458 s
    PASS  goals        3 of 3 items passed, 0 s
    ERROR record       0 of 1 items passed, 0 s
    SIGNOFF FAIL grd_engine_1200_lp (not signed off): 29 passed; failed: record

Table 4 gives its figures against release 3.0's release run.

.. table:: Table 4. Sign-off figures of releases 3.0 and 3.1 (runs 65 and 75)

   ==================================== ============== ==============
   Figure                               3.0            3.1
   ==================================== ============== ==============
   power on the workload at SS          46.85 mW       44.41 mW
   leakage of the cells at SS           1.30 mW        0.86 mW
   setup at SS, hold at FF              +2.3, +7.6 ps  +10.2, +7.8 ps
   IR drop, worst rail                  2.35%          1.42%
   cells (sign-off count), placed       38,058, 52,905 38,410, 54,838
   workload rate, coverage              96.2%, 100%    96.2%, 100%
   mutants caught, all and control      30 of 30, 100% 93.3%, 100%
   gate-level runs                      24 of 24       24 of 24
   die area                             19,745 um2     19,745 um2
   ==================================== ============== ==============

The worst setup path at SS is no longer grid_tready into the skid register's
gate. With eight gates, each under a shallower subtree, that enable has
+24.5 ps on the layout tool's timer after routing, and the worst endpoint is
held at +10 ps by the leakage stage's floor. The two surviving mutants (the
engine gate's test enable tied to 1, and bank 3 left out of the slab's term)
change no port, and the idle and wake bench fails on each (run 77). The IR
drop fell with the power and with the stacks at the rail ends. The project's
own checks on run 74's layout passed but one: floorplan, clock (333.1 ps and
52.5 ps at SS over 9,609 sinks), threshold (9.87% SLVT), sources, stack,
hand-off, routed scan, spare distance and area and their bad inputs, pins
against release 3.0's final DEF, rail ends, clock-net counts, the leakage
stage's bad inputs and the four-state runs (run 77). The spare inventory
check failed: the leakage stage had taken the 66 spare flops to RVT, since
only dont_touch cells were kept, and the inventory lists them at LVT. The
stage now keeps every spare. Run 79 made the stage and the finish again with
it: the spare inventory check then passes, 39,900 cells are swapped and the
cells leak 0.755 mW at the default activity (0.754 mW in run 74), with the
same timing, threshold share and clock. The sign-off run and the power split
were not made again on run 79's layout.

6 Power
=======

Run 76 split release 3.1's power as run 66 split release 3.0's (the
integration notes, section 8.1, give both). On the workload the session reads
44.47 mW against release 3.0's 46.92 mW, and at idle without the macros
1.315 mW against 4.84 mW. The idle figure misses the 1.3 mW target by
0.015 mW, and its leakage of 0.850 mW is 65% of it.

7 What failed on the way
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

8 Weaknesses
============

* Leakage on the workload's activity is 0.862 mW against the 0.8 mW target,
  and idle 1.315 mW against 1.3 mW, after one attempt (run 74). About half of
  the leakage left is the clock tree's SLVT cells, and the one-at-a-time pass
  tried 11,120 of its 16,916 candidates.
* Hold repair ran with release 3.0's hold cells. A trial on release 3.0's
  tree-built database gave about the same count with any set of hold cells.
* The leakage stage judges each endpoint's worst path per scene, and takes
  about 20 minutes.
* The sign-off figures are those of run 74's layout, before the leakage stage
  kept the spare flops. Run 79's layout passes the spare inventory but was
  not signed off.
* make signoff over seven releases was not run, and its time is not known.
* The two surviving mutants are answered by the idle and wake bench, not by
  the sign-off bench, so the mutant figure is 93.3% where release 3.0 had
  30 of 30.
