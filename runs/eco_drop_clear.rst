.. ============================================================================
.. eco_drop_clear.rst - record of the release 1.1 ECO runs
.. ============================================================================

=====================================
Run record: release 1.1, ECO on 1.0
=====================================

Release 1.1 lets a WRITE to DROP_COUNT clear the count, answer OK and return
the count before the clear in its data word. It was made as an ECO on the final
database of release 1.0: the patched RTL was synthesized into a folder of its
own, and flow/eco_drop_clear.tcl added the new logic as cells on the routed
layout, after which the finish stage of release 1.0 ran unchanged. Table 1 gives
the runs that decided it. Runs 19 and 20 ran ``make signoff`` in a fresh clone
with an empty HOME and an empty build folder, at 8 threads. In run 20 the
sign-off of release 1.0 gave SIGNOFF PASS with 28 checks passed and that of
release 1.1 with 30 (frozen, goals and faults beside 1.0's), and it wrote
both configurations' figures to runs/signoff.csv.

.. table:: Table 1. Runs of the ECO

   ==== ============================================= ========== ===========================================
   Run  Command                                       Wall time  Verdict
   ==== ============================================= ========== ===========================================
   17   sign-off of the ECO layout, --only logic,     2 min      ERROR in rtl, structure, crossings, equiv,
        timing, layout, decks, project                           power, ir and frozen: the netlist could not
                                                                 be read
   18   the same, after the fix                       9 min      23 passed, goals and record not yet
                                                                 measurable (no bench, no recorded row)
   19   make signoff, fresh clone, at "Draw the cells 25 min     release 1.0 SIGNOFF PASS and every own
        around the ECO before and after it, with the             check passed on both layouts; release 1.1
        added cells outlined, and make them in make              FAIL, its design file missing
        signoff"
   20   make signoff, fresh clone, at "Build the      36 min     both configurations SIGNOFF PASS, every own
        patched copy before the ECO's sign-off, and              check passed on both layouts
        stop the ECO stage on router violations"
   21   signoff run, release 1.1 configuration,       13 min     SIGNOFF PASS with the release bars
        --release, on run 20's build
   ==== ============================================= ========== ===========================================

Run 17 failed because each new cell and its output net had the same name, and
the netlist reader of the sign-off command refuses a cell named like a wire::

    ERROR rtl          0 of 1 items passed, 17 s
            error run: yosys exited with 1: .../final.v:178805: ERROR: Cannot add cell
            `\eco_drop_clear_address_2' because a signal with the same name was already created

The output nets were renamed with the suffix ``_y``. Run 18 then passed every
check it ran, equivalence of the ECO layout with the patched synthesis among
them. Run 19 was the first whole run from a fresh clone. Release 1.0 and every
own check on both layouts passed, but the sign-off of release 1.1 failed every
check but the lock, since nothing had built the patched copy before it::

    ERROR design       0 of 1 items passed, 0 s
            error run: design: there is no file build/eco/src/design.json

In the working build the copy had been made by hand. make signoff now
synthesizes the patched copy, which makes it, before the ECO. The ECO stage
also gained the second routing round and the stop on router violations
described below, and its names were tidied, so run 20 rebuilt the release from
that commit.

1 The change
============

The ECO adds three terms to the ring stage and no flop. A WRITE to DROP_COUNT
for this engine is a body word with ring_in_valid high and ring_in_first low,
the packet in MODE_MINE, opcode 1 and address 0x04. Its status word (index 2)
clears DROP_COUNT and leaves as OK (0x0001), and its data word leaves as the
count. The scan flops give QN only, so every register bit is read inverted.
Table 2 gives the cells by role.

.. table:: Table 2. Cells added, by role

   ======================================= ===== =========================================
   Role                                    Cells Masters (LVT)
   ======================================= ===== =========================================
   decode of the WRITE to DROP_COUNT       9     INVx1 (5), AND5x1 (3), AND4x1
   status word and data word               6     AND3x1, NAND3x1, AND2x2, NAND2x2 (2),
                                                 AND2x4
   DROP_COUNT cleared on the status word   16    AND2x2
   ring_out_data held word, inverted       16    NOR2x1 (bit 0), NAND2x1 (bits 1, 2),
                                                 INVx1 (bits 3 to 15)
   ring_out_data select                    16    AOI22x1
   ======================================= ===== =========================================

Each cell took the nearest run of abutting fill cells that was wide enough,
around the centre of the cells that it connects, placing the cells nearest the
registers first. 216 fill cells were removed under them, and the finish stage
placed 15 new fill cells in what was left of those gaps. The cells lie between
x = 16.3 and 22.4 um and y = 8.9 and 19.7 um, among the ring registers. Their
names and places, from ``build/eco/backend/reports/eco_cells.txt`` of run 20
(x and y of the lower left corner, in um)::

    eco_drop_clear_opcode_0      INVx1     17.388 16.200   eco_drop_clear_address_2     INVx1     17.658 19.440
    eco_drop_clear_mode_0        INVx1     18.036 15.390   eco_drop_clear_index_1       INVx1     16.956 14.850
    eco_drop_clear_not_first     INVx1     18.684  9.450   eco_drop_clear_zeros_low     AND5x1    17.712 18.630
    eco_drop_clear_zeros_high    AND5x1    16.308 19.710   eco_drop_clear_ones          AND4x1    18.306 15.120
    eco_drop_clear_write_drop    AND5x1    18.360 11.610   eco_drop_clear_index_2       AND3x1    17.496 13.500
    eco_drop_clear_index_2_n     NAND3x1   17.172 14.040   eco_drop_clear_clear         AND2x2    20.898 12.150
    eco_drop_clear_clear_n       NAND2x2   17.820 12.420   eco_drop_clear_replace       AND2x4    22.086 10.530
    eco_drop_clear_replace_n     NAND2x2   22.356 10.260   eco_drop_clear_count_0       AND2x2    18.900 14.580
    eco_drop_clear_count_1       AND2x2    17.820 13.500   eco_drop_clear_count_2       AND2x2    19.224 14.580
    eco_drop_clear_count_3       AND2x2    18.144 13.500   eco_drop_clear_count_4       AND2x2    18.036 12.690
    eco_drop_clear_count_5       AND2x2    19.602 13.770   eco_drop_clear_count_6       AND2x2    18.360 12.690
    eco_drop_clear_count_7       AND2x2    19.224 13.500   eco_drop_clear_count_8       AND2x2    19.656 12.960
    eco_drop_clear_count_9       AND2x2    19.332 12.960   eco_drop_clear_count_10      AND2x2    18.360 12.420
    eco_drop_clear_count_11      AND2x2    18.684 12.420   eco_drop_clear_count_12      AND2x2    18.468 12.150
    eco_drop_clear_count_13      AND2x2    19.008 12.420   eco_drop_clear_count_14      AND2x2    19.332 12.420
    eco_drop_clear_count_15      AND2x2    18.792 11.610   eco_drop_clear_held_0        NOR2x1    20.682 13.500
    eco_drop_clear_out_0         AOI22x1   22.140 10.800   eco_drop_clear_held_1        NAND2x1   19.278 13.770
    eco_drop_clear_out_1         AOI22x1   18.252 11.070   eco_drop_clear_held_2        NAND2x1   20.250 13.500
    eco_drop_clear_out_2         AOI22x1   21.816 10.260   eco_drop_clear_held_3        INVx1     19.062 13.770
    eco_drop_clear_out_3         AOI22x1   18.576 10.800   eco_drop_clear_held_4        INVx1     20.574 13.770
    eco_drop_clear_out_4         AOI22x1   21.546 10.530   eco_drop_clear_held_5        INVx1     21.762 12.150
    eco_drop_clear_out_5         AOI22x1   21.600 10.800   eco_drop_clear_held_6        INVx1     21.384 11.070
    eco_drop_clear_out_6         AOI22x1   21.276 10.260   eco_drop_clear_held_7        INVx1     21.330 12.150
    eco_drop_clear_out_7         AOI22x1   20.844 11.070   eco_drop_clear_held_8        INVx1     21.384 10.800
    eco_drop_clear_out_8         AOI22x1   20.898  9.990   eco_drop_clear_held_9        INVx1     21.438 11.880
    eco_drop_clear_out_9         AOI22x1   20.304 11.070   eco_drop_clear_held_10       INVx1     19.062 10.260
    eco_drop_clear_out_10        AOI22x1   18.684  9.720   eco_drop_clear_held_11       INVx1     19.926 11.880
    eco_drop_clear_out_11        AOI22x1   19.764 11.070   eco_drop_clear_held_12       INVx1     20.250 10.530
    eco_drop_clear_out_12        AOI22x1   19.224  9.720   eco_drop_clear_held_13       INVx1     20.358  9.990
    eco_drop_clear_out_13        AOI22x1   19.764  8.910   eco_drop_clear_held_14       INVx1     20.898  9.450
    eco_drop_clear_out_14        AOI22x1   20.844  8.910   eco_drop_clear_held_15       INVx1     21.114  9.720
    eco_drop_clear_out_15        AOI22x1   20.304  8.910

The picture shows the cells of the ring stage after the ECO, with the added
cells outlined (``make eco-images``; fill, wires and the supply grid are left
out, and ``eco_before.png`` in the build shows the same area before).

.. image:: eco_drop_clear.png
   :width: 450

2 Nets rerouted
===============

130 nets lost their wires and were routed again by the incremental global
route and the detailed router: the 63 output nets of the new cells
(``eco_drop_clear_*_y``), the 32 nets that fed the D pins of u_ring.drop_count
and u_ring.ring_out_data before, the 33 QN nets of the registers read
(opcode, address, mode, index and drop_count) and the two buffered inputs
ring_in_valid and ring_in_first. The 67 nets of release 1.0 among them, from
``build/eco/backend/reports/eco_nets.txt``::

    _00055_ _00056_ _00057_ _00058_ _00059_ _00060_ _00061_ _00062_ _00063_
    _00064_ _00065_ _00066_ _00067_ _00068_ _00069_ _00070_ _07536_ _07537_
    _07538_ _07539_ _07540_ _07541_ _07542_ _07543_ _09385_ _09386_ _09387_
    _09476_ _09477_ _09478_ _09479_ _09492_ _09493_ _13098_ _13110_ _13118_
    _13125_ _13133_ _13144_ _13150_ _13156_ _13167_ _13176_ _13185_ _13193_
    _13199_ _13205_ _13211_ _13217_ _13331_ _13539_ _13541_ _13543_ _13546_
    _13547_ _13550_ _13551_ _13553_ _13555_ _13559_ _13561_ _13564_ _13566_
    _13570_ _13571_ net1881 net1882

The detailed router ended with no violation on the first round, so the second
round that the stage holds in reserve did not run. The stage stops with an
error if violations remain after it, or if the router's report holds a line
that it cannot read. That count was seen to fail on a report with two
violations, on one with an unreadable line and on a missing report.

3 Frozen check and goals
========================

The sign-off command's frozen check compared the ECO layout with the final DEF
of release 1.0 and held its ports, pins, pin order, outline, placement and
clock tree. The fill that the ECO removed and added is not counted as a cell.
Table 3 gives its figures against the configuration's goals. The bound of 222
cells is the fan-in cones of the D pins of u_ring.drop_count and
u_ring.ring_out_data in the patched synthesis, up to registers and ports
(``make eco-bound``), which is the largest patch that the change could need.

.. table:: Table 3. Frozen figures, run 20

   ================ ======= ========
   Figure           Value   Goal
   ================ ======= ========
   cells_added      63      <= 222
   cells_removed    0       <= 0
   cells_moved      0       <= 0
   cells_resized    0       none
   nets_rerouted    130     none
   ================ ======= ========

Equivalence of the ECO layout with the patched synthesis (equiv), of the ECO
layout with the patched RTL (rtl) and the gate-level runs of the patched bench
on the ECO netlist (gatesim) passed.

4 Before and after
==================

Table 4 gives the figures of release 1.0 and of the ECO on it, both from run
20, from the sign-off command and from ``make check-clock``.

.. table:: Table 4. Release 1.0 and release 1.1, run 20

   ====================================== ============== ============== ===========
   Figure                                 Release 1.0    Release 1.1    Change
   ====================================== ============== ============== ===========
   setup slack, SS, func                  +49.2 ps       +49.2 ps       0
   setup slack, SS, shift                 +500.8 ps      +500.2 ps      -0.6 ps
   hold slack, FF                         +7.6 ps        +7.6 ps        0
   clk insertion and skew, SS             305.4, 49.9 ps 305.4, 49.9 ps 0
   clk insertion and skew, FF             200.5, 31.1 ps 200.5, 31.1 ps 0
   ring_clk mean arrival, SS              83.0 ps        83.0 ps        0
   ring_in setup in the SS model          918.5 ps       954.9 ps       +36.4 ps
   IR drop, worst rail                    13.269 mV      13.270 mV      +0.001 mV
   power on the workload                  39.249 mW      39.250 mW      +0.001 mW
   wire length                            334,929 um     335,172 um     +243 um
   placed standard cells                  50,031         50,094         +63
   standard-cell area                     7,693.4 um2    7,699.4 um2    +6.0 um2
   ====================================== ============== ============== ===========

The new logic sits on ring_clk paths of 10 ns, so the clk slacks did not move.
The setup at ring_in grew by the AND2 that now ends DROP_COUNT's next state,
and the integration notes, section 13, give the timing model's changes.

The landing checks (make ci), which now apply the patches and run the release
1.1 configuration's lock, design, bench, coverage and mutant checks too,
passed in a clean clone with an empty HOME in 5 min 3 s at the release commit,
against about 3.5 min for release 1.0 and an aim of 20 minutes. A stale patch
in tests/cases stops the copy there, as it must.

5 Not checked
=============

* The sign-off command's mutants are a random draw and drew none in the new
  logic. Three deliberate faults of it (no clear, CLK_RESET answered before
  OK, the data word left unchanged) stand in, and the bench caught each
  (faults, 3 of 3).
* No timing repair ran in the ECO stage, since no path through the new cells
  came near a limit. The hold slack of the new paths was judged by the sign-off
  command only.
* The kit has no antenna rules, so the rerouted nets were not checked for
  antennas beyond the router's own report, which found none.
* The SRAM estimates of release 1.0 (typical-only views) hold for release 1.1
  too.

6 Report excerpts
=================

Release run 21, with the release bars, on run 20's build in the same clone
moved to the release commit (documents only)::

    PASS  frozen       6 of 6 items passed, 162 s
    PASS  bench        16 of 16 items passed, 411 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  faults       3 of 3 items passed, 57 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS grd_engine_drop_clear: 31 passed; not applicable: antenna, rebuilt, levels

Sign-off of release 1.1 in run 20::

    PASS  equiv        6 of 6 items passed, 124 s
    PASS  slack        36 of 36 items passed, 139 s
    PASS  frozen       6 of 6 items passed, 149 s
    PASS  bench        16 of 16 items passed, 160 s
    PASS  coverage     3 of 3 items passed, 167 s
    PASS  rtl          7 of 7 items passed, 643 s
    PASS  gatesim      24 of 24 items passed, 644 s
    PASS  drc          3 of 3 items passed, 648 s
    PASS  mutants      2 of 2 items passed, 672 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  faults       3 of 3 items passed, 51 s
    SIGNOFF PASS grd_engine_drop_clear: 30 passed; not applicable: antenna, rebuilt, levels, record

Own checks of release 1.1 in run 20::

    check_clock: PASS at FF, insertion 200.5 ps of at most 350.0, skew 31.1 ps of at most 80.0
    check_clock: PASS at SS, insertion 305.4 ps of at most 350.0, skew 49.9 ps of at most 80.0
    check_vt: PASS SLVT share 11.11% of at most 25.00%
    check_stack: PASS, nothing on V7, M8, V8, M9, V9, Pad in 2 files
    handoff: views in build/eco/backend/handoff, stack and constraint checks passed
    scan_shift: PASS, 8 chains shift exactly their traced length
    eco_mark: 63 cells outlined in build/eco/backend/eco_after.png
    make signoff: every step passed
