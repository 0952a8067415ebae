.. ============================================================================
.. releases.rst - runs, changes and weaknesses of each release
.. ============================================================================

==============================
Trierarch-GRD release notes
==============================

grd_engine, the gridding engine of Trierarch-GRD, has seven releases, and
each is signed off with SIGNOFF PASS. Release 1.0 runs at 1.0 GHz in a die of
216 x 108 um. Release 1.1 adds a clear of DROP_COUNT by an ECO on its layout,
release 2.0 is the 1.2 GHz grade in the same outline, release 2.1 adds spare
cells, release 2.2 adds STATUS bit 5 by a metal-only ECO on those spares,
release 3.0 is the grade laid out afresh in a smaller die, and release 3.2
masks the run state in a READ of STATUS during a clk reset by a metal-only ECO
on release 3.0. make signoff builds every release from its own sources and
scripts, each after the release that it starts from. The run numbers are
those of Trierarch-GRD runs, and the README, Table 1, gives the results of all
seven against the targets.

1 Release 3.2
=============

Release 3.2 is release 3.0 with the ring logic's copy of the clk-domain state
read as zero while the ring logic sees the clk domain in reset, so that a READ
of STATUS during a clk reset returns clk_reset, and dropped where DROP_COUNT is
not 0, alone (Trierarch-GRD interface description, section 5.3). It is a
metal-only ECO on release 3.0's routed database with 8 of its spare cells, all
in cluster t00, and changes wires and vias on M1 to M4 alone, so a chip on
release 3.0's base masks takes it with new masks for M1 to M4 and V1 to V3. It
is a drop-in for release 3.0 (Trierarch-GRD integration notes, section 19).
It carries none of release 3.1's power recovery.

1.1 Release runs
----------------

The release commit of release 3.2 is "Record release 3.2, release 3.0 with the copy of the clk-domain state read as zero in a clk reset by a metal-only ECO on its spares, signed off from a fresh clone". Table 1 gives the runs behind it.

.. table:: Table 1. Release runs of release 3.2

   ==== ================================================ ============ ==============================================
   Run  Command                                          Wall time    Outcome
   ==== ================================================ ============ ==============================================
   93   ``signoff run                                    15.0 min     SIGNOFF PASS, 30 passed, 5 of 5 faults;
        signoff/grd_engine_1200_masked.toml --record``                runs/signoff.csv gained release 3.2's rows
        in the working build
   94   release 3.0's layout, release 3.2's ECO, its     5.3 min,     SIGNOFF PASS, 31 passed, lock and record
        own checks and ``signoff run                     14.3 min     passing; 13 own checks and bad inputs pass
        signoff/grd_engine_1200_masked.toml --release``  and 6.2 min
        in a fresh clone beside the locked copy, empty
        HOME and build folder
   95   make ci in a clean clone with an empty HOME,     9 min 18 s   passed
        six streams
   ==== ================================================ ============ ==============================================

In run 94 the final DEFs of releases 3.0 and 3.2 were byte for byte those of
the working build (run 88). make signoff has not run whole with release 3.2 in it, so the
rows of releases 1.0 to 3.0 in runs/signoff.csv were not made again; none of
their sources, scripts or settings changed.

1.2 Changes against release 3.0
-------------------------------

The RTL and bench changes are the patches eco/masked_rtl.patch and
eco/masked_bench.patch, applied after release 2.2's to a copy of their own in
build/g1200m/src. The configuration signoff/grd_engine_1200_masked.toml
includes release 3.0's locked limits, freezes release 3.0's base layers,
ports, pins, pin order, outline and layers V4 to M7, binds the cells added,
removed, resized and moved to 0, and lists five faults of the mask. No flop is
added, so the scan chains are release 3.0's. The Trierarch-GRD specification,
section 19, gives the mask, the bench's cases, the mapping onto the spares and
the faults, and Run record: release 3.2, STATUS masked in a clk reset, gives
the nets changed and the timing of the new paths.

1.3 Make targets and own targets
--------------------------------

``make handoff`` collects the views of release 3.2 in
build/g1200m/backend/handoff, with the spare list marking the spares that it
uses. Its own targets are ``make masked-sources``, ``make masked-bench`` and
``make masked-bench-four-state``, ``make masked-synth``, ``make masked-plan``
(the mapping onto the spares), ``make masked-layout``, ``make masked-timing``
(the new paths), ``make masked-images`` (pictures around the change, before
and after, runs/masked_1200_before.png and runs/masked_1200_after.png), ``make
check-masked-patch-cases``, and release 3.0's checks with the prefix
``masked-``, such as ``make masked-check-spares``. Table 2 gives the targets
of release 3.2's ECO.

