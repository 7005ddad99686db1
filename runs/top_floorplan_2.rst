whitener floorplan at 2.5:1
===========================

We drew the top again around one strip of all seven SRAMs and placed it three times with
``make TOP=build/h_fp/whitener TILE=build/h_fp_tile TILE_DIR=$PWD/build/h_fp_tile
TOP_THREADS=4 top-gpl top-place``. The tile's views were named with ``-o`` so that make would
not rebuild them, and passes 2 and 3 also kept the synthesis stamp, since other RTL and
synthesis edits in the working tree changed it during the run. TILE_DIR must be given
because the Makefile does not pass it to the flow, which otherwise reads the LEF in
build/rotation_tile whatever TILE says. The runs used the
netlist that the flow synthesized from the working tree at 17:28 (4,660 flops, with the
per-macro input registers and the per-tile factor command registers). The tile is the
abstract with the factor port on its north edge (build/rotation_tile_fp, 16:38), with the
early timing views of build/rotation_tile. Timing is at the slow corner with placement
parasitics and ideal clocks, in the placement view.

Outline
-------

=======================  =================================  =================================
Figure                   top_place_4 to top_eco_9           top_floorplan_2
=======================  =================================  =================================
Die                      4,344.00 × 2,218.86 µm             5,631.84 × 2,252.88 µm
Width over height        1.96                               2.50
Die area                 9.64 mm²                           12.69 mm² (limit 12.7)
SRAM strips              two (CT0 to CT4, then CT5 and FS)  one: CT0 CT1 CT2 CT3 FS CT4 CT5
Tile channels            80.6, 121.0, 40.3 µm               45.12, 45.12, 45.12 µm
West column              250 µm                             1,654 µm
Band over the tiles      200 µm, then 80 µm between strips  502.7 µm
Clock pins               x = 2,172 (die centre)             x = 3,592.8 (tile row centre)
=======================  =================================  =================================

The floorplan check passes on every placement of this run (24 items), and on the old
database it fails as intended::

   $ openroad -python scripts/check_floorplan.py whitener build/whitener/gpl.odb
   FAIL outline: 4344.0 x 2218.9 um, width over height 1.96 (target 2.25 to 2.75)
   FAIL tile_row: one row along the south: True, channels west to east [80.6, 121.0, 40.3] um (target 40 to 50)
   FAIL tile_factor_pins: 80 fac_ pins on rotation_tile, 80 off its north edge ['fac_addr[0]', ...]
   FAIL sram_strip: one strip along the north edge: True, out of the strip ['u_ct5', 'u_fs'], ...
   check_floorplan whitener: 19 passed, 4 failed

The first floorplan stopped in macro placement (``MPL-0034 Cannot place u_ct5.u_macro at
(4837.92, 2052.54) (5622.4, 2243.88), outside of the core``). The position 4,837.44 µm is a
whole number of sites, but it came out a hair above it in floating point and was rounded up
by one site. The script now rounds with a small tolerance.

Placements
----------

Pass 1 had no guidance. The picture showed stream_out and chain_exit beside tile 0, 1.2 to
1.6 mm from the m_axis pins, and the worst path came in from ``m_axis_tready`` through a
``buf_16`` of 0.67 ns. Pass 2 holds stream_out's 63 registers in a region 200 µm wide beside
the m_axis pins (``FLW-0925``). chain_exit stays free, because chain_entry's marker_issue
reaches its bins queue through logic with only 0.24 ns to spare in pass 1.

Both passes spent most of global placement in routability rounds that never met their
target::

   [INFO GPL-0042] Number of overflowed tiles: 103183 (42.29%)
   [INFO GPL-0089] Routability finished. Reverting to minimal observed routing congestion, could not reach target.
   [INFO GPL-1014] Final placement area: 1328561.85 (+210.01%)

42% is about the tiles' share of the die (41%). The tiles obstruct every layer, so the
estimate counts every GCell over them as overflowing whatever the placement does, and the
rounds inflate cells against it. In pass 2 that spread the chain entry's arithmetic, and its weight
product went from +0.154 to −0.371 ns. Pass 3 leaves routability to global routing
(``GPL_ROUTABILITY_DRIVEN = 0`` for the top).

