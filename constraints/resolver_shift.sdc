# Resolver scan shift

# Hold the chains in shift, with the resets forced off and every clock gate open
set_case_analysis 1 [get_ports {scan_en scan_mode}]

# Periods and port budgets, every port at half its clock
set clk_period 10000
set pclk_period 10000
set triangle_delay 5000
set visibility_delay 5000
set pass_through_delay 5000
set clk_port_delay 5000
set apb_delay 5000
set pclk_port_delay 5000

source [file join [file dirname [info script]] resolver.sdc]
