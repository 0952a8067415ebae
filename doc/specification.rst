.. ============================================================================
.. specification.rst - function, architecture and budgets of grd_engine
.. ============================================================================

===============================
Trierarch-GRD specification
===============================

1 Design
========

Trierarch-GRD is the gridding engine of an MRI reconstruction accelerator. It
takes a presorted stream of non-Cartesian k-space samples (3D radial or
stack-of-spirals) and spreads each one, weighted by a separable 4 x 4 x 4 kernel,
onto a Cartesian tile of 16 x 16 points in x and y that is swept plane by plane
along z. Finished planes leave on a 512-bit stream. The chip carries eight
engines, chained by a configuration ring.

The top module and the sign-off level are both ``grd_engine``. The block is
closed flat on ASAP7 with the metal stack cut at M7, at 1.0 GHz. Data flows from
west to east, and so does the floorplan. A sample passes the input FIFO, the
kernel evaluator, the L lanes and the lane-to-bank rotation, and is added into
the slab buffer. The retire unit streams each finished plane out of the slab and
clears it. The configuration ring runs on its own clock beside the clock pin.

The ports, the sample and grid formats, the exact arithmetic, the ring packets
and registers, and the outcome of every conflict are given in the Trierarch-GRD
interface description. This document gives the architecture that implements them.

2 Units
=======

Table 1 names the units. Each is one module in one file.

.. table:: Table 1. Units

   ================== ================= ====================================================
   Unit               Module            Function
   ================== ================= ====================================================
   input FIFO         grd_input_fifo    input register at the west pins, first-sample seek,
                                        32 x 92-bit FIFO in two 32x46 macros, registered tready
   kernel evaluator   grd_kernel_eval   splits each coordinate, reads phases p and p+1 of the
                                        four taps for three axes, interpolates, gives 12
                                        weights and the base point
   lanes              grd_lane          L copies; wx * wyz with wyz = wy * wz shared, scales
                                        I and Q, gives 64-bit contributions with bank and address
   slab buffer        grd_slab          lane-to-bank rotation, 16 banks of 128 x 64 with a
                                        read-modify-write unit beside each
   retire             grd_retire        sweep front, drain and stall, reads and clears each
                                        passed plane, two-entry output buffer, drives grid_*
   configuration ring grd_ring          ring stage, packet decode, registers, kernel table
                                        load, crossings to clk
   ================== ================= ====================================================

The memories, clock gates and synchronizers sit behind wrappers:
``grd_sram_slab``, ``grd_sram_ktab``, ``grd_sram_fifo``, ``grd_clock_gate``,
``grd_sync`` and ``grd_reset_sync``.

3 Memories and data path
========================

Table 2 lists the 20 macros. The kit's simulation models for them are missing or
have the wrong ports, so the project carries its own, written from the LEF pins.
A bank model returns a scrambled word for a read of the address being written in
the same cycle, so that a use of such a word is caught by the testbench.

.. table:: Table 2. Macros

   ================ ===== ===================== ============== =================
   Use              Count Macro                 Size (um)      Ports
   ================ ===== ===================== ============== =================
   slab banks       16    fakeregfile_128x64    8.36 x 33.60   1R1W
   kernel table     2     fakeram7_64x28        14.63 x 6.00   single port
   input FIFO       2     fakeregfile_32x46     6.08 x 16.80   1R1W
   ================ ===== ===================== ============== =================

The macro area is 16 x 280.90 + 2 x 87.78 + 2 x 102.14 = 4,874 um2.

3.1 Kernel table
----------------

The table holds 64 phases x 4 taps of 14-bit signed weights. Table macro 0 holds
taps 0 and 1 and table macro 1 holds taps 2 and 3, at the address of the phase,
with the lower tap in bits [13:0] and the higher in [27:14]. One read of both
macros gives all four taps of one phase. The evaluator reads phases p and p + 1
for each of the three axes, six reads a sample. At p = 63 it reads phase 0 and
rotates the taps by one place, so that tap k interpolates toward tap k - 1 of
phase 0 and tap 0 toward tap 3 of phase 0. Because the host loads T[k][p] with
the kernel at distance 1 + p/64 - k, and the kernel is symmetric, this is the
kernel at the exact distance, including 2 for tap 0. The kernel need not be zero
at a distance of 2.

The peak rate leaves 64/L cycles a sample for the six reads, so L is at most 8.
The table is written only while the engine is stopped, so a table write never
meets an evaluator read.

3.2 Slab banks
--------------

A grid point (x, y) of plane z is held in bank 4 (y mod 4) + (x mod 4) at word
address {z mod 8, y div 4, x div 4}, with I in bits [31:0] and Q in bits [63:32].
Eight plane slots of 256 points fill the 16 banks of 128 words.

In each cycle the lanes cover L points of the 64-point footprint: four x offsets
by L/4 y offsets at L = 4 and 8, and half a row (two x offsets) at L = 2. The x
offsets of one cycle are consecutive, and so are the y offsets, so one cycle's
lanes always hit distinct banks. Each contribution carries its own bank index,
and the rotation steers it by that index to the bank's read-modify-write unit.
At L = 4 and 8 the rotation is fixed for a whole sample, and at L = 2 it changes
between the two halves of a row. The rotation carries L x 64 bits, registered at
both ends. Read data stays inside each bank's read-modify-write unit, so the
accumulate loop never crosses the rotation.

3.3 Read-modify-write and forwarding
------------------------------------

Each bank's read-modify-write unit issues the read at edge t, registers the read
data at t + 1 and registers the sum at t + 2. The sum register drives the macro's
write port, and the macro captures the write at t + 3, three cycles against a
limit of five. The add and its forwarding mux sit in one cycle.

A later access to the same word at distance d cycles reads stale data for d = 1
and 2, and an undefined word for d = 3, when its read meets the write. The
forwarding mux therefore chooses, by address match, the newest of the sum
register (d = 1), a first copy of it loaded at t + 3 (d = 2) and a second copy
loaded at t + 4 (d = 3). From d = 4 on, the read sees the written word. The
design never uses the data of a same-address read during a write. A register
added at the macro pins would move the write to t + 4, and forwarding would then
have to reach distance 4. Repeated hits cost no cycles, because forwarding covers
every distance, and the pipeline of a bank never stalls.

3.4 Plane slots and retire
--------------------------

The retire unit tracks the sweep front F, the highest integer z accepted in the
tile. A sample at integer z touches planes z - 1 to z + 2 and arrives at most
four planes late, so the slab holds planes F - 5 to F + 2 in its eight slots
(plane p in slot p mod 8). Plane p is passed once F >= p + 6, or when the tile's
last sample has been accepted. A sample never touches a passed plane, since a
sample that is not late touches only planes above F - 6.

Retiring starts as soon as a plane is passed. For each retire, the sample that
advanced F is held, gridding stalls, the read-modify-write pipelines drain
(four cycles), and the unit then reads eight banks per beat for 32 beats and
writes zeros behind the reads. The eight points of a beat (four in x, two in y)
lie in eight distinct banks, and two consecutive beats in one bank group read
different words, so the zero write never meets a read of its own word. A new
plane is never touched before the plane it replaces has left. Every plane from
the configured first to the configured last plane leaves exactly once, in order,
and planes that no sample touched leave as zeros.

The output buffer has two entries, an output register that drives grid_tdata
and a skid register behind it. The raw grid_tready steers it in the same cycle,
but reaches only the two valid flops and the clock-gate enables of the two data
registers, which leaves about 390 ps after the 550 ps input delay. A pointer
buffer with a mux in front of grid_tdata was first planned, and the mux missed
the 420 ps output budget in synthesis, so the data path has no mux after the
output register. The retire reads are paced by the registered skid-valid flag,
and a read beat that cannot move on is held in the slab macros' output
registers, which keep their data while the read enable is low. A gridding
sample waits until the last retire beat has left those registers.

3.5 Pipeline
------------

Table 3 gives the pipeline of one sample, from the edge A at which the input
register takes it. C is 64/L, the number of cycles that the lanes spend on one
sample (8 at L = 8). S is the edge at which the kernel evaluator starts the
sample, and E the edge at which the footprint walk starts.

.. table:: Table 3. Pipeline

   ========== ==================================================================
   Edge       Register or event
   ========== ==================================================================
   A          input register at the pins, with the seek and tile state
   A + 1      FIFO macro write
   A + 2      FIFO read; the macro's output register holds the FIFO head
   S >= A + 3 evaluator takes the coordinate fields and fractions
   S + 1 to 6 table address: x p, x p + 1, y p, y p + 1, z p, z p + 1
   S + 2 to 7 table macro reads
   S + 3 to 8 phase-p taps, then the difference to phase p + 1 (rotated at p = 63)
   S + 5 to 9 interpolated x, y and z weights; the entry is full after S + 9
   E >= S+10  sweep front and pass check; the footprint walk starts
   E + 1      wy * wz partial products, wx select, point steering, I and Q
   E + 2      wyz
   E + 3      wx * wyz partial products, in each lane
   E + 4      w, and the lane-side point register
   E + 5      bank request register (bank side of the rotation)
   E + 6      read issued; cI and cQ (lane side of the rotation)
   E + 7      read data, contribution and forwarding selects
   E + 8      sum register (4:1 forwarding mux and 32-bit add)
   E + 9      macro captures the write; first copy of the sum
   E + 10     second copy of the sum
   ========== ==================================================================

A new evaluator start is allowed every six cycles, and two result entries let
it run one sample ahead of the lanes. The footprint walk issues L points a cycle
for C cycles. From acceptance to the first bank write takes 22 edges when the
pipeline is empty. The forwarding selects are computed one stage ahead of the
add. At distance 3 the bank read is suppressed, since its word is forwarded, so
no same-address read during a write is ever issued. The first retire read
follows the last walk cycle of the sample before it by nine edges (the drain).
A plane passed at edge X gives its first grid beat at X + 3, and each further
plane of a run of passed planes costs 33 cycles. A plane costs the lanes about
41 cycles in all.

Late samples skip the lanes and do not move the sweep front.

4 Clocks, resets and modes
==========================

4.1 Clocks
----------

Table 4 gives the clocks in each mode. Uncertainty is 30 ps for setup and 10 ps
for hold in every mode.

.. table:: Table 4. Clocks

   ========== ===================================== ===========
   Clock      func                                  shift
   ========== ===================================== ===========
   clk        1.0 ns                                5.0 ns
   ring_clk   10.0 ns, asynchronous to clk          5.0 ns
   ========== ===================================== ===========

4.2 Crossings
-------------

Every signal that crosses between clk and ring_clk passes a two-flop
synchronizer behind ``grd_sync``, or is data held stable by a handshake whose
control passes one. Table 5 lists them.

