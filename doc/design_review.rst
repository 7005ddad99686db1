=============
Design review
=============

The plan was reviewed before any design work by reviewers who had no part in it and got only
the requirements and the plan. They worked concrete cases through it and reported only
faults they could show. Findings R1 to R13 come from that review, and S1 to S6 are the cases
of the second review. The plan and the interface specification carry every fix below.
C1 to C9 are the findings of the review of the first pass, made on the routed tile
(tile_signoff_4) and the routed top (top_signoff_3). P1 to P11 come from the review of the plan's
Clock power section, which sizes both clock trees for power after release 1.1. That
reviewer got only the requirements and the changed plan, and worked from the kit's Liberty
tables without running a tool. Its fixes stand in the plan, and the trees they describe
are not built yet, so P1 to P10 are covered only by the runs named as still to come.
P12 to P20 come from a second review of the Clock power sections, after the top's trunk was
built whole at the clock stage (top_trunk_trial_2) and the sized tile routed
(tile_route_trial_1). That reviewer got the requirements, the changed sections and the run
records that they cite, and ran no tool. Each row names the run that settles it, and the Fix
column gives its state after the routed trunk trials (top_trunk_trial_3); none is closed.

Two items are still open. S4 rests on the chip clocking the range FFT with the block's
insertion delay, and 1 port register misses its skew limit in top_signoff_6. The 60 dB test of S2
fails in the bit-exact model for a reason other than the reciprocal, which the plan lists as
a known limit. boundary_unit, which missed 8.5 ns by 0.100 ns in the placed tile (R6), meets
it in the routed tile (setup slack +0.068 ns at sign-off).

Q1 to Q7 come from the review of the corner turn's ring of bin pairs, which replaced its two
fixed halves. That reviewer got only the requirements and the changed plan and ran no tool.
The plan carries every fix, and Q3 was settled by a probe run named in its row.

The review worked on the plan at 12 channels. CHANNELS has since been set to 8 by the
plan's own rule after the first synthesis, and the fixes below are stated for 8 channels
where the figures differ. That change has not been reviewed on its own.

Testbench runs are named by their test (``+test=``), model tests by their function in
model/tests/, the tile's unit benches by their make target in tests/tile/, and flow runs
by their name in runs/runs.csv.

