# Resolver functional mode

# Hold scan off in functional use
set_case_analysis 0 [get_ports {scan_en scan_mode}]

# Periods and port budgets
set clk_period 1000
set pclk_period 5000
set triangle_delay 400
set visibility_delay 450
set pass_through_delay 550
set clk_port_delay 500
set apb_delay 2500
set pclk_port_delay 2500

source [file join [file dirname [info script]] resolver.sdc]
