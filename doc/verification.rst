=======================================
Cholet-QRD leakage whitener: own checks
=======================================

Sign-off judges both levels with the machine's signoff command. The checks below cover
what it does not judge, and make signoff runs them on the final netlists and layouts (the
strict antenna checks beside the sign-off runs, the others after them). Each has a
bad-input target that must see it fail.

============================  ============================================  =============================
Check                         Target                                        Bad input
============================  ============================================  =============================
Scan shift, tile and top      make scan-shift-tile, make scan-shift-top     make scan-shift-bad-input
Four-state reset              make four-state                               make four-state-bad-input
Flat timing                   make flat-timing                              make flat-timing-bad-input
Register file report          make regfile-report                           make regfile-report-bad-input
Power by unit                 make power-units                              make power-units-bad-input
Strict antenna, tile and top  make antenna-strict-tile, antenna-strict-top  make antenna-strict-bad-input
============================  ============================================  =============================


Scan shift
==========

We check the chains of each level on its final netlist in two steps. The first traces
every chain from its scan_in port through the SCD pin and Q of each scan flop to its
scan_out port, through any buffers, delay cells and inverters the flow added, and counts
the inverters. The second shifts a pseudo-random stream through all chains at once in
Verilator and compares each scan_out with what entered. The top's netlist instantiates
rotation_tile by name, so its check reads the tile's netlist too.

The bench holds test_mode, scan_en and both resets high and drives clk and cfg_clk from
one 40 ns clock, as the chip bypasses its divider in test mode. A level fails when:

- a chain does not reach its own scan_out, or a Q reaches two scan inputs or none
- a chain has more than 1,000 flops or ends on a synchronizer's first stage (u_reset_*stage*0*)
- a chain holds flops of two clocks, or a clock does not trace back to clk or cfg_clk
- a scan flop is on no chain, or a flop or latch other than a clock gate has no scan input
- a scan_out does not show every bit exactly L shifts after it entered, with L the traced
  length and the bit inverted for an odd number of inverters (at least 64 bits a chain)

The stitching keeps every clock on chains of its own, so no chain needs a lockup latch.
Verilator builds the kit's Verilog cell models, but their flops never capture there, so
the cells are taken from the kit's typical Liberty and the bench adds its own model of
sg13g2_slgcp_1. The SRAM uses the kit's functional model.

=====  =====================  ======  ==========  ============  =====  ==========================
Level  Netlist                Chains  Scan flops  Chain length  Shift  Record
=====  =====================  ======  ==========  ============  =====  ==========================
tile   routed (tile_route_1)  6       5,561       926 to 927    pass   runs/scan_shift_tile_1.txt
top    placed (top_place_2)   32      26,415      225 to 927    pass   this document only
top    routed (top_route_2)   32      26,415      225 to 927    pass   runs/scan_shift_top_1.txt
top    final (top_eco_9)      32      26,415      225 to 927    pass   runs/scan_shift_top_2.txt
=====  =====================  ======  ==========  ============  =====  ==========================

