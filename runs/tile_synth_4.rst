rotation_tile at eight channels
===============================

This is the first synthesis of the tile at the decided channel count (CHANNELS = 8, rows t and
7-t in tile t). Synthesis now follows the recipe that the tile's own timing runs use. The
coarse pass runs with Booth encoding, the adders are mapped to Kogge-Stone carries before the
fine pass, and ABC maps against the clock period (``abc -D 8500``) in place of the area
script. The previous flow used neither Booth nor fast carries, which gave 45,000 cells and
-2.43 ns after placement (``tile_place_1.rst``). ABC's buffers are removed at the floorplan, but
this mapping leaves none. The module keeping, the flop renaming and ``chformal -remove`` stay
as they were.

We ran ``make tile-synth`` twice, because the tile RTL changed in between. The first run used
the RTL of 19:03 UTC (six scan ports) and sized the outline. The second, on the RTL of
19:09 UTC (later timing fixes in the boundary unit and the rotation unit), is the netlist that
was placed.

Cell count
----------

Logic cells are counted without buffers and without flops. Clock gates and ties are logic
cells here.

=====================  ==============  ==============
Figure                 RTL of 19:03    RTL of 19:09
=====================  ==============  ==============
All cells              33,292          32,565
Buffers                0               0
Flops                  5,600           5,600
Logic cells            27,692          26,965
Clock gates            97              97
Area                   561,281 um2     558,518 um2
tile_regfile cells     3,198           3,198
=====================  ==============  ==============

The tile's own synthesis with the same recipe counted 33,118 cells, close to the first run. The
previous flow's 45,115 logic cells at the same channel count (``tile_synth_2``) came mainly from
the multipliers without Booth encoding.

Outline
-------

Scan swaps every flop for ``sg13g2_sdfrbpq_1`` (63.504 um2 against 48.989 um2 for
``sg13g2_dfrbpq_1``). We size the core for 60% utilisation after a further 20% for the clock
tree and repair, at 1.5:1 tall, from the first run:

* cell area after scan: 561,281 + 5,600 x 14.515 = 642,566 um2
* core area: 642,566 x 1.2 / 0.6 = 1,285,132 um2
* core at 1.5:1: 925.61 x 1388.42 um, rounded up to 925.92 x 1391.04 um (1929 sites, 368 rows)
* die with one site and one row of margin: 935.52 x 1398.60 um

The second netlist is 0.5% smaller, so the outline stands. The tile is now 0.83 times the
previous outline in each direction.

Open
----

* The tile RTL is still being changed for timing until 20:00 UTC. The figures are for the two
  versions above.
* No equivalence check of the netlist was run.
