.. ============================================================================
.. compact_1200.rst - record of the release 3.0 runs, smaller outline
.. ============================================================================

=============================================
Run record: release 3.0, the smaller outline
=============================================

Release 3.0 is release 2.2's function at 0.833 ns in a die of
198.72 x 99.36 um, laid out afresh from synthesis with spare cells in its
base. Table 1 gives the runs. Runs 58 to 62 were made in the working build
folder at 8 threads, and runs 63 to 65 are the release runs (section 9).

.. table:: Table 1. Runs of release 3.0

   ==== ============================================ ========== ============================================
   Run  Content                                      Wall time  Outcome
   ==== ============================================ ========== ============================================
   58   make compact-layout: synthesis, floorplan,   about      61.55% at the start, 33 clusters, placed
        grid, scan, global placement, spares,        12 min     -7.4 ps at SS; router -0.0 ps setup at
        placement, clock tree, routing, finish and              slow, +7.1 ps hold at fast; releases 1.0
        views; releases 1.0 and 2.1 rebuilt with the            and 2.1 rebuilt byte for byte
        changed shared scripts
   59   make compact-trial-route and                 about      no edge short of tracks in either; slab
        spare-trial-route: global route on the       2 min      band density 0.551 against the die's 0.516
        placed databases of 3.0 and 2.1                         (2.1: 0.506 and 0.411)
   60   trial IR drop of release 2.1's routed and    7 to 13    3.0 placed 2.42% VDD, 2.30% VSS; 2.1
        placed databases and 3.0's placed database,  min each   placed 2.50%, routed 3.95% (a rail
        by layer group, at 4 threads                            segment that sign-off does not show)
   61   signoff run signoff/grd_engine_1200_compact  22.4 min   29 passed, record failed (no row yet);
        .toml on run 58's layout                                setup +2.3 ps SS, hold +7.6 ps FF, IR
                                                                2.35%
   62   the floorplan, scan, spare, clock,           not timed  every check passes; the bad inputs fail
        threshold, stack and hand-off checks on run             with their messages
        58's layout, and the four-state runs
   ==== ============================================ ========== ============================================

1 Sources and cells
===================

The sources are those of release 2.2's design file, and synthesis ran with
release 2.0's settings and aim into build/g1200c/synth. Its log lists the 17
files of release 2.2, the ring from build/g1200d/src. The netlist has 38,068
cells at the first synthesis (38,058 by the sign-off command's count, which
leaves out buffers and ties), 42,831 after placement and 52,905 after routing
(taps, fill and macros left out), against 52,379 routed in release 2.1.

2 Floorplan
===========

The die is fixed at 360 rows of 3,640 sites, 198.72 x 99.36 um, with a core of
196.56 x 97.2 um. The floorplan stage logged::

    floorplan: 38068 cells, 6761.5 um2 with scan flops, macros 4874.2 um2
    floorplan: starting utilization 0.6155 (cells 6761.5, taps 124.0, macros 4874.2, core 19105.6 um2)
    floorplan: west band 29.75 um (FIFO channel 4.73, table channel 4.29)
    floorplan: centre band 38.88 um, lane cells 0.633 of it; fill 0.475, 0.528 outside the west band
    floorplan: east band 127.93 um (slab channels 12.10, least 4.55, retire column 12.64, middle band 115.26 x 28.92)
    floorplan: slab block density 0.475, west and centre bands 68.63 um against 68.73 um at density 0.475

The cells take 6,761.5 um2 in 14,231 um2 outside the macros, a density of
0.475. The slab block is sized so that the slab unit's 3,184.6 um2 fill its
free area at that density: (3,184.6 / 0.475 + 16 x 280.9) / 97.2 = 115.26 um.
The retire column takes 583.5 / (0.475 x 97.2) = 12.64 um. The west band is
set by its macros and their channels, 4.73 + 6.08 + 4.29 + 14.63 = 29.75 um,
and the centre band takes the rest, 38.88 um. The west and centre bands
together need (2,993 / 0.475 + 380) / 97.2 = 68.73 um at the die's density and
have 68.63 um, the 0.1 um being the rounding of the four slab channels to
whole sites, within the stage's allowance of five sites. In release 2.1 the
slab block was 113.54 um at 0.425, the density outside the west band.