.. list-table::
   :header-rows: 1
   :widths: 4 8 30 28 30

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - Serious
     - The update rotates x in as the row xᵀ, so RᴴR tracks the conjugate covariance, but
       whitening used x_j − conj(r_kj)·y_k. For two channels with C = [[1, 0.9j],
       [−0.9j, 1]] and λ = 0.999 the outputs differed 18.7 times in power and correlated at
       0.97. The bit-exact testbench cannot see it, since model and RTL share the error.
     - Whitening solves Rᵀy = x, that is x_j − r_kj·y_k with no conjugate.
     - test_twin_whitens_leakage and test_exact_model_whitens_leakage (condition number of
       the whitened covariance under 2), test_conjugated_whitening_fails.
   * - R2
     - Serious
     - One bypass register per chain stalls the credits behind a computed element, so the
       period becomes 15 to 16 cycles a vector against 12 (at 12 channels).
     - An element FIFO of LINK_DEPTH at each chain input and an in-order result queue per
       row, so passed elements never wait behind computed ones.
     - tests/tile make tile-loop (the last tile with its forward output looped into its
       return input, gaps on fwd_out and ret_out counted in steady whitening) and make chain
       (all four tiles), which also set LINK_DEPTH to 12, and the testbench runs workload
       and no_leakage.
   * - R3
     - Serious
     - BINS written from 256 to 128 while chirp k+1 is written: some unit reads that chirp
       with the other count and 192 bins go missing or stale ones are whitened. Split writes
       can place leakage bins past the last bin.
     - Staged settings with CTRL.COMMIT, latched with tuser into a descriptor per
       corner-turn half at the first accepted beat. Commits out of range are refused with
       COMMIT_ERR.
     - Testbench run commits (a COMMIT at every clk cycle from 3 before to 2 after a
       chirp's first beat, and split pairs around it, with sets of BINS 66 and 64), and the
       refused commits of run registers.
   * - R4
     - Serious
     - A marker as an element of its own makes a chirp 12·BINS + 1 cycles, 769 against a
       budget of 768 at BINS 64 and 12 channels (513 against 512 at 8).
     - The marker rides on the kind field of element 0.
     - Testbench run no_leakage on l0_b64 and l0_b256, 40 chirps each with a profile change
       on every chirp.
   * - R5
     - Serious
     - cfg_rst_n alone falls within the reset tree's skew of the clk edge that latches a
       chirp's settings, so some bits are captured reset and some not. No timing check or
       zero-delay simulation sees this.
     - Each domain enters and leaves reset on an edge of its own clock through reset_sync,
       and the interface specification names the edges.
     - Testbench runs resets (each reset alone and both together in mid-traffic, at both
       phases of cfg_clk, at the minimum length, a register read in the first cfg_clk cycle
       after) and reset_latch (cfg_rst_n at every clk cycle from 7 before to 1 after a
       chirp's first beat).
   * - R6
     - Serious
     - A 16 × 18 product with rounding and saturation takes about 7.5 ns at the slow corner
       against about 7.1 ns, so every product needs two stages, and the recursion as planned
       took 20 cycles.
     - A cycle table of 13 cycles on two multipliers with registered operands, every
       product
       at two stages, normalization merged with the table read.
     - The recursion-bound assertion of boundary_unit in every testbench run with leakage,
       tests/tile make boundary, and the timing of the unit alone and in the placed tile.
       boundary_2 gave −0.975 ns alone and tile_place_1 −2.433 ns placed, both at 12
       channels on older RTL. At 8 channels the placed tile's worst path is in this unit,
       −0.100 ns with ideal clocks (tile_place_3), within the 5% allowed at placement and
       still open until the routed tile meets it.
   * - R7
     - Serious
     - The chip's divider adds 0.13 to 0.20 ns to cfg_clk at the fast corner against
       0.05 ns
       of hold uncertainty. In test mode a divider that still divides gives cfg_clk 80 ns.
     - The integration notes give a window for cfg_clk against clk and require the divider
       bypassed in test mode. Both modes' SDC declare cfg_clk on its own port and apply the
       window by set_clock_latency -source.
     - Sign-off hold at the fast corner in both modes, and the scan shift simulation with
       cfg_clk at 40 ns (neither run yet).
   * - R8
     - Minor
     - A 24-sample chain entry buffer leaves about 6 cycles for a corner-turn read, and a
       second transport stage would cost a cycle in 24.
     - Three vector slots as a ring, so a read pair has a whole vector time. That was 12
       cycles against 8 to 9 at 12 channels (36 samples) and is 8 cycles, with no margin, at
       8 channels (24 samples). A further register on the read path needs a fourth slot
       (plan, Chain entry buffer).
     - Testbench runs no_leakage (every chirp after the first two within 8·BINS), workload
       and stalls (random stalls on both streams, long back-pressure on m_axis).
   * - R9
     - Minor
     - The 384-bit read runs up to about 4.9 mm, not 3.2 mm, and needs about 1,900
       repeaters that the top's cell count left out.
     - Metal5 for the long run, one transport stage and a second only if placed timing
       asks, repeaters counted in the top. With four tiles and the north strip packed
       toward the west the run is about 4.7 mm and 950 repeaters (plan, Corner-turn
       read).
     - Placed timing of the transport paths at the slow corner, the routed length, and the
       top's cell count after repair (not yet run).
   * - R10
     - Minor
     - 3,800 scan flops of 63.5 µm² and 15 to 20% for tree and repair make a tile sized at
       60% after scan route at 69 to 72%.
     - Outline fixed at RTL freeze from the area after scan times 1.2. At 8 channels the
       tile's core is 925.92 × 1,391.04 µm (from tile_synth_4) and the top about 4,220 ×
       2,220 µm. A tile has 5,600 flops in 6 chains.
     - scripts/check_floorplan.py in CI and the routed utilization. tile_place_1 placed 47%
       at 12 channels in a larger outline; tile_place_3 placed 56% at 8 channels, before
       the clock tree and routing repair.
   * - R11
     - Minor
     - A Metal5-only tile grid runs parallel to the Metal1 rails and meets them only where
       a strap lies over one.
     - Sparse upright Metal4 straps.
     - Sign-off grid and IR drop checks of the tile.
   * - R12
     - Minor
     - The macros' inputs need 0.85 to 1.05 ns of hold at the slow corner, so with balanced
       clocks each of 532 inputs needs one or two delay cells.
     - Macros clocked about 0.7 ns ahead of their flops, which the negative setup limits
       allow and which the read path gains.
     - top_signoff_6: hold met at every macro input at every corner, with the SRAM clock
       pins within 0.09 ns of their targets and the tiles' within 0.11 ns, on placement estimates; 2,254 hold buffers at the
       tree stage and 1,013 in the ECO's two rounds (runs/make_signoff_2.rst; 1,935 and 858
       in make_signoff_1).
   * - R13
     - Minor
     - Storing a beside r_kk changes the low bits of the recursion against its formula and
       adds a word per row to the banks and the factor store.
     - a is not stored. The model and the cycle table are fixed together.
     - The bit-exact testbench runs and tests/tile make boundary against the model.
   * - S1
     - Serious
     - Two consecutive chirps of one profile: the swap engine skips the preload, yet
       a marker
       that always swaps puts the second chirp on a standby bank that holds another factor.
     - A marker without a swap (kind[2] = 0) for a repeated profile. The model keeps one
       factor per profile.
     - Testbench run stalls on case leak_b64 (profiles 0, 0, 0, 1, 1, 0, 0, 0), and
       test_chirps_of_one_profile_continue.
   * - S2
     - Serious
     - A reciprocal without an exponent cannot hold diagonals 60 dB apart. In Q0.16,
       1/20,000 is 3.3 LSB, an error of up to 15%.
     - Reciprocal stored as a 16-bit mantissa with a 6-bit shift in the banks, the factor
       port and the factor store. Open for the weakest rows: entries are whole input LSBs,
       so a diagonal under about 128 LSB stops tracking at λ = 0xFF00 (plan, Dynamic range).
       A known limit: LAMBDA up to 0xFF00 with leakage of at least 1500 LSB rms.
     - Testbench run cases on case spread (bit-exact), test_twin_whitens_leakage on the
       spread covariance, and test_lambda_range and test_lambda_beyond_range for the usable
       range. test_exact_model_whitens_spread is kept as an expected failure (condition
       number 32.4 at 8 channels) for the reason in the fix column.
   * - S3
     - Serious
     - Asynchronous reset pins driven from the other domain's synchronizer put recovery and
       removal arcs between clk and cfg_clk that no ordinary path covers.
     - Every flop has a synchronous reset through D or none, so every reset path is an
       ordinary timed path.
     - Sign-off crossing check and the timing of reset paths in both modes (top_signoff_5:
       crossings pass, and no reset path misses), and the testbench runs resets and
       reset_latch.
   * - S4
     - Serious, open
     - Counted from the clk pin, as the chip sees it, s_axis_tready has 8.5 − 5.5 − 0.255 ≈
       2.75 ns. On a tree balanced over the whole top, near 2 ns, clock-to-Q and the output
       buffer leave no margin.
     - The plan first gave the stream port registers an early clock branch of at most
       1.5 ns. Sign-off holds every register on a port path within 0.5 ns of the mean
       arrival, so the branch was dropped, and the integration notes now give the chip the
       block's insertion delay (about 3.1 ns at the slow corner) to clock the FFT against.
     - Sign-off port budget and port-register checks on the routed top (top_signoff_6):
       every port path is constrained, and 1 of 155 port registers stands over 0.5 ns from
       the mean arrival (5 in top_signoff_5), listed in signoff/pending. Still open, because
       the chip must follow the integration notes for the budget to hold from the pin.
   * - S5
     - Serious
     - Without the weight √(1 − λ²) a stationary leakage of amplitude σ drives the diagonal
       to σ/√(1 − λ²), 11.3σ at λ = 0xFF00, which saturates the entries near σ = 11,600.
     - Leakage elements are scaled by WEIGHT at the chain entry. WEIGHT is committed and
       latched with LAMBDA.
     - test_diagonal_tracks_leakage_level (σ up to 20,000, no saturation),
       test_unweighted_leakage_saturates, and every bit-exact testbench run with leakage.
   * - S6
     - Serious
     - After rst_n in the middle of a chirp the block counts beats from the first
       beat after
       reset and stays out of step with the source for good.
     - Early tlast discards the partial chirp, a missing tlast discards up to the next
       tlast, and both set FRAME_ERR.
     - Testbench run registers (early and missing tlast, next chirp bit-exact), the rst_n
       part of run resets, and test_framing_early_tlast and test_framing_missing_tlast.
   * - C1
     - Serious
     - Channels between tiles were 80.6 and 121.0 µm (top_place_4) where the sheet allows
       50 µm, because the factor port's nets ran down the channels from the factor store to
       the tiles' south edges.
     - The tile's factor port moved to its north edge, facing the factor store in the macro
       strip, and each tile got its own ``fac_`` command register at the top. Channels are 45.12
       µm.
     - check_floorplan.py (holds the channels to 40 to 50 µm, fails on an 80 µm channel),
       run on top_place_5.
   * - C2
     - Serious
     - The top was 4,344 × 2,219 µm, 1.96:1, where the sheet asks for about 2.5:1. A
       chip slot
       of 2.5:1 for this area cannot take a block 2,219 µm tall.
     - One strip of all seven SRAMs along the north edge sets the width, 5,631.84
       µm, and the
       height follows at 2.50:1, 2,252.88 µm. The tiles stand at the east end, and the west
       column, the capture registers and the clock trunk take the rest.
     - check_floorplan.py (aspect 2.25 to 2.75, fails on the 1.96:1 outline), top_place_5.
   * - C3
     - Serious
     - A chirp with 1 to 3 leakage bins took more than CHANNELS·B + 64·L cycles (642
       against
       576 at B 64, L 1), and no bench run covered it.
     - A leakage vector crossed a row in about 35 cycles. The sequencer now starts
       the first
       rotation as c·λ leaves the boundary unit, which forms c·λ and s·λ on its own
       multipliers, and a row in an update goes first at the rotation unit. A row takes 26
       cycles, and a chirp at L 1 takes 570 cycles at B 64 and 2,106 at B 256.
     - Testbench runs test=throughput at L 1, 2 and 3 for B 64 and 256 (seen to fail
       at 642,
       702 and 754 cycles before the change).
   * - C4
     - Serious
     - The top's clock tree was rebuilt after routing by the ECO's clock step, with targets
       judged on placement estimates, because the clock stage left the west column's tree
       beyond tile 0.
     - The tree is built whole at the clock-tree stage. flow/clock_nets.tcl buffers
       far flop
       clock pins and splits every clock net to a fanout of 8, and macro_clocks.tcl hangs the
       macro pins at their targets, choosing again those that later pins moved. The ECO's
       clock step is gone. Port registers more than 0.3 ns from their clock's mean get a
       branch of their own through repeaters 300 um apart (port_clocks.tcl, after
       top_signoff_6 failed one at 0.849 ns). Still open: a macro pin hung on one long
       wire arrives earlier once routed than the placement estimate that chose it (tile 3
       in make_signoff_2: 3.030 ns estimated, 1.609 ns extracted at slow), so that tile's
       flops take the clock about 1 ns before the top's mean; repeaters on those wires left
       the tiles 0.3 to 0.9 ns after their targets in a trial and were not taken.
     - top_cts_7 to top_cts_10 (runs/top_route_3.rst); the clocks check of
       top_signoff_4_partial passes every item, clock slew and port skew among them;
       runs/make_signoff_3.rst for the port registers and the trials; top_signoff_7
       passes clocks, the worst port register 0.341 ns from the mean at slow.
   * - C5
     - Serious
     - The final top (top_eco_9) was made by hand in a scratch variant and copied
       in, and make
       signoff had not run from a clean checkout.
     - Every database comes from make and committed files, the ECOs make stages at 8
       threads.
       make signoff ran in a fresh clone from an empty build/ (make_signoff_1). It was stopped
       and started again five times in the same folder, each time after a commit that fixed
       what stopped it (three OpenROAD errors in the tile's ECO, one flow change that a trial
       of the top's clock stage called back, one repair added before the top reached it).
       The content stamps kept only stages whose inputs were unchanged.
     - runs/make_signoff_1.rst, with both verdicts (tile_signoff_6, top_signoff_5), and
       runs/make_signoff_2.rst (tile_signoff_8, top_signoff_6). That second run was also
       restarted in its folder, and a second make tree that the first stop missed built
       there for 100 minutes; its outputs were removed and the top built whole again, with
       two files set by hand, as the run record says. runs/make_signoff_3.rst: restarted
       twice, each stop killing the whole process group, with no file set by hand; the
       tile ends SIGNOFF PASS under the release bars (tile_signoff_9), and so does the top
       (top_signoff_7, 30 passed, levels and record included).
   * - C6
     - Serious
     - The flow's extraction read +0.044 ns of hold where sign-off read -0.084 ns on
       the same
       endpoints, so repair worked on other figures than those judged.
     - The flow scaled resistance as well as capacitance, and extracted both corners in one
       session, where adjust_rc scales what the previous call left. It now scales capacitance
       alone, a corner a session, and its SPEF equals sign-off's on all 25,842 nets of the top.
     - runs/correlation_1.rst.
   * - C7
     - Serious
     - Single registers drove whole structures: each corner-turn A_DIN net spanned
       six SRAMs
       (1.05 ns of slew against 0.476 ns), fac_wdata drove every tile (885 fF against 600 fF),
       and register-file selects drove 24 loads from nor3_1 (6.64 ns against 2.51 ns).
     - A write-data, address and write-flag register for each SRAM, a ``fac_`` command
       register for
       each tile, read-select flops for each 7 bits of read data, and in the flow a split of
       every net still over a fanout of 8 after repair_design. repair_design runs after the
       tree and, at the top, on the global routes, which see the detours round the tiles, and
       aims 10% under the capacitance limit. test_mode, held by case analysis, gets a chain
       of repeaters, since neither port buffering nor repair reaches it.
     - tile_signoff_9 (electrical passes; the tile's ECO now buffers slew, capacitance
       and fanout violators at their drivers, one slew net and two fanout drivers in
       make_signoff_3), tile_signoff_8 (electrical passes) and top_signoff_6 (electrical passes; 2 slew and 6
       capacitance pins in top_signoff_5, 229 and 88 in top_signoff_3). The top's repair on
       global routes now aims 25% under the capacitance limit and 30% under the slew limit,
       and its ECO buffers each net still over a limit at its driver.
   * - C8
     - Minor
     - Flat timing read -1.009 ns where sign-off read -0.668 ns on chain_entry's weight
       product, and -0.177 ns inside each tile where the tile's sign-off read +0.068 ns.
     - Flat timing read the kit's newer standard-cell Liberty and the ECO's SPEF. It
       now reads
       the flow's Liberty and sign-off's own SPEF, and every register-to-register miss equals
       sign-off's. Port paths differed too, because flat timing measured the mean clock
       arrival again over both levels' registers (3.490 ns at the slow corner against
       sign-off's 4.083 ns over the top's own), and read input hold up to 0.44 ns worse. Each
       session now reads the hand-off SDC of its mode and corner, which holds sign-off's
       reference pin.
     - runs/correlation_1.rst, flat_timing_4; on make_signoff_1's netlists with the
       hand-off
       SDC, hold -0.100 ns at fast against sign-off's -0.099 ns, and +0.016 ns at slow where
       the level's SDC had read -0.543 ns.
   * - C9
     - Minor
     - Five mutants survived: tile_sequencer.sv lines 648 and 398, whitener_pkg.sv
       lines 110
       and 113, stream_in.sv line 252.
     - A coefficient-edge case kills the round_saturate limit at line 110. The
       others cannot
       be reached from the top's ports, for the reasons the verification notes give.
     - Testbench run cases (coefficient_edge), tile mutant draws on 39d7aea and 6c09e22.
       tile_signoff_9 (make_signoff_3) draws four of these again and one new survivor,
       update_next[0] in tile_sequencer.sv line 161. It is read only for a forward row at
       index 7, that is cfg_tile = 7, and the top ties cfg_tile to 0 to 3, so no test through
       the top's ports reaches it (verification notes, from reading the RTL).
   * - P1
     - Serious
     - The plan set the 150 ps clock slew target at the typical corner only. Trial t1 reads
       152 ps at slow, a clock gate reaches 150 ps at 22 fF, and buf_2 at 44 fF, one leaf.
     - The SDC has no clock-path slew limit, so the kit's limits bind at slow and the job's
       150 ps target stays at typical. The plan drops buf_2, limits a gate to one buffer or
       four registers, and reports the slow slew at every tree pin.
     - runs/tile_cts_trial_1.rst (t1 152 ps slow, 109 ps typical); flow/clock_report.tcl;
       the routed sized tile, still to come.
   * - P2
     - Major
     - The trunk's 1.8 mm leg up the channel runs north, and Metal5 runs east and west, so
       it cannot be on Metal5 (about 0.79 ns on Metal4 against 0.48 ns planned).
     - The leg is planned on Metal4 with repeaters 0.6 mm apart, and each leg is estimated
       on its own layer.
     - The top's tree trial, still to come.
   * - P3
     - Major
     - The floor added up to 2.1 ns, not 2.3 ns, ignored the slew that a 1 mm segment
       leaves (0.30 ns/mm, not 0.26), the west column's path over the north band (6.3 to
       7.1 mm) and CT0's 0.7 ns advance from 5 mm out.
     - The west column gets a south-band branch. The floor is taken as the later of the far
       register and CT0's pin, near 2.5 ns, and the aim is 2.7 ns.
     - The top's tree trial, still to come.
   * - P4
     - Major
     - Hung on the trunk apart from its registers, an SRAM pin shares only the port with
       them; 5% OCV on branches of 1.3 and 2.0 ns leaves its inputs about 0.19 ns short of
       hold.
     - Each macro's pin and its write and capture registers hang on one buffer beside it.
     - Hold at the macro inputs in the top's trial and sign-off, still to come.
   * - P5
     - Major
     - The plan gave two tile insertion ranges (1.50 to 1.82 ns and 1.139 to 1.501 ns),
       which moves a tile pin's target by 0.34 ns, and the sized tile's spread is wider.
     - The Clock tree section now gives release 1.1's view range. The pins' targets are
       taken from the sized tile's extracted views, with the pin error plus half the tile's
       spread under the 0.5 ns port window.
     - Port skew and flat timing on the sized build, still to come.
   * - P6
     - Major
     - The plan claimed no loss of hold, but t1's 0.44 ns spread needs about 0.23 ns on a
       scan hop at fast against 0.155 ns of clock-to-output.
     - The sized tile is taken only when routed with setup kept, hold met at both corners,
       slew met at slow and its hold cells counted. The late metadata branches are pulled
       in by the tree.
     - The routed sized tile, still to come.
   * - P7
     - Major
     - cfg_clk beside clk over 5.5 mm: cfg_clk falls on every other rising edge of clk, so
       coupling would move the far taps by about 0.27 ns on alternate cycles, which
       sign-off does not see.
     - cfg_clk gets its own branch and a chain of delay cells at its port.
     - The top's tree trial, still to come.
   * - P8
     - Major
     - The top's 43 clock gates had no place in the leaf budget, and the Clock tree section
       still gave 100 µm between tile buffers.
     - Each gate hangs earlier by its own delay, the split after each gate stays, and the
       Clock tree section is corrected.
     - The top's tree trial, still to come.
   * - P9
     - Minor
     - The free net also carries the 97 gates (356 leaves, not 344), t1's leaves are mostly
       buf_8, the pin capacitances were typical ones, and branch length alone cannot balance
       taps.
     - Figures corrected, and delay cells for balancing are counted.
     - runs/tile_cts_trial_1.rst.
   * - P10
     - Minor
     - At a 2.5 ns mean, stream port registers take the clock 2.0 ns or more after the pin,
       which the planned figures' 1.5 ns row could not hold.
     - The planned figures give the port registers the mean within 0.5 ns, and the
       integration notes will state the new insertion delay.
     - Port budget check at the top's sign-off, still to come.
   * - P11
     - None
     - Counting the plan's words alone, the register file's 324 read-select flops looked
       ungated, which would leave 67% of its flops behind gates against 90%.
     - No change: the selects are gated (tile_regfile.sv, select gates), and the
       routed tile
       has 988 of 988 register-file flops behind gates.
     - runs/regfile_final_3.txt, runs/register_activity_1.txt (u_regfile 100%).
   * - P12
     - Major
     - The tiles' pins hang on stems that are mostly wire, and the tiles' own trees
       are cells. At the fast corner the trunk keeps about 0.66 of its slow delay
       and a cell tree about 0.45, so a tile aligned at slow launches about 0.2 ns
       early at fast for each nanosecond of stem its tree stands in for (u_tile2
       into g_forward[2].u_link at -0.342 ns before repair). The section no longer
       says where the tile pins hang.
     - In part. Routed and extracted (top_trunk_trial_3), the top's registers kept
       0.445 to 0.46 of their slow arrival at the fast corner, as cell trees do: the
       0.66 came from the flow's clock wire, about Metal2's resistance. Each tile is
       now fed from the port through repeaters and buf_16 pads, and the top ECO pads
       its pin onto the target on extracted parasitics (routed_clock_trim.tcl). Before
       that trim the tiles stood 0.16 to 0.25 ns early at slow and 0.14 to 0.19 ns
       at fast (t3d). Open until the reference build of release 1.2 reads each
       tile's mean against the top's after the ECO.
     - Routed and extracted top with the sized tile's views: each tile's mean
       against the top's at slow, typical and fast, and the link stages' hold at
       fast before repair.
   * - P13
     - Major
     - The mean arrival, 3.45 ns in v2j and 3.0 to 3.1 ns in v2k's harness, misses
       the 2.5 ns target and the 2.7 ns aim, because every path is brought to the
       longest one. Registers in different regions share only the root, so about 5%
       of 3.1 ns of non-common path costs about 0.3 ns of setup at slow and 0.2 ns
       of hold at fast.
     - In part. With the trunk on Metal4 and Metal5 and 0.9 mm segments the routed
       mean is 2.497 ns at slow (t3d), within the 2.5 ns target by 3 ps; every
       path is still brought to the longest. The shared spine was not tried.
     - Extracted top: worst setup paths between regions at slow with the common-path
       credit, against a shared-spine variant.
   * - P14
     - Major
     - The top's tree is estimated at 13.1 mW against 12 mW, and the plan's count of
       about 700 cells does not match the 1,261 built. Outside the clocks release
       1.1 spends about 144 mW, which leaves about 3.6 mW of margin for the 200 mW
       block target, before hold buffers and the new gates are counted.
     - In part. Routed, the tree came to 1,173 clock cells and 10.0 mW (t3d, flow
       estimate at typical with every input at 0.1 toggles a cycle). Sign-off's
       workload power comes from the reference build.
     - Sign-off's workload power on the routed trunk top and the routed sized tile,
       split into clock, hold cells and the rest.
   * - P15
     - Major
     - The new tree shows no gain in hold load yet. Its stage added 1,290 hold
       buffers, about what release 1.1 added at its stage and the ECO's first round
       together (1,288). The arrival spread at slow is still 1.30 ns, though the
       region means lie within 0.06 ns.
     - In part. Routed and extracted, 61 endpoints missed hold before the ECO
       (t3d; about 1,300 for release 1.1), nearly all behind the AXI4-Lite and
       stream input ports, and the ECO's first round added 412 hold buffers at its
       0.1 ns margin against 1,170. That round left -0.267 ns of setup on a scan
       input into the cfg_clk reset synchronizer (scan_in[24] to
       u_reset_cfg.stage[1], three delay cells for a hold miss of 0.28 ns), a path
       that sign-off's func mode times (ref12: +0.122 ns with two cells). Open: hold
       repair there must leave setup.
     - Routed trial: hold buffers through the last ECO round with their power, and
       the spread split by region, gated and free registers and trim chain.
   * - P16
     - Major
     - The trunk's layers are left to the router. The wire model alone moves the
       region means by 0.36 to 0.58 ns and the hold endpoints from 796 to 110, and
       the trim is set once on placement estimates.
     - In part. The trunk's nets are routed on Metal4 and Metal5 by a clock layer
       range (t3d: 24.4 mm on Metal5 and 6.7 mm on Metal4 of 31.1 mm), estimated at
       the clock stage from what such nets extracted to. The routed region means
       then stood within 0.28 ns (0.35 to 0.49 ns before), the east strip's 46
       registers earliest. No wider rule; the tiles are trimmed after routing, the
       regions not.
     - Route with a clock layer range and a wider rule, read each trunk net's length
       per layer, and compare the extracted region means with the estimates; over
       0.06 ns calls for a trim after routing.
   * - P17
     - Minor
     - cfg_clk has its own port and tree, so its crossings with clk carry OCV on
       both, about 3 ns long, besides the source latency window of 0.3 ns. Its
       south-band registers' stem may run beside clk's stem to the west column,
       against the plan's rule.
     - Open.
     - Worst crossings both ways at slow and fast, and the parallel run length of
       the two clocks in the route.
   * - P18
     - Minor
     - The gates hang one stage above the leaf drivers, and were moved to the middle
       of their registers, so their enables get about 0.4 ns less and longer wires.
       The gate's own slew limits the wire between it and its buf_16 to about 30 µm.
     - Open.
     - Clock-gating setup checks at slow on both routed levels, and the slew at
       every gate output.
   * - P19
     - Major
     - The trunk as built gives no rule for the SRAM clock pins. If a pin hangs on
       an earlier node of a stem, 5% OCV on branches of about 2.4 and 3.1 ns takes
       about 0.28 ns of the 0.7 ns advance, and the macro inputs end about 0.3 ns
       short of hold.
     - Written (plan, Trunk as routed): an SRAM pin hangs on the latest trunk node
       near it that arrives by its target, and shares that node's path with the
       registers around it; buf_16 pads make up the rest. In t3d the pins landed
       within 0.01 to 0.20 ns of their targets at the clock stage. Their inputs'
       hold at fast after the ECO comes from the reference build.
     - Routed trial: each macro's pin against its target, its common path with its
       registers, and its inputs' hold at fast.
   * - P20
     - Major
     - Release run time gives no fixed thread counts, and the trials ran at 4
       threads, so their figures will not repeat in a release at other counts. The
       stubborn-tiles iteration that took 72 of 138 minutes gains little from
       threads, and the 2 h 53 min tile phase of make_signoff_6 is a lower bound,
       since the run was stopped in it.
     - In part. The counts are numbers in the Makefile: 12 for the tile's build
       with 3 for the top's placement beside it, 12 for the top's flow with 3 for
       the tile's sign-off beside it, 12 for the top's sign-off. The reference
       build of release 1.2 times them; two tile builds at those counts have not
       been compared.
     - Two tile builds at the chosen counts compared database for database, then one
       whole timed run on a quiet machine before the release run.
   * - Q1
     - Major
     - At L = 0 input and readout both move one vector per 8 cycles, so a backlog never
       drains. Twenty chirps of BINS 64 at L = 16 fill the ring, eight at L = 0 follow,
       and a chirp of BINS 256 at L = 0 then finds 28 free pairs. Its channel 0 waits 16
       cycles for each of its other 96 pairs, and the chirp takes about 3,392 cycles
       against 2,048.
     - Written (plan, Corner turn and Throughput): a chirp runs without a wait if at most
       256 − 7·BINS/16 pairs are unread when it starts. The L = 0 rule and the sum of
       budgets count from rst_n or any other point where the ring is empty. No ring size
       removes the case, since at L = 0 the readout never gains on the input.
     - Testbench run no_leakage on l0_mixed (BINS 64/256, then 254/256, from rst_n, each
       chirp at exactly 8·BINS). No run starts a chirp at L = 0 on a full ring.
   * - Q2
     - Minor
     - A read that meets a write waits one cycle, so a pair completes in 9 cycles and the
       chain entry buffer, which has no cycle to spare, loses one. A backlogged readout now
       runs on from the previous chirp, so its phase against the writes is no longer fixed
       at each chirp's start.
     - None. The lost cycle moves the reads off the write cycles, which come every second
       cycle at one phase while the source stays valid, so at most one cycle is lost each
       time that phase changes.
     - Testbench runs no_leakage on l0_b256 and l0_mixed, whose readouts run back to back,
       at exactly 8·BINS a chirp.
   * - Q3
     - Major
     - Chirps alternating BINS 256 at L = 1 (profile 0) and BINS 64 at L = 0 (profile 1).
       After the short chirp's marker leaves row 7 the engine unloads profile 0, which the
       leakage updated (132 cycles), and prepares it (144), so the marker's passage must
       stay within 236 of the short chirp's 512 cycles. The plan named a different case as
       the tightest and gave no figure for the passage.
     - Written (plan, Profiles and the swap engine) with the bound. A probe run on the RTL
       of f48709e, outside the testbench, over 14 such chirps read a passage of 149 cycles
       and no cycle in which a marker waited.
     - Not covered by a testbench run: no test of the locked testbench judges time on a
       sequence whose BINS and L change.
   * - Q4
     - Minor
     - With eight received chirps in the ring behind an m_axis stall, a CTRL.INIT write was
       tied to no chirp in the plan.
     - Written (interface, Staged and committed settings): a chirp whose first beat is
       accepted after the edge that performs the write starts from δ·I, one whose first
       output beat was given before it keeps its factor, and those between may do either,
       in order. The ring only changes how many chirps lie between.
     - Testbench run collisions (CTRL.INIT during input and on the last chirp).
   * - Q5
     - Minor
     - tready leaves a flop and tvalid arrives late, so a check of the next beat's pair
       lets the beat after it in while its pair may still be unread.
     - Built and written (plan, Corner turn): tready checks the latest pair that the beat
       after the next one can need, without tvalid. An assertion in stream_in checks that
       every beat in the hold stage finds its pair free.
     - Every testbench run (the assertion). The mutant that inverts the check for the
       next chirp's first pair survives, since it only makes tready more cautious and no
       run both fills the ring and judges time with changing BINS.
   * - Q6
     - Minor
     - BINS 64 with LEAK_FIRST 60 and L = 16 would read six pairs of the next chirp.
     - None needed: a commit with LEAK_FIRST + LEAK_COUNT above BINS is refused
       (interface, Registers), so a leakage pass reads only its own chirp's pairs.
     - Testbench run commits.
   * - Q7
     - Minor
     - A discarded chirp's pairs are never read, so if the next region followed them the
       release would stop there and the input would lock up.
     - Built and written (plan, Corner turn): a discarded chirp leaves the next region
       where it started, and beats dropped after a missing tlast need no pair.
     - Testbench run registers (early and missing tlast, then whole chirps).