.. table:: Table 2. Own targets of release 3.2

   =============================== ============== ========================= ===================================
   Target                          Limit          Result                    Check
   =============================== ============== ========================= ===================================
   cells added by the ECO          0              0 (run 94)                sign-off (frozen, goals)
   3.0's cells removed, resized    0              0, 0 and 0 (run 94)       sign-off (frozen, goals)
   or moved
   3.0's V4 to M7 changed          0 shapes       0 changes (run 94)        sign-off (frozen)
   faults of the mask caught       all            5 of 5 (run 94)           sign-off (faults)
   spare cells                     3.0's 495      495 cells, 8 used         make masked-check-spares
                                                  (run 94)
   cell to nearest spare cluster   <= 30 um       passes (run 94); no cell  make masked-check-spares-distance
                                                  moved from 3.0's 24.74 um
   =============================== ============== ========================= ===================================

1.4 Weaknesses
--------------

Beside those of release 3.0 (section 2.5) but its STATUS fault, these
weaknesses are known:

* At the ports only STATUS shows the mask. The masked copy in the other reads
  and in the command decisions changes nothing that the bench can see, since
  those reads answer CLK_RESET with data 0 and the decisions check the clk
  reset first, so the equivalence proof alone covers them.
* The bench sees an unmasked flag at the edge of the data word only where the
  copy's refresh falls at the edge before the fall of rst_n. It reads each
  flag with the fall in each of the three phases of the refresh, counted from
  the previous release of rst_n, and for ready and late one of the three reads
  carries the catch. It was run with seed 1 and clk at 0.833, 0.9 and 1.0 ns.
* The fall of rst_n comes 2.6 ns to 3.43 ns before the first ring_clk edge
  after it, so that it falls at mid clk cycle.
* The ECO routes the branch of the synchronizer's net against that net's own
  held wires as another net's, and counts the router's 2 findings there apart
  (run 88). The sign-off DRC of the merged layout found none.
* The plan script repeats the netlist and DEF readers of release 2.2's plan,
  which stays as it is so that release 2.2's build is untouched.
* The setup and hold of the new paths come from the layout tool's timer
  (make masked-timing), since the sign-off command reports the worst path of
  each mode and corner only.

Release 3.1, in progress
========================

Release 3.1 is the power recovery of release 3.0 on its die and pins, a
drop-in for it, and is not yet released. Its function is release 3.2's:
release 3.2's patched sources, with the units of ``rtl/lp`` in place of
their namesakes, so a READ of STATUS during a clk reset returns clk_reset and
dropped alone, as in release 3.2 (section 1). Its design, checks and targets
are in the Trierarch-GRD specification, section 18, its power in the
integration notes, sections 8.1 and 18, and its runs (71 to 87 and 96 to
111) in Run record: release 3.1, power recovery. Its layout on release 3.2's
sources gave SIGNOFF PASS with 43.61 mW on the workload, 0.775 mW of leakage
and +8.8 ps of setup at SS, and recorded release 3.1's row in
runs/signoff.csv (run 100); a fresh clone rebuilt the same layout and passed
with that record (run 103). Its configuration now adds a run of the bench
that starts a run of one plane and a sixth fault that this run catches, and
the same layout gave SIGNOFF PASS with them (run 110). It draws 1.056 mW at
idle without the macros (run 101). make signoff in a fresh clone rebuilt releases 1.0 to 3.0 byte for
byte and release 3.1's layout of the time, and was stopped after three
sign-off runs (run 86), so release 3.1 has no release run yet. Its make
targets carry the prefix ``lp-`` (``make lp-layout``, ``make lp-leakage``,
``make lp-trial-power``, ``make lp-check-leakage-cases``), and ``make
idle-wake`` and ``make check-idle-wake-cases`` run its idle and wake bench
against release 3.2's RTL, and ``make lp-bench-one-plane`` and ``make
check-lp-one-plane-cases`` its one-plane run with its bad inputs. ``make clock-sinks`` counts the clk registers of
releases 3.0 and 3.1 by clock net.
The README, section 7, lists its open items.

2 Release 3.0
=============

Release 3.0 is release 2.2's function at 0.833 ns in a die of
198.72 x 99.36 um, within the 19,829 um2 of the smaller slot of a
cost-reduced chip, laid out afresh from synthesis with 33 spare clusters in
its base. It is not a drop-in. Every pin moves, though each port keeps its
edge, its layer and release 1.0's order along the edge (Trierarch-GRD
integration notes, section 17).

2.1 Release runs
----------------

The release commit of release 3.0 is "Build and sign off release 3.0 in make
signoff after the patched copies and release 1.0's floorplan, with the
layouts in two streams and the six sign-off runs one at a time, give its
views in make handoff, run make ci in three streams with release 3.0 placed,
proved, signed off early and checked and the ECO layouts left to make
signoff, and report the hold buffers at each macro input of release 2.1 (make
hold-count)". Table 3 gives the runs made at that commit.