.. table:: Table 5. Crossings

   ======================= ================= ===============================================
   Signal                  Direction         Scheme
   ======================= ================= ===============================================
   command request         ring_clk to clk   four-phase request, synchronized
   command data            ring_clk to clk   held stable while the request is high
   command acknowledge     clk to ring_clk   synchronized
   snapshot request        ring_clk to clk   toggle, synchronized
   snapshot data           clk to ring_clk   held stable from acknowledge to next request
   snapshot acknowledge    clk to ring_clk   toggle, synchronized
   rst_n                   to ring_clk       synchronized as a signal, for CLK_RESET
   ======================= ================= ===============================================

The clk side carries out a command when its synchronized request is high and its
acknowledge is low, but only after it has seen the request low once since its own
reset. A command that was pending when rst_n came is therefore never carried out
after the reset. The command data registers in the ring domain have no reset, so
a ring reset that drops the request leaves the data stable while the clk side may
still see the request. The snapshot handshake is a toggle pair that recovers from
a reset on either side by capturing once more.

Two outcomes of the interface description depend on where a ring_clk edge falls
against clk: a TABLE write cut by rst_n, and a stop that meets a sample_tlast
beat. Both are decided in the clk domain alone. The ring domain takes the status
word at a ring_clk edge and raises the command request there. Its own copy of
rst_n is two ring_clk edges old, so it answers OK to every rst_n that falls less
than 20 ns before that edge and takes no part in the race. In the clk domain the
first stage of the command request synchronizer in ``grd_control`` and the first
stage of the rst_n synchronizer in ``grd_reset_sync`` sample at the same clk
edges. The table write goes ahead when the request is first seen high at an
earlier clk edge than rst_n is first seen low, and is dropped when rst_n is
first seen at the same edge or before. The write is one clk-domain enable over
taps held stable by the handshake, and a first stage that goes metastable
resolves to one edge or the next, so the table entry takes all four taps or
none. The phase of ring_clk only decides which clk edge follows the status
word's edge. It moves the rst_n time at which the outcome changes, which lies at
that clk edge and so less than one clk period after the status word's edge, but
it cannot change the two outcomes or add a third.

A stop reaches the run state two clk edges after the first clk edge that sees
its request. The tile boundary is then decided by the clk cycle of the
sample_tlast beat, which is in the clk domain too. Counted in clk cycles from
the first clk edge after the status word's edge, the cycle in which stop and
tlast meet is the same at every phase. The acknowledge and snapshot crossings
end the command's busy time and return status, and decide neither outcome.
Section 10.2 gives both sweeps at four phases.

4.3 Resets
----------

Each domain has its own reset port. Both assertion and release pass a two-stage
synchronizer behind ``grd_reset_sync``, which gives an early reset from its
second stage and the main reset one register later. Every flop that needs a
reset takes it synchronously from the main reset. No flop then needs an
asynchronous reset, so every flop can be a scan flop (no ASAP7 scan flop has
one). sample_tready takes the early reset too, so it falls one edge before the
logic behind it. The behaviour of each reset alone is given in the interface
description, section 6. rst_n must be held low for at least 20 ns so that the
ring domain sees it.

4.4 Run state
-------------

The clk domain is in one of four states. After rst_n it sweeps the slab to zero
(128 cycles) and is then stopped. A start takes the configuration (the plane
range) from the ring and runs tiles back to back. A stop request makes the run
end at the next tile boundary. STATUS.running clears, and the engine is stopped
again, once the last plane of that tile has left on the grid stream and every
sample of the tile has been processed. While stopped, sample_tready is low, and
only then are table writes and starts accepted.

4.5 Modes and scan
------------------

The modes are ``func`` (scan_en = 0) and ``shift`` (scan_en = 1). Capture runs
at the functional clocks and is timed by ``func``. No other mode is planned.

Scan is full scan in eight chains. Chains 0 to 6 hold clk flops and chain 7
holds ring_clk flops, so no chain mixes clocks and no lock-up latch is needed.
No chain ends on the first stage of a synchronizer. Flops are swapped for scan
flops after the floorplan and stitched by location after global placement.
Clock gates are ASAP7 ICG cells behind ``grd_clock_gate``, with scan_en on the
test enable. scan_en also holds the macros' read and write enables off during
shift.

5 Size
======

L is the parameter LANES, one of 2, 4 and 8, since the banking and the 64/L
cycle count need a power of two. Every unit and every macro is at full size at
any L. The first synthesis counts cells at L = 4, and L is then set to the value
that comes nearest 50,000 placed cells, counting the scan, hold and clock buffers
that placement adds (20 to 30% on ASAP7, with about 1,470 driven macro inputs
that each need hold buffers). The first synthesis gave about 31,000 cells at
L = 4 and 38,000 at L = 8, and the routed layout at L = 4 held about 42,000
standard cells, so L = 8 comes nearest 50,000 placed cells and is the value of
this release. The counts and the decision are recorded in the run records.

Starting utilization is the cell area of the netlist that enters placement (scan
flops and taps included) plus the macro area, over the core area. The target is
52%, on a core twice as wide as it is high.

6 Floorplan
===========

The die is a 2:1 rectangle, with the long side along the west-to-east data
flow.

* West band. The sample pins sit at the middle of the west edge, with the input
  registers at the pins. The two FIFO macros and the kernel evaluator with its
  two table macros follow.
* Centre band. The lanes and their multipliers, and the start of the rotation.
* East band. The 16 slab macros stand in two rows of eight, one along the north
  edge and one along the south edge, with narrow channels on their pin sides for
  the input registers and hold buffers. The 16 read-modify-write units and the
  rotation fill the band between the rows. The retire column sits at the east
  edge beside the grid pins.
* South edge, west end. clk at the southwest corner, where the chip's clock
  spine ends, with rst_n, ring_clk, ring_rst_n and the ring pins beside it, and
  the ring logic just inside.
* North edge. Scan pins.

Macros keep R0 or MY, since their pins are on M4 along one side. They sit on the
manufacturing grid with halos for pin access and room for about five hold buffers
at each input. Pins on the west and east edges use M4 and M6, and pins on the
north and south edges use M5 and M7.

7 Power grid
============

The power grid has M1 and M2 follow-pin rails, M5 vertical straps, M6
horizontal straps and M7 vertical straps, which are the block's supply pins.
Macros join through M5 and M6 over their M4 pins. The chip's M7 grid meets the
block's M7 straps at the north and south edges, so the IR analysis feeds the grid
at those strap ends and not along whole straps. The strap pitch on M6 and M7
leaves tracks for the clock trunk.

The kit's macro views carry placeholder clock energies (1.345 pJ an edge, over
5 mW for a slab macro at 1 GHz). The views used for power are derived from them
at build time with the internal and leakage power removed, so that the macros
draw exactly 1.5 mW (slab) and 0.5 mW (others) at full load, 26 mW in all.
Timing arcs and pins are unchanged. Power and IR drop are taken at SS, like every
other target.

Every macro and its halo cut the follow-pin rails, so the channels between
the slab macros, between the FIFO and table macros, and the strips between a
macro and the core edge carry short rail segments. The power grid script
places a via stack from M2 to M5 wherever an M5 strap crosses a rail and the
stack's M2 pad fits on it. Between two stacks of one segment no point of a
rail is then farther than 2.7 um (half the M5 pitch) from a stack, as in the
open core, but the farthest point of a cut segment is its end, up to 5.5 um
from a stack, and a channel of 10.5 um can hold a single stack. In release
2.1 (and release 2.2, which keeps its grid) 102 of the 126 VDD rails and 120
of the 128 VSS rails in the channels between slab banks 10 and 11 and
between banks 2 and 3 have one stack, because the stack of the strap 0.1 um
inside the channel edge would overhang the rail end by 2 nm and is left out.
Release 2.0 has the same grid stage, and its routed DEF was not read.
Release 3.0 has at least two stacks on 95% of its channel rails. Table 6 gives
the cut segments of both releases by stack count and by the largest distance
to a stack (make rail-channels, run 68).

.. table:: Table 6. Cut rail segments by stacks from M5 and by the farthest point, run 68

   ================================ ============ ============ ============ ============
   Figure                           2.1, VDD     2.1, VSS     3.0, VDD     3.0, VSS
   ================================ ============ ============ ============ ============
   channel segments                 530          539          542          553
   with one stack                   128          147          26           27
   with two or more stacks          402          392          516          526
   farthest point over 5.4 um       102          0            0            105
   largest distance to a stack      5.50 um      5.32 um      5.19 um      5.48 um
   edge segments (macro to core)    384          390          360          362
   with one stack                   66           67           66           67
   largest distance to a stack      5.24 um      5.53 um      5.12 um      5.11 um
   ================================ ============ ============ ============ ============

No released layout changes for this. In a new layout the power grid script
will place a stack within 0.5 um of each end of every cut rail segment, and
will lengthen the rail or add a short M5 strap inside the channel edge where
no strap crosses there, so that no point of a channel rail is farther from a
stack than in the open core.

8 Clock tree
============

The clock has a root buffer at the pin and a trunk with a non-default rule
(double width and spacing) on M6 and M7 from the southwest corner to the die
centre. An H-tree takes it to eight taps, and the tree builder works below the
taps. Clock buffers and gates are SLVT. The macro clock pins are taken off
before the tree is built and hung on the register tree at their nearest tap,
because the tree builder otherwise gives macros a tree of their own. The gated
branches are balanced against the free ones after the tree is built. The
estimate is 100 ps for the trunk, 60 ps for the H-tree and 160 ps below the taps,
320 ps against the 350 ps limit. Skew is measured over every clk sink, the 38
macro clock pins included.

9 Budgets
=========

Table 7 gives the budgets at SS (0.63 V, 100 C) with 5% OCV. The macros have
typical-only views, so their figures carry a 10% derate and are estimates.

.. table:: Table 7. Budgets

   ============================== ============================================================
   Item                           Budget
   ============================== ============================================================
   sample_* pin to input register 1000 - 450 - 30 = 520 ps, setup and wire included
   sample_tready register to pin  1000 - 450 - 30 = 520 ps, clock-to-output included
   output register to grid_* pin  1000 - 550 - 30 = 420 ps, clock-to-output included
   grid_tready pin to buffer flop 1000 - 550 - 30 = 420 ps, about 390 ps after setup
   slab macro read to register    240 ps clock-to-output (218 ps + 10%), at most 650 ps after
   add and forwarding mux         one cycle, 32-bit add and 4:1 mux
   register to macro input        55 ps setup and 55 ps hold
   lanes to banks                 registered at both ends, one cycle across about 110 um
   ring ports                     4 ns of 10 ns each way, 5.97 ns left inside
   clk insertion and skew         at most 350 ps and 80 ps
   static IR drop                 3% of 0.63 V = 18.9 mV per rail, with 26 mW of macro power
   SLVT cells                     at most 25% of cells
   ============================== ============================================================

