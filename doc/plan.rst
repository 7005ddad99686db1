=================================
Cholet-QRD leakage whitener: plan
=================================

The whitener sits between the range FFT and the Doppler stage of the 77 GHz MIMO radar
sensor. Transmitter leakage and bumper reflections colour the noise across the 8 virtual
channels that the block takes. We keep an upper-triangular factor R of the leakage
covariance, update it by complex Givens rotations from leakage-only range bins with a
forgetting factor λ, and whiten every range bin x by forward substitution through R.

A leakage vector x is rotated into R as the row xᵀ, so RᴴR tracks the conjugate of the
covariance. Whitening therefore solves Rᵀy = x, and y has the identity as its covariance.
The leakage bins of a chirp update R before any bin of that same chirp is whitened.

The 8-row triangular array is folded onto four identical tiles. Tile t holds row t (its
forward row) and row 7−t (its return row), 9 entries in all, so every tile carries the
same work. A vector passes rows 0 to 3 forward through tiles 0 to 3, turns at the east edge
of tile 3, and passes rows 4 to 7 back through tiles 3 to 0. Tile 0 takes every vector in
and gives every result out, so both streams sit on the west edge beside it.

==============  ===============  ====================  ==============  ===============
Level           Module           Instances             Planned cells   Synthesized
==============  ===============  ====================  ==============  ===============
rotation_tile   rotation_tile    u_tile0 to u_tile3    17,000 each     32,565 each
whitener        whitener         1                     14,000 own      11,762 own
all                                                    about 116,000   about 142,000
==============  ===============  ====================  ==============  ===============

The tile count is that of run tile_synth_4 (runs.csv), on the RTL of 19:09. The top's own
count is that of the top RTL author's synthesis of the RTL of 19:03, which has no run record
yet.

The tile is hardened once and placed four times. The top also holds seven 512x64 SRAMs:
six for the corner turn (u_ct0 to u_ct5) and one factor store (u_fs).

Channel count
-------------

The channel count is the package parameter CHANNELS, and it is 8. The plan left it at 12 or
8, whichever brought the total nearer 116,000 cells after the first synthesis of the tile.
That synthesis used Booth multipliers, Kogge-Stone carry chains and ABC mapping at 8.5 ns,
and counted logic cells without buffers:

========  =====  ============  ==============
CHANNELS  Tiles  Cells a tile  Tiles and top
========  =====  ============  ==============
12        6      35,491        about 228,000
8         4      33,118        about 151,000
========  =====  ============  ==============

A tile hardly shrinks at 8 channels, because its boundary unit, rotation unit and sequencer
do not depend on the channel count and only the register file and the queues do. The
number of tiles decides the total, and 8 channels is the nearer of the two. The tile is
still about twice the 17,000 cells of this plan and under the limit of 51,000 synthesized
cells. The top's own count at the decision, about 18,300, has since fallen to 11,762. Every
figure in this plan is for 8 channels unless it says otherwise.


Arithmetic
==========

The model in ``model/arith.py`` is the definition of every bit, and the testbench compares
the RTL with it beat for beat. This section states in words and formulas what it computes.

Formats
-------

=====================================  =================  ===========================
Quantity                               Width (per part)   Value
=====================================  =================  ===========================
Input sample I, Q                      16 signed          input LSB
Element in flight x (I, Q)             20 signed          input LSB
Whitened element y (I, Q)              20 signed          2⁻¹² (Y_FRAC = 12)
Factor entry r_kj (I, Q)               18 signed          input LSB
Diagonal reciprocal                    16 + 6 unsigned    mant / 2^shift
c, s, cλ, sλ                           16 signed          2⁻¹⁵
λ and the leakage weight w             16 unsigned        2⁻¹⁶
=====================================  =================  ===========================

Diagonal entries are real and never negative, and their Q part is 0. The reciprocal keeps
a mantissa in [2¹⁵, 2¹⁶) with its own shift, so that rows whose diagonals differ by 60 dB
keep 16 significant bits each.

Two operators are used throughout:

- ``rne(v, n)`` is v / 2ⁿ rounded to the nearest integer, ties to even (``rne(v, 0) = v``).
- ``satW(v)`` clamps v to the signed W-bit range [−2^(W−1), 2^(W−1) − 1].

Every product is rounded and saturated on its own before it enters a sum, and every sum is
saturated to the width of its destination.

Leakage weight
--------------

Every element of a leakage vector is scaled at the chain entry, before row 0, by
w = √(1 − λ²)::

    x ← sat20(rne(x · w, 16))        for the I and the Q part

Software writes WEIGHT together with LAMBDA, and both are committed and latched together.
Without the weight a stationary leakage of amplitude σ drives the diagonal to
σ / √(1 − λ²), which is 11.3σ at the reset λ of 0xFF00 (0.9961), and the 18-bit entries
saturate near σ = 11,600. With the weight the diagonal settles near σ.

Boundary update
---------------

Row k is updated by the leakage element x_k = (x_I, x_Q) with its diagonal r = r_kk. The
boundary unit computes the new diagonal r', the reciprocal (mant, shift) and the
coefficients c and s:

1. ``p = sat18(rne(λ · r, 16))``
2. ``a = p² + x_I² + x_Q²``, exact and below 2⁴⁰.
3. If a = 0, the result is r' = 0, mant = 0xFFFF, shift = 16, c = 2¹⁵ − 1 and s = 0, and
   the steps below are skipped.
4. Normalize by an even shift: ``n = 20 − ceil(bitlength(a) / 2)`` and ``a_n = a · 2^(2n)``,
   so a_n lies in [2³⁸, 2⁴⁰) and m = a_n / 2⁴⁰ in [0.25, 1).
5. Read the seed table at index ``a_n[39:33]`` (32 to 127) for u0 and h.
6. One Newton step: ``mh = rne(a_n[39:24] · h, 14)``, ``u1 = 3 · u0 − mh``, and
   ``mant = min(max(u1, 2¹⁵), 2¹⁶ − 1)``. The shift is ``35 − n``.
7. ``r' = sat18(rne(a_n[39:22] · mant, 13 + n))``
8. ``c = sat16(rne(p · mant, shift − 15))`` and, for each part,
   ``s = sat16(rne(x · mant, shift − 15))``.

The reciprocal approximates 1/√a = 1/r', so c = λr/r' and s = x_k/r'. The shift runs from
16 to 35 for an updated diagonal and from 15 to 31 for the initial one, and fits 6 bits.
The scaling of y_k shifts by shift − 12, so a reciprocal with a shift below 12 cannot be
used (see the interface specification, Factor port).

The seed table has 96 entries. Entry i is taken at the centre of its bin,
m_c = (i + 0.5) / 128:

- u0 ≈ m_c^(−1/2) in Q2.14, between 16,416 and 32,515.
- h ≈ m_c^(−3/2) / 2 in Q3.13, between 4,120 and 32,015.

Each is first rounded to 2⁻²⁴ (h to 2⁻²³) and then by ``rne`` to its 16 bits, exactly as
``arith.SEED_TABLE`` does. Read as Q.15, 3·u0 is 1.5·u0, and mh is m·u0³/2, so step 6 is the
Newton step u1 = u0 (3 − m u0²) / 2 for 1/√m. The RTL copy of the table is generated from
the model by a committed script.

Row coefficients and rotation
-----------------------------

After the recursion the row forms, once per update::

    cλ = sat16(rne(c · λ, 16))        sλ = sat16(rne(s · λ, 16))  (each part)

For every j > k the rotation unit updates the entry r = r_kj and the element x = x_j. Each
product is ``q(coef, v) = sat20(rne(coef · v, 15))``, four per cycle:

=======  =============================================================
Cycle    Products
=======  =============================================================
A        A0 = q(cλ, r_I), A1 = q(cλ, r_Q), A2 = q(c, x_I), A3 = q(c, x_Q)
B        B0 = q(s_I, x_I), B1 = q(s_Q, x_Q), B2 = q(s_I, x_Q), B3 = q(s_Q, x_I)
C        C0 = q(sλ_I, r_I), C1 = q(sλ_Q, r_Q), C2 = q(sλ_I, r_Q), C3 = q(sλ_Q, r_I)
=======  =============================================================

::

    r'_I = sat18(A0 + B0 + B1)          r'_Q = sat18(A1 + B2 − B3)
    x'_I = sat20(A2 − (C0 − C1))        x'_Q = sat20(A3 − (C2 + C3))

