.. ============================================================================
.. first_signoff.rst - record of the first whole sign-off run
.. ============================================================================

====================================
Run record: first whole sign-off
====================================

The first whole run of ``signoff run signoff/grd_engine.toml -j 8`` on the
routed layout at LANES = 8 (commit "Add make signoff") took 25 minutes and
ended SIGNOFF FAIL, with 25 checks passed and four failed. Timing, layout,
DRC, LVS, power and IR drop passed. Table 1 gives the failures.

.. table:: Table 1. Failures of the first run

   ========== ====================================================== =========================================
   Check      Report line                                            Cause and fix
   ========== ====================================================== =========================================
   structure  47 unread inputs: sample_tdata[100] ... and 42 more    Bits 127 to 81 are reserved. Listed under
                                                                     [[allow]] with that reason.
   crossings  206 crossings with no [[crossing]] entry               The handshakes, resets and qualified data
                                                                     had no entries yet. Listed.
   gatesim    0 of 24: grid_tvalid is high with no passed plane      The bench judged grid_tvalid before rst_n
              due, at 0.500 ns, from random starts                   had acted. It now judges the grid stream
                                                                     only after the first reset.
   record     runs/signoff.csv has no row for grd_engine             The next run records its figures.
   ========== ====================================================== =========================================

The figures of this run were setup slack +45.8 ps and hold slack +7.4 ps over
both modes and all corners, 39.3 mW of power on the workload, a die of 216 x
108 um (23,328 um2) and 7,716.8 um2 of standard cells. The mutants check
caught 29 of 30, and its survivor (the hazard term of a bank's read enable)
changes only a read whose word the forwarding mux replaces, which no port can
show.

The second whole run, on the same layout after these fixes, passed every check
(28 passed, SIGNOFF PASS) and recorded its figures in runs/signoff.csv. Its
figures: setup +45.8 ps, hold +7.4 ps, clock latency 281 ps and skew 66 ps at SS
by the sign-off command's measure, port skew 35 ps, IR drop 2.17% (13.7 mV),
power 39.3 mW, of which 26.2 mW in the macros, gatesim 24 of 24, mutants 29 of
30. Report excerpt::

    PASS  gatesim      24 of 24 items passed, 993 s
    PASS  ir           2 of 2 items passed, 1173 s
    PASS  drc          3 of 3 items passed, 1187 s
    SIGNOFF PASS grd_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