.. table:: Table 3. Release runs of release 3.0

   ==== ================================================ ============ ==============================================
   Run  Command                                          Wall time    Outcome
   ==== ================================================ ============ ==============================================
   64   make signoff in a fresh clone beside the locked  4 h 8 min    every step passed; SIGNOFF PASS for all six
        copy, empty HOME and build folder                             releases with the lock passing
   65   ``signoff run                                    not recorded SIGNOFF PASS, 30 passed, lock and record
        signoff/grd_engine_1200_compact.toml                          passing
        --release`` on run 64's build
   63   make ci in a clean clone with an empty HOME,     23 min 19 s  passed
        three streams, beside the layouts of run 64
   ==== ================================================ ============ ==============================================

Run 64 kept the rows of releases 1.0 to 2.2 in its runs/signoff.csv and added
release 3.0's, which equal the figures of run 61, the first sign-off run of
the layout in the working build. The final DEFs of releases 1.0, 2.1 and 3.0
were byte for byte those of the working build. Run 65's verdict lines and the
time of an earlier commit's make ci in two streams are given in Run record:
release 3.0, the smaller outline, section 9. Runs 58 to 62 built and judged
the layout in the working build (the same record, Table 1).

2.2 Changes against release 2.2
-------------------------------

Release 3.0 takes release 2.2's sources unchanged, with a design file of its
own, and release 2.0's synthesis settings. For release 3.0 alone the die area
goal replaces the requirements' 52% starting utilization, for the reason that
the note to the README's Table 1 gives. The Trierarch-GRD specification,
section 17, gives the sources, the outline, the bands, the pins, the power
grid and clock, the spares and the sign-off configuration, and the integration
notes, section 17, give the pin positions and the spares.

The floorplan scripts that release 3.0 shares with the earlier releases
gained hold buffers by macro master, an east band at the die's density, a
utilization ceiling on a fixed die and pins placed in another layout's order.
Releases 1.0 and 2.1 were rebuilt with them and gave their earlier final DEFs
byte for byte (run 58). At the release commit make ci went to three streams,
and the metal-only ECOs of releases 1.1 and 2.2 moved from make ci to make
signoff, because each needs a routed base, which the requirements do not ask
of CI and which had taken make ci to 37 min 8 s (run 55). The bad inputs of
those releases' patches stay in make ci, since they run on committed cases.

2.3 Make targets
----------------

``make handoff`` collects the views of release 3.0 in
build/g1200c/backend/handoff, with the list of its spare cells. Its own
targets are ``make compact-sources`` (its design file), ``make compact-base``
(through global placement in build/g1200c/base), ``make compact-layout``,
``make compact-trial-route`` (global route on the placed database, its
timing, the cell density between the slab rows and the congestion map, which
needs ImageMagick), ``make compact-trial-ir`` (static IR drop of the placed
database) and ``make compact-bench-four-state``, and release 2.1's stages and
checks with the prefix ``compact-``, such as ``make compact-check-spares``.
``make hold-count`` counts the hold buffers in front of each macro input of
release 2.1's routed layout, which set release 3.0's macro channels.
``make power-groups`` splits the power of the routed releases 2.1 and 3.0 by
group on the workload and at idle, and ``make rail-channels`` lists the rail
segments that their macros cut with the via stacks that feed them, each with
its bad inputs in ``make check-power-groups-cases`` and ``make
check-rail-channels-cases``. ``make check-trial-ir-cases`` runs the IR
trial's bad input.

After the release, runs 66 to 70 examined release 3.0's and release 2.1's
routed databases without building a release again (Run record: power by
group and the rails in the macro channels). The power by group and at idle
is in the Trierarch-GRD integration notes, section 8.1, the channel rails in
the Trierarch-GRD specification, section 7, and the mended IR trial in the
same specification, section 17.5.

2.4 Own targets
---------------

Table 4 gives the targets of release 3.0's spares and frozen ports. The die
area goal of 19,829 um2 and the 63% ceiling on the starting utilization are
its own as well, and the README, Table 1, gives their figures.

.. table:: Table 4. Own targets of release 3.0

   =============================== ============== ========================= ===================================
   Target                          Limit          Result                    Check
   =============================== ============== ========================= ===================================
   spare cells and their area      <= 88 um2      495 cells, 63.03 um2      make compact-check-spares-area
                                                  (run 62)
   cell to nearest spare cluster   <= 30 um       24.74 um (run 62)         make compact-check-spares-distance
   ports and pin order of 1.0      0 changes      0 changes (run 61)        sign-off (frozen)
   =============================== ============== ========================= ===================================

Run 64 repeated the figures of run 62.

2.5 Weaknesses
--------------

