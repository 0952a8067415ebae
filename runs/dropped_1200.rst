.. ============================================================================
.. dropped_1200.rst - record of the release 2.2 runs, dropped flag ECO
.. ============================================================================

==============================================
Run record: release 2.2, dropped flag by ECO
==============================================

Release 2.2 adds STATUS bit 5, dropped, to release 2.1 by a metal-only ECO on
release 2.1's routed database. The flag register and its logic are spare
cells of release 2.1, and the change is wires and vias on M1 to M4 alone, so
a chip on release 2.1's base masks takes it with new masks for M1 to M4 and V1
to V3. Table 1 gives the runs. Runs 48 to 54 were made in the working build
folder, and runs 55 to 57 are the release runs (section 6).

.. table:: Table 1. Runs of release 2.2

   ==== ============================================ ========== ============================================
   Run  Content                                      Wall time  Outcome
   ==== ============================================ ========== ============================================
   48   make dropped-layout, dropped-timing and      1.3 min    19 spares used, 47 nets changed, no router
        dropped-images on release 2.1's final                   violation outside the branches; new paths
        database, 8 threads                                     and hops all positive (Table 5)
   49   signoff run --only frozen,slack              4 min      frozen 11 of 11, base_layers and V4 to M7
                                                                0 changes; setup +20.2 ps SS, hold +5.5 ps FF
   50   signoff run --only equiv,structure           1.7 min    9,827 of 9,827 registers proved, the flag
                                                                among them; points.txt empty
   51   signoff run --only of every layout, timing   14 min     20 passed; goals failed only because the
        and power check, 8 threads                              bench, which gives one goal's figure, was
                                                                left out
   52   signoff run --only bench,coverage,mutants    not timed  12 of 12 runs, 100% lines and branches,
        and --only faults, 4 threads                            30 of 30 and 20 of 20 mutants, 6 of 6 faults
   53   the project's own checks on run 48's layout  not timed  every check passes; the two new bad inputs
        and their bad inputs                                    fail with their messages
   54   signoff run --only lock,design,gatesim,      5.5 min    24 of 24 gate-level runs pass
        6 threads
   ==== ============================================ ========== ============================================

1 Mapping onto the spares
=========================

The plan (flow/eco_dropped_plan.py) reads release 2.1's final netlist and DEF
and finds every existing net from a pin of a named register or port. The D
nets of the 16 u_ring.drop_count flops and of u_ring.ring_out_data[5] are the
nets on those registers' D pins. The term "READ of STATUS at its data word" is
found by function: the plan evaluates every gate whose inputs reach back only
to the decoder's registers (address, opcode, mode, index) and the ports
ring_in_valid and ring_in_first, over all 2^19 values of those bits, and
compares each net with the wanted function. It found::

    read at data word            true     _13091_      AND2x2_ASAP7_75t_L       M1 M2 M3 M4 VIA12 VIA23 VIA34
    read at data word            inverted _13092_      INVx1_ASAP7_75t_L        M1 M2 M3 VIA12 VIA23
    address is STATUS            true     _13100_      AND3x1_ASAP7_75t_L       M1 M2 M3 M4 VIA12 VIA23 VIA34

No net gives the whole term, so one NAND2 joins _13091_ and _13100_. The two
cones then map onto the mix as follows, counted before any cluster was chosen:

* the flag's next state, an OR over the 16 D nets: eight NOR2, four NAND2,
  two NOR2 and one NAND2 in four levels
* ring_out_data[5]'s next state, the 2.1 next state OR (read of STATUS AND
  dropped): OAI21(NAND2(read, STATUS address), flag QN, INV(2.1 next state))
* the flag register, a spare SDFHx1, whose D takes the OR and whose QN, the
  inverted flag, feeds the OAI21

