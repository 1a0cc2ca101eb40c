# Top floorplan

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/../common.tcl
# The build's settings for the stage, the released ones by default
source [settings_file $flow_dir]

# Read the netlist with the partition's abstract and view
read_kit_lefs
read_kit_libs
read_verilog $::env(NETLIST)
link_design resolver
guard_sdc_queries
read_constraints
check_constraints

# Size the die from the partition: four columns with channels, two rows around the spine
set db [ord::get_db]
set partition [$db findMaster $partition_master]
set partition_width [ord::dbu_to_microns [$partition getWidth]]
set partition_height [ord::dbu_to_microns [$partition getHeight]]
set site [find_site $site_name]
set row_height [ord::dbu_to_microns [$site getHeight]]
set grid_x [site_track_step $site M5]
set column_step [snap_up [expr {$partition_width + $channel_width}] $grid_x]
set edge_x [snap_up $edge_channel $grid_x]
set edge_y [snap_up $edge_channel $row_height]
set spine [snap_up $spine_height [expr {2 * $row_height}]]
set die_width [expr {2 * $edge_x + 3 * $column_step + $partition_width}]
set die_width [snap_up $die_width $grid_x]
set south_top [snap_up [expr {$edge_y + $partition_height}] $row_height]
set north_y [expr {$south_top + $spine}]
set die_height [snap_up [expr {$north_y + $partition_height + $edge_y}] [expr {2 * $row_height}]]
puts [format "floorplan: partition %.3f x %.3f um, die %.3f x %.3f um, spine %.2f um" \
  $partition_width $partition_height $die_width $die_height $spine]

initialize_floorplan \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]] \
  -site $site_name
source $kit_dir/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

save_stage 1_floorplan
