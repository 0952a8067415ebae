.. ============================================================================
.. lanes_choice.rst - record of the synthesis runs that set LANES
.. ============================================================================

=====================================
Run record: choice of LANES
=====================================

The plan sets L from the first synthesis, to the value that comes nearest
50,000 placed cells once placement has added its scan, hold and clock buffers
(20 to 30% on ASAP7). Synthesis ran at the slow corner (SS, 0.63 V, 100 C) with
LVT and SLVT cells, a 1.0 ns clock and the functional constraints, flat, with
four threads (``make synth LANES=N``).

Table 1 gives the counts. The first two rows come from the RTL as it stood when
the synthesis script was first run, the third from the released RTL.

.. table:: Table 1. Synthesis by lane count

   ===== ======= ====== ========== ============= =====================================
   L     Cells   Flops  Area (um2) Slack (ps)    Run
   ===== ======= ====== ========== ============= =====================================
   4     30,897  9,171  9,758      +2 (estimate) first synthesis, LANES = 4
   8     38,157  10,173 10,917     0 (estimate)  first synthesis, LANES = 8
   8     38,093  9,829  10,783     +5 (estimate) released RTL, LANES = 8
   ===== ======= ====== ========== ============= =====================================

The area includes the macros' Liberty area (4,718 um2). A trial layout at L = 4
was taken through the clock tree and routing, and held 41,962 standard cells
after routing (fill, taps and macros left out), 36% above its synthesized
count. The same growth puts L = 8 at about 52,000 cells and L = 4 at about
42,000, so L = 8 comes nearest 50,000 and was chosen. L = 2 (27,418 cells in
the first synthesis) is further still.

The bench passes at L = 2, 4 and 8. At L = 8 the workload reaches 96.2% of the
peak rate, against 98.0% at L = 4, because each retired plane costs the same 41
cycles against a shorter time per sample.

The first placement at L = 8 (``make place``) gave 41,283 placed cells (taps
left out), 9,829 scan flops, 53.19% utilization of a 212.7 x 106.4 um core, and
a setup slack of +31.0 ps in func at SS with ideal clocks.