Both directions of an interface take its figure. Inputs are driven by
BUFx4_ASAP7_75t_L. The grid stream drives 10 fF and every other output 4 fF.

The peak rate is L/64 samples a cycle. Retiring a plane costs about 40 cycles
(32 beats and the drain). At 80% of peak a tile therefore needs at least
4 x 40 / 16 = 10 samples a plane at L = 4, and 20 at L = 8.

The block is one level, closed flat, so the IR-drop limit of 3% is the block's
own share. The chip's M7 grid up to the strap ends takes its own share of the
chip's budget.

10 Verification
===============

The reference model is bit-exact and comes from this document and the interface
description. The testbench is self-checking, drives only the ports and checks
every grid beat against the model. Its runs are listed in Table 8, where a run
appears once more for each reset or conflict case that it checks. Rows marked
1.1 are checks of the testbench of release 1.1, and their cases a to h are
those of section 13. Rows marked 2.2 are checks of the testbench of release
2.2 (section 16).

.. table:: Table 8. Testbench runs

   =============== ===========================================================================
   Run             Content
   =============== ===========================================================================
   workload        sustained stack-of-spirals (section 10.1), source always valid, sink
                   always ready; prints FIGURE sample_rate_pct
   radial          3D radial spokes, sorted by z, many repeated hits near the centre
   hazard          repeated hits at distances 1 to 6 cycles for each point order and x0 mod 4
   late            samples four planes late (kept) and five late (dropped), tlast on a late one
   edges           points around the tile edges and the plane range ends, final tile with no
                   later sample, first plane above last plane, tiles back to back
   edges           stop swept in clk cycles across a held-back sample_tlast beat: the beat is
                   taken, planes as the model, sample_tready low after its fall, STATUS.running
                   clears; falls 1 cycle and more cycles after the beat at adjacent offsets, at
                   each of four ring_clk phases (section 10.2)
   backpressure    grid_tready toggling every cycle and in random bursts
   ring            refused writes and starts during a run, stop and restart, wrong-length and
                   unknown packets, a packet cut short by one of unknown opcode (two drops),
                   forwarding, every register, BUSY, the first-sample seek
   reset_clk       rst_n at each phase of a transfer and while a grid beat waits, commands
                   during the reset, accesses in the first cycle after it, stale source beats
   reset_clk       rst_n released with the ring idle, a sample beat offered and grid_tready
                   high in the first clk cycle after the release
   reset_clk       TABLE write cut by rst_n, swept in steps of half a clk cycle across the edge
                   that takes its status word: answered OK, then a probe tile finds the old or all four
                   new taps of the phase; at each of four ring_clk phases (section 10.2) both
                   outcomes are seen, the old taps at the earlier offsets; CLK_RESET during
                   the reset, other phases unchanged
   reset_clk       rst_n released while a TABLE passes on the ring (answered BUSY), with the
                   probe tile offered and grid_tready high in the first clk cycle after it
   reset_ring      ring_rst_n released at every word position, here and upstream
   reset_ring      ring_rst_n released with a packet word in the first ring_clk cycle after
                   it, with the clk domain stopped
   reset_ring      the same releases during a run, with samples and grid beats flowing
   random          random tiles, coordinates, plane ranges and backpressure (seeds 1 and 2)
   counters        SEEK_COUNT and LATE_COUNT past 0xFFFF in one run, DROP_COUNT from 0xFFFC
                   by two drops at a time to saturation, with ring_clk at 1 ns for the flood
   ring 1.1        WRITE DROP_COUNT after power-on, after dropped packets and during a run,
                   answered OK with the count before the clear in its data word, and a READ
                   in the next packet returns 0 (case a)
   ring 1.1        WRITE DROP_COUNT with one word after its status word, answered OK with the
                   count, after which DROP_COUNT reads 1 (case b)
   counters 1.1    WRITE DROP_COUNT at 0xFFFF, which returns 0xFFFF and clears, after which
                   one drop reads 1 (case c)
   reset_clk 1.1   WRITE DROP_COUNT with rst_n low, and right behind a stop with the start
                   behind it BUSY, both answered OK with the count and cleared (case d)
   ring 1.1        WRITE DROP_COUNT cut short by a READ and by a header of unknown opcode,
                   with nothing cleared, one and two drops added, and the count in the data
                   word that passed (case e)
   reset_ring 1.1  WRITE DROP_COUNT cut after its header and after its data word by the next
                   header, as an upstream ring_rst_n leaves it, with nothing cleared (case e)
   ring 1.1        WRITE DROP_COUNT with hop 1, whose words pass unchanged while the count
                   stays as it was (case f)
   reset_ring 1.1  ring_rst_n released at every word of a WRITE DROP_COUNT, stopped and
                   running, where the first packet after the release is answered OK with a
                   data word of 0 and a packet cut by the release is not answered (case g)
   ring 1.1        READ of DROP_COUNT, a WRITE cut short and WRITE DROP_COUNT back to back,
                   where the last data word is the READ's value plus the drop and the count
                   then reads 0 (case h)
   every run 2.2   bit 5 of every READ of STATUS against the count that the bench expects,
                   and bits 15:6 as 0, in commands and in scripted packets alike
   ring 2.2        STATUS.dropped set from a count of 0 by a packet too long, one too short,
                   one of unknown opcode and a WRITE cut by an unknown opcode, cleared by
                   every WRITE DROP_COUNT, left set by a WRITE DROP_COUNT with hop 1, and
                   READs of STATUS in the packets next to a drop, a clear and a packet that
                   the READ's header cuts short
   reset_clk 2.2   STATUS.dropped set and cleared with rst_n low, where STATUS reads
                   clk_reset and dropped alone, then set again and still set after the
                   release of that reset and of every later one in the run's reset cases
   reset_ring 2.2  STATUS.dropped set before every ring_rst_n of the release cases and 0
                   after it, also in a READ of STATUS as the first packet after the release
   counters 2.2    STATUS.dropped up to and at saturation, where a READ of STATUS cuts a
                   WRITE short, and 0 after the clear at saturation
   reset_clk 3.2   rst_n falls at mid clk cycle, 2.6 ns to a clk cycle more before ring_clk
                   edge k, with running, ready, stopping or late set; a READ of STATUS with
                   its data word taken at k+2 returns clk_reset and dropped alone, with each
                   flag read in three slots of the copy's refresh (section 19); STATUS at
                   k+3, and CONTROL, LATE_COUNT and SEEK_COUNT at k+2 (CLK_RESET, data 0);
                   the edge of the data word and the lead of the fall are checked
   =============== ===========================================================================

The sign-off command runs twelve runs at most, so the counters run took the
slot of a third random seed, and releases 1.1, 2.2 and 3.2 add their checks
to existing runs.

The workload figure is 100 x samples x (64/L) / cycles, counted from the first
accepted sample to the last grid beat.

10.1 Workload
-------------

The workload is one tile of a stack-of-spirals acquisition, on a grid
oversampled twice. It has 12 planes (PLANES 0 to 11), with stack k at z = k +
0.5. Each stack has four interleaved Archimedean arms about the tile centre
(8.0, 8.0), 2.0 grid units apart across the arms, which is the Nyquist spacing
for a grid oversampled twice. Samples lie every 1.5 grid units along each arm,
out to a radius of 11.5, so that the sampling along the readout is finer than
across it, as in a real spiral readout. Each stack is turned by 0.3 rad from the
one below, and only samples whose footprint touches the tile are sent. This
density is that of a fully sampled spiral stack, neither undersampled nor
oversampled, so the sample count per plane is typical of the product's
acquisitions. The tile holds 1,476 samples, 118 to 126 a plane, against the 20 a
plane that 80% of peak needs at L = 8. I and Q are pseudo-random within +-8191.
The kernel is Kaiser-Bessel, of width 4 with beta = 7.

10.2 Phase of ring_clk
----------------------

In a run without a seed the testbench starts ring_clk 3.3 ns after time zero, so
that at 1 ns it rises 0.8 ns after a rising edge of clk, and both sweeps of
section 4.2 run there first. The reset_clk and edges runs then move ring_clk
later by stretching one of its low phases, to 0.101, 0.35 and 0.6 of a clk
period after clk, and repeat the sweep at each. The first of these is 0.1 of a
period rounded up to the picosecond and one picosecond more, since the
simulator may round a stretched half period of ring_clk by that much. Every
ring_clk edge that decides a case then lies at least 0.1 of a clk cycle from a
clk edge, and so does every rst_n step except at 0.8 ns, where rst_n falls 0.05
of a cycle after a clk edge. At each phase the TABLE sweep must find both
outcomes, the old taps at the earlier offsets, and the stop sweep must find the
1-cycle gap next to a longer one.

Where the ring period is not a whole number of clk periods, ring_clk drifts
against clk by the ring period less the nearest whole number of clk periods
in each ring cycle: 4 ps at 0.833 ns, 0.1 ns at 0.9 ns, and 13 ps at 1 ns for a
seed that sets a ring period of 10.013 ns. A phase set before a sweep has then
moved on by the time a case is decided, by a different amount in each case. In
a sweep, the phase is therefore that of the ring_clk edge that decides each
case, the one that takes the status word of the TABLE or of the stop. The
testbench measures both clock periods from their edges. For each case it
stretches the low phase after the packet's header so that this edge rises at
the sweep's phase. The packet's later edges are not stretched, so each stands
at a fixed phase before that edge, the sweep's phase less the drift of each
ring cycle between them. Each case prints the phase of its deciding edge, and
fails if that edge lies within 0.1 of a clk cycle of a clk edge or more than 2
ps from the phase steered. Where ring_clk drifts, the bench has no phase of its
own. The first sweep then takes the phase that ring_clk shows when it starts,
moved out to 0.1 of a cycle from the nearer clk edge where it lies closer. The
check that follows a stretch expects the set phase moved on by two ring cycles
of drift, within 2 ps.

The TABLE offset is the fall of rst_n after the deciding edge, counted in clk
cycles, so that the sweep covers the same clk cycles at every period. The
predicted change is at the first clk edge after that edge. The stop offset is
counted in clk cycles from the edge before it, which drives the status word
onto ring_in. Its window is six offsets either side of the nearest whole number
of clk cycles in a ring cycle, 4 to 16 at 1 ns and 6 to 18 at 0.833 ns, so the
gap is found with the same offsets to spare at each period. Table 9 gives what
the runs printed at 1 ns (release 1.0) and at 0.833 ns (release 2.0), which was
the same in the two-state and the four-state simulator (make bench and make
bench-four-state) at 1 ns. The four-state simulator keeps the time step of the
testbench's files, 1 ps, which makes each half period of clk 0.417 ns and the
period 0.834 ns. The bench measures it, and ring_clk then drifts -8 ps a ring
cycle. Only the bench's own phases differ there (0.485 ns in the reset_clk run,
0.185 ns in the edges run); the phases set, the outcomes and the offsets are
those of Table 9.