That is 10 NOR2, 6 NAND2, 1 INV, 1 OAI21 and 1 scan flop. A cluster holds two
NOR2 and two NAND2, so an AOI21 or AOI22 with its A inputs joined serves as a
NOR2 and an OAI21 with its A inputs joined as a NAND2. Clusters were taken by
their distance from the centre of the drop_count flops and ring_out_data[5]
(19.43, 16.28 um) until their cells covered the count: t00 at 9.13 um, t10 at
23.82 um and t01 at 29.36 um. The chain-7 neighbours chosen below lie 2.5
and 2.8 um from that centre and leave the order unchanged. Each gate then took the
nearest free spare of its kind to the pins that it reads and drives, the
output cone first. Table 2 gives the spares used.

.. table:: Table 2. Spares used, run 48

   ======= ================================================= ===================================================
   Cluster Spares                                            Function
   ======= ================================================= ===================================================
   t00     nor0, nor1, aoi21, aoi22                          NOR2 of the flag's OR, level 1
   t00     nand1                                             NAND2 of the flag's OR, level 2
   t00     nand0, inv0, oai21                                read of STATUS, old bit 5 inverted, new bit 5
   t00     dff1                                              the flag register, in chain 7
   t10     nor0, nor1, aoi22                                 NOR2 of the flag's OR, level 1
   t10     nand0, nand1, oai21                               NAND2 of the flag's OR, level 2
   t10     aoi21                                             NOR2 of the flag's OR, level 3
   t01     nor1                                              NOR2 of the flag's OR, level 1
   t01     nor0                                              NOR2 of the flag's OR, level 3
   t01     nand0                                             NAND2 of the flag's OR, level 4
   ======= ================================================= ===================================================

The flag register is spare_t00_dff1. The plan searched chain 7 for two
consecutive flops on one leaf of ring_clk that no clock gate feeds, with the
same scan enable net, joined by a bare wire, and with that scan output net
wholly on M1 to M4, and took the pair nearest the cluster's flops::

    Flag flop spare_t00_dff1 links chain 7 between positions 118 and 119:
      u_ring.mode[0]$_DFFE_PP_ QN _09492_ (M1 M2 M3 M4 VIA12 VIA23 VIA34)
      u_ring.mode[1]$_DFFE_PP_ SI, 13.50 um from the flop to both
      clock clknet_leaf_1_ring_clk (M1 M2 M3 M4 M5 VIA12 VIA23 VIA34 VIA45), scan enable net1000 (M1 M2 M3 M4 M5 VIA12 VIA23 VIA34 VIA45)

Chain 7 then holds 257 flops, and the plan writes release 2.2's chain report
with the flag flop at position 119.

2 ECO stage
===========

Every ring_clk leaf that is wholly on M1 to M4 (leaves 0 and 4) has its
neighbours' scan enable net on M5 or above, and every scan enable net of the
ring logic but one (net1001, on leaf 3, whose clock leaf has M5) reaches M5.
No pair of chain-7 flops has its clock leaf and scan enable both below M5, so
rerouting them from scratch would change held layers. The stage therefore
reroutes only the nets that lose a pin, which must lie wholly on M1 to M4, and
keeps the wires of the nets that only gain pins, giving each a branch from its
nearest old pin to its new ones:

* 8 nets lose a pin and are routed again: _13157_ (ring_out_data[5]'s old
  D net), _09492_ (the scan output of u_ring.mode[0]) and the six tie nets of
  the three clusters.
* 20 nets gain pins and get a branch: the 16 drop_count D nets, _13091_,
  _13100_, the leaf clknet_leaf_1_ring_clk and the scan enable net1000.
* 19 nets are new.

The stage has three steps. flow/eco_dropped.tcl makes the connections on
release 2.1's final database, lifting and setting the spares' dont_touch
around them, destroys the wires of the 8 rerouted nets and writes the patched
DEF. flow/eco_dropped_route.tcl reads that DEF in a scratch session, moves the
new pins of each branched net and its nearest old pin onto a branch net of
their own, makes every other net special with its shapes as special wires
(56,598 nets, 1,038,546 shapes), and routes the 47 nets on M2 to M4 (global
route 0.3 s, detailed route 6.7 s). flow/eco_splice.py then replaces the
rerouted and new nets in the patched DEF by their routed copies and adds each
branch's wires to its net, and flow/eco_dropped_load.tcl reads the result
back, sets the spares' dont_touch again and writes the routed database, which
release 2.1's finish stage takes unchanged.

