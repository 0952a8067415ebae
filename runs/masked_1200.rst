.. ============================================================================
.. masked_1200.rst - record of the release 3.2 runs, STATUS mask ECO
.. ============================================================================

=======================================================
Run record: release 3.2, STATUS masked in a clk reset
=======================================================

Release 3.2 masks the ring logic's copy of the clk-domain state while the
ring logic sees the clk domain in reset, by a metal-only ECO on release 3.0's
routed database. Releases 1.0 to 3.0 answer a READ of STATUS whose data word
passes at the third ring_clk edge after rst_n falls with the copy's flags
beside clk_reset (0x0009 for a running engine, where 0x0008 is due), because
the STATUS read value took the flags unmasked and the copy clears only at
that edge. Table 1 gives the runs. Runs 88 to 93 were made in the working
build folder, run 91 in a scratch clone, and runs 94 and 95 are the release
runs (section 6).

.. table:: Table 1. Runs of release 3.2

   ==== ============================================ ========== ============================================
   Run  Content                                      Wall time  Outcome
   ==== ============================================ ========== ============================================
   88   make compact-layout from an empty build,     not timed  release 3.0's final DEF rebuilt (sha256
        then masked-route, masked-layout,                       8db2bd10...); 8 spares used, 15 nets
        masked-timing and masked-images                         changed, 2 router findings between the
                                                                branch and its own net, no other; new
                                                                paths positive (Table 4)
   89   the project's own checks on run 88's layout  not timed  every check passes; the used-spare bad
        and their bad input                                     input fails with its message
   90   signoff run --only of every layout, logic    8 min      20 passed; goals failed only because the
        and timing check, 8 threads                             bench, which gives one goal's figure, was
                                                                left out
   91   the bench with and without the mend, and     not timed  12 of 12 runs pass with the mend; reset_clk
        on each fault, in a scratch clone                       fails without it and on each of five faults
   92   signoff run --only lock,design,bench,        about      24 of 24 gate-level runs pass, on the bench
        gatesim, 8 threads                           6 min      patch's first form (running alone)
   93   signoff run ... --record, 8 threads          15.0 min   SIGNOFF PASS, 30 passed, 5 of 5 faults
   ==== ============================================ ========== ============================================

1 The fault and the mend
========================

The ring logic's rst_n synchronizer takes a fall at edge k, the first
ring_clk edge after it, into its first stage, and at k+1 into its second, so
clk_in_reset is high for the decisions taken at k+2. The snapshot block
clears the copy at k+2 as well, so a data word taken there reads the copy
from before the reset. CONTROL, LATE_COUNT and SEEK_COUNT are answered
CLK_RESET with data 0 while clk_in_reset is high, and the command decisions
check the clk reset first, so STATUS is the one read that shows the old copy.
The RTL patch (eco/masked_rtl.patch) adds copy_seen, the copy with every bit
forced to 0 while clk_in_reset is high, and every read value and decision of
the ring logic takes it. In the netlist that is the four flags' outputs.

2 Mapping onto the spares
=========================

The plan (flow/eco_masked_plan.py) reads release 3.0's final netlist and DEF.
Each flag flop of the copy (u_ring.copy[35] to [32]: late, ready, stopping,
running) gives the flag's complement on QN, and the synchronizer's second
stage gives clk_in_reset on QN. The plan found::

    u_ring.copy[35]$_DFFE_PP_        late     QN _00070_    M1 M2 M3 M4  _45209_/B1 _45462_/A
    u_ring.copy[34]$_DFFE_PP_        ready    QN _00069_    M1 M2 M3 M4  _45085_/A
    u_ring.copy[33]$_DFFE_PP_        stopping QN _00068_    M1 M2 M3 M4  _45168_/A
    u_ring.copy[32]$_DFFE_PP_        running  QN _00067_    M1 M2 M3 M4  _45067_/A _45089_/B3
    u_ring.u_clk_reset_sync.q$_DFF_P_ reset    QN _09613_    M1 M2 M3

Each QN net also drives the scan input of the chain's next flop, which stays
on it. A first plan that masked the four STATUS bits at the D pins of
u_ring.ring_out_data was given up, since the D nets of bits 1 and 2 reach M5,
which the ECO must not change. Table 2 gives the spares, all of cluster t00,
1.03 um from the flags' flops.

