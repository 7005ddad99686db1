whitener placed in the placement view
=====================================

We synthesised the top again from the RTL of 20:46 UTC, in which the chain entry takes its weight
product in two stages and the factor store captures the raw macro word in one register beside
``A_DOUT``. The netlist has 11,575 standard cells (4,171 flops, 40 clock gates, no buffers),
seven SRAMs and four tiles. We placed it with ``make top-place`` at 8 threads on the floorplan of
``top_place_1.rst``, against the tile views written from ``tile_place_4``.

Placement view
--------------

The placement steps (global placement, ``repair_design``, detailed placement and setup repair)
now time the top in a view of their own, ``flow/whitener/place_view.tcl``, which the flow adds
to the func SDC before each step. The clock tree and routing steps never read it, because ORFS
hands them the SDC of the floorplan. The view makes two changes:

* ``scan_en`` gets ``set_max_delay 24.25`` from the port. It is constant in capture and is only
  timed in shift, where the port keeps 20 ns of the 40 ns period. The flow's input delay of
  4.25 ns counts in the arrival, so the net keeps those 20 ns. Hold stays as the SDC gives it.
* The seven SRAM clock pins get a latency of -0.7 ns, the advance of the macro clocks that the
  tree will build. With ideal clocks this times the read paths and the macro input hold as
  they will be after the tree.

The view fails when it does not find exactly seven ``A_CLK`` pins. We saw it fail on the tile
netlist (``0 SRAM clock pins found, 7 expected``).

Result
------

Both runs are timed at the slow corner with placement parasitics, 5% derates, 0.255 ns setup
uncertainty and ideal clocks. The second column uses the placement view.

==========================  ==============  ==============
Figure                      top_place_1     top_place_2
==========================  ==============  ==============
Setup WNS                   -1.820 ns       -0.199 ns
Setup TNS                   -176.4 ns       -0.320 ns
Failing endpoints           479             2
Hold WNS (ideal clock)      -0.698 ns       -0.007 ns
Overflow at global place    0.191           0.195
Design area                 6,703,718 um2   6,708,771 um2
Placement check             pass            pass
==========================  ==============  ==============

The paths of ``top_place_1`` moved as follows:

* Weight product of the chain entry: -1.08 ns before. The two stages now meet with +0.066 ns
  (``stage1_kind_q`` to ``partial_low_i_q[22]``, 21 levels).
* Factor store read: -1.07 ns before. The capture register meets with +0.229 ns
  (``u_fs.u_macro/A_DOUT[1]`` to ``fs_capture_q[1]``, 6.79 ns clock to output, a ``buf_8`` and
  0.98 ns of wire).
* ``scan_en``: -1.82 ns before. The net now has 776 buffers in 12 levels, at most 8 loads on
  every net. The latest load sees it 12.76 ns after the clock (4.25 ns of it outside), which
  leaves 9.27 ns at the tiles' ``scan_en`` pins in the shift budget.
* Macro input hold: -0.698 ns before, -0.007 ns now at ``u_fs.u_macro/A_DIN[8]``.

Worst paths
-----------

Only two endpoints fail. Both are the chirp counter of the stream output, which increments when
the last beat is accepted::

   -0.199 m_axis_tready  chirp_count[15]_reg/D   18 levels, 20 cells
   -0.121 m_axis_tready  chirp_count[14]_reg/D   17 levels, 20 cells
   +0.042 u_factor_store.prep_lambda_q[1]_reg/Q  u_chain_entry.slot_ready_q[2]_reg/D  11 levels, 15 cells

The counter path starts 4.25 ns into the cycle (the Doppler stream's input budget) and then
runs through a ``nand3`` and a ripple of 13 ``and2`` stages of 0.17 to 0.19 ns each. Synthesis
folded ``done`` (``m_axis_tvalid && m_axis_tready && m_axis_tlast`` in ``stream_out.sv``) into
the carry chain of ``chirp_count + 1``. It should be fixed in the RTL, for example by counting on
the registered ``done_q[0]``, which delays the register by one cycle. The third path crosses
from the factor store to the chain entry through two long wires (``buf_1`` 0.79 ns, ``buf_2``
0.86 ns). It started at -0.595 ns and was repaired. The full list with stage delays is in
``build/whitener/place_timing.rpt``.

Repair inserted 32 buffers. The 31 that stood in series were named for removal (the tool
reported 32 removed), and the rest was repaired without buffering, which left 2 failing
endpoints instead of 3.

Not done
--------

* Timed with the flow's SDC alone, the same placement has -6.48 ns on ``scan_en`` (tile 0's
  ``scan_en`` pin) and -0.707 ns of hold. The clock tree step reads that SDC, so it
  must get the same ``scan_en`` exception before it runs, or its repair will work on ``scan_en``.
* The macro hold of -0.007 ns is left to hold repair after the clock tree.
* The ``scan_en`` tree is deeper than it needs to be (12 levels, ``buf_1`` stages of up to
  1.47 ns). It meets the shift budget with 9 ns to spare, so it was not rebuilt.
* No clock tree, routing or sign-off run was made.
