make signoff from a clean checkout, release 1.2 (make_signoff_7)
================================================================

Commit 9cace06 was cloned into a fresh folder with an empty build/, and ``make signoff``
(SIGNOFF_FLAGS at its default, --release) ran once, from 08:05 to 11:56 on 2026-12-28,
with nothing kept from an earlier build. It was not stopped, restarted or helped: no file
was set by hand and no commit was pulled into the folder. Sign-off compared the lock at
both levels (``PASS lock``). Nothing else heavy ran beside it; one scan-shift probe on the
reference build ref14's tile netlist (about a minute, three threads) ran at 08:10.

=========  ==============================================================================
Time       Event
=========  ==============================================================================
08:05      start; the tile's synthesis to 08:08, placement to 08:15, clock tree to 08:17;
           the top's synthesis (08:19), floorplan and placement (08:31) beside it
08:49      the tile's detailed routing ends (29 minutes); its ECO from 08:49 to 09:15
09:20      the tile's release run and its strict antenna check start beside the top's
           clock tree (09:26)
09:40      the top's detailed routing ends (12 minutes)
09:41      the top's timing ECO: round 1 to 10:12, round 2 to 10:17, round 3 to 10:20
09:51      the tile's release run ends SIGNOFF PASS
10:20      the top's antenna ECO to 10:31, then its final report and GDS
10:36      the top's release run and its strict antenna check start
11:36      (about) the top's release run ends SIGNOFF PASS (DRC 3,598 s)
11:56      the own checks end; ``make signoff: PASS``
=========  ==============================================================================

The whole run took 3 hours 51 minutes.

Rotation tile (tile_signoff_15)
-------------------------------

SIGNOFF PASS, 30 checks passed, lock, rebuilt and record among them
(runs/tile_signoff_15.txt). structure passes: the ECO's port buffers on scan_in[0] and
scan_in[4] now keep the port on the net of its own name (9f35d74). Every figure equals
ref14's tile_signoff_14: setup +0.116 ns, hold +0.049 ns, 35.49 mW, 31,960 cells
synthesized, 764,140 µm² of cells. The tile's views equal ref14's (rebuilt passes against
handoff_7's LEF and Liberty; the three Liberty files and the LEF have ref14's checksums).
The strict antenna check passed with no marker.

Top (top_signoff_12)
--------------------

SIGNOFF PASS, 31 checks passed, lock, levels and record among them
(runs/top_signoff_12.txt). Setup +0.174 ns at slow, hold +0.101 ns at fast, 172.62 mW with
the tiles, 561,220 µm² of cells; clk mean arrival 2.54 ns at slow with port skew 0.332 ns
(at most 0.5); cfg_clk 2.585 ns, 0.091 ns. The strict antenna check passed with no marker.

Against ref14 (top_signoff_11: setup +0.127 ns, hold +0.100 ns, 172.62 mW, 561,900 µm²)
the top's databases are equal up to placement (the same checksums of synthesis, floorplan
and placement) and differ from the clock tree on. The clock-tree logs of both runs are
equal line for line except one buffer's name (clock_copy_1254 in ref14, clock_copy_1255
here). flow/whitener/clock_trunk.tcl walks the crowded leaf nets in the order of
``lsort -unique`` over their database handles, whose text follows memory addresses, so the
copies are numbered differently from run to run, and the later stages then differ. The
figures stay within the record's 2%, so record passes; the flow is not deterministic at
its fixed thread counts since the clock trunk came in, and the fix (ordering by net name)
is left open.

Own checks
----------

All passed, with their bad inputs:

- scan-shift tile: 6 chains of 971 to 976 flops; scan-shift top: 32 chains of 225 to 976
  flops, every bit as sent after the traced length; bad input failed on a cut link and on
  a scan enable tied low.
- four-state: 800 clk edges after reset with every control output and scan_out known;
  bad input failed on an unknown register and on a skipped cfg_rst_n.
- flat timing, 6 sessions: worst setup +0.116 ns (func, slow), worst hold +0.055 ns
  (fast); shift setup +8.306 ns at slow; bad input refused the cut netlist, the half
  boundary net and the nested tile name, and the 1 ns clock failed on setup.
- register-file report and power by unit, each with its bad input.
- strict antenna checks: tile and top, no marker; bad input failed on Ant.b_Metal1.
