.. ============================================================================
.. runs.rst - table of the layout and sign-off runs of grd_engine
.. ============================================================================

==================
Trierarch-GRD runs
==================

Table 1 lists the runs that decided something. Slacks are the worst over all
endpoints at SS (setup) and FF (hold) in both modes, in ps; TNS was 0 wherever
the slack is positive. Area is the standard-cell area without fill, taps and
macros. The records beside this file give the details.

.. table:: Table 1. Runs

   ==== ====================== ======= ========= ===== ====== ======== ===== =========== ==================================
   Run  Stage reached          L       WNS (ps)  TNS   Hold   Overflow DRC   Area (um2)  Record
   ==== ====================== ======= ========= ===== ====== ======== ===== =========== ==================================
   1    synthesis              4, 8    +2, 0     0     n/a    n/a      n/a   9,758 (*)   lanes_choice.rst
   2    global placement       4       +45.6     0     n/a    0        n/a   n/a         lanes_choice.rst
   3    detailed route         4       +10.9     0     +6.6   0        1     6,549.6     lanes_choice.rst
   4    global placement       8       +31.0     0     n/a    n/a      n/a   7,165.2 (t) lanes_choice.rst
   5    detailed route         8       +34.9     0     +8.6   0        1     7,727.6     first_signoff.rst
   6    detailed route, gap    8       +36.2     0     +7.5   0        0     7,716.8     first_signoff.rst
   7    whole sign-off, FAIL   8       +45.8     0     +7.4   0        0     7,716.8     first_signoff.rst
   8    whole sign-off, PASS   8       +45.8     0     +7.4   0        0     7,716.8     first_signoff.rst
   9    make signoff, FAIL     8       n/a       n/a   n/a    0        0     7,716.8     clean_signoff.rst
   10   make signoff, FAIL     8       +45.8     0     +7.4   0        0     7,716.8     clean_signoff.rst
   11   make signoff, PASS     8       +45.8     0     +7.4   0        0     7,716.8     clean_signoff.rst
   12   make signoff, PASS     8       +45.8     0     +7.4   0        0     7,716.8     closure.rst
   13   make signoff, PASS     8       +49.2     0     +7.6   0        0     7,693.4     closure.rst
   14   route, slack check     8       +47.9     0     +9.9   0        n/a   n/a         closure.rst
   15   make signoff, PASS     8       +49.2     0     +7.6   0        0     7,693.4     release.rst
   16   release sign-off, PASS 8       +49.2     0     +7.6   0        0     7,693.4     release.rst
   17   ECO sign-off, ERROR    8       n/a       n/a   n/a    0        n/a   7,699.4     eco_drop_clear.rst
   18   ECO sign-off, partial  8       +49.2     0     +7.6   0        0     7,699.4     eco_drop_clear.rst
   19   make signoff, FAIL     8       +49.2     0     +7.6   0        0     7,699.4     eco_drop_clear.rst
   20   make signoff, PASS     8       +49.2     0     +7.6   0        0     7,699.4     eco_drop_clear.rst
   21   release sign-off, PASS 8       +49.2     0     +7.6   0        0     7,699.4     eco_drop_clear.rst
   22   synthesis, 0.833 ns    8       n/a       n/a   n/a    n/a      n/a   6,060 (s)   grade_1200.rst
   23   whole sign-off, FAIL   8       +8.2      0     +8.3   0        0     7,897.8     grade_1200.rst
   24   whole sign-off, OPEN   8       +23.1     0     +7.9   0        0     7,930.1     grade_1200.rst
   25   make signoff, OPEN     8       +23.1     0     +7.9   0        0     7,930.1     grade_1200.rst
   26   release sign-off, FAIL 8       +23.1     0     +7.9   0        0     7,930.1     grade_1200.rst
   27   testbench runs, RTL    8       n/a       n/a   n/a    n/a      n/a   n/a         grade_1200.rst
   28   whole sign-off, PASS   8       +23.1     0     +7.9   0        0     7,930.1     grade_1200.rst
   29   whole sign-off, PASS   8       +49.2     0     +7.6   0        0     7,699.4     grade_1200.rst
   30   whole sign-off, PASS   8       +49.2     0     +7.6   0        0     7,693.4     grade_1200.rst
   31   make ci, PASS          8       n/a       n/a   n/a    n/a      n/a   n/a         grade_1200.rst
   32   make signoff, PASS     8       +23.1     0     +7.9   0        0     7,930.1     grade_1200.rst
   33   make ci, PASS          8       n/a       n/a   n/a    n/a      n/a   n/a         grade_1200.rst
   34   bench bad inputs       8       n/a       n/a   n/a    n/a      n/a   n/a         grade_1200.rst
   35   make ci, PASS          8       n/a       n/a   n/a    n/a      n/a   n/a         grade_1200.rst
   36   make signoff, PASS     8       +23.1     0     +7.9   0        0     7,930.1     grade_1200.rst
   37   release sign-off, PASS 8       +23.1     0     +7.9   0        0     7,930.1     grade_1200.rst
   38   release sign-off, PASS 8       +49.2     0     +7.6   0        0     7,693.4     grade_1200.rst
   39   release sign-off, PASS 8       +49.2     0     +7.6   0        0     7,699.4     grade_1200.rst
   40   make ci, PASS          8       n/a       n/a   n/a    n/a      n/a   n/a         grade_1200.rst
   41   spare layout, route    8       +16.2     0     +7.2   0        0     n/a         spares_1200.rst
   42   whole sign-off, FAIL   8       +20.2     0     +5.4   0        0     7,963.2     spares_1200.rst
   43   spare trial, PASS      4       +2.3      0     n/a    0        0     n/a         spares_1200.rst
   44   spare checks, PASS     4       n/a       n/a   n/a    n/a      n/a   n/a         spares_1200.rst
   45   make ci, PASS          8       n/a       n/a   n/a    n/a      n/a   n/a         spares_1200.rst
   46   make signoff, PASS     8       +20.2     0     +5.4   0        0     7,963.2     spares_1200.rst
   47   release sign-off, PASS 8       +20.2     0     +5.4   0        0     7,963.2     spares_1200.rst
   48   ECO stage, route       8       n/a       n/a   n/a    0        0     n/a         dropped_1200.rst
   49   frozen and slack, PASS 4       +20.2     0     +5.5   0        n/a   n/a         dropped_1200.rst
   50   equivalence, PASS      4       n/a       n/a   n/a    n/a      n/a   n/a         dropped_1200.rst
   51   layout checks, FAIL    8       +20.2     0     +5.5   0        0     7,963.2     dropped_1200.rst
   52   bench and faults, PASS 4       n/a       n/a   n/a    n/a      n/a   n/a         dropped_1200.rst
   53   own checks, PASS       4       n/a       n/a   n/a    n/a      n/a   n/a         dropped_1200.rst
   54   gate-level runs, PASS  6       n/a       n/a   n/a    n/a      n/a   n/a         dropped_1200.rst
   55   make ci, PASS          8       n/a       n/a   n/a    n/a      n/a   n/a         dropped_1200.rst
   56   make signoff, PASS     8       +20.2     0     +5.5   0        0     7,963.2     dropped_1200.rst
   57   release sign-off, PASS 8       +20.2     0     +5.5   0        0     7,963.2     dropped_1200.rst
   58   detailed route         8       -0.0      0     +7.1   0        0     7,972.3     compact_1200.rst
   59   global route trial     8       -6.4      -44   n/a    0        n/a   n/a         compact_1200.rst
   60   IR trial, placed       4       n/a       n/a   n/a    n/a      n/a   n/a         compact_1200.rst
   61   whole sign-off, FAIL   8       +2.3      0     +7.6   0        0     7,972.3     compact_1200.rst
   62   own checks, PASS       8       n/a       n/a   n/a    n/a      n/a   n/a         compact_1200.rst
   63   make ci, PASS          8       n/a       n/a   n/a    n/a      n/a   n/a         compact_1200.rst
   64   make signoff, PASS     8       +2.3      0     +7.6   0        0     7,972.3     compact_1200.rst
   65   release sign-off, PASS 8       +2.3      0     +7.6   0        0     7,972.3     compact_1200.rst
   66   power by group         8       n/a       n/a   n/a    n/a      n/a   n/a         power_rails.rst
   67   power against sign-off 8       n/a       n/a   n/a    n/a      n/a   n/a         power_rails.rst
   68   rail channels          8       n/a       n/a   n/a    n/a      n/a   n/a         power_rails.rst
   69   IR trial mended        8       n/a       n/a   n/a    n/a      n/a   n/a         power_rails.rst
   70   make ci, PASS          8       n/a       n/a   n/a    n/a      n/a   n/a         power_rails.rst
   71   3.1 trial, tree stage  4       +8.3      0     +5.2   n/a      n/a   n/a         lp_1200.rst
   72   3.1 detailed route     8       +24.5     0     +7.9   0        0     n/a         lp_1200.rst
   73   leakage stage on 3.0   4       +0.0      0     +7.1   0        n/a   7,972.3     lp_1200.rst
   74   3.1 leakage, finish    8       +10.0     0     +7.9   0        n/a   8,181.6     lp_1200.rst
   75   whole sign-off, FAIL   8       +10.2     0     +7.8   0        0     8,181.6     lp_1200.rst
   76   power by group, 3.1    4       n/a       n/a   n/a    n/a      n/a   n/a         lp_1200.rst
   77   3.1 bench, own checks  4       n/a       n/a   n/a    n/a      n/a   n/a         lp_1200.rst
   78   make ci, PASS          8       n/a       n/a   n/a    n/a      n/a   n/a         lp_1200.rst
   79   3.1 leakage again      8       +10.0     0     +7.9   0        n/a   8,181.6     lp_1200.rst
   80   3.1 tree trials        4, 8    +10.0     0     +9.8   0        0     8,137.6     lp_1200.rst
   81   3.1 layout, new tree   8       +10.0     0     +7.8   0        0     8,057.8     lp_1200.rst
   82   whole sign-off, FAIL   8       +6.6      0     +8.0   0        0     8,057.8     lp_1200.rst
   83   power by group, 3.1    4       n/a       n/a   n/a    n/a      n/a   n/a         lp_1200.rst
   84   3.1 clock, vt, floor   4       n/a       n/a   n/a    n/a      n/a   n/a         lp_1200.rst
   85   make ci, PASS          8       n/a       n/a   n/a    n/a      n/a   n/a         lp_1200.rst
   86   make signoff, stopped  8       n/a       n/a   n/a    n/a      n/a   n/a         lp_1200.rst
   87   make ci, PASS          8       n/a       n/a   n/a    n/a      n/a   n/a         lp_1200.rst
   88   3.2 ECO on 3.0         8       n/a       n/a   n/a    n/a      n/a   7,972.3     masked_1200.rst
   89   3.2 own checks         8       n/a       n/a   n/a    n/a      n/a   n/a         masked_1200.rst
   90   partial sign-off       8       +2.3      0     +7.6   0        0     7,972.3     masked_1200.rst
   91   3.2 bench and faults   8       n/a       n/a   n/a    n/a      n/a   n/a         masked_1200.rst
   92   partial sign-off       8       n/a       n/a   n/a    n/a      n/a   n/a         masked_1200.rst
   93   whole sign-off, PASS   8       +2.3      0     +7.6   0        0     7,972.3     masked_1200.rst
   94   release sign-off, PASS 8       +2.3      0     +7.6   0        0     7,972.3     masked_1200.rst
   95   make ci, PASS          8       n/a       n/a   n/a    n/a      n/a   n/a         masked_1200.rst
   96   3.1 bench, old sources 8       n/a       n/a   n/a    n/a      n/a   n/a         lp_1200.rst
   97   3.1 bench and mutants  8       n/a       n/a   n/a    n/a      n/a   n/a         lp_1200.rst
   98   3.1 idle and wake      8       n/a       n/a   n/a    n/a      n/a   n/a         lp_1200.rst
   99   3.1 layout, mended     8       +10.0     0     +9.0   0        0     8,098.9     lp_1200.rst
   100  whole sign-off, PASS   8       +8.8      0     +8.0   0        0     8,098.9     lp_1200.rst
   101  3.1 own checks         8       n/a       n/a   n/a    n/a      n/a   n/a         lp_1200.rst
   102  make ci, PASS          8       n/a       n/a   n/a    n/a      n/a   n/a         lp_1200.rst
   103  clone sign-off, PASS   8       +8.8      0     +8.0   0        0     8,098.9     lp_1200.rst
   104  3.1 one-plane seeds    8       n/a       n/a   n/a    n/a      n/a   n/a         lp_1200.rst
   105  1.0, 3.2 bench, fault  8       n/a       n/a   n/a    n/a      n/a   n/a         lp_1200.rst
   106  3.1 bench and mutants  8       n/a       n/a   n/a    n/a      n/a   n/a         lp_1200.rst
   107  3.1 one-plane run      8       n/a       n/a   n/a    n/a      n/a   n/a         lp_1200.rst
   108  3.1 ci stream, fault   8       n/a       n/a   n/a    n/a      n/a   n/a         lp_1200.rst
   109  3.1 faults, PASS       8       n/a       n/a   n/a    n/a      n/a   n/a         lp_1200.rst
   110  whole sign-off, PASS   8       +8.8      0     +8.0   0        0     8,098.9     lp_1200.rst
   111  make ci, PASS          8       n/a       n/a   n/a    n/a      n/a   n/a         lp_1200.rst
   ==== ====================== ======= ========= ===== ====== ======== ===== =========== ==================================

