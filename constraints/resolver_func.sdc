# Resolver functional mode

# Hold scan off in functional use
set_case_analysis 0 [get_ports {scan_en scan_mode}]

# Core period in ps: the configuration's mode variable CORE_PERIOD_PS where it
# sets one (the 1.1 GHz grade, 909), else release 1.0's 1000
if {[info exists ::env(CORE_PERIOD_PS)]} {
    set clk_period $::env(CORE_PERIOD_PS)
} else {
    set clk_period 1000
}

# Periods and port budgets. The neighbours' delays are absolute and stay at any
# core period; the core's reset and scan ports take half of it.
set pclk_period 5000
set triangle_delay 400
set visibility_delay 450
set pass_through_delay 550
set clk_port_delay [expr {$clk_period / 2.0}]
set apb_delay 2500
set pclk_port_delay 2500

source [file join [file dirname [info script]] resolver.sdc]
