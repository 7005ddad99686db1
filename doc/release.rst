===========================================
Cholet-QRD leakage whitener: release 1.2.1
===========================================

Release 1.2.1 is commit c8b6f80 of this repository with the hand-off views under handoff/
of run make_signoff_8 (hand-off run handoff_9, committed in 43ffa04, manifest at c8b6f80
with a clean tree, runs/handoff_9_manifest.txt). make_signoff_8 is one whole,
uninterrupted ``make signoff`` in a fresh clone of c8b6f80 with an empty build/, in which
sign-off compared the lock at both levels; it ended ``make signoff: PASS`` after 3 hours
5 minutes (runs/make_signoff_8.rst). The large views are gzipped, and handoff/MANIFEST
lists each file with its SHA-256. Their use is described in the integration notes,
Hand-off views.

Every release is made by one whole ``make signoff`` from a clean checkout with an empty
build/, never by a run that kept stages from an earlier folder.

What changed from 1.2
=====================

- Interface specification, Sample stream in: s_axis_tready is low while the corner-turn
  buffer has no room for the beat after the next one, where it said the next sample.
- Plan, Corner turn: for the last bin of channel 0, the pair that tready checks is the
  first one after the chirp's region. With 255 pairs unreleased, tready therefore falls for
  one cycle after channel 0's last bin, although channel 1's first beat lies in a pair that
  the chirp holds; every output beat stays correct and no throughput rule is touched.
- No RTL, test, constraint, flow or sign-off file changed. The top's layout still differs
  from 1.2's from the clock tree on, since the flow does not repeat at its fixed thread
  counts (Listed misses of 1.2.1).

Verdicts of 1.2.1
=================

- rotation_tile, tile_signoff_16 (release bars, lock compared): SIGNOFF PASS, 30 checks
  passed, lock, rebuilt and record among them. Setup +0.116 ns, hold +0.049 ns, 35.49 mW
  (7.73 mW in the clock), 31,960 cells synthesized: the figures of 1.2's tile_signoff_15.
- whitener, top_signoff_13 (release bars, lock compared): SIGNOFF PASS, 31 checks passed,
  lock, levels and record among them. Setup +0.160 ns at slow, hold +0.101 ns at fast,
  172.63 mW with the four tiles, clk mean arrival 2.54 ns at slow with port skew 0.332 ns;
  DRC took 2,561 s.
- Own checks: all pass with their bad inputs: scan shift of both levels, four-state, flat
  timing (worst setup +0.116 ns, hold +0.055 ns), register-file report
  (runs/regfile_final_4.txt), power by unit (runs/power_units_4.txt) and the strict
  antenna checks (tile no marker; top 8 markers within tolerance, runs/antenna_strict_3.txt).
- Hand-off views, handoff_9: ``make handoff`` on make_signoff_8's databases, 31 files.
  Against handoff_8 the tile's LEF, three Liberty views, pin list and netlists are equal
  byte for byte, its parasitics but for the *DATE line and its GDS but for the dates of its
  headers. Of the top's views only the LEF and the pin list are equal.

Listed misses of 1.2.1
======================

No sign-off item is open at either level, and signoff/pending holds no row of sign-off's.

- The flow is not deterministic at its fixed thread counts: flow/whitener/clock_trunk.tcl
  orders the crowded leaf nets by their database handles, so one clock copy was numbered
  differently in each of ref14, make_signoff_7 and make_signoff_8, and the top's layouts
  differ from the clock tree on. The figures stayed within the record's 2%.
- The top's clk mean arrival is 2.54 ns at slow, 0.04 ns over the 2.5 ns that the plan's
  Clock power section set for the trunk.
- The strict antenna check lists two gate polygons of one scan flop of the top
  (u_corner_turn.g_write_data[3].held[14]_reg) at 200.1 against 200, within its tolerance;
  sign-off's antenna check passes.
- The locked throughput cases at BINS 64 and the workload are too short to fill the
  corner-turn ring, so they read the input's rate (verification notes).
- Mutant draw 101 (next_final in stream_in) survives; others are listed with their reasons
  in the verification notes.
- The block carries no fill: the chip's fill step must meet the minimum densities
  (integration notes, Outline).

Release 1.2 (replaced)
======================