.. table:: Table 9. Sweeps at four ring_clk phases

   ======== ================= ============================ ============ =====================
   clk      ring_clk after    TABLE outcome changes        Predicted    Stop meets tlast
            clk               between (cycles)             change       at offset (window)
   ======== ================= ============================ ============ =====================
   1.0 ns   0.8 ns            -0.25 and 0.25               0.2          12 (4 to 16)
   1.0 ns   0.101 ns          0.75 and 1.25                0.899        12 (4 to 16)
   1.0 ns   0.35 ns           0.25 and 0.75                0.65         12 (4 to 16)
   1.0 ns   0.6 ns            0.25 and 0.75                0.4          12 (4 to 16)
   0.833 ns 0.349, 0.414 ns   0.25 and 0.75                0.581        14 (6 to 18)
   0.833 ns 0.085 ns          0.75 and 1.25                0.898        14 (6 to 18)
   0.833 ns 0.292 ns          0.25 and 0.75                0.650        14 (6 to 18)
   0.833 ns 0.500 ns          0.25 and 0.75                0.400        14 (6 to 18)
   ======== ================= ============================ ============ =====================

At 0.833 ns the bench's own phase is the one that ring_clk showed as each
sweep began, 0.349 ns in the reset_clk run and 0.414 ns in the edges run; the
prediction in the first such row is the TABLE sweep's. The 0.833 ns rows are
those of run 28 (runs/grade_1200.rst), and the 1 ns rows those of run 27 and
run 30.

11 Sign-off
===========

There is one level, ``grd_engine``, closed flat, so flat timing across a
hierarchy does not apply. Each release has its own configuration,
signoff/grd_engine.toml for release 1.0, signoff/grd_engine_drop_clear.toml
for release 1.1 (section 13), signoff/grd_engine_1200.toml for release 2.0
(section 14), signoff/grd_engine_1200_spares.toml for release 2.1 (section
15), signoff/grd_engine_1200_dropped.toml for release 2.2 (section 16) and
signoff/grd_engine_1200_compact.toml for release 3.0 (section 17). The first
two include the same limits and modes, the next three the grade's, release
3.0 the grade's with the die area goal of its smaller slot, and all six
include the same setup of macros, corners and crossings. The sign-off configuration includes the specification's
limits: the clocks by mode, the port budgets, drivers and loads, the planned
cell count, the 3% IR-drop limit, M7 as the top routing and supply layer, the
macros' power with the power corner at SS, and the goal of a sustained workload
at 80% of peak. The technology files for the seven-layer stack are derived from
the installed kit at build time by removing layers and vias only.

The project's own scripts cover what the sign-off command does not measure: a
scan shift simulation through every chain, a four-state simulation in which no
control output is unknown after reset, utilization and outline, insertion delay
and skew over every clk sink at SS and FF, the SLVT share, pin sides, macro
orientation, routing layers, the absence of any M8, M9, V7 or V8 shape in the
GDS and the LEF, and the hand-off constraints read in a plain timing session
at SS, TT and FF. For release 2.1 they also hold the spare cells on every
stage, their reach and their area (section 15), and for release 2.2 the
spares that its ECO uses and the new chain order (section 16). For release
3.0 the floorplan check holds the fixed die and the 63% ceiling, and the spare
checks run on its own stages (section 17). make signoff runs them on the
layout of each release.

12 RTL freeze
=============

The RTL is frozen at L = 8 from the commit that adds this section. A later
change to rtl/ needs a reason from a sign-off report, a review finding or a
failing test, and its commit names that reason. The outline is frozen with the
RTL. The floorplan script builds exactly the rows and sites of Table 10 and
stops if the starting utilization leaves 52% +- 0.5%.

.. table:: Table 10. Frozen outline

   ============ ============ ============= ============= ==========================
   Outline      Width        Height        Area          Rows and sites
   ============ ============ ============= ============= ==========================
   die          216.000 um   108.000 um    23,328.0 um2  core plus 1.08 um a side
   core         213.840 um   105.840 um    22,632.8 um2  392 rows of 3,960 sites
   ============ ============ ============= ============= ==========================

The starting utilization of the frozen netlist was 52.10% on this core. Two
RTL changes followed the freeze. DROP_COUNT now counts two packets for a header
of unknown opcode that cuts a packet short, on a failing bench check, and
STATUS.refused was removed as functionless, on review finding R-6. The netlist
then starts at 52.07%.

13 Release 1.1
==============

Release 1.1 changes one register. A WRITE to DROP_COUNT (ring address 0x04)
clears the count and is answered OK, and its data word leaves on ring_out_data
replaced by the count just before the clear. The host then reads and clears the
count in one packet, and no drop is lost between the two. In release 1.0 the
register is read-only and such a WRITE is answered REFUSED, or CLK_RESET during
a clk reset. The count then clears only with ring_rst_n, which also resets
PLANES and drops the words in flight on the chain.

The clear belongs to the ring domain. It is never BUSY, it is answered OK during
a clk reset as a READ of DROP_COUNT is, and it takes effect when the status word
is taken. The decoder counts a drop only at a header or at a word after a status
word, never between a packet's data word and its status word, so the data word
holds every drop counted before the clear, and a drop counted later starts from
zero. The outcome of each case is given in the interface description, sections
5.3 and 5.4. Table 11 lists the cases that the testbench of release 1.1 checks,
and Table 8 gives the runs that check them.

.. table:: Table 11. Release 1.1 cases

   ==== ============================================================= =================================================
   Case Packet                                                        Outcome
   ==== ============================================================= =================================================
   a    WRITE DROP_COUNT                                              OK, the count in the data word, then a READ
                                                                      returns 0
   b    WRITE DROP_COUNT with one word after its status word          cleared at the status word, then the extra word
                                                                      counts one drop and DROP_COUNT reads 1
   c    WRITE DROP_COUNT at saturation                                0xFFFF in the data word, then 0, and counting
                                                                      starts again from 0
   d    WRITE DROP_COUNT during rst_n, and right after a CONTROL      OK and cleared
        write while the commands behind it are BUSY
   e    WRITE DROP_COUNT cut short by a header before its status word nothing cleared, and the drops counted as in
                                                                      release 1.0
   f    WRITE DROP_COUNT with hop 1                                   the words pass unchanged and the count stays
   g    WRITE DROP_COUNT as the first packet after ring_rst_n         OK and cleared, with a data word of 0
   h    a drop between a READ of DROP_COUNT and a WRITE to it         the drop is in the WRITE's data word
   ==== ============================================================= =================================================

The change is made as an ECO. The RTL, testbench, reference model and scripts of
release 1.0 stay as they are, so that make still rebuilds its layout. The RTL and
testbench changes are patches in eco/, which make eco-sources applies in name
order to a copy of the sources in the build folder. A hunk that does not apply
exactly stops the copy. The ring gains three terms and no flop: the clear in
DROP_COUNT's next state, the OK answer in the status word's next state, and the
count in place of the data word. The reference model holds no ring
behaviour, so it has no patch, and the testbench's own expectations of the ring
(the count that it expects and the handling that it expects of each ring word)
carry the change. The copy is synthesized with the settings of release 1.0 into
a folder of its own. The sign-off configuration of release 1.1,
signoff/grd_engine_drop_clear.toml, includes the same limits, takes its design
from the patched copy and holds the ports, pins, pin order, outline, placement
and clock tree of the 1.0 layout in its frozen table.

make eco-bench and make eco-bench-four-state run the twelve runs of the patched
copy in the two-state and four-state simulators, and every run passes in both.
The longest, counters, takes about 4 s in the two-state simulator against the
40 s allowed a run. The sign-off command's design, bench, coverage and mutants
checks of the release 1.1 configuration pass, with 628 of 628 lines and 226 of
226 branches covered and 30 of 30 mutants caught (20 of 20 in control logic).
The mutants are a random draw, and that run drew none in the logic that the ECO
adds. The configuration therefore lists three deliberate faults of that logic
(no clear, CLK_RESET answered before OK, the data word left unchanged), each a
patch in tests/cases applied on top of the copy, and the sign-off command's
faults check passes only if the bench fails on each. Case g cannot show the
clear itself, because ring_rst_n has already set the count to 0.

The ECO stage, flow/eco_drop_clear.tcl, starts from the final database of
release 1.0. It finds the flops of u_ring.opcode, address, mode, index,
drop_count and ring_out_data and the buffered ring_in_valid and ring_in_first
by name, and adds 63 cells of the LVT library. Fifteen decode a body word of a
WRITE to DROP_COUNT for this engine and split it into the status word and the
data word. Sixteen AND2 cells clear DROP_COUNT's next state on the status word,
and for each bit of ring_out_data a NOR2, NAND2 or inverter and an AOI22 select
the count on the data word and put OK on the status word. Each cell takes the
nearest run of abutting fill cells that is wide enough, around the centre of
the cells that it connects, and only that fill is removed. The nets that gained
or lost a pin lose their wires and are routed again by the incremental global
route and the detailed router, and the finish stage of release 1.0 then fills
the rest of those gaps and writes the database, netlist, parasitics and
abstract. The frozen table of the configuration holds the ports, pins, pin
order, outline, placement and clock tree of release 1.0, and its goals allow
no cell removed or moved and at most 222 cells added, the fan-in cones of the
two changed registers in the patched synthesis (make eco-bound). Run 20 added
63 cells and rerouted 130 nets, with no other cell moved or removed, and both
configurations gave SIGNOFF PASS (runs/eco_drop_clear.rst).

14 Release 2.0
==============

Release 2.0 is the 1.2 GHz speed grade of the engine. It has the function of
release 1.1, a clk period of 0.833 ns, and the die, pins, supply straps and 20
macros of release 1.0, so that the chip can place it where release 1.x sits.
Every other target holds as in section 9: ring_clk at 100 MHz, scan shift at
200 MHz, the uncertainties, 5% OCV, the port budgets in nanoseconds (450 ps at
the sample stream, 550 ps at the grid stream, 4 ns at the ring), clk insertion
of at most 350 ps and skew of at most 80 ps, at most 25% SLVT, the seven-layer
stack and 3% of static IR drop. The macros draw 1.8 mW (slab) and 0.6 mW
(others) at 1.2 GHz. The sign-off configuration signoff/grd_engine_1200.toml
includes the grade's own locked limits and the shared setup, times the func
mode by constraints/grd_engine_1200_func.sdc and the shift mode by the shift
constraints of release 1.0, and holds release 1.0's ports, pins, pin order and
outline in its frozen table.