The weaknesses of release 3.0 are open. The README, section 6, lists them
and gains any found later. They come beside those of release 2.2 (section
3.4), and Run record: release 3.0, the smaller outline, section 10, gives the
figures behind each. Release 3.0 keeps the STATUS fault of section 7.3 with
its layout, and release 3.2 is its mend.

3 Release 2.2
=============

Release 2.2 is release 2.1 with STATUS bit 5, dropped, which reads 1 while
DROP_COUNT is not 0 (Trierarch-GRD interface description, section 5.5). It is
a metal-only ECO on release 2.1's routed database that uses 19 of release
2.1's spare cells, in clusters t00, t10 and t01, and changes wires and vias on
M1 to M4 alone (Trierarch-GRD specification, section 16).

3.1 Release runs
----------------

The release commit of release 2.2 is "Build and sign off release 2.2 in make
signoff with its metal-only ECO stage, own checks, new-path timing and
pictures, give its views with the used spares marked in make handoff, and run
its copy, bench, ECO stage, early sign-off, spare and scan checks and their
bad inputs in make ci". Table 5 gives the runs made at that commit.

.. table:: Table 5. Release runs of release 2.2

   ==== ================================================ ============ ==============================================
   Run  Command                                          Wall time    Outcome
   ==== ================================================ ============ ==============================================
   56   make signoff in a fresh clone beside the locked  3 h 0 min    every step passed; SIGNOFF PASS for all five
        copy, empty HOME and build folder                             releases with the lock passing
   57   ``signoff run                                    23.8 min     SIGNOFF PASS, 31 passed, lock and record
        signoff/grd_engine_1200_dropped.toml                          passing
        --release`` on run 56's build
   55   make ci in a clean clone with an empty HOME,     37 min 8 s   passed
        beside the first 37 minutes of run 56
   ==== ================================================ ============ ==============================================

Run 56 kept the rows of releases 1.0 to 2.1 in its runs/signoff.csv and added
release 2.2's. Release 2.2's figures equal those of runs 48 to 54 in the
working build. The final DEFs and the verdict lines are given in Run record:
release 2.2, dropped flag by ECO, section 6.

3.2 Changes against release 2.1
-------------------------------

The RTL and bench changes are the patches eco/dropped_rtl.patch and
eco/dropped_bench.patch, applied after release 1.1's to a copy of their own.
The configuration signoff/grd_engine_1200_dropped.toml freezes release 2.1's
base layers, ports, pins, pin order, outline and layers V4 to M7, and binds
the cells added, removed, resized and moved to 0. The flag register is a spare
scan flop in chain 7, which then holds 257 flops. The Trierarch-GRD
specification, section 16, gives the flag, the mapping onto the spares and the
faults of the new logic. Run record: release 2.2, dropped flag by ECO, gives
the mapping, the nets changed and their layers, and the timing of the new
paths, and the Trierarch-GRD integration notes, section 16, give the spares
used and those that remain near the ring logic.

3.3 Make targets and own targets
--------------------------------

``make handoff-2.2`` collects the views of release 2.2 in
build/g1200d/backend/handoff, with the spare list marking the spares that it
uses and their function. Its own targets are ``make dropped-sources`` (its
copy in build/g1200d/src), ``make dropped-bench`` and ``make
dropped-bench-four-state``, ``make dropped-synth``, ``make dropped-plan`` (the
mapping onto the spares), ``make dropped-layout``, ``make dropped-timing``
(the new paths and scan hops), ``make dropped-images`` (pictures around the
change, before and after), and release 2.1's checks with the prefix
``dropped-``, such as ``make dropped-check-spares``.

Table 6 gives the targets of release 2.2's ECO.

.. table:: Table 6. Own targets of release 2.2

   =============================== ============== ========================= ===================================
   Target                          Limit          Result                    Check
   =============================== ============== ========================= ===================================
   cells added by the ECO          0              0 (run 57)                sign-off (frozen, goals)
   2.1's cells removed or moved    0              0 and 0 (run 57)          sign-off (frozen, goals)
   2.1's V4 to M7 changed          0 shapes       0 changes (run 57)        sign-off (frozen)
   faults of the new logic caught  all            6 of 6 (run 57)           sign-off (faults)
   spare cells and their area      <= 88 um2      495 cells, 19 used        make dropped-check-spares
                                                  (run 53)
   cell to nearest spare cluster   <= 30 um       26.97 um (run 53)         make dropped-check-spares-distance
   =============================== ============== ========================= ===================================

3.4 Weaknesses
--------------

Beside those of release 2.1, these weaknesses are known:

* The ECO routes each branch of a net that only gained pins against the net's
  own held wires as another net's, and counts the router's findings there
  apart (51 in run 48). The sign-off DRC of the merged layout found none.
