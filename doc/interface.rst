=======================================
Cholet-QRD leakage whitener: interface
=======================================

The whitener (module whitener) takes range-FFT samples on an AXI4-Stream slave, whitens
every range bin across the 8 virtual channels, and gives the whitened bins on an
AXI4-Stream master. Software sets it up through an AXI4-Lite slave. The hardened
rotation_tile, placed four times inside it, has its own ports, specified in the second half
so that the tile can be verified where it stands. The arithmetic is that of the plan
(section Arithmetic), and every output bit must match the model.


Top ports
=========

The top has no parameters. Inputs never reach outputs through logic
alone, and every output leaves a flop.

=================  ===  =====  =========  =====  ==============================================
Port               Dir  Width  Clock      Side   Function
=================  ===  =====  =========  =====  ==============================================
clk                in   1                 south  main clock, 8.5 ns
cfg_clk            in   1                 south  register clock, 17.0 ns, rises with every
                                                 other rising edge of clk
rst_n              in   1      clk        south  reset of the clk domain, active low
cfg_rst_n          in   1      cfg_clk    south  reset of the register file, active low
s_axis_tdata       in   32     clk        west   sample {Q[15:0], I[15:0]}
s_axis_tvalid      in   1      clk        west
s_axis_tlast       in   1      clk        west   last beat of a chirp
s_axis_tuser       in   2      clk        west   profile, on the first beat of a chirp
s_axis_tready      out  1      clk        west
m_axis_tdata       out  40     clk        west   whitened element {Q[19:0], I[19:0]}
m_axis_tvalid      out  1      clk        west
m_axis_tlast       out  1      clk        west   last beat of a chirp
m_axis_tready      in   1      clk        west
s_axil_awaddr      in   12     cfg_clk    south  byte address
s_axil_awvalid     in   1      cfg_clk    south
s_axil_awready     out  1      cfg_clk    south
s_axil_wdata       in   32     cfg_clk    south
s_axil_wstrb       in   4      cfg_clk    south
s_axil_wvalid      in   1      cfg_clk    south
s_axil_wready      out  1      cfg_clk    south
s_axil_bresp       out  2      cfg_clk    south  always OKAY (0)
s_axil_bvalid      out  1      cfg_clk    south
s_axil_bready      in   1      cfg_clk    south
s_axil_araddr      in   12     cfg_clk    south  byte address
s_axil_arvalid     in   1      cfg_clk    south
s_axil_arready     out  1      cfg_clk    south
s_axil_rdata       out  32     cfg_clk    south
s_axil_rresp       out  2      cfg_clk    south  always OKAY (0)
s_axil_rvalid      out  1      cfg_clk    south
s_axil_rready      in   1      cfg_clk    south
irq                out  1      cfg_clk    south  interrupt, active high, level
scan_en            in   1                 south  scan shift enable, clock gate test enable
test_mode          in   1                 south  bypasses the reset synchronizers
scan_in            in   32                south  scan chain inputs
scan_out           out  32                south  scan chain outputs
=================  ===  =====  =========  =====  ==============================================

Scan chain index 6t + c (c = 0 to 5) belongs to tile t and indices 24 to 31 to the top.
The chains are stitched by the flow, so scan_out is tied to 0 in the RTL and the testbench
sees 0 on it.


Sample stream in
================

A chirp is 8·BINS beats in channel-major order: channel c = 0 to 7 and, within a channel,
bins b = 0 to BINS − 1. Each beat is one sample, I in tdata[15:0] and Q in tdata[31:16],
two's complement. tuser[1:0] on the first beat selects the profile (0 to 3), and tuser is
ignored on every other beat. tlast is high on the last beat, and only there.

A beat is accepted on a clk edge with s_axis_tvalid and s_axis_tready both high. BINS and
the other settings of a chirp are those committed when its first beat is accepted (see
Registers). s_axis_tready is low while rst_n is in effect, during the factor store's
initialization after rst_n, and while the corner-turn buffer has no room for the beat
after the next one (see Corner turn in the plan). From rst_n, with the source always valid
and the sink always ready, it never falls for chirps at L = 0 (see Throughput in the plan
for the rule with leakage).

Framing errors
--------------

Two framing errors are detected from tlast. Both set STATUS.FRAME_ERR, and a discarded chirp
never reaches the chain, produces no output and does not count in CHIRPS.

- Early tlast: tlast on a beat before the chirp's last beat. The partial chirp is discarded,
  and the next beat is the first beat of a new chirp.
