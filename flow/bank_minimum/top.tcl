# Top against the ECO partition

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/../resolver/backend.tcl

set eco_dir $::env(ECO_DIR)

# Time release 1.1's routed top with the ECO partition's views, on its own extraction
guard_sdc_queries
open_top $::env(STAGE_IN)
set_routing_layers -signal $route_signal_layers -clock $clock_layers
set_dont_use $dont_use
foreach pass {1 2} {
  read_spef -corner ss $build_dir/$::env(STAGE_IN).spef
  read_spef -corner ff $build_dir/$::env(STAGE_IN).spef
  if {$pass == 1} {
    read_constraints
  }
}
report_figures eco_views
report_top_clock ss
report_top_clock ff
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $eco_dir/views_timing.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded >> $eco_dir/views_timing.rpt

# Change the top only where the new views make it miss: setup, or hold under the margin that
# release 1.1's top ECO kept
set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
puts [format "eco: with the ECO partition's views the top has setup %.1f ps and hold %.1f ps" $setup $hold]
if {$setup < 0 || $hold < $eco_hold_margin} {
  puts "eco: the views need a timing ECO of the top"
  global_route -start_incremental
  repair_timing -setup -setup_margin $setup_margin -skip_cell_moves
  repair_hold $eco_hold_margin
  detailed_placement
  check_placement -verbose
  global_route -end_incremental
  detailed_route -output_drc $eco_dir/eco_drc.rpt -bottom_routing_layer [lindex [split $route_signal_layers -] 0] \
    -top_routing_layer [lindex [split $route_signal_layers -] 1] -verbose 1
  set count [count_route_markers $eco_dir/eco_drc.rpt]
  puts "eco: $count markers left after the top's timing ECO"
  if {$count > 0} {
    stop "$count routing markers are left after the top's timing ECO"
  }
  time_extracted $eco_dir/final.spef
  report_figures eco_top
} else {
  puts "eco: the views need no change of the top"
  file copy -force $build_dir/$::env(STAGE_IN).spef $eco_dir/final.spef
}

report_cells final
write_db $eco_dir/final.odb
write_def $eco_dir/final.def
