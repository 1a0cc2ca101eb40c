# Top abstract and timing views

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/backend.tcl

# Load one corner only, or the view would take clock-to-output from the slowest corner
set corner $::env(VIEW_CORNER)
set view_dir $::env(VIEW_DIR)
file mkdir $view_dir
define_corners $corner
read_corner_libs $corner $corner
read_db $build_dir/final.odb

# Write the abstract once, from the slow-corner session
if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/resolver.lef
  puts "views: wrote $view_dir/resolver.lef"
}

# Read the functional constraints with the port drivers left out. The view would count the
# driver of the clock port into every arc, and the chip gives each port its own driver.
rename set_driving_cell set_driving_cell_skipped
proc set_driving_cell {args} {}
set ::clock_tree_built 1
read_constraints
rename set_driving_cell {}
rename set_driving_cell_skipped set_driving_cell
set_propagated_clock [all_clocks]
read_spef $build_dir/final.spef
report_top_clock $corner

# Write the model, in which each partition stands as its own view of this corner
write_timing_model -library_name resolver_$corner $view_dir/resolver_$corner.lib
puts "views: wrote $view_dir/resolver_$corner.lib"