Table 12 gives the budgets at SS that change with the period.

.. table:: Table 12. Budgets at 0.833 ns, SS

   ============================================ ============ ============
   Item                                         1.0 ns       0.833 ns
   ============================================ ============ ============
   sample_* pins to input registers             520 ps       353 ps
   output registers to grid_* pins              420 ps       253 ps
   grid_tready to every register it loads       420 ps       253 ps
   register to register, uncertainty taken      970 ps       803 ps
   ============================================ ============ ============

The grade is built from the RTL of release 1.1, 1.0's files in rtl/ and the
ring of the patched copy, and changes no unit. Its design file,
build/g1200/design.json, is written by flow/grade_design.py from design.json
with clk at 0.833 ns, that ring and the patched testbench. Synthesis reads the
grade's constraints and builds the logic for 1.2 times the period, 1.0 ns, the
structure of release 1.0, because the outline leaves the netlist about 97 um2
to grow (52.07% of 52.5% starting utilization). Built for 0.833 ns, synthesis
widened adders and products for 157 um2 and started at 52.76%. The flow then
closes the last sixth of the period by sizing and threshold swaps in its
repair, which add nothing to the starting utilization. The grade's netlist
starts at 52.11%. The floorplan places the pins by release 1.0's plan and then
copies every signal pin's layer and shape from release 1.0's floorplan. The
output stage of the retire unit keeps 1.0's structure: raw grid_tready reaches
the valid flops and the clock-gate enables of both 512-bit entries, and no
registered copy of it steers a data register. The accumulate add and its
forwarding mux stay in one cycle, and the read-modify-write keeps its write at
t + 3.

The testbench runs at the grade's period, with a time step of 100 fs so that
each half period of clk is exact. Its runs assumed that 10 ns is a whole number
of clk periods and that the engine does not outrun the ring by much, and three
of them failed at 0.833 ns with any design. The testbench was mended so that it
holds at any clk period (section 10.2): both clock periods are measured, the
phase check allows for the drift, each sweep case is steered at its deciding
edge, the stop window follows the clock ratio, the reset_ring run queues more
tiles when fewer than 200 samples wait, and every wait has a deadline. All
twelve runs then pass at 0.833 ns, the workload at 96.2% of peak, with the gate
runs, coverage (628 of 628 lines, 226 of 226 branches) and mutants (30 of 30,
20 of 20) of the grade's configuration. The lock holds the mended testbench
file and the regenerated patch of release 1.1's testbench, and release 2.0 is
released on them.

make grade-layout builds the grade from synthesis to GDS and views in
build/g1200, make grade-bench and make grade-bench-four-state run its bench in
the two-state and four-state simulators, make bench-probes runs it at 0.9 ns
and at a ring period of 10.013 ns, make check-bench-cases runs the bad inputs
of the testbench's own checks at 1 ns and make grade-check-bench-cases those
that name release 2.0 on its bench at 0.833 ns, make handoff-2.0 builds its
hand-off views, and the grade's own checks are the targets
of release 1.0 with the prefix grade-. make ci runs the grade's lock, design,
bench, coverage and mutant checks, its flow through placement, the equivalence
of its placed netlist, the early sign-off run and its floorplan and scan
checks. The runs/ record of the grade gives its runs and figures.

15 Release 2.1
==============

Release 2.1 is release 2.0 with spare cells in its base layers. A functional
fix found after tape-out can then be made by changing the metal and via masks
alone, with cells that are already placed and tied. Releases 1.0, 1.1 and 2.0
have no spares, so any change to them needs new base masks. They stay signed
off and buildable as they are.

Everything but the spares is release 2.0's. Release 2.1 keeps release 2.0's
RTL with the function of release 1.1, its synthesis and netlist, constraints,
floorplan, power grid, scan insertion and stitching, and global placement, and
starts from release 2.0's globally placed database. It is held to the grade's
locked limits at 0.833 ns. The die, the ports with their pins, layers, places and order, and
the 20 macros are those of release 2.0, so the chip can swap release 2.1 in
where release 2.0 or 1.x sits. The sign-off configuration
signoff/grd_engine_1200_spares.toml includes the grade's locked limits and
holds the ports, pins, pin order and outline of release 2.0's final DEF in its
frozen table.

15.1 Spare stage
----------------

The spare stage runs on the globally placed database after scan stitching, and
repair and legal placement follow on the database that it writes. It finds
every object by query: the masters of the mix among the cells that the design
uses, the free sites from the rows and the fixed cells, and the cells that
grid_tready drives. It runs only in the build folder of release 2.1, so the
stages and results of release 2.0 do not change.

The die is divided into tiles of 27 x 27 um, 8 columns and 4 rows, and a
cluster is placed at the centre of each tile, so that no point of a tile lies
more than 27 um (Manhattan) from its centre. The 32 clusters are named
``t<column><row>`` from the south-west corner, t00 to t73. A 33rd cluster,
tready, is placed at the centre of the cells that grid_tready drives, beside
its buffer tree at the east edge. The retire unit's stream control is the
likeliest site of a fix, and grid_tready into the skid register's clock gate
was release 2.0's worst setup path. While a cell of the global placement lies
more than 28 um from every cluster, the stage adds a cluster ``a<n>`` at the
farthest one. The 28 um is the 30 um reach less 2 um for the moves of repair
and legal placement. No cluster was added, and the farthest cell lay 26.99 um
from a cluster (run 41).

A cluster whose centre falls on a macro or its halo takes the nearest free
sites beside it. In run 41 t60 and t63 moved by up to 7.59 um into the channel
at x = 183 um, t50 and t53 by 6.24 um, t40 and t43 by 4.83 um, t30 and t33 by
3.43 um and t70 and t73 by 0.62 um. Every other cluster moved by less than
1 um.

15.2 Cells and tie-off
----------------------

Each cluster holds the 15 cells of Table 13. Each function takes the size that
the design uses most, and the flops are SDFHx1, the design's own scan flop.
The gates are LVT in clusters t00 to t63 and SLVT in t70 to t73 and tready,
which serve the retire unit's stream control, since a metal-only change cannot
swap a threshold later. The flops and the tie cells are LVT in every cluster.

.. table:: Table 13. Cells of a spare cluster

   ============ ============= ======================== ========================================
   Cells        Cell          Inputs tied to           Use
   ============ ============= ======================== ========================================
   inv0         INVx1         tie_low                  a polarity fix
   inv1         INVx1         tie_high                 a polarity fix
   nand0, nand1 NAND2x1       tie_high                 a missing or extra term
   nor0, nor1   NOR2x1        tie_low                  a missing or extra term
   aoi21        AOI21x1       tie_high                 a term added to a condition in one stage
   oai21        OAI21x1       tie_high                 a term added to a condition in one stage
   aoi22        AOI22x1       tie_high                 a term added to a condition in one stage
   xor          XOR2x1        tie_low                  a compare or a toggle
   buf          BUFx4         tie_low                  drive for a long net of a fix
   dff0, dff1   SDFHx1, LVT   tie_low (D, SI, SE, CLK) a delayed or sticky bit
   tielo        TIELOx1, LVT  none                     drives tie_low, 16 pins
   tiehi        TIEHIx1, LVT  none                     drives tie_high, 15 pins
   ============ ============= ======================== ========================================

Every input of a spare is tied, so that each output is a constant and nothing
floats. The tie-low cell of a cluster drives its net
``spare_<cluster>_tie_low``, which holds the inputs of inv0, nor0, nor1, xor
and buf and the D, SI, SE and CLK pins of both flops, 16 pins in all. The
tie-high cell drives ``spare_<cluster>_tie_high``, which holds the inputs of
inv1, nand0, nand1, aoi21, oai21 and aoi22, 15 pins in all. With their clock
pins tied low the flops add no clock sink and no clock load. Outputs are left
unconnected. The instances are named ``spare_<cluster>_<cell>``, so that a fix
and every check find them by pattern, and the tie nets take names of their own
because nets and instances share one name space in the netlist.

A tie cell drives at most 16 pins, the bound in the spare settings, which the
stage checks as it builds each cluster. The kit's Liberty and the constraints
set no fan-out limit on ASAP7, and the tie cells have no capacitance limit, so
no limit of the layout gives the bound. The layout tool's repair would give
each load a tie cell of its own, and it warns that the spare tie cells hold too
many pins. A tie cell for each of the 31 tied pins of a cluster would take
about 45 um2 more in all and break the bound of 88 um2 (section 15.3).

15.3 Placement and size
-----------------------

Each cell takes the free row site nearest its cluster's target, searching the
rows within 8 um above and below it, the widest cells first so that the flops
sit nearest the target. The cells are fixed. The gates, the tie cells and both
tie nets are dont_touch, so that repair and the later stages neither resize,
remove nor reconnect them. The flops are not dont_touch, because a dont_touch
flop stops the clock tree builder, and the spare checks show after each stage
that none was removed, resized or moved.

The 33 clusters hold 495 cells in 63.03 um2, 1.91 um2 a cluster (run 41). The
bound is 88 um2, the room that release 2.0's starting utilization of 52.11%
leaves below the floorplan's 52.5%, so that it holds even if the spares are
counted as starting area. The netlist that enters the floorplan is release
2.0's, and the starting utilization stays 52.11%. The placed utilization is
53.78% with the spares and 53.51% without them (run 44).

Repair and legal placement run on the database that the spare stage writes.
In run 41 they gave 42,700 cells without taps and +4.9 ps of setup at SS after
placement. The same stages without spares on the same database gave 42,050
cells and +5.3 ps. Release 2.0, whose repair follows global placement in one
session, has 42,530 cells and +8.2 ps there. The layout tool's repair after a
database is read back gives fewer buffers and SLVT cells, which costs more
slack than the spares do.

15.4 Scan
---------

Unused spare flops are on no scan chain, because they carry no function, and
every functional flop stays on a chain. The scan check passes a flop off the
chains only if it is an unused spare, named as a spare, with every input on its
own cluster's tie nets and no output loaded, and it lists each such flop. The
floorplan and clock checks apply the same rule. The hand-off constraint check
passes a register clock pin without a clock only if it belongs to a spare flop
and is on its cluster's tie_low net.

