First synthesis of rotation_tile
================================

We synthesised the tile RTL as it stood at 16:52 UTC on 24 December (base commit 9291c43, tile
files not yet committed) with ``make tile-synth``. Synthesis is flat except for ``tile_regfile``,
maps at the slow corner with the area script of ABC, and leaves ABC's buffers to be removed at
the floorplan.

Failed attempt
--------------

The attempt before this one stopped at the mapping check::

   Warning: Cell rotation_tile.u_fwd_fifo.entry is an unmapped internal cell of type $mem_v2.
   ERROR: Found 6 problems in 'check -assert'.

The front end infers a memory from every unpacked array. The element FIFOs and result queues
write each entry on its own gated clock, so the inferred memory has write ports on different
clocks, and ``memory_map`` refuses it (``write clock 1 is incompatible with other clocks``).
We now read the RTL with ``--no-implicit-memories``, which keeps such arrays as flops. Nothing
in the RTL asks for a memory.

Cell count
----------

Buffers are ABC's and go at the floorplan, so logic cells are counted without them.

========================  =========  ===========  ======================
Part                      Cells      Flops        Area (um2)
========================  =========  ===========  ======================
tile_regfile              9,046      1,030        112,012
rest of rotation_tile     50,234     5,875        721,932
whole tile                59,280     6,905        833,944
ABC buffers (removed)     53,941                  459,570
========================  =========  ===========  ======================

The tile has 113 clock gates. The plan counted 17,000 cells a tile, and the limit for a
synthesised tile is 51,000 cells, so the tile is over both as it stands. The first standalone
synthesis of ``boundary_unit``, on the same file, gave 23,534 logic cells for that unit alone
(see ``boundary_unit_1.rst``).

Outline
-------

Scan replaces every flop by ``sg13g2_sdfrbpq_1`` (63.50 um2 against 48.99 um2), which adds
6,905 x 14.52 = 100,230 um2. We size the core for 60% utilisation after a further 20% for the
clock tree and repair:

* cell area after scan: 833,944 + 100,230 = 934,174 um2
* core area: 934,174 x 1.2 / 0.6 = 1,868,348 um2
* core at 1.5:1: 1116.48 x 1674.54 um (2326 sites, 443 rows)
* die with one site and one row of margin: 1126.08 x 1682.10 um

The plan's first cut was 680 x 1,020 um for 410,000 um2 of cells. At this size the top's row
of six tiles is 7,000 um long and the top becomes about 7,320 x 2,500 um, against 4,700 x
1,850 um in the plan. We placed with this outline so that the placement results mean
something, and we keep the plan's outline for when the tile area comes down.

Open
----

* The RTL changes several times an hour. Every figure here is for the 16:52 version.
* No equivalence check of the netlist was run.