The router counted 51 violations, each between a branch and its own net's
held wires: shorts where the branch lands on the old pin or wire, spacing and
minimum area there. In the layout they are one net, and the stage counts them
apart and fails on any other. The sign-off DRC on the GDS found 0 violations
(run 51).

Table 3 gives the nets by kind, and the record eco_nets.txt of the stage
each net with its layers. The longest new net is eco_dropped_or3_0, 53.87 um,
from t10 to t01.

.. table:: Table 3. Changed nets, run 48

   ============ ===== ==================== ===================================================
   Kind         Nets  Wire                 Layers of the new wires
   ============ ===== ==================== ===================================================
   new          19    353.5 um in all      M2, M3, M4 and V1 to V3; 0.05 to 53.87 um each
   rerouted     8     1.6 to 14.3 um each  M2, M3, M4 and V1 to V3
   branched     20    new wires only       M2, M3, M4 and V1 to V3; the old wires, M5 and V4
                                           of the leaf and the scan enable net included, stay
   ============ ===== ==================== ===================================================

3 Sign-off
==========

The frozen check compared release 2.2's final DEF with release 2.1's (run
49, and again in runs 51 and 57)::

    PASS  frozen       11 of 11 items passed
            pass base_layers: 0 changes
            pass ports: 0 changes
            pass pins: 0 changes
            pass pin_order: 0 changes
            pass outline: 0 changes
            pass layer/V4: 0 changes
            pass layer/M5: 0 changes
            ...
            pass layer/M7: 0 changes
    figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=47

Equivalence proved the ECO's netlist equal to release 2.2's synthesized
netlist, register by register (run 50)::

    pass registers: 9827 of 9827 registers' next states proved equal to the synthesised netlist

The checker paired spare_t00_dff1 with the synthesized register
u_ring.dropped$_DFF_P_ by itself, and points.txt lists nothing, so the spare
kept its name.

Table 4 compares the clk domain's figures with release 2.1's. They are equal
to 0.1 ps: the touched nets are in the ring domain,
and their neighbours' parasitics moved hold by 0.02 ps.

.. table:: Table 4. Release 2.1 and 2.2, sign-off figures

   ===================================== ===================== =====================
   Figure                                2.1 (run 47)          2.2 (run 51)
   ===================================== ===================== =====================
   setup slack, func, SS                 +20.173 ps            +20.173 ps
   hold slack, FF                        +5.436 ps             +5.456 ps
   timed endpoints                       43,516                43,520
   wire length                           351,110 um            351,780 um
   power on the workload                 47.045 mW             47.046 mW
   IR drop, worst rail                   2.42%                 2.42%
   placed cells, cell area               52,379, 7,963.2 um2   52,379, 7,963.2 um2
   DRC violations                        0                     0
   ===================================== ===================== =====================

Table 5 gives the new paths and scan hops, from the layout tool's timer on the
final database with each corner's SPEF read for its own corner (make
dropped-timing, run 48). No delay cell was needed.

.. table:: Table 5. New paths and scan hops, run 48

   ================================ ====== ============ ===========
   Path                             Mode   Setup SS     Hold FF
   ================================ ====== ============ ===========
   drop_count next state to flag D  func   +4,796.6 ps  +88.6 ps
   flag QN to ring_out_data[5] D    func   +9,833.2 ps  +27.3 ps
   other paths to ring_out_data[5]  func   +5,506.4 ps  +27.3 ps
   u_ring.mode[0] QN to flag SI     shift  +4,870.7 ps  +17.5 ps
   flag QN to u_ring.mode[1] SI     shift  +4,880.0 ps  +14.6 ps
   ================================ ====== ============ ===========

4 Own checks and bench
======================