A spare flop that a fix brings into use is linked by metal into the nearest
chain of its own clock in the same change. Its SI takes the previous flop's
scan output net, its QN drives the next flop's SI, its SE goes onto the
chain's scan_en net and its CLK onto the clock leaf net of that chain's clock.
The flop has only QN, so the chain inverts there, as every chain of the design
does. The scan check then counts it as a functional flop, and the scan shift
simulation must pass through every chain.

15.5 Checks and sign-off
------------------------

The project's spare checks run on the placed, clock tree, routed and final
databases. make spare-check-spares finds each spare of the stage's list
present, of its cell, fixed on its sites, tied and unloaded. make
spare-check-spares-distance finds every standard cell within 30 um (Manhattan)
of a cluster's centre and names the clusters nearest the ring logic and the
retire unit. make spare-check-spares-area holds the spares to 88 um2 and the
starting utilization to release 2.0's on the placed database. In run 44 each
passed, with 495 spares and a largest distance of 26.97 um on the clock tree,
routed and final databases (26.98 um placed).

Table 14 gives the bad inputs of these rules, each of which must fail its
check with the line given, and each did in run 44. make
spare-check-spares-cases runs the first seven on copies of the placed layout,
or of the final one for the clock check. The last leaves ring_clk undefined, and the hand-off constraint check of every
release runs it, so that the rule for unused spare flops is seen to pass no
other register without a clock.

.. table:: Table 14. Bad inputs of the spare checks

   ========================= ==================== ===============================================================
   Bad input                 Check                Line of the failure
   ========================= ==================== ===============================================================
   spares_removed            spares               spare_t52_nand0 is missing
   spares_resized            spares               spare_t41_buf is BUFx2_ASAP7_75t_L, listed BUFx4_ASAP7_75t_L
   spares_cluster_removed    spare distance       33 cells beyond 30.0 um of every cluster, the farthest
                                                  input2718 at 39.42 um from t10
   spares_extra_clusters     spare area           705 spare cells take 89.77 um2, over 88.00 um2
   scan_spare_used           scan                 1 scan flop on no chain, first spare_t30_dff0
   spares_chain_used         floorplan            chains: 1 scan flops on no chain
   spares_clock_used         clock                1 register or macro clock pins reached by no clock, such as
                                                  spare_t30_dff0/CLK
   handoff_sdc_no_ring_clock hand-off constraints 256 register clock pins have no clock
   ========================= ==================== ===============================================================

The layout must reach every target of the locked limits at 0.833 ns, with the
spares in the netlist and no exception written for them. If a check flags a
spare, its tie-off is changed, never the check. In run 42 the configuration of
release 2.1 passed 29 checks, among them setup at +20.2 ps (SS), hold at
+5.4 ps (FF), equivalence, gate-level simulation, LVS, DRC, power, IR drop and
the frozen ports, pins, pin order and outline. Its record check failed only
because the run table of sign-off figures had no row for release 2.1 yet. The
four-state runs are RTL runs and do not see the spares, and gate-level
simulation of the final netlist does.

make spare-layout builds release 2.1 from release 2.0's global placement to
GDS and views in build/g1200s, and its own checks are the targets of release
1.0 with the prefix spare-, with the spare checks above. make handoff (or make
handoff-2.1) builds its hand-off views with the spare list. make spare-trial
wires a spare into the grid_tready path on a scratch copy of the routed
database and signs off that change (Trierarch-GRD integration notes, section
15). make ci places release 2.1 and runs its early sign-off and its
floorplan, scan and spare checks on the placed layout. make signoff builds
release 2.1 after release 2.0, signs it off and runs its own checks.

16 Release 2.2
==============

Release 2.2 adds bit 5 of STATUS, dropped, which reads 1 while DROP_COUNT is
not 0. Firmware polls STATUS of every engine on the chain, and with the flag it
sees a dropped packet without a second packet for DROP_COUNT. The outcome of
each case is given in the interface description, section 5.5. In releases 1.0
to 2.1 the bit is reserved and reads 0, and in every other respect release 2.2
is release 2.1.

The flag is a ring-domain register, dropped, beside DROP_COUNT. The count's
next state is one signal that both registers load: DROP_COUNT takes it, and
dropped takes (next state != 0). ring_rst_n and the clear reach the flag
through that signal, so it has no reset or clear of its own. It equals
(DROP_COUNT != 0) after every ring_clk edge, and after a scan load it agrees
with the count again one edge later. Its D input is therefore an OR over the
D inputs of the 16 DROP_COUNT flops, with no term of its own from the decoder.
The STATUS row of the read
multiplexer takes bit 5 from the register itself, so neither rst_n nor the
copy of the clk-domain state reaches it.

The RTL and testbench changes are two patches, applied after those of release
1.1 to a copy of the sources of its own, so that releases 1.1, 2.0 and 2.1 are
built from unchanged sources. The rows of Table 8 marked 2.2 give the checks,
which go into existing runs. The testbench expects bit 5 at every READ of
STATUS from the count that it expects. A WRITE to DROP_COUNT cut short before
its status word is itself a counted drop, so there the flag shows nothing of
its own and the count's checks judge the clear.

The change is made as a metal-only ECO on release 2.1's routed database, with
release 2.1's spare cells, so that a chip on release 2.1's base masks takes it
with new masks for M1 to M4 and V1 to V3 alone. The flag's OR maps onto 10
NOR2 and 5 NAND2 functions, and the new term of ring_out_data[5] onto a NAND2,
an INV and an OAI21, which the spares of clusters t00, t10 and t01 serve (an
AOI21 or AOI22 with joined inputs as a NOR2, an OAI21 with joined inputs as a
NAND2). The flag register is spare_t00_dff1, linked into chain 7 between
u_ring.mode[0] and u_ring.mode[1], which makes chain 7 257 flops long. Nets
that lose a pin are routed again on M1 to M4, and nets that only gain pins
keep their wires and get a branch, since the ring_clk leaves and scan enable
nets near the ring logic reach M5. The sign-off configuration freezes the base
layers and the layers V4 to M7 against release 2.1's final layout and binds
the cells added, removed, resized and moved to 0. The run record of release
2.2 gives the stage and its figures.

A random draw of mutants may miss the flag's logic, so the sign-off
configuration of release 2.2 lists the deliberate faults of Table 15, each a
patch applied on top of the copy, and its faults check passes only if the
bench fails on each.

.. table:: Table 15. Faults of release 2.2

   ============ ========================================================= ==========================
   Fault        Change                                                    Checked in
   ============ ========================================================= ==========================
   no clear     the clearing WRITE leaves the flag set                    ring, reset_clk, counters
   one kind     only a header of unknown opcode sets the flag             ring, reset_ring
   clk reset    bit 5 reads 0 during a clk reset                          reset_clk
   late         the flag loads from the count, a ring_clk cycle late      ring
   saturation   the flag follows the count's sum before it saturates      counters
   ring reset   the flag is set by a drop and cleared only by the clear,  reset_ring
                so ring_rst_n leaves it set
   ============ ========================================================= ==========================

17 Release 3.0
==============

Release 3.0 is release 2.2's function at 0.833 ns in the smaller slot of a
cost-reduced chip, which gives each of its eight engines 85% of the area of
releases 1.x and 2.x. It is laid out afresh from synthesis in a 2:1 die of
198.72 x 99.36 um (19,745 um2, within the slot's 19,829 um2), with spare cells
in its base. It is not a drop-in. The ports keep their edges and their order
along each edge, so the chip's routes to the clock spine, the distributor,
the NoC port and the neighbouring engines keep their topology, but every pin
moves. Releases 1.0 to 2.2 stay signed off and buildable as they are.

17.1 Sources and synthesis
--------------------------

The RTL is exactly the set of sources that release 2.2's design file lists
(1.0's files, with the ring from the copy that carries release 1.1's two
patches and release 2.2's two), so STATUS bit 5 is an ordinary register. No
RTL change was needed. Release 3.0 has a design file of its own and is
synthesized with release 2.0's settings and aim into a folder of its own. At
the first synthesis the netlist has 38,068 cells, and after placement 42,831
(taps left out).

17.2 Outline and utilization
----------------------------

The requirements ask for a starting utilization of 52%. Release 3.0 does not
meet it. The netlist and macros take 11,760 um2 at placement entry, so 52%
needs a core of about 22,600 um2, the old slot. The die area goal of the slot
replaces the 52% figure for release 3.0 alone, and every other target holds as
written.

The row height is 0.27 um and the core margin 1.08 um, so a 2:1 die steps by
0.27 um in height. 360 rows give 198.72 x 99.36 um, and 361 rows give
199.26 x 99.63 um (19,852 um2), over the goal. The die is therefore fixed at
360 rows of 3,640 sites, with a core of 196.56 x 97.2 um (19,106 um2), and
not derived from a utilization figure. The starting utilization follows from
it, 61.55% with the scan flops and taps, and the floorplan check holds it at
most 63%, which leaves about 240 um2 for a register stage that a later layout
may need.

17.3 Bands
----------

The bands of section 6 stay in the order of the data flow, and their widths
are derived again from the unit areas of release 3.0's netlist. The 16 slab
macros keep two rows of eight along the north and south edges, since R0 and MY
are their only orientations and three rows of 33.6 um do not fit in 97.2 um.
All of the lost height falls on the band between the rows, which shrinks from
37.56 um to 28.92 um.

That band is given area back in width first. The slab block and the retire
column are sized at the density of the whole die (0.475 at placement entry)
rather than at that of the die outside the west band, so the bank pitch
widens, and the west and centre bands give up the width. The macro channels
are set by the hold buffers that release 2.1's routed layout placed at each
macro input: at most 2 in front of a slab macro input and 1 in front of a
table or FIFO macro input (Table 16), where releases 1.x and 2.x allowed five.
The floorplan stage stops if the west and centre bands then fall below the
width that their units need at the die's density, less the rounding of the
channels to whole sites. Table 17 gives the bands.

.. table:: Table 16. Hold buffers in front of macro inputs, release 2.1's routed layout

   ==================== ======== ============= ============ =========
   Macro                Inputs   Hold buffers  Mean         Largest
   ==================== ======== ============= ============ =========
   slab (16)            1,312    1,203         0.92         2
   kernel table (2)     74       72            0.97         1
   input FIFO (2)       109      86            0.79         1
   ==================== ======== ============= ============ =========

.. table:: Table 17. Bands of releases 2.1 and 3.0, floorplan stage

   ================================ ================== ==================
   Figure                           2.1                3.0
   ================================ ================== ==================
   core                             213.84 x 105.84 um 196.56 x 97.2 um
   west band                        33.64 um           29.75 um
   FIFO and table channels          6.17, 6.79 um      4.73, 4.29 um
   centre band                      53.73 um           38.88 um
   slab block                       113.54 um          115.26 um
   slab channels (least)            11.66 um (6.04)    12.10 um (4.55)
   retire column                    12.94 um           12.64 um
   band between the slab rows       37.56 um high      28.92 um high
   cell density, die and slab block 0.382, 0.425       0.475, 0.475
   ================================ ================== ==================

17.4 Pins
---------

The ports are those of release 2.2, on the same edges, layers and in the same
order along each edge. The floorplan stage reads release 1.0's floorplan,
whose pins every later release keeps, and places each pin at its position
scaled to the shorter edge, snapped to its layer's track, past the pin before
it and, on the north and south edges, clear of the M7 straps. clk stays at
the southwest corner with the ring pins beside it, the sample pins at the
middle of the west edge and the 525 grid pins on the east edge. The sign-off
configuration holds the ports and their order on each edge against release
1.0's final DEF.

17.5 Power grid and clock
-------------------------

The scheme of section 7 stays, and its strap pitch was derived again from
release 2.1's drop split by layer group. The IR trial of release 2.1's placed
database (2.50% at 47.05 mW) lost 26% of its worst drop with the rails' (M1,
V1, M2) resistance taken out, 73% with the via stacks and M5 straps', 21%
with M6's and 73% with M7's. The M5 and M7 straps carry the current side by
side, so the shares overlap. In 85% of the area the same power is 18% more
current per um2 on the rails, the via stacks and M6, while each M5 and M7
strap carries 9% more current over 8% less length. Scaled so, the shares
give about 2.8%, under the 3% limit, so the pitch of 5.4 um on M5 and M6 and
of 1.62 um on M7 is kept. Each M7 pitch keeps two gaps of 0.52 um (six free
tracks) for the clock trunk and signals, and each M6 pitch about 70 of its 84
tracks. The trial of release 3.0's placed database gave 2.42% on VDD and
2.30% on VSS, with its worst point in the kernel evaluator near the middle of
the west band, farthest from the feeds.

These trial figures are high. The solver added the power of the Liberty views
at the trial's activity of 0.1 (29.4 mW on release 2.1's routed database) to
the power that the trial set, so it solved about 76.5 mW where it reported
47.05 mW (run 69). The trial now finds the power with the Liberty views and
solves without them, and keeps the clock drivers at their clock's activity.
It then reads 1.50% on release 2.1's placed database, 1.44% on release 3.0's
and 2.35% on release 2.1's routed database, where it read 3.95%. The layer
shares and the pitch decision above rest on the old figures. The decision
only gains margin, and sign-off gave 2.25% on VDD and 2.35% on VSS (run 65).

