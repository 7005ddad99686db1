rotation_tile supplies after global placement
=============================================

The check of the placed tile after global placement found 4,187 buffers with no supply in
``gpl.odb``, 8,374 pins in all (``input5640/VDD`` and on). They are the port buffers and the
buffers of the timing-driven repair inside global placement. The flow connects the supplies
only at the floorplan, and the next connection came after detailed placement. The
``global_connect`` at the end of ``flow/scan_stitch.tcl`` now runs after the chains are
stitched, before ORFS writes ``3_3_place_gp.odb``. The ``gpl.odb`` that failed was written
before that line was added.

We ran ``make tile-gpl TILE_THREADS=6`` (the thread count of CI) and then ``make tile-place
tile-abstract TILE_THREADS=6``, because a new ``gpl.odb`` makes the placement and the tile views
stale. The RTL was that of ``tile_place_3`` (19:35 UTC).

==========================  ==============  ==============
Figure                      tile_place_3    tile_place_4
==========================  ==============  ==============
Unconnected supply pins     8,374           0
Setup WNS                   -0.100 ns       -0.100 ns
Setup TNS                   -0.917 ns       -0.917 ns
Failing endpoints           18              18
Hold WNS (ideal clock)      0.223 ns        0.223 ns
Overflow at global place    0.193           0.193
==========================  ==============  ==============

The placement at 6 threads gave the same timing as at 8. The checks of ``make tile-gpl``
printed ``CHECK PASS supplies, macros, endpoints``, and the floorplan check of CI passed 17 of 17
on the new ``gpl.odb`` (``supplies: 0 supply pins off their supply net``). To see the supply
check fail, we disconnected ``input5640/VDD`` in a copy of ``gpl.odb``, and it stopped with
``CHECK FAIL supply pin input5640/VDD is not connected``.

The tile's signoff early run on ``gpl.odb`` was not repeated.