The channels follow from the hold buffers that release 2.1's routed layout
placed at each macro input (make hold-count, Table 2). Each input needs its
input register (0.365 um2) and its hold buffers (0.073 um2 each), filled to
70% beside the macro. At the largest count by master, 2 for the slab macros
and 1 for the table and FIFO macros, a slab channel needs at least 4.55 um
and is 12.10 um wide from the area, and the FIFO and table channels narrow
from 6.17 and 6.79 um to 4.73 and 4.29 um. Release 3.0's own routed layout
placed at most 1 hold buffer at a slab input and at most 2 at one FIFO input
(7,558 hold buffers in all, against 6,799 in release 2.1).

.. table:: Table 2. Hold buffers at each macro input, release 2.1's routed layout

   ============================= ======== ================ ===========
   Macro                         Inputs   Hold buffers     Largest
   ============================= ======== ================ ===========
   slab banks 0, 1, 2, 3         82 each  71, 76, 76, 77   1
   slab banks 4, 5, 6, 7         82 each  78, 75, 78, 81   1, 1, 1, 2
   slab banks 8, 9, 10, 11       82 each  70, 77, 77, 73   1
   slab banks 12, 13, 14, 15     82 each  73, 77, 71, 73   1
   kernel table low, high        37 each  36, 36           1
   input FIFO high, low          49, 60   38, 48           1
   ============================= ======== ================ ===========

The pins keep release 1.0's order along each edge. All 713 signal pins were
placed from release 1.0's floorplan, and the sign-off command's frozen check
found 0 changes to the ports and to the pin order (run 61).

3 Power grid
============

The strap plan of release 2.x was kept after a split of release 2.1's drop by
layer group (make spare-trial-ir, run 60). The trial script feeds each supply
over the last micron of each M7 strap at the north and south edges, sets every
net's activity to 0.1, scales the cells' power so that with the macros at 1.8
and 0.6 mW the block draws 47.05 mW, release 2.1's workload power at
sign-off, and solves the static drop. A group's share is the drop that goes
at the worst instance when that group's resistance is cut to almost nothing.
Table 6 gives the split and release 3.0's trial on its placed database.

.. table:: Table 6. Trial IR drop by layer group, placed databases (run 60)

   ============================== ================ ================
   Figure                         2.1, VDD         3.0, VDD
   ============================== ================ ================
   worst drop                     15.73 mV, 2.50%  15.22 mV, 2.42%
   where                          kernel evaluator kernel evaluator
   rails (M1, V1, M2)             4.06 mV, 26%     3.68 mV, 24%
   via stacks (V2 to V4) and M5   11.45 mV, 73%    11.19 mV, 74%
   M6 and V5                      3.31 mV, 21%     3.52 mV, 23%
   M7 and V6                      11.45 mV, 73%    11.47 mV, 75%
   worst drop, VSS                14.83 mV, 2.35%  14.49 mV, 2.30%
   ============================== ================ ================

The shares overlap, since the M5 and M7 straps carry the current side by
side. Normalized to their sum (193%), the rails take 13%, the stacks and M5
38%, M6 11% and M7 38% of release 2.1's drop. In release 3.0 the current per
um2 rises by 18% on the rails, the stacks and M6, and each vertical strap
carries 9% more current over 8% less length, which leaves M7's part as it
was. That gives 2.50% x (0.62 x 1.18 + 0.38) = 2.78%, under the 3% limit, so
the pitch stayed: 5.4 um on M5 and M6 (pairs of 0.216 and 0.288 um straps)
and 1.62 um on M7 (pairs of 0.288 um straps 0.522 um apart), which keeps two
gaps of 0.52 um, six free tracks, in each M7 pitch for the clock trunk and
signals. The trial of release 3.0 then read less than release 2.1's, because
the worst point lies in the west band at mid-height, where the shorter
straps bring the feeds 4.3 um nearer. Sign-off gave 2.25% on VDD and 2.35% on
VSS (run 61), against 2.42% in release 2.1.

The same script on release 2.1's routed database read 3.95%, against 2.42% at
sign-off. Its worst point is one VDD rail segment between slab banks 10 and
11, from x = 125.8 to 136.3 um, whose only via stack to M5 stands at its
middle, with clock buffers at both ends. With the rails' resistance taken
out the routed drop is 2.04%. The sign-off analysis does not show that
segment, and the cause of the difference was not found, so the trial is used
on placed databases, before the clock tree, only.