which is r' = cλ·r + s̄·x and x' = c·x − sλ·r. Element k leaves row k as 0 in both parts,
and elements j < k pass the row unchanged.

Whitening
---------

Row k scales its own element in the boundary unit and substitutes into the later ones in
the rotation unit::

    y_k = sat20(rne(x_k · mant, shift − 12))                 (each part)
    P0 = r_I·y_I   P1 = r_Q·y_Q   P2 = r_I·y_Q   P3 = r_Q·y_I   each sat20(rne(·, 12))
    x'_I = sat20(x_I − (P0 − P1))       x'_Q = sat20(x_Q − (P2 + P3))

There is no conjugate, since R tracks the conjugate covariance. Elements j < k pass
unchanged, and y_k leaves row k in place of x_k.

Initial factor
--------------

Every profile starts as δ·I with δ = 2^DELTA_SHIFT (0 to 16). Its diagonal entries are δ,
its off-diagonal entries 0 and its reciprocals (0x8000, 15 + DELTA_SHIFT). This holds after
rst_n and after CTRL.INIT.

Dynamic range
-------------

Entries are whole input LSBs, which bounds the range of leakage levels that a diagonal can
follow. Write λ = 1 − ε (ε = 2⁻⁸ at the reset value 0xFF00). A stationary diagonal r moves
by about ε·r per update, both in the decay λ·r and in the growth from the weighted element,
since the squared weighted element adds about 2ε·r² to r². Below r = 1/(2ε), 128 LSB at
0xFF00, that step rounds away and the diagonal stays where it is. With 16-bit samples a
leakage amplitude is at most about 46,000 LSB, so at λ = 0xFF00 the rows follow a spread of
about 51 dB between channels. A smaller λ lowers the floor, to 8 LSB (75 dB) at 0xF000.

This is a known limit of the design. The usable range, as the model tests state it
(test_lambda_range and test_lambda_beyond_range), is LAMBDA up to 0xFF00 with leakage of at
least 1500 LSB rms per channel, where every diagonal stays within 2.5% rms of the
floating-point twin. Weaker leakage can be followed at a smaller λ (300 LSB at 0xF800).
Above 0xFF00 (0xFF40 and 0xFFE0 at 1500 LSB) the diagonals drift from the twin. The 60 dB
spread case is kept as an expected failure (test_exact_model_whitens_spread). Its whitened
covariance has a condition number of 32.4 at 8 channels against a limit of 2, while the
twin passes it.

Boundary unit schedule
----------------------

In this kit a 16 × 18 product with rounding and saturation takes about 7.5 ns at the slow
corner, against about 7.1 ns between flops once uncertainty, clock-to-Q, setup and OCV are
taken from the 8.5 ns. Every product therefore takes two register stages. boundary_unit has
two multipliers (A and B), each fed from operand registers loaded a cycle ahead, so that no
selection sits in front of a multiplier. A multiplier leaves two partial products on the
halves of its second operand, and the logic that uses the product adds them together with
its rounding in the next stage.

From the diagonal read to the write-back of r', the reciprocal and c and s the recursion may
take at most 14 cycles. The table gives the work of each cycle after the read (cycle 0),
with its result registered at the end of the cycle:

=======  ==========================================================================
Cycle    Work
=======  ==========================================================================
1        A: x_I·x_I, B: λ·r
2        p = sat18(rne(λ·r, 16)), A: x_Q·x_Q
3        x_I² + x_Q², A: p·p
4        a = p² + x_I² + x_Q²
5        leading-zero count of a, half shift n
6        normalizing shift, seed-table read, a_n[39:22]
7        B: a_n[39:24]·h
8        mh = rne(a_n[39:24]·h, 14)
9        u1 = 3·u0 − mh, clamped to mant
10       A: a_n[39:22]·mant, B: p·mant
11       shifts by 13 + n and by shift − 15 (= 20 − n), keeping the half and sticky
         bits, A: x_I·mant, B: x_Q·mant
12       rounding and saturation of r' and c, shift of x·mant by 20 − n
13       rounding and saturation of s, write-back of r', (mant, shift), c and s, or the
         fixed result for a = 0
=======  ==========================================================================

That is 13 cycles, one under the limit. One update is in flight at a time. boundary_unit
asserts the bound, and the testbench runs leakage vectors back to back so that the
assertion is exercised. The unit then forms cλ and sλ on its own multipliers, c from its
rounding in cycle 12, cλ leaving in cycle 15 and sλ in cycle 16 (see Leakage vectors in the
chain).

The whitening scale y_k takes both multipliers in the cycle after its start, is shifted in
the next and rounded in the one after, so y_k is ready 4 cycles after its read. Multiplier
A is busy with an update in its cycles 1, 2, 3, 10, 11 and 14 and multiplier B in 1, 7, 10,
11, 13 and 14, so the sequencer never starts a scale 0, 1, 2, 6, 9, 10, 12 or 13 cycles after
an update.

Storing a beside r_kk would change the low bits of the recursion against the formula above
and add a word per row to both banks and to the factor store, so a is not stored.


Rotation tile
=============

The tile (rotation_tile) contains these units:

- element_fifo, one at each chain input (u_fwd_fifo, u_ret_fifo), LINK_DEPTH entries.
- tile_sequencer (u_sequencer), which takes elements from both FIFOs, schedules both rows on
  the common units, loads λ and swaps banks at chirp markers, and serves the factor port.
- tile_regfile (u_regfile), a flip-flop register file with 3 read and 2 write ports. It
  holds both banks (active and standby) of both rows, 2 × 9 words. A diagonal word keeps
  the 18-bit real diagonal and its 22-bit reciprocal, an off-diagonal word the 36-bit entry.
  Every word sits behind a clock_gate instance enabled by its own write, and a word written
  in cycle n reads back in cycle n+1. A read port takes one cycle from its address, through
  a one-hot select flop and an AND-OR tree, to its data.
- boundary_unit (u_boundary), the recursion and the scaling y_k.
- rotation_unit (u_rotation), four real multipliers of up to 18 × 20 bits with rounding and
  saturation, one complex multiply-accumulate per cycle.
- result_queue, one per row (u_fwd_queue, u_ret_queue), 12 entries with the chain's output
  register and its credit counter.

Read port 1 feeds the boundary unit, read port 0 the rotation unit and read port 2 the
factor port. Write port 0 takes rotated entries and write port 1 the boundary write-back or
a factor port write. The element FIFOs and result queues are clock-gated per entry like the
register file.

Element order
-------------

Every element popped from a FIFO takes the next entry of its row's result queue. An element
that the row only passes (j < k), and element k of a leakage vector, which leaves as 0,
fill their entry at once. Computed elements fill theirs when the rotation unit or the
boundary unit returns them. The queue sends its head as soon as it is filled and a credit
is held, so elements leave in the order they came, at one per cycle.

Work per vector
---------------

While whitening, tile t computes 7 − t substitutions for its forward row and t for its
return row, 7 rotation-unit cycles in an 8-cycle vector period, plus two scalings in the
boundary unit. Results leave through the result queues and are not written back.

A leakage update costs 3 rotation cycles per off-diagonal entry, 3 × 7 = 21 for the tile.
With the two recursions and no overlap at all that is 14 + 3(7 − t) + 14 + 3t = 49 cycles,
within the allowance of 64 per leakage vector.

Two rows on one rotation unit
-----------------------------

Delaying the forward chain at tile t also delays the return chain at tile t by the same
amount once the vector has gone round the loop, so a phase conflict between the two rows is
resolved in favour of the forward row and the return row waits. The return FIFO then
settles at a fixed occupancy.

After a run of leakage vectors the return row can be left a whole vector behind. Forward
priority alone would keep it there, with the return FIFO holding the backlog and the sender
of the return chain short of credits, so that the chain never caught up. The sequencer
therefore gives the return row priority once its FIFO holds CHANNELS (8) elements, a whole
vector, and keeps it until the FIFO has drained to CHANNELS/3 (2). The hysteresis stops the
priority from flipping on every element while the backlog drains.

Leakage vectors in the chain
----------------------------

Row k + 1 starts its update only when row k has rotated element k + 1 of the same leakage
vector, so a leakage vector crosses the eight rows one after the other. The whitening
vectors behind it wait in every row, and the output runs dry once the vectors ahead of it
have left. This stall comes once per chirp, however many leakage vectors there are, so it
weighs most at L = 1, where the budget grows by only 64 cycles.

The path from row to row, counted from the pop of element k in row k:

