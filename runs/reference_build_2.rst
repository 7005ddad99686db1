Reference build of release 1.2, second attempt (ref14)
======================================================

ref14 builds the design that release 1.2 is to ship: the clock power work of ref12 (sized
tile tree, the top's trunk), the gated RTL as mended in 8d4aded, and three later changes.
The corner turn keeps chirps in a ring of 256 bin pairs (f48709e), sign-off's shift mode
leaves scan_en free at both levels (4e98a56), and the top is synthesized with the RTL's
register names (e0ae202, 0bcb0fa). Its record (runs/signoff.csv) and the tile's views under
handoff/ are what the release run is compared with, so it was made as the release run will
be: a fresh clone of main with an empty build/, the Makefile's thread counts, and
``make signoff SIGNOFF_FLAGS=--record`` (the release bars off, the record written, not
compared). It is not a release run, because two faults found on the way were mended in the
same folder, and each time the run went on from its stamps.

Timeline
--------

=========  ==============================================================================
Time       Event
=========  ==============================================================================
02:28      first start at f48709e, stopped at 02:58: the top's synthesis had kept
           chain_exit's queue under flat indices (below)
02:59      fresh clone and empty build/ at 0bcb0fa; the tile through routing by about
           03:50, then its ECO, the top's synthesis, floorplan and placement beside it
04:20      (about) the tile's sign-off (3 threads) and the top's clock stage
04:46      the tile's sign-off failed port_buffers on scan_in[0] and scan_in[4]; the run was
           stopped and went on at fcbe399, whose tile ECO buffers them
04:48      the tile's ECO again, then its views and sign-off; the top from its clock stage
           (05:12), global route (05:16), detailed route (05:18) and ECO (05:37)
06:01      the tile's sign-off ended (tile_signoff_14)
=========  ==============================================================================

The machine was not quiet. Mutant, bench and CI runs of the project ran beside the first
two hours at low priority, so the times are not the release run's.

Faults found
------------

- Top synthesis kept flat indices on bins_queue_q although SYNTH_RTL_NAMES was set. The
  array shapes are read from ``dump m:*``, which prints no module header where a single
  module holds every memory, and at the top only chain_exit has one. Its shape was filed
  under an empty module name and never applied. flow/synth.tcl now reads them with ``dump
  -m`` (0bcb0fa). The tile's shapes are read as before, and its netlist did not change.
- The tile's sign-off failed ``port_buffers: 2 ports meet logic with no buffer or pad
  between: scan_in[0], scan_in[4]``. Stitching joins each chain's first flop to its scan_in
  port, and only the ports on which hold repair had put a delay cell came out buffered. The
  tile's ECO now buffers such an input beside its first load, as it did for outputs
  (fcbe399).
- The tile's sign-off then failed structure on the same two ports (``undriven:
  port_buffer_scan_in_0_.A``, ``drivers: ... scan_in[0]``). The port had been moved to the
  new net, and the written netlist gave the port's name to the net on the buffer's far side.
  The ECO now swaps the two nets' names after its last detailed route (9f35d74), which
  leaves the routed tile as it is. That was tried on this build's tile, whose netlist then
  joins each port to its buffer. This build's tile is not rebuilt for it, so its own
  structure check and the tile's scan shift stay failed here.

Rotation tile (tile_signoff_14)
-------------------------------

SIGNOFF FAIL, 27 passed; failed: structure (above) and rebuilt (handoff/ still holds
release 1.1.1's views, as expected). Shift mode now times scan_en, and its hold equals
func's at every corner.

==================================  ====================  ====================
Figure (sign-off)                   ref12                 ref14
                                    (tile_signoff_13)     (tile_signoff_14)
==================================  ====================  ====================
Setup at slow, func                 +0.0769 ns            +0.1156 ns
Setup at slow, shift                not read              +15.678 ns
Hold at fast, func and shift        +0.0572 ns            +0.0492 ns
Power on the workload, typical      35.49 mW              35.49 mW
of it, clock power                  7.80 mW               7.73 mW
Clock-pin slew                      103 ps                87 ps
Register mean arrival, slow /       1.603 / 1.003 /       1.518 / 0.947 /
typical / fast                      0.665 ns              0.626 ns
Cell area                           763,766 µm²           764,136 µm²
Synthesized cells                   32,067                31,960
Mutants, whole / control draw       23 of 30 (failed)     86.7% / 90%
==================================  ====================  ====================

The flow's last reading, +0.116 ns of setup and +0.053 ns of hold after the ECO, agrees
with sign-off's within 0.004 ns. The tile's views give an insertion delay of 1.152 to
1.599 ns at slow, 0.725 to 1.004 ns at typical and 0.488 to 0.669 ns at fast.

Top (top_signoff_11)
--------------------

SIGNOFF FAIL, 29 passed; failed: levels, because the tile's own run failed. The rtl check
passed 7 of 7 with chain_exit's queue named per word and no retimed entry, and slack
passed in both modes with scan_en free in shift.

==================================  ====================  ====================
Figure (sign-off)                   ref12                 ref14
                                    (top_signoff_10)      (top_signoff_11)
==================================  ====================  ====================
Setup at slow, func                 +0.1218 ns            +0.1268 ns
Setup at slow, shift                not read              +8.264 ns
Hold at fast, func and shift        +0.0926 ns            +0.0998 ns
Block power on the workload         172.04 mW             172.62 mW
of it, the top's clock              10.31 mW              11.00 mW
clk mean arrival, slow / typical    2.551 / 1.680 /       2.541 / 1.672 /
/ fast                              1.173 ns              1.167 ns
Clock slew                          90.8 ps               89.9 ps
Port skew at slow                   0.273 ns              0.329 ns
Cell area                           517,180 µm²           561,900 µm²
Synthesized cells                   12,464                13,750
Workload chirp_cycles               2,328 of 2,560        2,076 of 2,560
==================================  ====================  ====================

The top's cells grew by about 1,300 and 45,000 µm² with the corner turn's descriptor queue
(eight entries of 64 bits behind their own clock gates) and the unflattened names. The flow
read +0.065 ns of setup and +0.100 ns of hold after its ECO's three rounds, against
sign-off's +0.127 and +0.100 ns.

Not run
-------

The own checks (scan shift, four-state, flat timing, register file, power by unit and the
strict antenna checks) were still running when this record was written. Of those that had
ended, four-state's bad input passed, and flat timing on the joined netlists stopped on the
tile's netlist fault (``flat_timing: 8 inputs without a driver, first
u_tile0/port_buffer_scan_in_0_/A``), so its bad-input run failed too
(``the boundary net without its tile half was not refused``, since the join case stopped
on that error first). The tile's scan shift is expected to fail on chains 0 and 4 for the
same fault.
