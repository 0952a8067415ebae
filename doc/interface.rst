.. ============================================================================
.. interface.rst - ports, formats, ring packets and registers of grd_engine
.. ============================================================================

====================================
Trierarch-GRD interface description
====================================

This document gives everything that can be seen at the ports of ``grd_engine``:
the signals, the sample and grid formats, the configuration ring and its
registers, and the outcome wherever two requests meet on one address or
resource. A testbench that drives only the ports can be written from it. The
architecture behind these rules is in the Trierarch-GRD specification.

The document describes release 1.1. Release 1.0 differs in one point only, a
WRITE to DROP_COUNT, and Tables 7, 9 and 10 give its outcome in both releases.
Release 2.0, the 1.2 GHz grade, behaves as release 1.1 in every cycle
(section 7), and so does release 2.1. Release 2.2 adds bit 5 of STATUS,
dropped (section 5.5), and is otherwise release 2.1.

1 Ports
=======

Table 1 lists every port. Directions are seen from the engine. All inputs are
sampled, and all outputs change, on the rising edge of the clock given.

.. table:: Table 1. Ports

   ================ ===== ===== ========== ==================================================
   Port             Dir   Width Clock      Use
   ================ ===== ===== ========== ==================================================
   clk              in    1                engine clock, 1.0 GHz
   rst_n            in    1     async      clk-domain reset, active low
   sample_tvalid    in    1     clk        sample stream, beat valid
   sample_tready    out   1     clk        sample stream, beat accepted (from a register)
   sample_tlast     in    1     clk        last sample of a tile
   sample_tdata     in    128   clk        one sample (section 2)
   grid_tvalid      out   1     clk        grid stream, beat valid
   grid_tready      in    1     clk        grid stream, beat accepted
   grid_tlast       out   1     clk        last beat of a plane
   grid_tdata       out   512   clk        eight grid points (section 3)
   grid_tuser       out   10    clk        plane index and flags (section 3)
   ring_clk         in    1                configuration clock, 100 MHz, asynchronous to clk
   ring_rst_n       in    1     async      ring-domain reset, active low
   ring_in_valid    in    1     ring_clk   ring word valid, from the previous engine
   ring_in_first    in    1     ring_clk   first word of a packet
   ring_in_data     in    16    ring_clk   ring word
   ring_out_valid   out   1     ring_clk   ring word valid, to the next engine
   ring_out_first   out   1     ring_clk   first word of a packet
   ring_out_data    out   16    ring_clk   ring word
   scan_en          in    1                scan shift enable, 0 in functional operation
   scan_in          in    8     clk/ring   scan chain inputs (chain 7 on ring_clk)
   scan_out         out   8     clk/ring   scan chain outputs
   ================ ===== ===== ========== ==================================================

Both streams follow AXI4-Stream. A beat transfers at a rising edge where
tvalid and tready are both high. Once grid_tvalid is high, grid_tvalid,
grid_tdata, grid_tlast and grid_tuser hold until the beat transfers, except that
rst_n cuts the beat off (section 6.1). The engine accepts sample_tvalid being
withdrawn, but the source is expected to follow AXI4-Stream.

scan_en must be 0 in functional operation. With scan_en at 1 every register
shifts, and the memories are neither read nor written.

2 Sample stream
===============

One beat carries one sample, laid out as Table 2 shows.

.. table:: Table 2. Sample beat

   ========= ========= ========================================================
   Bits      Field     Format
   ========= ========= ========================================================
   [15:0]    x         signed, 8 fraction bits, tile-local grid units
   [31:16]   y         signed, 8 fraction bits, tile-local grid units
   [47:32]   z         unsigned, 8 fraction bits, plane units (sweep axis)
   [63:48]   I         signed 16-bit
   [79:64]   Q         signed 16-bit
   [80]      first     set on the first sample of every tile
   [127:81]  reserved  ignored, sent as zero
   ========= ========= ========================================================

sample_tlast is set on the last sample of a tile. A tile holds one or more
samples, from a beat with first set to a beat with sample_tlast set. A single
sample can carry both. The host permutes the axes so that z is always the sweep
axis, and the source sends the samples of a tile in order of z, each at most four
planes behind the highest plane seen so far in the tile (section 4.3).

