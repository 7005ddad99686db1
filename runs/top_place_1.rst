whitener placed with four tiles
===============================

We synthesised the top from the RTL of 19:53 UTC with the tile as a black box (11,079 cells,
4,055 flops, 40 clock gates, no buffers, seven SRAMs, four tiles) and placed it with
``make top-place`` at 8 threads, against the tile's abstract and slow and fast views written
from ``tile_place_3``.

Floorplan
---------

The die is 4221.12 x 2218.86 um (1.9:1). Four tiles sit in a row along the south from
(250.08, 151.20), 40.32 um apart. CT0 to CT4 are packed from the west end of the north strip,
20 um apart. The second strip holds CT5 at its west end, under CT0, and FS over the middle of
the tile row. CT5 is kept west because the 384-bit read goes to the chain entry in the west
column. FS is kept central because the factor bus reaches all four tiles. The die is not 2.5:1,
because two SRAM strips over a tile of 1398.6 um leave 2.2 mm of height, and the row of four
tiles needs only 4.2 mm of width.

Result
------

=========================  ============
Figure                     Value
=========================  ============
Setup WNS                  -1.820 ns
Setup TNS                  -176.4 ns
Failing endpoints          479
Hold WNS (ideal clock)     -0.698 ns
Overflow at global place   0.191
Placement check            pass
=========================  ============

The worst paths all start at the ``scan_en`` port. They end at the tiles' ``scan_en`` pins
(-1.82 ns) and at the SCE pins of the top's clock gates (-1.53 ns), through four ``buf_16``
and then ``buf_1`` stages of up to 1.77 ns. The flow's SDC leaves ``scan_en`` free and gives it
half a period, so this is a fanout tree that repair did not build well. Repair removed 92
buffers that stood in series and repaired again without buffering.

Not done
--------

* The 20 worst paths have not been gone through beyond ``scan_en``, and the hold figure has
  not been diagnosed.
* ``runs/whitener_placed.png`` was not written, and ``runs/rotation_tile_placed.png`` shows
  only the Metal5 straps, because the standard cells are drawn as empty cells.
