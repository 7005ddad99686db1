rotation_tile from synthesis to GDS, after the first pass
==========================================================

We built the tile afresh with ``make tile-early tile-route tile-abstract`` at 8 threads on the
sources of commit f26e93c: the throughput fix in the sequencer and boundary unit, the register
file's select copies, and the flow changes of fd27ba1 (factor port on the north edge, no state
re-encoding, a buffer on every scan output, fanout split after repair, repair after the tree,
buffers 200 µm apart in the tree, extraction as sign-off extracts). A trial of the same flow to
the clock tree ran first in a scratch folder (build/rotation_tile_fp).

Two scripts changed after this run's clock-tree stage (commit ce9fdf0): ``flow/clock_nets.tcl``
now buffers far clock sinks only at flop and latch pins, and runs ahead of the level's own
clock step. Here it buffered five far groups, four of them on the tree's own trunk nets. make
therefore rebuilds this tile from its clock tree on, and the next run from a clean checkout
will.

What changed, and why
---------------------

* Synthesis with ``-nofsm``: 43 registers of tile_signoff_4 could not be matched to the RTL,
  because state was re-encoded.
* ``flow/fanout_repair.tcl`` after repair_design at placement and after the tree. repair_design
  left four register-file nets with 22 to 23 loads on one nor3_1 or nand4_1 (the write-port
  selects of the reciprocal fields), which tile_signoff_4 saw at 6.64 ns of slew. The step
  found four such nets at placement and split them, and none after the tree::

    [INFO FLW-0983] 4 signal nets split to a fanout of 8.

* A buffer beside each scan output (``flow/scan_stitch.tcl``). scan_out[4] and [5] had none,
  and flat timing saw -0.177 ns inside each tile from that load.
* Buffers 200 µm apart in the tree, in place of 100. The tree's mean insertion at the slow
  corner fell from 1.84 to 1.56 ns on placement estimates (the views: 1.556 ns slow, 0.695 ns
  fast, 1.000 ns typical, against 1.82 and 0.83 ns before).

Results
-------

==================================  ======================================================
Figure                              Value
==================================  ======================================================
Synthesized cells                   32,844 (568,000 µm²), 5,829 scan flops in 6 chains of
                                    969 to 972
Setup and hold after the tree       +0.050 ns and +0.050 ns (placement estimates)
Setup after global route            -0.111 ns after repair (global-route estimates)
Detailed routing                    0 violations
Setup and hold, extracted (ECO)     +0.042 ns and +0.039 ns; the database was kept as routed
Slew, capacitance, outputs          0 over the limit, 0 outputs without a buffer (ECO check)
Cells (no fill)                     46,047, 806,377 µm² in a core of 1,287,992 µm² (62.6%)
Die                                 935.52 × 1,398.6 µm, 1.308 mm² (goal at most 1.35 mm²)
==================================  ======================================================

The utilization is 2.6 points over the sheet's 60%, because the select copies and the
throughput fix added about 11,000 µm² of cells to the tile that the outline of RTL freeze was
sized for. A core at 60% would need a die of about 1.37 mm², over the goal of 1.35 mm².

Not met or not run
------------------

* The integration notes allowed 1.5 ns of insertion delay at the slow corner. The tile has
  1.556 ns. The notes now state 1.6 ns, and the top balances the tiles to their views.
* Sign-off of this database is run tile_signoff_5.
