=========================================
Cholet-QRD leakage whitener: release 1.0
=========================================

Release 1.0 is commit 443f233 of this repository, from which run make_signoff_2 built both
levels and every figure below (the tile's own sign-off ran on f6eaa76, which differs only in
the top's ECO script), together with the hand-off views of that build under handoff/ (commit
7c062c7), which ``make handoff`` wrote from its final databases. The large views are gzipped,
and handoff/MANIFEST lists each file with its SHA-256. Their use is described in the
integration notes, Hand-off views. An earlier candidate, commit 0d98523 with the views of
make_signoff_1, is replaced by this one.

The design is not signed off. Release 1.0 goes out from the routed databases of
make_signoff_2, marked as not signed off, with every miss listed below.

A later whole run, make_signoff_3 (runs/make_signoff_3.rst), rebuilt the tile with the
RTL's register names, and its release run ends SIGNOFF PASS (tile_signoff_9, 29 checks
passed). Its top was still being built when this was written, so release 1.0 stays as
above until that run's top has been signed off; the tile's timing views under handoff/ are
already those of make_signoff_3 (e5c3133), and the tile's rtl miss below is closed there.

How the release was made
========================

``make signoff`` ran in a fresh clone with an empty build/ from commit f761c9d. It rebuilt
both levels from the RTL to GDS, ECOs included, ran sign-off at both levels and then the
project's own checks. The run was stopped and started again in the same folder three times,
each after a commit that fixed what had stopped it. A second make tree, the first start's
top-level make, which the first stop had missed, built in the same folder for 100 minutes
until we found it. Everything it could have written was removed, the tile's databases that
came from the restarted run's own stages were kept, and the top was built whole again. The
run record (runs/make_signoff_2.rst) gives each step, with the two files set by hand: the
routed tile's link and the top ECO's content stamp. ``make handoff`` then packed the run's
databases.

Verdicts
========

- rotation_tile, tile_signoff_8: SIGNOFF FAIL with 25 checks passed. It failed slack (a
  pending row with nothing under it, since removed; the slack check alone passes 30 of 30 in
  tile_record_2), rebuilt (the views under handoff/ were those of make_signoff_1, since
  replaced) and record (since renewed), and rtl is open.
- rotation_tile with the release bars, tile_release_2: SIGNOFF FAIL with 28 checks passed,
  failing rtl alone. rebuilt passes on the views now under handoff/.
- whitener, top_signoff_6: SIGNOFF FAIL with 26 checks passed. It failed slack (hold on one
  endpoint), clocks (one port register), levels (the tile's verdict) and record
  (throughput_ratio, since renewed). DRC, LVS and electrical pass.
- whitener with the release bars: not run. It repeats the top's whole sign-off, over an
  hour, and its open items fail it by definition.
- Own checks of make_signoff_2: scan shift of both levels and four-state pass, with their bad-input targets; flat timing fails on sign-off's hold miss and on setup -0.029 ns from scan_in[22] into tile 3, which the tile's view reads 0.063 ns better; the register-file report and the power breakdown pass (runs/regfile_final_2.txt, runs/power_units_1.txt) (runs/make_signoff_2.rst).
- Hand-off views, handoff_3: built by ``make handoff`` from make_signoff_2's databases in
  158 seconds, with 31 files in the manifest, and committed under handoff/ (7c062c7).

Listed misses
=============

Each stands in signoff/pending with its figure and cause.

rotation_tile
-------------

- rtl: 936 of 6,066 registers are not proved equal to the RTL. Synthesis flattened the
  sequencer's coefficient arrays, merged equal flops whole and tied one flop to a constant,
  so the check could not pair the registers behind them. equiv proves the final netlist
  equal to the synthesized one, and bench and gatesim pass. Synthesis now keeps the RTL's
  names (42fc4df), which leaves none unproved on a placed tile; the routed tile of this
  release was synthesized before that change.

whitener
--------

- Hold misses by 0.010 ns at the fast corner and 0.008 ns at typical on one endpoint,
  u_corner_turn.transport_data[339]_reg to u_chain_entry.g_slot[2].g_group[0].group_q[179]_reg.
  The ECO's second round left it, since its hold repair times new nets without parasitics.
- Clocks, port skew: u_link_turn.out_last_reg, the first flop of scan chain 25, takes the
  clock 0.849 ns after the mean at the slow corner, against 0.5 ns, on a late leaf of the
  tree.
- levels: fails while the tile's own run fails.
- Flat timing (own check): setup -0.029 ns at slow from scan_in[22] into
  u_tile3's u_rotation.product_low[26]_reg/SCD, behind two hold delay cells of the flow's
  input hold margin. Sign-off times the same path through the tile's view and reads
  +0.034 ns.

Known limits of the design
==========================

- A 60 dB spread of the diagonal is not whitened, because entries keep whole input LSBs.
  The usable range is LAMBDA up to 0xFF00 with leakage of at least 1,500 LSB rms (plan,
  Dynamic range).
- Surviving mutants that no test through the ports reaches are listed with their reasons in
  the verification notes.
