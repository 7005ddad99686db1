rotation_tile placed at eight channels
======================================

We placed the tile with ``make tile-place`` at 8 threads in the outline of ``tile_synth_4.rst``
(core 925.92 x 1391.04 um). Synthesis used Booth encoding, Kogge-Stone carries and
``abc -D 8500``. Global placement was timing driven, and the six scan chains were stitched
after it. Setup repair ran after detailed placement, and repair buffers standing in series
were to be removed and the rest repaired without buffering. Timing is the slow corner with
placement parasitics, 5% derates, 0.255 ns setup uncertainty and ideal clocks.

Result
------

Run 2 used the tile RTL of 19:09 UTC. Run 3 used that of 19:35 UTC, which the stamps picked up
as changed. Run 3 is the placement that the abstract and timing views come from.

==========================  ==============  ==============
Figure                      tile_place_1    tile_place_3
==========================  ==============  ==============
Logic cells (synthesis)     45,115          26,859
Setup WNS                   -2.433 ns       -0.100 ns
Setup TNS                   -61.35 ns       -0.917 ns
Failing endpoints           73              18
Hold WNS (ideal clock)      0.204 ns        0.223 ns
Global placement overflow                   0.193
Scan chains                 5 x 1,235       6 x 926 to 927
Placement check             pass            pass
==========================  ==============  ==============

Run 2 ended at -0.029 ns, -0.035 ns TNS, 2 failing endpoints, on the rotation unit's rounding.

Worst paths
-----------

Of the 20 worst endpoints of run 3, 15 are on one boundary unit path and the rest on the
rotation unit's products and rounding. The full list with stage delays is in
``build/rotation_tile/place_timing.rpt``::

   -0.100 u_boundary.product_b_high[0]_reg/Q  u_boundary.parts_b[20]_reg/D   29 levels, 30 cells
   -0.076 u_rotation.product_high[84]_reg/Q   u_rotation.rounded[66]_reg/D   28 levels, 29 cells
   -0.020 u_rotation.in_b[43]_reg/Q           u_rotation.product_low[85]_reg/D  29 levels, 30 cells

Every stage is a logic gate of 0.15 to 0.35 ns, so the paths are long in logic and not in wire.
Repair started at -3.65 ns on the scan enable into the clock gates' SCE pins, and fixed those
by sizing. It inserted 4 buffers and left none in series, so no chain was removed. It took
under two minutes.

Not done
--------

* The remaining 0.1 ns needs the RTL, which was still being changed for timing at 20:00 UTC.
* No clock tree, routing or sign-off run was made.
