# Partition abstract and timing views

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/../backend.tcl

# Load one corner only, or the view would take clock-to-output from the slowest corner
set corner $::env(VIEW_CORNER)
define_corners $corner
read_corner_libs $corner $corner
read_db $build_dir/final.odb

# Write the abstract once, from the slow-corner session
if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $build_dir/partition.lef
  puts "views: wrote $build_dir/partition.lef"
}

# Time the routed partition without the port drivers, which each arc would count again
set ::clock_tree_built 1
read_sdc $partition_view_sdc
set_propagated_clock [all_clocks]
# The flow's extraction, or the sign-off run's of this corner where the build names its folder
if {[info exists ::env(VIEW_SPEF_DIR)] && $::env(VIEW_SPEF_DIR) ne ""} {
  read_spef $::env(VIEW_SPEF_DIR)/[string toupper $corner].spef
  puts "views: read the extraction $::env(VIEW_SPEF_DIR)/[string toupper $corner].spef"
} else {
  read_spef $build_dir/final.spef
}
set mean [report_clock_arrivals $corner]

# Note the mean latency and sink count, from which the top sizes its input hold
set handle [open $build_dir/partition_$corner.latency w]
puts $handle [format "%.1f %d" $mean [dict size [clock_arrivals $corner]]]
close $handle
write_timing_model -library_name partition_$corner $build_dir/partition_$corner.lib
puts "views: wrote $build_dir/partition_$corner.lib"
