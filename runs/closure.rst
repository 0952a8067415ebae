.. ============================================================================
.. closure.rst - record of the closure runs after the RTL freeze
.. ============================================================================

=========================
Run record: closure runs
=========================

The closure runs rebuilt the block after the first RTL changes that the freeze
admitted, and looked at what limits the setup and hold margins. Table 1 gives
the runs. Runs 12 and 13 are ``make signoff`` at 8 threads in a working
checkout whose build folder started empty. Run 14 is a trial of the router's
hold margin, timed by the sign-off command's slack check alone.

.. table:: Table 1. Closure runs

   ==== ================================== ========== =========================== =================================
   Run  Commit                             Wall time  Verdict                     Content
   ==== ================================== ========== =========================== =================================
   12   "Copy the locked limits: the die   14 min     PASS, 29 passed, and every  the frozen outline against the
        area goal"                                    own check                   new die area goal, RTL unchanged
   13   "Record the figures of make        17 min     PASS, 28 passed, and every  DROP_COUNT counted per dropped
        signoff's sign-off run"                       own check                   packet, STATUS.refused removed
   14   run 13 with a hold margin of 15 ps about 5    slack check alone: PASS     trial, not adopted
        in the router's repair             min
   ==== ================================== ========== =========================== =================================

The die is 216 x 108 um (23,328 um2) in every run, and the goal on the die
area passed in runs 12 and 13. The RTL changes of run 13 took 42 cells out of
synthesis (38,073 to 38,031) and 124 out of the placed design (50,155 to
50,031), and the line and branch coverage rose to 100%, because the refused
flag's branch could never be taken.

.. table:: Table 2. Before and after the RTL changes

   ================================== ================= =================
   Figure                             Run 12            Run 13
   ================================== ================= =================
   setup slack, SS, func              +45.8 ps          +49.2 ps
   hold slack, FF, func and shift     +7.4 ps           +7.6 ps
   clk latency and skew (sign-off)    281.3 ps, 65.7 ps 275.5 ps, 67.2 ps
   clk insertion and skew (own check) 312.4 ps, 46.0 ps 305.4 ps, 49.9 ps
   IR drop                            2.17% (13.7 mV)   2.11% (13.3 mV)
   power on the workload              39.3 mW           39.2 mW
   standard cells, synthesis, placed  38,073, 50,155    38,031, 50,031
   SLVT share                         10.78%            11.12%
   coverage, lines and branches       99.7%, 99.5%      100%, 100%
   mutants, all and control           30 of 30, 20/20   30 of 30, 20/20
   ================================== ================= =================

Report excerpt of run 13::

    PASS  slack        36 of 36 items passed
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS grd_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    check_clock: PASS insertion 305.4 ps of at most 350.0, skew 49.9 ps of at most 80.0
    check_vt: PASS SLVT share 11.12% of at most 25.00%
    make signoff: every step passed

Worst setup paths
-----------------

Table 3 gives the five worst setup paths of run 13, the layout of the
release's RTL, at SS in the func mode, from the sign-off command's timing
report (timing/func/SS/setup.rpt). Clock arrivals are at the registers' clock
pins, the capture one a period later. Times are in ps.

.. table:: Table 3. Worst setup paths, SS, func, run 13

   = ============================================== ============================================= ====== ======= ====== ================================ =====
   # Start                                          End                                           Launch Capture Data   Dominant stages                  Slack
   = ============================================== ============================================= ====== ======= ====== ================================ =====
   1 u_slab.g_bank[11].u_bank.use_sum               u_slab.g_bank[11].u_bank.write_word[63]       302.2  1248.5  1169.4 forwarding mux, 22-bit add,      +49.2
                                                                                                                        10 FAx1 of 27 stages
   2 u_footprint.step[1]                            u_footprint.part_high[0][19]                  293.9  1250.6  1159.7 partial product add, 9 FAx1     +50.0
   3 u_footprint.step[1]                            u_footprint.part_high[1][19]                  293.9  1250.2  1158.2 partial product add, 6 FAx1     +50.7
   4 g_lane[5].u_lane.weight[9]                     g_lane[5].u_lane.q_high[21]                   289.2  1255.0  1169.9 16 x 7 product, 13 FAx1, 4 MAJx2 +51.3
   5 u_slab.g_bank[1].u_bank.use_copy1              u_slab.g_bank[1].u_bank.write_word[63]        287.3  1251.6  1171.4 forwarding mux, 22-bit add,      +51.3
                                                                                                                        11 FAx1
   = ============================================== ============================================= ====== ======= ====== ================================ =====

Sign-off excerpt (path 1)::

    0.3022 ^ u_slab.g_bank[11].u_bank.use_sum$_DFF_P_/CLK (SDFHx2_ASAP7_75t_SL)
    0.4210 v rebuffer100/Y (BUFx8_ASAP7_75t_SL)
    0.7831 ^ _50132_/CON (FAx1_ASAP7_75t_L)
    1.1694 v u_slab.g_bank[11].u_bank.write_word[63]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
    1.2485 ^ u_slab.g_bank[11].u_bank.write_word[63]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
   -0.0300    1.2185   clock uncertainty
    0.0208    1.2393   clock reconvergence pessimism
   -0.0207    1.2186   library setup time
              0.0492   slack (MET)

