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
and 26 are the first release runs (runs/runs.rst), runs 27 to 33 those of the
testbench's mend (section 9), and runs 34 to 40 the release of release 2.0
(section 10).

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
that RTL. Section 9 gives the mend of the testbench, after which all twelve
runs pass at 0.833 ns.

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
* The probes at 0.9 ns and at a ring period of 10.013 ns ran at RTL only, not
  on the netlists.
* The four-state simulator keeps the time step of the testbench's files, 1 ps,
  so its runs of the grade have a clk period of 0.834 ns.
* The mend changes release 1.1's reset_ring run at 1 ns too (193 samples wait,
  so two tiles are added, and the run's later draws differ from run 20's), and
  moves the lowest sweep phase at 1 ns from 0.1 to 0.101 ns. Coverage and
  mutants of release 1.1 stay at 100% (run 29).
* The deadlines of the mended waits are fixed times and cycle counts, judged
  only at the periods of Table 10.
* The placed trial was the whole grade, not the output stage laid out alone.
* Setup was read at SS and hold at FF in the func mode. The other corners and
  the shift mode were read from the sign-off command's figures alone.

9 Testbench mend
================

The three runs of section 6 failed on the testbench's own assumptions about
the ratio of clk to ring_clk. The mend is in tb/grd_env_pkg.sv, in the commit
whose message begins "Mend the testbench's clock-ratio assumptions", and the
commit "Take the header wait of a steered packet and the status-word wait
through one wait for a word of a kind on ring_in, which the repeated-code
check found twice; the patch of release 1.1's bench and a bad input
regenerated on the moved lines, with the twelve runs passing at 1 and 0.833 ns
as before" joins two of its waits into one task. The patch
of release 1.1's testbench, eco/drop_clear_bench.patch, was regenerated on the
new context in the same commit: its 19 hunks and their lines are unchanged and
only their line numbers moved, so checks a to h stand as they were. No check
was removed or loosened, no run was shortened, the 2 ps tolerance of the phase
check stands, and the seeds and the twelve runs are those of the design file.
Table 7 gives each hunk and its reason.

