rotation_tile from placement to GDS
===================================

We took the placed tile of ``tile_place_3`` through the clock tree, global and detailed routing,
fill and GDS with ``make tile-route`` at 8 threads, on the flow of commit a43f577 (the ECO stage
of the later commits kept the routed database unchanged). The tile's views for the top were
written from the routed database, one corner a session.

Clock tree
----------

The tree is built with clusters of 8 and buffers 100 µm apart. The flow's own repair after the
tree is skipped, and ``flow/cts_repair.tcl`` reads the tile's SDC again with the tree built, so
that the port budgets count from the registers' mean arrival, and then repairs.

* Before repair the worst setup path was a register file clock gate's enable (-2.08 ns).
  Repair took setup to -0.097 ns and hold to +0.052 ns at both corners with placement
  parasitics (64 buffers, 114 hold buffers).
* The tree reaches the registers 1.50 to 1.82 ns after the clock pin at the slow corner and
  0.69 to 0.83 ns at the fast corner (the views' clock tree paths).

Routing
-------

Global routing left no overflow (Metal2 69%, Metal3 37%, Metal4 32% used). It read setup
0.95 ns worse than placement did, and its repair took the estimate to -0.574 ns with 400
buffers. Antenna repair left no violation. Detailed routing took 59 minutes and ended with no
violation after 13,584 at its first pass.

ECO
---

The ECO stage extracts the routed database with the kit's rules, scaled by 1.12 for the slow
corner and 0.88 for the fast one as sign-off scales them. Setup was +0.069 ns and hold
+0.022 ns, so the stage kept the database as routed.

Its first version wrote the database after extraction, which drops the router's min-area
patches. Sign-off then found 8,700 Min_Area markers on Metal2 and 876 on Metal3, 4,225 M3.d
errors in the DRC deck and three M2.b spacing errors (tile_signoff_1). The stage now copies
the routed database, and the second sign-off run passes routing and DRC (tile_signoff_2).

Results
-------

=============================  =================================================
Figure                         Value
=============================  =================================================
Cells (no fill)                45,740, of which 5,658 sequential
Cell area                      795,061 µm² in a core of 1,287,992 µm² (61.7%)
Setup slack, sign-off          +0.068 ns (tile_signoff_2)
Hold slack, sign-off           +0.043 ns (tile_signoff_2)
Power, bench workload          47.9 mW (tile_signoff_2)
Wire length                    2.23 m
=============================  =================================================

Not met or not run
------------------

* 96 mux select pins in the register file have up to 6.64 ns of slew at the slow corner
  (limit 2.51), behind nor3_1 drivers of 24 loads. An ECO with ``repair_design`` left a
  diagonal wire on the port net ``fwd_out_data[30]`` (DRT-1010) and was taken out.
* scan_out[4] and scan_out[5] have no buffer at the port.
* gatesim fails from the all-ones start on the top's corner_turn assertion, and rtl does not
  match 43 registers because synthesis re-encoded response_format. Both are in
  signoff/pending with their reasons.
