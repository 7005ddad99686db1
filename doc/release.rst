=========================================
Cholet-QRD leakage whitener: release 1.0
=========================================

Release 1.0 is commit f689089 of this repository, from which run make_signoff_3 built both
levels and every figure below (the tile's databases are those of ab35baa, the same tile
sources; its first release run ran on 2b84f15), together with the hand-off views of that
build under handoff/ (commit e5b6891), which ``make handoff`` wrote from its final
databases (hand-off run handoff_4). The large views are gzipped, and handoff/MANIFEST lists
each file with its SHA-256. Their use is described in the integration notes, Hand-off
views. The earlier candidates, commit 0d98523 with the views of make_signoff_1 and commit
443f233 with those of make_signoff_2, are replaced by this one.

How the release was made
========================

``make signoff`` ran in a fresh clone with an empty build/ from commit 533f8b2. It rebuilt
both levels from the RTL to GDS, ECOs included, ran sign-off with the release bars at both
levels (``signoff run --release``) and then the project's own checks. The run was stopped
and started again in the same folder three times, each after a commit that fixed what had
stopped it, and each stop killed the whole process group; no file was set by hand. The run
record (runs/make_signoff_3.rst) gives each step. ``make handoff`` then packed the run's
databases.

Verdicts
========

- rotation_tile, tile_signoff_9 (release bars, on 2b84f15): SIGNOFF PASS, 29 checks passed.
  Setup +0.065 ns, hold +0.048 ns; rtl, rebuilt (the views committed in e5c3133), record,
  DRC, LVS and electrical among them. tile_signoff_10, the same run after the last restart
  (f689089), repeats it item for item.
- whitener, top_signoff_7 (release bars, on f689089): SIGNOFF PASS, 30 checks passed,
  levels and record among them. Setup is met at every corner, with +0.000 ns (31 fs) at the
  slow corner on u_chain_entry.element_q[0]_reg to stage1_sample_q[22]_reg; hold +0.085 ns
  at fast; the worst port register 0.341 ns from the mean at slow against 0.5 ns; IR drop
  0.111%; power 236.03 mW with the tiles.
- Own checks: in the run record (runs/make_signoff_3.rst), which names each result; the
  tile's scan shift and register-file report pass (runs/scan_shift_tile_2.txt,
  runs/regfile_final_3.txt).
- Hand-off views, handoff_4: built by ``make handoff`` from make_signoff_3's databases in
  140 seconds, with 31 files in the manifest, and committed under handoff/ (e5b6891).

Listed misses
=============

No sign-off item is open at either level, and signoff/pending holds no row of sign-off's.
The margins and weaknesses a user should know of:

- The top's setup margin at the slow corner is nil (+0.000 ns) on one chain_entry path.
- The tiles' clock pins are hung on single branch wires chosen on placement estimates; in
  make_signoff_2 tile 3's arrived about 1.4 ns before its estimate once routed. The
  boundary paths are timed by sign-off with whatever arrival results, and the tile views'
  accuracy against flat timing is in the integration notes.
- Any own-check result that misses is listed in the run record and in signoff/pending.

Known limits of the design
==========================

- A 60 dB spread of the diagonal is not whitened, because entries keep whole input LSBs.
  The usable range is LAMBDA up to 0xFF00 with leakage of at least 1,500 LSB rms (plan,
  Dynamic range).
- Surviving mutants that no test through the ports reaches are listed with their reasons in
  the verification notes, among them the new survivor of the tile's draw (update_next[0]),
  read only at a tile index of 7, which the top never ties.
- The tiles' and SRAMs' clock pins hang on single branch wires chosen on placement
  estimates; tile 3's arrived about 1.4 ns early in make_signoff_2 (integration notes,
  Insertion delay).