.. table:: Table 7. Hunks of the mend

   ===================================== ======================================================================
   Where                                 What and why
   ===================================== ======================================================================
   measure_clocks, wrap_phase,           Both clock periods are measured once from their edges, with one clk
   clk_phase, phase_error,               edge as reference, and the drift of ring_clk against clk in one ring
   edge_distance                         cycle is the ring period less the nearest whole number of clk periods.
                                         The bench took clk's period from its argument, but the simulator
                                         rounds each half period to its time step (0.834 ns in a 1 ps step).
   ring_phase_now                        The phase of a ring_clk edge is read against the measured clk edges.
                                         It still returns at the next clk edge, so the bench's timing at 1 ns
                                         is as before.
   set_ring_phase                        The stretch allows for the drift of the stretched cycle, so the first
                                         edge after it rises at the phase set. The check three edges after the
                                         one measured expects that phase plus two cycles of drift, wrapped into
                                         one clk period, within 2 ps.
   sweep_low, sweep_high, sweep_phases   The phases are 0.35 and 0.6 of the measured period, and the lowest
                                         0.1 of it rounded up to the picosecond and one picosecond more. A
                                         probe at 1 ns with seed 1 in a 1 ps step steered a case to 0.1 ns and
                                         read 0.099 ns, since the simulator rounds a stretched half period of
                                         ring_clk by up to 1 ps. The lowest phase at 1 ns is 0.101 ns.
   own_sweep_phase                       Where ring_clk drifts the bench has no phase of its own: the first
                                         sweep takes the phase that ring_clk shows as it starts, moved out to
                                         0.1 of a cycle from the nearer clk edge where it lies closer.
   steer_status_edge,                    Once a swept packet's header is on ring_in, the next low phase is
   status_edge_phase, check_sweep_edge   stretched so that the edge that takes the status word rises at the
                                         sweep's phase. The phase of that edge is computed from the edge that
                                         drives the status word, printed beside the outcome, and a case fails
                                         if it lies within 0.1 of a clk cycle of a clk edge or more than 2 ps
                                         from the phase steered. A steered packet must go without gaps.
   table_cut_sweep, table_cut_by_reset   Each step of the TABLE sweep is steered. rst_n falls -2.75 to +4.75
                                         clk cycles from the deciding edge, in half cycles, which is the
                                         former -2.75 to +4.75 ns at 1 ns, so the sweep covers the same clk
                                         cycles, and the rst_n steps stand at the same fractions of a cycle
                                         from the deciding edge, at every period. The outcome criteria are unchanged.
   stop_tlast_sweep_at,                  Each case of the stop sweep is steered. The window is six offsets
   stop_tlast_sweep                      either side of the nearest whole number of clk cycles in a ring
                                         cycle, 4 to 16 at 1 ns as before and 6 to 18 at 0.833 ns. Each case
                                         prints its offset, phase and gap, and the summary the window, the
                                         offset of the same cycle and the offsets to spare.
   test_reset_ring                       Before the stop in flight the run prints the samples queued and queues
                                         two more tiles of 100 to 200 samples while fewer than 200 wait, so
                                         that a tile opens with more than ten samples however many the clk
                                         domain has taken.
   wait_tile_samples and every wait      Each wait that had no deadline fails on one with its own message:
   without a deadline                    wait_tile_samples (50,000 ns), ring_acquire (200,000 ns),
                                         wait_quiet_source (20,000 cycles), stop_background (20,000 ns), the
                                         ring run's wait for the last beat of a tile (50,000 ns), the reset_clk
                                         run's wait for the seek to end (20,000 ns), wait_status_driven (100
                                         ring cycles), the header of a steered packet (20 ring cycles) and
                                         watch_tlast's wait for the last plane (20,000 cycles).
   ===================================== ======================================================================

The same commit adds make check-bench-cases, which applies each bad input in
tests/cases/bench_*.patch to a scratch copy of the file and requires the named
run to fail with the named message, and runs it in make ci. A later commit
adds make bench-probes and the TB_PLUSARGS variable for the probes below.

9.1 Audit
---------

Table 8 lists every absolute time in nanoseconds in the testbench and every
assumption about the number of clk cycles in a ring cycle, and what the mend
does with each. The files that stay locked (tb/grd_tb.sv, tb/grd_tb_if.sv,
tb/grd_stimulus_pkg.sv, the model and the clock-gate cell model) were read as
well: their times are in the last rows, and none needed a change.

