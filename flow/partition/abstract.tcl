# Partition abstract and timing view

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/../common.tcl
# The build's settings for the stage, the released ones by default
source [settings_file $flow_dir]

read_kit_libs
read_db $build_dir/9_placed.odb
set view_dir $::env(VIEW_DIR)
file mkdir $view_dir

# Block every layer that the partition uses, so that the top routes only over it on M7
write_abstract_lef -bloat_occupied_layers $view_dir/partition.lef
puts "abstract: wrote $view_dir/partition.lef"

# Write a slow-corner view from placement parasitics so that the top can be timed early.
# It reads the functional constraints without the port drivers, which each arc would count again.
read_sdc $partition_view_sdc
source $kit_dir/setRC.tcl
estimate_parasitics -placement
write_timing_model -library_name partition_ss $view_dir/partition_ss.lib
puts "abstract: wrote $view_dir/partition_ss.lib"
