make signoff from a clean checkout (make_signoff_1)
====================================================

We cloned the repository into a fresh folder with an empty build/ and ran ``make signoff``
there at commit 734ddf7, with the flow at 8 threads and the tile's sign-off at 6 beside the
top's build. The run did not go through in one piece. The tile's ECO stopped three times on
OpenROAD errors, and a trial of the top's clock-tree stage on the side showed a flow change
that had to go back before the top reached that stage. Each time we stopped the run, fixed
the cause in a commit, pulled it into the same checkout and started ``make signoff`` again.
The content stamps kept every stage whose inputs had not changed, so no stage was built
from a stale input, but the build folder was not empty at the later starts.

=========  ===========  =============================================================
Time       Commit       Event
=========  ===========  =============================================================
22:57      734ddf7      start, empty build/
00:06      734ddf7      tile routed, extracted setup -0.341 ns; ECO stops on signal 11
                        in GlobalRouter::addDirtyNet under a pin swap
00:19      28d6de5      restart: ECOs swap no pins, top keeps its gated-net split
00:25      8f315c6      restart: tile ECO stops on signal 11 in
                        GlobalRouter::getPinGridPositions under buffering; incremental
                        routing now begins before the repair
00:31      74160f2      restart: tile ECO stops on RSZ-0074 (a net with a route to 1 of
                        3 pins); setup repair without buffering
00:37      013ff8c      restart: RSZ-0074 again under buffer removal; setup repair sizes
                        cells only, and the ECO goes through
00:59      0d98523      pulled during the top's placement: repeater chain on test_mode
                        at global routing (the top had not reached that stage)
=========  ===========  =============================================================

Rotation tile (tile_route_3, tile_signoff_6)
--------------------------------------------

Synthesis to GDS took about 70 minutes, 42 of them in detailed routing. The routed tile read
-0.341 ns of setup and +0.057 ns of hold on its own extraction, and the ECO's sizing brought
setup to -0.239 ns (+0.058 ns hold). The sign-off run ends::

    SIGNOFF FAIL rotation_tile (not signed off): 24 passed; failed: slack, electrical,
    rebuilt, record; open: rtl; not applicable: lock, frozen, macros, levels, faults

* slack: -0.239 ns on 2 endpoints, u_rotation.in_b[13]_reg to product_high[15]_reg. 21
  repair buffers (rebuffer19481 to rebuffer19501, buf_1 and buf_2) stand in series on the
  path and take 2.3 ns. The global-route stage's setup repair strung them, and only the
  placement stage removes such chains. The tile of tile_route_2 met setup by 0.271 ns
  (tile_signoff_5).
* electrical: nothing is over a limit (one register at 300.4 fF in tile_signoff_5); the
  check fails only because the pending row for capacitance had nothing under it, and the
  row is gone.
* rebuilt: the committed views were those of tile_route_2. They are now those of this run.
* record: the setup figure moved.
* rtl: 936 registers unproved, as before. The registers that drive a module's output now
  carry their module's names, so that was not the cause (signoff/pending names the roots).

DRC, LVS, antennas, equiv, gatesim, bench, coverage, mutants, clocks and IR drop pass. The
full output is in runs/tile_signoff_6.txt.

Top (top_route_4, top_signoff_5)
--------------------------------

TOP_RESULTS

Not run or not checked
----------------------

* The lock check does not apply in a checkout outside the project's folder layout; CI
  compares the lock.
* The top's extra DRC decks and density, as before.