The clock keeps the root buffer at the pin, the trunk with its non-default
rule on M6 and M7 from the southwest corner to the die centre, the H-tree to
eight taps and the macro clock pins on their nearest tap.

17.6 Spares
-----------

The 2.1 mix of 15 cells a cluster is placed on a tile grid derived from the
die: the fewest equal tiles of at most 27 um on a side, 8 x 4 tiles of
24.84 um, with the SLVT clusters in the east column and beside the grid_tready
tree. The 33 clusters take 63.03 um2, are added after global placement with
their inputs tied and gates dont_touch, and leave the starting utilization
unchanged. Every cell of the routed layout lies within 24.74 um of a cluster.

17.7 Sign-off
-------------

signoff/grd_engine_1200_compact.toml includes the locked limits of the
compact grade, which are the grade's with the die area goal of 19,829 um2, and
no other limits file. Its frozen table starts from release 1.0's final DEF
and keeps the ports and their order only, since the outline, the pin shapes'
places and every cell change. The project's own checks run on release 3.0's
build, the floorplan check with the fixed die and the 63% ceiling.

18 Release 3.1
==============

Release 3.1 is the power-recovery derivative of release 3.0, the engine that
the cost-reduced chip carries eight times. Its function at the ports is
release 3.2's, cycle for cycle on the sample and grid streams, at 0.833 ns:
release 2.2's, with a READ of STATUS during a clk reset mended as in
section 19. It is a drop-in for release 3.0: the same die of 198.72 x 99.36 um, the
same pin shapes in the same places, the same macro places and the same port
budgets. It stops the engine's clock when the engine has nothing to do,
gates the registers that no gate stopped, and swaps cells with setup slack to
slower thresholds after routing. Releases 1.0 to 3.0 stay signed off and
buildable as they are.

18.1 Sources
------------

The sources are release 3.2's, exactly as release 3.2's design file lists
them: release 2.2's, with release 3.2's RTL and bench patches applied to the
ring and the bench (section 19). Each changed unit stands in a file of its
own in ``rtl/lp`` under the same module name (Table 18). Release 3.1's design
file, written by ``flow/lp_design.py`` from release 3.2's, lists them. No
port changes, and the interface description holds as for release 3.2.

.. table:: Table 18. Units of release 3.1

   ================== ===========================================================
   Unit               Change
   ================== ===========================================================
   top                engine clock gate and engine_active, free branch
   engine gate        new wrapper of ICGx8DC_ASAP7_75t_SL
   control unit       on the free branch; counters and snapshot behind gates
   input FIFO         input register on the free branch, FIFO behind the gate
   kernel evaluator   tags, fractions and table address behind gates
   footprint          stage valids and steering registers behind gates
   slab and banks     access, read and add stages and the valids behind gates
   retire             held fields behind a gate; output and skid registers in
                      eight gated parts of 64 bits
   ================== ===========================================================

18.2 Engine clock gate
----------------------

One gate at the root of the clk tree stops the trunk, the H-tree and every
sink below it, the macros' clock pins included. Its enable is the register
engine_active beside it. engine_active loads the OR of the next-state values
of every condition under which a register or macro behind the gate must load
(Table 19), so the gate opens on the edge at which the first register behind
it must load and no cycle is added on either stream. The rule is that every
gated register whose value another register reads is covered by a term.

.. table:: Table 19. Terms of engine_active

   ====================== =========================================================
   Term                   Next state of
   ====================== =========================================================
   reset_early            the main reset, which every gated unit takes
   command_next           a start, stop or table write decided at this edge
   FIFO                   a beat accepted at the pins, the count, the head
   evaluator              sequence, tag valids, entries allocated, table port
   footprint              walk, stage valids to stage 5
   slab                   each bank's request, access, read, add and write valids
   retire                 sweep, drain count, tile end, retire, held beat, late
                          event
   output buffer          held beat, skid and grid_tvalid, at their present value
   ====================== =========================================================

The output buffer is taken at its present value, so that grid_tready reaches
no gate enable, and the gate closes one edge after the last beat leaves. The
free branch leaves the root buffer ahead of the gate and clocks all that must
see the ports and the ring while the gate is closed: the input register at the
pins with the seek and tile state, the reset synchronizers, engine_active and
the whole control unit, whose plane, table, counter and snapshot registers sit
behind gates of their own. A command therefore takes effect on the same edge
as in release 3.2, and the gated units read run_start and table_write one edge
later, also as in 3.2. engine_active takes synchronizer outputs only. In shift
scan_en holds the gate open on its test enable.

18.3 Register gating
--------------------

The registers that no gate stopped are gated where their own valid lets them
hold: a bank's access, read and add stages by the valid of the stage before,
the valid chain of a bank and of the footprint by the chain's own activity,
the evaluator's tags by their stage's valid, and the control unit's counters
and snapshot by their events. Table 20 counts the clk registers of the
synthesized netlists by the clock net that drives them (make clock-sinks).

.. table:: Table 20. clk registers by clock net, synthesized netlists

   ========================================== ========= =========
   Clock net                                  3.0       3.1
   ========================================== ========= =========
   clk port net, no gate                      875       102
   engine gate output, no gate of their own   0         114
   behind a gate on the clk port net          8,695     148
   behind a gate on the engine gate output    0         9,207
   clock gates besides the engine gate        115       204
   ========================================== ========= =========

The 102 free registers are the input register at the pins (81 bits with its
state), the control unit's handshakes and run state, and the synchronizers.
The input register stays ungated because its enable would be the port
handshake into a gate enable.

18.4 Clock tree
---------------

The root buffer at the pin drives only the engine gate and one free-branch
buffer. The gate stands beside it at the southwest corner and drives the trunk
directly. The free-branch buffer drives the control unit's four gates and one
buffer in each tap region for the free registers there, so that each is a
branch of its own. The gate and the slower drive of the trunk take about
42 ps, and insertion is budgeted at about 330 ps against the limit of 350 ps.
The fallback, gates at the eight taps in place of the one at the root, was not
needed.

The tree is built for leakage and for the edges that run at idle. Every
branch of the free branch ends about 200 ps ahead of the gated ones, and the
free branch toggles at every edge, so its branches share one delay chain
ahead of the free-branch buffer instead of one chain each. The delay rounds
take an HB4xp67 for each 75 ps that a branch lacks, an HB2xp67 for each
40 ps of the rest and a BUFx2 for each 16 ps left. An HB4 or HB2 has twice
the delay of a BUFx2 or more at about a quarter of its leakage, and each step
is longer than its cell's delay, so that no branch overtakes the latest. The
trees below the gates take a BUFx6f at their root in place of a BUFx12f. All
of these cells are SLVT, as is every clock cell. Table 21 compares the
trees, built on the same placed database (runs 80 and 81).

.. table:: Table 21. Clock tree of release 3.1, tree stage

   ======================================= ============ ============ ============
   Figure                                  run 79       run 80       run 81
   ======================================= ============ ============ ============
   delay cells: HB4, HB2, BUFx2            0, 0, 918    101, 0, 726  90, 128, 351
   tree roots and leaves: BUFx12f, BUFx6f  368, 708     50, 221      98, 934
   leaves BUFx4f                           0            1,029        0
   clock network cells                     2,219        2,353        1,826
   leakage of the clock network at SS      0.372 mW     0.275 mW     0.285 mW
   clock power, ungated, default activity  7.08 mW      6.10 mW      5.77 mW
   insertion and skew at SS, routed        333.2 ps,    353.8 ps,    337.8 ps,
                                           52.7 ps      57.4 ps      55.7 ps
   ======================================= ============ ============ ============

Run 80's BUFx4f leaves took insertion over the limit after routing, since
the weaker leaves meet more wire resistance than the tree stage's estimate
gives, so run 81 keeps the builder's own leaves. The layout on release 3.2's
sources (run 99) has the same tree, 1,872 clock cells, and 341.7 ps of
insertion and 58.3 ps of skew at SS after routing.

18.5 Power grid
---------------