.. table:: Table 2. Spares used, run 88

   =============== ====== =================================== ================================
   Spare           Serves Inputs                              Output
   =============== ====== =================================== ================================
   spare_t00_nor1  NOR2   _00070_, _09613_                    eco_masked_late
   spare_t00_nand0 INV    eco_masked_late (A and B)           eco_masked_late_n
   spare_t00_aoi21 NOR2   _00069_ (A1 and A2), _09613_        eco_masked_ready
   spare_t00_inv0  INV    eco_masked_ready                    eco_masked_ready_n
   spare_t00_nor0  NOR2   _00068_, _09613_                    eco_masked_stopping
   spare_t00_inv1  INV    eco_masked_stopping                 eco_masked_stopping_n
   spare_t00_aoi22 NOR2   _00067_ (A1, A2), _09613_ (B1, B2)  eco_masked_running
   spare_t00_nand1 INV    eco_masked_running (A and B)        eco_masked_running_n
   =============== ====== =================================== ================================

3 ECO stage
===========

Release 2.2's connect, route, splice and load steps ran on the plan: 31 pins
connected, 8 new nets, 6 nets routed again (the four QN nets and the two tie
nets of t00) and one branch (_09613_, from _70571_/B), in 18 s. The router
held 57,278 nets as special wiring, reported as 1,048,575 shapes, which is
2^20 - 1 and may be a limit of the count rather than the count. Only the 15
changed nets' wiring is taken from that session, and the sign-off routing,
DRC and LVS of the merged layout found nothing (run 93). Table 3 gives the
changed nets.

.. table:: Table 3. Nets changed, run 88

   ===================== ========= ==== ======= ==========================
   Net                   Change    Pins Wire um Layers
   ===================== ========= ==== ======= ==========================
   eco_masked_late_n     new       3    12.13   M2, M3, M4
   other seven new nets  new       2, 3 0.50 to M2, M3
                                        2.25
   _00067_ to _00070_    rerouted  3, 4 2.79 to M2, M3, M4
                                        9.23
   spare_t00_tie_high    rerouted  4    1.28    M2, M3
   spare_t00_tie_low     rerouted  12   3.25    M2, M3, M4
   _09613_               branched  10   6.68    M2, M3, M4
   ===================== ========= ==== ======= ==========================

Table 4 gives the new paths on the layout tool's timer with the hand-off
parasitics (make masked-timing). Each is a ring_clk path of 10 ns.

.. table:: Table 4. New paths, run 88 (ps)

   ================================= =========== ========== ==============================
   Path                              Setup, SS   Hold, FF   Setup endpoint
   ================================= =========== ========== ==============================
   late through its mask             +9,735.2    +53.2      u_ring.ring_out_data[4]
   ready through its mask            +9,389.6    +51.5      u_ring.command_data[7]
   stopping through its mask         +9,653.7    +49.3      u_ring.ring_out_data[1]
   running through its mask          +9,389.9    +49.5      u_ring.command_data[7]
   clk_in_reset into each mask       +9,359.2    +59.4
                                     or more     or more
   ================================= =========== ========== ==============================

4 Bench
=======

The bench patch (eco/masked_bench.patch) adds its cases to the reset_clk run.
For each flag it sets the state that shows it (a started run for running, a
stopped engine for ready, a tile with one sample five planes late for late,
a tile held open before its sample_tlast beat and a stop for stopping),
checks STATUS, lets rst_n fall 2.6 ns to a clk cycle more before edge k, and
sends a READ of STATUS with hop 0 whose data word is taken at k+2, checking
the edge and the lead. The copy is refreshed every third ring_clk edge, and
an unmasked flag shows only where a refresh falls at k-1, so each flag is
read with k in each of the three phases counted from the previous release of
rst_n. Run 91 gave::

    with the mend           12 of 12 runs pass, reset_clk 120,787 ns simulated, 1.98 s
    without the mend        reset_clk: 5 errors (running 0009, ready 000c, stopping 000b twice, late 0019)
    fault_masked_running    4 errors    fault_masked_stopping  2 errors
    fault_masked_ready      1 error     fault_masked_late      1 error
    fault_masked_status     5 errors

    ERROR at 110567.725 ns: STATUS at k+2, slot 1: READ 02 with its data word at ring_clk edge k+2
    (rst_n fell 2.619 ns before k) answered 0001 with data 0009, expected 0001 with 0008