================================================  ======  ===
Step                                              Before  Now
================================================  ======  ===
Diagonal read and recursion up to the write back  14      14
Write back to cycle A of element k + 1            4       2
Cycle A to the rotated element                    6       6
Rotated element to its pop in row k + 1           4       4
Total                                             28      26
================================================  ======  ===

The boundary unit forms cλ and sλ itself, on its own multipliers, which are free once the
products with the new reciprocal are taken:

=======  ==========================================================================
Cycle    Work
=======  ==========================================================================
12       c (0x7FFF for a = 0) from its rounding into the operands of B
13       s from its rounding into the operands of A and B, B: c·λ
14       cλ = sat16(rne(c·λ, 16)), A: s_I·λ, B: s_Q·λ
15       sλ = sat16(rne(s·λ, 16)) for each part, cλ leaves the unit
16       sλ leaves the unit
=======  ==========================================================================

The recursion still writes back in cycle 13, and the next update may start in cycle 14, so
updates keep their pace. A scale must not meet cλ or sλ on the multipliers either, so the
sequencer also keeps scales out of cycles 12 and 13 after an update. The rotation unit no
longer has a coefficient operation, which frees one of its slots per row and update.

The sequencer schedules an update as follows:

- The row may pop its first rotation 12 cycles after its diagonal. Cycle A of that
  rotation then falls in the cycle in which cλ leaves the boundary unit, and takes cλ from
  there. Later rotations use the row's registered copy. Cycle C comes two cycles after A,
  when sλ is already in the row's registers.
- A row in an update goes first at the rotation unit, the return row if both are. What the
  other row whitens meanwhile either follows the leakage vector or has time in hand before
  the output.
- The slots of the first rotation (cycles A, B and C) are kept from whitening in the other
  row. An update in the other row may still take them, so back-to-back leakage vectors keep
  their pace.
- The last row has no rotation. Its next diagonal read may come in the write-back cycle,
  since the word reads back one cycle later.

Before this schedule the rotation unit formed cλ and sλ in a coefficient operation that
started in the write-back cycle, and the first rotation reached cycle A four cycles later.
Before that the row requested the operation only after the write back and waited for the
coefficients in its registers (35 cycles a row), and rows lost up to 7 more cycles waiting
for rotation slots that the other row's whitening held.

Steady-state chirp periods, from a chirp's first accepted sample to the next chirp's, with
the source always valid and the sink always ready. These are the longest periods after the
two warm-up chirps in the testbench runs no_leakage and throughput, and the workload run
for BINS 256 at L = 8:

=====  ==  ==========  ==========  ======
BINS   L   Before      Now         Budget
=====  ==  ==========  ==========  ======
64     0   512         512         512
64     1   578         570         576
64     2   620         610         640
64     3   662         652         704
256    0   2,048       2,048       2,048
256    1   2,114       2,106       2,112
256    2   2,156       2,146       2,176
256    3   2,198       2,188       2,240
256    8   2,354       2,328       2,560
=====  ==  ==========  ==========  ======

At L = 1 the period is now the same from chirp to chirp, where it alternated between 576
and 578 before. The four-tile chain bench of tests/tile gives back-to-back leakage vectors
at most every 32 cycles at its exit, against 33 before. We ran its first case (seed 1)
once with a print of every diagonal pop added to the sequencer, which is not kept. The
commonest time from a leakage vector's diagonal pop in one row to its pop in the next row
was 26 cycles (21 of 35 steps), against 28 before. The periods for L = 8 and 16 at
BINS 64, and for L = 16 at BINS 256, were not measured again.

Two other changes were tried before this one and dropped:

- A rotated leakage element that fills the head of its result queue leaves in the same
  cycle (27 cycles a row). The period at BINS 64 and L = 1 grew to 584, because the
  whitening vectors behind the leakage vector met more phase conflicts between the rows.
- The last row's scale is popped one cycle before the write back and the boundary unit
  takes the new reciprocal from the write back. The period grew to 580.

Link FIFO depth
---------------

A credit spent by a sender comes back after six cycles. In that time the element leaves the
sender's output register, crosses the top's link stage, is written into the receiver's FIFO,
is popped, the credit pulse leaves a flop of the receiver, crosses the top's credit stage
and reaches the sender's counter. Six credits therefore sustain one element per cycle.

A return FIFO must also hold the vector of backlog at which the return row takes priority,
so LINK_DEPTH is CHANNELS + 4, 12 entries. We chose it from the tile's own benches rather
than from this count alone. With 8 and 10 entries the last tile, with its forward output
looped back into its return input (make tile-loop in tests/tile), left gaps in steady
whitening, and with 11 entries the four-tile chain bench (make chain) did. 12 entries gave
none in either. A leakage vector may stall its sender, which is within its 64-cycle
allowance.


Top
===

Units, in the order the data passes them:

- stream_in (u_stream_in): the s_axis pin registers in the west column, the chirp framing
  and tlast rules, the chirp descriptors, and packing of two samples into a 64-bit word.
- corner_turn (u_corner_turn) with macros CT0 to CT5 (u_ct0 to u_ct5): the macro input
  registers, the read pipeline, the 384-bit capture register beside the macro pins
  (ct_capture_q) and the transport stage to the chain entry (ct_transport_q).
- chain_entry (u_chain_entry): the read schedule, a vector buffer of three slots, the leakage
  weight multiply (two product stages, then rounding), the chirp marker, and the credit-
  driven serializer into tile 0.
- link_stage: one register stage per link and direction, data forward and credit back. It
  sits at the west edge of tile 0 (u_link_entry, u_link_exit), in the channels between tiles
  (g_forward[t].u_link into tile t, g_return[t].u_link into the return input of tile t) and
  on the turn at the east edge of tile 3 (u_link_turn). A tile port therefore sees only a
  short wire to a flop of the top.
- rotation_tile, four times (u_tile0 to u_tile3), with cfg_tile tied to the index.
- chain_exit (u_chain_exit): the receiver FIFO (LINK_DEPTH) on the return output of tile 0.
  It drops leakage elements, places tlast from each chirp's BINS, and reports the marker
  leaving row 7.
- stream_out (u_stream_out): the m_axis output registers in the west column, CHIRP_DONE and
  the chirp count.
- factor_store (u_factor_store) with macro FS (u_fs): the swap engine on the factor bus,
  initialization of all four profiles, and software reads.
- axil_regs (u_axil_regs): the AXI4-Lite slave on cfg_clk, the registers and irq.
- reset_sync for rst_n on clk (u_reset_clk) and for cfg_rst_n on cfg_clk (u_reset_cfg).

The wrappers are sram_512x64 (RM_IHPSG13_1P_512x64_c2_bm_bist, BIST inputs low,
A_DLY high, full-word writes), clock_gate (sg13g2_slgcp_1) and reset_sync.

Corner turn
-----------

Input is channel-major and the chain wants bin-major vectors. The buffer is a ring of 256
bin pairs, and a chirp fills the BINS/2 pairs that follow the previous chirp's. Sample
(channel c, bin b) of a chirp whose region starts at pair r goes to macro c mod 6 at ring
pair p = r + b div 2 (mod 256), address {p[7], c div 6, p[6:0]}, in half b mod 2 of the
64-bit word. A macro is written at most every second cycle, once its write buffer
holds both bins of a pair. One read of group g at pair p returns channels 6g to 6g+5 at the
pair's two bins, so two reads give two whole vectors. Group 1 holds only channels 6 and 7, in macros 0
and 1, and its read enables only those two. Reads take 2 cycles in 16. A write always goes
first, and since writes come at most every second cycle a read waits at most one cycle for
a free one.

The chain entry releases a chirp's pairs in order as it reads each one for the last time,
after the leakage vectors. tready leaves a flop, so a beat accepted now lands one beat after
the next one. stream_in raises tready only when the latest pair that this later beat can
need lies less than 256 pairs past the oldest unreleased one, whatever tvalid does, so a
write never meets a pair that is still to be read. For the last bin of channel 0 that pair
is the first one after the chirp's region. Only channel 0 can wait, since the later
channels write pairs that channel 0 has taken. A discarded chirp leaves the next region
where it started, and the beats dropped after a missing tlast need no pair. Group 1 words
of macros 2 to 5 stay unused.

Channel 0 of a chirp takes its BINS/2 pairs in BINS cycles, while the readout frees
BINS/16 pairs, so the chirp runs without a wait if at most 256 − 7·BINS/16 pairs are unread
when it starts (144 for BINS 256). At L = 0 input and readout both run at one vector per 8
cycles. From rst_n the unread part of earlier chirps then stays within the longest chirp,
128 pairs, plus the read latency, and every chirp finds its pairs free in time. Leakage or
a stall at m_axis can fill the ring, and at L = 0 the readout never gains on the input, so
a backlog stays until the input pauses. No ring size removes that. With leakage the input
waits while the ring is full, and the readout runs on without a gap.

