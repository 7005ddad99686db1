# CLOCK
set clk_period 8.5
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 0.255 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# ON-CHIP VARIATION
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# PORTS
# The unit's inputs leave the register file's operand flops and its outputs
# enter the register file's write muxes, so 1 ns is left outside each way.
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs -no_clocks]
set_load 0.01 [all_outputs]
set_input_delay 1.0 -clock clk [all_inputs -no_clocks]
set_output_delay 1.0 -clock clk [all_outputs]
