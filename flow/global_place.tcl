# Global placement

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/common.tcl
source $::env(SETTINGS)

guard_sdc_queries
open_stage $::env(STAGE_IN)
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use

# Aim the density a margin above the utilization after the scan swap
set block [ord::get_db_block]
set core [$block getCoreArea]
set fixed_area 0.0
set movable_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight]}]
  if {[$inst isFixed] || [$master isBlock]} {
    set fixed_area [expr {$fixed_area + $area}]
  } else {
    set movable_area [expr {$movable_area + $area}]
  }
}
set free_area [expr {double([$core dx]) * [$core dy] - $fixed_area}]
set density [expr {$movable_area / $free_area + $place_density_margin}]
puts [format "place: movable cells fill %.1f%% of the free core, density aim %.2f" \
  [expr {100 * $movable_area / $free_area}] $density]

global_placement {*}$global_place_options -density $density

# Cells are not on rows yet, so judge the grid as at the floorplan
check_supplies -floorplanning

save_stage $::env(STAGE_OUT)