Every macro has its own input registers (enable, write flag, address and write data), so
that each input net runs from one register to one macro. The macros are 784.5 µm wide and
stand 20 µm apart, so a register shared by a neighbouring pair would still drive a net of
about 800 µm, against the macros' input slew limit of 0.48 ns at the typical corner. The
address and write-data copies are equal and carry a keep attribute, and a write strobes only
its own macro. The copies stand in the stage of a single shared register, so a write still
reaches its macro in the cycle after it leaves the buffer.

Chain entry buffer
------------------

The chain entry buffer holds vector slots of CHANNELS samples, used as a ring. A pair of
reads (groups 0 and 1 of one bin pair) fills two slots, so the pair is allocated once two
slots are free, which is in the cycle after a vector has been sent. The group 0 read leaves
its request register in the cycle after the allocation and the group 1 read two cycles
later. Each then passes the macro input registers, the macro, the capture register
(ct_capture_q), the transport stage (ct_transport_q) and the slot write, so the pair's
first vector is complete about 8 cycles after the allocation.

The buffer has three slots (24 samples). The slot that is not part of the pair must cover
that time, and it queues one vector, 8 cycles at 8 channels. That is just enough, and the
testbench run no_leakage checks it at one vector per 8 cycles. At 12 channels the same
vector lasted 12 cycles and left about 3 cycles in hand. There is no margin now, so a second
transport stage, or any other register added on the read path, needs a fourth slot
(32 samples), which queues a second vector.

Chirp descriptor and order
--------------------------

At the first accepted beat of a chirp, stream_in latches the committed settings (BINS,
LEAK_FIRST, LEAK_COUNT, LAMBDA and WEIGHT), s_axis_tuser and the first pair of the chirp's
region into its descriptor. The descriptor enters a queue of eight with the chirp's last
beat and leaves it when the chain entry starts to read the chirp. Regions of at least 32
pairs leave room for at most eight received chirps. DELTA_SHIFT is read only by an initialization. Every
later use of the chirp's settings (write side, chain entry, weight, swap engine, λ staging)
takes that descriptor, so no chirp ever sees two sets, however the registers are written.

A bin's vector is complete only when the chirp's last sample is written. The chain entry
then sends the L = LEAK_COUNT leakage vectors (bins LEAK_FIRST to LEAK_FIRST + L − 1,
weighted) followed by all BINS bins as whitening vectors. The first element of the first
vector carries the chirp marker in its kind field, so the marker costs no link cycle. The
next chirps are written into the ring meanwhile.

Profiles and the swap engine
----------------------------

s_axis_tuser[1:0] on the first beat selects one of four profiles. FS holds the factor of
each profile at word p·128 + t·16 + i, where i is the tile's factor address (0 to 10). That
is 11 words a tile, 44 a profile and 176 in all. The model keeps one factor per profile.

The swap engine prepares the oldest chirp whose marker is still to come, from the moment
its first beat is in. It writes the chirp's λ into the staged λ of every tile and, if the
profile differs from the one in the active banks, reads the new profile from FS into the
standby banks of every tile over the factor ports. If the chirp is then discarded by the
tlast rules, the preparation no longer matches the chirp at the entry and is made again.

The marker may enter tile 0 only once its chirp is prepared. For a new profile it carries a
swap (kind[2] = 1), and each row swaps its banks as the marker passes, so rows on either
side of it use their own chirp's factor. Once the marker has left row 7 (ret_out of tile
0), the engine unloads the standby banks into the old profile's slot in FS. It skips the
unload when no leakage vector has updated those banks since they were loaded, since they
then still equal their copy in FS. A swap costs no chain cycles.

When the profile repeats, the engine only stages λ and the marker carries no swap
(kind[1] = 1, kind[2] = 0). The rows keep their active banks, so the second chirp continues
from the factor that the first left behind. The first marker after rst_n or CTRL.INIT
always swaps, since the active banks then hold no valid factor.

Every tile has its own command register (fac_write, fac_addr and fac_wdata) beside its
factor port, loaded through its own clock gate only by commands to that tile. One register
for the whole bus would drive the pins of all four tiles along the 4 mm tile row. FS has a
write-data register of its own as well. The copies stand in the stage of the single
register, so a command still takes three cycles.

The engine starts to prepare a chirp only once the previous marker has left row 7 and the
unload is done, which keeps the two rules of the factor port (see the interface
specification). The factor bus carries one command at a time, three cycles each, so
preparing takes about 145 cycles (4 λ words and 44 factor words) and an unload about 135.
The unload, the preparation and the marker's own passage through the 8 rows must together
stay within the budget of the chirp whose marker went before, or the next marker waits.
When no leakage vector has updated the banks the unload is skipped, and the shortest budget
is 512 cycles, which the testbench run no_leakage on case l0_b64 checks with a profile
change on every chirp. The tightest case alternates a chirp with leakage and a chirp of
BINS 64 at L = 0 on another profile. After the short chirp's marker leaves row 7, the engine
unloads the profile that the leakage updated and prepares it again, about 280 cycles, and
the marker's passage must fit in the remaining 232 of the short chirp's 512. A probe run on
the RTL of f48709e, outside the testbench, alternated BINS 256 at L = 1 and BINS 64 at L = 0
over 14 chirps and read a passage of 149 cycles, with no cycle in which a marker waited. No
testbench run judges time on such a sequence.

Flow control
------------

Every link is credit-based, counted in elements. A stall at m_axis reaches the chain entry
one link at a time, and no signal spans more than one link.


Throughput
==========

Each link carries 8 elements per vector and one element per cycle, so whitening runs at one
vector per 8 cycles, matching one input sample per cycle. A leakage vector costs at most 64
cycles per tile and the tiles work on different vectors at once, so the chain accepts one
leakage vector every 64 cycles. With the source always valid and the sink always ready,
from rst_n or any other point where the corner-turn ring is empty, chirps at L = 0 take
exactly 8·BINS cycles each from the first accepted sample to the next chirp's, whatever
the BINS of the chirps around them. With leakage, a sequence of chirps from such a point
takes no longer than the sum of their budgets of 8·BINS + 64·L cycles.

=====  =====  =============  ============
BINS   L      Budget cycles  At 117.6 MHz
=====  =====  =============  ============
64     0      512            4.4 µs
64     16     1,536          13.1 µs
256    0      2,048          17.4 µs
256    8      2,560          21.8 µs
256    16     3,072          26.1 µs
=====  =====  =============  ============

The workload run of the testbench prints ``FIGURE chirp_cycles N`` and
``FIGURE chirp_budget_cycles N``, and the locked limits hold their ratio at 1 or less.


Clocks, resets and modes
========================

- clk runs at 117.6 MHz (8.5 ns). cfg_clk, at 58.8 MHz, comes from the chip's divider and
  rises with every other rising edge of clk. Every crossing is an ordinary synchronous path
  (see cfg_clk constraint below), and there are no synchronizers on data.
- A cfg_clk signal is stable for two clk cycles, so clk logic that reacts to a cfg pulse
  detects it once, by a toggle or an edge against a clk copy. A clk event that the cfg side
  must see is held for two clk cycles or recorded as a toggle.
- Modes: func (clk 8.5 ns, cfg_clk 17.0 ns) and shift (both clocks 40 ns, scan_en and
  test_mode high). Capture is timed as func.
- Setup is closed at slow_1p08V_125C and hold also at fast_1p32V_m40C, with 0.255 ns setup
  and 0.05 ns hold uncertainty and 5% OCV on cells and nets.
- Every flop has a synchronous reset through D or none. Each domain enters and leaves reset
  through its own reset_sync, so a reset of one domain alone never changes a flop between
  the timed edges of the other, and every path between clk and cfg_clk, reset included, is
  an ordinary timed path.
- Full scan: clock gates take scan_en on their test enable, and test_mode bypasses the reset
  synchronizers. Each tile has 6 chains and the top 8 of its own, 32 in all, none over
  1,000 flops. clk and cfg_clk flops share a chain only through a lockup latch.

Scan chains
-----------

