# SCAN ENABLE
# scan_en is constant in capture, and sign-off times it in shift mode, where
# both clocks run at 40 ns and the port keeps 20 ns of it. The limit holds the
# net to those 20 ns, because the 4.25 ns input delay of the flow's SDC counts
# in its arrival. Hold is left to the SDC, so the shift paths keep their hold
# checks, and repair_design still buffers the net to a fanout of 8.
set_max_delay 24.25 -from [get_ports scan_en]

# MACRO CLOCKS
# The clock tree will reach the seven SRAMs about 0.7 ns ahead of their flops,
# which covers the hold of the macro inputs. With ideal clocks the advance is
# set on the clock pins, so that the read paths and the input hold are timed
# as the tree will build them.
set macro_clocks [get_pins */A_CLK]
if {[llength $macro_clocks] != 7} {
  error "place_view.tcl: [llength $macro_clocks] SRAM clock pins found, 7 expected"
}
set_clock_latency -0.7 $macro_clocks