x and y are tile-local. A sample just below the tile's low edge (x = -0.5, say)
still adds to columns 0 and 1, so a host that tiles a larger grid sends each
sample to every tile that its footprint touches.

3 Grid stream
=============

The grid stream carries each finished plane of the tile as 32 beats. A beat
carries a block of four points in x by two in y. Beat n of a plane (n = 0 to 31)
holds the block with bx = n mod 4 and by = n div 4, and point j of the beat
(j = 0 to 7) is grid point x = 4 bx + (j mod 4), y = 2 by + (j div 4). Table 3
gives the fields.

.. table:: Table 3. Grid beat

   ========================= ============ ========================================
   Bits                      Field        Format
   ========================= ============ ========================================
   grid_tdata[64j+31:64j]    I of point j signed 32-bit accumulator
   grid_tdata[64j+63:64j+32] Q of point j signed 32-bit accumulator
   grid_tlast                last beat    set on beat 31 of every plane
   grid_tuser[7:0]           plane        plane index, 0 to 255
   grid_tuser[8]             last plane   set on every beat of the tile's last plane
   grid_tuser[9]             after reset  set on every beat of the first plane sent after rst_n
   ========================= ============ ========================================

Every plane from the configured first plane to the configured last plane (the
PLANES register) leaves exactly once per tile, in increasing order. A plane that
no sample touched leaves as zeros. If the first plane is above the last plane, a
tile sends no plane. Accumulators are 32-bit two's complement and wrap.

4 Function
==========

4.1 Footprint and kernel
------------------------

For each axis a, the coordinate c (16 bits, 8 fraction bits) splits into the
integer part n = c >>> 8 (floor; signed for x and y, unsigned for z), the
fraction f = c[7:0], the phase p = f[7:2] and the sub-phase u = f[1:0]. The
sample touches the four points n - 1 + k, for tap k = 0 to 3, on every axis: 64
points in all.

The kernel table holds T[k][p], a signed 14-bit weight with 13 fraction bits
(8192 is 1.0), for tap k = 0 to 3 and phase p = 0 to 63. The host loads it so
that T[k][p] is the kernel at distance 1 + p/64 - k. The weight of tap k is
interpolated toward the next phase::

    Tnext[k] = T[k][p + 1]                  for p < 63
    Tnext[k] = T[(k + 3) mod 4][0]          for p = 63
    w[k]     = (4 * T[k][p] + u * (Tnext[k] - T[k][p])) >>> 2

At p = 63 the next phase is the following point's phase 0. For tap 0 this is
the kernel at distance 2, which tap 3 holds at phase 0, because the kernel is
symmetric. The kernel need not be zero at distance 2. All arithmetic is exact
two's complement, and >>> is an arithmetic shift (rounding toward minus
infinity).

4.2 Contributions
-----------------

For the point with taps (kx, ky, kz) the engine forms::

    wyz = (wy[ky] * wz[kz]) >>> 13          15-bit signed
    w   = (wx[kx] * wyz) >>> 13              15-bit signed
    cI  = (I * w) >>> 8                      22-bit signed
    cQ  = (Q * w) >>> 8                      22-bit signed

and adds cI and cQ, sign-extended, to the point's I and Q accumulators. A
contribution is at most 2^20 in magnitude, so an accumulator takes at least
2,048 full-scale contributions before it can wrap.

A contribution is dropped when its point lies outside the tile (x or y below 0
or above 15), when its plane lies outside the configured range or outside 0 to
255, or when the sample is late (section 4.3). A drop removes contributions
only. A dropped sample still ends its tile if it carries sample_tlast.

4.3 Sweep, late samples and retire
----------------------------------

Within a tile, let zi = z >>> 8 be a sample's integer plane. The sweep front F
is unset at the start of a tile. A sample is late if F is set and zi < F - 4.
A late sample adds nothing, sets the late flag and increments LATE_COUNT. Any
other sample sets F to zi, if F is unset, or to the larger of F and zi.

