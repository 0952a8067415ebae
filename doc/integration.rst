.. ============================================================================
.. integration.rst - pins, clocks, power and hand-off views of grd_engine
.. ============================================================================

=================================
Trierarch-GRD integration notes
=================================

1 Design
========

``grd_engine`` is a hard block of 216 x 108 um on ASAP7 with the metal stack cut
at M7. It takes k-space samples on its west edge and sends grid planes on its
east edge, both on clk at 1.0 GHz. A configuration ring on ring_clk (100 MHz)
enters and leaves on the south edge beside the clock pin, and the scan pins sit
on the north edge. The chip places eight engines along its clock spine and
chains their rings.

The figures below come from run 15, ``make signoff`` in a clean checkout at
commit "Merge the hand-off views and the integration notes", which built
release 1.0. It gave SIGNOFF PASS with 28 checks passed, and every own check
passed, the hand-off and ``make check-clock`` among them. Each figure names the
report or check that gave it. Release 1.1 adds a register function by an ECO on
that layout, and section 13 gives every figure of these notes that it changes.
Release 2.0, the 1.2 GHz grade, is a new layout in the same outline, and
section 14 gives its figures beside those of release 1.x. Release 2.1 is
release 2.0 with spare cells for later fixes in the metal and via masks, and
section 15 gives its figures and how a fix uses the spares.

2 Pins
======

The pins are read from the hand-off LEF abstract by ``make handoff``, which
writes every pin with its edge, layer and position to ``grd_engine_pins.txt``.
Positions run from the south end of the west and east edges and from the west
end of the north and south edges. The pin placer spreads each bus over both
layers of its edge in the order that suits the logic behind it, so bits are
not in index order and the per-pin list gives each one. Table 1 summarizes
the pins by interface.

.. table:: Table 1. Pin map

   ================ ==== ===== ======= ================== ================= ========================
   Port             Dir  Edge  Pins    Layers             Span (um)         Smallest pitch (um)
   ================ ==== ===== ======= ================== ================= ========================
   clk              in   south 1       M7                 3.856
   rst_n            in   south 1       M5                 13.356
   ring_clk         in   south 1       M7                 15.248
   ring_rst_n       in   south 1       M5                 23.244
   ring_in_data     in   south 16      M5 (10), M7 (6)    16.620 to 20.112  M5 0.096, M7 0.128
   ring_in_valid    in   south 1       M7                 18.448
   ring_in_first    in   south 1       M7                 19.856
   ring_out_data    out  south 16      M5 (10), M7 (6)    15.276 to 26.316  M5 0.096, M7 0.128
   ring_out_valid   out  south 1       M7                 21.776
   ring_out_first   out  south 1       M7                 23.184
   sample_tdata     in   west  128     M4 (75), M6 (53)   36.684 to 70.188  M4 0.096, M6 0.128
   sample_tvalid    in   west  1       M4                 38.508
   sample_tlast     in   west  1       M4                 39.468
   sample_tready    out  west  1       M4                 38.700
   grid_tdata       out  east  512     M4 (297), M6 (215) 34.320 to 70.188  M4 0.096, M6 0.128
   grid_tuser       out  east  10      M4 (4), M6 (6)     33.036 to 34.960  M4 0.096, M6 0.128
   grid_tlast       out  east  1       M6                 34.064
   grid_tvalid      out  east  1       M4                 37.164
   grid_tready      in   east  1       M6                 36.496
   scan_en          in   north 1       M5                 102.540
   scan_in          in   north 8       M5 (4), M7 (4)     1.164 to 185.104  one pin near each chain
   scan_out         out  north 8       M5 (6), M7 (2)     21.708 to 185.100 one pin near each chain
   ================ ==== ===== ======= ================== ================= ========================

clk sits 3.856 um from the southwest corner on M7, where the chip's clock spine
ends. Every signal pin is a single rectangle at the die edge. The supply pins
are given in section 8.

3 Clock
=======

The chip balances each engine's clock against the sample distributor and the
grid port that it talks to by the insertion delay from the clk pin to the
registers. The project's clock check (``make check-clock``) measures the late
arrival of the rising edge at every clk sink, with the 38 macro clock pins
included and the input driven by BUFx4_ASAP7_75t_L as the constraints give.
Table 2 gives its figures from run 15, whose own checks ran it at SS and at FF
on the routed database. The specification sets the limits at SS, and the check
holds FF to them as well.

.. table:: Table 2. clk insertion delay and skew, make check-clock

   ====== ============ ============ ========= =========================================
   Corner Earliest     Latest       Skew      Limit
   ====== ============ ============ ========= =========================================
   SS     255.5 ps     305.4 ps     49.9 ps   350 ps and 80 ps, met
   FF     169.4 ps     200.5 ps     31.1 ps   the same limits, met
   ====== ============ ============ ========= =========================================

The port budgets of section 4 count from the mean arrival at the clk
registers, which the sign-off clock check of run 15 gives as 275.5 ps at SS,
214.9 ps at TT and 182.5 ps at FF. The registers at the ports lie within
6.9 ps of that mean at SS and 8.1 ps at FF (sign-off, port skew), against a
limit of 50 ps.

The timing models carry the insertion as clock tree path arcs of clk, with the
clock port driven by an ideal edge. Table 3 gives the rising arcs at the
smallest and largest input slew of the tables, from ``grd_engine_views.txt``.

.. table:: Table 3. Insertion delay in the timing models

   ====== ========================= =========================
   Corner clk, max clock tree path  clk, min clock tree path
   ====== ========================= =========================
   SS     283.1 to 306.6 ps         227.6 to 251.2 ps
   TT     218.9 to 235.1 ps         179.6 to 195.8 ps
   FF     186.9 to 198.9 ps         153.2 to 165.3 ps
   ====== ========================= =========================

The model figures lie below those of Table 2 because they leave out the 5% late
derate and the BUFx4 that drives the pin, both of which the clock check counts.
With the constraints of the models, which have no driving cell, the clock
check's method gave 297.3 ps at SS and 196.3 ps at FF on run 15's layout, which
are the models' 283.1 ps and 186.9 ps with the derate. These two figures come
from a plain timing session on the routed DEF, which with the functional
constraints gave the latest arrivals of Table 2 within 0.1 ps.

4 Port budgets
==============

The block was closed to the budgets of Table 4, at SS with 5% OCV and hold also
at FF, counted from the mean clk or ring_clk arrival at the registers. Every
port path met its budget at SS, TT and FF in run 15 (sign-off, slack). The
worst output setup slack was +146.3 ps at grid_tuser[7] (SS) and the worst
output hold slack +38.6 ps at ring_out_first (FF).