(*) with the macros' Liberty area. (s) standard cells of synthesis alone. (t) with taps. Runs 1 to 6 give the flow's
own timing report (ideal clocks before the tree); run 7 gives the sign-off
command's figures. Run 6 set the stacked macro pairs two halos apart, which
removed the last router violation of run 5. Run 8 followed the fixes of
run 7's failures and recorded its figures in runs/signoff.csv. Runs 9 to 11
are make signoff from a clean checkout. Run 9 could not time the layout, as
the macros' power views were missing, and run 11 gave SIGNOFF PASS with every
own check passed. Run 12 signed the frozen outline off against the die area
goal, run 13 followed the first RTL changes after the freeze, and run 14
tried a larger hold margin in the router's repair, which was not adopted. Run
15 is make signoff from a clean checkout for release 1.0, and run 16 the
sign-off command's release run on its build. Runs 17 to 21 are release 1.1,
the ECO on release 1.0's layout, whose area is given there. Runs 17 and 18
judged the ECO layout alone, runs 19 and 20 are make signoff from a clean
checkout of both releases (run 19 failed only the sign-off of release 1.1,
whose patched copy was not built), and run 21 is the sign-off command's
release run of release 1.1 on run 20's build. Release 1.0's figures in runs 19
and 20 equal those of run 15. layout.png is the picture of run 20's routed
ECO layout that the finish stage draws (flow/final_image.tcl), reduced to 800
pixels wide, and eco_drop_clear.png the cells around the ECO from make
eco-images, reduced to half its size.