Plane p is passed once F >= p + 6, or once the tile's last sample has been
accepted. A passed plane is sent on the grid stream and cleared. Retire starts
as soon as a plane is passed, without waiting for a later sample. A plane holds
the sum of the contributions of every sample of the tile that is not dropped,
whatever the order of arrival, because the sum wraps.

Repeated hits on one grid point, at any distance in time, all add. The order of
the additions cannot be seen.

4.4 Rate
--------

The peak rate is one sample every 64/L cycles, where L is the number of lanes
(the parameter LANES, 2, 4 or 8; 8 in this release). Each passed plane costs
about 40 cycles of gridding time. The grid stream sends one beat a cycle while
grid_tready is high.

5 Configuration ring
====================

5.1 Ring stage
--------------

The ring carries 16-bit words. Every word on ring_in_* leaves on ring_out_* one
ring_clk cycle later. Headers and words addressed to this engine may be changed
on the way (section 5.3). A word is taken at a rising edge of ring_clk with
ring_in_valid high. ring_in_first marks the first word of a packet, the header.

5.2 Packets
-----------

The header holds the opcode, the hop count and an address, as in Table 4.

.. table:: Table 4. Header word

   ======== ======= ===============================================================
   Bits     Field   Use
   ======== ======= ===============================================================
   [15:12]  opcode  Table 5
   [11:8]   hop     0 for this engine; the engine forwards hop - 1 mod 16
   [7:0]    address register address, or the table phase in [5:0], bits 7:6 ignored
   ======== ======= ===============================================================

A packet is for this engine when its hop field is 0 on arrival. Every engine
forwards every header with the hop field decremented modulo 16, so a packet sent
with hop h reaches the engine h stages downstream, and no later engine of the
eight takes it again. Table 5 gives the packets.

