make signoff from a clean checkout, release 1.1.1 (make_signoff_5)
=================================================================

We cloned the repository at commit 917f4f4 into a fresh folder with an empty build/ and
started ``make signoff`` once, at 01:39, with nothing kept from an earlier build. The run
was not stopped, restarted or helped: no file was set by hand and no commit was pulled into
the folder. Sign-off compared the lock at both levels (``PASS lock``).

917f4f4 mends the recipe that stopped the clean rebuild of release 1.1 after the top ECO's
first round (``mv: cannot stat .../eco/results/ihp-sg13g2/eco/eco/6_1_fill.odb``): the ECO
rounds now name their variant's results folder, and each stage's stamp holds its expanded
recipe, so that a changed recipe reruns its stage.

=========  ==============================================================================
Time       Event
=========  ==============================================================================
01:39      start; the tile's synthesis, placement and clock tree, then the top's
           synthesis, floorplan and placement beside the tile's routing
03:07      the tile's detailed routing ends (66 minutes), its ECO from 03:12 to 03:46
03:47      the tile's release run and its strict antenna check start beside the top's
           clock tree
04:16      the top's clock tree ends (29 minutes); the tile's release run ends
           SIGNOFF PASS
05:04      the top's detailed routing ends (43 minutes)
05:22      the top's timing ECO: round 1 to 06:04 (1,170 hold buffers, 4,875 nets routed
           again), round 2 to 06:25, round 3 to 06:46, final report to 06:59
07:00      the top's antenna ECO to 07:23 (271 diodes beside tile outputs, 3 more from
           repair, 328 nets routed again), final report and GDS
07:37      the top's release run and its strict antenna check start; make handoff
           runs beside them (07:38 to 07:42)
=========  ==============================================================================

Every database that the run wrote up to the top's timing ECO has the checksum of release
1.1's (make_signoff_3, kept in make_signoff_4): the tile's final database, the top's clock
stage, its routed database and each ECO round's. The flow is deterministic at its fixed
thread counts, so the rebuild gives release 1.1's design, as the figures below show.
Detailed routing took longer than in make_signoff_3 (43 against 27 minutes at the top), since
other work shared the machine; its result is the same.

Rotation tile (tile_signoff_12)
-------------------------------

SIGNOFF PASS, 30 checks passed, lock included (runs/tile_signoff_12.txt). Its figures equal
tile_signoff_11's: setup +0.065 ns (64.7 ps), hold +0.048 ns, 47.365 mW, 32,509 cells
synthesized, 796,010 µm² of cells. The strict antenna check passed with no marker (1,559 s).

Top (top_signoff_9)
-------------------

The top's final database has release 1.1's checksum. Its release run ended SIGNOFF PASS at
09:09, 31 checks passed, lock, levels and record among them (runs/top_signoff_9.txt), with
top_signoff_8's figures: setup +0.000 ns (82 fs) at slow, hold +0.086 ns at fast, 236.02 mW,
609,288 µm² of cells. DRC took 5,493 s against 4,673 s in make_signoff_4, since the strict
antenna check and make handoff ran beside it.

Not finished: the top's strict antenna check and the own checks (scan shift, four-state,
flat timing, register file, power by unit, bad inputs) had not ended when the session that
started the run stopped, which ended the run. make signoff therefore did not end PASS, and
the release needs one more whole run from a clean checkout.
