# Partition settings of the 1.1 GHz grade: release 1.1's, and what the grade changes

source [file join [file dirname [file normalize [info script]]] settings.tcl]

# The grade's core period, which the constraints read from CORE_PERIOD_PS; the build exports it
# to every stage of the grade, and these settings stop a stage that runs without it
set core_period_ps 909
if {![info exists ::env(CORE_PERIOD_PS)] || $::env(CORE_PERIOD_PS) != $core_period_ps} {
  error "settings_1100mhz: CORE_PERIOD_PS must be $core_period_ps for the 1.1 GHz grade"
}

# Release 1.1's core, so that the die (122.472 x 82.080 um) and the pin map stay where the chip
# places them, whatever the grade's synthesis gives
set core_size {121.392 81.000}

# Repair may take SLVT where a path needs it. Synthesis already may; the project's threshold
# check holds the share within 32% of the cells.
set dont_use [lsearch -all -inline -not -exact $dont_use *_ASAP7_75t_SL]

# Repair may size the scan flops too. With them barred, a setup register of the partition drove
# its far loads through an x1 output at 217 ps on global-route wires, and repair reached -112.0 ps
# there; with them free, -33.8 ps.
set dont_use [lsearch -all -inline -not -exact $dont_use SDF*]
