.. ============================================================================
.. spares_1200.rst - record of the release 2.1 runs, spare cells
.. ============================================================================

=======================================
Run record: release 2.1, spare cells
=======================================

Release 2.1 is release 2.0 with 33 clusters of spare cells in its base, so
that a later functional fix can change metal and via masks only. It shares
release 2.0's synthesis, floorplan, power grid, scan insertion, global
placement and scan stitching, and the spare stage adds the clusters to that
globally placed database before repair and legal placement. Table 1 gives the
runs. Runs 41 to 44 were made in the working build folder at 8 threads, or 4
for the trial and the checks, and runs 45 to 47 are the release runs
(section 6).

.. table:: Table 1. Runs of release 2.1

   ==== ============================================ ========== ============================================
   Run  Content                                      Wall time  Outcome
   ==== ============================================ ========== ============================================
   41   make spare-layout: the spare stage on 2.0's  5 min      33 clusters, 495 cells, 63.03 um2; placed
        globally placed database, then placement,               +4.9 ps at SS; router +16.2 ps setup at
        clock tree, routing, finish and views                   slow, +7.2 ps hold at fast
   42   signoff run signoff/grd_engine_1200_spares   21.7 min   29 passed, record failed (no row yet);
        .toml on run 41's layout                                setup +20.2 ps SS, hold +5.4 ps FF
   43   make spare-trial on a scratch copy of run    7.5 min    frozen base_layers 0 changes, 3 nets
        41's routed database                                    rerouted; setup +2.3 ps SS at the skid
                                                                clock gate's enable
   44   the spare checks, the clock, threshold,      not timed  every check passes; eight bad inputs each
        floorplan, scan, stack and hand-off checks              fail with their messages
        on run 41's layout, and their bad inputs
   ==== ============================================ ========== ============================================

1 Spare stage
=============

The stage (flow/spares.tcl) reads release 2.0's database after global
placement and scan stitching, which the placement stage now saves as
gplaced.odb. Release 2.0's placed database stayed byte for byte the same, so
none of its later stages ran again. The stage picks each function's most used
size in the design, places every cell of a cluster fixed on the free row site
nearest the cluster's target, ties the inputs, and writes the reference list
of the spares. It printed::

    spares: INV takes INVx1, used 8444 times
    spares: NAND2 takes NAND2x1, used 216 times
    spares: SCAN takes SDFHx1_ASAP7_75t_L, used 9384 times
    spares: farthest cell _61752_, 26.99 um from a cluster
    spares: 33 clusters (0 added for reach), 495 cells, 63.03 um2

Table 2 gives the clusters that moved off a macro or its halo. Every other
cluster lies within 0.95 um of its tile's centre, and the cluster tready lies
0.11 um from the centre of the cells that grid_tready drives.

.. table:: Table 2. Clusters moved off the macros, run 41

   =============== ========= =================================================
   Clusters        Moved     Place
   =============== ========= =================================================
   t30, t33        3.43 um   channel east of slab banks 8 and 0 (x 97.9 um)
   t40, t43        4.83 um   channel east of banks 10 and 2 (x 126.3 um)
   t50, t53        6.24 um   east of banks 12 and 4 (x 154.7 um)
   t60, t63        7.59 um   east of banks 14 and 6 (x 183.1 um)
   t70, t73        0.62 um   beside the halo of banks 15 and 7 (x 203.1 um)
   =============== ========= =================================================

The placement stage then ran repair and legal placement on the database read
back. Table 3 compares it with release 2.0 and with a control run of the same
stage from the same database without spares. The layout tool's repair gives
fewer buffers and SLVT cells after a reread than in the session of global
placement, and the spares themselves cost little.

.. table:: Table 3. Placed designs, SS, the flow's own estimate

   ============================ ========== ============== ==========
   Figure                       2.0        control, read  2.1
   ============================ ========== ============== ==========
   placed cells, no taps        42,530     42,050         42,700
   SLVT cells                   30.5%      23.1%          20.7%
   setup WNS                    +8.2 ps    +5.3 ps        +4.9 ps
   ============================ ========== ============== ==========

The placed report's own constraint check found the 66 spare flops' clock pins
held low. It now passes a pin only where it is on its own cluster's tie-low
net, which it printed as ``report_placed: 66 unused spare flops have their
clock pin tied low``.

The layout tool's repair warned at each stage that the 66 tie cells hold too
many pins (it would give every load its own tie cell), and left them as the
stage set them, since they are dont_touch. The kit's Liberty and the
constraints set no fan-out limit, and 31 tie cells a cluster would take about
45 um2 more than the 88 um2 allowed, so each tie cell drives the 16 or 15 pins
that the stage bounds.