* The choice of spares, nearest first gate by gate, gives four new nets of 51
  to 54 um between clusters t10 and t01, in the ring domain at 10 ns.
* The random draw of mutants puts none in the flag's logic, so its six
  deliberate faults alone test it.
* The setup and hold of the new paths and scan hops come from the layout
  tool's timer, since the sign-off command reports the worst path of each mode
  and corner only.
* The ECO keeps release 2.1's power grid, with its one-stack channel rails
  (section 4.4).

4 Release 2.1
=============

Release 2.1 is release 2.0 with 495 spare cells in 33 clusters, placed, fixed
and tied in its base layers, so that a fix found after tape-out needs new
metal and via masks only (Trierarch-GRD specification, section 15).

4.1 Release runs
----------------

The release commit of release 2.1 is "Build and sign off release 2.1 in make
signoff with its own checks, give its views in make handoff, and place it with
its spare stage, early sign-off and spare checks in make ci; make spare-image
marks the clusters on a picture of the layout". Table 7 gives the runs made at
that commit.

.. table:: Table 7. Release runs of release 2.1

   ==== ================================================ ============ ==============================================
   Run  Command                                          Wall time    Outcome
   ==== ================================================ ============ ==============================================
   46   make signoff in a fresh clone beside the locked  2 h 22 min   every step passed; SIGNOFF PASS for all four
        copy, empty HOME and build folder                             releases with the lock passing
   47   ``signoff run                                    22.5 min     SIGNOFF PASS, 30 passed, lock and record
        signoff/grd_engine_1200_spares.toml                           passing
        --release`` on run 46's build
   45   make ci in a clean clone with an empty HOME,     25 min 12 s  passed
        beside run 46
   ==== ================================================ ============ ==============================================

Run 46 built all four releases from synthesis. Its runs/signoff.csv kept the
rows of releases 1.0, 1.1 and 2.0 and gained release 2.1's, which are
committed. Release 2.1's figures equal those of its first sign-off in the
working build (run 42) and of its own checks (run 44), which run 46 repeated.

4.2 Changes against release 2.0
-------------------------------

Everything but the spares is release 2.0's, and the configuration
signoff/grd_engine_1200_spares.toml holds release 2.0's ports, pins, pin
order and outline in its frozen table (Trierarch-GRD specification, section
15). Of the clusters, 32 stand on a grid of 27 um tiles and one beside the
grid_tready tree, and the specification, sections 15.1 to 15.5, gives the
spare stage, the cells and their tie-off, the scan rule and the checks. The
Trierarch-GRD integration notes, section 15, give the cells of a cluster,
their figures and how a fix uses the spares, and section 15.3 gives the trial
that wired the SLVT buffer of the tready cluster ahead of the skid clock
gate's enable by metal alone (run 43).

4.3 Make targets and own targets
--------------------------------

``make handoff-2.1`` collects the views of release 2.1 in
build/g1200s/backend/handoff, with the list of its spare cells. Its own
targets are ``make spare-layout``, release 1.0's stages and checks with the
prefix ``spare-``, the spare checks ``make spare-check-spares``,
``spare-check-spares-distance``, ``spare-check-spares-area`` and
``spare-check-spares-cases``, ``make spare-trial`` (a spare wired into the
grid_tready path on a scratch copy) and ``make spare-image``, which marks the
clusters on a picture of the layout and needs ImageMagick.

Table 8 gives the targets of the spares.

.. table:: Table 8. Own targets of release 2.1

   =============================== ============== ========================= ===================================
   Target                          Limit          Result                    Check
   =============================== ============== ========================= ===================================
   spare cells and their area      <= 88 um2      495 cells, 63.03 um2      make spare-check-spares-area
                                                  (run 44)
   cell to nearest spare cluster   <= 30 um       26.97 um (run 44)         make spare-check-spares-distance
   =============================== ============== ========================= ===================================

4.4 Weaknesses
--------------

Beside those of release 2.0, these weaknesses are known:

* Setup is +20.2 ps at SS and hold +5.4 ps at FF, against +23.1 ps and
  +7.9 ps in release 2.0, because the layout tool's repair after the database
  is read back gives fewer buffers and SLVT cells.
* The trial's +2.3 ps lies within the 8 ps by which the sign-off timing and
  the layout tool's timer disagree, so a fix on the grid_tready path itself
  has no margin (Trierarch-GRD integration notes, section 15.3).
* The four-state runs are RTL runs and do not see the spares. Gate-level
  simulation does.
* The spare tie cells drive 16 and 15 pins, where the layout tool's repair
  would give each load its own tie cell.
* The project's clock, floorplan and scan checks and the placed report pass
  unused spare flops by rule, by their name, every input on their own
  cluster's tie nets and no output loaded, which one file holds for all four.
  The hand-off constraint check passes a spare flop's clock pin held low by
  its name and its clock net alone.