- Missing tlast: the chirp's last beat (beat 8·BINS) without tlast. The chirp is discarded
  together with every later beat up to and including the next beat with tlast. The beat
  after that starts a new chirp.

This also realigns the stream after a reset of the clk domain in the middle of a chirp. The
first accepted beat after reset starts a chirp, and if the source is mid-chirp, its tlast
ends a short chirp that is discarded.


Whitened stream out
===================

For each chirp the whitener gives BINS whitened vectors in bin order b = 0 to BINS − 1,
leakage bins included, each as 8 beats y_0 to y_7. tdata holds I in [19:0] and Q in
[39:20], two's complement with 12 fractional bits. tlast is high on the last beat of the
chirp, and only there. Leakage vectors produce no output.

Chirps leave in the order their first beats were accepted. While m_axis_tready is low,
tvalid, tdata and tlast hold. The latency from input to output is not specified, and the
testbench must not depend on it.


Registers
=========

The AXI4-Lite slave runs on cfg_clk with a 12-bit byte address and 32-bit data. Addresses
are word aligned and address bits [1:0] are ignored. Unmapped addresses read 0 and ignore
writes. Every response is OKAY. On read-write registers wstrb is honoured per byte, and bits
beyond a field read 0. A write to CTRL or STATUS acts only if wstrb[0] is set.

======  ===========  ======  ======  =====================================================
Offset  Name         Access  Reset   Fields
======  ===========  ======  ======  =====================================================
0x000   CTRL         W       0       bit 0 COMMIT, bit 1 INIT, reads 0
0x004   BINS         RW      256     [8:0] bins per chirp, even, 64 to 256
0x008   LEAK_FIRST   RW      0       [7:0] first leakage bin
0x00C   LEAK_COUNT   RW      0       [4:0] leakage bins L, 0 to 16
0x010   LAMBDA       RW      0xFF00  [15:0] forgetting factor λ, value / 2¹⁶
0x014   WEIGHT       RW      0x169B  [15:0] leakage weight, value / 2¹⁶
0x018   DELTA_SHIFT  RW      8       [4:0] initial diagonal 2^DELTA_SHIFT, 0 to 16
0x01C   STATUS       R, W1C  0       bit 0 COMMIT_ERR, bit 1 FRAME_ERR, bit 2 CHIRP_DONE,
                                     bit 8 BUSY (read only)
0x020   IRQ_ENABLE   RW      0       [2:0] enables for STATUS bits 2:0
0x024   CHIRPS       RO      0       [15:0] chirps output since rst_n, wraps
0x028   COMMITTED    RO      0x0200  committed set, packed as below
                             0100
0x030   FS_ADDR      RW      0       [8:0] factor store word for software reads
0x034   FS_DATA_LO   RO              factor store word [31:0] at FS_ADDR
0x038   FS_DATA_HI   RO              factor store word [63:32] at FS_ADDR
======  ===========  ======  ======  =====================================================

Staged and committed settings
-----------------------------

BINS, LEAK_FIRST, LEAK_COUNT, LAMBDA, WEIGHT and DELTA_SHIFT are staged: a write changes
only the staged value, which is what these addresses read back. Writing 1 to CTRL.COMMIT
copies all six to the committed set at once. The commit is refused, STATUS.COMMIT_ERR sets
and the committed set stays as it was, if any of the following holds for the staged values:

- BINS is odd, below 64 or above 256.
- LEAK_COUNT is above 16.
- DELTA_SHIFT is above 16.
- LEAK_FIRST + LEAK_COUNT is above BINS.

The first accepted beat of a chirp latches the committed BINS, LEAK_FIRST, LEAK_COUNT,
LAMBDA and WEIGHT, with tuser, into the chirp's descriptor, and the chirp uses that set
throughout. DELTA_SHIFT is taken when an initialization
starts. A COMMIT takes effect on the cfg_clk edge that performs the write and raises
s_axil_bvalid, 2 clk cycles after the cfg_clk edge that accepted the later of its address
and data. A chirp whose first beat is accepted on that clk edge or later gets the new set,
and a chirp whose first beat is accepted earlier gets the old one.

Software writes WEIGHT = min(round(√(1 − λ²) · 2¹⁶), 0xFFFF) with every LAMBDA. The
whitener does not compute or check it.