Release 1.2 is replaced by 1.2.1, which changes its documents only. Release 1.2 is commit
9cace06 of this repository with the hand-off views of run make_signoff_7 (hand-off run
handoff_8, committed in 6a734d2, manifest at 9cace06 with a clean tree,
runs/handoff_8_manifest.txt). make_signoff_7 is one whole, uninterrupted ``make signoff``
in a fresh clone of 9cace06 with an empty build/, in which sign-off compared the lock at
both levels; it ended ``make signoff: PASS`` after 3 hours 51 minutes
(runs/make_signoff_7.rst).

What changed from 1.1.1
=======================

- Clock power: clock gates on the held registers, the tile's sized clock tree and the top's
  clock trunk (plan, Clock power), with the release run's thread counts fixed in the
  Makefile (plan, Release run time).
- Corner turn: a ring of 256 bin pairs with in-order release and a queue of eight chirp
  descriptors replaces the two fixed halves, so that the input no longer waits when BINS
  grows from one chirp to the next (plan, Corner turn; interface specification, Sample
  stream in). Case l0_mixed is part of the no_leakage run.
- scan_en is timed: sign-off's shift mode holds only test_mode at both levels, and the
  top's timing model keeps scan_en's arcs.
- The top is synthesized with the RTL's register names, and the rtl check proves
  chain_exit's queue with no exemption.
- The tile's ECO buffers unbuffered input ports and keeps each port on the net of its own
  name.

Verdicts of 1.2
===============

- rotation_tile, tile_signoff_15 (release bars, lock compared): SIGNOFF PASS, 30 checks
  passed, lock, rebuilt and record among them. Setup +0.116 ns, hold +0.049 ns, 35.49 mW
  (7.73 mW in the clock), 31,960 cells synthesized; the figures of the reference build's
  tile_signoff_14.
- whitener, top_signoff_12 (release bars, lock compared): SIGNOFF PASS, 31 checks passed,
  lock, levels and record among them. Setup +0.174 ns at slow, hold +0.101 ns at fast,
  172.62 mW with the four tiles, clk mean arrival 2.54 ns at slow with port skew 0.332 ns;
  DRC took 3,598 s.
- Own checks: all pass with their bad inputs: scan shift of both levels, four-state, flat
  timing (worst setup +0.116 ns, hold +0.055 ns), register-file report, power by unit and
  the strict antenna checks (no marker at either level).
- Hand-off views, handoff_8: ``make handoff`` on make_signoff_7's databases, 31 files.
  Against handoff_7 (the reference build ref14), the tile's LEF, three Liberty views and
  pin list are equal byte for byte; its GDS, netlists and parasitics differ, the netlists
  because they now join scan_in[0] and scan_in[4] to their port buffers. Of the top's
  views only the LEF and the pin list are equal: its layout differs from ref14's from the
  clock tree on (runs/make_signoff_7.rst).

Listed misses of 1.2
====================

No sign-off item is open at either level, and signoff/pending holds no row of sign-off's.

- The flow is not deterministic at its fixed thread counts: flow/whitener/clock_trunk.tcl
  orders the crowded leaf nets by their database handles, so one clock copy was numbered
  differently in make_signoff_7 than in ref14 and the top's layout differs from the clock
  tree on. The figures stayed within the record's 2%.
- The top's clk mean arrival is 2.54 ns at slow, 0.04 ns over the 2.5 ns that the plan's
  Clock power section set for the trunk.
- The locked throughput cases at BINS 64 and the workload are too short to fill the
  corner-turn ring, so they read the input's rate (verification notes).
- Mutant draw 101 (next_final in stream_in) survives; others are listed with their reasons
  in the verification notes.
- The block carries no fill: the chip's fill step must meet the minimum densities
  (integration notes, Outline).

Release 1.1.1 (replaced)
========================

Release 1.1.1 is replaced by 1.2: its ``make signoff`` never ended, since a whole run took
longer than a session. Release 1.1.1 is commit 917f4f4 of this repository with the hand-off views under handoff/ at that commit,
which equal in content those of run make_signoff_5 (hand-off run handoff_6, see Verdicts of
1.1.1 below). make_signoff_5 is one whole, uninterrupted ``make signoff`` in a fresh clone
of 917f4f4 with an empty build/, in which sign-off compared the lock
(runs/make_signoff_5.rst). The large views are gzipped, and handoff/MANIFEST lists each file
with its SHA-256. Their use is described in the integration notes, Hand-off views.