.. table:: Table 4. Port budgets in the functional mode

   ====================== ======== =============================== ===================
   Ports                  Clock    Outside the block, max and min  Left inside at SS
   ====================== ======== =============================== ===================
   sample_* inputs        clk      450 ps and 0 ps                 520 ps
   sample_tready          clk      450 ps and 0 ps                 520 ps
   grid_tready            clk      550 ps and 0 ps                 420 ps
   grid_* outputs         clk      550 ps and 0 ps                 420 ps
   ring_in_*              ring_clk 4 ns and 0 ns                   5.97 ns
   ring_out_*             ring_clk 4 ns and 0 ns                   5.97 ns
   rst_n, ring_rst_n      none     bounded to 1 ns to the reset    asynchronous
                                   synchronizers
   ====================== ======== =============================== ===================

The block assumes that every input is driven by BUFx4_ASAP7_75t_L and that each
grid output drives 10 fF and every other output 4 fF, wire included. A weaker
driver or a larger load takes time from the budget, and the chip times the real
ones with the timing models, whose tables reach 320 ps of slew and 92 fF of
load. scan_in and scan_out carry no budget in the functional mode and are
bounded to one clk period. In the shift mode every stream, ring and scan port
has 2 ns of 5 ns on its clock.

Table 5 gives the port timing that the models carry, relative to the clock at
the block's pin, at the smallest slew and load of each table
(``grd_engine_views.txt``). Inputs need hold time after the clock edge at the
pin, because their registers are clocked some 275 ps (SS) after it. The
distributor must therefore hold the sample stream, and the grid port must hold
grid_tready, for the time given after the clk edge at the engine's pin. Each
figure is the worst over the ports of its row.

.. table:: Table 5. Port timing of the models

   ======================= ================= ========== ========== ==========
   Ports                   Arc               SS         TT         FF
   ======================= ================= ========== ========== ==========
   sample_* inputs         setup, hold       31.0,      0.7,       -16.0,
                                             191.8 ps   158.8 ps   143.2 ps
   grid_tready             setup, hold       47.8,      20.7,      5.9,
                                             203.5 ps   166.6 ps   148.6 ps
   sample_tready           clock to output   370.2 to   281.6 to   231.4 to
                                             391.7 ps   294.6 ps   241.8 ps
   grid_* outputs          clock to output   358.5 to   274.5 to   227.9 to
                                             511.9 ps   381.8 ps   310.8 ps
   ring_in_*               setup, hold       918.5,     641.4,     489.5,
                                             -3.0 ps    3.4 ps     7.0 ps
   ring_out_*              clock to output   130.1 to   94.4 to    74.0 to
                                             149.4 ps   107.1 ps   83.7 ps
   ======================= ================= ========== ========== ==========

5 Configuration ring
====================

The eight engines form one ring. The host drives the first engine's ring_in
ports, each engine's ring_out ports drive the next engine's ring_in ports, and
the last engine's ring_out ports return to the host, which reads there the
status word and the read data that the addressed engine has filled in. Every
engine passes each word through one register stage on ring_clk, so a word takes
eight ring_clk cycles round the chain. The ring carries 16-bit words with a
valid and a first-word bit. A packet with hop count 0 in its header is taken by
the first engine after the host, one with hop count 1 by the second, and so
on, so the engines need no strap pins and the order of the chain alone sets
each engine's address. The packets and registers are given in the
Trierarch-GRD interface description, section 5.

ring_clk and ring_rst_n come from the chip to every engine. ring_clk is
asynchronous to clk, and the links between engines are timed on it. At SS a
link leaves about 8.9 ns of the 10 ns cycle for the wire between neighbours
(Table 5: at most 149.4 ps from ring_clk to ring_out, 918.5 ps of setup at
ring_in, 30 ps of uncertainty), less the skew of ring_clk between the two
engines' pins. For hold at FF the earliest ring_out change (74.0 ps) less the
hold of ring_in (7.0 ps) and 10 ps of uncertainty leaves 57.0 ps, which the
chip's ring_clk skew from one engine to the next, later one must not exceed
before wire delay is counted. Both ends of a link lie on the south edges, with
the ring_in and ring_out pins between 15.3 and 26.3 um from the southwest
corner.

The setup at ring_in comes from the drop counter. The number of packets that a
word drops is decoded from ring_in_valid, ring_in_first and ring_in_data[15:8]
in the cycle that the word arrives, and it enters the low bits of a 16-bit
ripple adder over DROP_COUNT, whose carry out selects the saturated value for
every bit. In a plain timing session of run 13's layout at SS, with the views'
parasitics and constraints, the worst path runs from ring_in_valid to
u_ring.drop_count[4] through 30 cells in 923.4 ps: 26.7 ps in the input buffer,
271.5 ps in the header and drop decode, 470.4 ps in the adder's full adder and
carry chain, 73.7 ps in the saturation select, 81.1 ps in the next-state
multiplexer and 10.0 ps in wires. Before the RTL change after the freeze that
counts every dropped packet and saturates (specification, section 12), a drop
only enabled an increment formed from the register, and the worst ring_in path
(run 12) ended at the command state after 15 cells and 535.6 ps. The setup of
the SS model therefore rose from 530.4 ps (ring_in_first, run 12) to 918.5 ps
(ring_in_valid, run 13, equal to run 15), by the same factor of about 1.75 at
TT and FF. ring_in_data[7:0], which feed no drop decode, moved by 45 ps at most,
through hold buffers. The wire delay fell and the ring_clk latency at the
capturing register stayed at 37.8 ps, and both models were written by the same
script and constraints, which written again on each layout give the same
Liberty files byte for byte, so the rise is the RTL's and not a fault of the
views.

6 Resets
========

Each domain has its own active-low reset, asynchronous at the pin and passed
through a two-stage synchronizer in the engine, and every flop resets
synchronously. Both clocks must run while a reset is asserted, rst_n must be
held low for at least 20 ns, and ring_rst_n for at least 30 ns. Either reset
can be asserted and released alone at any time (Trierarch-GRD interface
description, section 6). The chip releases them in this order, so that the
host can follow each engine over the ring:

1. Start clk and ring_clk, with rst_n low at every engine for at least 20 ns
   and ring_rst_n low for at least 30 ns.
2. Release ring_rst_n at all eight engines. An engine drops ring words at
   every ring_clk edge up to the third after the release, and a ring in reset
   anywhere breaks the chain, so the host sends nothing before the last engine
   is out of reset.
