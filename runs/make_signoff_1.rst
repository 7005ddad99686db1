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

The top was placed from the tile's clock-tree views and clocked, routed and repaired against
the routed tile's views, at 8 threads. Every stage ran from the stage before it.

==============================  ==========  ==========  ========================
Stage (run)                     Setup (ns)  Hold (ns)   Note
==============================  ==========  ==========  ========================
Clock tree (top_cts_11)         +0.140      +0.049      placement estimates;
                                                        1,935 hold buffers
Global route (top_grt_5)        -0.562      -1.836      estimates; 0 overflow
ECO, before repair              -0.889      -0.741      own extraction
ECO, after repair (top_eco_11)  -0.241      -0.001      29 cells sized, 858 hold
                                                        buffers
Sign-off (top_signoff_5)        -0.241      -0.099      at fast, on a port path
==============================  ==========  ==========  ========================

The macro clock step brought every SRAM clock pin within 0.15 ns of its target and tile 3's
within 0.18 ns (0.41 ns late in top_cts_10)::

    [INFO FLW-0956] u_ct5.u_macro/A_CLK arrives at 3.728 ns, target 3.584.
    [INFO FLW-0956] u_tile3/clk arrives at 3.030 ns, target 2.848.

Repair on the global routes and the test_mode repeater chain left no slew or capacitance
violation on the router's estimates::

    [INFO FLW-0987] test_mode: a chain of 5 repeaters over 13 loads.
    [INFO FLW-0984] Before repair on global routes: 2 slew and 3 capacitance violations.
    [INFO FLW-0985] After repair on global routes: 0 slew and 0 capacitance violations.

The ECO could only size cells: each buffering move stopped on makeBufferedNet (RSZ-0075),
which asks the global router for routes that the routed database does not hold. The
sign-off run ends::

    SIGNOFF FAIL whitener (not signed off): 24 passed; failed: drc, slack, clocks, levels,
    record; open: electrical; not applicable: lock, frozen, rebuilt, faults

* slack: setup -0.241 ns on 2 endpoints in chain_entry (element_q[0] to stage1_sample_q[14]),
  where three drive-1 gates drive 95 to 153 fF of routed wire. Hold -0.099 ns at fast on
  scan_in[28] into the first flop of a scan chain, whose clock is 0.418 ns after the
  register that sign-off takes as the port's reference.
* clocks: port skew 0.872 ns at slow on 5 of 155 port registers, the worst the last flop of
  a scan chain under one of chain_entry's clock gates (3.211 ns against a mean of 4.083 ns).
* electrical: 2 slew pins (worst 2.659 ns against 2.507) and 6 capacitance pins (worst
  336.7 fF against 300, and an SRAM data output at 83.2 fF against its own 64 fF); 6 and 20
  in top_signoff_4_partial.

* drc: 10 TopVia1 cuts break TV1.a and TV1.b at x = 796.97 um under the north edge, the
  first DRC run of the 2.50:1 outline's grid; not traced further.
* record: the recorded figures are the earlier outline's (die 9.64 mm² against 12.69 mm²)
  and were not renewed. levels fails on the tile's verdict.

LVS, equiv, rtl, crossings, bench, gatesim, coverage, mutants (28 of 30, 20 of 20), grid,
antennas, routing, IR drop (0.16% on VSS), power (236.6 mW with the tiles) and sdc pass. The full output is in runs/top_signoff_5.txt.

Own checks
----------

The own checks ran after both sign-off runs, on the final netlists:

* scan-shift-tile and scan-shift-top pass: 6 tile chains of 973 to 974 flops and 32 chains
  of 225 to 974 at the top, every bit out after the traced length as sent. Their bad-input
  target passes (the check failed on a cut link and on a scan enable tied low).
* four-state passes: 800 clk edges after reset with every control output and scan_out
  known, and its bad-input target passes.
* flat-timing fails: setup -0.241 ns at slow (the same endpoint miss as sign-off's), hold
  -0.543 ns at slow, -0.340 ns at typical and -0.267 ns at fast in both modes. The hold
  paths were not traced; earlier runs showed flat timing and sign-off differing on port
  paths, whose reference register differs between the two.
* regfile-report was still running when this record was written.

Not run or not checked
----------------------

* The lock check does not apply in a checkout outside the project's folder layout; CI
  compares the lock.
* The top's extra DRC decks and density, as before.
