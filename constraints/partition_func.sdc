# Partition functional mode

# Hold scan off in functional use
set_case_analysis 0 [get_ports {scan_en scan_mode}]

# Core period in ps: the configuration's mode variable CORE_PERIOD_PS where it
# sets one (the 1.1 GHz grade, 909), else release 1.0's 1000
if {[info exists ::env(CORE_PERIOD_PS)]} {
    set clk_period $::env(CORE_PERIOD_PS)
} else {
    set clk_period 1000
}

# Every port is registered inside, so the partition keeps a window of the cycle
# from pin to register, 200 ps unless the configuration's mode variable
# PARTITION_INPUT_PS sets another, and 250 ps from register to pin, after the
# 30 ps of setup uncertainty. The top's spine gets the rest, which covers its 40
# to 80 um of wire to the partition pins: 770 and 720 ps at 1000 ps; at 909 ps
# the grade keeps 220 ps in, so 659 and 629 ps (the plan's budgets of the grade).
if {[info exists ::env(PARTITION_INPUT_PS)]} {
    set input_window $::env(PARTITION_INPUT_PS)
} else {
    set input_window 200
}
set input_delay [expr {$clk_period - 30 - $input_window}]
set output_delay [expr {$clk_period - 30 - 250}]

source [file join [file dirname [info script]] partition.sdc]