No chain mixes clocks (chain 24 is the top's cfg_clk chain), none has an inversion, and none
ends on a synchronizer's first stage. On the routed top (TOP_ECO=0, commit 389e5b5) the
shift ran 991 cycles with the model built in 434 s. The top's own chains there follow the
ring around the tiles (chains 24 to 31). make scan-shift-bad-input cuts a link in a copy of the
tile, which the trace must reject, and ties one flop's SCE low, which the shift must reject.


Four-state reset
================

An Icarus run of the top starts with every input unknown except the clocks and the
resets. Both resets fall together and are released after their minimum low times. Valid
and ready inputs then go idle and data inputs stay unknown. From the end of the sequence,
every clk edge for 400 cycles must show these outputs known: s_axis_tready,
m_axis_tvalid, m_axis_tlast, irq, s_axil_awready, wready, bvalid, arready, rvalid, bresp,
rresp and scan_out. m_axis_tdata and s_axil_rdata may be unknown unless their valid is
high. A read of STATUS must return known data.

Icarus 13 does not accept several constructs of the RTL, so the synthesis front end
writes the elaborated design as plain Verilog for the run. Its if and case become
multiplexers, which are more pessimistic about an unknown select than RTL simulation.

The first run failed on m_axis_tlast, which had no reset and stayed unknown until the
first output beat. It now resets with m_axis_tvalid, and the run on the RTL of commit
2ec344b passes (800 clk edges, STATUS reads 0x100 while the factor store initializes,
runs/four_state_1.txt). make four-state-bad-input sets
one AXI4-Lite register unknown, and separately skips cfg_rst_n, and needs the check to
fail on both.


Flat timing
===========

Each level's sign-off times the top against the tile's Liberty view, so it never sees a path
inside a tile or the real clock arrival at the tile's flops. Flat timing in OpenSTA closes
that gap. The top's final netlist is linked with the tile's, and one SPEF for each corner
holds both levels: the top's nets, and the tile's nets once for each of the four instances
under its own path (scripts/merge_spef.py). A net that crosses a tile's boundary is one
network there, the top's half and the tile's half joined at a single node in place of the
top's pin node and the tile's port node. The session reads that SPEF once, ahead of the
top's SDC, and times with the clocks propagated. Every mode is timed at every corner, one
corner to a session.

======  ==============================  ===============================================
Corner  Standard cells                  SRAM view
======  ==============================  ===============================================
slow    sg13g2_stdcell_slow_1p08V_125C  RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C
fast    sg13g2_stdcell_fast_1p32V_m40C  RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C
typ     sg13g2_stdcell_typ_1p20V_25C    RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C
======  ==============================  ===============================================

The standard cells are read from the flow's platform copy of the kit's Liberty, which the flow
and sign-off read too, and the parasitics are sign-off's own SPEF of each level. Until run
flat_timing_4 the check read the kit's newer Liberty revision and the ECO's SPEF, which put
chain_entry's weight product at -1.009 ns where sign-off read -0.668 ns, and each tile's
worst path at -0.177 ns where the tile's sign-off read +0.068 ns (runs/correlation_1.rst).
From flat_timing_4 on every register-to-register miss equals sign-off's. Port paths then
still differed, because the run measured the mean clock arrival again over both levels'
registers, 3.490 ns at the slow corner against sign-off's 4.083 ns over the top's own, and
read input hold up to 0.44 ns worse (make_signoff_1). Each session now reads the hand-off
SDC of its mode and corner (build/handoff/whitener/whitener_MODE_CORNER.sdc), which holds
every port budget against sign-off's reference pin. On make_signoff_1's netlists that gave
-0.100 ns of hold at the fast corner, where sign-off read -0.099 ns.

make flat-timing passes when every setup and hold slack is at least zero in all six
sessions. A session fails before timing when a tile instance does not link to the tile's
netlist, a cell has no Liberty view, a cell input has no driver, or a driver with loads has
no parasitics or a network that misses one of its loads. Drivers without loads (an input
port that nothing reads, a dummy clock load, an unused SRAM output) are allowed.

Each session reports worst slack, total negative slack and failing endpoints for setup and
hold, and the ten worst paths overall, those that start or end in a tile, and those that
cross a tile's boundary. The mean clock arrival that the report prints is taken over the
registers of both levels, and the port budgets do not count from it. Neither level's extraction has coupling capacitance, so the join adds none
across the boundary either.

make flat-timing DEV=1 times the placed levels with ideal clocks and no parasitics. It checks
the netlists and the script and is never a pass. make flat-timing-bad-input must see the
check fail on a tile netlist with one input cut from its net, on a tile SPEF without one of
its port nets (fwd_in_valid), and on the hand-off SDC of func at the slow corner with the
clock period set to 1 ns.

An earlier version read the top's SPEF a second time after the SDC. That read replaced each
joined boundary net with its top half alone, and the check then stopped on 997 partly
annotated drivers. The eight of them inside the tiles are the nets from the last flops of
chains 4 and 5 (u_rotation.product_high[29] and product_low[46]) to the unbuffered
scan_out[4] and scan_out[5], which have loads on both sides of the boundary like the rest.

Run flat_timing_2 (runs/flat_timing_2.txt) timed the routed top without ECO (top_route_2,
TOP_ECO=0) with the routed tile (tile_route_1). It fails, as the top's sign-off does:

======  ======  ==============  =============  =================
Mode    Corner  Setup (ns)      Hold (ns)      Failing endpoints
======  ======  ==============  =============  =================
func    slow    -1.400          -0.401         164
func    typ     1.341           -0.363         121
func    fast    1.793           -0.438         335
shift   slow    12.967          -0.401         56
shift   typ     15.595          -0.363         121
shift   fast    17.108          -0.438         337
======  ======  ==============  =============  =================

The worst setup path is the one that the top's sign-off reports (u_chain_entry.weight_q[9] to
partial_high_q_q[20]), 0.36 ns worse here (-1.400 against -1.040 ns); the flat run uses the
ECO stage's extraction rather than sign-off's, and the difference was not traced. Flat
timing also finds setup misses inside every tile at the slow corner, up to -0.177 ns, from
u_rotation.product_high[29]_reg, which drives the unbuffered scan_out[4] (0.190 pF of wire in
the tile, 0.013 pF in the top). The tile's own sign-off has +0.068 ns there; the cause (the
load or the clock arrival in the tile) was not traced, and the port buffer that the tile's
ECO adds would change it.

