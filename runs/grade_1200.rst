.. ============================================================================
.. grade_1200.rst - record of the release 2.0 runs, the 1.2 GHz grade
.. ============================================================================

====================================
Run record: release 2.0, 1.2 GHz
====================================

Release 2.0 runs grd_engine with release 1.1's function at a clk period of
0.833 ns, in release 1.0's die and with its pins. It is a new netlist and a new
layout of release 1.1's RTL: 1.0's files in rtl/ and the ring of the patched
copy. No unit needed a file of its own. Table 1 gives the runs that decided the
grade. Runs 22 to 24 were made in a working build folder at 8 threads. Runs 25
and 26 are the release runs (runs/runs.rst).

.. table:: Table 1. Runs of the grade

   ==== ============================================ ========== ============================================
   Run  Content                                      Wall time  Outcome
   ==== ============================================ ========== ============================================
   22   synthesis of release 1.1's RTL at 0.833 ns   6 s        39,884 cells, 6,060 um2 of standard cells;
                                                                the floorplan stops at 52.76% starting
                                                                utilization
   23   the same RTL synthesized for 1.0 ns, laid    2.5 min,   router +8.6 ps setup at SS, +8.3 ps hold at
        out at 0.833 ns to GDS, and the sign-off     12 min     FF; sign-off FAIL: 674 pins moved against
        command on it                                           1.0, three bench runs, gate-level runs,
                                                                coverage and mutants, no recorded row
   24   make grade-layout: synthesis aimed at 1.0    2 min,     placed trial of the output stage met; router
        ns of the period, pins copied from 1.0, the  12 min     +23.3 ps setup, +7.9 ps hold; sign-off OPEN
        sign-off command on it                                  with 25 checks passed, the testbench's
                                                                three runs open
   ==== ============================================ ========== ============================================

1 Endpoints to fix
==================

The plan counts every endpoint of release 1.0 with less than +167 ps of setup
slack, since a period of 0.833 ns takes 167 ps from each. Table 2 gives them
by class from 1.0's sign-off report of run 20 (timing/func/SS/sta.tsv, read by
flow/endpoint_table.py), beside the same classes on the grade's sign-off
report of run 24. Ports are the paths from grid_tready and to the grid_*
outputs, and macro paths start or end at a macro pin.

.. table:: Table 2. Setup endpoints by class, SS, func

   ============================= ============== =========== ============== ===========
   Class                         1.0 below      1.0 worst   2.0 below      2.0 worst
                                 +167 ps                    0 ps (+50 ps)
   ============================= ============== =========== ============== ===========
   slab read-modify-write adds   227            +49.2 ps    0 (46)         +32.8 ps
   lanes                         341            +51.3 ps    0 (67)         +34.7 ps
   footprint                     45             +50.0 ps    0 (21)         +30.5 ps
   kernel evaluator              72             +109.2 ps   0 (0)          +60.6 ps
   macro paths                   9              +92.5 ps    0 (7)          +32.5 ps
   ports                         35             +77.8 ps    0 (22)         +23.1 ps
   all                           729                        0 (163)
   ============================= ============== =========== ============== ===========

2 Area and synthesis
====================

Release 1.0 starts at 52.07% of its core, and the floorplan stops above 52.5%,
so the grade's netlist may add about 97 um2. Run 22 synthesized release 1.1's
RTL against the grade's constraints, and synthesis widened adders and products
across the design for 157 um2 more than 1.0's netlist. The floorplan stopped::

    floorplan: starting utilization 0.5276 (cells 6932.1, taps 135.1, macros 4874.2, core 22632.8 um2)
    Error: floorplan.tcl, 393 floorplan: starting utilization 0.5276149072609841 misses 0.52

Run 23 took the other way that the plan names: the netlist keeps the area of
1.0 and the flow's repair buys the speed by sizing and threshold swaps, which
add nothing to the starting utilization. The same RTL synthesized against 1.0's
constraints started at 52.16% and routed at 0.833 ns with every slack positive
in the router's report, and the sign-off command's slack check passed (+8.2 ps
setup, +8.3 ps hold). Release 1.0's flow, unchanged, had closed the last sixth
of the period. The worst paths were the sample input (+8.6 ps) and grid_tready
into the skid register's clock gate (+12.4 ps).