A tile at 8 channels has about 5,600 flops, so 6 chains of about 930 flops each stay under
the limit of 1,000. Five chains, as first planned for 3,800 flops, would not. The top's own
flops, about 4,800 at 12 channels and fewer at 8, take 8 chains of at most about 600.
Chain c of tile t is brought to its own pair of top ports at index 6t + c (0 to 23), and
the top's chains are at 24 to 31.

cfg_clk constraint
------------------

Both modes declare cfg_clk with create_clock on its own port (17.0 ns in func, 40 ns in
shift), in phase with clk. The divider's delay enters as set_clock_latency -source with a
minimum of 0 and a maximum of 0.3 ns, which is the window of the integration notes, and
sign-off times clk and cfg_clk together as related clocks. We do not declare cfg_clk as a
generated clock of clk for two reasons. Sign-off's SDC check rejects a source latency on a
generated clock, and the block has no path from the clk port to the cfg_clk port that a
generated clock could follow, since the divider is outside it.

Clock tree
----------

The tile's tree is built by the flow with clusters of at most 8 sinks, the kit's fanout
limit. The section Clock power below sizes it. In the reference build ref14 the sized
tile's routed views give an insertion delay of 1.152 to 1.599 ns at the slow corner, inside
the 1.6 ns that the integration notes allow (1.139 to 1.501 ns in release 1.1).

At the top, the tree builder would balance the SRAM and tile clock pins with the
registers, and its balancing of the tiles' insertion delay put the top's registers 5.4 ns
after the clock pin, which cost about 0.5 ns of on-chip variation on every path between
branches. The eleven macro clock pins are therefore taken off the clock net before the
tree is built (flow/whitener/macro_clocks_off.tcl). The tree then serves the registers and
clock gates only, with buffers 300 µm apart. Afterwards each macro pin gets a buffer of
its own beside it, whose input goes on the branch of the built tree that brings the pin
closest to its target (flow/whitener/macro_clocks.tcl):

- Tile clock pins arrive the tile's insertion delay ahead of the top registers' mean, so
  tile flops and top flops are clocked together.
- SRAM clock pins arrive about 0.7 ns ahead of the mean (see Timing plan).
- cfg_clk's tree is short, since it has about 100 registers, so a chain of buffers at its
  port brings its registers' mean arrival to that of clk.

Before the macro pins are hung, flow/clock_nets.tcl mends what the tree builder leaves at
both levels. Flop and latch clock pins over 400 µm from their net's driver get a buffer for
each 400 µm square, and every clock net over 8 loads is split, so the roots under clock gates
keep to the kit's fanout limit. Pins hung later load the branches of the earlier ones, so the
macro step chooses again, twice at most, for any pin that ended over 0.1 ns from its target.
The tree is thus built whole at the clock-tree stage, and the ECO changes none of it.

Nets under a clock gate are left to the tile's tree builder from commit 8630968 on. Before
the tree they are signal nets, and the placement step that splits nets over a fanout of 8
(flow/fanout_repair.tcl) puts a buf_4 and a second subtree under each gate. At the top that
split makes chain_entry's weight registers take the clock 0.85 ns after the gate's input and
0.93 ns after the registers that they feed through the weight product, which missed setup by
0.145 ns at sign-off (top_signoff_4_partial). The top keeps the split all the same
(flow/whitener/fanout_split.tcl): in a trial of commit 734ddf7 without it, the tree
builder's balancing chains came out 0.4 to 0.55 ns shorter, the registers' mean clock
arrival fell from 4.18 to 3.62 ns, and no branch near the tiles' clock pins arrived early
enough for their targets. The macro step then hung them on the trunk, whose root buffer went
from 0.35 to 1.21 ns, and hold repair stopped at its buffer limit (RSZ-0060).

We dropped the early branch that this plan had given the stream port registers. Sign-off
holds every register on a port path within 0.5 ns of the mean clock arrival, which an
early branch of 1.5 ns would break. The port budgets therefore count from the mean as
sign-off counts them, and the integration notes give the chip the block's insertion delay
to balance the range FFT's clock against.


Clock power
-----------

Release 1.1 spends 17.4 mW of the tile's 47.4 mW and 22.0 mW of the top's own logic in the
clock networks, 91.6 mW of the block's 236.0 mW (runs/power_units_3.txt). The tree builder
took sg13g2_buf_16 for every buffer whatever its load: 1,355 of the tile's 1,453 clock
cells at the clock stage. We size the trees from their sinks instead. The targets are 10 mW
for the tile's clock network, 12 mW for the top's own tree and 200 mW for the block, with
no loss of setup or hold, and clock-pin slews of at most 150 ps at the typical corner. The
SDC sets no clock-path slew limit, so the kit's limits bind at the slow corner, and we also
report the slow corner's slew at every tree pin.

Cell figures at the slow corner (kit's Liberty, 0.1 ns input slew; the loads are the ones we
plan for, far below Liberty's own limits):

==============  =============  ====================  ====================
Cell            Input (fF)     Delay, 0 to max load  Output slew at limit
==============  =============  ====================  ====================
sg13g2_buf_4    3.5            0.16 to 0.27 ns       0.17 ns at 94 fF
sg13g2_buf_8    8.0            0.13 to 0.24 ns       0.16 ns at 187 fF
sg13g2_buf_16   15.9           0.13 to 0.24 ns       0.16 ns at 374 fF
==============  =============  ====================  ====================

A register's clock pin is 2.75 fF and a clock gate's 4.6 fF at the slow corner. The gate
(sg13g2_slgcp_1, the kit's only one) reaches 150 ps of output slew at 22 fF, so a gate
drives one buffer or at most four nearby registers.

Tile clock tree
---------------

- Sinks: 5,851 registers and 97 clock gates. 2,751 registers hang on the free clock and
  3,100 behind the gates (runs/register_activity_1.txt). At the fanout limit of 8 the free
  net, which also carries the 97 gates, needs at least 356 leaf nets and the gated nets 424,
  since each gate's sinks are clustered apart.
- Leaf: 8 clock pins (23 fF) and about 15 fF of wire in a cluster, about 40 fF. A buf_4
  drives that in about 0.20 ns with an output slew near 0.09 ns at the slow corner, so no
  leaf needs more.
- Upper levels: each net carries at most 8 buffer inputs (28 to 64 fF) and up to 200 µm of
  wire (about 40 fF), 70 to 110 fF, which a buf_8 drives in about 0.19 ns.
- The tree builder gets buf_4 and buf_8 as its buffer list (buf_2 reaches 150 ps at 44 fF,
  one leaf), buf_8 as root buffer and buf_4 as sink buffer. The builder still makes many
  leaves of buf_8 (922 buf_8 against 429 buf_4 in the trial below). The clock nets that flow/clock_nets.tcl splits after the tree take a
  buffer sized to their load in the same way.

Trial at the clock stage on release 1.1's placed tile (runs/tile_cts_trial_1.rst; flow
estimates with every input at 0.1 toggles a cycle, which reads about 5% above sign-off's
workload figure):

====================================  ============  ===============
Figure                                Release 1.1   Sized tree (t1)
====================================  ============  ===============
Clock cells                           1,453         1,452
of them buf_16 / buf_8 / buf_4        1,355/1/0     4/922/429
Clock power, flow estimate            18.3 mW       9.3 mW
Mean arrival at slow                  1.601 ns      1.599 ns
Arrival spread at slow                0.241 ns      0.439 ns
Worst clock-pin slew, slow / typical  135 / 105 ps  152 / 109 ps
Setup after the stage's repair        +0.055 ns     +0.035 ns
====================================  ============  ===============

Scaled to sign-off's workload, the tile's clock network would come to about 8.8 mW. The
wider spread comes from the gated branches (the result queues' 4-sink metadata nets arrive
last) and costs 20 ps of setup at the tree. It also costs hold: a scan hop from the earliest
to the latest register needs about 0.23 ns at the fast corner against a clock-to-output of
0.155 ns. The change is taken only on a routed tile that keeps setup at +0.065 ns, meets hold
at both corners and slew at the slow corner, and counts its hold cells and their power. The
late metadata branches are pulled in by the tree, not left to hold repair.

Top clock tree
--------------

The clock port stands at x = 3,593 µm on the south edge, under the channel between u_tile1
and u_tile2. The tiles block Metal1 to Metal5, so the top's clock reaches its registers
only through the channels and the bands around the tile row. Most of its 4,623 clk
registers lie in the north band (corner turn along y = 1,830 to 2,045 µm over the whole
width, chain entry and factor store between x = 1,200 and 3,000 µm), the rest in the west
column. The top also has 43 clock gates.

- Trunk: from the port up the channel to the north band, then west and east along it, with
  repeaters. Metal5 runs east and west here, so the 1.8 mm leg up the channel is on Metal4
  with repeaters 0.6 mm apart (about 0.43 ns/mm, 0.12 ns slew), and the band's legs are on
  Metal5 with repeaters 0.7 mm apart (0.68 Ω/µm and about 0.2 fF/µm once routed, about 0.30
  ns/mm with the input slew that a segment leaves). Each leg's wire is estimated on its own
  layer, not the flow's clock wire, which has about Metal2's resistance and put tile 3's pin
  1.4 ns off in make_signoff_2.
- West column: a branch along the south band from the port, 4.3 mm to the column's foot,
  because the path over the north band would be 6.3 to 7.1 mm.
- Taps: every register cluster hangs on the nearest trunk repeater through its own leaf tree
  of three levels (about 0.6 ns). Taps nearer the port are balanced by delay cells, which
  count in the top's cells. Each clock gate hangs earlier by its own delay (0.20 to 0.26 ns),
  and the split after each gate (flow/whitener/fanout_split.tcl) stays.
- Floor: the latest of the far register (1.8 mm on Metal4 and 3.6 mm on Metal5 from the
  port, about 1.85 ns, plus its leaf tree, about 2.45 ns) and CT0's clock pin, which must
  reach its macro 0.7 ns ahead of the mean from about 5 mm out. That puts the floor of the
  mean arrival near 2.5 ns, against 3.68 ns in release 1.1, and we aim at 2.7 ns to keep
  margin.
- SRAM clock pins: each macro's pin and the registers that write and capture it hang on one
  buffer beside the macro, with the pin's branch 0.7 ns shorter. Split at the trunk, their
  branches would share only the port, and 5% OCV on two branches of 1.3 and 2.0 ns takes
  0.17 ns of the advance, which leaves the macro's inputs (hold up to 1.05 ns) short by about
  0.19 ns.
- Tile clock pins: each needs the top's mean less the middle of the tile's insertion range,
  which the tile's extracted views give once the sized tile is routed (1.139 to 1.501 ns in
  release 1.1). Each gets its own repeated branch along the south band, at most 2 mm (0.5 to
  0.7 ns), and delay cells beside the pin make up the rest. The pin's error plus half the
  tile's spread must stay under the 0.5 ns port window, since the tiles' scan chains end on
  top ports, and the links' hold is checked by flat timing at both corners.
