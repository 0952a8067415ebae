.. ============================================================================
.. design_review.rst - review findings of the plan and their cover
.. ============================================================================

==============================
Trierarch-GRD design review
==============================

The plan was reviewed against the requirements before design work began, by
working concrete cases through it. A second review of the plan added cases R-1
to R-4. R-5 and R-6 were found after the RTL freeze, the first by a new bench
check and the second while a bench gap was being closed. The change of release
1.1, a WRITE that clears DROP_COUNT, was reviewed in the same way as an ECO on
the 1.0 layout, and gave ECO-1 to ECO-6. The 1.2 GHz grade of release 2.0 was
reviewed against release 1.x's records, and gave SG-1 to SG-5. The testbench's
assumptions about the ratio of clk to ring_clk, which the grade's period broke,
gave SG-6 and SG-7, and the bad inputs of its mended checks, seen to fail at
1 ns alone, gave SG-8. The review of the spare plan of release 2.1, spare
cells in the base of the 1.2 GHz grade for later fixes by metal and via masks
alone, worked the plan against full scan, the later fix, the budgets and the
sign-off checks, and gave SP-1 to SP-5. The plan of release 2.2, STATUS bit 5
as a metal-only ECO on release 2.1's spares, was worked against the patched
copies, the spare mix, the held masks, scan and equivalence, and gave DF-1 to
DF-7. The plan of release 3.0, the grade in 85% of the area, was worked
against the outline's row grid, the band between the slab rows, the power
grid, the sources and the order of make signoff, and gave CO-1 to CO-8. The
plan of release 3.1, power recovery on release 3.0's die, was worked against
ordinary operation, resets, ring commands, backpressure and scan, and against
the clock, power and run-time budgets, and gave LP-1 to LP-8.
Table 1 gives each
finding, its severity, the fix or the reason for none, and the test or run
that covers it. Runs are those of the testbench (Table 7 of
the specification) unless a flow stage is named, and numbered runs are those of
the run records.

