# SRAM placement and keep-outs

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/../common.tcl
# The build's settings for the stage, the released ones by default
source [settings_file $flow_dir]

read_db $build_dir/1_floorplan.odb
set block [ord::get_db_block]
set core [$block getCoreArea]

# Find the SRAMs and order them by bank
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram_master} {
    lappend srams [list [regsub -all {[^0-9]} [$inst getName] ""] $inst]
  }
}
if {[llength $srams] != 4} {
  stop "expected four $sram_master, found [llength $srams]"
}
set srams [lmap entry [lsort -integer -index 0 $srams] {lindex $entry 1}]

# Each pair sits on the border between its two banks' columns, pin edges facing outward
set master [[lindex $srams 0] getMaster]
set sram_width [$master getWidth]
set sram_height [$master getHeight]
set column_width [expr {[$core dx] / 4}]
set site_dbu [[find_site $site_name] getWidth]
set m4_pitch [[[ord::get_db_tech] findLayer M4] getPitch]

# Find the centre of the pin column from the SRAM's first signal pin
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] eq "SIGNAL"} {
    set pin_box [[lindex [$mterm getMPins] 0] getBBox]
    break
  }
}
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set m5 [[ord::get_db_tech] findLayer M5]
set m5_pitch [$m5 getPitch]
set m5_offset [lindex [[$block findTrackGrid $m5] getGridX] 0]

proc track_gap {x} {
  set step [expr {($x - $::m5_offset) % $::m5_pitch}]
  return [expr {min($step, $::m5_pitch - $step)}]
}

# Snap the SRAMs down onto the M4 track grid, so that their pins sit on tracks
set sram_y [expr {(([$core yMax] - $sram_height) / $m4_pitch) * $m4_pitch}]
foreach pair {0 1} {
  set nominal [expr {[$core xMin] + (2 * $pair + 1) * $column_width}]
  set nominal [expr {($nominal / $site_dbu) * $site_dbu}]

  # Move the border by a few sites so that both pin columns lie on M5 tracks. A pin column
  # 16 nm off its track left the router 150 spacing markers against the SRAM's obstruction.
  set border $nominal
  set best_gap 1e9
  for {set step -8} {$step <= 8} {incr step} {
    set candidate [expr {$nominal + $step * $site_dbu}]
    set gap [expr {max([track_gap [expr {$candidate - $sram_width + $pin_x}]], [track_gap [expr {$candidate + $sram_width - $pin_x}]])}]
    if {$gap < $best_gap || ($gap == $best_gap && abs($candidate - $nominal) < abs($border - $nominal))} {
      set best_gap $gap
      set border $candidate
    }
  }
  puts [format "macros: pin columns %.3f um off the M5 tracks" [ord::dbu_to_microns $best_gap]]
  set left [lindex $srams [expr {2 * $pair}]]
  set right [lindex $srams [expr {2 * $pair + 1}]]
  $left setOrient R0
  $left setLocation [expr {$border - $sram_width}] $sram_y
  $left setPlacementStatus FIRM
  $right setOrient MY
  $right setLocation $border $sram_y
  $right setPlacementStatus FIRM
  puts [format "macros: [$left getName] R0 and [$right getName] MY back to back at x %.3f um" [ord::dbu_to_microns $border]]
}

# Size the hold-buffer zone on each pin edge from the SRAM's inputs
set inputs 0
foreach mterm [$master getMTerms] {
  if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] in {SIGNAL CLOCK}} {
    incr inputs
  }
}
set buffer [[ord::get_db] findMaster $hold_buffer_master]
set buffer_area [expr {[$buffer getWidth] * double([$buffer getHeight])}]
set zone_width [expr {$inputs * $hold_buffers_per_input * $buffer_area / $sram_height / $hold_zone_fill}]
set zone_width [expr {int(ceil($zone_width / $site_dbu)) * $site_dbu}]
set halo [ord::microns_to_dbu $sram_halo]
puts [format "macros: %d inputs a SRAM, hold-buffer zone %.3f um wide" $inputs [ord::dbu_to_microns $zone_width]]

# Keep cells off a halo around each SRAM. The zone beyond the pin edge is a soft blockage, which
# global placement leaves empty and later hold repair may fill, because the end caps beside the
# halo must stay legal.
foreach inst $srams {
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] - $halo}]
  set x1 [expr {[$box xMax] + $halo}]
  set y0 [expr {[$box yMin] - $halo}]
  set hard [odb::dbBlockage_create $block $x0 $y0 $x1 [$core yMax]]
  if {[$inst getOrient] eq "R0"} {
    set zone [odb::dbBlockage_create $block [expr {$x0 - $zone_width}] $y0 $x0 [$core yMax]]
  } else {
    set zone [odb::dbBlockage_create $block $x1 $y0 [expr {$x1 + $zone_width}] [$core yMax]]
  }
  $zone setSoft
}

# Keep M5 off each SRAM's pin column. The pins lie 24 nm from the SRAM's M4 supply bars, so a
# via dropped onto a pin from M5 touches a bar, and the router must reach the pins on M4 instead.
set margin [expr {$m5_pitch / 2}]
foreach inst $srams {
  set box [$inst getBBox]
  if {[$inst getOrient] eq "R0"} {
    set x0 [expr {[$box xMin] + [$pin_box xMin] - $margin}]
    set x1 [expr {[$box xMin] + [$pin_box xMax] + $margin}]
  } else {
    set x0 [expr {[$box xMax] - [$pin_box xMax] - $margin}]
    set x1 [expr {[$box xMax] - [$pin_box xMin] + $margin}]
  }
  odb::dbObstruction_create $block $m5 $x0 [$box yMin] $x1 [$box yMax]
}

# Stop on an SRAM that is off the core, off the grid or overlapping
foreach inst $srams {
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] || [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
    stop "[$inst getName] lies outside the core"
  }
  if {[$box yMin] % $m4_pitch != 0} {
    stop "[$inst getName] is off the M4 track grid"
  }
  foreach other $srams {
    set near [$other getBBox]
    if {$other ne $inst && [$box xMin] < [$near xMax] && [$near xMin] < [$box xMax] && [$box yMin] < [$near yMax] && [$near yMin] < [$box yMax]} {
      stop "[$inst getName] overlaps [$other getName]"
    }
  }
}

save_stage 2_macros
