# Global route and repair

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/backend.tcl

guard_sdc_queries
open_corners $::env(STAGE_IN)
set_routing_layers -signal $route_signal_layers -clock $clock_layers
set_dont_use $dont_use

# Route on the gcell grid, stopping on any overflow
set_global_routing_layer_adjustment $route_signal_layers $route_layer_adjustment
set congestion $build_dir/congestion.rpt
global_route -congestion_report_file $congestion -verbose
puts "route: no overflow, congestion report in $congestion"

# Even out the tree again on global-route parasitics, and size the SRAM branches to them.
# These price the tree's wires higher than extraction does, so the routed ECO has the last word.
estimate_parasitics -global_routing
report_clock_arrivals ss
report_clock_arrivals ff
global_route -start_incremental
run_hook clock_tree
balance_sram_clocks
detailed_placement
global_route -end_incremental -congestion_report_file $congestion
estimate_parasitics -global_routing
report_clock_arrivals ss
report_clock_arrivals ff

# Repair on global-route parasitics, then route the changed nets again
report_figures global_route_before_repair
global_route -start_incremental
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
repair_timing -setup -setup_margin $setup_margin
set before_hold [instance_names]
repair_hold $hold_margin
report_hold_buffers $before_hold global_route
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $congestion
check_supplies

# Stop unless timing is close enough for detailed routing to be worth its time
estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $build_dir/global_route_timing.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded >> $build_dir/global_route_timing.rpt
report_clock_arrivals ss
report_clock_arrivals ff
report_figures global_route
if {[sta::worst_slack -max] < -$route_setup_limit || [sta::worst_slack -min] < -$route_hold_limit} {
  stop "timing is too far off for detailed routing, see $build_dir/global_route_timing.rpt"
}

write_guides $build_dir/route.guide
save_stage $::env(STAGE_OUT)
