.. ============================================================================
.. clean_signoff.rst - record of make signoff from a clean checkout
.. ============================================================================

=========================================
Run record: make signoff, clean checkout
=========================================

``make signoff`` was run three times in a fresh clone of the repository, with an
empty HOME and an empty build folder, at 8 threads. Each run rebuilt the
technology views, synthesis, the layout to GDS and the hand-off views, then ran
the sign-off command whole and the project's own checks. Table 1 gives the
outcome of each run.

.. table:: Table 1. Runs of make signoff

   ==== ============================ ========== ================================= ====================================
   Run  Commit                       Wall time  Sign-off verdict                  Cause and fix
   ==== ============================ ========== ================================= ====================================
   9    "Add the README, the run     22 min     FAIL, 10 passed, 18 failed        The macros' power views were not
        table, run records"                                                       derived, since no layout step asks
                                                                                  for them. make signoff
                                                                                  now derives the technology first.
   10   "Freeze the RTL at L = 8"    about      FAIL, 27 passed, gatesim 0 of 24  The bank models reported a read
                                     27 min                                       during write at 3 ns in the runs
                                                                                  from all-ones starts, before the
                                                                                  reset had acted. They now report
                                                                                  one only after their first idle
                                                                                  cycle.
   11   "Report a read during write  28 min     PASS, 28 passed                   none
        in the bank models only
        after their first idle
        cycle"
   ==== ============================ ========== ================================= ====================================

In runs 9 to 11 the project's own checks passed: check-sources,
check-floorplan with its three bad layouts, check-clock, check-vt,
check-stack-views on the hand-off GDS and LEF, check-scan-routed on the routed
netlist, check-scan-selftest, bench-four-state, bench-lanes at L = 2, 4
and 8, and bench-table-check. The lock check had nothing to compare in the
clone, which holds no copy of the locked limits' source, and reads N/A there.
In run 11 the guard of bench-four-state let the shell expand the unset command line
and print errors before the four-state runs, which then passed. The guard now
uses make's own test, which was run with and without the tools' make include.

Figures
-------

Run 11 built the same layout as the whole sign-off runs 7 and 8 (same netlist of
38,073 cells, same 50,155 placed cells, same slacks), because the freeze of the
outline kept the rows and sites that the floorplan had derived. Its figures:

.. table:: Table 2. Figures of run 11

   ================================== ====================================
   Figure                             Value
   ================================== ====================================
   setup slack, SS, func              +45.8 ps
   hold slack, FF, func and shift     +7.4 ps
   setup slack, SS, shift             +509.4 ps
   clk latency and skew (sign-off)    281.3 ps, 65.7 ps
   clk insertion and skew (own check) 312.4 ps, 46.0 ps over 9,610 sinks
   IR drop                            2.17% (13.7 mV)
   power on the workload              39.3 mW, 26.2 mW of it in the macros
   standard cells, placed             50,155
   die and core                       216 x 108 um, 213.84 x 105.84 um
   starting utilization               52.10%
   SLVT share                         10.78%
   mutants, all and control           30 of 30, 20 of 20
   coverage, lines and branches       99.7%, 99.5%
   gatesim                            24 of 24
   ================================== ====================================

Report excerpt::

    PASS  ir           2 of 2 items passed, 882 s
    PASS  gatesim      24 of 24 items passed, 988 s
    PASS  drc          3 of 3 items passed, 1132 s
    PASS  mutants      2 of 2 items passed, 1159 s
    SIGNOFF PASS grd_engine: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    make signoff: every step passed

The mutant that survived runs 7 and 8, the hazard term of a bank's read
enable, is caught in run 11 by the hazard run: the bank models now report a
same-address read during write, which the design never issues.