Run flat_timing_3 (runs/flat_timing_3.txt) timed the final top after its ECO (top_eco_9)
with the same tile. It still fails:

======  ======  ==============  =============  =================
Mode    Corner  Setup (ns)      Hold (ns)      Failing endpoints
======  ======  ==============  =============  =================
func    slow    -1.009          -0.102         95
func    typ     1.246           -0.055         2
func    fast    1.739           -0.070         3
shift   slow    11.936          -0.102         1
shift   typ     14.962          -0.055         2
shift   fast    16.730          -0.070         3
======  ======  ==============  =============  =================

The worst setup path is again chain_entry's weight product, which the top's sign-off reads
at -0.668 ns. The hold misses are on the scan input ports (scan_in[26] into
fs_read_data[18]_reg), whose budgets here count from the mean arrival over both levels'
registers. The in-tile misses from product_high[29]_reg are unchanged (-0.177 ns).


Register file
=============

tile_regfile is kept as a module through synthesis, so its cells are found through the
hierarchy in the tile's database. make regfile-report gives its cell count, cell area, flops
and clock gates, its share of the tile's cell and core area, and the worst setup and hold
slack of its read ports at each corner in func mode. A read-port path starts at a register
file flop and leaves the module through the read data. Scan hops that leave straight from a
flop are not part of the port. The routed tile is read with the sign-off run's extracted
parasitics and propagated clocks, the placed tile with placement estimates and ideal clocks.
The report also gives the share of the register file's flops behind a clock gate, traced
from each clock pin through buffers and inverters to a gate cell. make
regfile-report-bad-input points the report at the top's database, which holds no register
file, and must fail.