2 Sign-off
==========

Run 42 judged run 41's layout with the release's own configuration. Every
check passed but record, which failed only because runs/signoff.csv had no row
for the release yet::

    PASS  equiv        6 of 6 items passed, 265 s
    PASS  slack        36 of 36 items passed, 286 s
    PASS  frozen       4 of 4 items passed, 294 s
    PASS  lvs          7 of 7 items passed, 427 s
    PASS  power        4 of 4 items passed, 675 s
    PASS  ir           2 of 2 items passed, 1167 s
    PASS  drc          3 of 3 items passed, 1216 s
    PASS  gatesim      24 of 24 items passed, 1288 s
    ERROR record       0 of 1 items passed, 0 s
    SIGNOFF FAIL grd_engine_1200_spares (not signed off): 29 passed; failed: record

No check needed an entry for the spares. Table 4 compares the figures with
release 2.0's (run 37).

.. table:: Table 4. Release 2.1 against release 2.0

   =============================== ================ ================
   Figure                          2.0 (run 37)     2.1 (run 42)
   =============================== ================ ================
   setup, func, SS                 +23.1 ps         +20.2 ps
   hold, FF                        +7.9 ps          +5.4 ps
   setup, shift, SS                +615.9 ps        +615.9 ps
   power on the workload           47.21 mW         47.05 mW
   static IR drop                  2.44%            2.42%
   placed cells                    52,298           52,379
   clk insertion, skew, SS         301.9, 50.4 ps   293.6, 49.2 ps
   SLVT share                      19.28%           18.31%
   =============================== ================ ================

3 Own checks
============

Run 44 ran the project's checks on run 41's layout. The spare inventory passed
on the placed, clock tree, routed and final databases, with all 495 spares of
their cell, fixed on their sites, tied and unloaded. The other checks
printed::

    check_spares_distance: largest distance 26.97 um, from _57644_ to cluster t31
    check_spares_distance: ring logic, 416 cells centred at 21.1 29.9 um, nearest cluster t01 at 17.31 um
    check_spares_distance: retire unit, 1119 cells centred at 171.1 50.9 um, nearest cluster t61 at 14.90 um
    check_spares_distance: u_retire.u_skid_gate.u_icg, nearest cluster tready at 1.41 um
    check_spares_area: spares                       495 cells, 63.03 um2 (at most 88.00)
    check_spares_area: starting utilization         52.11% (floorplan log 52.11%)
    check_spares_area: placed utilization           53.78%, 53.51% without spares
    check_clock: PASS at SS, insertion 293.6 ps of at most 350.0, skew 49.2 ps of at most 80.0
    check_vt: PASS SLVT share 18.31% of at most 25.00%

The scan check found 66 flops off every chain, all of them unused spares, and
the floorplan check passed with every flop on a chain but those 66. The clock
check left the 66 flops out of its 9,608 sinks. The hand-off constraints read
cleanly at SS, TT and FF in both modes, with a note of the 66 unused spare
flops, and the stack check found nothing on V7, M8 or above.

Table 5 gives the bad inputs. Each fails its check with the message shown and
runs in make ci, except the clock case, which needs the final database and
runs in make signoff.

.. table:: Table 5. Bad inputs of the spare checks

   ============================== =========== ============================================
   Bad input                      Check       Message
   ============================== =========== ============================================
   spares_removed                 inventory   spare_t52_nand0 is missing
   spares_resized                 inventory   spare_t41_buf is BUFx2_ASAP7_75t_L, listed
                                              BUFx4_ASAP7_75t_L
   spares_cluster_removed         distance    33 cells beyond 30.0 um of every cluster,
                                              the farthest input2718 at 39.42 um from t10
   spares_extra_clusters          area        705 spare cells take 89.77 um2, over 88.00
                                              um2
   scan_spare_used                scan        1 scan flop on no chain, first
                                              spare_t30_dff0
   spares_chain_used              floorplan   chains: 1 scan flops on no chain
   spares_clock_used              clock       1 register or macro clock pins reached by
                                              no clock, such as spare_t30_dff0/CLK
   handoff_sdc_no_ring_clock      hand-off    256 register clock pins have no clock
                                  SDC
   ============================== =========== ============================================

4 Trial on the grid_tready path
===============================

