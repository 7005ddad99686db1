First placement of rotation_tile
================================

We placed the tile synthesised from the RTL of 17:10 UTC (``tile_synth_2`` in ``runs.csv``:
45,115 logic cells, 6,177 flops) in the outline of ``tile_synth_1.rst``, 1116.48 x 1674.54 um of
core, with ``make tile-place`` at 8 threads. The floorplan placed every pin by script, swapped
all 6,177 flops for ``sg13g2_sdfrbpq_1`` before the grid, and built the Metal1, Metal4 and Metal5
grid. Global placement was timing driven, and setup repair ran after detailed placement with
ideal clocks. The timing below is the slow corner alone, with placement parasitics, 5% derates
and 0.255 ns of setup uncertainty (``flow/report_timing.tcl``).

Result
------

=======================  ==================
Figure                   Value
=======================  ==================
Cell area after repair   880,889 um2
Utilisation              47%
Setup WNS                -2.433 ns
Setup TNS                -61.35 ns
Failing endpoints        73
Hold WNS (ideal clock)   0.204 ns
Placement failures       0
Run time                 about 20 min
=======================  ==================

The utilisation is 47%, not 60%, because the outline was sized from the first synthesis, which
was 26% larger. From this synthesis the outline at 60% would be 999.36 x 1500.66 um.

Worst paths
-----------

All 20 worst endpoints but one are in the boundary unit, on the product registers of its
two multipliers. Logic depth counts cells that are not buffers or inverters, after the
launching flop.

=======  =============================  ===============================  =====  =====
Slack    Start                          End                              Depth  Cells
=======  =============================  ===============================  =====  =====
-2.433   u_boundary.cycle[1]_reg        u_boundary.product_b[20]_reg     30     71
-2.362   u_boundary.cycle[10]_reg       u_boundary.product_a[24]_reg     52     84
-2.168   u_boundary.cycle[10]_reg       u_boundary.product_a[38]_reg     69     81
-1.264   u_rotation.in_a[2]_reg         u_rotation.aligned[41]_reg       57     59
=======  =============================  ===============================  =====  =====

The worst path is 9.88 ns of stage delay. Its 39 buffers take 4.83 ns, the 10 xor2 and xnor2
cells of the partial products 2.36 ns, the 14 nand2 cells of the carry chain 1.49 ns, and the
cycle decode and operand select (a21oi, o21ai, inv, nor2) 1.20 ns. Two of the buffer strings,
six and seven ``buf_1`` cells named ``rebuffer*``, were added by setup repair on the critical
path itself and cost about 0.7 ns each. The rotation
unit's worst path (a multiplier and the alignment adder in one stage, 57 levels) is the only
one outside the boundary unit.

Cause and next steps
--------------------

* The boundary unit selects a multiplier's operands and multiplies in the same cycle (see
  ``boundary_unit_1.rst``). Registering the operands removes the decode and select from the
  multiplier's stage, and this has to happen in the RTL.
* Setup repair strung ``rebuffer`` chains on paths it could not fix. The next run strips such
  chains after repair, or repairs without buffering until the RTL is close.
* All five scan chains are 1,233 to 1,236 flops long, over the limit of 1,000. With 6,177 flops
  a tile needs at least 7 chains, against the 5 per tile that the top's scan ports provide.
* ``flow/check_place.tcl`` first failed this run on three endpoints behind ``cfg_tile``, which
  only a ``set_max_delay`` bounds. The check now counts such an endpoint as constrained when it
  has a finite slack, and still fails on endpoints with none (tried on an SDC without output
  delays). After that change the placed tile passed it.

Not done
--------

No clock tree, routing or sign-off run was made. The hold figure has ideal clocks. The RTL was
resynthesised at 17:44 (44,674 logic cells, 6,258 flops) and refloorplanned, but not placed
again before the deadline.