.. table:: Table 1. Review findings

   ===== ======== ============================================ ============================================ ====================================
   ID    Severity Failing case                                 Fix                                          Cover
   ===== ======== ============================================ ============================================ ====================================
   DR-01 serious  At L = 2 with x0 mod 4 = 2 the second        Each contribution carries its bank index,    hazard and edges runs at L = 2, 4
                  half-row was rotated by the fixed x0 mod 4   and the rotation steers by it.               and 8 (bench-lanes target)
                  and landed on x = 6 and 7.
   DR-02 serious  A register at the macro pins would move the  The sum register drives the write port       hazard run, repeats at distances 1
                  write to t + 4, and a hit at distance 4      (write at t + 3), and forwarding covers      to 6 for each point order
                  would read a scrambled word.                 distances 1 to 3.
   DR-03 minor    Retire waiting for a later sample left the   Retire starts as soon as a plane is passed,  edges run with a final tile and no
                  last tile's planes in the slab.              also when the last sample is accepted.       later sample
   DR-04 serious  A registered grid_tready overwrote a refused Raw grid_tready steers a two-entry output    backpressure run, toggling every
                  beat and sent another twice.                 buffer, and a registered copy paces the      cycle and in bursts
                                                               reads.
   DR-05 serious  ring_rst_n released mid-packet made a data   First-word bit. After a reset or a wrong     reset_ring run, release at every
                  word a header, possibly a table write.       length the decoder skips to the next first   word position here and upstream
                                                               word.
   DR-06 serious  With no stopped state, table writes collided The run state resets to stopped, and table   ring run, table write and start
                  with reads, and samples were taken before    writes and starts are taken only while       during a run
                  the table was loaded.                        stopped, else REFUSED.
   DR-07 serious  rst_n just before an edge let a transfer     Synchronized assertion, sample_tready falls  reset_clk run, rst_n at each phase
                  complete into logic in reset, and a waiting  one edge early, and grid_tuser[9] marks the  of a transfer, accesses in the first
                  grid beat was merged with the next plane.    first plane after the reset.                 cycle after release
   DR-08 serious  A late sample with tlast was dropped whole,  A drop removes contributions only, never     late and edges runs with tlast on
                  so its tile never ended.                     tlast.                                       late, outside and out-of-range
                                                                                                            samples
   DR-09 minor    Phase-63 interpolation toward zero is exact  Superseded by R-4.                           model check of the table at phase 63
                  only if the kernel is zero at distance 2.                                                 in the bench
   DR-10 serious  An east band of 110 um could not hold the    Read-modify-write units sit between the      placement run, utilization per
                  macros, the read-modify-write units and the  macro rows, and the bands are set from the   region
                  retire column.                               first synthesis.
   DR-11 serious  Placeholder macro power (about 131 mW)       Power views without internal and leakage     sign-off power and ir checks on the
                  against the specification's 26 mW.           power, derived at build time, and the power  routed database
                                                               corner at SS.
   DR-12 serious  Gated branches were unbalanced, macros had a Macro clock pins are hung on the register    insertion and skew script after the
                  tree of their own, and insertion reached 330 tree, gated branches are balanced, and clock first tree
                  to 345 ps.                                   cells are SLVT.
   DR-13 minor    The outline was set from the L = 4 netlist   Resynthesize at the chosen L before the      cell count at the chosen L and the
                  before L was chosen, and hold buffers were   outline, with 20 to 30% for placement        starting-utilization script
                  undercounted.                                additions.
   DR-14 minor    The ceiling of 100,000 cells lets synthesis  Not adopted. The ceiling only stops a        none
                  reach 150,000 cells.                         runaway synthesis, and L is sized by the
                                                               project's own count.
   R-1   serious  A running engine could never be stopped or   A stop request is taken during a run and     ring run, stop during a run and
                  reconfigured except by rst_n.                acts at the next tile boundary.              restart with another plane range
   R-2   serious  After rst_n alone, the source's leftover     Bit 80 marks a tile's first sample, and      reset_clk run with the source's old
                  beats of the aborted tile were taken as a    after a start the engine discards beats      beat held across the reset
                  new tile.                                    until one has it set.
   R-3   serious  Samples just below the tile's low x or y     x and y are signed tile-local coordinates.   edges run at x and y = -0.5 and -1.5
                  edge could not be expressed.
   R-4   serious  The kernel is not zero at distance 2, so     At p = 63 tap k interpolates toward tap k -  model check against the analytic
                  phase-63 interpolation toward zero was       1 of phase 0, and tap 0 toward tap 3 of      kernel, and the edges run
                  wrong.                                       phase 0.
   R-5   minor    A header for this engine with an unknown     The decoder adds the number of dropped       ring run, and the counters run from
                  opcode that cut a packet short added one to  packets, saturating at 0xFFFF.               0xFFFC to saturation
                  DROP_COUNT for two dropped packets.
   R-6   minor    STATUS.refused could never be set: every     The flag is removed and bit 5 of STATUS is   every register check of the bench
                  start and table write is decided on a copy   reserved.                                    reads STATUS bits 15:5 as 0
                  refreshed after the previous command, and a
                  late stop leaves the engine stopped, as
                  asked.
   ECO-1 serious  An ECO configuration that kept 1.0's         The patched copy is synthesized with 1.0's   equiv and gatesim of the release 1.1
                  synthesized netlist failed equivalence on    settings into a folder of its own, and that  configuration, and make signoff
                  u_ring.drop_count (5 in 1.0, 0 after the     netlist is the configuration's synthesized   rebuilding 1.0 with run 15's figures
                  ECO, for a WRITE 0x04 at its status word),   netlist.                                     (run 20)
                  and gate simulation ran the patched bench
                  on the 1.0 netlist. Resynthesis through the
                  1.0 target would have rebuilt 1.0's layout
                  from the patched RTL.
   ECO-2 serious  A change to DROP_COUNT's next state alone    The ECO also changes the status word's next  ring and reset_clk runs of the
                  cleared the count but still answered         state (OK for a WRITE to 0x04 in every clk   patched bench (cases a, b, d), equiv
                  0x0002, or 0x0003 during a clk reset, since  state) and puts the count before the clear   of the ECO layout, and the faults
                  the status word is formed from the command   in place of the data word.                   eco_clk_reset_first and
                  and taken at ring_out_data.                                                               eco_data_kept
   ECO-3 serious  make ci ran only the 1.0 configuration and   make ci applies the patches and runs the     CI on a clean clone, and the stale
                  never applied eco/, so a broken patch or     release 1.1 configuration's lock, design,    patch in tests/cases that must stop
                  bench landed green, and the ECO              bench, coverage and mutant checks. CI time   the copy (make check-eco-patch-cases)
                  configuration failed its design check on     was measured again.
                  missing files.
   ECO-4 minor    The bench already has twelve runs, the       The new checks go into the ring, reset_clk,  design check of the release 1.1
                  sign-off command's limit, so a new run for   reset_ring and counters runs.                configuration (twelve runs)
                  the clear failed the design check.
   ECO-5 minor    1.0's finish fills every gap, so no site is  The ECO removes fill only under the cells    frozen check of the release 1.1
                  free for a new cell.                         that it places, and the finish stage fills   configuration (placement), and the
                                                               what is left of those gaps.                  ECO's record of removed fill
   ECO-6 minor    A READ then a WRITE could lose a drop        The WRITE's data word returns the count      ring run, case h
                  counted between them (a packet cut short     just before the clear.
                  by an upstream ring_rst_n).
   SG-1  serious  Cells grown 10 to 20% in 1.0's outline would Synthesis builds the logic for 1.0 ns (aim   runs 22 to 24 (grade record): 52.76%
                  start near 58%, and the floorplan stops      1.2) and the flow's sizing and threshold     at 0.833 ns, 52.11% with the aim;
                  above 52.5%; 1.0 at 52.07% leaves about 97   swaps close 0.833 ns; pins are copied from   frozen and goals checks of the grade
                  um2.                                         1.0's floorplan.
   SG-2  serious  grid_tready through the clock-gate enables   1.0's output stage was laid out first as a   run 24: +25.8 ps placed, +23.1 ps at
                  was estimated at 85 ps over the 253 ps       trial: raw grid_tready still reaches every   sign-off, outputs +74.9 ps,
                  budget at 0.833 ns, and a registered tready  entry's gate enable and valid flop, and both grid_tready hold +12.9 ps at FF;
                  would bring back DR-04.                      budgets are met without an RTL change.       backpressure run
   SG-3  serious  A grade parameter in rtl/grd_ring.sv would   rtl/ stays byte-identical; the grade takes   make signoff rebuilding 1.0, 1.1 and
                  edit lines that release 1.1's patch          1.0's files and the ring of the patched      2.0 with 1.0's and 1.1's recorded
                  rewrites, and the patch would no longer      copy, and has no unit file of its own.       figures (run 25)
                  apply.
   SG-4  minor    A register between the forwarding select and The add and its forwarding mux stay in one   hazard run at distances 1 to 6 at
                  the add makes a distance-1 hit read a sum    cycle and the write stays at t + 3; the bank 0.833 ns; sign-off slack (run 24)
                  that does not exist yet.                     add meets 0.833 ns at +32.8 ps.
   SG-5  minor    About 120 ps on the five worst paths leaves  All 729 endpoints of 1.0 below +167 ps were  endpoint table of the grade record:
                  no margin, since many endpoints lie just     counted by class before any change.          729 in 1.0, none below 0 ps and 163
                  behind them.                                                                              below +50 ps in 2.0
   SG-6  serious  The testbench checked a ring_clk phase that  Both clock periods are measured from their   run 27 (grade record): twelve runs
                  it set as if 10 ns were a whole number of    edges. The phase check expects the set       pass at 1 ns (1.0, 1.1) and 0.833 ns
                  clk periods (4 ps a ring cycle off at 0.833  phase plus two cycles of drift, within 2     (2.0), and at 0.9 ns and seed 1;
                  ns), its sweeps took the phase set as the    ps. Each sweep case is steered so that the   runs 28 to 30, 32: bench, gatesim,
                  phase of each case, and reset_ring waited    edge taking the status word rises at the     coverage and mutants pass on each
                  with no deadline for a tile after the engine sweep's phase, prints it, and fails within   release; make check-bench-cases:
                  had taken every sample.                      0.1 of a clk cycle of a clk edge. reset_ring a wrong stretch, a tile wait at its
                                                               queues two tiles below 200 samples, and      deadline and a case near a clk edge
                                                               every open wait has a deadline.              each fail
   SG-7  minor    The edges stop sweep searched offsets 4 to   The window is six offsets either side of     run 27 and run 28: gap at offset 14
                  16 and found its gap at 13 to 14 at 0.833    the nearest whole number of clk cycles in a  of 6 to 18 at 0.833 ns, 12 of 4 to
                  ns, 2 to 3 offsets from its end.             ring cycle, and the run prints the offset    16 at 1 ns and 13 of 5 to 17 at 0.9
                                                               found, the window and the offsets to spare.  ns, 8 before and 4 after in each
   SG-8  minor    The bad inputs of the mended checks ran at   Each bad input names its releases; make      run 34 (grade record, section 9.2):
                  1 ns alone, where ring_clk has no drift, so  grade-check-bench-cases runs those of        at 0.833 ns, 4 ps of drift, a stretch
                  neither the drift-corrected phase check nor  release 2.0 on its bench at 0.833 ns,        without the drift, a stretch 10 ps
                  the steered-edge check was seen to fail      and a new one leaves the drift out of        too long and a case 0.05 of a cycle
                  where the drift is not zero.                 the stretch.                                 from a clk edge each fail; make ci
   SP-1  serious  The plan's spare flops were plain D flops. A Spare flops are SDFHx1, the design's scan    scan check lists 66 unused spares
                  metal-only fix that uses one keeps the base  flop, with D, SI, SE and CLK tied low. A fix (run 44), and the bad input
                  layers, so the flop cannot become a scan     links a used one by metal into the nearest   scan_spare_used fails with 1 scan
                  flop and stays on no chain, while a scan     chain of its own clock, and the scan check   flop on no chain, first
                  check that excludes spares by name still     excludes only unused spares.                 spare_t30_dff0. The scan shift
                  passes. Full scan is lost with the first fix                                              through a chain with the used flop
                  that needs a flop.                                                                        is release 2.2's and not yet run
   SP-2  serious  The retire unit's stream control, the        The gates of clusters t70 to t73 and of      run 43 (make spare-trial), the
                  likeliest fix site, holds the worst path     cluster tready beside the grid_tready tree   tready buffer ahead of the skid
                  (grid_tready into the skid clock gate,       are SLVT, and a trial wires one spare into   gate's enable at +2.3 ps setup at SS
                  +23.1 ps in 2.0). A spare LVT gate there     the grid_tready path by metal alone.
                  adds about 25 ps, so a fix fails setup, and
                  a metal-only change cannot swap a threshold.
   SP-3  minor    Tie nets named like the instances            Tie nets are spare_<cluster>_tie_low and     hand-off netlists read in the plain
                  (spare_<cluster>_<cell>) clash in the        spare_<cluster>_tie_high.                    timing session, the constraint check
                  netlist's one name space, so the written                                                  passing at SS, TT and FF in both
                  netlist does not read.                                                                    modes (run 44), and equivalence in
                                                                                                            sign-off run 42
   SP-4  minor    A bound of 0.5% of the core (113 um2) is     The spares take at most 88 um2.              area check, 63.03 um2 of at most
                  more than the 88 um2 between 2.0's 52.11%                                                 88 um2 (run 44), and the bad input
                  and the floorplan's 52.5%.                                                                spares_extra_clusters fails
   SP-5  minor    At a 24 um pitch four rows leave 18 um at    27 x 27 um tiles (8 x 4) with a cluster at   distance check, largest 26.97 um
                  the north and south edges, so a corner cell  each centre, and clusters added where a cell (run 44) with no cluster added, and
                  is 30 um from its cluster before any cluster lies beyond 28 um after the moves.           the bad input spares_cluster_removed
                  moves off a macro.                                                                        fails
   DF-1  serious  make applied every patch in eco/ to the one  Release 1.1's copy takes its two patches by  make eco-sources rebuilt nothing
                  copy that releases 1.1, 2.0 and 2.1 are      name, and 2.2 has its own copy (1.1's copy   (run 52); run 56 kept the rows of
                  built from, so 2.2's patches would give      with its two patches) and design file,       1.0 to 2.1 and their final DEFs
                  1.1's netlist a flag that its layout lacks   synthesized with 2.0's settings into
                  and move 2.0's and 2.1's results.            build/g1200d.
   DF-2  serious  Built from register and port pins, the       The flag loads (next DROP_COUNT != 0), an OR run 48 (plan record, Table 2 of the
                  change needs about 43 two-input gates, more  over the 16 D nets, and the read term is     run record); equivalence in run 50
                  than the four named clusters hold, and those found by function. 18 gates and a flop,
                  lie 32 to 59 um from the registers.          counted first, fit clusters t00, t10 and
                                                               t01, taken by distance.
   DF-3  serious  Rerouting a touched net from scratch removes Each candidate net's layers are listed       frozen check with V4 to M7 held, 0
                  its old wires, so a net with a segment on V4 first. Nets that lose a pin must lie on M1   changes (runs 49, 51); the plan
                  to M7 changes a held layer even if its new   to M4 and are rerouted; nets that only gain  record lists each net's layers
                  route stays below M5.                        pins (the leaf and scan enable on M5 among
                                                               them) keep their wires and get a branch. No
                                                               held layer is given up.
   DF-4  serious  The plan put the flag's CLK on two different The flop links between u_ring.mode[0] and    hops +17.5 and +14.6 ps hold at FF
                  leaves, and the two new scan hops are bare   u_ring.mode[1], consecutive on chain 7, on   (run 48); scan shift through all 8
                  wires against a 10 ps hold uncertainty at FF one ungated ring_clk leaf, joined by a bare  chains, chain 7 of 257 (run 53)
                  with no cell to add.                         wire, with CLK on that leaf.
   DF-5  minor    "Left set by a clearing WRITE cut short"     The count's checks judge the cut-short       bench ring and counters runs (run
                  cannot fail, since the header that cuts it   clear, and the flag is compared with the     52)
                  is a counted drop that sets the flag.        expected count at every STATUS read.
   DF-6  minor    The spare inventory requires every spare     The inventory takes the ECO's list of used   run 53: the bad inputs
                  tied and unloaded, and the scan check        spares, each checked on its listed nets, and spares_used_tied and
                  compares with the shared chain report, so    the scan check takes 2.2's chain report.     scan_spare_unreported fail; make ci
                  both fail on 2.2.                                                                         runs them
   DF-7  minor    The used spare keeps its spare name, so      points.txt must list nothing unproved, else  equivalence, 9,827 of 9,827
                  pairing the flag with its RTL register rests the instance takes the register's name.      registers, points.txt empty, no
                  on the checker's rename matching.                                                         rename needed (run 50)
   CO-1  serious  At the requirements' 52% the netlist and     For release 3.0 alone the die area goal      floorplan check: 61.55%, at most 63%
                  macros need a core of about 22,680 um2, the  replaces the 52% figure; the README, Table 1 (run 62); README Table 1, starting
                  old slot; in 85% of the area the start is    and the specification say that 3.0 misses    utilization
                  about 61.7%, and the plan had changed the    52% and why, and 1.0 to 2.2 keep it.
                  figure without saying so.
   CO-2  serious  Sources named as rtl/ with 1.1's and 2.2's   Release 3.0 takes exactly the files of 2.2's 3.0's synthesis log lists 2.2's
                  patches would leave out a unit kept in a     design file, has its own design file and     sources (run 58); releases 1.0 and
                  file of the grade's own, and a patch to such synthesis folder (build/g1200c), and needed  2.1 rebuilt byte for byte (run 58)
                  a file would move 2.0 to 2.2.                no patch.                                    and make signoff (run 64)
   CO-3  serious  The band between the slab rows takes all of  The slab block and retire column are sized   trial global route: no edge short of
                  the lost height (37.6 to 29 um), and each    at the die's density (slab block 115.26 um,  tracks, band density 0.551 against
                  bank's share would fall from about 502 to    channels 12.10 um), the west channels narrow the die's 0.516 (2.1: 0.506 and
                  387 um2.                                     to release 2.1's placed hold buffers (1 an   0.411), congestion map (run 59)
                                                               input), and the stage stops if the west and
                                                               centre bands fall short.
   CO-4  serious  A die derived from a utilization target      The die is fixed at 360 rows of 3,640 sites; sign-off goal die_area_um2 19,745
                  gives 360 rows only in a 0.55% window; a 180 the floorplan check holds that die and a     (run 61); the floorplan check and
                  um2 register stage steps it to 361 rows,     starting utilization of at most 63%.         its bad input floorplan_compact_die
                  19,852 um2, over the goal.                                                                (run 62)
   CO-5  serious  make signoff's chains are not independent,   The patched copies and 1.0's floorplan come  make signoff in a fresh clone with
                  so a sign-off started beside the layouts     first, the layouts run in two streams, each  an empty build folder (run 64)
                  could begin before its start DEF exists.     after the release it starts from, and the
                                                               sign-off runs follow one at a time.
   CO-6  minor    The plan gave the macro power as 31.4 mW,    Corrected in the plan to 31.2 mW.            none needed
                  where the limits' figures give 31.2 mW.
   CO-7  minor    The band's congestion was estimated for L =  The band's congestion is judged on release   trial congestion record, band mean
                  4, where LANES = 8 carries 512 data bits     3.0's own placed netlist at LANES = 8.       82.5% of capacity, 24 edges over the
                  with bank and address, about 600 wires.                                                   adjusted capacity (run 59)
   CO-8  minor    The IR estimate scaled only the M7 share,    The strap pitch is derived from release      trial IR on the placed database and
                  while the same power in 85% of the area      2.1's drop split by layer, and the placed    the split of 2.1 (run 60); sign-off
                  raises the current density by 18% on the     database is analysed for static IR drop      ir 2.25% and 2.35% (run 61)
                  rails, M5 and M6.                            before routing.
   LP-1  serious  With only the first register behind each     The whole control unit is on the free        locked bench's twelve runs on 3.1
                  synchronizer on the free branch, a command   branch, its plane, table, counter and        (run 75); idle and wake bench, each
                  arriving with the gate closed is             snapshot registers behind gates of their     command with the gate closed (run
                  acknowledged before the gate opens, and      own; a command decided is a term.            77)
                  lost.
   LP-2  serious  A late sample taken with no lanes sets       late_event's next state is a term; every     idle and wake bench, late sample,
                  late_event while every other term is 0, so   gated register that another register reads   idle stretch, reads; bad input
                  LATE_COUNT is stale or counts every edge.    is covered by one.                           without the term (run 77)
   LP-3  serious  At the plan's idle and leakage figures the   Gate open two edges a command, idle at most  trial 45.25 mW (run 71); sign-off
                  workload reads about 45.2 mW, over the 45.0  1.3 mW, leakage at most 0.8 mW; the trial    43.61 mW and leakage 0.775 mW on
                  mW goal.                                     estimates the workload power before routing. release 3.2's sources (run 100);
                                                                                                            idle 1.056 mW (run 101)
   LP-4  serious  At L = 8 release 2.2 loads don't-care        The lock-step bench compares data and        idle and wake bench passes on 3.1
                  addresses where 3.1's gated stages hold, so  addresses only where the reference's valid   against 3.2 and fails on its four
                  a compare of every register at every edge    is set.                                      bad inputs (run 98)
                  fails on a correct 3.1.
   LP-5  serious  An ICGx1 at the root would take about 128 ps An ICGx8DC (SLVT) in a wrapper of 3.1's own  tree stage 329.2 ps (run 71); make
                  into the trunk's load and put insertion at   drives the trunk; insertion budgeted at      check-clock on the routed layout
                  430 to 460 ps.                               about 330 ps.                                (341.7 ps, run 101)
   LP-6  minor    Taking the output buffer's beat at its next  The held beat, skid and grid_tvalid are      sign-off setup at SS (run 100); idle
                  state puts grid_tready into engine_active's  taken at their present value; the gate       and wake bench close bound of two
                  input.                                       closes one edge later.                       edges
   LP-7  minor    Run 64's 4 h 8 min plus the power split, the Power split and rail report on 3.0 and 3.1   open: make signoff stopped after
                  rail report and a seventh sign-off run is    only, 2.1's in targets of their own; the     three sign-off runs (run 86); make
                  about 5 h 10 min.                            sign-off runs, the own checks and release    ci 16 min 50 s (run 85) and 18 min
                                                               3.1's layout in three streams; make ci in    47 s beside run 86 (run 87)
                                                               five streams aims at 20 minutes.
   LP-8  minor    No sign-off bench patch can see the gate's   Surviving mutants in the enable logic are    mutants of 3.1: survivors 12 and 21,
                  state, and an enable held open changes no    answered by the idle and wake bench and      each failed by the idle and wake
                  port.                                        listed.                                      bench (run 77)
   ===== ======== ============================================ ============================================ ====================================