CTRL.INIT re-initializes all four profiles in the factor store to δ·I with the committed
DELTA_SHIFT. It starts as soon as the swap engine is idle and drops any preparation that no
marker has used yet. A chirp whose first beat is accepted after the edge that performs the
write starts from δ·I, and one whose first output beat was given before that edge finishes
with its own factor. For a chirp between the two either is correct. Chirps that keep their
factor come before those that start from δ·I, and their factor is not written back. Input
is still accepted during the initialization, and the next marker waits at the chain entry
until it ends. A write with both bits set commits first, so the initialization uses the new
DELTA_SHIFT if the commit is accepted.

COMMITTED reads part of the committed set (LAMBDA and WEIGHT are not readable once
committed):

==========  ============
Bits        Field
==========  ============
[8:0]       BINS
[16:9]      LEAK_FIRST
[21:17]     LEAK_COUNT
[26:22]     DELTA_SHIFT
==========  ============

Status and interrupt
--------------------

- COMMIT_ERR sets on a refused commit.
- FRAME_ERR sets on an early or a missing tlast.
- CHIRP_DONE sets when the last output beat of a chirp is accepted on m_axis.
- BUSY reads 1 while an initialization is pending or running, while a chirp is read out of
  the corner turn or waits for its marker, and from a chirp's marker entering the chain
  until its last output beat is accepted. A chirp whose input is still arriving does not
  set BUSY.

Bits 2:0 are cleared by writing 1 to them. irq is the OR of STATUS[2:0] & IRQ_ENABLE[2:0]
and leaves a flop, so it follows a set, a clear or an enable change by one cfg_clk cycle.
CHIRPS counts the chirps whose last output beat was accepted, and rst_n clears it. BUSY and
CHIRPS are read as they stand one clk cycle after the read is accepted.

Factor store reads
------------------

FS_DATA_LO and FS_DATA_HI read the 64-bit factor store word at FS_ADDR. Each of the two
reads the word afresh, so a pair of reads can straddle a write by the swap engine. Profile
p, tile t and tile factor address i (see Factor port) is word p·128 + t·16 + i, with t
from 0 to 3 and i from 0 to 10, 176 words in all. No other word is ever written, and those
read an undefined value. An entry
word is {Q[17:0], I[17:0]} in bits [35:0] and a reciprocal word {shift[5:0], mant[15:0]} in
bits [21:0], with the upper bits 0. The read is served only while the swap engine is idle,
so rvalid comes later when it meets an initialization, an unload, λ staging or a preload.
An unload that is due (its marker has left row 7) goes before a waiting read, so the read
returns the word as the unload wrote it. A read accepted on or after the edge that performs
a CTRL.INIT write returns the initialized word. A read accepted earlier may return the old
or the initialized word. An unload that is not yet due does not hold the read, which then
returns the word from before that unload. A profile that is in the tiles' active banks is
only in FS as it was when it was last unloaded.

AXI4-Lite handshakes
--------------------

The write and read channels are independent. Address and data of a write may be accepted
in either order or together. The write is performed on the next cfg_clk edge after both are
in, and s_axil_bvalid rises on that edge. A read of a register is answered on the cfg_clk
edge after its address is accepted, with rdata and rvalid. A read of FS_DATA_LO or
FS_DATA_HI is answered once the factor store has been read (see Factor store reads).

The slave holds at most one write and one read at a time. awready is low while an address is
held, wready while data is held, and both until the B response has been accepted. arready is
low until the R response has been accepted. Outside reset they are high at all other
times. B responses therefore come in the order of the writes and R responses in the order
of the reads.


Resets
======

Each reset is synchronized to its own clock by a two-flop reset_sync, which asserts and
releases on edges of that clock. Let E be the first rising edge of that clock at which the
reset input is sampled low, and H the first at which it is sampled high again. Every flop
of the domain takes its reset value on each edge from E + 2 to H + 1, and the domain runs
normally from H + 2. The ports of the table below hold their reset values from E + 2 on.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * -
     - rst_n
     - cfg_rst_n
   * - Clock
     - clk
     - cfg_clk
   * - Resets
     - stream_in, corner turn, chain entry and exit, link stages, tiles, factor store engine,
       m_axis output registers and CHIRPS
     - AXI4-Lite slave, staged and committed settings, STATUS, IRQ_ENABLE, FS_ADDR and any
       factor store read not yet answered
   * - Survives
     - every register and setting of the cfg domain
     - descriptors already latched, factors, chirps in flight, CHIRPS and an INIT whose
       write was performed, which still runs
   * - Ports held during reset
     - s_axis_tready 0, m_axis_tvalid 0
     - awready, wready, arready, bvalid, rvalid and irq 0
   * - After release
     - the factor store initializes all four profiles (176 words, one per cycle) with the
       committed DELTA_SHIFT, and s_axis_tready stays low until that is done, about 180
       clk cycles after H
     - awready, wready and arready rise on edge H + 2
   * - Minimum low time
     - see Integration notes, Resets
     - see Integration notes, Resets