The spare inventory took the ECO's list of used spares (run 53)::

    check_spares: final.odb, 495 spares listed in 33 clusters, 495 found
    check_spares: PASS every listed spare in place, of its cell and fixed, 19 used spares on their listed nets and loaded, the others tied and unloaded
    spares_used_tied: the inventory check fails with 'is left on tie net spare_', as it must
    scan_spare_unreported: the scan-report check fails with 'FAIL chain 7: 257 flops in the netlist, 256 in the report', as it must

The scan shift simulation ran through every chain of the routed netlist with
the new chain order, and counted the flag flop as functional::

    7  ring_clk     257    257      58         0  inverted     u_ring.command_data[38]$_SDFF_PP0_ .. u_ring.command_data[21]$_SDFF_PP0_
    scan_shift: 65 unused spare flops on no chain, as allowed
    scan_shift: PASS, 8 chains shift exactly their traced length

The longest chain holds 1,368 flops, so a full load still takes 1,368 cycles.
The clock check found 193.3 ps of insertion and 30.7 ps of skew at FF and
293.6 ps and 49.2 ps at SS, as in release 2.1, and the SLVT share is 18.31%.
The stack, supply source and hand-off checks pass, and the hand-off spare list
marks the 19 used spares with their function. The bench passed its twelve runs
at 0.833 ns, with 100% of lines and branches, 30 of 30 mutants and 20 of 20 in
the control logic, and each of the six faults of the new logic failed it (run
52). The draw of mutants put none in the flag's logic, so the faults alone
test it. The four-state runs passed at RTL, and the 24 gate-level runs on the
ECO's netlist passed (run 54).

5 Pictures
==========

dropped_1200_before.png and dropped_1200_after.png show release 2.1's and
release 2.2's cells and signal wires around clusters t00, t10 and t01, with
the used spares outlined (make dropped-images), reduced to 800 pixels. Cluster
t00 is at the lower left, t10 at the lower right and t01 at the upper left.

.. image:: dropped_1200_after.png
   :width: 600

6 Release
=========

Table 6 gives the release runs, at the release commit of release 2.2, each
with 8 threads.

.. table:: Table 6. Release runs

   ==== ============================================ ========== ============================================
   Run  Content                                      Wall time  Outcome
   ==== ============================================ ========== ============================================
   55   make ci in a clean clone, empty HOME,        37.1 min   passed; the ECO, its timing report and its
        beside run 56                                           checks gave the figures of runs 48 and 53
   56   make signoff in a fresh clone beside the     180 min    every step passed; SIGNOFF PASS for all
        locked copy, empty HOME and build folder                five; rows of 1.0 to 2.1 unchanged
   57   signoff run ... grd_engine_1200_dropped      23.8 min   SIGNOFF PASS, 31 passed, lock and record
        .toml --release on run 56's build                       (16 of 16) passing
   ==== ============================================ ========== ============================================

Run 56 ended::

    SIGNOFF PASS grd_engine_1200_spares: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS grd_engine_1200_dropped: 30 passed; not applicable: antenna, rebuilt, levels, record
    make signoff: every step passed

The final DEFs of releases 1.0, 1.1, 2.0, 2.1 and 2.2 in run 56 were byte
for byte those of the working build, and its runs/signoff.csv differed from
the committed one only by release 2.2's 14 new rows. Run 57 ended::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS grd_engine_1200_dropped: 31 passed; not applicable: antenna, rebuilt, levels

make ci took 37 min 8 s, over its aim of 20 minutes, since it now lays out
release 2.1 to its final database for release 2.2's ECO.

7 Not done and weaknesses
=========================

* The branches are routed against their own nets' held wires as another
  net's, and the router's findings there are counted apart by the stage. The
  sign-off DRC on the merged layout is the check of those spots.
* The greedy choice of spares gives long nets between clusters. Four new nets
  run 51 to 54 um from t10 to t01 and back, in the ring domain at 10 ns.
* No mutant of the random draw falls in the flag's logic. Six deliberate
  faults test it.
* make ci took 37 min 8 s (run 55), over its aim of 20 minutes.
* The new paths' figures in Table 5 come from the layout tool's timer; the
  sign-off command gives the worst path of each mode and corner only.