The last two lines are from the patch's first form, which read the running
flag alone. The four-state simulator gave the same outcome with the mend and
on each fault, and so did clk at 0.9 and 1.0 ns. reset_clk at LANES = 2 ran
on the first form only, and passed with the mend and failed without it. The edge and lead checks were each seen to fire once on a
scratch change of the bench that put the data word an edge late or cut the
lead by 1 ns, and a scratch change that read every flag in one phase let the
unmended RTL pass, which is why the three phases are read.

5 Sign-off
==========

Run 93 gave::

    PASS  frozen       11 of 11 items passed   base_layers, ports, pins, pin_order, outline,
                                               V4, M5, V5, M6, V6, M7: 0 changes; nets_rerouted 15
    PASS  equiv        9827 of 9827 registers' next states proved equal to the synthesised netlist
    PASS  rtl          8981 of 9827 registers' next states proved equal to the RTL, 846 lane
                       registers on 20000 random cycles, none of the ring logic
    PASS  faults       5 of 5 items passed
    PASS  gatesim      24 of 24 items passed
    SIGNOFF PASS grd_engine_1200_masked: 30 passed; not applicable: antenna, rebuilt, levels, record

Every figure equals release 3.0's (run 65) but the wire length, 350,727 um
against 350,702 um, and the synthesized cells, 38,091 against 38,068, which
count the mended RTL's own synthesis: setup +2.3 ps at SS, hold +7.6 ps at
FF, 46.85 mW, 2.35% IR drop, 52,905 placed cells, 30 of 30 and 20 of 20
mutants, 100% line and branch coverage, 96.2% workload rate.

6 Release
=========

Run 94 cloned the repository into a folder beside the locked copy, with an
empty HOME and an empty build folder linked into the cache. At commit 14a3ca1
it built the patched copies, release 1.0's floorplan (7 s), release 3.0's
layout (4.2 min) and release 3.2's synthesis and ECO (1.1 min). The final
DEFs were byte for byte those of the working build::

    8db2bd100ea66af540e77ab564abe7034d47dce526b54c1166eb43ac8a394c91  build/g1200c/backend/final.def
    a96c99e99c1ea3565dbf9d59932fabff540da9576e25d6ee2870b193cc79543a  build/g1200m/backend/final.def

After a pull to the commit that records run 93's rows in runs/signoff.csv,
which changes no build input, the release run gave::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  frozen       11 of 11 items passed, 176 s
    PASS  gatesim      24 of 24 items passed, 754 s
    PASS  faults       5 of 5 items passed, 94 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS grd_engine_1200_masked: 31 passed; not applicable: antenna, rebuilt, levels

in 14.3 min, and the project's own checks (sources, clock, threshold share,
stack, scan shift, hand-off, spares, spare distance, the used-spare bad
input, new-path timing, pictures, the four-state bench and the stale patch
case) passed in 6.2 min.

Run 95 ran .ci/run, and so make ci in six streams, in a clean clone at the
release commit with an empty HOME. It passed in 9 min 18 s, with release
3.2's lock, design, bench, coverage and mutant checks and its stale patch
case in a stream of their own.

7 Not done and weaknesses
=========================

* make signoff has not run whole with release 3.2 in it. Release 3.2 was
  built in the fresh clone from release 1.0's floorplan through release
  3.0's layout, and releases 1.0 to 2.2 were not built there.
* At the ports only STATUS shows the mask, so the masked copy in the other
  reads and decisions rests on the equivalence proof alone.
* For ready and late one of the three reads carries the catch, and the bench
  ran with seed 1 only.
* The new paths' timing is the layout tool's, since the sign-off command
  reports the worst path of each mode and corner only.
* The plan script repeats release 2.2's netlist and DEF readers, which stay
  unchanged so that release 2.2's build is untouched.