Every one of these paths is arithmetic inside one unit: the read-modify-write
add of a slab bank behind its forwarding select, the footprint's partial
sums, and a lane's product. The adds are ripple chains of full-adder cells.
Run 12 had the same kind of paths, all in the lanes (+45.8 to +50.0 ps). A
timing session of the router on run 12's database and parasitics, one corner
loaded, gave the sign-off slacks to within 0.01 ps and broke them down: 865 to
884 ps of the 1,000 ps period is cell delay and 1.5 to 5.8 ps is wire delay,
so placement and routing do not limit setup. With every derate at 1.0 the
same paths had +101 to +105 ps, so the 5% OCV on the clock insertion and the
data costs about 55 ps, of which the reconvergence credit up to the tap buffer
returns about 21 ps. The tree's balancing also leaves 8 to 20 ps of nominal
skew against some of them, where a launching clock gate got one delay cell
more than the capturing one. A faster adder mapping in synthesis, or useful
skew between the stage gates, would add margin. Neither was tried, since the
limit is met.

Worst hold paths
----------------

Table 4 gives the five worst hold paths of run 13 at FF, from the sign-off
command's timing report (timing/func/FF/hold.rpt). The shift mode gives the
same five paths and slacks. Times are in ps, and Data is the arrival at the
endpoint.

.. table:: Table 4. Worst hold paths, FF, func and shift, run 13

   = ============================================ ============================================ ====== ======= ===== =====
   # Start                                        End                                          Launch Capture Data  Slack
   = ============================================ ============================================ ====== ======= ===== =====
   1 grid_tready (input, 0 ps minimum delay)      u_retire.grid_tvalid                         169.7  200.3   223.1 +7.6
   2 u_retire.grid_tdata[293]                     u_retire.grid_tdata[204]/SI                  172.5  200.7   204.0 +8.7
   3 u_footprint.held_wx[52]                      u_footprint.held_wx[55]/SI                   171.4  199.5   202.0 +9.1
   4 u_slab.g_bank[10].u_bank.memory_word[28]     u_slab.g_bank[10].u_bank.copy2_word[25]/SI   169.5  199.4   209.9 +9.2
   5 u_slab.g_bank[10].u_bank.memory_word[53]     u_slab.g_bank[10].u_bank.copy2_word[20]/SI   168.8  199.3   209.7 +9.2
   = ============================================ ============================================ ====== ======= ===== =====

Sign-off excerpt (path 1)::

    0.1697   input external delay
    0.1702 ^ grid_tready (in)
    0.1908 ^ input1864/Y (BUFx2_ASAP7_75t_L)
    0.2231 v u_retire.grid_tvalid$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)
    0.2003 ^ u_retire.grid_tvalid$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
    0.0100    0.2103   clock uncertainty
    0.0053    0.2155   library hold time
              0.0076   slack (MET)

Path 1 is the grid stream's grid_tready, whose minimum input delay of 0 ps
counts from the mean clock arrival at the registers (169.7 ps early at FF)
while the capturing flop's clock is taken late (200.3 ps). Paths 2 to 5 are
scan hops, a flop's QN into the next flop's SI, two of them through a hold
buffer already. The func mode times the hops too, because the scan flop's SI
hold check has no condition on SE. In run 12 all five worst paths were such
hops (+7.4 to +7.8 ps). The session on run 12 found a nominal skew of 1 to 3
ps on them, +16.9 to +17.5 ps without derates, and the rest taken by the 5%
OCV on the 80 ps or so of unshared branch on each side.

The figure itself is the router's hold margin less what extraction takes.
Hold is repaired on the global routes to 10 ps, and the flow's reports show
10.0 ps there and 7.9 ps after routing in run 13 (7.5 ps in run 12). In run
12, 64 of the 21,682 hold endpoints at FF lay between 7.4 and 10 ps (54 scan
inputs, 9 flop D pins and a macro address pin). The causes that a fix would
address were looked for on run 12 and not found:

* No hold buffer is missing. The worst paths were at 10 ps or more on the
  global routes, so repair had nothing to do on them.
* No derate is applied twice. A slab macro's clock-to-output reads exactly 1.10
  and 0.90 of its nominal value, and a flop's 1.05 and 0.95.
* No macro clock pin is unbalanced. The 20 macro clock pins arrive 8 to 17 ps
  ahead of the registers at FF, as the tree intends, and the worst macro input
  has +8.0 ps.

On run 12, a timing session that put a hold buffer before every scan input
below 12 ps (362 hops, unplaced and unextracted) raised the worst hold only to
+8.0 ps, the FIFO macro's read address. Run 14 then raised the router's hold margin from 10
to 15 ps on the layout of run 13. Table 5 gives the outcome.

.. table:: Table 5. Hold margin of the router, runs 13 and 14

   ==================================== ============ ============
   Figure                               Run 13       Run 14
   ==================================== ============ ============
   hold margin of the repair            10 ps        15 ps
   hold buffers inserted on the routes  1,860        5,922
   hold slack, FF, routed (router)      +7.9 ps      +9.5 ps
   hold slack, FF (sign-off)            +7.6 ps      +9.9 ps
   setup slack, SS (sign-off)           +49.2 ps     +47.9 ps
   ==================================== ============ ============

Run 14 bought 2.3 ps of hold for 4,062 more buffers, about 8% of the placed
cells, with their area, leakage and switching power. The 10 ps margin was kept.
The hold figure of the block is the repair margin less the extraction loss, on
an input port and on zero-logic scan hops, and no fixable cause was found. The
block keeps +7.6 ps at FF, and chip-level timing that reads hold inside a block
a few ps worse than the block alone still leaves it positive.

Not done
--------

* Setup was examined at SS in the func mode and hold at FF in both modes. The
  other corners were read from the sign-off command's figures alone.
* The router's own setup after routing (+38.0 ps in run 13) stays about 10 ps
  below the sign-off command's, whose extraction differs. The gap was not
  examined.
* The stage breakdown without derates, the derate ratios and the macro clock
  arrivals were measured on run 12 only. Run 13's paths were read from the
  sign-off report.
