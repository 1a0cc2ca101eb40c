# Synthesis of one level

set top $env(SYNTH_TOP)
set out $env(SYNTH_OUT)
set_thread_count $env(SYNTH_THREADS)

# Read the cell libraries, the SRAM copy last
foreach library $env(SYNTH_LIBS) {
    read_liberty $library
}
set_dont_use $env(SYNTH_DONT_USE)

# Name the sources, with the hardened partition left as a box at the top
set options [list -top $top]
foreach module $env(SYNTH_BLACKBOX) {
    lappend options -blackbox $module
}
foreach parameter $env(SYNTH_PARAMETERS) {
    lappend options -parameter $parameter
}
read_rtl {*}$options {*}$env(SYNTH_RTL)

# Keep every register of the RTL, with its own polarity, so that the
# netlist pairs with the RTL register by register.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Read the constraints
foreach constraints $env(SYNTH_SDC) {
    read_sdc -read_dir /opt/signoff $constraints
}

# Keep every clock gate of the wrapper, also one whose enable is constant
set clock_gates [get_cells -hierarchical *u_icg]
puts "synth: keeping [llength $clock_gates] clock gates"
if {[llength $clock_gates]} {
    set_dont_touch $clock_gates
}

# Build
synthesize -stages $out/stages

# Write the netlist and reports
write_netlist $out/synth.v
report_cell_usage > $out/cells.rpt
report_results > $out/results.rpt
report_estimate > $out/estimate.rpt
report_checks -path_count 20 > $out/paths.rpt
report_self_check > $out/self_check.rpt
puts "synth: wrote $out/synth.v"