On the routed tile (regfile_final_1), with the parasitics that the ECO stage extracts (the
kit's rules scaled by 1.12 at the slow corner and 0.88 at the fast one, nominal at typical):

=======================  ============================
Cells                    4,586
Cell area                86,514 µm² (10.9% of cells)
Flops                    718
Clock gates              25
Read-port nets           142
=======================  ============================

======  ================  ===============
Corner  Setup slack (ns)  Hold slack (ns)
======  ================  ===============
slow    0.884             0.805
fast    5.784             0.253
typ     4.012             0.447
======  ================  ===============

Sign-off keeps no SPEF after its run (its parasitics folder is empty once the run ends), so
make regfile-report and make flat-timing need TILE_SIGNOFF and TOP_SIGNOFF pointed at folders
of extracted SPEF, as this run did with build/checks/tile_extract.


Testbench
=========

The self-checking testbench (tb/whitener_tb.sv) drives the top through its ports only and
compares every m_axis beat with the model, bit-exact. Sign-off runs it once for each entry
of the bench's plusargs list in designs/whitener.json, and the tile's sign-off runs the same
bench with its own list in designs/rotation_tile.json. Cases are written into tests/cases by
model/make_cases.py and the edge generators beside it (model/make_saturation_edge.py,
model/make_coefficient_edge.py), and every case file names its generator on its first line.
A run fails on any BENCH FAIL line, and the watchdog ends it after 400,000 clk cycles.

We ran the bench on the RTL of f48709e with ``signoff run signoff/whitener.toml --only
bench -j 3`` (build bench2). The twelve runs took 17 s of simulation in all, the longest
5.1 s (l0_b256 and l0_mixed).

=================================================  =============================================  ======
Run                                                Checks                                         Result
=================================================  =============================================  ======
test=workload                                      4 chirps of BINS 256, L 8, chirp period        pass
                                                   printed as FIGURE chirp_cycles (2076 of 2560)
test=no_leakage, case=l0_b64                       40 chirps, L 0, new profile on every chirp,    pass
                                                   each period after two within 8·BINS (512)
test=no_leakage, case=l0_b256:l0_mixed             as above at BINS 256 (2048), then 17 chirps    pass
                                                   of BINS 64/256 and 254/256, each at 8·BINS
test=stalls, case=leak_b64, seed=1                 random stalls on both streams, long            pass
                                                   back-pressure on m_axis
test=registers                                     registers, factor store reads, framing errors  pass
test=collisions                                    STATUS set against clear and read, CTRL.INIT   pass
                                                   in traffic, odd LEAK_FIRST, held marker
test=commits                                       COMMIT in every clk cycle around a first beat  pass
test=resets                                        each reset alone and together, in traffic      pass
test=reset_latch                                   cfg_rst_n in every cycle around a first beat   pass
test=cases, extremes, extremes_d0, extremes_d16,   extreme settings and signals, then cases       pass
spread                                             saturation_edge and coefficient_edge
test=throughput, l1_b64, l2_b64, l3_b64            steady-state period at BINS 64, L 1 to 3       pass
test=throughput, l1_b256, l2_b256, l3_b256         steady-state period at BINS 256, L 1 to 3      pass
=================================================  =============================================  ======


Throughput at small leakage counts
----------------------------------

Each throughput case keeps BINS and L fixed, so every chirp has the same budget of
8·BINS + 64·L cycles. A case starts from rst_n and sends 16 chirps at BINS 64 or 8 chirps at
BINS 256 with the source always valid and the sink always ready. At BINS 64 the profiles run
0, 1, 1, 2, 3, 3, 0, 1, 2, 2, 3, 0, 0, 1, 2, 3, and at BINS 256 they run 0, 1, 1, 2, 2, 3,
0, 1, so most chirps change the profile and some repeat it.
The leakage bins start at BINS/4. Every output beat is checked against the model. The run
prints the interval from each chirp's first accepted beat to the next chirp's, with the
budget, and fails on every interval over the budget. After the last chirp it reads the
factor store through FS_ADDR and FS_DATA. Every word of the three profiles that have left
the tiles must equal the model's factor (132 words, in NAME.fs.hex beside the case). The
last chirp's profile is still in the active banks and is not read. A case file with one
expected word changed makes the run fail.

The intervals that start at chirps 0 and 1 are warm-up and are not judged. The first
chirps find the corner-turn ring empty and arrive at the input's rate. Once the ring is
full, every first beat waits for the readout to release pairs, so the interval follows the
chain's steady rate.

The ring fills slowly, since the backlog grows only by the chain's excess over 8·BINS in
each chirp. In a trial with the cases lengthened to 80 chirps at BINS 64 and 24 at BINS 256,
the intervals first exceeded the input's rate at chirps 61, 39 and 30 at BINS 64 (L 1, 2 and
3) and at chirps 6, 4 and 3 at BINS 256, and then settled at 570, 610, 650 and 652 cycles
and at 2,106, 2,146, 2,186 and 2,188 cycles, each within its budget. The committed cases
are locked and keep their lengths, so at BINS 64 every judged interval reads 512 cycles, the
input's own rate, and only the last one or two intervals at BINS 256 show the chain's rate
(2,074 cycles against 2,112 at L 1).