Runs 22 to 26 are release 2.0, the 1.2 GHz grade, whose slacks are at a clk
period of 0.833 ns. Run 22 synthesized release 1.1's RTL for 0.833 ns, which
started above the floorplan's 52.5%. Run 23 laid out the same RTL synthesized
for 1.0 ns and failed the frozen pins and the testbench's three runs at 0.833
ns. Run 24 is the grade's own build, with synthesis aimed at 1.0 ns and the
pins copied from release 1.0. Run 25 is make signoff from a fresh clone of all
three releases, and run 26 the sign-off command's release run of release 2.0
on its build. grade_1200.png is the picture of run 25's routed grade that the
finish stage draws, reduced to 800 pixels wide.

Runs 27 to 33 followed the mend of the testbench, which changed no layout. Run
27 is the testbench's runs at RTL on the three releases, with the probes and
the bad inputs of its changed checks. Runs 28, 29 and 30 are the sign-off
command on releases 2.0, 1.1 and 1.0, on run 25's build in its clone, and run
31 is make ci in a clean clone. Run 32 is make signoff from a fresh clone of
all three releases after a last change of the testbench's waits, and run 33
make ci at the same commit. None of them is a release run. Rows 32 and 33 give
release 2.0's figures.

Runs 34 to 40 are the release of release 2.0 at the commit that runs the
testbench's bad inputs at 0.833 ns as well, with the lock holding the mended
testbench. Run 34 is those bad inputs at 1 and 0.833 ns, run 36 make signoff
from a fresh clone beside the locked copy, and runs 37, 38 and 39 the sign-off
command's release runs of releases 2.0, 1.0 and 1.1 on its build, each with
the lock passing and every figure of runs/signoff.csv. Runs 35 and 40 are make
ci in clean clones. Row 36 gives release 2.0's figures; releases 1.0 and 1.1
repeated theirs.