The cause was found later (Run record: power by group and the rails in the
macro channels, section 4). The solver added the Liberty views' power at the
trial's activity to the power that the trial set, so every figure of Table 6
and the 3.95% rest on about 76.5 mW, not 47.05 mW. The mended trial reads
1.50% on release 2.1's placed database, 1.44% on release 3.0's and 2.35% on
release 2.1's routed one. The strap pitch only gains margin from this.

4 Spares
========

The spare stage divided the die into 8 x 4 tiles of 24.84 um and printed::

    spares: AOI22 takes AOI22x1, used 0 times
    spares: 8 x 4 tiles of 24.840 x 24.840 um
    spares: farthest cell _63621_, 24.70 um from a cluster
    spares: 33 clusters (0 added for reach), 495 cells, 63.03 um2

Release 3.0's netlist has no AOI22 that the flow may place, where release
2.0's had, so the stage stopped at first. The function now takes its
smallest allowed size where the netlist has none, which leaves release 2.1's
choice as it was.

5 Trial before routing
======================

Table 3 gives the placed trial of release 3.0 beside release 2.1's. Placed
timing is the layout tool's at SS with ideal clocks, scan flops, clock gates,
5% OCV and 30 ps of uncertainty. The worst path is a slab bank's
read-modify-write adder (u_slab.g_bank[9].u_bank.write_word[31]), which is
logic-bound: 21 cells, 18 of them full adders and gates of the carry chain,
with no net over 4 fF. Global routing left no edge short of tracks. The 24
edges over the adjusted capacity all lie in the band between the slab rows,
against 25 in release 2.1, and each has free tracks. The cell density in the
band is 0.551, 1.07 times the die's 0.516, where release 2.1's was 0.506, 1.23
times its die's 0.411. compact_1200_congestion.png is the usage of each GCell
by OpenROAD's global route of the placed DEF, with the band outlined:
blue is free, green half full, yellow 80% and red full. Its mean in the band
is 82.5% of the adjusted capacity (release 2.1: 77.0%). The trial's IR drop is
in section 3.

.. table:: Table 3. Placed trial, releases 2.1 and 3.0 (run 59)

   ======================================== ============ ============
   Figure                                   2.1          3.0
   ======================================== ============ ============
   setup WNS at placement, SS               +4.9 ps      -7.4 ps
   setup WNS at global route, SS            +3.5 ps      -6.4 ps
   failing endpoints at placement           0            12
   SLVT share at placement                  20.7%        25.4%
   utilization with repair and spares       53.78%       63.92%
   edges short of tracks                    0            0
   edges over the adjusted capacity         25           24
   wire use of all layers                   23.79%       29.13%
   cell density in the band, die            0.506, 0.411 0.551, 0.516
   ======================================== ============ ============

The placed timing is within 5% of the period (41.7 ps), the band routes
without overflow, and the IR drop is within the limit, so detailed routing
went ahead on run 58's database without a change. The SLVT share of 25.4% at
placement is over the 25% limit of the final layout. The clock tree stage's
repair with propagated clocks took it back to 15.61% at the end.

6 Clock
=======

Table 4 gives the clk tree against release 2.1's. Insertion rose by 13 ps,
where the plan expected a small fall from the shorter trunk. The tree builder
put 435 delay cells into the balance rounds, against 360 in release 2.1, to
hold the skew over the same 9,608 sinks in less area.

.. table:: Table 4. clk tree, make check-clock

   ============================ ============ ============
   Figure                       2.1          3.0
   ============================ ============ ============
   insertion at SS              293.6 ps     306.8 ps
   skew at SS                   49.2 ps      51.0 ps
   insertion at FF              193.3 ps     205.0 ps
   skew at FF                   30.7 ps      35.5 ps
   ============================ ============ ============

7 Sign-off
==========

Run 61 passed every check but the record, which had no row for the
configuration yet. The worst paths after routing were:

