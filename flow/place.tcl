# Placement and repair

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/common.tcl
source $::env(SETTINGS)

guard_sdc_queries
open_stage $::env(STAGE_IN)
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use

# Buffer the ports that the level's settings name, so that no port meets logic directly
if {[info exists port_buffers]} {
  buffer_ports {*}$port_buffers
}

# Repair slew, capacitance and fanout on placement parasitics
estimate_parasitics -placement
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
detailed_placement

# Repair setup, then legalize again
estimate_parasitics -placement
repair_timing -setup
detailed_placement
optimize_mirroring
check_placement -verbose
check_supplies

# Report timing at the slow corner
estimate_parasitics -placement
set report $build_dir/placed_timing.rpt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $report
report_checks -path_delay min -group_path_count 5 >> $report
report_worst_slack -max -digits 1
report_wns -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_design_area

# Report the threshold mix, which limits SLVT to a share of the cells
array set flavours {R 0 L 0 SL 0}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE" && [regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> flavour]} {
    incr flavours($flavour)
  }
}
set total [expr {$flavours(R) + $flavours(L) + $flavours(SL)}]
puts [format "cells: %d, RVT %.1f%%, LVT %.1f%%, SLVT %.1f%%" $total \
  [expr {100.0 * $flavours(R) / $total}] [expr {100.0 * $flavours(L) / $total}] [expr {100.0 * $flavours(SL) / $total}]]

save_stage $::env(STAGE_OUT)