- cfg_clk: its 95 registers sit in the west column. Its branch does not run beside clk's,
  because cfg_clk falls on every other rising edge of clk and the two lines would switch
  against each other over their whole length. A chain of delay cells at its port brings its
  mean to clk's.
- The stream port registers, at the mean within 0.5 ns, then take the clock 2.2 ns or more
  after the pin, and the integration notes give the new insertion delay with its OCV window.

At about 580 leaf buffers, 80 buf_8, about 20 repeaters and the balancing cells for 4,718
registers, against 2,315 clock cells in release 1.1, the top's tree is expected well under
its 12 mW target. Every figure here is an estimate until the tree is built and routed, and the
trunk as built below has 1,261 cells and an estimated 13.1 mW, above the target.

Trunk as built (top_trunk_trial_2). flow/whitener/clock_trunk.tcl builds the clk and cfg_clk
trees whole, without delay cells, since cells and wire do not keep their ratio across
corners (the first trunk's padding cells ran at 0.44 of their slow delay at the fast corner,
the wire at about 0.58):

- Regions of sinks by the tile row: north band, west column, each channel, east strip, and
  cfg_clk's south band. Each gets an H-tree over its sinks whose cells split alike, so that
  its leaves lie at one depth and one wire length from the region's hub.
- Each region's stem runs from a root buffer at the port along the channels and bands, with
  a hairpin that gives every path the longest path's length, 5.3 mm on release 1.1's
  placement, and the same count of buf_16, 14.
- A buf_16 at each leaf drives buf_8 and buf_4 clusters of at most 8. A clock gate moves to
  the middle of its registers, a buf_16 beside it drives its registers clustered again, and
  it hangs one stage above the leaf drivers, which brought gated registers from 1.05 ns to
  0.11 ns after the free ones.
- Equal lengths and counts still left the channels about 0.37 ns ahead of the north band,
  since an H-tree's branch buffer drives two edges. A chain of buf_16 at the root of each
  earlier region trims it to within 0.06 ns of the latest, on sign-off's register latencies
  at the slow corner.

At the clock stage on release 1.1's placement this gives 1,261 clock cells against 2,179,
levels 15 to 17 for most registers against 24 to 27, a mean arrival of 3.45 ns against 4.63
ns and 13.1 mW against 22.2 mW (flow estimates). The trunk's long wires hold most of their
delay at the fast corner on the flow's clock wire, which has about Metal2's resistance, and
there the tiles launch into the channels' link stages early: 796 endpoints under hold
before repair, against 1,302 for release 1.1's tree, though the stage's repair still added
1,290 hold buffers, about as many as release 1.1's stage and first ECO round together. With
Metal4's resistance for the clock wires the count falls to 110. The routed top decides, so
the next step is a top routed with this tree, its clock nets' layers read from the route,
and the extracted tap arrivals against the estimates. The second review of this section
(P12 to P20 in the design review) is open against it: the tiles' pins against a wire-heavy
trunk at the fast corner, the mean arrival, which the hairpins hold at the longest path, the
estimated 13.1 mW, the SRAM pins' rule and the layers of the trunk.

Trunk as routed (top_trunk_trial_3). Routed and extracted, the second trunk showed that the
estimate, not the trunk, had set its faults: regions trimmed to within 0.06 ns stood
0.35 ns apart, the macro pins chosen on it landed up to 1.5 ns off, and the registers kept
0.445 of their slow arrival at the fast corner, as cell trees do. The trunk now runs as
follows:

- The nets between trunk buffers are routed on Metal4 and Metal5 by a clock layer range at
  global route, and the clock stage estimates clock wire at 0.87 ohm and 0.133 fF a micron
  (scaled to 0.149 and 0.117 fF at the slow and fast corners), what those nets came to once
  extracted; segments are 0.9 mm.
