# Partition constraints

source /opt/signoff/sdc.tcl

# Clock
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM Liberty is a typical view only, so its delays carry 10% instead of 5%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# Loads
set_load 5 [all_outputs]

# Inputs may change right at the clock edge, so the partition repairs hold
# at its own pins, where it has room, and the spine needs no hold buffers there.
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max $input_delay [all_inputs -no_clocks]
set_input_delay {*}$outside -min 0 [all_inputs -no_clocks]
set_output_delay {*}$outside -max $output_delay [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
