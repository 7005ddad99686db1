whitener clock tree and global route
====================================

We re-placed the top with the RTL of commit 2ec344b (m_axis_tlast reset) against the tile's
views with its tree built (``top_place_3``: setup -0.008 ns, hold -0.001 ns, ideal clocks),
and took it through the clock tree and global routing against the routed tile's views.

Clock tree
----------

The first tree (``top_cts_3``) balanced the tiles' 1.8 ns insertion delay through the tree
builder's own latency balancing, which inserted 189 delay buffers and put the registers 5.4 ns
after the clock pin. Repair then left setup at -1.194 ns (TNS -13.3 ns) after 2,331 hold
buffers, and about 0.5 ns of each path went to on-chip variation between branches.

For ``top_cts_4`` the eleven macro clock pins leave the clock net before the tree is built
and join the built tree afterwards, each through a buffer of its own on the branch that
brings it closest to its target. Buffers stand 300 µm apart in place of 100.

=================================  ==============  ============
Figure (slow corner, ns)           top_cts_3       top_cts_4
=================================  ==============  ============
Register mean clock arrival        5.39            3.11
SRAM clock pins ahead of the mean  0.59 to 0.76    0.33 to 0.68
Tile clock pins late on target     -0.43 to -0.09  0.00 to 0.40
cfg_clk mean after clk mean        0.155           0.093
Setup WNS after repair (flow)      -1.194          -0.723
Setup TNS after repair (flow)      -13.3           -1.97
Hold WNS after repair (flow)       +0.040          +0.050
Hold buffers                       2,331           1,061
=================================  ==============  ============

Timed at the slow corner alone, ``top_cts_4`` misses setup by 0.414 ns on four endpoints:
m_axis_tready to chirp_count[1] and [0], through ten buf_1 that the hold check of the same
input needed, and a scan_out path timed at 8.5 ns in the flow's mode.

Global route
------------

Global routing leaves 6,344 GCell edges over capacity by one to three tracks (Metal2 2,969,
Metal3 2,194, Metal4 896, Metal5 285), and 30 rounds do not remove them. Of the overflow
markers, 5,328 lie over the tiles, 664 in the channels and 17 elsewhere. The tiles' abstract
obstructs Metal1 to Metal5, so no top net can cross a tile. In the clock tree's database,
147 nets join points on both sides of a tile within the tile row, 105 of them scan hops
between link stages in different channels, and 41 nets cross the tile row from south to
north, most of them placement repair buffers in the south band driving logic north of the
tiles. Global routing takes those straight over the tiles.

The flow's own step also restarted its rounds each time it dropped one clock net's wire rule,
and its incremental rerouting after repair stopped on the overflow (GRT-0116), so the top's
global route now runs from ``flow/whitener/grt.tcl`` and goes on with the overflow, and the
top's timing is left to the ECO on the routed database. At global-route parasitics, setup is
-1.461 ns (TNS -27.2 ns) and hold -0.779 ns at both corners.

Detailed routing on that result went from 22,457 violations at its first pass to 2,372 at
its eighth, and we stopped it there. The report of its fifth pass holds 2,775 shorts and one
spacing error, and 2,774 of them lie over the tiles, on the nets that global routing took
across them.

A trial that took the Metal5 obstruction out of the tile's master in the database changed
nothing: odb kept the obstruction, and the overflow stayed at 6,344.

A second trial, in a scratch copy of the clock tree's database, cut the 326 scan inputs on
nets that cross a tile within the row and routed again: the overflow fell from 6,344 to
3,353 GCell edges. The scan hops are therefore about half of it, and the other crossing
nets the rest.

Next
----

* Stitch the top's chains within the west column, each channel and the margins, never
  across a tile (about half of the overflow), and keep repair buffers and the other
  crossing logic on the side of the tile row that they drive (the other half), for example
  with placement regions for the south band and the north region.
* Register the chirp completion in stream_out, which takes m_axis_tready out of the
  chirp_count path.