- An SRAM's clock pin hangs on the latest trunk node near it that arrives by its target
  (the top's mean less 0.7 ns), so that it shares that node's path with the registers around
  it, and buf_16 pads beside the pin make up the rest (the SRAM pin rule of review item
  P19). A wider radius is searched only when no node near the pin is early enough.
- Each tile's pin is fed from a buffer of its own at the clk port, through buf_8 repeaters
  at most a segment apart along the south band and buf_16 pads beside the pin, aimed at the
  top's mean less the middle of the tile's insertion range in its slow view. The top's ECO
  moves each pin onto that target again on the extracted parasitics, by adding or removing
  pads (flow/whitener/routed_clock_trim.tcl), since the feeds, single Metal5 lines, extract
  lighter than the trunk.
- The top ECO's first round also moves each region whose registers' mean stands more than
  0.1 ns from the clk mean on extracted parasitics, by adding or removing buf_16 stages at
  the head of its root trim chain. These trims touch only delay stages at the regions'
  roots and at the tile pins: the tree's topology, clusters and gates stay as the clock
  stage built them, and no tree is rebuilt after routing, as the architecture sets.
- Register clusters hold at most 8 pins within 200 µm.

In trial t3d this gives a mean arrival of 2.497 ns at slow and 1.149 ns at fast, regions
within 0.28 ns of each other (the east strip's 46 registers earliest), 61 hold endpoints
before the ECO, setup +0.114 ns on the routed top, and 10.0 mW of clock power estimated
for 1,173 clock cells.

Floorplan
=========

Tile
----

The tile is a rectangle 1.5 times as tall as it is wide, at 60% utilization of the routed
tile. The flow's first synthesis at 8 channels (tile_synth_4, RTL of 19:03) gave 33,292
cells and 561,281 µm² before scan, of which 5,600 are flops. Every flop becomes a scan flop
(sg13g2_sdfrbpq_1, 63.5 µm² against 49 µm², since the kit has no scan flop without a reset
pin):

- Scan adds 5,600 × 14.5 ≈ 81,000 µm², so the cells take about 643,000 µm².
- About 1.2 times that, 771,000 µm², once the clock tree and repair are in.
- At 60%: 1,285,000 µm². With a height of 1.5 times the width that gives 926 × 1,388 µm,
  and the flow places a core of 925.92 × 1,391.04 µm (1,929 sites by 368 rows). With a
  margin of 4.8 µm at the sides and one row at the top and bottom for the pins and the ends
  of the straps, the die is 935.52 × 1,398.60 µm.

The RTL of 19:09 synthesized 0.5% smaller (32,565 cells, 558,518 µm²), so the outline
stands. It is fixed at RTL freeze from the measured area after scan times about 1.2, or from
the routed area once there is one. The tile placed at 56% utilization (tile_place_3), and
the clock tree and repair are expected to add the rest of the 60%. The
earlier runs at 12 channels (tile_synth_1 to tile_synth_3, tile_place_1) used a larger
outline and are superseded.

The pins fwd_in and ret_out sit on the west edge at the same heights as fwd_out and ret_in
on the east edge, so links run straight across the channels, 92 pins on each side edge.
Clock, reset, configuration, factor port and scan (99 pins) are on the south edge. The tile
routes Metal1 to Metal4. Its grid has Metal5 straps across, which also carry its supply
pins, and sparse upright Metal4 straps, since Metal5 runs parallel to the Metal1 rails.
Inside, the register file sits between the boundary unit and the rotation unit.

Top
---

The top is 5,631.84 × 2,252.88 µm, 2.50:1 and 12.69 mm². One strip of all seven SRAMs along
the north edge sets the width: 9.6 + 7 × 784.48 + 6 × 20.16 + 9.6 µm, rounded up to the
site grid. The height is the width over 2.5, rounded to whole rows. Two strips would have
left the top at 1.96:1, since four tiles of 935.5 µm make a row of only 3.9 mm.

From south to north:

- South band, 151.2 µm: the clock and reset pins, the AXI4-Lite pins, every scan port, and
  room for the clock trunk to the tiles' clock pins.
- Tile row: u_tile0 to u_tile3 from west to east, all R0, with channels of 45.12 µm (94
  sites) for the link stages, 4 × 935.52 + 3 × 45.12 = 3,877.44 µm. The row stands against
  the east end and leaves 100.3 µm there for the turn-around link stage at tile 3's east edge
  and the top's own scan ports.
- West column, the 1,654 µm between the west edge and tile 0: stream_in beside the s_axis
  pins, stream_out beside the m_axis pins, chain_entry and chain_exit beside tile 0's link
  pins, axil_regs among the units that it sets, and the end of the 384-bit read with its
  repeaters.
- Band over the tile row, 502.7 µm: the capture and input registers of each macro under its
  pins, the factor store's logic and each tile's factor command register under FS and over
  the tiles' north pins, and the corner-turn read on its way west.
- North strip, R0 with the pins facing south, west to east: CT0, CT1, CT2, CT3, FS, CT4,
  CT5, 20.16 µm apart.

The macro order follows the data. The factor port now sits on the tile's north edge,
centred on it, so FS takes the place over the middle of the tile row (0.7% of the row's
width off its centre). Its bus then reaches the first and last tiles over about 2 mm each,
and each tile's command register takes one hop. The corner-turn read is 384 bits wide but
passes a capture register at the macros and a transport register before the chain entry,
so it can afford the east end. CT0 to CT3 take the four places next to the west column, and
CT4 and CT5 the two east of FS. The far pins of CT5 are then about 4.0 mm east and 1.2 mm
north of the chain entry, two register hops of about 2.6 mm each.

The tiles' abstract obstructs Metal1 to Metal5 over their whole outline, so no top net
crosses a tile. With the factor port on the north edge, only the link stages, the scan ring
and the clock and reset nets use the channels. Each channel holds two link stages,
2 × 46 flops or about 5,800 µm² in 45 × 1,399 µm, under 10% of it. The first top route at
the old outline (top_grt_1) overflowed about 1,100 GCell edges in two 40 µm channels that
also carried the factor port.

The streams are on the west edge: m_axis level with tile 0's link pins, where chain_exit
takes the return chain, and s_axis level with the tile row's north edge, nearer the macros
that it writes. The clock pins enter under the middle of the tile row, half way between the
clock pins of tiles 1 and 2. The tiles' own trees take 1.5 to 1.8 ns, so their pins want
the shortest branches from the root, while the top's registers are clocked that much later
and can take the longer runs to the west column and the macros. The AXI4-Lite pins stand
under the west column, each tile chain's scan ports right under the tile's own, and the
top's own chains and the test controls east of tile 3.

One region guides placement. stream_out's registers are held in a band 200 µm wide beside
the m_axis pins (flow/whitener/macros.tcl). Left free, the placer put them beside tile 0,
1.2 mm from the pins, and the wire from m_axis_tready took 0.67 ns of the Doppler port's
input budget. chain_exit is not held, because chain_entry's marker_issue reaches its bins
queue through logic. stream_in, chain_entry and the macros' capture registers took their
places beside their pins unaided (top_floorplan_2). axil_regs sits among the units that it
sets, about 1 mm from its pins, which its ports' budgets on cfg_clk allow with over 4 ns to
spare.

Layers and power
----------------

The top routes to Metal5, with its grid on Metal5 and TopMetal1, and leaves TopMetal2 to the
chip's supply. Metal5 straps cross the macros' Metal4 supply pins, and vertical TopMetal1
straps cross the tiles' Metal5 pins. The 3% static IR drop per rail is split as 1.5% in the
tile and 1.5% in the top. The top is fed where the chip's TopMetal2 straps cross its
TopMetal1 straps, at the pitch given in the integration notes.


Timing plan
===========

Tile ports
----------

Every tile output leaves a flop and every input reaches a flop through at most a gate or
two. The tile's budgets give the outside 60% of the period, 5.1 ns, each way, and like every
port budget they count from the mean clock arrival at the tile's registers:

- Inside, an output has 8.5 − 5.1 − 0.255 ≈ 3.1 ns for clock-to-Q (about 0.5 ns) and its
  buffer to the pin, and an input the same for a gate or two and setup.
- Outside, the top's link stage sits in the 40 µm channel, so a hop takes about 0.6 ns of
  its 5.1 ns.

Both hold only if the top clocks its link stages together with the tile's registers, so the
top's tree takes each tile's clock pin as a sink with the tile's own insertion delay (see
Clock tree).

Register file
-------------

Two read ports feed the rotation unit and the boundary unit every cycle, and the 14-cycle
recursion leaves no room to stage them deeper. Each port, the factor port's third one too,
therefore has one cycle from its registered one-hot select through an AND-OR tree of 18
words to the operand register. The register file is kept as a module of its own, so that
its area and its worst read-port slack per corner can be reported.

A single select flop would drive 36 or 40 read gates, and the buffers that repair puts
behind it would sit in this one cycle. Each select is therefore held in six flops, one for
every 7 bits of read data, so that a select flop drives at most 7 gates and its scan path,
within the Liberty fanout limit of 8. That is 18 × 3 × 6 = 324 select flops, 270 more than
one a select. Synthesis merges equal flops, so these carry a keep attribute.

The choice between the two write ports for a word is decoded from the write addresses in
the cycle of the write, and it drives the selects of up to 36 data muxes. It cannot be
copied in the RTL, since synthesis merges equal logic, so the layout's repair must buffer
these nets.

Range FFT port
--------------

The FFT drives unregistered from its output SRAM, so s_axis inputs arrive 5.5 ns after the
clock and s_axis_tready must arrive 5.5 ns before the next edge. The input flops stand in
the west column beside the pins, and s_axis_tready leaves a flop there too.

Sign-off counts the port budgets from the mean clock arrival at the port registers, which
leaves s_axis_tready 8.5 − 5.5 − 0.255 ≈ 2.75 ns for clock-to-Q (about 0.5 ns), the output
buffer and wire (about 0.25 ns) and the port registers' spread. The chip, however, clocks
the FFT from its own tree, and sees the same budget from our clk pin. Counted from the pin,
the insertion delay to the tready flop plus 5% OCV must fit as well, which leaves it about
1.85 ns. A tree balanced over the whole top, on tile pins 2 mm from the clock pins and with
the macro advance, is expected near 2 ns.

The first plan gave the stream port registers an early branch of at most 1.5 ns from the
clk root, so that the budget would also hold counted from the pin. Sign-off holds those
registers within 0.5 ns of the mean arrival, so the early branch was dropped (see Clock
tree). Counted from the pin, the budget then holds only if the chip clocks the range FFT
with the block's insertion delay, which the integration notes state.

Doppler and AXI4-Lite ports
---------------------------

m_axis has 8.5 − 4.25 − 0.255 ≈ 4.0 ns for its outputs, and the AXI4-Lite ports
17.0 − 7.7 − 0.255 ≈ 9.0 ns on cfg_clk. Both are registered beside their pins.

Macro reads and clock advance
-----------------------------

The macros give data about 6.4 to 6.7 ns after their clock at the slow corner, and their
address and data inputs need 0.85 to 1.05 ns of hold there (0.3 to 0.4 ns at the fast
corner), while their setup limits on those inputs are negative. With balanced clocks each of
the 532 functional inputs of the seven macros (76 each) would need one or two delay cells.
We clock the macros about 0.7 ns ahead of their flops instead:

- Hold at a macro input: 1.05 + 0.05 − 0.7 = 0.4 ns, met by clock-to-Q and wire alone.
- Read: the capture register beside the pins sees data at 6.7 − 0.7 = 6.0 ns and has about
  2 ns left, against 1.3 ns with balanced clocks.
- Write enables and chip enables have positive setup (up to about 1 ns), which the 0.7 ns
  advance still leaves well inside the period.

Corner-turn read
----------------

CT5 is the farthest macro, at the east end of the strip. Its far pins are about 4.0 mm east
of the chain entry and 1.2 mm north of it, 5.2 mm of Manhattan length. On buffered Metal5
(0.68 Ω/µm against 1.54 on Metal3) that is about 0.7 ns/mm, or 3.6 ns. One transport cycle
leaves about 7.3 ns after clock-to-Q, setup, uncertainty and OCV, so the read fits with
about 3.7 ns to spare even if the whole run fell into one cycle. A second transport stage
goes in only if placed timing asks for it, and the chain entry buffer hides it (see Chain
entry buffer). With about one repeater per millimetre, the 64 bits of each macro at its own
distance need some 1,100 cells, which count in the top's size.


Slew and capacitance
--------------------

Repair of slew, capacitance and fanout runs at placement, after the tree and, at the top, on
the global routes as well, and aims 10% under each capacitance limit (flow/layout.mk) and 20%
under each slew limit after the tree at the top (the SRAMs' own input slew limit is 0.476 ns
at the typical corner, against 0.595 ns at the slow one). The global-route step is there
because placement estimates run a net straight across a tile, whose route goes round it:
a scan hop from a register in one channel to one in the next ran about 2 mm round tile 1
and loaded its driver with 435 fF against 300 fF (fwd_in_data[80]_reg,
top_signoff_4_partial), and an SRAM's data output drove more than its own limit. The ECO
repairs timing only, since its repair of slew and capacitance put a reset path 1.7 ns over
after routing (top_eco_6).

RTL freeze
==========

The RTL is frozen at commit 2ec344b, the last commit that changes rtl/. The runs after it
(tile_route_1 to tile_signoff_4, top_place_4 on) led to no change in rtl/: the tile's open
sign-off items are a synthesis setting (state re-encoding in tile_sequencer), repair steps
(slew, a port buffer) and, until the bench held the design's checks off before the resets
act, a check that saw the power-up state. From here an RTL change needs a reason from a
report, a review or a failing test, named in its commit.

Measured at freeze, the routed tile holds 795,061 µm² of cells (tile_route_1), 61.7% of its
925.92 × 1,391.04 µm core. At 60% and 1.5 times as tall as wide, that area asks for a core
of 939.9 × 1,409.8 µm, 1.5% more than the tile has. The tile routed clean at 61.7% with its
clock tree and repairs in, so its outline stays: a die of 935.52 × 1,398.60 µm (1.49:1). The
top was 4,344.00 × 2,218.86 µm, 1.96:1, up to top_eco_9, and is 5,631.84 × 2,252.88 µm,
2.50:1, from top_floorplan_2 on (Floorplan, Top).

Release run time
================

A release is one whole ``make signoff`` from a clean checkout, and the machine is given to
one run for at most six hours without interruption. make_signoff_3 ended ``make signoff:
PASS`` about 7 hours after its first start, make_signoff_5 reached the top's sign-off
verdict after 7.5 hours with other work beside it, and make_signoff_6 was stopped after its
tile phase, which had not ended after 2 hours 46 minutes against 2 hours 7
(runs/make_signoff_6.rst). On a quiet machine the run's critical path is the tile's build
(about 2 hours), the top's clock tree, routing, ECO rounds, antenna ECO and GDS (about 3
hours), the top's sign-off (70 to 92 minutes, most of it DRC) and the own checks (about 10
minutes): about 6.5 hours.