.. table:: Table 8. Times and clock-ratio assumptions of the testbench

   ==================================================== ======================================================
   Item                                                 What the mend does
   ==================================================== ======================================================
   ring_clk phase check: 2 ps three ring cycles after   compares against the set phase plus two cycles of the
   a stretch, which assumed no drift                    measured drift (Table 7)
   phase sweeps: the phase set before a sweep was       each case steered at its deciding edge, printed and
   taken as that of every case                          kept 0.1 of a cycle from a clk edge
   sweep phases 0.1, 0.35 and 0.6 of clk_period         0.35 and 0.6 of the measured period; the lowest 0.1 of
                                                        it rounded up to 1 ps and 1 ps more
   ring_phase_now: a phase within 1 ps of a period is   replaced by the wrap into one measured period, within
   read as 0                                            1 fs
   TABLE sweep: rst_n at -2.75 to +4.75 ns in 0.5 ns    -2.75 to +4.75 clk cycles in half cycles; the same at
   steps from the deciding edge                         1 ns
   TABLE sweep: rst_n at the measured ring period less  the measured ring period less 0.1 ns plus the offset,
   0.1 ns plus the offset after the driving edge        as before
   stop sweep: offsets 4 to 16 clk cycles from the      six either side of the nearest whole number of clk
   driving edge, for 10 clk cycles a ring cycle         cycles in a ring cycle
   reset_ring: samples left after the ring cases,       two tiles more while fewer than 200 samples wait
   which assumed the engine does not outrun the ring
   ring run: wait for a tile of more than 20 samples    kept, with the deadline of wait_tile_samples; 2.0
   before a stop in the middle of a tile                passes it at 0.833 and 0.9 ns
   0.1 ns after a ring_clk edge to read ring_in         kept: the ring_in words change at that edge
   (wait_status_driven, steering)
   1 ns and 3 ns after a ring_clk edge (ring_packet,    kept: fractions of the 10 ns ring period, in the ring
   ring_script, ring_reset_hold, reset_ring's           domain alone
   releases of ring_rst_n)
   power-on: rst_n released after 40.3 clk periods,     kept: the ring domain's release, 3.7 ring cycles
   ring_rst_n 37.1 ns later                             later
   reset_clk: rst_n held for 25 ns                      kept: 25 clk edges at 1 ns and 30 at 0.833 ns,
                                                        against the 4 that the reset needs
   reset_clk: rst_n falls and rises 0.1, 0.4, 0.6 and   kept: fractions of clk_period
   0.9 of a cycle after a clk edge, less 0.01 cycle
   waits with a timeout in ns: wait_status (20,000 and  kept: at 0.833 ns each gives more clk cycles than at
   5,000), wait_source_empty, wait_planes_out,          1 ns, and the shortest, 5,000 ns, is 6,000 cycles
   wait_stopped and finish_run (20,000 to 800,000),
   wait_counter (20,000)
   the new deadlines (20,000 to 200,000 ns, 20,000      fixed values; none was reached in the runs of Table
   cycles, 20 and 100 ring cycles)                      10
   watchdog: 400,000 ns, then a fixed part of 60,000    kept: the per-sample part already scales with
   to 1,000,000 ns plus 12 clk periods a sample slot    clk_period
   waits in ring cycles for the clk domain: 20 after a  kept: at a shorter clk period each ring cycle holds
   start (stop sweep, late and ring runs), 15 after     more clk cycles, so each wait gives the clk domain
   rst_n falls, 12 after a ring reset, 20 and 25 after  more time
   ring_rst_n, 6 between TABLE writes, up to 40 BUSY
   retries with 0 to 3 ring cycles between
   watch_tlast: 400 cycles for the tlast beat, 100 for  kept: in clk cycles; the stop meets tlast 14 cycles
   sample_tready's fall                                 after the edge that drives its status word at 0.833
                                                        ns
   wait_for_port: 20,000 cycles                         kept: in clk cycles
   locked bench: ring_clk starts at 3.3 + 1.13 (seed    kept (locked); a seed's ring period drifts against
   mod 7) ns with a period of 10 + 0.013 (seed mod 3)   clk at 1 ns, which the mend measures; the random runs
   ns, so the random runs' seeds 1 and 2 give 10.013    (seeds 1 and 2) have no phase sweep, and the probe of
   and 10.026 ns                                        Table 10 runs every run at 10.013 ns
   locked bench: ring_clk at 1 ns while the counters    kept (locked): a flood in the ring domain only
   run floods the ring; a stretch lengthens one low
   phase
   locked bench: the watchdog checks every 1,000 ns,    kept (locked): in clk cycles or independent of the
   the stall limit is 6,000 clk cycles, reset reaches   ratio
   the logic within 4 edges of its own clock
   timescale 1ns/1ps of the files; the grade's design   kept (locked); the bench reads the periods that the
   file gives the simulator 1ns/100fs                   simulator runs
   ==================================================== ======================================================

9.2 Bad inputs
--------------