===================================  ===========  ===========  ===========
Figure                               Pass 1       Pass 2       Pass 3
===================================  ===========  ===========  ===========
Guidance                             none         stream_out   stream_out
                                                  region       region
Routability rounds                   yes          yes          no
Global placement                     873 s        1,185 s      221 s
Cell inflation at the end            +53.7%       +210.0%      +10.9%
Overflow at the end                  0.100        0.100        0.099
HPWL at the end                      2.22 m       2.60 m       2.31 m
Buffers inserted by repair_design    1,196        1,003        1,252
Setup WNS                            −0.211 ns    −0.371 ns    −0.220 ns
Setup TNS                            −0.602 ns    −0.816 ns    −0.443 ns
Failing endpoints                    4            7            5
Hold WNS (ideal clocks)              −0.006 ns    +0.016 ns    −0.017 ns
Floorplan check                      23 of 24     24 of 24     24 of 24
===================================  ===========  ===========  ===========

The old floorplan placed at −0.008 ns and −0.008 ns TNS (top_place_4), on older RTL
without the per-macro and per-tile registers. Pass 3 is the result of this run. Its
standard cells take 8.0% of the west column beside the tiles, 9.2% of the column above
them and 10.0% of the band over the tiles, in clusters at the placement density of 0.6.

Worst paths by group (slack in ns):

=================================  =====  =====  ======  ============================================
Group                              Pass1  Pass2  Pass3   Worst in pass 3
=================================  =====  =====  ======  ============================================
CT5 read, macro to capture         0.206  1.160  0.142   u_ct5 A_DOUT[48] to ct_capture_q[368]
Capture to transport               5.672  4.703  5.355
Transport to chain entry buffer    5.289  4.953  4.960   transport_data[24] to g_slot[2] group_q[24]
Write buffer to per-macro regs     2.681  2.721  1.993   write_valid to ct_address[52]
FS read, macro to capture          0.449  1.187  0.344   u_fs A_DOUT[12] to fs_capture_q[12]
fac_ command regs to tile pins     5.030  5.365  5.315
Tile fac_ pins to factor_store     3.977  3.703  2.766   u_tile3 fac_rvalid to response_valid_q
Swap engine to command registers   1.979  0.580  2.042
s_axis inputs to first flops       1.649  1.924  1.164
s_axis_tready output               1.668  1.844  0.884
m_axis_tready input                −0.211 −0.018 −0.042  to chirp_count[13]
m_axis outputs                     2.332  2.954  2.160
chain_exit to m_axis registers     1.531  1.546  −0.011  read_pointer_q[0] to m_axis_tdata[19]
Weight product in chain_entry      0.154  −0.371 −0.220  stage1_kind_q[0] to partial_low_q_q[23]
=================================  =====  =====  ======  ============================================

The 384-bit read and the factor bus keep several ns in every pass, so neither asks for a
second transport stage. The tightest read is from a macro pin to its capture register
(0.14 ns in pass 3), which depends on how close repair leaves the register to the pin and
not on the order of the strip. The weight product (24 levels) and the
chirp counter (18 levels) are RTL paths that the placement only moves by wire. The new miss
from chain_exit to the m_axis registers comes with the stream_out region: the 1.4 mm run
from the output FIFO went through a string of ``buf_1`` stages that repair did not size up.

Not done
--------

* No clock tree, global route or sign-off run was made on this floorplan, so the congestion
  of pass 3 is not measured. The routed databases of runs up to top_eco_9 keep the old outline.
* The chirp counter of stream_out fails or nearly fails from ``m_axis_tready`` in every pass
  (18 levels, the ripple of top_place_2). The RTL now forms the increment a cycle ahead
  (commit 82da459), after this run's netlist, so it has not been placed here.
* The weight product of chain_entry misses by 0.220 ns in pass 3. It is 24 levels in one
  cycle and was +0.154 ns in pass 1, so its margin follows the placement's spread.
* Up to 55 cells are legalized into the 20 µm gaps between the SRAMs. No blockage covers
  the gaps yet.
* A region member placed outside its region has not been shown to fail the check, only a
  missing region (pass 1).
