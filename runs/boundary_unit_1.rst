boundary_unit alone at the slow corner
======================================

The design review asked for the boundary unit to be synthesised alone and timed at the slow
corner before the rest of the tile (finding R6). We ran ``make boundary-synth`` on the version
of ``rtl/boundary_unit.sv`` whose SHA-256 begins ``4e14a66c`` (17:10 UTC on 24 December). The
unit is mapped at slow_1p08V_125C and timed on the netlist, with no wire load, at 8.5 ns with
0.255 ns of setup uncertainty and 5% derates. Its ports get 1 ns outside the unit each way,
because they face the register file's operand flops and write muxes.

Result
------

==================  ==========
Figure              Value
==================  ==========
Cells with buffers  10,433
ABC buffers         744
Flops               600
Area                123,361 um2
Setup WNS           -0.975 ns
Setup TNS           -7.827 ns
Failing endpoints   17
Hold WNS            0.227 ns
==================  ==========

Every failing path ends on the registers of the unit's two products::

   -0.975 cycle[3]_reg/Q       product_a[38]_reg/D  62 levels, 78 cells
   -0.867 update_soon_reg/Q    product_b[34]_reg/D  55 levels, 67 cells

The worst path starts at the one-hot cycle register, which selects the operands of the
multiplier (``a_operand_a``, ``a_operand_b``). The selection takes about 1.1 ns (buf_16, nor2_2,
inv_2, buf_8, nor2_2, buf_8, a21oi_2, nand3_1, and2_2, buf_8, buf_16), and the 20 x 20
multiplier takes the rest, mostly xnor2 and xor2 stages of 0.18 to 0.26 ns and a carry chain of
nand2 stages of 0.07 to 0.09 ns. The path arrives at 9.0 ns against 8.0 ns required. The
``product_b`` paths start at ``update_soon`` and have the same shape.

Diagnosis
---------

Each product is taken in one stage from operands that are selected in the same cycle. The
arithmetic notes require two stages for a product of 16 to 20 bits, and a selection in front of
it only adds to that. Registering the selected operands (or splitting each product into two
stages) takes the selection off the multiplier's cycle. Placement adds wire delay, so the unit
needs positive slack here, not zero.

Not checked
-----------

* This is netlist timing without parasitics, so the placed figures will be worse.
* The first run of the day (version ``0c2fa41e``) failed by 0.569 ns on the squares of x and on
  the products at stage 10, with 28,661 cells. The RTL was rewritten in between.
* The file changed again at 17:12 UTC, after this run.