Either reset can be asserted alone or both together, at any clock edge, and each acts on
its own domain only. A chirp uses a whole old set or a whole default set, never a mix.
After rst_n no output beat is given until new input arrives. In test mode (test_mode = 1)
the synchronizers are bypassed, every flop of the domain takes its reset value on each edge
from E to H − 1, and the domain runs from H.


Rotation tile ports
===================

The tile (module rotation_tile) has one clock and no parameters. rst_n is synchronous,
driven from the top's reset_sync.

====================  ===  =====  =====  ================================================
Port                  Dir  Width  Side   Function
====================  ===  =====  =====  ================================================
clk                   in   1      south
rst_n                 in   1      south  synchronous reset, active low
fwd_in_data           in   40     west   element {Q[19:0], I[19:0]}
fwd_in_valid          in   1      west
fwd_in_kind           in   3      west   vector kind, see Links
fwd_in_last           in   1      west   element 7 of a vector
fwd_in_credit         out  1      west   one pulse per element removed
fwd_out_data          out  40     east
fwd_out_valid         out  1      east
fwd_out_kind          out  3      east
fwd_out_last          out  1      east
fwd_out_credit        in   1      east
ret_in_data           in   40     east
ret_in_valid          in   1      east
ret_in_kind           in   3      east
ret_in_last           in   1      east
ret_in_credit         out  1      east
ret_out_data          out  40     west
ret_out_valid         out  1      west
ret_out_kind          out  3      west
ret_out_last          out  1      west
ret_out_credit        in   1      west
cfg_tile              in   3      south  tile index t, 0 to 3, tied at the top
fac_valid             in   1      south  factor port request
fac_write             in   1      south  1 write, 0 read
fac_addr              in   4      south  factor address, see Factor port
fac_wdata             in   36     south
fac_ready             out  1      south
fac_rvalid            out  1      south  read data valid, one pulse per read
fac_rdata             out  36     south
scan_en               in   1      south
test_mode             in   1      south
scan_in               in   6      south
scan_out              out  6      south  tied 0 in the RTL
====================  ===  =====  =====  ================================================

Every tile output leaves a flop, and every input reaches a flop through at most a gate or
two.

Links
-----

Tile t holds row t on its forward chain (fwd_in to fwd_out) and row 7 − t on its return
chain (ret_in to ret_out). A vector is 8 elements, sent at most one per cycle in channel
order j = 0 to 7, with last on element 7. An element is transferred on a clk edge with
valid high. The kind field is:

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Bit
     - Meaning
   * - kind[0]
     - 1 for a leakage (update) vector and 0 for a whitening vector, the same on all 8
       elements.
   * - kind[1]
     - Chirp marker, only on element 0 of the first vector of a chirp. Each row loads its λ
       from the tile's staged λ as the marker element passes it.
   * - kind[2]
     - Bank swap, only together with kind[1]. Each row swaps its active and standby banks
       (entries and reciprocal) as the marker element passes it.

kind[1] = 1 with kind[2] = 0 marks a chirp of the same profile as the one before: λ changes
and the banks stay. Markers pass the tile with their element and leave with it.

Row k of a leakage vector updates its entries and leaves element k as 0. Row k of a
whitening vector replaces x_k by y_k and substitutes into the later elements. In both,
elements j < k leave unchanged, and elements leave in the order they came.

Flow control is by credits, counted in elements. Every receiver has an element FIFO of
LINK_DEPTH (12) entries and pulses its credit output once, for one cycle, for each element
it removes. Every sender starts with LINK_DEPTH credits after reset, sends only while it
holds one, and gets one back for each pulse on its credit input. The top puts exactly one
register stage on every link signal, data and credit, in each direction. A tile fed at one
element per cycle on both chains, and never stalled by credits, gives one element per cycle
on both outputs in steady state while whitening.

Factor port
-----------

All factor port accesses go to the standby bank of a row. A transfer happens on a clk edge
with fac_valid and fac_ready both high. A write takes fac_wdata and is performed on the next
edge. A read returns exactly one fac_rvalid pulse, with fac_rdata, after the second edge
following its transfer, so reads return in request order. fac_ready leaves a flop and is low
for one cycle ahead of every boundary write-back, which shares a write port with the factor
port.