Misses
------

No run of the bench fails on the RTL of f48709e.


Surviving mutants
-----------------

Runs tile_signoff_4 and top_signoff_3 left six survivors. We ran each tile survivor on the
mutated tile of tile_signoff_4, with the bench of commit 39d7aea and the RTL of c3f570e
around it, through all twelve runs. Draw 14 fails the cases run with 699 beats wrong, as
its generator predicts. Draws 0, 20, 24 and 102 pass the other ten runs and give exactly
the failures of the two throughput runs that the design without a mutant gives. Draw 9 was
not run.

====  ======================================  =====================================  ===========
Draw  Statement                               Change                                 Status
====  ======================================  =====================================  ===========
14    whitener_pkg.sv, ``quotient == top``    top limit 0x5FFF for s_i               killed
      in round_saturate
20    whitener_pkg.sv, ``quotient < bottom    bottom limit moved by 1,024 for the    unreachable
      - 48'sd1`` in round_saturate            new diagonal
0     tile_sequencer.sv, ``FORMAT_ENTRY:``    the arm's match stuck at 1             unreachable
      arm of the fac_rdata case
24    tile_sequencer.sv, ``stage[r][i].valid  forward row's stage 2 valid loses its  unreachable
      <= 1'b0``                               reset
102   result_queue.sv, ``fill0_slot ==        return queue entry 0 never takes       unreachable
      SLOT_W'(e)``                            fill0
9     stream_in.sv, ``!discard_d`` in the     tready also drops while discarding     unreachable
      tready hazard                           into a full half
====  ======================================  =====================================  ===========

Draw 9 is the top's, the others are the tile's. We then drew the tile's mutants afresh with
``signoff run signoff/rotation_tile.toml --only mutants -j 2`` on exports of two commits,
whose tile list does not hold the throughput runs. Both passed, and in both the
round_saturate mutant of line 110 is draw 18 and is caught by the cases run.

=======  ==============  ================  ==========================================
Commit   Whole draw      Control logic     Survivors (their draws above)
=======  ==============  ================  ==========================================
39d7aea  28 of 30        19 of 20          0 (0), 27 (20), 102 (102)
6c09e22  27 of 30        19 of 20          0 (0), 26 (20), 33 (24), 103 (102)
=======  ==============  ================  ==========================================

On 6c09e22 seven mutants of the whole draw and five of the control draw were caught by
hanging a run. The stage valid mutant (draw 24) was not drawn on 39d7aea and came back on
6c09e22, on the same bit (row 0, stage 2). The reasons:

- 14. Case coefficient_edge (model/make_coefficient_edge.py) gives row 0 a first leakage
  element whose s_i quotient is 0x5FFF with a round-up (profile 0, λ 0xFF00), then one whose
  quotient is 0x7FFF with a round-up (profile 1, λ 0). The mutant turns the first into
  0x7FFF and lets the second wrap to −32,768. The generator checks that either error changes
  the expected output (699 of 1,024 beats). The cases run now fails at the first beat of the
  edge chirp with the mutant on.
- 20. The new diagonal is rounded from m18 · mant, a product of two unsigned operands, so
  its quotient is never negative and the bottom limit is never compared true. The scaling
  shares the multiplier and the rounding stage, but it is kept out of those cycles of an
  update (assertion multipliers_free), so its products never reach this rounding.
- 0. As Yosys builds the case, DIAG and RECIP are decided first, so the stuck match changes
  fac_rdata only under FORMAT_NONE. That format belongs to factor addresses 11 to 15,
  which the top never reads (it only writes λ at 15). fac_rdata then differs only in cycles
  without fac_rvalid, and the factor store takes it only with fac_rvalid. The change is
  seen at the tile's ports but never at the top's. A tile bench that reads address 11, or
  checks fac_rdata between reads, would kill it.