3. Release rst_n. Each engine clears its slab in 128 clk cycles and then sets
   STATUS.ready, which the host reads over the ring before it loads the kernel
   table and starts a run. Commands that need the clk domain are answered
   CLK_RESET while it is in reset, and table writes and starts are REFUSED
   until STATUS.ready is set.

7 Scan
======

Scan is full scan in eight chains, stitched by location after placement. Table 6
gives each chain from the stitching report of run 15. scan_en at 1 selects the
shift mode, in which every register shifts, the clock gates are held open and
the SRAM macros are neither read nor written. scan_en must be 0 in functional
operation.

.. table:: Table 6. Scan chains

   ========= ========= ========= ===============================================
   Chain     Clock     Flops     First and last flop in
   ========= ========= ========= ===============================================
   0         clk       1,367     kernel evaluator and footprint walk
   1         clk       1,367     lanes
   2         clk       1,367     slab bank 0
   3         clk       1,367     slab banks 1 and 2
   4         clk       1,367     slab banks 3 and 4
   5         clk       1,367     slab banks 5 and 6
   6         clk       1,368     slab bank 7
   7         ring_clk  256, 257  configuration ring, with the flag flop in 2.2
   ========= ========= ========= ===============================================

No chain mixes clocks, so no lock-up latch is needed, and no chain ends on the
first stage of a synchronizer. The shift mode runs both clocks at 5 ns
(200 MHz) with 2 ns of each cycle outside the block at every port, and capture
runs at the functional clocks. A full load takes 1,368 shift cycles. The
project's scan check shifted through every chain of the routed netlist in
run 15. Release 2.2 links its flag flop into chain 7 between u_ring.mode[0]
and u_ring.mode[1], so chain 7 holds 257 flops there (section 16), and a full
load still takes 1,368 cycles.

8 Power
=======

The block has one supply, VDD at 0.63 V at SS, and ground VSS. Both are pins on
M7 only: 131 VDD and 132 VSS straps, each 0.288 um wide, that run the full
height of the die at a pitch of 1.62 um per net (``grd_engine_views.txt``). The
block's grid has M1 and M2 rails, M5 vertical, M6 horizontal and M7 vertical
straps. The chip's M7 grid meets the straps at their ends on the north and
south edges (y = 0 and y = 108 um), and nowhere else, since the block blocks M7
over its whole area. These 262 VDD and 264 VSS strap ends are the feed points
of the sign-off IR analysis.

Table 7 gives the power and static IR drop of run 15 at SS on the sustained
workload (sign-off, power and ir).

.. table:: Table 7. Power and IR drop, run 15

   ============================ ============================================
   Figure                       Value
   ============================ ============================================
   power, workload, SS          39.2 mW, 26.2 mW of it in the macros
   supply current               62 mA at 0.63 V
   IR drop, VDD                 1.99% (12.5 mV) of the 3% share (18.9 mV)
   IR drop, VSS                 2.11% (13.3 mV) of the 3% share (18.9 mV)
   ============================ ============================================

The drop was found with ideal supplies at the feed points. The drop of the
chip's grid up to the feed points adds to it, so the chip sizes its own grid
from its own share of the budget, for eight engines that draw about 500 mA
together.

8.1 Power by group and at idle
------------------------------