* The clusters are fixed and compact, about 2 x 2 um each, so a large fix must
  draw on several clusters.
* The trial's netlist change is not proved, since it changes the function and
  has no equivalence check.
* Each sign-off check took 2.5 to 3 times longer on identical inputs in the
  later runs than in earlier ones, for a cause outside the project (Run
  record: release 2.1, spare cells, section 5). The sign-off runs of run 46
  took 20 to 23 minutes each.
* The power grid leaves 102 of the 126 VDD rails and 120 of the 128 VSS
  rails in the channels between slab banks 10 and 11 and between banks 2 and
  3 with one via stack from M5, and the ends of cut rail segments up to
  5.5 um from a stack, against 2.7 um between two stacks (run 68). The
  sign-off IR drop of 2.42% includes them. The change that a new layout takes
  is given in the Trierarch-GRD specification, section 7.

5 Release 2.0
=============

Release 2.0 is the 1.2 GHz speed grade, with clk at 0.833 ns, release 1.1's
function, and release 1.0's die, pins, supply straps and macros, so that the
chip can swap it in where release 1.x sits (Trierarch-GRD specification,
section 14).

5.1 Release runs
----------------

The release commit of release 2.0 is "Run the testbench's bad inputs on
release 2.0's bench at 0.833 ns as well, where ring_clk drifts 4 ps a ring
cycle: each case names its releases, make grade-check-bench-cases (in make ci)
runs those that name 2.0, and a new case that leaves the drift out of
set_ring_phase's stretch fails the 2 ps phase check there (0.097 ns against
0.093 ns due), as do the wrong stretch and the sweep phase near a clk edge".
Table 9 gives the runs made at that commit. Runs 36 to 39 were made in one
fresh clone beside the locked copy, with an empty HOME and an empty build
folder.

.. table:: Table 9. Release runs of release 2.0

   ==== ================================================ ============ ==============================================
   Run  Command                                          Wall time    Outcome
   ==== ================================================ ============ ==============================================
   36   make signoff: release 1.0 from synthesis to GDS, 2 h 18 min   every step passed, the hand-off views of
        the ECO of release 1.1 on it, release 2.0 from                each release among them
        synthesis
   37   ``signoff run signoff/grd_engine_1200.toml       28 min       SIGNOFF PASS, 30 passed, lock passing
        --release`` on run 36's build
   38   the release run of release 1.0 on run 36's build 28 min       SIGNOFF PASS with its recorded figures
   39   the release run of release 1.1 on run 36's build 28 min       SIGNOFF PASS with its recorded figures
   40   make ci in a clean clone with an empty HOME      22 min 33 s  passed, over its aim of 20 minutes
   35   make ci in a clean clone, beside the first 29    28 min 49 s  passed
        minutes of run 36
   ==== ================================================ ============ ==============================================

The figures that run 36 wrote into its runs/signoff.csv were those committed,
and no figure moved. Run 34 gave the testbench's bad inputs at 1 and
0.833 ns. Run record: release 2.0, 1.2 GHz, section 10, gives the verdict
lines, the hand-off and the run times.

The commit "Record release 2.0: the 1.2 GHz grade of grd_engine in the outline
and pins of 1.0, laid out at every target, with three runs of the locked
testbench open at 0.833 ns" recorded its first layout and figures, with three
runs open (runs 22 to 26). The testbench mend followed in runs 27 to 33 (Run
record: release 2.0, 1.2 GHz, section 9).

5.2 Changes against release 1.1
-------------------------------

Release 2.0 is built from release 1.1's RTL, 1.0's files in rtl/ and the
patched ring, and changes no unit. Synthesis builds the logic for 1.0 ns of
the period, and the flow's sizing and threshold swaps close 0.833 ns
(Trierarch-GRD specification, section 14). The floorplan copies every signal
pin from release 1.0. Its configuration, signoff/grd_engine_1200.toml,
includes the grade's own locked limits and holds 1.0's ports, pins, pin order
and outline in its frozen table.

The locked testbench of its first build assumed that 10 ns is a whole number
of clk periods, and three of its runs failed at 0.833 ns. The mend and its
bad inputs are given in the Trierarch-GRD specification, sections 10.2 and 14,
and in Run record: release 2.0, 1.2 GHz, section 9. The lock holds the mended
testbench and the regenerated patch of release 1.1's testbench, and releases
1.0 and 1.1 were released again on them (runs 38 and 39).

5.3 Make targets
----------------