Runs 41 to 44 are release 2.1, release 2.0 with spare cells, in the working
build folder. Run 41 is the spare stage and the layout, run 42 the sign-off
command on it, whose only failure was the record check with no row yet, run
43 the metal-only trial on the grid_tready path (the sign-off command's frozen
and slack checks alone), and run 44 the project's own checks with their bad
inputs. spares_1200.png is the picture of run 41's layout with the clusters
marked (make spare-image), reduced to 800 pixels wide.

Runs 45 to 47 are the release of release 2.1 at the commit that builds and
signs it off in make signoff. Run 45 is make ci in a clean clone, beside the
first 25 minutes of run 46, run 46 make signoff from a fresh clone beside the
locked copy of all four releases, and run 47 the sign-off command's release
run of release 2.1 on its build. Row 46 gives release 2.1's figures, and
releases 1.0, 1.1 and 2.0 repeated theirs.

Runs 48 to 54 are release 2.2, the dropped flag by a metal-only ECO on release
2.1's routed database, in the working build folder. Run 48 is the ECO stage
with the timing report of its new paths and its pictures, runs 49 to 51 and
54 the sign-off command's checks in groups, run 52 the bench, coverage,
mutants and faults of its configuration, and run 53 the project's own checks
with their bad inputs. Run 51 left the bench out, and its goals check failed
only because the bench gives one goal's figure. dropped_1200_before.png and
dropped_1200_after.png are the pictures of run 48 around the change, reduced
to 800 pixels.