The grade's synthesis now reads its own constraints at 0.833 ns and aims at
1.2 times the period (the synthesis script's aim), so that it builds the logic
for 1.0 ns. That netlist is 13 um2 smaller than run 23's and starts at 52.11%.
Table 3 compares the three netlists.

.. table:: Table 3. Synthesis of release 1.1's RTL

   ============================ ============ ============ ============ ===========
   Netlist                      Cells        Area (um2)   SLVT         Starting
   ============================ ============ ============ ============ ===========
   release 1.0, at 1.0 ns       38,051       5,903        11.1%        52.07%
   run 22, 0.833 ns             39,884       6,060        15.7%        52.76%
   run 23, 1.0 ns constraints   38,099       5,925        11.5%        52.16%
   run 24, 0.833 ns, aim 1.2    38,264       5,912        12.1%        52.11%
   ============================ ============ ============ ============ ===========

Areas leave out the macros' 4,874 um2. The starting utilization counts scan
flops and taps.

3 Pins
======

Run 23's sign-off failed the frozen check on 674 pins. The pin placer spreads
the ports by the placement of the cells that they reach, so a new netlist moves
them::

    FAIL  frozen       2 of 4 items passed
            fail pins: 674 changes: grid_tdata[0] (was M6 215.931 38.656 216.0 38.688,
            is M6 215.931 40.192 216.0 40.224), ...

The grade's floorplan now runs the same pin plan and then copies the layer and
shape of every signal pin from release 1.0's floorplan (settings_1200.tcl
gives the file), and it stops unless every signal port is copied. Run 24 copied
713 pins, and the frozen check passed its ports, pins, pin order and outline.

4 Output-stage trial
====================

In 1.0, raw grid_tready loads the output and skid registers through the enables
of their clock gates and the valid flops directly, and no registered copy of it
steers a data register. The plan estimated this path at 85 ps over the grade's
budget of 253 ps, and offered a register select at the pins in its place. The
trial first laid out 1.0's output stage unchanged at 0.833 ns. Table 4 gives
the worst slack of each stream direction, at placement with ideal clocks
(reports/placed_summary.txt of the grade's flow) and at sign-off with the
routed tree. A positive slack is within the budget named.

.. table:: Table 4. Stream ports, SS, run 24

   ===================================== ========= ================ ==============
   Path                                  Budget    Placed           Sign-off
   ===================================== ========= ================ ==============
   grid_tready to every register it      253 ps    +25.8 ps         +23.1 ps
   loads, clock gate setup included
   output register to grid_* pins        253 ps    +57.9 ps         +74.9 ps
   sample_* pins to input registers      353 ps    +82.3 ps         +44.8 ps
   sample_tready register to pin         353 ps    +204.5 ps        +216.1 ps
   ===================================== ========= ================ ==============

Both budgets are met without a change to the retire unit, so its RTL stays
1.0's. At sign-off grid_tready passes an SLVT input buffer and one SLVT NOR2
into the skid gate's enable in 33 ps. What limits the path is the gate's place
in the tree: it hangs on a tap and is clocked 138 ps after the clk pin, 153 ps
before the mean arrival at the registers from which the budget counts, and its
setup takes 40 ps. The backpressure run passes
at 0.833 ns on the RTL and on both netlists. The hold of grid_tready at FF is
+12.9 ps (into u_retire.skid_valid), repaired like every other hold path to the
router's 10 ps margin. The path is as long as 1.0's, so it needed nothing more.

5 Worst paths at the end
========================

Table 5 gives the five worst setup paths at SS and the five worst hold paths
at FF of run 24, from the sign-off command's timing reports (timing/func/SS
and timing/func/FF).

.. table:: Table 5. Worst paths, func, run 24

   ===== ========================================== ============================================ ========
   Check Start                                      End                                          Slack
   ===== ========================================== ============================================ ========
   setup grid_tready (input, 550 ps)                u_retire.u_skid_gate.u_icg/ENA               +23.1 ps
   setup u_footprint.step[2]                        u_footprint.part_low[1][11]                  +30.5 ps
   setup u_footprint.step[2]                        u_footprint.part_low[1][13]                  +30.7 ps
   setup u_footprint.step[1]                        u_footprint.part_high[1][20]                 +31.8 ps
   setup u_kernel_eval.u_table_low.u_macro          u_kernel_eval.taps_delta[1][13]              +32.5 ps
   hold  u_retire.skid_data[8]                      u_retire.skid_data[69]/SI                    +7.9 ps
   hold  u_slab.g_bank[0].u_bank.copy1_word[54]     u_slab.g_bank[0].u_bank.copy2_word[54]       +8.2 ps
   hold  u_slab.g_bank[0].u_bank.copy1_word[55]     u_slab.g_bank[0].u_bank.copy2_word[55]       +8.2 ps
   hold  u_slab.g_bank[3].u_bank.copy2_word[55]     u_slab.g_bank[3].u_bank.memory_word[59]/SI   +8.4 ps
   hold  u_slab.g_bank[1].u_bank.memory_word[44]    u_slab.g_bank[1].u_bank.copy2_word[40]/SI    +8.4 ps
   ===== ========================================== ============================================ ========

The setup paths are the grid_tready budget, the footprint's partial sums and a
kernel table read, each within 33 ps of the limit. The slab banks' add behind
its forwarding select, 1.0's worst path, now has +32.8 ps. The hold paths are
scan hops and register copies at the router's margin less the extraction
loss, as in 1.0. Table 6 gives the grade beside release 1.1.