Each changed check was seen to fail once on a bad input in a scratch copy
(make check-bench-cases, run 27), with these messages::

    bench_wrong_stretch (a stretch 10 ps too long, edges run):
    ERROR at 36254.500 ns: ring_clk rises 0.111 ns after clk, 0.101 ns was set and 0.101 ns is due
        after two ring cycles of 0.0000 ns drift
    bench_tile_deadline (every queued sample taken before the stop in flight, no tile added,
    reset_ring run):
    ERROR at 78777.500 ns: no open tile of more than 10 samples within 50000 ns: 0 samples queued,
        tile open 0 with 0 samples
    bench_sweep_near_edge (a sweep phase 0.05 of a cycle after a clk edge, edges run):
    ERROR at 36966.510 ns: stop at sample_tlast, offset 4: the status word was taken 0.050 ns after
        clk, 0.050 of a cycle from a clk edge (0.1 at least)

The copy of release 2.0's testbench without the two added tiles, run at 0.833
ns, ends the same way, on the deadline and no longer on the watchdog::

    [27264.300 ns] 0 samples queued before the stop in flight
    ERROR at 77266.997 ns: no open tile of more than 10 samples within 50000 ns: 0 samples queued,
        tile open 0 with 0 samples
    BENCH FAIL: 1 errors in test reset_ring

