# Top global route and repair

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/backend.tcl

guard_sdc_queries
open_top $::env(STAGE_IN)
set_routing_layers -signal $route_signal_layers -clock $clock_layers
set_dont_use $dont_use

# Route on the gcell grid, stopping on any overflow. The partitions' abstracts block M1 to M6,
# so only M7 crosses them.
set_global_routing_layer_adjustment $route_signal_layers $route_layer_adjustment

# Stop on any gcell edge whose wires outnumber its tracks. The report gives each edge's capacity
# less the held-back share, rounded down, and an edge that only dips into that share still has
# free tracks.
proc check_overflow {report} {
  set over 0
  set reserve 0
  if {[file exists $report]} {
    foreach {-> capacity usage} [regexp -all -inline {capacity:(\d+) usage:(\d+)} [read [open $report]]] {
      if {$usage > floor(($capacity + 1) / (1.0 - $::route_layer_adjustment) - 1e-6)} {
        incr over
      } else {
        incr reserve
      }
    }
  }
  if {$over > 0} {
    stop "global route overflows on $over gcell edges, see $report"
  }
  puts "route: no overflow, $reserve gcell edges use held-back tracks"
}
set congestion $build_dir/congestion.rpt
global_route -congestion_report_file $congestion -verbose
check_overflow $congestion

# Repair on global-route parasitics, then route the changed nets again
estimate_parasitics -global_routing
report_figures global_route_before_repair
global_route -start_incremental

# Even out the tree again on the routes, which run 30 to 50 ps slower than the estimate of the tree
unset_dont_use [get_lib_cells $clock_buffers]
run_hook clock_tree
set_dont_use [get_lib_cells $clock_buffers]
estimate_parasitics -global_routing
repair_limits
repair_timing -setup -setup_margin $setup_margin
repair_hold $hold_margin
pad_edge_rows
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $congestion
check_overflow $congestion
check_supplies

estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $build_dir/global_route_timing.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded >> $build_dir/global_route_timing.rpt
report_top_clock ss
report_top_clock ff
report_cells global_route
report_figures global_route

# Stop unless the clocked paths are close enough for detailed routing to be worth its time.
# The asynchronous reset inputs are bounded by max delays that wiring no longer changes, so
# they are reported above and left out of this gate.
set worst_setup 1e9
foreach group {clk pclk} {
  foreach path [find_timing_paths -path_delay max -path_group $group -group_path_count 1] {
    set worst_setup [expr {min($worst_setup, [get_property $path slack])}]
  }
}
puts [format "route: worst clocked setup slack %.1f ps" $worst_setup]
if {$worst_setup < -$route_setup_limit || [sta::worst_slack -min] < -$route_hold_limit} {
  stop "timing is too far off for detailed routing, see $build_dir/global_route_timing.rpt"
}

write_guides $build_dir/route.guide
save_stage $::env(STAGE_OUT)