Run 43 took a scratch copy of run 41's routed database, moved the x4 SLVT
buffer of the cluster tready from its tie net onto the skid clock gate's
enable net (driven by a NOR2x1 SLVT), and put the gate's ENA pin on the
buffer's output. The router rerouted the three touched nets with no violation.
The sign-off command's frozen check with base_layers kept and its slack check
gave::

    PASS  frozen       5 of 5 items passed, 164 s
    figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=3
    pass setup/func/SS: 0.002257 ns (at least 0), grid_tready to u_retire.u_skid_gate.u_icg/ENA

The buffer adds 24.6 ps, and the slack at the enable falls from +26.7 ps to
+2.3 ps. The layout tool's own timer reads -5.6 ps for the same path, so the
margin lies within the two timers' disagreement. A fix of the stream control
that needs more than one gate between grid_tready and the enable, or a
registered grid_tready (a second 512-bit skid entry), a load enable in place
of the skid clock gate (a multiplexer before each of 512 skid_data flops), a
larger enable driver or input buffer, or a delay cell for useful skew, would
need new base masks.

5 Run time
==========

Sign-off runs took 13 to 14 minutes in runs 28 to 30 and 28 minutes in runs
37 to 39, and make ci went from 8 min 50 s (run 33) to 22 min 33 s (run 40).
Table 6 compares the per-check times of release 1.0's release runs, whose
layout, configuration and thread count did not change between them.

.. table:: Table 6. Per-check times of release 1.0's release runs, seconds

   ========== ======== ======== ===================
   Check      Run 16   Run 38   Ratio
   ========== ======== ======== ===================
   equiv      112      339      3.0
   slack      142      354      2.5
   lvs        159      481      3.0
   ir         573      1,645    2.9
   drc        613      1,564    2.6
   mutants    661      1,652    2.5
   gatesim    729      1,458    2.0
   ========== ======== ======== ===================

Every check slowed by about the same factor on the same inputs, while the
layout stages did not slow: the three layouts took 17 minutes in run 36, and
run 32 took 59 minutes with three sign-off runs of 13 to 14 minutes each,
which leaves about 19 for its layouts. The cause therefore lies outside the project, in
the speed at which the sign-off command's tools ran on the machine of those
sessions, and nothing in the project was changed for it. The logs show that a
whole run keeps about 30 tool processes busy on 15 cores from its ninth to its
twenty-fifth minute (gate-level runs, DRC windows and mutant runs), so a run
is bound by the machine's throughput. Run 42 took 21.7 minutes beside the
check runs of run 44.

6 Release
=========

The release runs were made at the commit "Build and sign off release 2.1 in
make signoff with its own checks, give its views in make handoff, and place it
with its spare stage, early sign-off and spare checks in make ci; make
spare-image marks the clusters on a picture of the layout". Table 7 gives
them. Runs 46 and 47 ran in a fresh clone beside the locked copy, with an
empty HOME and an empty build folder, at 8 threads, and run 45 in a clean
clone with an empty HOME.

.. table:: Table 7. Release runs of release 2.1

   ==== ============================================ ========== ============================================
   Run  Content                                      Wall time  Outcome
   ==== ============================================ ========== ============================================
   45   make ci, beside the first 25 minutes of run  25 min     passed
        46                                           12 s
   46   make signoff: releases 1.0, 1.1, 2.0 and     2 h 22 min every step passed; SIGNOFF PASS for each
        2.1 from synthesis, their sign-off runs                 release with the lock passing
        and own checks
   47   signoff run signoff/grd_engine_1200_spares   22.5 min   SIGNOFF PASS with the release bars, 30
        .toml --release on run 46's build                       passed, lock and record (16 of 16) passing
   ==== ============================================ ========== ============================================

Run 46 ended::

    SIGNOFF PASS grd_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS grd_engine_drop_clear: 30 passed; not applicable: antenna, rebuilt, levels, record
    SIGNOFF PASS grd_engine_1200: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS grd_engine_1200_spares: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    make signoff: every step passed

Its runs/signoff.csv kept every row of releases 1.0, 1.1 and 2.0 and gained
the 14 rows of release 2.1, which are committed. Every final DEF of the four
releases was byte for byte that of the working build, and release 2.1's
sign-off figures equal run 42's. Each of the four sign-off runs took 20 to 23
minutes, against 28 in runs 37 to 39, with the same inputs and thread count.
make handoff, which is make handoff-2.1, ran inside run 46 and wrote release
2.1's GDS, LEF, Liberty at SS, TT and FF, netlists, SPEF, the constraints of
each mode and the spare list, with the stack check and the constraint checks
passing.

Run 47 ended::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  frozen       4 of 4 items passed, 294 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS grd_engine_1200_spares: 30 passed; not applicable: antenna, rebuilt, levels, faults

Every figure equals run 42's but the bench's own simulation time.
