# Partition floorplan

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/../common.tcl
# The build's settings for the stage, the released ones by default
source [settings_file $flow_dir]

# Read the netlist and its constraints
read_kit_lefs
read_kit_libs
read_verilog $::env(NETLIST)
link_design partition
guard_sdc_queries
read_constraints
check_constraints

# Sum cell and SRAM area from the netlist
set block [ord::get_db_block]
set cell_area 0.0
set sram_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master getName] eq $sram_master} {
    set sram_area [expr {$sram_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
puts [format "floorplan: cells %.1f um2, SRAMs %.1f um2" $cell_area $sram_area]

# Size the core for the starting utilization, or take a released core size where the settings
# give one ({width height} in um), so that a grade keeps the outline that the chip places
set site [find_site $site_name]
set row_height [ord::dbu_to_microns [$site getHeight]]
set site_width [ord::dbu_to_microns [$site getWidth]]
set width_step [site_track_step $site M5]
if {[info exists core_size] && [llength $core_size] == 2} {
  lassign $core_size core_width core_height
  if {abs($core_height / $row_height - round($core_height / $row_height)) > 1e-6
      || abs($core_width / $width_step - round($core_width / $width_step)) > 1e-6} {
    stop "core_size $core_size is not on whole rows and steps of $width_step um"
  }
} else {
  set core_area [expr {($cell_area + $sram_area) / $core_utilization}]
  set rows [expr {2 * round(sqrt($core_area / $aspect_ratio) / $row_height / 2)}]
  set core_height [expr {$rows * $row_height}]

  # Keep the width on a whole number of sites and M5 tracks, so that rows and pins line up
  set core_width [expr {$width_step * round($core_area / $core_height / $width_step)}]
}
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
set utilization [expr {($cell_area + $sram_area) / ($core_width * $core_height)}]
puts [format "floorplan: core %.3f x %.3f um, die %.3f x %.3f um, utilization %.1f%%" \
  $core_width $core_height $die_width $die_height [expr {100 * $utilization}]]

initialize_floorplan \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]] \
  -site $site_name
source $kit_dir/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

save_stage 1_floorplan