``make handoff-2.0`` collects the views of release 2.0 in
build/g1200/backend/handoff. Its own targets are ``make grade-sources`` (its
design file), ``make grade-layout``, ``make grade-bench``, ``make
grade-bench-four-state`` and ``make grade-check-bench-cases``, and release
1.0's stages and checks with the prefix ``grade-``, such as ``make
grade-place`` and ``make grade-check-clock``. ``make bench-probes`` runs
release 2.0's twelve runs at 0.9 ns and with seed 1 (a 10.013 ns ring period)
at 0.833 ns, and release 1.0's with seed 1 at 1 ns. Release 2.0 has no target
beyond those of the README, Table 1.

5.4 Weaknesses
--------------

Beside those of release 1.1, these weaknesses are known:

* The setup margin is +23.1 ps at SS, on grid_tready into the skid register's
  clock gate, which the tree clocks 153 ps before the mean arrival that the
  budget counts from. The footprint's partial sums and the kernel table reads
  follow within 10 ps, and 163 endpoints lie within +50 ps at SS (Run record:
  release 2.0, 1.2 GHz, section 5).
* Hold at FF is +7.9 ps, against +7.6 ps in releases 1.0 and 1.1, which is
  the router's repair margin less what extraction takes.
* Macro timing and power rest on the SRAM macros' typical-only views, and the
  three SPEF corners hold the same wire values, as in release 1.x.
* The four-state simulator keeps the testbench files' time step of 1 ps, so
  its runs of the grade have a clk period of 0.834 ns, not 0.833 ns.
* The probes at 0.9 ns and at a 10.013 ns ring period were run at RTL only.
* The deadlines of the testbench's waits are fixed times and cycle counts,
  judged only at the periods run.
* In the shift mode a plain timing session on the hand-off constraints leaves
  517 ports and 14,088 register pins untimed (516 and 14,089 in release 1.x),
  since it passes no edge through a clock gate held open. The sign-off command
  times them.
* The mend changes release 1.1's reset_ring run at 1 ns too. 193 samples wait
  before the stop in flight, so two tiles are added and the later draws of the
  run differ from those of run 20. Release 1.0's reset_ring run, with 452
  waiting, adds none. The lowest sweep phase at 1 ns is now 0.101 ns, where
  both sweeps give the outcomes that they gave at 0.1 ns.
* The ECO stage of release 1.1 and the spare trial repeat the routing stage's
  six layer adjustments. The routing stage and the global route trial of
  release 3.0 now take them from one file, and release 1.0's layout stayed
  byte for byte the same when the routing stage did so (run 58).

6 Release 1.1
=============

Release 1.1 lets a WRITE to DROP_COUNT clear the count. The WRITE is answered
OK in every clk-domain state, and its data word returns the count before the
clear (Trierarch-GRD interface description, section 5.4). The change is a pair
of patches in eco/ that make applies to a copy of the sources, and a scripted
ECO on the routed layout of release 1.0 (Trierarch-GRD specification, section
13).

6.1 Release runs
----------------

The release commit of release 1.1 is "Record release 1.1: DROP_COUNT cleared
by a ring write, as an ECO on the 1.0 layout, signed off from a fresh clone".
It adds only documents, pictures and the records of the runs in Table 10,
runs/signoff.csv among them.

.. table:: Table 10. Release runs of release 1.1

   ==== ================================================ ============ ==============================================
   Run  Command                                          Wall time    Outcome
   ==== ================================================ ============ ==============================================
   20   make signoff in a fresh clone at "Build the      36 min       both configurations SIGNOFF PASS, every own
        patched copy before the ECO's sign-off, and                   check passed on both layouts
        stop the ECO stage on router violations"
   21   ``signoff run                                    13 min       SIGNOFF PASS with the release bars
        signoff/grd_engine_drop_clear.toml --release``
        on run 20's build
   39   the same at the release commit of release 2.0,   28 min       SIGNOFF PASS, 31 passed, with the lock
        on run 36's build                                             passing and every figure of runs/signoff.csv
   ==== ================================================ ============ ==============================================

Run 39 made the release run again with the mended testbench and its
regenerated patch. No make ci run of release 1.1 has a number in the run
table. Its time at the release commit is given in Run record: release 1.1,
ECO on 1.0, section 4, which also gives the cells added, the nets rerouted and
the figures before and after.

6.2 Changes against release 1.0
-------------------------------

The sign-off configuration of release 1.1, signoff/grd_engine_drop_clear.toml,
includes the same locked limits as release 1.0 and a frozen table that holds
release 1.0's ports, pins, pin order, outline, placement and clock tree. The
Trierarch-GRD specification, section 13, gives the cases, the ECO stage and
its bound, and the integration notes, section 13, give the views that changed.

6.3 Make targets and own targets
--------------------------------

``make handoff-1.1`` collects the views of release 1.1 in
build/eco/backend/handoff. Its own targets are ``make eco-sources`` (the
patched copy in build/eco/src), ``make eco-synth``, ``make eco-bench`` and
``make eco-bench-four-state``, ``make eco-layout``, ``make eco-bound`` (the
bound on the cells added) and ``make eco-images``, which needs ImageMagick.