- 24. The stale valid bit carries one substitution through the row pipeline in the first
  cycles after rst_n, into result queue slot 0. Nothing is allocated then, because the top
  holds the chain empty for at least the factor store's initialization (about 180 cycles)
  and a chirp. The first allocation of slot 0 overwrites both its data and its ready flag,
  so no output changes. Only a tile bench that sends an element in the first few cycles
  after reset can reach it.
- 102. Every element of a vector takes a queue entry, the queue has 12 entries and a vector
  has 8 elements, and the tail starts at 0 after rst_n. Entry 0 therefore only ever holds
  element 0 or 4. In the return rows (rows 4 to 7) element 0 passes, and element 4 is
  either passed or the diagonal, which is filled by the scaling port (fill1). No rotated
  result ever targets entry 0.
- 9. During a discard the half being parsed is the discarded chirp's own half. Its first
  beat could only enter once that half was free, and no chirp end has marked it full since,
  so the extra term is never true. Through the ports only traffic with scan_en high could
  change that, since every clock gate is then open and the hold stage captures on every
  edge. That operation is not specified, so no test is written for it, and we have not
  checked that it reaches the term.

The tile synthesized with the RTL's register names (make_signoff_3) gives another draw. Its
sign-off (tile_signoff_9, runs/tile_signoff_9.txt) caught 27 of 30 of the whole draw and 18
of 20 of the control draw (90% each, both over the bars), and listed five survivors. Four
are the statements above, at the line numbers of the current RTL: the FORMAT_ENTRY arm
(tile_sequencer.sv line 677, as draw 0), the bottom limit of round_saturate
(whitener_pkg.sv line 112, as draw 20), the stage valid reset (tile_sequencer.sv line 433,
as draw 24) and the fill0 match of return queue entry 0 (result_queue.sv line 64, as draw
102). The fifth is new: ``update_next[0]`` inverted (tile_sequencer.sv line 161). It is
read in one place only, the ROW_BOUNDARY arm of the row state, and only when the row's
index equals LAST_ROW (7), where the last row goes back to ROW_STREAM in the write-back
cycle. Row 0 of the sequencer is the forward row, whose index is the registered tile index
(row_index[0] = tile_q = cfg_tile). The top ties cfg_tile to 0, 1, 2 and 3 (whitener.sv),
so the forward row's index is at most 3 and the term is never read: no input through the
whitener's ports reaches it. A tile bench with cfg_tile = 7, a tile index outside the
plan's folding of rows i and 7-i, would. This was worked out by reading the RTL (the only
reader of update_next is the ROW_BOUNDARY arm; row_index[0] has no other source); the
mutant was not simulated on its own.


The clock gating of held registers (corner turn, boundary unit, sequencer and rotation
unit; see the plan's Clock power section) changes the top's draw. A run of sign-off's
coverage and mutant checks on that RTL (``--only coverage,mutants`` of the whitener, before
any layout, with and without the rotation unit's gates) caught 26 of 30 of the whole draw
and 20 of 20 of the control draw (86.7% and 100%, over the bars of 85% and 70%), with 99.6%
of lines and 98.0% of branches covered. Two survivors are those of
top_signoff_8 (whitener_pkg.sv line 112 and stream_in.sv line 252, above). Two are new:

- ``u_ct4.enable`` stuck at 1 in ``enable & write`` (sram_512x64.sv line 15). The corner
  turn sets a macro's write flag only together with its enable (corner_turn.sv, the same
  ``write_valid`` and macro match), so ``enable & write`` equals ``write`` and the mutant
  changes nothing. It is equivalent, worked out from the RTL.
- ``read1_address == w`` stuck at 1 for bit 14 of the select1 copies in u_tile3's register
  file (Yosys's memory write of the select copies). Not analysed; it stays listed.

The same RTL was also run beside the RTL of release 1.1 under the testbench, comparing the
top's outputs and the ports of the corner turn, boundary units, sequencers, rotation units
and tiles at every clock: 12 of 12 runs passed with no mismatch, and a wrong gate enable
put in on purpose was caught. The rotation unit's gates passed the same comparison before they
were applied. That comparison is not kept as a check of the project.

The tile's own sign-off on the gated RTL (tile_signoff_13, in the reference build ref12 of
commit 358a9c1) then failed two checks that the top's RTL run had not shown. Its rtl check
stopped: reading the RTL, Yosys left seven memory cells that its memory mapping refused
(``write clock 1 is incompatible with other clocks``), the sequencer's coefficient and y
arrays, whose two elements the gating had put on the two rows' gated clocks. With those
memories unmodelled, the mutant check could try no survivor for equivalence and caught 23 of
30 of the whole draw (76.7%, under the bar of 85%). tile_sequencer.sv now keeps each row's
coefficients and y in variables of the row's own generate block, read through the module's
arrays; the logic is the same. On that RTL, sign-off's RTL reading maps every memory (the
same Yosys script, run by hand on the tile and on the top), and ``signoff run
signoff/rotation_tile.toml --only bench,coverage,mutants -j 4`` passed the tile's bench (13
of 13), coverage (99.46% of lines, 99.12% of branches) and mutants: 26 of 30 of the whole draw
caught and 4 more proved equivalent (86.7%), 18 of 20 of the control draw (90%, one set aside
by rule). The top's ``--only lock,design,bench,coverage,mutants`` passed too: bench 16 of
16, 99.61% of lines and 97.96% of branches, mutants 28 of 30 (2 proved equivalent) and 20 of
20. make -C tests/tile all passed. The rtl and equiv checks need the routed tile and were
not run on this RTL; they come from the next reference build.