At 1 ns ring_clk has no drift, so these cases did not show the
drift-corrected phase check or the steered-edge check failing where the drift
is not zero. Each case in tests/cases now names in a line "# releases:" the
releases whose bench and clk period it runs with, and make
grade-check-bench-cases (in make ci) runs those that name release 2.0 on the
grade's bench, release 1.1's patched copy of the file, at 0.833 ns, where the
design file's 100 fs time step makes each half period of clk exact. A new
case, bench_drift_dropped, leaves the drift out of set_ring_phase's stretch;
it names release 2.0 only, since at 1 ns the drift is zero and that stretch is
right. Run 34 (commit "Run the testbench's bad inputs on release 2.0's bench
at 0.833 ns as well, ...") gave, at 1 ns, the three messages above unchanged,
and at 0.833 ns::

    bench_drift_dropped (the stretch without the drift, edges run):
    ERROR at 33261.274 ns: ring_clk rises 0.097 ns after clk, 0.085 ns was set and 0.093 ns is due
        after two ring cycles of 0.0040 ns drift
    bench_sweep_near_edge (a sweep phase 0.05 of a cycle after a clk edge, edges run):
    ERROR at 33920.185 ns: stop at sample_tlast, offset 6: the status word was taken 0.042 ns after
        clk, 0.050 of a cycle from a clk edge (0.1 at least)
    bench_tile_deadline (every queued sample taken before the stop in flight, no tile added,
    reset_ring run):
    ERROR at 77266.997 ns: no open tile of more than 10 samples within 50000 ns: 0 samples queued,
        tile open 0 with 0 samples
    bench_wrong_stretch (a stretch 10 ps too long, edges run):
    ERROR at 33261.274 ns: ring_clk rises 0.103 ns after clk, 0.085 ns was set and 0.093 ns is due
        after two ring cycles of 0.0040 ns drift

The edges runs printed before them::

    [22973.300 ns] clk 0.8330 ns, ring_clk 10.0000 ns (12.005 clk cycles): ring_clk drifts 0.0040 ns a ring cycle

and the runs at 1 ns ``ring_clk drifts 0.0000 ns a ring cycle``. The reset_ring
runs fail before they measure the clocks, and print no drift. Without the
drift the first edge after the stretch rises one drift late and the check,
two ring cycles on, reads it 4 ps from the phase due, twice the tolerance;
with the drift it passes (run 27). Every case failed at both periods where it
runs, so nothing went to tb/pending.

9.3 Runs
--------

Table 10 gives the runs of the mend. Run 27 was made in the working checkout
at 1 to 12 threads; runs 28 to 30 in the fresh clone of run 25, moved to the
commit "Drop release 2.0's rows from tb/pending: with the mended testbench the
edges, reset_clk and reset_ring runs pass at 0.833 ns, and with them their
gate-level runs, coverage, mutants and the four-state runs", on run 25's
build, at 8 threads. The layouts were not rebuilt. Run 31 was make ci through
.ci/run in a clean clone at the commit "Add make bench-probes: the grade's
twelve runs at 0.9 ns and at 0.833 ns with seed 1 (a 10.013 ns ring period),
and release 1.0's at 1 ns with seed 1, through a TB_PLUSARGS that adds
arguments to every run", with an empty HOME and no other environment than the
search path. Runs 32 and 33 were made at the commit "Take the header wait of a
steered packet and the status-word wait through one wait for a word of a kind
on ring_in, which the repeated-code check found twice; the patch of release
1.1's bench and a bad input regenerated on the moved lines, with the twelve
runs passing at 1 and 0.833 ns as before", run 32 in a fresh clone with an
empty HOME and an empty build folder at 8 threads, which rebuilt the three
releases from synthesis, and run 33 as run 31.

.. table:: Table 10. Runs of the testbench mend

   ==== =============================================== =========== ============================================
   Run  Content                                         Wall time   Outcome
   ==== =============================================== =========== ============================================
   27   the twelve runs at RTL with the sign-off         5 s a set   every set passes all twelve; the sweeps as
        command's simulator options: release 1.0 and     at 12       Table 8 of the specification; reset_ring
        1.1 at 1 ns, 2.0 at 0.833 ns, and probes at 0.9  threads;    queued 452 (1.0), 193 (1.1) and 0 (2.0)
        ns and with seed 1 at 1 and 0.833 ns; make       72 s; 41    samples before the stop in flight; the
        bench-probes; make check-bench-cases; the        s; 7, 5     bad inputs fail with their messages
        four-state runs of the three releases (make      and 5 s;    (section 9.2); make bench-lanes passes at
        grade-bench-four-state, eco-bench-four-state,    72 s        L = 2, 4 and 8, and the table check
        bench-four-state), make bench-lanes and make                 rejects the asymmetric kernel
        bench-table-check in run 25's clone
   28   signoff run signoff/grd_engine_1200.toml         13 min      SIGNOFF PASS, 29 passed; lock, antenna,
                                                                     rebuilt, levels and faults not applicable;
                                                                     bench 16 of 16 items, gatesim 24 of 24,
                                                                     coverage 628 of 628 lines and 226 of 226
                                                                     branches, mutants 30 of 30 and 20 of 20,
                                                                     record 16 of 16 against runs/signoff.csv
   29   signoff run signoff/grd_engine_drop_clear.toml   14 min      SIGNOFF PASS, 30 passed; lock, antenna,
                                                                     rebuilt and levels not applicable; bench,
                                                                     gatesim 24 of 24, coverage 628 of 628
                                                                     lines and 226 of 226 branches, mutants 30
                                                                     of 30 and 20 of 20, faults 3 of 3, record
   30   signoff run signoff/grd_engine.toml              13 min      SIGNOFF PASS, 28 passed; lock, frozen,
                                                                     antenna, rebuilt, levels and faults not
                                                                     applicable; bench, gatesim 24 of 24,
                                                                     coverage 628 of 628 lines and 226 of 226
                                                                     branches, mutants 30 of 30 and 20 of 20,
                                                                     record
   31   make ci in a clean clone with an empty HOME      9 min 54 s  passed; the three releases' bench, coverage
                                                                     and mutants, the three bad inputs of
                                                                     make check-bench-cases, and the rest of
                                                                     make ci as before
   32   make signoff in a fresh clone with an empty      59 min      make signoff: every step passed; SIGNOFF
        HOME and an empty build folder                               PASS for the three releases (27, 29 and 28
                                                                     passed, the record check not applicable
                                                                     where the figures are written), every own
                                                                     check on each layout, the four-state runs
                                                                     of each release among them
   33   make ci in a clean clone with an empty HOME      8 min 50 s  passed, as run 31
   ==== =============================================== =========== ============================================

The three sign-off runs ended::

    SIGNOFF PASS grd_engine_1200: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    SIGNOFF PASS grd_engine_drop_clear: 30 passed; not applicable: lock, antenna, rebuilt, levels
    SIGNOFF PASS grd_engine: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Their figures equal runs/signoff.csv, which each record check read: release
2.0 setup +23.1 ps at SS, hold +7.9 ps at FF, 47.2 mW and 96.2% of peak on the
workload; releases 1.1 and 1.0 setup +49.2 ps, hold +7.6 ps, 39.25 mW and
96.2%. The lock is not applicable in the clone, which has no shared folder
beside it; in the working checkout ``signoff lock`` passed with none of its
seven files missing or changed and no pending row off its list. Release 2.0's
sign-off run is not a release run, and runs/signoff.csv was not changed. Run
32 ended::

    SIGNOFF PASS grd_engine: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS grd_engine_drop_clear: 29 passed; not applicable: lock, antenna, rebuilt, levels, record
    SIGNOFF PASS grd_engine_1200: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
    check_clock: PASS at SS, insertion 301.9 ps of at most 350.0, skew 50.4 ps of at most 80.0
    check_vt: PASS SLVT share 19.28% of at most 25.00%
    PASS utilization: starting 52.11% (target 52% +- 0.5), 0 flops not yet scan, same die: yes
    make signoff: every step passed

It wrote the three releases' figures into its runs/signoff.csv, which stayed
as committed, so every figure repeated.

10 Release
==========

Release 2.0 was released at the commit "Run the testbench's bad inputs on
release 2.0's bench at 0.833 ns as well, where ring_clk drifts 4 ps a ring
cycle: each case names its releases, make grade-check-bench-cases (in make ci)
runs those that name 2.0, and a new case that leaves the drift out of
set_ring_phase's stretch fails the 2 ps phase check there (0.097 ns against
0.093 ns due), as do the wrong stretch and the sweep phase near a clk edge",
the release commit. By then the lock held the mended tb/grd_env_pkg.sv and
eco/drop_clear_bench.patch again, nine locked files in all, and ``signoff
lock`` in the working checkout passed with none of them missing or changed and
no pending row off its list. Run 34 gave the bad inputs at 1 ns and at 0.833
ns of section 9.2. Table 11 gives the other runs. Runs 36 to 39 were made in
one fresh clone at the release commit, placed beside the locked copy so that
the lock was compared, with an empty HOME, no other environment than the search
path and an empty build folder, at 8 threads. Runs 35 and 40 were make ci
through .ci/run in clean clones, run 35 at the release commit beside run 36,
and run 40 at the same commit alone.