Weaknesses that stay
====================

No finding is open, and tb/pending and signoff/pending hold no row. These
weaknesses of the releases stay, with the runs that show them (runs/runs.rst):

* Macro timing and power rest on the SRAM macros' typical-only views, so every
  slack through a macro, the clock skew at the macro pins, the power and the
  IR drop are estimates.
* The three SPEF corners hold the same wire values, since the kit has one set
  of extraction rules.
* Release 2.0's setup margin is +23.1 ps at SS, on grid_tready into the skid
  register's clock gate, and 163 endpoints lie within +50 ps (runs 25, 36 and
  37).
* Hold at FF is +7.9 ps in release 2.0 and +7.6 ps in releases 1.0 and 1.1,
  the router's repair margin less what extraction takes.
* The four-state simulator keeps the testbench files' 1 ps time step, so its
  runs of release 2.0 have a clk period of 0.834 ns, not 0.833 ns.
* The probes at 0.9 ns and at a ring period of 10.013 ns ran at RTL only, not
  on the netlists.
* The deadlines of the testbench's waits are fixed times and cycle counts,
  judged only at the periods run.
* In the shift mode a plain timing session on the hand-off constraints passes
  no edge through a clock gate held open, and leaves 516 ports and 14,089
  register pins untimed in releases 1.0 and 1.1, and 517 and 14,088 in
  releases 2.0 and 2.1 (runs 36 and 44). The sign-off command times them.