The flow repeats exactly only at fixed thread counts, so the counts are part of a release's
design and change only with a new release. Release 1.2 sets them in the Makefile so that the
run fits in 5.5 hours on the machine's 15 cores with no other work beside it:

- the tile's build at 12 threads while the top's synthesis, floorplan and placement take 3
  (TOP_PLACE_THREADS);
- the top's clock tree, routing, ECOs and GDS at 12 threads, with the tile's sign-off run
  beside them at 3;
- the top's sign-off run at 12 threads beside its strict antenna check.

The trunk itself shortens the run: its clock stage takes about 6 minutes against 29 for
release 1.1's, and its routed top needs about a third of the hold buffers. The reference
build of release 1.2 (the build whose views and record the release commits) times these
counts; the release run repeats it.

Planned figures
===============

Most figures below are planned. The measured column holds what a run has given so far, and
the last column names the run in runs.csv that measured or will measure each figure. Runs
at 12 channels are marked as such.

.. list-table::
   :header-rows: 1
   :widths: 28 17 27 28

   * - Figure
     - Planned
     - Measured
     - Run
   * - Tile cells, synthesized
     - 17,000
     - 32,565, of which 5,600 flops (RTL of 19:09)
     - tile_synth_4 (make tile-synth)
   * - Tile area before scan
     - 289,000 µm² at 12 channels
     - 558,518 µm² (RTL of 19:09)
     - tile_synth_4
   * - Tile setup WNS after placement, slow corner
     - positive
     - −0.100 ns, TNS −0.92 ns, ideal clocks, in boundary_unit (tile_place_3); −2.433 ns
       at 12 channels (tile_place_1)
     - tile_place_3 (make tile-place)
   * - Tile utilization, routed
     - 60%
     - 56% placed (tile_place_3); 47% at 12 channels in the larger outline (tile_place_1)
     - tile route, floorplan check in CI
   * - Top cells of its own
     - 14,000
     - 11,762 in the top RTL author's synthesis (RTL of 19:03), 21,053 logic cells at 12
       channels (top_synth_1); 11,575 cells with 4,171 flops in the flow's synthesis of the
       RTL of 20:46 (top_synth_3)
     - top_synth_3 (make top-synth)
   * - Top setup WNS after placement, slow corner
     - positive
     - −0.199 ns, TNS −0.320 ns, ideal clocks with the macro clock advance modelled
       (top_place_2); −1.820 ns before the placement view and the RTL fixes (top_place_1)
     - top_place_2 (make top-place)
   * - Boundary recursion at 8.5 ns
     - 13 cycles, positive slack at the slow corner
     - −0.975 ns alone without wires, on older RTL (boundary_2); −0.100 ns in the placed
       tile (tile_place_3)
     - boundary_unit alone (make boundary-synth), tile_place_3, assertions in the testbench
   * - Tile insertion delay, slow corner
     - at most 1.6 ns
     - 1.152 to 1.599 ns in ref14's views (1.139 to 1.501 ns in release 1.1's)
     - tile clock tree, the tile's timing views
   * - Stream port insertion delay, slow corner
     - the top's mean within 0.5 ns (at least 2.2 ns with the sized tree)
     - 3.68 ns mean in release 1.1, port skew 0.347 ns
     - port budget check after the top's clock tree
   * - Macro clock advance
     - 0.7 ns
     - not yet run
     - top clock tree, hold at the macro inputs
   * - 384-bit read, routed length and delay
     - 4.7 mm, 3.3 ns
     - not yet run
     - top placement and route at the slow corner
   * - Swap (unload, preparation and marker passage)
     - within 8·BINS + 64·L cycles
     - not yet run at 8 channels
     - testbench run no_leakage on l0_b64
   * - chirp_cycles / chirp_budget_cycles
     - at most 1
     - 3,617 / 3,584 = 1.009 at 12 channels, not yet run at 8
     - testbench run workload
   * - Static IR drop, tile and top
     - 1.5% each
     - not yet run
     - sign-off IR drop with the workload's activity

Names
=====

These names are fixed and the locked limits use them: levels whitener and rotation_tile,
clocks clk and cfg_clk, modes func and shift, and the port prefixes of the interface
specification.
