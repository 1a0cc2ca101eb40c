# Partition placement

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/../common.tcl
# The build's settings for the stage, the released ones by default
source [settings_file $flow_dir]

read_db $build_dir/1_floorplan.odb
set block [ord::get_db_block]
set die [$block getDieArea]
set partition [[ord::get_db] findMaster $partition_master]
set partition_width [ord::dbu_to_microns [$partition getWidth]]
set partition_height [ord::dbu_to_microns [$partition getHeight]]
set die_width [ord::dbu_to_microns [$die dx]]
set die_height [ord::dbu_to_microns [$die dy]]

# Share the width between four columns and their channels, and the height between two rows and the spine
set row_height [ord::dbu_to_microns [[find_site $site_name] getHeight]]
set grid_x [site_track_step [find_site $site_name] M5]
set column_step [snap_up [expr {$partition_width + $channel_width}] $grid_x]
set edge_x [snap_up [expr {($die_width - 3 * $column_step - $partition_width) / 2}] $grid_x]
set edge_y [snap_up $edge_channel $row_height]
set north_y [expr {$die_height - $edge_y - $partition_height}]
set north_y [expr {$row_height * floor($north_y / $row_height + 1e-9)}]

# Place the partitions: north row R0 and south row MX, so that every pin edge faces the spine
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $partition_master} {
    lappend partitions [list [regsub -all {[^0-9]} [$inst getName] ""] $inst]
  }
}
if {[llength $partitions] != 8} {
  stop "expected eight $partition_master, found [llength $partitions]"
}
foreach entry [lsort -integer -index 0 $partitions] {
  lassign $entry index inst
  set column [expr {$index % 4}]
  set x [expr {$edge_x + $column * $column_step}]
  if {$index < 4} {
    place_macro -macro_name [$inst getName] -location [list $x $north_y] -orientation R0
  } else {
    place_macro -macro_name [$inst getName] -location [list $x $edge_y] -orientation MX
  }
  $inst setPlacementStatus FIRM
  puts [format "macros: [$inst getName] at %.3f %.3f um, [$inst getOrient]" $x [ord::dbu_to_microns [lindex [$inst getLocation] 1]]]
}

# Stop on a channel wider than the limit
set widest [expr {max($edge_x, $column_step - $partition_width, $die_width - $edge_x - 3 * $column_step - $partition_width, $edge_y, $die_height - $north_y - $partition_height)}]
if {$widest > $channel_limit} {
  stop "a channel of $widest um is over the limit of $channel_limit um"
}
puts [format "macros: widest channel %.2f um" $widest]

# Cut rows with a halo around each partition and place taps and end caps
tapcell \
  -distance $tap_distance \
  -tapcell_master $tap_master \
  -endcap_master $tap_master \
  -halo_width_x $partition_halo \
  -halo_width_y $partition_halo

save_stage 2_macros