Table 8 splits the power of releases 2.1 and 3.0, the two products, on their
routed databases (make power-groups, run 66). The activity is that of the
testbench's workload run on each routed netlist, traced over the whole run
(20.41 us, as sign-off's power takes it), and the power is taken at SS with
the hand-off SPEF and the cells' SS views. The clk tree is traced from the
clk pin through buffers, inverters, delay cells and clock gates. A cell
behind a clock gate counts as behind the gates, and the gates themselves
count ahead of them. The groups other than leakage hold internal and
switching power, and the hold buffers are the repair's, apart from the
combinational logic. The macros draw their specified 1.8 and 0.6 mW, and
their views carry no power of their own, so the macro row and the totals are
estimates.

.. table:: Table 8. Power by group on the workload, SS, run 66 (mW)

   ===================================== ============ ============
   Group                                 Release 2.1  Release 3.0
   ===================================== ============ ============
   macros (estimate)                     31.39        31.37
   clk tree ahead of the clock gates     2.71         2.75
   clk tree behind the clock gates       1.57         1.55
   ring_clk tree                         0.01         0.01
   registers                             5.26         5.24
   combinational logic                   4.50         4.40
   hold buffers                          0.28         0.30
   leakage of the cells                  1.38         1.30
   total of the session                  47.11        46.92
   sign-off power (runs 64 and 65)       47.05        46.85
   ===================================== ============ ============

The session reads 0.07 mW (0.15%) more than sign-off in both releases. With
the parasitics that sign-off extracted in place of the hand-off SPEF, the
switching power agrees within 0.003 mW and the total reads 0.09 mW less than
sign-off's (run 67), so the hand-off SPEF carries about 3% more switching
power than sign-off's extraction. The remaining 0.08 mW is internal power
of the clk tree, 10% under sign-off's in the session. Sign-off's copies of
the sequential views, which drop a condition on the clock gate's arc, gave
the same figures, and the cause of that remainder was not found.

Table 9 gives an engine at idle. It is configured (table loaded, planes
set), both clocks run, and it receives no samples and no ring packets. The
activity comes from a simulated idle stretch, the last 250 clk cycles of the
same workload run (208 ns), after the run is stopped and the registers are
read, with the clock gates in the state that the RTL leaves them without
traffic. The macros have no idle figure in the specification, which gives
their power at full load only, so the table leaves them out and the chip
must add their clock and leakage power. Every idle figure is an estimate.

.. table:: Table 9. Idle power of one engine without the macros, SS, run 66 (mW)

   ===================================== ============ ============
   Group                                 Release 2.1  Release 3.0
   ===================================== ============ ============
   clk tree ahead of the clock gates     2.62 (54%)   2.66 (55%)
   clk tree behind the clock gates       0.00         0.00
   ring_clk tree                         0.01         0.01
   registers on ungated clocks           0.94 (19%)   0.94 (19%)
   combinational logic and hold buffers  0.00         0.00
   leakage of the cells                  1.31 (27%)   1.23 (25%)
   total without the macros              4.87         4.84
   ===================================== ============ ============

Release 3.1 stops the engine's clock at a gate at the root of the tree when
the engine has nothing to do, gates the registers that no gate stopped, and
swaps cells with setup slack to slower thresholds after routing. Table 10
gives its split beside release 3.0's, on the same workload run and idle
stretch (make power-groups, run 101, whose release 3.0 columns repeat
run 66's). The trunk and H-tree stand behind the
engine gate, so they count behind the gates, and ahead of them stand only
the root buffer, the engine gate and the free branch. In release 3.1 the
gate is closed at 49% of the workload run's edges (run 83).

.. table:: Table 10. Power by group, releases 3.0 and 3.1, SS, runs 66 and 101 (mW)

   ===================================== ============== ============== ============== ==============
   Group                                 3.0, workload  3.1, workload  3.0, idle      3.1, idle
   ===================================== ============== ============== ============== ==============
   macros (estimate)                     31.37          31.38          left out       left out
   clk tree ahead of the clock gates     2.75           0.20           2.66 (55%)     0.19 (18%)
   clk tree behind the clock gates       1.55           2.85           0.00           0.00
   ring_clk tree                         0.01           0.01           0.01           0.01
   registers                             5.24           4.19           0.94 (19%)     0.11 (10%)
   combinational logic                   4.40           4.04           0.00           0.00
   hold buffers                          0.30           0.27           0.00           0.00
   leakage of the cells                  1.30           0.77           1.23 (25%)     0.74 (70%)
   total                                 46.92          43.71          4.84           1.06
   ===================================== ============== ============== ============== ==============

At idle release 3.1 draws 1.06 mW without the macros, under its target of
1.3 mW, and 70% of it is leakage. Eight engines of release 3.1 draw
about 350 mW on the workload at SS and about 8.4 mW at idle without the
macros. The macros' clock pins stand behind the engine gate, so their clocks
stop at idle too, but their specification gives no idle figure.

At idle the tree ahead of the gates (610 cells in release 2.1 and 669 in
release 3.0, 115 of them clock gates), which switches every cycle, and about
1,010 registers whose clock no gate stops (the slab banks'
address and valid stages, the input FIFO's beat register and the ring
registers) take three quarters of the power, and leakage the rest. Eight
engines draw about 375 mW on the workload at SS (600 mA at 0.63 V) and about
39 mW at idle without the macros.

9 Floorplan, stack and macros
=============================

The abstract blocks M1 to M7 over the whole die, so the chip routes nothing over
the block, and the block holds no shape on V7, M8, V8 or M9. The seven-layer
stack has no M8 or M9 at all. Table 11 gives the SRAM macros inside the block,
which the GDS holds as empty cells (section 11). Their halos are inside the
block and need no keep-out at the chip.

.. table:: Table 11. SRAM macros

   ===================== ===== =========== ============= ==========================================
   Macro                 Count Orientation Size (um)     Place
   ===================== ===== =========== ============= ==========================================
   fakeregfile_32x46     2     R0          6.08 x 16.80  west band, x = 7.236 um
   fakeram7_64x28        2     R0          14.63 x 6.00  west band, x = 20.088 um
   fakeregfile_128x64    16    R0 and MY   8.36 x 33.60  east band, rows at y = 1.104 and 73.296 um,
                                                         x = 88.6 to 201.9 um
   ===================== ===== =========== ============= ==========================================

10 Estimates
============

The SRAM macros have typical-only timing views, which serve every corner with
a derate of 10% (twice that of the cells). Every slack of a path through a
macro is therefore an estimate, and so are the clock skew figures, whose
earliest sinks are macro clock pins. The macros' power is that of the
specification, 1.5 mW a slab macro and 0.5 mW each other macro, so the power and
IR drop of Table 7 are estimates too. The port timing of Tables 4 and 5 rests
on registers at the pins and does not pass through a macro.

11 Hand-off views
=================

``make handoff`` builds the views of the newest release, 3.2, into
``build/g1200m/backend/handoff`` from its layout. ``make handoff-3.0``,
``make handoff-2.2``, ``make handoff-2.1``, ``make handoff-2.0``, ``make
handoff-1.1`` and ``make handoff-1.0`` build those of the earlier releases
from their own layouts into ``build/g1200c/backend/handoff``,
``build/g1200d/backend/handoff``, ``build/g1200s/backend/handoff``,
``build/g1200/backend/handoff``, ``build/eco/backend/handoff`` and
``build/backend/handoff``. Each checks its views, and ``make signoff`` runs
each among the project's own checks. Table 12 lists the files, which are the
same for every release except the spare list, which releases 2.1, 2.2, 3.0
and 3.2 have. ``make handoff-3.1`` builds those of release 3.1, which is not
released, into ``build/g1200lp/backend/handoff``.

.. table:: Table 12. Hand-off files

   ============================= ================================================================
   File                          Content
   ============================= ================================================================
   grd_engine.gds                layout merged with the standard cells. The macros
                                 fakeregfile_128x64, fakeregfile_32x46 and fakeram7_64x28 are
                                 empty cells, whose layout the chip's merge must supply.
   grd_engine.lef                abstract with the pins and blockages on M1 to M7
   grd_engine_SS.lib, _TT, _FF   timing models in the functional mode, one a corner, each
                                 written in a session of its own
   grd_engine.v                  routed logical netlist, without fill and taps
   grd_engine_physical.v         routed netlist with supply pins on every instance, fill, taps
                                 and tie cells, for chip-level LVS
   grd_engine_SS.spef, _TT, _FF  parasitics. The kit has one set of extraction rules, so the
                                 three files are identical.
   grd_engine_func.sdc, _shift   constraints of each mode, written out of the routed layout
   grd_engine_pins.txt           pin map from the abstract
   grd_engine_views.txt          figures of the views: supply pins, empty cells and macro
                                 places, insertion delay and port timing of the models, SPEF
                                 digests
   grd_engine_spares.txt         release 2.1 only. Every spare cell with its cell, cluster,
                                 place, orientation, placement status, dont_touch flag and the
                                 net on each pin (section 15)
   ============================= ================================================================

The timing models are written from the functional constraints without their
driving cells, which would otherwise count into every arc. The constraints that
the block was closed to call procedures of the sign-off command, which count
the port budgets from the mean clock arrival. The hand-off constraints are
those constraints read on the routed layout with the SS, TT and FF parasitics
and written out again, so that each stands alone. Two changes are made on the
way. The driving cells no longer name the slow library, which a session at
another corner does not hold. The port budgets count from a register clock pin
named by ``-reference_pin``, which keeps them right at every corner, and that
pin is a register without a clock gate, since a plain timing session passes no
rising edge through a clock gate whose test enable is held at 1, as it is in
the shift mode. The chosen clk register arrives within 0.8 ps of the mean that
the sign-off procedures find in that session, at every corner. For ring_clk
their register has no clock gate and is kept. It arrives 30.3 ps (SS) before
the mean, because no ring_clk register arrives nearer it. The header of each
file names the registers and their arrivals.

Table 13 gives the checks that ``make handoff`` runs and their results in
run 15. The whole target took 3 min 14 s at two threads in that run, measured
from the times of its first and last files.

.. table:: Table 13. Checks of the hand-off views

   ========================= ===============================================================
   Check                     Result
   ========================= ===============================================================
   stack, GDS and LEF        pass, nothing on V7, M8, V8, M9, V9 or Pad
   constraints, each mode    pass at SS, TT and FF in a plain timing session with the
                             netlist, Liberty and SPEF: no error, no unmatched object, no
                             sourced file, every port with its delay
   constraints, bad inputs   each of three fails with its expected message (an unmatched
                             port, the sign-off procedures sourced, the slow library named)
   ========================= ===============================================================

In the shift mode the plain session leaves 516 ports (grid_tdata and four
scan_out) and 14,089 register pins untimed. The ports are launched by registers
behind clock gates, through which the session passes no rising edge, and most
of the pins are functional data inputs, which that mode does not capture.
Sign-off found no unconstrained endpoint in either mode in run 15, so the gap
is the plain session's. The functional mode leaves nothing untimed there.

12 Technology script
====================

The seven-layer technology is derived from the installed ASAP7 kit by the
script in ``tech/``. It removes V7, M8, V8, M9, V9 and Pad and every via, via
rule, track, extraction table and layer-map entry that uses them, changes no
other value, and lists what it removed. ``make tech`` runs it on the kit of the
installed flow. Against another installed kit it runs as::

    tclsh tech/derive_stack.tcl -platform KIT/asap7 -out OUT

where KIT/asap7 holds the kit's ``lef/``, ``KLayout/``, ``setRC.tcl``,
``openRoad/make_tracks.tcl`` and ``rcx_patterns.rules``. Table 14 gives what it
writes into OUT. Every other file of the kit is linked, so that OUT serves as
the platform folder of the flow.

.. table:: Table 14. Derived technology files

   ================================= =============================================
   File                              Content
   ================================= =============================================
   lef/asap7_tech_1x_201209.lef      technology LEF with M1 to M7 and their vias
   KLayout/asap7.lyt                 layer map and connections for the GDS merge
   KLayout/asap7.lyp                 layer properties for viewing
   rcx_patterns.rules                extraction rules with seven routing layers
   setRC.tcl, openRoad/make_tracks   layer resistance and routing tracks
   removed_layers.txt                every item removed, by file
   ================================= =============================================

13 Release 1.1
==============

Release 1.1 changes one function. A WRITE to DROP_COUNT clears the count and is
answered OK, and its data word returns the count before the clear (interface
description, section 5.4). In release 1.0 such a WRITE is answered REFUSED, and
the count clears only with ring_rst_n. Firmware that never writes DROP_COUNT
sees no difference.

The change was made as an ECO on the routed layout of release 1.0. Its stage
added 63 cells in place of fill beside the ring registers and rerouted the 130
nets that they touch, and moved or removed no cell of release 1.0 and added no
flop. The sign-off command's frozen check held the ports, pins, pin order,
outline, placement and clock tree of release 1.0. For the chip, the pins, the
LEF abstract, the outline and the supply pins are therefore those of release
1.0, and ``grd_engine_pins.txt`` is the same file. The GDS, the netlists, the
SPEF and the timing models are new, and the chip must take all of them from
the same release.

Table 15 gives the figures of the views that changed, at SS, TT and FF, from
``grd_engine_views.txt`` of each release. Every other arc of the ring_clk,
ring_rst_n and rst_n ports moved by 0.7 ps at most, and the clk arcs not at
all.

.. table:: Table 15. Port timing that release 1.1 changes, in ps

   ====================== ========================= ========================= =========================
   Port, arc              SS (1.0, 1.1)             TT (1.0, 1.1)             FF (1.0, 1.1)
   ====================== ========================= ========================= =========================
   ring_in_valid, setup   918.5, 954.9              641.4, 666.5              489.5, 508.3
   ring_in_first, setup   915.2, 951.2              641.0, 664.4              486.9, 505.8
   ring_in_data, setup    803.1, 833.1              560.8, 581.8              424.6, 440.2
   ring_in_valid, hold    -21.4, -23.9              -9.3, -11.1               -1.9, -3.4
   ring_in_first, hold    -15.9, -17.8              -5.2, -6.5                1.3, 0.2
   ring_out_valid, late   149.4, 150.1              107.1, 107.5              83.7, 84.0
   clock to output
   ====================== ========================= ========================= =========================

The setup at ring_in grew by the clear term that now ends DROP_COUNT's next
state. A ring link at SS still leaves about 8.9 ns of the 10 ns cycle for the
wire between neighbours (8.87 ns, against 8.90 ns in release 1.0), and the hold
budget at FF is unchanged at 57.0 ps, since the earliest ring_out change
(74.0 ps) and the largest ring_in hold (7.0 ps, ring_in_data) did not move.
Within the block, the setup and hold slacks, clk insertion and skew, power and
IR drop are those of release 1.0 within the precision given in these notes:
+49.2 ps setup at SS, +7.6 ps hold at FF, clk insertion 305.4 ps and skew
49.9 ps at SS, 39.25 mW on the workload and 2.11% of IR drop (run 20). The
runs/ record of the ECO gives the figures before and after.

14 Release 2.0
==============

Release 2.0 runs clk at 0.833 ns (1.2 GHz) with the function of release 1.1.
It is a drop-in for release 1.x: the outline, the 713 signal pins with their
layers, shapes and order, the M7 supply straps and ``grd_engine_pins.txt`` are
those of release 1.0, and the LEF abstract differs only in its obstructions
inside the block. The netlist, the placement, the clock tree, the GDS, the
SPEF and the timing models are new, and the chip must take all of them from
release 2.0 together. The 20 macros keep their orientations and stand up to
0.162 um from their 1.0 places, since the floorplan sizes its bands from the
new netlist's unit areas, so the macro layouts are merged at the places that
2.0's ``grd_engine_views.txt`` lists. The port budgets stay in nanoseconds
(Table 4), and the ring, ring_rst_n and scan ports keep their timing.

The figures below come from the release of release 2.0: run 36, ``make
signoff`` in a fresh clone at its release commit, whose views they are, and run
37, the sign-off command's release run on that build (runs/runs.rst). They
equal those of run 25, the first build of the grade. Table 16 gives the port
timing of the models beside release 1.0's, in ps, as the worst over the ports
of each row at the smallest slew and load of each table
(``grd_engine_views.txt``).

.. table:: Table 16. Port timing of the models, release 1.0 and 2.0, in ps

   ====================== ========================= ========================= =========================
   Port, arc              SS (1.0, 2.0)             TT (1.0, 2.0)             FF (1.0, 2.0)
   ====================== ========================= ========================= =========================
   sample_tvalid, setup   30.4, 25.1                0.4, -2.1                 -16.2, -16.1
   sample_tvalid, hold    188.3, 178.3              157.7, 149.0              142.5, 134.0
   grid_tready, setup     47.8, -62.9               20.7, -54.7               5.9, -51.2
   grid_tready, hold      203.5, 204.0              166.6, 163.1              148.6, 141.6
   sample_tready, late    391.7, 390.2              294.6, 292.9              241.8, 239.6
   clock to output
   grid_tdata, late       502.0, 408.7              375.0, 310.3              303.9, 258.6
   clock to output
   ====================== ========================= ========================= =========================

A negative setup arc means that the input may change after the clk edge at the
block's pin. grid_tready's setup went down with the shorter gate-enable logic
that repair gave it at 0.833 ns. The grid port's clock to output and its wire
to the block must fit in 833 ps less the setup arc, and the same holds for the
distributor against sample_*.

Table 17 gives the clock, power and IR figures of both releases (make
check-clock, sign-off power and ir).

.. table:: Table 17. Clock, power and IR drop, release 1.x and 2.0

   ==================================== ======================= =======================
   Figure                               1.x (runs 36, 38, 39)   2.0 (runs 36, 37)
   ==================================== ======================= =======================
   clk insertion and skew, SS           305.4 ps, 49.9 ps       301.9 ps, 50.4 ps
   clk insertion and skew, FF           200.5 ps, 31.1 ps       199.2 ps, 32.7 ps
   clk max clock tree path, SS model    283.1 to 306.6 ps       279.8 to 303.4 ps
   power on the workload, SS            39.2 mW                 47.2 mW
   IR drop, VDD and VSS                 1.99%, 2.11%            2.44%, 2.37%
   setup slack at SS, hold slack at FF  +49.2 ps, +7.6 ps       +23.1 ps, +7.9 ps
   ==================================== ======================= =======================

Power rises with the clock and with the threshold swaps of the grade (19.3% of
the cells are SLVT, against 11.1%). Each macro draws its specified 1.8 or
0.6 mW, so their figures are estimates. The chip sizes its grid for eight
engines that draw about 600 mA together at 0.63 V.

15 Release 2.1
==============

Release 2.1 is release 2.0 with 495 spare cells in 33 clusters, placed, fixed
and tied in its base layers, so that a fix found after tape-out needs new metal
and via masks only (specification, section 15). It has release 2.0's
function, clk period and port budgets. The sign-off command's frozen check
found its ports, pins, pin order and outline equal to those of release 2.0's
final layout (run 42), so ``grd_engine_pins.txt`` is release 2.0's and the chip
swaps release 2.1 in where release 2.0 or 1.x sits. The macros and supply
straps are release 2.0's, since release 2.1 starts from release 2.0's globally
placed database. The netlist, the placement, the clock tree, the routing, the
GDS, the SPEF and the timing models are new, and the chip must take all of
them from release 2.1 together.

The figures below come from run 42, the sign-off command on release 2.1's
configuration in the working checkout, and from run 44, the project's own
checks on the same layout. Table 18 gives them beside those of release 2.0.

.. table:: Table 18. Figures of release 2.0 and 2.1

   ==================================== ======================= =======================
   Figure                               2.0 (runs 36, 37)       2.1 (runs 42, 44)
   ==================================== ======================= =======================
   setup slack at SS, hold slack at FF  +23.1 ps, +7.9 ps       +20.2 ps, +5.4 ps
   shift setup slack at SS              +615.9 ps               +615.9 ps
   clk insertion and skew, SS           301.9 ps, 50.4 ps       293.6 ps, 49.2 ps
   clk insertion and skew, FF           199.2 ps, 32.7 ps       193.3 ps, 30.7 ps
   power on the workload, SS            47.2 mW                 47.05 mW
   power in the macros                  31.4 mW                 31.39 mW
   IR drop, worst rail                  2.44% (15.4 mV)         2.42% (15.2 mV)
   SLVT share                           19.3%                   18.31%
   placed cells                         52,298                  52,379
   ==================================== ======================= =======================

The clock check counts the same 9,608 clk sinks in both releases, since the
66 unused spare flops have their clock pins tied low and are left out. The
setup and hold margins are lower than release 2.0's because the layout tool's
repair, run on the database read back after the spare stage, gives fewer
buffers and SLVT cells. From the same database, placement with the spares gave
+4.9 ps at SS and placement without them +5.3 ps (run 41), against +8.2 ps in
release 2.0, whose repair follows global placement in one session.

15.1 Spare cells
----------------

Each cluster holds two INVx1, two NAND2x1, two NOR2x1, an AOI21x1, an OAI21x1,
an AOI22x1, an XOR2x1, a BUFx4, two SDFHx1 scan flops, a TIELOx1 and a
TIEHIx1, about 2 x 2 um in all. The gates are LVT except in clusters t70 to
t73 at the east edge and cluster tready, where they are SLVT and serve the
retire unit's stream control. The flops and tie cells are LVT. Every input is
on the cluster's net ``spare_<cluster>_tie_low`` or
``spare_<cluster>_tie_high``, and no output is connected.

Clusters t00 to t73 stand at the centres of 27 x 27 um tiles, eight columns
from the west and four rows from the south, and are named t<column><row>.
Those whose centre fell on a macro or its halo stand on the nearest free
sites, t60 and t63 up to 7.59 um away in the channel at x = 183 um. Cluster
tready stands at the centre of the cells that grid_tready drives. No further
cluster was needed to reach every cell. Every standard cell lies within
26.97 um (Manhattan) of a cluster, against a limit of 30 um, and Table 19 gives
the clusters of the likeliest fix sites (run 44).

.. table:: Table 19. Clusters of the likeliest fix sites, run 44

   ================================ ========================= ==========================
   Logic                            Nearest cluster           Clusters serving its cells
   ================================ ========================= ==========================
   ring logic (u_ring, u_control)   t01, 17.31 um             t01 and t00
   retire unit (u_retire)           t61, 14.89 um             t71 for most cells
   skid register's clock gate       tready, 1.41 um           tready
   ================================ ========================= ==========================

The nearest cluster of a unit is the one nearest the centre of its cells.
The skid register's clock gate is u_retire.u_skid_gate.u_icg.

15.2 A fix with the spares
--------------------------

A fix is made on release 2.1's routed database as an ECO that changes wires
and vias alone. Its sign-off configuration has a frozen table that keeps
base_layers, ports, pins, pin_order and outline. The fix takes these steps:

1. Find the spares by the pattern ``spare_<cluster>_<cell>`` and pick a
   cluster near the fix from ``grd_engine_spares.txt``, which gives each
   spare's instance, cell, cluster and place. A large fix draws on several
   clusters.
2. Disconnect each input of the chosen spare from its tie net and connect it
   to the fix's net, and connect the spare's output to its loads. The spare
   gates, tie cells and tie nets are dont_touch, which bars every pin edit, so
   the fix lifts the flag around its edits and sets it again.
3. Reroute the touched nets only.
4. Link a spare flop that the fix uses into the nearest chain of its own clock
   in the same change. Its SI goes onto the previous flop's scan output net,
   its QN onto the next flop's SI, its SE onto the chain's scan_en net and its
   CLK onto the clock leaf net of that chain's clock. The flop has only QN, so
   the chain inverts there, as every chain of the design does.

The scan check then counts a used spare flop as a functional flop, and the
scan shift simulation must pass through every chain.

15.3 Trial on the grid_tready path
----------------------------------

``make spare-trial`` made such a change on a scratch copy of the routed
database, which is not released (run 43). It wired spare_tready_buf, the SLVT
BUFx4 of cluster tready, between the skid clock gate's enable net (_12891_,
driven by remap10262, an SLVT NOR2x1) and u_retire.u_skid_gate.u_icg/ENA.
Three nets were rerouted with no router violation. The sign-off command's
frozen check found no change to the base layers, ports, pins, pin order or
outline, and it counted no cell added, removed, moved or resized.

The sign-off slack from grid_tready to the gate's enable in the functional
mode at SS is +2.3 ps, against +26.7 ps at that pin before, and the buffer
adds 24.6 ps. The layout tool's own timer reads -5.6 ps for the same path, so
the margin lies within the 8 ps by which the two timers disagree. A fix on the
grid_tready path itself therefore has no margin. These fixes of the stream
control would need new base masks:

* registering grid_tready, which needs a second 512-bit skid entry
* replacing the skid clock gate by a load enable, which needs a mux before each
  of the 512 skid_data flops
* upsizing the enable's driver or the grid_tready input buffer, or adding a
  delay cell for useful skew
* any fix that puts more than one gate between grid_tready and the enable

15.4 Timing sessions
--------------------

A plain timing session on release 2.1's netlist finds the clock pins of the 66
unused spare flops tied low and reports them as register clock pins without a
clock (check_setup -no_clock). The project's hand-off constraint check passes
such a pin only where it is on its cluster's tie_low net, and it passed in the
func and shift modes at SS, TT and FF (run 44). In the shift mode the plain
session leaves 517 ports and 14,088 register pins untimed, as in release 2.0,
and the sign-off command times them.

16 Release 2.2
==============

Release 2.2 is release 2.1 with STATUS bit 5, dropped, which reads 1 while
DROP_COUNT is not 0 (interface description, section 5.5). It was made on
release 2.1's routed database as a metal-only ECO with release 2.1's spare
cells: no cell was added, removed, moved or resized, and V4, M5, V5, M6, V6
and M7 are those of release 2.1 (run 49). A chip built on release 2.1's base
masks takes release 2.2 with new masks for M1 to M4 and V1 to V3. The ports,
pins, pin order and outline are release 2.1's, so ``grd_engine_pins.txt`` is
release 2.1's and release 2.2 is a drop-in for releases 2.1, 2.0 and 1.x. The
netlist, GDS, SPEF and timing models change with the new wires, and the chip
must take them from release 2.2 together.

Table 20 gives release 2.2's figures beside release 2.1's. The clk domain is
unchanged, since the changed nets lie in the ring domain.

.. table:: Table 20. Figures of release 2.1 and 2.2

   ==================================== ======================= =======================
   Figure                               2.1 (runs 42, 44)       2.2 (runs 51, 53)
   ==================================== ======================= =======================
   setup slack at SS, hold slack at FF  +20.2 ps, +5.4 ps       +20.2 ps, +5.5 ps
   clk insertion and skew, SS           293.6 ps, 49.2 ps       293.6 ps, 49.2 ps
   clk insertion and skew, FF           193.3 ps, 30.7 ps       193.3 ps, 30.7 ps
   power on the workload, SS            47.05 mW                47.05 mW
   IR drop, worst rail                  2.42% (15.2 mV)         2.42% (15.2 mV)
   SLVT share                           18.31%                  18.31%
   placed cells                         52,379                  52,379
   chain 7                              256 flops               257 flops
   ==================================== ======================= =======================

16.1 Spares used
----------------

The ECO used 19 spares of clusters t00, t10 and t01, the three nearest the
DROP_COUNT flops and the ring output register. The hand-off spare list of
release 2.2 marks each as used, with its function, and Table 21 counts them.

.. table:: Table 21. Spares used by release 2.2, run 48

   ======= ========================================== =============================================
   Cluster Used                                       Function
   ======= ========================================== =============================================
   t00     nor0, nor1, aoi21, aoi22, nand0, nand1,    flag OR levels 1 and 2, read of STATUS, bit 5
           inv0, oai21, dff1                          of ring_out_data, the flag register
   t10     nor0, nor1, aoi21, aoi22, nand0, nand1,    flag OR levels 1 to 3
           oai21
   t01     nor0, nor1, nand0                          flag OR levels 1, 3 and 4
   ======= ========================================== =============================================

An AOI21 or AOI22 serves as a NOR2 with its A inputs joined, and an OAI21 as a
NAND2. The flag register spare_t00_dff1 is the RTL register u_ring.dropped, and
the sign-off equivalence pairs the two. Near the ring logic, these spares
remain for a later fix:

* t00: inv1, xor, buf, dff0 and its tie cells
* t10: inv0, inv1, xor, buf, dff0, dff1
* t01: inv0, inv1, nand1, aoi21, aoi22, oai21, xor, buf, dff0, dff1
* t11 and the clusters further from the ring logic, untouched

16.2 How the change was made
----------------------------

The steps of section 15.2 were followed with two additions. The nets that the
change taps were found by query from the registers' pins, the term "READ of
STATUS at its data word" by evaluating the decoder's gates over every value of
their register and port inputs. Every ring_clk leaf and scan enable net near
the ring logic reaches M5, so the nets that only gained pins kept their wires
and got a branch from their nearest old pin, and only the nets that lost a pin
were routed again, on M1 to M4. The router ran in a scratch session in which
every other net was held as special wiring, and the wiring of the changed nets
was spliced into the patched DEF. A later metal-only fix can take the same
stage, flow/eco_dropped.tcl and its companions, with a new plan.


17 Release 3.0
==============

Release 3.0 is release 2.2's function at 0.833 ns in a die of
198.72 x 99.36 um (19,745 um2) for the smaller slot of a cost-reduced chip. It
is not a drop-in for releases 1.x and 2.x: the outline, every pin's place and
shape, the netlist, the layout and all hand-off views change, and the chip's
floorplan must take the smaller slot. Each port stays on its edge and layer,
and in release 1.0's order along that edge, so the chip's routes keep their
topology. The function, the ports, the configuration ring with STATUS bit 5,
the clocks, the port budgets and the scan chains (eight chains, chain 7 of
257 flops) are those of release 2.2.

Table 22 gives the pin positions of release 3.0, taken from its LEF abstract
by make handoff (``grd_engine_pins.txt`` gives every pin). Positions are in
um, along the west and east edges from the south end and along the north and
south edges from the west end.

.. table:: Table 22. Pins of release 3.0

   ================ ====== ======================= =====================
   Ports            Edge   Layers                  Span
   ================ ====== ======================= =====================
   sample_*         west   M4, M6                  33.76 to 64.62
   grid_*           east   M4, M6                  30.40 to 64.62
   clk              south  M7                      3.66
   rst_n, ring_*    south  M5, M7                  13.40 to 24.73
   scan_*           north  M5, M7                  1.12 to 170.51
   VDD, VSS         north  M7 straps               and south edges
   ================ ====== ======================= =====================

The M7 supply straps keep release 2.x's pitch of 1.62 um and run to the north
and south edges, where the chip's M7 grid meets them
(signoff/grd_engine_compact_sources.toml gives the 478 strap ends). The
power on the workload is 46.85 mW at SS and the IR drop 2.25% on VDD and
2.35% on VSS with the grid fed there (run 61).

17.1 Spare cells
----------------

Release 3.0 carries release 2.1's mix of 15 cells a cluster in 33 clusters,
on 8 x 4 tiles of 24.84 um and beside the grid_tready tree, 63.03 um2 in all.
``grd_engine_spares.txt`` of release 3.0's hand-off lists each spare with its
cell, place and tie nets, and a fix by wires and vias follows the steps of
section 15.2. The cluster names are those of release 2.1, but the places
differ, so a fix planned on release 2.1 must be planned again on release 3.0.

18 Release 3.1
==============

Release 3.1 is a drop-in for release 3.0. The die (198.72 x 99.36 um), the
pin shapes and places, the macro places, the supply straps and their feed
points, the ports and the port budgets of the hand-off constraints are those
of release 3.0, so the chip swaps the engine's views and nothing else. The
sign-off configuration holds the ports, the pins and the outline against
release 3.0's final DEF (sign-off, frozen, run 100). The function at the
ports is release 3.2's, cycle for cycle: release 2.2's with a READ of STATUS
during a clk reset returning clk_reset and dropped alone (interface
description, section 5.3).

The engine stops its clk tree at a gate at the root when it has nothing to
do, about 2 clk edges after the last beat leaves, and wakes on the edge at
which a sample beat, a ring command or a reset must reach it, without a cycle
added on either stream. A chip that measures the engine's idle power must
therefore keep grid_tready and the ring quiet, and the engine idles with its
table loaded and its run stopped or waiting for samples. In scan shift
scan_en holds the gate open.

Table 23 gives the figures that differ from release 3.0's.

.. table:: Table 23. Figures of releases 3.0 and 3.1

   ======================================== ================ ================
   Figure                                   3.0              3.1
   ======================================== ================ ================
   power on the workload at SS, sign-off    46.85 mW         43.61 mW
   power at idle without the macros, SS     4.84 mW          1.06 mW
   leakage of the cells on the workload, SS 1.30 mW          0.77 mW
   clk insertion and skew at SS             306.8, 51.0 ps   341.7, 58.3 ps
   clk insertion and skew at FF             205.0, 35.5 ps   220.2, 34.2 ps
   setup at SS, hold at FF (sign-off)       +2.3, +7.6 ps    +8.8, +8.0 ps
   SLVT share of cells                      15.61%           9.29%
   cells after routing                      52,905           54,216
   ======================================== ================ ================

The figures of release 3.1 are those of runs 100 and 101, on its layout
built from release 3.2's sources.

Its hand-off views are in build/g1200lp/backend/handoff (make handoff-3.1),
made as release 3.0's are.

19 Release 3.2
==============

Release 3.2 is release 3.0 with a READ of STATUS during a clk reset returning
clk_reset and dropped alone at every ring_clk edge of the clk reset
(interface description, section 5.3). It was made on release 3.0's routed
database as a metal-only ECO with 8 of release 3.0's spare cells: no cell was
added, removed, moved or resized, and V4, M5, V5, M6, V6 and M7 are those of
release 3.0 (sign-off, frozen, run 94). A chip built on release 3.0's base
masks takes release 3.2 with new masks for M1 to M4 and V1 to V3. The ports,
pins, pin order, outline and port budgets are release 3.0's, so
``grd_engine_pins.txt`` is release 3.0's and release 3.2 is a drop-in for
release 3.0. The netlist, GDS, SPEF and timing models change with the new
wires, and the chip must take them from release 3.2 together.

Every sign-off figure is release 3.0's, since the changed nets lie in the
ring domain at 10 ns: setup +2.3 ps at SS and hold
+7.6 ps at FF, clk insertion 306.8 ps and skew 51.0 ps at SS, 46.85 mW on the
workload, 2.35% of IR drop, 15.61% SLVT and 52,905 cells (runs 93 and 94).

19.1 Spares used
----------------

The ECO used the eight logic spares nor0, nor1, aoi21, aoi22, nand0, nand1,
inv0 and inv1 of cluster t00, which stands 1 um from the copy's flag flops. A
NOR2, an AOI21 or an AOI22 with joined inputs makes each flag's term with
clk_in_reset, and an INV, or a NAND2 with joined inputs, its complement. The
hand-off spare list of release 3.2 marks each as used, with its function. In
t00 the xor, buf, oai21, dff0 and dff1 spares and the tie cells remain, and
every other cluster is untouched.