* The ECO stage of release 1.1 and the spare trial repeat the routing stage's
  six layer adjustments. The routing stage and the global route trial of
  release 3.0 now take them from one file, and release 1.0's layout stayed
  byte for byte the same when the routing stage did so (run 58).
* make ci took 22 min 33 s alone in run 40, 25 min 12 s in run 45 with
  release 2.1's placement, early sign-off and spare checks added, and
  37 min 8 s in run 55 with release 2.1's layout and release 2.2's ECO and
  checks added, all over its aim of 20 minutes. With the ECO layouts moved
  to make signoff and release 3.0 added, it took 20 min 58 s in two streams
  at an earlier commit of release 3.0's work, and 23 min 19 s in three
  streams beside the layouts of make signoff (run 63), within the bound of
  about 25 minutes that release 3.0 set and still over 20.
* Release 2.1's setup margin is +20.2 ps at SS and its hold margin +5.4 ps at
  FF, against +23.1 ps and +7.9 ps in release 2.0, because the layout tool's
  repair after the database is read back gives fewer buffers and SLVT cells
  (runs 41 and 42).
* The spare trial's +2.3 ps on grid_tready lies within the 8 ps by which the
  sign-off timing and the layout tool's timer disagree, so a fix on the
  grid_tready path itself has no margin (run 43).
