make signoff from a clean checkout, release 1.2.1 (make_signoff_8)
==================================================================

Commit c8b6f80 was cloned into a fresh folder with an empty build/, and ``make signoff``
(SIGNOFF_FLAGS at its default, --release) ran once, from 16:07 to 19:12 on 2026-12-28,
with nothing kept from an earlier build. It was not stopped, restarted or helped: no file
was set by hand and no commit was pulled into the folder. Sign-off compared the lock at
both levels (``PASS lock``). Nothing else ran beside it. c8b6f80 differs from release 1.2's
commit 9cace06 in the documents, the run records and the committed hand-off views only: no
RTL, test, constraint, flow or sign-off file changed.

The times below are those of the databases, reports and logs that the run wrote.

=========  ==============================================================================
Time       Event
=========  ==============================================================================
16:07      start; the tile's synthesis to 16:09, placement to 16:16, clock tree to 16:17;
           the top's synthesis (16:19) and placement (16:28) beside it
16:41      the tile's detailed routing ends; its ECO to 17:01
17:05      (about) the tile's release run starts, its strict antenna check beside it
17:10      the top's clock tree ends; its detailed routing ends at 17:22
17:22      the top's timing ECO: round 1 to 17:54, round 2 to 18:01, round 3 to 18:02
17:31      the tile's release run ends SIGNOFF PASS
18:07      the top's antenna ECO to 18:14, then its GDS (18:20)
18:20      the top's release run and its strict antenna check start
19:03      the top's release run ends SIGNOFF PASS (DRC 2,561 s)
19:12      the own checks end; ``make signoff: PASS``
=========  ==============================================================================

The whole run took 3 hours 5 minutes, against 3 hours 51 minutes for make_signoff_7, whose
session had a probe and other work beside it.

Rotation tile (tile_signoff_16)
-------------------------------

SIGNOFF PASS, 30 checks passed, lock, rebuilt and record among them
(runs/tile_signoff_16.txt). Every figure equals make_signoff_7's tile_signoff_15: setup
+0.116 ns, hold +0.049 ns, 35.49 mW, 31,960 cells synthesized, 764,140 µm² of cells. The
tile's hand-off LEF, three Liberty views, pin list and netlists have handoff_8's checksums;
its parasitics equal handoff_8's but for the *DATE line, and its GDS equals handoff_8's
record by record but for the dates in the library and structure headers (compared by
reading both files' records). The strict antenna check passed with no marker.

Top (top_signoff_13)
--------------------

SIGNOFF PASS, 31 checks passed, lock, levels and record among them
(runs/top_signoff_13.txt). Setup +0.160 ns at slow, hold +0.101 ns at fast, 172.63 mW with
the tiles (11.00 mW in the clock), 561,773 µm² of cells; clk mean arrival 2.54 ns at slow
(2.541) with port skew 0.332 ns; cfg_clk 2.585 ns; IR drop 0.110%.

Against make_signoff_7 (top_signoff_12: setup +0.174 ns, hold +0.101 ns, 172.62 mW,
561,220 µm²) the top's synthesis, floorplan and placement databases have the same
checksums, and the databases differ from the clock tree on. The clock-tree logs are equal
line for line but for one buffer's name: clock_copy_1256 here, clock_copy_1255 in
make_signoff_7 and clock_copy_1254 in ref14. This is the open fault of the clock trunk's
order (flow/whitener/clock_trunk.tcl sorts the crowded leaf nets by their database
handles, whose text follows memory addresses). The figures stay within the record's 2%.

The flow's own timing after each ECO step, for the record: round 1 setup −0.048 ns and
hold +0.094 ns, round 2 +0.057 ns and +0.101 ns, round 3 (hold) the same, after the
antenna ECO +0.149 ns and +0.101 ns.

The strict antenna check passed with 8 markers, none over 1.1 times its limit
(runs/antenna_strict_3.txt): two gate polygons of one scan flop,
u_corner_turn.g_write_data[3].held[14]_reg, at a ratio of 200.1 against 200 on each of
Metal4, Metal5, TopMetal1 and TopMetal2. Sign-off's antenna check with the kit's deck
passed. make_signoff_7's layout had no marker; which input pin of the flop the markers lie
on was not traced.

Own checks
----------

All passed, with their bad inputs:

- scan-shift tile: 6 chains of 971 to 976 flops; scan-shift top: 32 chains of 225 to 976
  flops, every bit as sent after the traced length; bad input failed on a cut link and on
  a scan enable tied low.
- four-state: 800 clk edges after reset with every control output and scan_out known;
  bad input failed on an unknown register and on a skipped cfg_rst_n.
- flat timing, 6 sessions: worst setup +0.116 ns (func, slow), worst hold +0.055 ns
  (fast); shift setup +8.316 ns at slow; bad input refused the cut netlist, the half
  boundary net and the nested tile name, and the 1 ns clock failed on setup.
- register-file report and power by unit, each with its bad input.
- strict antenna checks: tile with no marker, top with the 8 markers above within their
  tolerance; bad input failed on Ant.b_Metal1.

Hand-off views (handoff_9)
--------------------------

``make handoff`` on this run's databases in the same folder, at c8b6f80 with a clean tree,
from 19:12 to 19:13 (84 s, 31 files). The first manifest named the databases by the last
route and ECO rows of runs/runs.csv at c8b6f80, which are make_signoff_7's; ``make handoff``
was run again with ``HANDOFF_RUNS="--run rotation_tile=tile_route_9 --run
whitener=top_eco_19"``, which rebuilt no view and rewrote only the manifest.

The top's pictures runs/whitener_routed.png and runs/whitener_clock_tree.png were drawn
from this run's final database by flow/layout_image.py and flow/clock_tree_image.py.