.. table:: Table 11. Release runs of release 2.0

   ==== =============================================== =========== ============================================
   Run  Content                                         Wall time   Outcome
   ==== =============================================== =========== ============================================
   34   make check-bench-cases and make                 1 min 37 s  every case fails its run with its message,
        grade-check-bench-cases in the working          and 2 min   three at 1 ns and four at 0.833 ns (section
        checkout                                        10 s, side  9.2)
                                                        by side
   35   make ci in a clean clone with an empty HOME,    28 min 49 s passed
        beside run 36
   36   make signoff                                    2 h 18 min  make signoff: every step passed; SIGNOFF
                                                                    PASS for the three releases with the lock
                                                                    passing (28, 30 and 29 passed, the record
                                                                    check not applicable where the figures are
                                                                    written), every own check on each layout,
                                                                    the hand-off of each release and the
                                                                    four-state runs among them
   37   signoff run signoff/grd_engine_1200.toml        28 min      SIGNOFF PASS with the release bars, 30
        --release                                                   passed; lock 3 of 3 items, bench 16 of 16,
                                                                    gatesim 24 of 24, coverage 628 of 628 lines
                                                                    and 226 of 226 branches, mutants 30 of 30
                                                                    and 20 of 20, frozen, goals, record 16 of
                                                                    16 against runs/signoff.csv
   38   signoff run signoff/grd_engine.toml --release   28 min      SIGNOFF PASS with the release bars, 29
                                                                    passed; lock, record 16 of 16
   39   signoff run                                     28 min      SIGNOFF PASS with the release bars, 31
        signoff/grd_engine_drop_clear.toml --release                passed; lock, frozen 6 of 6, faults 3 of 3,
                                                                    record 16 of 16
   40   make ci in a clean clone with an empty HOME     22 min 33 s passed
   ==== =============================================== =========== ============================================