.. table:: Table 5. Worst paths of run 61

   ======= ====== ================================================================== ==========
   Corner  Check  Path                                                               Slack
   ======= ====== ================================================================== ==========
   SS      setup  grid_tready to u_retire.u_skid_gate.u_icg/ENA                      +2.3 ps
   SS      setup  grid_tready to u_retire.u_out_gate.u_icg/ENA                       +9.4 ps
   SS      setup  g_lane[5].u_lane.q_low[0] to contribution_q[20]                    +11.4 ps
   SS      setup  grid_tready to u_retire.grid_tvalid                                +12.8 ps
   FF      hold   u_slab.g_bank[7].u_bank.copy1_word[63] to copy2_word[63], scan in  +7.6 ps
   FF      hold   u_input_fifo.read_ptr[1] to u_input_fifo.u_high.u_macro            +8.0 ps
   SS      shift  u_ring.command_kind[0] to u_control.late_count[3]                  +558.4 ps
   ======= ====== ================================================================== ==========

The skid clock gate's enable path is the one of release 2.x, grid_tready
through its input buffer into the gate, whose clock the tree delivers 151 ps
before the mean arrival that the port budget counts from (the layout tool's
timer). In release 3.0 the
repair after the tree gave it an inverter and an AND2 (61.6 ps from the port)
where release 2.1 has one NOR2 (42.2 ps), and the mean arrival is 6.5 ps
later, so the margin fell from +20.2 ps to +2.3 ps. It holds at SS, and
no violation was left for an ECO to mend.

::

    PASS  slack        36 of 36 items passed, 272 s
    PASS  frozen       2 of 2 items passed, 294 s
    PASS  drc          3 of 3 items passed, 1190 s
    figures: synth_cells=38068 die_area_um2=19745 power_mw=46.853 setup_slack_ns=0.002311 hold_slack_ns=0.007577
    SIGNOFF FAIL grd_engine_1200_compact (not signed off): 29 passed; failed: record

8 What failed on the way
========================

* The floorplan stage stopped once with the west and centre bands at
  68.63 um against 68.73 um. The shortfall was the rounding of the four slab
  channels up to whole sites, so the stage's allowance is now five sites.
* The spare stage stopped on the missing AOI22 (section 4).
* The spare area check compared the starting utilization with 52%, and the
  generator of the bad input spares_extra_clusters placed its last cluster
  at 196.5 um, at the smaller core's east edge, where no site was free. The
  check now holds a ceiling where the settings give one, and the generator
  spreads its 14 clusters over the core's width. Release 2.1's bad input
  still fails the area check (run 63).

9 Release runs
===============

Run 63 is make ci in a clean clone with an empty HOME at the release commit
of release 3.0, in three streams of eight threads beside the layouts of run
64. It passed in 23 min 19 s. An earlier commit's make ci, in two streams
and alone but for the IR trial, passed in 20 min 58 s.

Run 64 is make signoff in a fresh clone at the release commit, beside the
locked copy, with an empty HOME and an empty build folder. It made the
patched copies and release 1.0's floorplan, laid out the six releases in two
streams in about 28 minutes, and ran the six sign-off runs one at a time,
each with the project's own checks on its layout. Every step passed (make signoff: every step passed) in 4 hours 8 minutes, the first 28 minutes of them the layouts. Its runs/signoff.csv kept the rows of releases 1.0 to 2.2 and gained release 3.0's, which equal run 61's figures, and the final DEFs of releases 1.0, 2.1 and 3.0 were byte for byte those of the working build.

Run 65 is ``signoff run signoff/grd_engine_1200_compact.toml --release`` on
run 64's build::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  slack        36 of 36 items passed, 299 s
    PASS  frozen       2 of 2 items passed, 316 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS grd_engine_1200_compact: 30 passed; not applicable: antenna, rebuilt, levels, faults

10 Weaknesses
=============

* The setup margin at SS is +2.3 ps on the skid clock gate's enable, against
  +20.2 ps in release 2.x (section 7).
* The clk insertion delay rose by 13 ps over release 2.1's (section 6).
* The SLVT share was 25.4% after placement, over the final limit, and 15.61%
  at the end (section 5).
* The macro channels rest on release 2.1's hold buffers, and release 3.0's
  own layout put 2 at one FIFO input (section 2).
* The IR trial reads 3.95% on release 2.1's routed database against 2.42% at
  sign-off, for a cause not found, so it serves placed databases only
  (section 3).
* The congestion map is OpenROAD's own global route of the placed DEF, and
  the overflow figures the layout tool's (section 5).
* Release 3.0 does not meet the requirements' 52% starting utilization
  (section 2), as its plan states.