The tile's survivors in that run: the fac_rdata case match (tile_sequencer.sv line 744), bit
10 of the constant in whitener_pkg.sv line 112, reset_n inverted on the stage valid flags
(tile_sequencer.sv line 494), update_next[0] inverted and the fill0_slot match of result_queue
stuck at 0 were survivors of release 1.1's draws too, under other numbers (above). One is
new: ``u_boundary.p[17]`` stuck at 0 (boundary_unit.sv line 290, the top bit of the boundary
unit's 18-bit p register). It is not analysed; it stays listed. The bench is locked, so no
test was added for it.

The corner turn's ring of bin pairs (f48709e) replaced its two fixed halves. Case l0_mixed
(17 chirps at L = 0, BINS alternating 64 and 256, then 254 and 256) was added to the
no_leakage run first, on the RTL before the ring (e0ae202), where it failed seven times
(``l0_mixed: chirp 3 took 3576 cycles, over 2048``, and 2,056 cycles for every 256-bin chirp
after a 254-bin one). On the ring every chirp after the first two takes exactly 8·BINS
cycles. With the ring in the working tree, ``signoff run signoff/whitener.toml --only
lock,design,bench,coverage,mutants -j 2`` (build mut1, before l0_mixed was added) passed the
bench 16 of 16, 99.61% of lines and 97.97% of branches, and mutants 29 of 30 of the whole
draw (2 proved equivalent) and 19 of 20 of the control draw. The bench with l0_mixed then
passed 16 of 16 (build bench2).

Two mutants survived. Draw 10, the round_saturate bound of whitener_pkg.sv line 112, is the
unreachable one above. Draw 101 inverts next_final in stream_in.sv line 267, the test for a
beat that ends its chirp, which makes tready check the next chirp's first pair on nearly
every beat. That only makes tready more cautious, and it costs time only when the ring is
nearly full, which no run combines with a judged interval and changing BINS. It stays
listed, and no test kills it yet.

The ring also changes what the throughput runs and the workload measure, because the input
can run up to a ring's worth of chirps ahead of the chain. The throughput runs at BINS 64
no longer reach the chain's rate (Throughput at small leakage counts above), and the
workload's chirp_cycles figure (2,076 against 2,560) is taken before its four chirps fill
the ring, so neither is the chain's sustained rate with leakage. The cases are locked, so
this weakness stays listed.

Power by unit
=============

Sign-off's power check leaves a table of every instance's internal, switching and leakage
power on the bench workload at the typical corner. make power-units (scripts/power_units.py)
sums it by unit, the top's module instances and the tile's, and by the classes the
hand-off names: clock, register file, SRAMs and queues. Clock cells are those that the power
check itself lists as carrying a clock, and each column must add up to the figures in
sign-off's report.json, or the script fails. Each tile counts as its own view at the top,
with the tile's own total. Synthesis flattens every module but the register file, so only a
unit's registers and clock gates keep its name, and its logic falls under unnamed cells.
make power-units-bad-input feeds it a table with one line cut short and must see it refuse
the table.


Strict antenna check
====================

Sign-off's antenna check and the kit's antenna deck count a net as protected when any
diffusion joins it, even one that only a higher metal reaches. At the top that passes the
nets that cross a tile's edge: the tile's driver joins its pin only through the tile's own
wiring, and the tile's abstract carries no antenna values, so neither the flow's checker
nor the kit's deck sees a long wire inside the tile that charges a gate outside it.
scripts/antenna_strict.py writes, at run time and into the check's folder, a stricter copy
of the kit's antenna deck: a layer's ratio counts as protected only where a diode of at
least 0.16 µm² is joined at that layer, and the relief for nets with a diode is dropped.
Each edit must apply exactly once, or the check stops. It runs KLayout on
each level's final GDS (the top's with the tiles and SRAMs merged) and reads every marker's
ratio from the report. A marker of a cumulative metal or via ratio fails above 1.1 times
the rule's limit and is listed below it; a marker of any other rule fails. The 1.1 follows
the sign-off command's notes on closing for this kit, which accept a ratio of up to 220
against 200 from this reading. The check fails as well on a missing tool, GDS or report, a
report without the deck's rules, a marker without its ratio, or a run over three hours.