What changed from 1.1
---------------------

Release 1.1 did not rebuild from its commit. Its top's antenna ECO stage moved the target
of the timing ECO to the ECO's results folder, and the recipe still took the paths of its
second and third rounds from the target's folder, so ``make signoff`` from a clean checkout
stopped after the first round (``mv: cannot stat .../eco/results/.../6_1_fill.odb``).
make_signoff_4 had kept the timing ECO by its content stamp, so that recipe had never run.

- The ECO rounds name their variant's results folder (Makefile, eco_round_result).
- Each stage's stamp holds its recipe as make expands it, beside the checksums of its
  inputs, and is checked at every call, so a changed recipe or a setting given on make's
  command line reruns its stage.
- Nothing in the RTL, the constraints or the flow's scripts changed, and make_signoff_5
  rebuilt the design of 1.1 to the same databases.

Verdicts of 1.1.1
-----------------

- rotation_tile, tile_signoff_12 (release bars, lock compared): SIGNOFF PASS, 30 checks
  passed, lock among them. Its figures equal tile_signoff_11's.
- whitener, top_signoff_9 (release bars, lock compared): SIGNOFF PASS, 31 checks passed,
  lock, levels and record among them; every figure equals top_signoff_8's (setup +0.000 ns,
  82 fs, at slow; hold +0.086 ns; 236.02 mW; DRC took 5,493 s).
- Own checks: the tile's strict antenna check passed with no marker. The top's strict
  antenna check and the other own checks had not ended when the session that started the
  run stopped, which ended the run. ``make signoff`` has thus not ended PASS, and release
  1.1.1 is not complete until one more whole run does.
- make_signoff_6, a second whole run from a fresh clone of 917f4f4, was stopped by hand
  after the tile's phase (runs/make_signoff_6.rst): the whole run takes about 6.5 hours on a
  quiet machine, more than the six hours for which the machine is given to one run. The
  flow's thread counts are part of the design, so 1.1.1 keeps them; release 1.2 sets new
  ones so that its run fits (plan, Release run time).
- Hand-off views, handoff_6: ``make handoff`` on make_signoff_5's databases, 31 files in 239
  s, manifest at 917f4f4 with a clean tree (runs/handoff_6_manifest.txt). Against release
  1.1's manifest (handoff_5), 23 files are equal byte for byte. The other 8 differ only in
  time stamps: the six parasitics files in their ``*DATE`` line, and the two GDS files in
  the dates of their library and structure records (every other record equal). handoff/
  therefore keeps handoff_5's files, which equal handoff_6's in content, and its manifest.

Listed misses of 1.1.1
----------------------

No sign-off item is open at either level, and signoff/pending holds no row of sign-off's.
The design is release 1.1's, so its margins and weaknesses are those listed under 1.1
below, except the last: make_signoff_5 is one whole run from an empty build/.

- ``make signoff`` of 1.1.1 takes about 6.5 hours with nothing beside it, more than the
  six hours for which the machine is given to one run, so no whole run has ended PASS.
- ``make handoff`` writes the date into the GDS and parasitics files, so a rebuild never
  packs to the same bytes, and the manifest cannot show an unchanged view by its checksum
  alone.

Release 1.1 (replaced)
======================

Release 1.1 is commit 4d0fd5e with the hand-off views of make_signoff_4 (commit 06306e3,
hand-off run handoff_5). It is replaced because its committed make did not rebuild it.
Release 1.1 had replaced release 1.0 (below), whose top fails the strict antenna check on
the hold cell that the timing ECO put on tile 3's output u_link_turn.in_data[9] (285.8
against 200, runs/antenna_strict_1.txt).

What changed from 1.0
---------------------

- flow/whitener/eco_antenna.tcl, a stage of its own after the top's timing ECO: a diode
  beside every gate on a tile output with none within 5 µm (271), antenna repair at a 10%
  ratio margin (3 more), and routing of only the nets it changed. Its database is the top's
  final one.
- The strict antenna check (make antenna-strict-tile, antenna-strict-top, with
  antenna-strict-bad-input), run by make signoff beside the sign-off runs.
- Nothing else: the RTL, the tile, and the top up to its timing ECO are those of 1.0, kept
  by the flow's content stamps in make_signoff_4.

Verdicts of 1.1
---------------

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
--------------------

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
