# Top detailed route

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/backend.tcl

guard_sdc_queries
open_top $::env(STAGE_IN)
set_routing_layers -signal $route_signal_layers -clock $clock_layers
set top_layer [lindex [split $route_signal_layers -] 1]

# Take the guides from the global route's file where the database has lost them
set guides 0
foreach net [[ord::get_db_block] getNets] {
  if {[llength [$net getGuides]] > 0} {
    set guides 1
    break
  }
}
if {!$guides} {
  read_guides $build_dir/route.guide
  puts "route: read the guides from $build_dir/route.guide"
}

# Route on the tracks
# Signal wires stay off M1, which holds the cells' pins. Wires that the router drew there lay a few
# nm off the pins and widened M1 around the cells' V0 cuts, which the DRC deck forbids.
set markers $build_dir/route_drc.rpt
detailed_route -output_drc $markers -bottom_routing_layer [lindex [split $route_signal_layers -] 0] -top_routing_layer $top_layer -verbose 1

set count [count_route_markers $markers]
puts "route: $count markers left, see $markers"

# ASAP7 has no antenna rules, so this check reports nothing, but it must run clean
set antennas [check_antennas -report_file $build_dir/antennas.rpt]
puts "route: $antennas antenna violations"

save_stage $::env(STAGE_OUT)
if {$count > 0} {
  stop "$count routing markers are left"
}
