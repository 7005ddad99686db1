=========================================
Cholet-QRD leakage whitener: release 1.1
=========================================

Release 1.1 is commit 4d0fd5e of this repository with the hand-off views of run
make_signoff_4 under handoff/ (commit 06306e3, hand-off run handoff_5). make_signoff_4
built the top's antenna ECO and ran both levels' release runs on commit ea0e489; 4d0fd5e
changes only how the flat-timing check merges its parasitics, which make_signoff_4 needed
to finish its own checks. The large views are gzipped, and handoff/MANIFEST lists each
file with its SHA-256. Their use is described in the integration notes, Hand-off views.

Release 1.1 replaces release 1.0 (below), whose top fails the strict antenna check: a hold
cell that the timing ECO put on tile 3's output u_link_turn.in_data[9] reads a ratio of
285.8 against 200 once only the diodes joined at each layer count (runs/antenna_strict_1.txt).
Sign-off and the kit's antenna deck pass that net, since they count the tile's driver, which
joins it only through a higher layer.

What changed from 1.0
=====================

- flow/whitener/eco_antenna.tcl, a stage of its own after the top's timing ECO: a diode
  beside every gate on a tile output with none within 5 µm (271), antenna repair at a 10%
  ratio margin (3 more), and routing of only the nets it changed. Its database is the top's
  final one.
- The strict antenna check (make antenna-strict-tile, antenna-strict-top, with
  antenna-strict-bad-input), run by make signoff beside the sign-off runs.
- Nothing else: the RTL, the tile, and the top up to its timing ECO are those of 1.0, kept
  by the flow's content stamps in make_signoff_4.

Verdicts of 1.1
===============

- rotation_tile, tile_signoff_11 (release bars, on ea0e489): SIGNOFF PASS, 29 checks
  passed; the same figures as tile_signoff_9 and tile_signoff_10 of release 1.0.
- whitener, top_signoff_8 (release bars, on ea0e489): SIGNOFF PASS, 30 checks passed,
  levels and record among them. Setup is met at every corner, with +0.000 ns (82 fs) at the
  slow corner on u_chain_entry.element_q[0]_reg to stage1_sample_q[22]_reg; hold +0.086 ns
  at fast; the worst port register 0.347 ns from the mean at slow against 0.5 ns; IR drop
  0.111%; power 236.02 mW with the tiles; 29,336 cells placed besides fill.
- Own checks: all pass with their bad-input targets, the strict antenna checks of both
  levels included (runs/make_signoff_4.rst). make signoff itself ended FAIL on flat timing,
  whose parasitics two checks merged at once; after the fix (4d0fd5e) ``make
  signoff-checks`` ran again in the folder and every check passed (flat timing worst setup
  +0.000 ns, hold +0.048 ns, runs/flat_timing_6.txt).
- Hand-off views, handoff_5: built by ``make handoff`` from make_signoff_4's databases in
  91 seconds, 31 files in the manifest. The tile's views, the top's logic netlist, abstract
  and pin list equal those of 1.0.

Listed misses of 1.1
====================

No sign-off item is open at either level, and signoff/pending holds no row of sign-off's.

- The top's setup margin at the slow corner is nil (+0.000 ns) on one chain_entry path.
- The strict antenna check lists one gate within its 1.1 tolerance: the select of a
  chain_entry mux (net _03710_) at 201.2 against 200, which the flow's checker reads at 1.2
  and the kit's deck passes; not traced (runs/antenna_strict_2.txt).
- The block carries no fill: the kit's density deck marks the minimum densities (runs/
  density_1.txt, on 1.0's top), which the chip's fill step must meet (integration notes,
  Outline).
- The tiles' clock pins are hung on single branch wires chosen on placement estimates; in
  make_signoff_2 tile 3's arrived about 1.4 ns before its estimate once routed. The
  boundary paths are timed by sign-off with whatever arrival results, and the tile views'
  accuracy against flat timing is in the integration notes.
- make_signoff_4 is not a whole run from an empty build/: it reused make_signoff_3's
  folder, and its own checks ran again with ``make signoff-checks`` after make signoff had
  ended FAIL on a race between two flat-timing merges that its new -j2 started
  (runs/make_signoff_4.rst).


Release 1.0 (replaced)
======================

Release 1.0 is commit f689089 of this repository, from which run make_signoff_3 built both
levels and every figure below (the tile's databases are those of ab35baa, the same tile
sources; its first release run ran on 2b84f15), together with the hand-off views of that
build under handoff/ (commit e5b6891), which ``make handoff`` wrote from its final
databases (hand-off run handoff_4). The large views are gzipped, and handoff/MANIFEST lists
each file with its SHA-256. Their use is described in the integration notes, Hand-off
views. The earlier candidates, commit 0d98523 with the views of make_signoff_1 and commit
443f233 with those of make_signoff_2, are replaced by this one.

How release 1.0 was made
------------------------

``make signoff`` ran in a fresh clone with an empty build/ from commit 533f8b2. It rebuilt
both levels from the RTL to GDS, ECOs included, ran sign-off with the release bars at both
levels (``signoff run --release``) and then the project's own checks. The run was stopped
and started again in the same folder three times, each after a commit that fixed what had
stopped it, and each stop killed the whole process group; no file was set by hand. The run
record (runs/make_signoff_3.rst) gives each step. ``make handoff`` then packed the run's
databases.

Verdicts of 1.0
---------------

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

Listed misses of 1.0
--------------------

No sign-off item is open at either level, and signoff/pending holds no row of sign-off's.
The margins and weaknesses a user should know of, besides the strict antenna miss above:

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
