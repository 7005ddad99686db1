First synthesis and floorplan of whitener
=========================================

We synthesised the top from the RTL of 17:43 UTC and again from that of 18:08 UTC (both on base
commit 9291c43 with uncommitted RTL), with ``rotation_tile`` as a black box. Both gave the same
counts.

===================  ===========
Figure               Value
===================  ===========
Cells                23,233
ABC buffers          2,180
Logic cells          21,053
Flops                4,798
Clock gates          9
Logic area           391,430 um2
SRAM macros          7
Tile instances       6
===================  ===========

The plan counted 14,000 cells of the top's own, and the limit for a synthesised top is 42,000.

Floorplan
---------

The die follows the tile's abstract. With the tile at 1126.08 x 1682.10 um (see
``tile_synth_1.rst``) it is 7318.08 x 2502.36 um, core (9.6, 7.56) to (7308.48, 2494.80):

* tiles u_tile0 to u_tile5 in one row from (250.08, 151.20), all R0, 40.32 um apart;
* CT0 to CT4 along the north edge at y = 2302.02, spread edge to edge, R0 (pins south);
* CT5 at (5699.04, 2029.86) and FS at (6523.68, 2029.86), R0, leaving 80.8 um under the north
  strip and 196.6 um above the tiles;
* the stream ports on the west edge beside tile 0, clk and cfg_clk at the south centre, the
  AXI4-Lite ports in the south-west corner, each tile chain's scan ports right under the tile's
  own scan pins, and the top's own chains in the south-east corner.

Failures on the way
-------------------

The first floorplan stopped in macro placement::

   [ERROR MPL-0034] Cannot place u_ct4.u_macro at (6524.16, 2302.02) (7308.64, 2493.36),
   outside of the core (9.6, 7.56) (7308.48, 2494.8).

``place_macro`` moves a macro onto the track grid unless told otherwise, and that pushed the
east SRAM 0.16 um past the core. The script now rounds positions down to the site grid and
places with ``-exact``.

The power grid then stopped with ``[ERROR PDN-0179] Unable to repair all channels.`` The core's
Metal5 straps were cut by the SRAM grids into channels 15 um high across the whole die. The top
now has Metal5 straps only over the SRAMs, which carry them to the TopMetal1 straps. A scratch
session on the same floorplan then had no supply pin unconnected. pdngen still warns
(PDN-0110) where a TopMetal1 strap overlaps a tile's west edge by 0.4 um and gets no via there.

How this run was made
---------------------

The tile's RTL changed while the top was being synthesised, so ``make top-place`` began by
synthesising the tile again, because the top's floorplan depends on the tile's abstract. To
reach a top placement before the deadline we stopped it and ran the flow's own floorplan and
placement steps on the top directly, against the tile abstract written at 18:01 from the tile
floorplan of 17:57. The content stamps of the top's floorplan and placement were therefore not
updated by this run, and ``make top-place`` will redo both.

Not done
--------

* Placement of the top was started at 18:30 and stopped at the deadline in global placement
  (iteration 730, overflow 0.59), so there is no placed top and no top timing yet.

* The tile abstract has no timing view yet, so paths into and out of the tiles are
  unconstrained at the top, and ``flow/check_place.tcl`` is expected to fail on them.
* The tile is about 1.6 times the planned width and height, which makes the die 7.3 x 2.5 mm.
