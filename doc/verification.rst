=======================================
Cholet-QRD leakage whitener: own checks
=======================================

Sign-off judges both levels with the machine's signoff command. The checks below cover
what it does not judge, and make signoff runs them after it on the final netlists. Each
has a bad-input target that must see it fail.

============================  ==========================================  ============================
Check                         Target                                      Bad input
============================  ==========================================  ============================
Scan shift, tile and top      make scan-shift-tile, make scan-shift-top   make scan-shift-bad-input
Four-state reset              make four-state                             make four-state-bad-input
Flat timing                   make flat-timing                            make flat-timing-bad-input
Register file report          make regfile-report                         make regfile-report-bad-input
============================  ==========================================  ============================


Scan shift
==========

We check the chains of each level on its final netlist in two steps. The first traces
every chain from its scan_in port through the SCD pin and Q of each scan flop to its
scan_out port, through any buffers, delay cells and inverters the flow added, and counts
the inverters. The second shifts a pseudo-random stream through all chains at once in
Verilator and compares each scan_out with what entered. The top's netlist instantiates
rotation_tile by name, so its check reads the tile's netlist too.

The bench holds test_mode, scan_en and both resets high and drives clk and cfg_clk from
one 40 ns clock, as the chip bypasses its divider in test mode. A level fails when:

- a chain does not reach its own scan_out, or a Q reaches two scan inputs or none
- a chain has more than 1,000 flops or ends on a synchronizer's first stage (u_reset_*stage*0*)
- a chain holds flops of two clocks, or a clock does not trace back to clk or cfg_clk
- a scan flop is on no chain, or a flop or latch other than a clock gate has no scan input
- a scan_out does not show every bit exactly L shifts after it entered, with L the traced
  length and the bit inverted for an odd number of inverters (at least 64 bits a chain)

The stitching keeps every clock on chains of its own, so no chain needs a lockup latch.
Verilator builds the kit's Verilog cell models, but their flops never capture there, so
the cells are taken from the kit's typical Liberty and the bench adds its own model of
sg13g2_slgcp_1. The SRAM uses the kit's functional model.

make scan-shift-bad-input cuts a link in a copy of the tile, which the trace must reject,
and ties one flop's SCE low, which the shift must reject.


Four-state reset
================

An Icarus run of the top starts with every input unknown except the clocks and the
resets. Both resets fall together and are released after their minimum low times. Valid
and ready inputs then go idle and data inputs stay unknown. From the end of the sequence,
every clk edge for 400 cycles must show these outputs known: s_axis_tready,
m_axis_tvalid, m_axis_tlast, irq, s_axil_awready, wready, bvalid, arready, rvalid, bresp,
rresp and scan_out. m_axis_tdata and s_axil_rdata may be unknown unless their valid is
high. A read of STATUS must return known data.

Icarus 13 does not accept several constructs of the RTL, so the synthesis front end
writes the elaborated design as plain Verilog for the run. Its if and case become
multiplexers, which are more pessimistic about an unknown select than RTL simulation.

The first run failed on m_axis_tlast, which had no reset and stayed unknown until the
first output beat. It now resets with m_axis_tvalid, and the run passes (800 clk edges,
STATUS reads 0x100 while the factor store initializes). make four-state-bad-input sets
one AXI4-Lite register unknown, and separately skips cfg_rst_n, and needs the check to
fail on both.
