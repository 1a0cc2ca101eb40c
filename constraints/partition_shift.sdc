# Partition scan shift

# Hold the chains in shift, with the reset forced off and every clock gate open
set_case_analysis 1 [get_ports {scan_en scan_mode}]

# Period and port budgets, every port at half the clock
set clk_period 10000
set input_delay 5000
set output_delay 5000

source [file join [file dirname [info script]] partition.sdc]