make antenna-strict-bad-input draws one sg13g2_inv_1, read from the kit's cell GDS at run
time, with 200 µm of Metal1 and a 20 × 20 µm plate on its input and no diode
(scripts/antenna_bad_gds.py), and must see the check fail on Ant.b_Metal1. It does, at a
ratio of 1,927.6 against 200, in make_signoff_4's run and in runs/antenna_strict_1.txt.

Run antenna_strict_1 (runs/antenna_strict_1.txt) checked the GDS of release 1.0
(make_signoff_3). The tile passes with no marker. The top failed on two gates:

==================  =============================  ========================  =====  ======  ======
Gate at (µm)        Cell, pin                      Net                       Ratio  Metal2  Metal3
==================  =============================  ========================  =====  ======  ======
5,534.54, 680.99    hold16906 (dlygate4sd3_1), A   u_link_turn.in_data[9]    285.8  30.8    251.2
1,532.02, 1,835.75  _15219_ (mux2_1), S            _03710_                   201.2  198.7   0.0
==================  =============================  ========================  =====  ======  ======

The first is tile 3's forward output into a hold cell that the timing ECO put in the
channel. The flow's checker reads 6.1 on Metal3 for it, the top's side of the net; the
other 245 are most likely the tile's wiring between its pin and its driver, which we did
not open the tile's layout to confirm. The diode that the
global-route stage had placed beside the net's first gate stood 15 µm from the hold cell
and joined on Metal4. The second reads 1.2 in the flow's checker, against the gate area in
the cell's LEF, and its driver stands beside it; we have not traced where the strict
reading finds its Metal2, and it stays listed within the 1.1 tolerance.

The fix is the antenna ECO (flow/whitener/eco_antenna.tcl), a stage of its own on the
timing ECO's last database: a diode beside every gate on a tile output that has none
within 5 µm, antenna repair at a 10% ratio margin, and routing of only the nets it
changed. A first version, which took any diode within 20 µm as beside the gate, added 70
diodes and left the hold cell's net as it was; it was stopped before its sign-off ended
(runs/make_signoff_4.rst). The version at 5 µm added 271.

Run antenna_strict_2 (runs/antenna_strict_2.txt) checked make_signoff_4's GDS, with the
antenna ECO. The tile passes with no marker. The top passes: the hold cell's net has no
marker, and the mux select _03710_ is listed at 201.2, within the 1.1 tolerance. The check
took 3,679 s on the top and 1,038 s on the tile at 2 threads.