.. table:: Table 6. Release 1.1 and the grade

   =================================== ================= =================
   Figure                              1.1 (run 20)      2.0 (run 24)
   =================================== ================= =================
   clk period                          1.000 ns          0.833 ns
   setup slack, SS                     +49.2 ps          +23.1 ps
   hold slack, FF                      +7.6 ps           +7.9 ps
   clk insertion, skew, SS (own)       305.4, 49.9 ps    301.9, 50.4 ps
   clk insertion, skew, FF (own)       200.5, 31.1 ps    199.2, 32.7 ps
   SLVT share                          11.1%             19.3%
   standard cells, area after routing  50,094, 7,699 um2 52,298, 7,930 um2
   power on the workload               39.3 mW           47.2 mW
   wire length                         335,172 um        351,203 um
   =================================== ================= =================

6 Testbench at 0.833 ns
=======================

Nine of the twelve runs pass at 0.833 ns, the workload at 96.2% of peak. The
edges, reset_clk and reset_ring runs fail with release 1.1's RTL as well, at
the testbench's own checks::

    ERROR at 33214.626 ns: ring_clk rises 0.095 ns after clk, 0.083 ns was set
    ERROR at 175001.000 ns: watchdog at 174990 ns: 0 samples queued, offer 0, input open 1, planes due 0

The testbench sets a phase of ring_clk by stretching one low phase and
measures it again three ring cycles later within 2 ps. That holds only while
10 ns is a whole number of clk periods: at 0.833 ns ring_clk moves 4 ps a cycle
against clk, and the check reads 12 ps off. It reads only the two clocks, so no
design passes it. In reset_ring the bench waits with no deadline for an open
tile of more than ten samples, while the engine, taking samples at the same
rate in cycles, has already taken every queued sample (1,252 of 1,252 at 27.3
us), so the watchdog ends the run. Runs from 0.84 ns up pass, as does a copy of
the bench that queues two more tiles there, at every period tried from 0.625
to 0.834 ns. The ring's answers after ring_rst_n, BUSY until the ring's view of
the clk domain is refreshed, are the same at 1 ns. The testbench is locked, so
these runs, the gate-level runs of them, and the coverage and mutant checks
that need every run to pass stay open in tb/pending. Release 1.1's
configuration runs the same RTL text through all twelve runs, coverage and
mutants at 1 ns, and the sign-off command proves the grade's netlists equal to
that RTL.

7 Release runs
==============

Run 25 was ``make signoff`` in a fresh clone with an empty HOME and an empty
build folder, at 8 threads, at commit "Let make signoff take the grade's
sign-off run and own checks as open where tb/pending lists them, and list the
grade's four-state runs, which meet the testbench's three misses at 0.833 ns".
It took 60 minutes for the three releases and ended::

    SIGNOFF PASS grd_engine: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS grd_engine_drop_clear: 29 passed; not applicable: lock, antenna, rebuilt, levels, record
    SIGNOFF OPEN grd_engine_1200 (not signed off): 24 passed; open: bench, coverage, mutants, gatesim;
        not applicable: lock, antenna, rebuilt, levels, faults, record
    check_clock: PASS at FF, insertion 199.2 ps of at most 350.0, skew 32.7 ps of at most 80.0
    check_clock: PASS at SS, insertion 301.9 ps of at most 350.0, skew 50.4 ps of at most 80.0
    check_vt: PASS SLVT share 19.28% of at most 25.00%
    PASS utilization: starting 52.11% (target 52% +- 0.5), 0 flops not yet scan, same die: yes
    make signoff: every other step passed; open in tb/pending: grade-sign-off grade-bench-four-state

The lock is not applicable in a clone without the shared folder beside it.
Releases 1.0 and 1.1 repeated their recorded figures exactly, and the grade
repeated run 24's. The grade's figures went into runs/signoff.csv. IR drop was
2.44% on VDD (15.4 mV) and 2.37% on VSS, and the workload drew 47.2 mW, 31.4 mW
of it in the macros. Run 26, the sign-off command's release run of the grade
on run 25's build, took 14 minutes and gave SIGNOFF FAIL, since the release
bars allow nothing open. It failed the open items alone and passed the other
25 checks, the record check against runs/signoff.csv among them::

    SIGNOFF FAIL grd_engine_1200 (not signed off): 25 passed; failed: bench, coverage, mutants,
        gatesim; not applicable: lock, antenna, rebuilt, levels, faults

8 Not done
==========

* The grade changes no unit, so nothing of section 12 of the plan's RTL options
  (a register select at the grid pins, a carry-skewed split of the accumulate
  loop) was built or tried.
* Three runs of the testbench, with coverage and mutants at 0.833 ns, are not
  judged (section 6).
* The stop sweep of the edges run finds the short gap at offset 13 to 14 at
  0.833 ns, against 12 at 1 ns, which leaves 2 to 3 cycles of its window. It
  passes, but with little room.
* The placed trial was the whole grade, not the output stage laid out alone.
* Setup was read at SS and hold at FF in the func mode. The other corners and
  the shift mode were read from the sign-off command's figures alone.