Table 11 gives the targets of the ECO.

.. table:: Table 11. Own targets of release 1.1

   =============================== ============== ========================= ===================================
   Target                          Limit          Result                    Check
   =============================== ============== ========================= ===================================
   cells added by the ECO          <= 222         63 (run 39)               sign-off (frozen, goals)
   1.0 cells removed or moved      0              0 and 0 (run 39)          sign-off (frozen, goals)
   faults of the new logic caught  all            3 of 3 (run 39)           sign-off (faults)
   =============================== ============== ========================= ===================================

6.4 Weaknesses
--------------

Nothing is open against a limit or a goal. Beside those of release 1.0, these
weaknesses are known:

* The mutants of the sign-off command are a random draw, and they drew none in
  the ECO's logic. Three deliberate faults of that logic stand in, and the bench
  catches each (Trierarch-GRD specification, section 13).
* A WRITE to DROP_COUNT that is cut short after its data word has replaced that
  word with the count but cleared nothing. The interface description states
  it, and the host sees the missing status word.
* Case g (a clearing WRITE as the first packet after ring_rst_n) cannot show
  the clear itself, because the count is already 0 there.

7 Release 1.0
=============

Release 1.0 contains the RTL of grd_engine at LANES = 8 with its testbench,
reference model and SRAM models, the constraints of the func and shift modes,
the flow that builds the layout from synthesis to GDS, the project's own
checks, and the sign-off configuration with the locked limits. Its RTL is
frozen (Trierarch-GRD specification, section 12). The hand-off views are not
committed, and the Trierarch-GRD integration notes describe them.

7.1 Release runs
----------------

The release commit of release 1.0 is "Merge branch 'wip-doc'". It adds only
the records of the runs in Table 12 and the documents' figures.

.. table:: Table 12. Release runs of release 1.0

   ==== ================================================ ============ ==============================================
   Run  Command                                          Wall time    Outcome
   ==== ================================================ ============ ==============================================
   15   make signoff in a fresh clone at "Merge the      20 min       SIGNOFF PASS, 28 passed, and every own check,
        hand-off views and the integration notes"                     the hand-off among them
   16   ``signoff run signoff/grd_engine.toml            13 min       SIGNOFF PASS with the release bars, 29 passed
        --release`` on run 15's build
   38   the same at the release commit of release 2.0,   28 min       SIGNOFF PASS, 29 passed, with the lock
        on run 36's build                                             passing and every figure of runs/signoff.csv
   ==== ================================================ ============ ==============================================

Run 38 made the release run again after the testbench's mend (section 5.2).
Run 20 rebuilt release 1.0's layout with the same figures. No make ci run of
release 1.0 has a number in the run table, and Run record: release 1.1, ECO
on 1.0, section 4, gives its time. Run record: release 1.0 gives runs 15 and
16, and Run record: closure runs the runs before them.

7.2 Make targets
----------------

``make handoff-1.0`` builds the views of release 1.0 from a checkout into
build/backend/handoff. Its stages and checks carry no prefix (``make place``,
``make check-clock``), and the later releases' own copies of them add one.

7.3 Weaknesses
--------------

Nothing is open against a limit or a goal. These weaknesses are known, and
hold for release 1.1 too:

* The SRAM macros have typical-only timing and power views, so every slack
  through a macro, the clock skew and the power and IR drop are estimates.
* The three SPEF corners hold the same wire values, because the kit has one set
  of extraction rules.
* The hold margin at FF is +7.6 ps, set by the router's 10 ps repair margin
  less what extraction takes. A 15 ps margin gave +9.9 ps for 4,062 more hold
  buffers and was not adopted (Run record: closure runs).
* In the shift mode a plain timing session on the hand-off constraints leaves
  516 ports and 14,089 register pins untimed, since it passes no edge through a
  clock gate held open. The sign-off command times them.
* A READ of STATUS whose data word passes at the third ring_clk edge after
  rst_n falls, the first at which the ring logic sees the clk reset, returns
  running, stopping, ready and late from the copy of the clk-domain state
  beside clk_reset, where 0x0008 is due (0x0028 with DROP_COUNT not 0). A host
  that polls STATUS can then read a running engine and a clk reset in one
  word, for that ring_clk cycle. Every release from 1.0 to 3.0 keeps this with
  its layout, and release 3.2 mends it (section 1).

The bench of release 1.0 ran the TABLE write and tlast sweeps at the default
ring_clk phase only. They now run at four phases of ring_clk against clk in
the reset_clk and edges runs (Trierarch-GRD specification, section 10.2), and
the setup at ring_in that rose between runs 12 and 15 is traced to the
saturating drop count in the Trierarch-GRD integration notes, section 5.