===============  ==================================================  =======================
fac_addr         Word                                                fac_wdata, fac_rdata
===============  ==================================================  =======================
0 to 7 − t       forward row entry r_t,t+i at i = fac_addr           {Q[17:0], I[17:0]}
                 (i = 0 is the diagonal)
8 − t to 8       return row entry r_7−t,7−t+i at                     {Q[17:0], I[17:0]}
                 i = fac_addr − (8 − t), i = 0 to t
9                forward row reciprocal                              {14'b0, shift, mant}
10               return row reciprocal                               {14'b0, shift, mant}
11 to 14         unused
15               staged λ, write only                                [15:0]
===============  ==================================================  =======================

Reads of addresses 11 to 15 return 0, and writes to 11 to 14 are ignored. A reciprocal
written over the port must have a shift of at least 12, since the scaling of y_k shifts by
shift − 12. The tile does not check it.

A diagonal entry keeps only its I part, so a read of a diagonal returns Q = 0. The staged λ
is loaded into each row as the next marker element passes it. After reset both banks of
both rows are undefined. The first marker after reset always carries a swap, so no vector
ever uses an undefined bank.

The top keeps two rules that the tile does not check:

- It never accesses a row's standby bank while a marker with a swap is between the chain
  entry and that row.
- It never writes the staged λ while a marker is between the chain entry and row 7.


Collisions
==========

The table gives the outcome wherever two requests meet on one address or resource. Where it
says the order is free, either outcome is correct and the testbench must accept both.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Requests
     - Outcome
   * - AXI write and read of one register in the same cfg_clk cycle
     - A read accepted on the edge that takes the later of the write's address and data
       returns the old value, and one accepted on the edge that performs the write or later
       returns the new one.
   * - Write to a staged register, then COMMIT
     - The commit copies every staged value whose write was accepted before the CTRL write.
   * - COMMIT and the first accepted beat of a chirp
     - The chirp gets the new set if its first beat is accepted on or after the edge that
       raises s_axil_bvalid for the CTRL write, else the old set (see Staged and committed
       settings).
   * - COMMIT and INIT in one write
     - Commit first, then initialization with the resulting DELTA_SHIFT.
   * - CTRL.INIT while chirps are in flight
     - Each chirp keeps its own factor or starts from δ·I by the rule in Staged and
       committed settings.
   * - STATUS set event and W1C of the same bit in the same cycle
     - The bit ends set.
   * - STATUS set event and a read of STATUS in the same cycle
     - The read returns the old value, the next read the new one.
   * - FS_DATA read while the swap engine or an initialization uses the factor store
     - The read waits for the engine and returns the word after the engine's write, if any,
       on that address. A due unload goes before the read, and the read before the next
       preparation. Against CTRL.INIT the edge that accepts the read decides (see Factor
       store reads).
   * - FS_ADDR write and FS_DATA read in the same cfg_clk cycle
     - The read uses the old FS_ADDR.
   * - FS_DATA read while rst_n is in effect
     - The read waits for the initialization after the reset and returns the initialized
       word. A read accepted before rst_n acts returns either the old word or the
       initialized one.
   * - CTRL.INIT written again
     - A request made before the previous one has started is merged with it. One made
       during an initialization starts another once it ends.
   * - rst_n and cfg_rst_n together
     - Each acts on its own domain as if alone. The order of release is free.
   * - cfg_rst_n and the first beat of a chirp
     - A chirp whose first beat is accepted on or after edge E + 2 of the reset (see Resets)
       gets the whole default set, an earlier one the whole set committed before.
   * - m_axis back-pressure at a chirp boundary
     - No beat is lost or repeated, tlast stays on the last beat, and markers keep their
       order.
   * - Corner-turn macro written and read in the same cycle
     - The write goes first and the read takes the next cycle, since writes come at most
       every second cycle.
   * - Tile: forward and return row on the rotation unit or the boundary unit in the same
       cycle
     - The forward row goes first and the return chain waits in its FIFO, unless the return
       FIFO holds 8 elements (CHANNELS) or more. The return row then goes first until its
       FIFO has drained to 2 (CHANNELS/3).
   * - Tile: boundary write-back and a factor port write
     - The write-back goes first. fac_ready is low in the cycle before it, so the two never
       meet. Rotated entries and factor port reads use ports of their own.
   * - Tile: factor read after a write to the same address
     - The read returns the written word, since a word reads back the cycle after its write.
   * - Tile: marker with swap and a factor access to the same row's standby bank
     - Excluded by the top (see Factor port).