* The four-state runs are RTL runs and do not see the spares. Gate-level
  simulation does.
* The spare tie cells drive 16 and 15 pins, where the layout tool's repair
  would give each load its own tie cell.
* The project's clock, floorplan and scan checks and the placed report pass
  unused spare flops by rule, by their name, every input on their own
  cluster's tie nets and no output loaded, which one file holds for all four.
  The placed report's pass fails on a bad input whose spare flop drives a
  load. The hand-off constraint check, a plain timing session, still passes a
  spare flop's clock pin held low by its name and its clock net alone.
* The spare clusters are fixed and compact, about 2 x 2 um each, so a large
  fix must draw on several clusters.
* The trial's netlist change is not proved, since it changes the function and
  has no equivalence check.
* Release 2.2's ECO routes each branch against its own net's held wires as
  another net's, and counts the router's findings there apart (51 in run 48).
  The sign-off DRC of the merged layout is the check of those spots, and
  found none.
* The ECO's greedy choice of spares gives four new nets of 51 to 54 um between
  clusters t10 and t01, in the ring domain at 10 ns (run 48).
* The random draw of mutants puts none in release 2.2's flag logic, so its six
  deliberate faults alone test it (run 52).
* The setup and hold of release 2.2's new paths and scan hops come from the
  layout tool's timer, since the sign-off command reports the worst path of
  each mode and corner only (run 48).