Run 36 took 2 hours 18 minutes against run 32's 59 at the same thread count:
its layouts took 17 minutes for the three releases, and each of its sign-off
runs 27 to 29 minutes, against 13 to 14 in runs 28 to 30. Run 35 shared the
machine with the first 29 minutes. Runs 37 to 39 took 28 minutes each alone.
The cause of the longer sign-off runs was not looked into; the gate-level,
mutant, power and IR checks took most of each. Run 36 ended::

    SIGNOFF PASS grd_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS grd_engine_drop_clear: 30 passed; not applicable: antenna, rebuilt, levels, record
    SIGNOFF PASS grd_engine_1200: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    check_clock: PASS at SS, insertion 301.9 ps of at most 350.0, skew 50.4 ps of at most 80.0
    check_vt: PASS SLVT share 19.28% of at most 25.00%
    PASS utilization: starting 52.11% (target 52% +- 0.5), 0 flops not yet scan, same die: yes
    handoff: views in build/g1200/backend/handoff, stack and constraint checks passed
    make signoff: every step passed

The figures that it wrote into its runs/signoff.csv left the file as
committed. The release runs ended::

    SIGNOFF PASS grd_engine_1200: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS grd_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS grd_engine_drop_clear: 31 passed; not applicable: antenna, rebuilt, levels

The lock check passed in each, and the record check compared every figure
with runs/signoff.csv: none moved, so nothing was recorded again. Release 2.0
gave setup +23.1 ps at SS on grid_tready into the skid register's clock gate,
hold +7.9 ps at FF, 47.21 mW on the workload, 96.2% of peak, IR drop 2.44% on
VDD (15.4 mV) and 2.37% on VSS, and shift-mode setup +615.9 ps at SS. Releases
1.0 and 1.1 gave +49.2 ps, +7.6 ps, 39.25 mW and 96.2%, and release 1.1 caught
its three faults.

The hand-off of release 2.0 in run 36 (make handoff-2.0, which make handoff
names) wrote the GDS, the LEF abstract, Liberty at SS, TT and FF, the logical
and physical netlists, SPEF and the SDC of each mode, and the pin map. The
stack check passed on its GDS and LEF with nothing on V7, M8, V8, M9, V9 or
Pad, and each SDC read cleanly in the plain timing session at SS, TT and FF
with the netlist, Liberty and SPEF, while the three bad constraint files
failed as they must::

    check_sdc: PASS grd_engine_func.sdc at SS, clocks clk, ring_clk, untimed 0 ports and 0 register pins,
        worst setup slack 24.8 ps, worst hold slack 21.1 ps
    check_sdc: PASS grd_engine_func.sdc at FF, clocks clk, ring_clk, untimed 0 ports and 0 register pins,
        worst setup slack 113.9 ps, worst hold slack 7.9 ps
    check_sdc: PASS grd_engine_shift.sdc at SS, clocks clk, ring_clk, untimed 517 ports and 14088 register
        pins, worst setup slack 852.5 ps, worst hold slack 27.5 ps

The port timing of its models equals Table 16 of the Trierarch-GRD integration notes.
make handoff was not run again on its own after run 36; make signoff runs it
as make handoff-2.0.

Run 40, make ci alone, took 22 min 33 s, over the aim of 20 minutes and against
8 min 50 s in run 33. The bad inputs at 0.833 ns add about two minutes; the
rest of the rise came with the slower sign-off runs of this session, whose
cause was not looked into.