The grid takes the change of section 7 for a new layout. Each end of a
follow-pin rail segment that a macro or its halo cuts gets a via stack from
M5 within 0.5 um. Where an M5 strap crosses in the halo the rail is
lengthened to it, else a short M5 strap goes just inside the channel edge and
is run to the M6 straps of its net. Each new stack gets the M3 patch that the
grid gives its own stacks, since the two vias' M3 pads alone form a cross
that the rectangle-only rule forbids, and a part stack of the grid that a new
stack would overlap gives way to it. The ends of rails at the core edge keep
the open core's distance, as in every earlier release.

18.6 Leakage recovery
---------------------

After routing and hold repair a stage on the routed database swaps cells to a
slower threshold, SLVT to LVT and then LVT to RVT. The twins have the same
outline, pins and obstructions and differ only in the implant layer, so no
net is routed again, and the stage checks that. Cells with at least 200, 150
and 110 ps of setup slack at SS are swapped in rounds, and the rest one at a
time, most leakage first. A swap stands only while no endpoint falls under
+10 ps of setup at SS or of hold at FF and TT, or under its slack before the
stage where that is lower. The clock tree's cells stay SLVT. The stage ends
with setup at SS and hold at FF and TT timed again on the routing stage's
parasitics, and fails if any endpoint broke the rule. It adds about 25
minutes to the flow.

The plan asks hold repair to use the slowest threshold and the hold cells
with the most delay per cell first. The repair picks the smallest usable
cell that covers each pin, so a trial on release 3.0's tree-built database
gave 5,469 to 5,485 hold cells whichever set was usable. The choice of cell
buys leakage, not count. Release 3.1's layout runs with release 3.0's hold
cells, and the leakage stage takes them to RVT. With the tree of section 18.4
the layout has 8,325 hold buffers, against 7,558 in release 3.0 (run 99).

18.7 Verification
-----------------

The locked bench's twelve runs, with release 2.2's two bench patches and
release 3.2's, pass on release 3.1's RTL and netlists unchanged, and release
3.2's five faults of the masked copy (section 19) each fail its bench
(runs 100 and 110). The sign-off bench sees only the ports, and an enable held open
changes no port, so the gating has a bench of its own. The idle and wake bench (make idle-wake) runs release 3.1's RTL
against release 3.2's (modules prefixed ``ref_``), both driven by the same
inputs at clk 0.833 ns and ring_clk 10 ns. It compares Table 22 after every
rising edge of clk and the memories at six checkpoints. A data or address
register is compared only where its valid is set in 3.2, whose don't-care
loads a gated register of 3.1 skips.

.. table:: Table 22. Values that the idle and wake bench compares

   ========= =================================================== =============================================
   Unit      At every edge                                       Where the valid is set in release 3.2
   ========= =================================================== =============================================
   top       every port, both resets, ring and control registers
   FIFO      input stage, pointers, count, head_valid            beat, head
   evaluator sequence, step, table enables, tag valids, entries  fractions, table address, tags, taps, entries
   footprint active, step, stage valids, point_valid             held sample, stage data, lane registers
   banks     access, read, add, write and copy1 valids           addresses, selects, words, copies
   retire    sweep, drain, plane state, beat, held, skid_valid   front, held fields, beat and skid data
   ========= =================================================== =============================================

The engine is empty where 3.2 holds no valid bit, sample or grid beat, retire
is idle and swept, and no start, stop or table write is decided or waits to
be taken. From the second edge after that engine_clk must not pulse. A run
passes where nothing differs, the gate closes in time and this stimulus was
reached:

* every command (table write, register read, start, stop) and rst_n and
  ring_rst_n arriving with the gate closed;
* a second sample at each edge of a drain, and idle stretches of 1 to 64
  edges;
* a late sample, 100 idle edges, then reads of LATE_COUNT and STATUS;
* grid_tready low with planes pending, and with one beat alone in the engine.

Seed 1 compares 59,185 edges, at 31,534 of which engine_clk does not pulse,
and seeds 2 to 5 pass too (run 98). Four bad inputs in ``tests/cases`` make it fail
(make check-idle-wake-cases): an enable without the late event's term, an
enable held at 1, and the two mutants that survived the sign-off mutant run
(the engine gate's test enable tied to 1, and bank 3 left out of the slab's
term). Its weaknesses: data is compared only under 3.2's valid, the memories
only at checkpoints, the lanes at 8 only, scan_en at 0, and rst_n is released
with the gate open, since the reset term opens it.

None of the design file's twelve runs, as many as the sign-off command
allows, starts a run whose first and last planes are equal: they take 3 to
256 planes, or none where the first is above the last. Release 3.1's sign-off
configuration therefore names one more run of the locked bench as an extra
bench of the same top, the random test at seed 3, whose three runs take planes
157 to 166, 156 to 156 and 129 to 130. Seed 3 is the first past the design
file's seeds 1 and 2 whose runs include one of one plane; of seeds 1 to 40,
seeds 3, 7, 18 and 24 draw one (run 104). Sign-off's coverage and mutants
count the run, and make lp-bench-one-plane runs it on its own: it fails
unless the run starts a run of one plane and ends in BENCH PASS. A retire
unit that sets planes_done at the start of a run whose first plane equals its
last retires no plane of it, and the run stops on the bench's stall check; the
configuration lists that fault, which the target catches (run 109), and with
it release 3.1's stream of make ci fails in coverage and mutants (run 108). make
check-lp-one-plane-cases shows the target failing on two bad inputs in
``tests/cases``: the random test at seed 1, whose runs hold no run of one
plane, and the fault. The benches of releases 1.0 to 3.0 and 3.2 have no such
run; the same fault in their retire unit passed those of releases 1.0 and 3.2
(run 105), and the others were not run with it.

18.8 Targets and results
------------------------

Every limit of the grade holds as in release 3.0. Table 23 gives release
3.1's own targets against the sign-off run on its layout on release 3.2's
sources (run 100), and its power split and the project's checks on the same
layout (run 101).

.. table:: Table 23. Targets of release 3.1

   =========================================== ============ ============== ==================
   Figure                                      3.0          3.1 target     3.1
   =========================================== ============ ============== ==================
   power on the workload at SS (sign-off)      46.85 mW     <= 45.0 mW     43.61 mW
   idle power without the macros at SS         4.84 mW      <= 1.3 mW      1.056 mW
   leakage of the cells at SS (sign-off)       1.30 mW      <= 0.8 mW      0.775 mW
   clk insertion at SS, every sink             306.8 ps     <= 350 ps      341.7 ps
   worst setup slack at SS                     +2.3 ps      >= +2.3 ps,    +8.8 ps, aim
                                                            aim +10 ps     missed
   die, pin shapes and places                  3.0's        unchanged      frozen check passes
   workload rate, bench, coverage              96.2%, 12,   unchanged      96.2%, 12 and one
                                               100%                        extra, 100%
   mutants, gate-level runs                    30 of 30, 24 unchanged      93.3% (two answered
                                                                           by the idle and
                                                                           wake bench), 24
   =========================================== ============ ============== ==================

The first layout (runs 75 and 76) missed leakage at 0.863 mW and idle power
at 1.315 mW, with 2,236 SLVT cells and 0.38 mW in the clock tree. The tree of
section 18.4 met both. The worst setup path at SS, grid_tready into the retire
unit's skid register, reads 1.2 ps later at sign-off than on the layout
tool's timer, on which the leakage stage holds every endpoint at +10 ps, so
the aim of +10 ps is missed while the target holds.

19 Release 3.2
==============

Release 3.2 is release 3.0 with the ring logic's copy of the clk-domain state
read as zero while the ring logic sees the clk domain in reset, so that a READ
of STATUS during a clk reset returns clk_reset and dropped alone
(Trierarch-GRD interface description, section 5.3). It is a metal-only ECO on
release 3.0's routed database, and replaces release 3.0 in the chip's
floorplan with the same die, pin shapes, port budgets and views.

The ring logic sees the clk domain in reset (clk_in_reset) from the third
ring_clk edge after rst_n falls, when the second stage of its synchronizer
has taken the fall. Its copy of the clk-domain state is cleared only at that
edge, so a read decided there can still find the copy from before the reset.
Every read value and command decision of the ring logic therefore
takes the copy through a mask that reads zero while clk_in_reset is high. At
the ports only the STATUS read value changes, since CONTROL, LATE_COUNT and
SEEK_COUNT read 0 with CLK_RESET during a clk reset, and every command
decision checks the clk reset first. In releases 1.0 to 3.0 the STATUS read
value takes running, stopping, ready and late from the copy unmasked, so a
READ of STATUS whose data word passes at that first edge returns them beside
clk_reset.

The RTL and testbench changes are two patches, applied after those of
release 2.2 to a copy of the sources of its own, so that releases 2.2 and 3.0
are built from unchanged sources. Release 3.1 is built from the same copy
(section 18.1). The rows of Table 8 marked 3.2 give the
checks, which go into the reset_clk run. The copy is refreshed every third
ring_clk edge, and an unmasked flag shows at edge k+2 only where a refresh
falls at k-1, so each flag is read with edge k in each of the three phases
of the refresh, counted from the previous release of rst_n.

The mask sits at the outputs of the copy's four flag flops. Each flop gives
its flag's complement on QN, and every load of that net but the scan input
of the chain's next flop moves to a new net that carries QN OR clk_in_reset,
the complement of the masked flag. A NOR2 function of QN and the
synchronizer's QN, which is clk_in_reset, and an INV make that net. Cluster
t00, 1 um from the four flag flops, serves all eight functions: NOR2x1,
AOI21 and AOI22 with joined inputs as the NOR2, and INVx1 and NAND2 with
joined inputs as the INV. No flop is added, so the scan chains are release
3.0's. The four QN nets and the cluster's tie nets are routed again on M1 to
M4, and the synchronizer's net keeps its wires and gets a branch. The sign-off
configuration freezes the base layers and the layers V4 to M7 against release
3.0's final layout and binds the cells added, removed, resized and moved to
0. Run record: release 3.2, STATUS masked in a clk reset, gives the stage and
its figures.

A random draw of mutants may miss the mask, so the sign-off configuration of
release 3.2 lists the deliberate faults of Table 24, each a patch applied on
top of the copy, and its faults check passes only if the bench fails on each.

.. table:: Table 24. Faults of release 3.2

   ======== ======================================================== =================================
   Fault    Change                                                   Caught by
   ======== ======================================================== =================================
   status   STATUS takes all four flags from the unmasked copy       reset_clk, every flag's case
   running  STATUS bit 0 from the unmasked copy                      reset_clk, running, stopping and
                                                                     late cases
   stopping STATUS bit 1 from the unmasked copy                      reset_clk, stopping case
   ready    STATUS bit 2 from the unmasked copy                      reset_clk, ready case
   late     STATUS bit 4 from the unmasked copy                      reset_clk, late case
   ======== ======================================================== =================================