* Each sign-off check took 2.5 to 3 times longer on identical inputs in the
  latest runs than in earlier ones, with the same configuration and thread
  count. Release 1.0's equivalence took 112 s in run 16 and 339 s in run 38,
  its DRC 613 s and 1,564 s, and its gate-level simulation 729 s and 1,458 s.
  The cause lies outside the project, and nothing was changed for it.
* Release 3.0's setup margin at SS is +2.3 ps, on grid_tready into the skid
  register's clock gate, against +20.2 ps in release 2.x, because the repair
  after the tree gave that enable two gates where release 2.1 has one (run
  61). The next paths are within +13 ps.
* Release 3.0's clk insertion is 306.8 ps at SS, 13 ps over release 2.1's,
  where the plan expected a small fall (run 58).
* Release 3.0's SLVT share was 25.4% after placement, over the limit that the
  final layout must meet, before the repair with the tree built took it to
  15.61% (runs 58 and 62).
* Release 3.0's macro channels rest on release 2.1's hold buffers, and its
  own layout put 2 at one FIFO input where the FIFO channel allows 1 (run 58).
* The IR trial read 3.95% on release 2.1's routed database, where sign-off
  reads 2.42%, at one rail segment with a single via stack between slab banks
  10 and 11 (run 60). The solver had added the Liberty views' power to the
  power set, so the trial solved about 76.5 mW for 47.05 mW. The mended trial
  reads 2.35% there, 1.50% on release 2.1's placed database and 1.44% on
  release 3.0's, and the layer shares behind row CO-8 rest on the old
  figures, which only leaves the strap pitch more margin (run 69).
* The power grid leaves 102 of 126 VDD rails and 120 of 128 VSS rails in the
  channels between slab banks 10 and 11 and 2 and 3 of releases 2.1 and 2.2
  with one via stack (release 2.0 has the same grid stage and was not read), and the ends of cut rail segments in every release up
  to 5.5 um from a stack, twice the open core's 2.7 um (run 68). No released
  layout changes, and the change that a new layout takes is in the
  specification, section 7.
* The congestion map comes from OpenROAD's own global route of the placed
  DEF, and the overflow figures from the layout tool's (run 59).
* make ci runs release 3.0's RTL and bench as release 2.2's, whose sources
  they are, and runs release 3.0's own configuration's bench only in make
  signoff.
