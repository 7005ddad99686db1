=========================================
Cholet-QRD leakage whitener: release 1.0
=========================================

Release 1.0 is commit 0d98523 of this repository, from which run make_signoff_1 built both
levels and every figure below, together with the hand-off views of that build under
handoff/ (commit 5f0dbee), which ``make handoff`` wrote from its final databases.
The large views are gzipped, and handoff/MANIFEST lists each file with its SHA-256. Their
use is described in the integration notes, Hand-off views.

The design is not signed off. Release 1.0 goes out from the routed databases of
make_signoff_1, marked as not signed off, with every miss listed below.

How the release was made
========================

``make signoff`` ran in a fresh clone with an empty build/ at commit 734ddf7. It rebuilt
both levels from the RTL to GDS, ECOs included, ran sign-off at both levels and then the
project's own checks. The run was stopped and started again in the same folder five times,
each after a commit that fixed what had stopped it; the content stamps kept only stages
whose inputs were unchanged (runs/make_signoff_1.rst). ``make handoff`` then packed the
run's databases, and the tile's views under handoff/ are those of this run, which the
tile's release run compares with the views it builds.

Verdicts
========

- rotation_tile, tile_signoff_6: SIGNOFF FAIL with 24 checks passed. It failed slack,
  electrical (a pending row with nothing under it, since removed), rebuilt (the views under
  handoff/ were those of the previous tile, since replaced) and record (since renewed), and
  rtl is open.
- rotation_tile with the release bars, tile_release_1: SIGNOFF FAIL with 26 checks passed,
  failing rtl, slack and record. rebuilt passes on the new views.
- whitener, top_signoff_5: SIGNOFF FAIL with 24 checks passed. It failed drc, slack, clocks,
  levels (the tile's verdict) and record, and electrical is open.
- whitener with the release bars: not run. It repeats the top's whole sign-off, about an
  hour, and its open items fail it by definition.
- Own checks of make_signoff_1: scan shift of both levels and four-state pass, with their bad-input targets; flat timing fails (setup -0.241 ns as sign-off, hold down to -0.543 ns at slow, not traced), and the register-file report was still running when these notes were written (runs/make_signoff_1.rst).
- Hand-off views, handoff_2: built by ``make handoff`` from make_signoff_1's databases in
  92 seconds, with 31 files in the manifest, and committed under handoff/.

Listed misses
=============

Each stands in signoff/pending with its figure and cause.

rotation_tile
-------------

- Setup misses by 0.239 ns at the slow corner on 2 endpoints, u_rotation.in_b[13]_reg to
  product_high[15]_reg. 21 repair buffers stand in series on the path and take 2.3 ns. The
  setup repair of the global-route stage strung them, and only the placement stage removes
  such chains. The ECO sizes cells only, since its buffering stopped on OpenROAD errors
  (runs/make_signoff_1.rst). The fix, removing chains after the global-route repair as at
  placement, needs a new tile run. The tile of tile_route_2 met setup by 0.271 ns.
- rtl: 936 of 6,066 registers are not proved equal to the RTL. Their roots are element_tag,
  62 RTL registers that synthesis merged or removed, and the sequencer's coefficient arrays,
  named otherwise in the netlist. equiv proves the final netlist equal to the synthesized
  one, and bench and gatesim pass.

whitener
--------

- Setup misses by 0.241 ns at the slow corner on 2 endpoints, chain_entry's element_q[0] to
  stage1_sample_q[14]. Three gates of drive 1 drive 95 to 153 fF of routed wire across
  chain_entry. The ECO could only size cells, since each buffering move stopped on
  makeBufferedNet (RSZ-0075). chain_entry spreads under the macro strip while the west
  column stays mostly empty.
- Hold misses by 0.099 ns at the fast corner on scan_in[28] into the first flop of a scan
  chain, whose clock comes 0.418 ns after the register that sign-off takes as the port's
  reference. The ECO repairs hold against the flow's own port reference.
- Clocks, port skew: 5 of 155 port registers over 0.5 ns from the mean arrival, worst 0.872
  ns, under one of chain_entry's clock gates.
- Electrical: 2 slew pins (worst 2.659 ns against 2.507) and 6 capacitance pins (worst
  336.7 fF against 300, and an SRAM data output at 83.2 fF against its own 64 fF).
- DRC: 10 TopVia1 cuts break TV1.a and TV1.b at one place under the north edge (x = 796.97
  um), not traced further.
- record: the recorded figures are those of the earlier outline (die 9.64 mm² against
  12.69 mm² now) and were not renewed, which needs a recording run of the top's checks.
- levels: fails while the tile's own run fails.

Known limits of the design
==========================

- A 60 dB spread of the diagonal is not whitened, because entries keep whole input LSBs.
  The usable range is LAMBDA up to 0xFF00 with leakage of at least 1,500 LSB rms (plan,
  Dynamic range).
- Surviving mutants that no test through the ports reaches are listed with their reasons in
  the verification notes.