.. table:: Table 5. Packets

   ====== ============ ====== ====================================================================
   Opcode Name         Words  Words after the header
   ====== ============ ====== ====================================================================
   1      WRITE        3      data, status
   2      READ         3      data (replaced by the register's value), status
   3      TABLE        6      tap 0, tap 1, tap 2, tap 3 (each [13:0], bits 15:14 ignored), status
   ====== ============ ====== ====================================================================

The host sends the status word as 0. The target engine replaces it with a
status code from Table 6. It replaces the data word too for a READ, and in
release 1.1 for a WRITE to DROP_COUNT (section 5.4). Every other word passes
unchanged. A command takes effect when its status word is taken.

.. table:: Table 6. Status codes

   ====== =========== ==========================================================
   Code   Name        Meaning
   ====== =========== ==========================================================
   0x0001 OK          done, or handed to the clk domain, which will carry it out
   0x0002 REFUSED     not allowed in this state, unknown register, or read-only
   0x0003 CLK_RESET   the clk domain is in reset; nothing was done
   0x0004 BUSY        an earlier command is still in flight; nothing was done
   ====== =========== ==========================================================

A packet for this engine is dropped, and DROP_COUNT incremented, when its
opcode is unknown, when a first word arrives before its last word (too short;
nothing is done), or when more words follow its status word (too long; the
command has already taken effect, and the extra words are ignored). A header
of unknown opcode that cuts a packet short drops both packets and adds two.
After a drop, and after ring_rst_n, the decoder ignores words until the next
first word.
Words of packets for other engines are not checked.

A command that needs the clk domain (a CONTROL write or a TABLE write) is
BUSY for about ten ring_clk cycles after an earlier such command, until the
engine's view of the clk domain has been refreshed. The host waits for that or
sends the command again.

5.3 Registers
-------------

Table 7 gives the registers. Reads of clk-domain state return a copy that is
at most about ten ring_clk cycles old, except that a READ whose data word
passes before the eighth rising edge of ring_clk after ring_rst_n rises can
return the state as it stood when that reset came.

.. table:: Table 7. Registers

   ======= ============= ==== ===================================================================
   Address Name          Type Content
   ======= ============= ==== ===================================================================
   0x00    CONTROL       R/W  [0] run. Write 1 starts a run, write 0 asks for a stop. Reads
                              running. Bits 15:1 are ignored on a write and read as 0
   0x01    PLANES        R/W  [7:0] first plane, [15:8] last plane. Reset 0x0000
   0x02    STATUS        R    Table 8
   0x03    LATE_COUNT    R    late samples since the run started, saturating at 0xFFFF
   0x04    DROP_COUNT    R/W  packets dropped by this engine's decoder, saturating at 0xFFFF.
                              A write clears it (release 1.1). Read-only in release 1.0
   0x05    SEEK_COUNT    R    sample beats discarded while seeking a first sample, saturating
   ======= ============= ==== ===================================================================

.. table:: Table 8. STATUS bits

   ===== =========== =============================================================
   Bit   Name        Meaning
   ===== =========== =============================================================
   0     running     a run is in progress (also while stopping)
   1     stopping    a stop was asked for and the current tile has not yet left
   2     ready       stopped, with the slab cleared: table writes and starts allowed
   3     clk_reset   the clk domain is in reset
   4     late        a sample was late since the run started
   5     dropped     DROP_COUNT is not 0 (section 5.5). Release 2.2 only, reserved
                     and read as 0 in releases 1.0 to 2.1
   15:6  reserved    read as 0
   ===== =========== =============================================================

The outcome of each command is given in Table 9. The ring domain decides the
status from its copy of the clk-domain state. A command that needs the clk
domain is decided on a copy taken after the previous such command was carried
out (BUSY), and the state that allows a start or a table write changes only by
such a command or by rst_n, which abandons a command in flight. The clk domain
therefore carries out every start and table write that was answered OK, unless
rst_n falls before the clk domain takes it. A stop that reaches the clk domain
after the run has ended does nothing, since the engine is already stopped.

.. table:: Table 9. Commands

   =============================== ========= ===============================================
   Command                         Status    Effect
   =============================== ========= ===============================================
   WRITE CONTROL 1, ready          OK        start: the clk domain takes PLANES as it stood
                                             when the start's status word was taken, clears
                                             LATE_COUNT, SEEK_COUNT and the late flag,
                                             and starts seeking a first sample
   WRITE CONTROL 1, not ready      REFUSED   none
   WRITE CONTROL 0, running        OK        stop at the next tile boundary (section 6.3)
   WRITE CONTROL 0, not running    OK        none
   WRITE PLANES, not running       OK        PLANES takes the data word
   WRITE PLANES, running           REFUSED   none
   WRITE DROP_COUNT, release 1.1   OK        DROP_COUNT clears, and the data word is
                                             replaced by the count before the clear
                                             (section 5.4), in every clk-domain state
   WRITE DROP_COUNT, release 1.0   REFUSED   none (CLK_RESET during a clk reset)
   WRITE other address             REFUSED   none
   READ 0x00 to 0x05               OK        data word replaced by the register
   READ 0x02 or 0x04, clk_reset    OK        data word replaced by the register. STATUS
                                             reads clk_reset as 1, bits 0 to 2 and 4 as 0,
                                             and dropped (2.2) as at any other time
   READ other address              REFUSED   data word replaced by 0
   TABLE, ready                    OK        phase [5:0] of the table takes taps 0 to 3
   TABLE, not ready                REFUSED   none
   other command, clk_reset        CLK_RESET none; a READ returns 0
   =============================== ========= ===============================================

A WRITE PLANES within about ten ring_clk cycles after a start can still be
answered OK. The run keeps its range, and the new one holds for the next start.

During a clk reset only READs of STATUS and DROP_COUNT, and in release 1.1 a
WRITE to DROP_COUNT, are answered OK, and the engine's copy of the clk-domain
state reads as zero. In releases 1.0 to 3.0 a READ of STATUS whose data word
passes at the third rising edge of ring_clk after rst_n falls, the first at
which the ring logic sees the clk reset, can still return running, stopping,
ready and late beside clk_reset. CLK_RESET is checked first, then BUSY, then
the other cases. A CONTROL or TABLE write is BUSY while an earlier one is in
flight (section 5.2), and after either reset until a fresh copy of the
clk-domain state has arrived. A READ is never BUSY, and neither is a WRITE to DROP_COUNT. Both
words of a READ are decided as its data word passes. WRITE CONTROL 0 while not
running sends nothing to the clk domain.

5.4 Clearing DROP_COUNT
-----------------------

In release 1.1 a WRITE to DROP_COUNT reads and clears the count in one packet.
The data word that the host sends is ignored and leaves on ring_out_data
replaced by the count as it stands when the data word passes. The count clears
when the status word is taken, and the status word leaves as OK. A drop is
counted only at a header or at a word after a status word, never between a
packet's data word and its status word, so the data word holds every drop
counted before the clear, and none is lost between reading and clearing. A drop
counted after the status word, by a word that makes the packet too long or by a
later packet, counts from zero. A clear at saturation returns 0xFFFF.

The clear needs nothing from the clk domain, so it is answered OK during a clk
reset and while CONTROL and TABLE writes are BUSY. A WRITE to DROP_COUNT that
is cut short before its status word clears nothing and is dropped like any other
packet, but its data word, if one passed, has already been replaced by the
count. A WRITE to DROP_COUNT with a hop count other than 0 passes unchanged and
clears nothing in this engine. After ring_rst_n the count is 0, and the first
packet may be such a WRITE, which is answered OK with a data word of 0.

In release 1.0 DROP_COUNT is read-only, a WRITE to it is answered REFUSED, or
CLK_RESET during a clk reset, and its words pass unchanged. The count then
clears only with ring_rst_n.

5.5 The dropped flag
--------------------

In release 2.2 bit 5 of STATUS, dropped, reads 1 while DROP_COUNT is not 0, so
a host that polls STATUS sees a dropped packet without reading DROP_COUNT too.
The flag is a register of the ring domain that loads (next DROP_COUNT != 0) at
every rising edge of ring_clk. It changes in the same cycle as the count and
equals (DROP_COUNT != 0) after every edge. Every drop that DROP_COUNT counts
sets it, and it clears with the count, at the status word of a WRITE to
DROP_COUNT or with ring_rst_n. The count saturates and never wraps, so the
flag stays set at 0xFFFF.

A READ of STATUS takes the flag as its data word passes. A drop counted at the
READ's own header, which cuts a packet short, is therefore already in bit 5,
and a READ right behind a WRITE to DROP_COUNT reads 0 unless a later drop was
counted. A WRITE to DROP_COUNT with a hop count other than 0 leaves the flag
set, and a WRITE cut short before its status word is itself a counted drop and
sets it. rst_n does not touch the flag, and a READ of STATUS during a clk reset
returns it as at any other time.

In releases 1.0 to 2.1 bit 5 is reserved and reads 0.

6 Operation
===========

6.1 Reset of the clk domain
---------------------------

rst_n resets the clk domain alone. It is asynchronous, must be held low for at
least 20 ns (two ring_clk cycles), and both its assertion and its release pass a
two-stage synchronizer. Then:

* sample_tready falls at the third rising edge of clk after rst_n falls (the
  fourth if the first synchronizer stage resolves late), one edge before the
  logic behind it enters reset, so no transfer is accepted by logic in reset. It stays low until the slab has been cleared
  and a new run is started.
* grid_tvalid falls with the reset, and the beat in flight is cut off. The
  first plane sent after the reset carries grid_tuser[9] on every beat, so the
  consumer can discard the partial plane.
* The FIFO and the pipelines are emptied, the run state returns to stopped,
  LATE_COUNT and SEEK_COUNT clear, and the slab is cleared (128 cycles) before
  STATUS.ready is set.
* The kernel table keeps its contents. A TABLE write in flight when rst_n
  falls is carried out completely or not at all. Its phase then holds either
  its old taps or all four new ones, never a mix, and every other phase keeps
  its contents. The status word may already have been answered OK in both
  cases, so the host writes that phase again after the reset.
* The ring keeps forwarding. A command that needs the clk domain is answered
  CLK_RESET while the clk domain is in reset, and BUSY after the release until
  a fresh copy of the clk-domain state has arrived (section 5.3). The ring
  logic sees rst_n two ring_clk edges late, so a command whose status word is
  taken at the first or second rising edge of ring_clk after rst_n falls can be
  answered OK, and is then not carried out. Any other command that was in
  flight when the reset came is either carried out before it or not at all.

6.2 Reset of the ring domain
----------------------------

ring_rst_n resets the ring domain alone, with the same synchronizer. The ring
stage, the decoder, PLANES and DROP_COUNT reset, with STATUS.dropped in release
2.2, and ring_out_valid is held low. ring_rst_n must be held low for at least
30 ns (three ring_clk cycles). Words on ring_in_* are dropped from the fourth
rising edge of ring_clk after ring_rst_n falls to the third after it rises. The
decoder then restarts at the next first word. The clk domain finishes its tile,
and runs on, with the configuration it has already taken. A command that was in
flight when the reset came is either carried out completely or not at all.

6.3 Run, stop and tile boundaries
---------------------------------

After a start, the engine accepts sample beats and discards each one until a beat
with first set arrives (counted in SEEK_COUNT). That beat starts the first tile.
Tiles then follow each other, each from its first beat to its sample_tlast beat,
and the first bit is not checked again during the run. sample_tready is high
whenever the input FIFO has room.

A stop asked for during a run takes effect at a tile boundary. If a tile is in
progress at the input, sample_tready falls after its sample_tlast beat; if none
is, it falls at once. STATUS.running clears once the last plane of that tile has
left on the grid stream and every sample of the tile has been processed. A stop
that reaches the clk domain in the cycle of a sample_tlast beat counts as
arriving during the tile. That beat is accepted and ends the tile, and
sample_tready is low from the next cycle on.

Before a start, every plane of the previous run has left and the slab is clear,
so a new run starts on an empty slab.

6.4 Conflicts
-------------

Table 10 gives the outcome wherever two requests meet on one resource.

.. table:: Table 10. Conflicts

   =========================================== =============================================================
   Case                                        Outcome
   =========================================== =============================================================
   repeated hits on one grid point              every contribution is added, at any distance in time
   retire against gridding                      gridding stalls while a plane is read and cleared
   table write against table read               cannot meet: the table is written only while stopped
   same-address read during write in a bank     never issued by the design; the bank models report it and
                                                scramble the word
   sample_tlast on a dropped sample             the tile ends as usual
   commands during rst_n                        CLK_RESET, except that a command whose status word is taken
                                                at the first or second ring_clk edge after the fall can be
                                                answered OK and is then not carried out (section 6.1); then
                                                BUSY until a fresh copy; in flight: done before the reset
                                                or not at all
   TABLE write in flight at rst_n               all four taps written or none; may be answered OK either way
   commands during ring_rst_n                   dropped with the words that carry them (section 6.2)
   two commands in quick succession             the second is BUSY until the first is done
   stop and tlast in the same cycle             the tile ends with that beat, sample_tready is low from the
                                                next cycle, and the engine stops after the tile's planes
   WRITE DROP_COUNT against a drop (1.1)        a drop before the status word is in the data word and is
                                                cleared, and a drop after it counts from zero
   WRITE DROP_COUNT with extra words (1.1)      cleared at the status word, then the packet counts one drop
   WRITE DROP_COUNT cut short (1.1)             nothing is cleared, and the drops are counted as for any
                                                packet
   WRITE DROP_COUNT during rst_n or BUSY (1.1)  OK and cleared
   WRITE DROP_COUNT (1.0)                       REFUSED, or CLK_RESET during rst_n, and nothing is cleared
   READ STATUS against a drop (2.2)             bit 5 holds every drop counted up to the READ's own header
   READ STATUS behind WRITE DROP_COUNT (2.2)    bit 5 reads 0 unless a drop was counted after the clear
   =========================================== =============================================================

7 Release 2.0
=============

Release 2.0 runs clk at 0.833 ns (1.2 GHz) and is built from the RTL of
release 1.1, so every rule of this document holds for it cycle by cycle. Each
latency, gap and sequence counted in clk cycles is unchanged, and so are the
grid beats, the ring packets and every answer. Times in nanoseconds that count
clk cycles shrink with the period: the slab sweep after rst_n takes 128 cycles,
106.6 ns, and the peak rate is L/64 samples a cycle, 150 million samples a
second at L = 8. ring_clk stays at 100 MHz, so the ring's own timing is that of
release 1.1, and a command that waits for the clk domain passes its
synchronizers in clk cycles, which are now shorter. The port budgets stay in nanoseconds, and the chip's integration notes
give the timing of each port.
