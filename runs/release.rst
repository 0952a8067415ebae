.. ============================================================================
.. release.rst - record of the release 1.0 runs
.. ============================================================================

========================
Run record: release 1.0
========================

Release 1.0 was built and judged in a fresh clone of the repository at commit
"Merge the hand-off views and the integration notes", with an empty HOME and an
empty build folder, at 8 threads. Table 1 gives the two runs.

.. table:: Table 1. Release runs

   ==== ======================================= ========== =======================================
   Run  Command                                 Wall time  Verdict
   ==== ======================================= ========== =======================================
   15   make signoff                            20 min     SIGNOFF PASS, 28 passed, and every own
                                                           check, the hand-off among them
   16   signoff run signoff/grd_engine.toml     13 min     SIGNOFF PASS with the release bars,
        --release, on run 15's build                       29 passed, nothing open
   ==== ======================================= ========== =======================================

Run 15 wrote its figures to runs/signoff.csv, which were the same as those of
run 13, and run 16 compared them (record, 16 of 16). The layout is that of run
13, since the RTL and the flow's settings did not change between them.

Report excerpt of run 16::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  equiv        6 of 6 items passed, 112 s
    PASS  slack        36 of 36 items passed, 142 s
    PASS  lvs          7 of 7 items passed, 159 s
    PASS  ir           2 of 2 items passed, 573 s
    PASS  drc          3 of 3 items passed, 613 s
    PASS  mutants      2 of 2 items passed, 661 s
    PASS  gatesim      24 of 24 items passed, 729 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS grd_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Own checks of run 15 (make signoff)::

    check_floorplan: all targets met
    check_clock: PASS at FF, insertion 200.5 ps of at most 350.0, skew 31.1 ps of at most 80.0
    check_clock: PASS at SS, insertion 305.4 ps of at most 350.0, skew 49.9 ps of at most 80.0
    check_vt: PASS SLVT share 11.12% of at most 25.00%
    check_stack: PASS, nothing on V7, M8, V8, M9, V9, Pad in 2 files
    handoff: views in build/backend/handoff, stack and constraint checks passed
    scan_shift: PASS, 8 chains shift exactly their traced length
    table check rejects an asymmetric kernel
    make signoff: every step passed

The lock check compared the project's locked limits with their source and
passed in both runs, since the clone stood beside it. The bench runs of make
signoff (the four-state runs and L = 2, 4 and 8) took 5.0, 11.4, 8.2 and 7.6 s.
The release run does not cover the hand-off views' own checks, which run 15
ran (the integration notes give their figures).