Runs 55 to 57 are the release of release 2.2 at the commit that builds and
signs it off in make signoff. Run 55 is make ci in a clean clone, beside the
first 37 minutes of run 56, run 56 make signoff from a fresh clone beside the
locked copy of all five releases, and run 57 the sign-off command's release
run of release 2.2 on its build. Row 56 gives release 2.2's figures, and
releases 1.0 to 2.1 repeated theirs.

Runs 58 to 62 are release 3.0, the grade in the smaller outline, in the
working build folder. Run 58 is its layout from synthesis to the views, in
which releases 1.0 and 2.1 were rebuilt with the changed shared scripts and
gave byte for byte their earlier final DEFs. Run 59 is the global route trial
on the placed databases of releases 3.0 and 2.1 (row 59 gives 3.0's timing
at global route, from the layout tool's estimate), run 60 the IR trial on the
placed database of release 3.0 and the split by layer on release 2.1, run 61
the sign-off command on run 58's layout, whose only failure was the record
check with no row yet, and run 62 the project's own checks with their bad
inputs. compact_1200.png is the picture of run 58's layout,
compact_1200_placed.png the placed picture and compact_1200_congestion.png
the congestion map of the trial, each reduced to 800 pixels wide.

Runs 63 to 65 are the release of release 3.0. Run 63 is make ci in a clean
clone at the release commit, in three streams beside the layouts of run 64
(an earlier commit's make ci in two streams took 20 min 58 s), run 64 make
signoff from a fresh clone beside the locked copy of all six releases at the
release commit, and run 65 the sign-off command's release run of release 3.0
on its build. Row 64 gives release 3.0's figures, and releases 1.0 to 2.2
repeated theirs.

Runs 66 to 70 examine the routed databases of releases 2.1 and 3.0 and build
no release. Run 66 is the power split by group on the workload and at idle,
run 67 the same session with sign-off's parasitics and views, to find why it
differs from sign-off, run 68 the rail segments that the macros cut, run 69
the cause of the IR trial's 3.95% and the mended trial, and run 70 make ci in
a clean clone.

Runs 71 to 79 are release 3.1, the power recovery of release 3.0, in the
working build: the trial before routing, the routing and its rail-end
mend, the leakage stage on a copy of release 3.0's layout and on release
3.1's, the first whole sign-off run (which failed only its record, since
runs/signoff.csv has no row of release 3.1 yet), the power split, the
benches and own checks, make ci in a clean clone (26 min 3 s, beside run
79), and the leakage stage made again with the spare flops kept. Runs 72, 74
and 79 give the layout tool's timing.

Runs 80 to 85 are release 3.1's second and third attempts on leakage and
idle power: trees built and routed in a scratch folder on run 79's placed
database, with the leakage stage's pass over every candidate on the routed
layout of the BUFx4f tree (run 80), the layout with the chosen tree (run 81),
its whole sign-off run, which again failed only its record (run 82), its
power split (run 83), its clock, threshold and floorplan checks (run 84), and
make ci in five streams in a scratch copy with an empty build and HOME (run
85, 16 min 50 s). Run 86 is make signoff in its three-stream order in a
fresh clone, stopped after three sign-off runs, and run 87 make ci in a clean
clone beside it (18 min 47 s). Runs 80 and 81 give the layout tool's timing.

Runs 88 to 95 are release 3.2, release 3.0 with the copy of the clk-domain
state masked in a clk reset, as a metal-only ECO on release 3.0's routed
database: the ECO stage on release 3.0's layout rebuilt in the working build
(run 88), the project's own checks (run 89), sign-off runs on its layout,
logic and timing (run 90) and on its bench and gate-level runs (run 92), the
bench with and without the mend and on the faults (run 91), the whole
sign-off run that recorded its figures (run 93), the release run in a fresh
clone (run 94) and make ci in a clean clone at the release commit, in six
streams, which passed in 9 min 18 s (run 95).

Runs 96 to 103 build release 3.1 on release 3.2's sources, so that its ring
takes the copy of the clk-domain state as zero in a clk reset: release 3.2's
bench on release 3.1's old sources, which fails reset_clk (run 96), the
sign-off bench, coverage and mutants (run 97) and the idle and wake bench
(run 98) on the new sources, the layout made again from synthesis (run 99),
its whole sign-off run, which passed and recorded release 3.1's row
(run 100), its own checks and reports (run 101), make ci in a clean clone
(run 102, 8 min 17 s), and the layouts of releases 3.0 and 3.1 and release
3.1's sign-off run in a fresh clone, which gave the same final DEFs and
SIGNOFF PASS with the record passing (run 103). Run 99 gives the layout tool's timing. lp_1200.png is the picture
of run 99's layout.

Runs 104 to 111 add a run of one plane to release 3.1's bench: the random
test's seeds 1 to 40, with and without a retire unit that retires no plane of
such a run (run 104), the same fault on the sign-off bench of releases 1.0 and
3.2, which passes (run 105), the sign-off bench, coverage and mutants with the
extra run (run 106), make lp-bench-one-plane and its bad inputs (run 107),
release 3.1's stream of make ci with the fault, which fails (run 108), the
sign-off faults check (run 109), the whole sign-off run on the layout built
again byte for byte (run 110) and make ci in a clean clone (run 111, 10 min 35 s).
