# Top pins and pass-through flops

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/../common.tcl
# The build's settings for the stage, the released ones by default
source [settings_file $flow_dir]
source $flow_dir/straps.tcl

read_db $build_dir/2_macros.odb
set db [ord::get_db]
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]

proc ports_matching {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set base [regsub {\[.*} [$bterm getName] ""]
    foreach pattern $patterns {
      if {[string match $pattern $base]} {
        lappend names [$bterm getName]
        break
      }
    }
  }
  return $names
}

# Follow a net through buffers and inverters to the flop that it feeds
proc next_flop {net} {
  for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
    set next NULL
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[regexp {^(DFF|SDF)} $master] && $pin eq "D"} {
        return $inst
      }
      if {[regexp {^(BUF|INV|HB)} $master] && $pin eq "A"} {
        set next [[$inst findITerm Y] getNet]
      }
    }
    set net $next
  }
  return NULL
}

# Choose one M7 track for each pass-through bit, spread over the core and clear of the M7 straps
set north [lsort -dictionary [ports_matching $north_pins]]
set layer [[ord::get_db_tech] findLayer $bus_pin_layer]
set pitch [$layer getPitch]
set offset [lindex [[$block findTrackGrid $layer] getGridX] 0]
set straps [m7_strap_spans]
set clearance [expr {2 * $pitch}]
set tracks {}
set margin [ord::microns_to_dbu $bus_edge_margin]
for {set x [expr {$offset + (([$core xMin] + $margin - $offset) / $pitch) * $pitch}]} {$x < [$core xMax] - $margin} {incr x $pitch} {
  set clear 1
  foreach span $straps {
    lassign $span net left right
    if {$x > $left - $clearance && $x < $right + $clearance} {
      set clear 0
      break
    }
  }
  if {$clear} {
    lappend tracks $x
  }
}
if {[llength $tracks] < [llength $north]} {
  stop "[llength $tracks] free M7 tracks for [llength $north] pass-through bits"
}
set spacing [expr {double([llength $tracks]) / [llength $north]}]

# Place each bit's north pin, south pin and both flops on its track, the flops in the spine rows
# beside the partition pin edges, staggered over a few rows a stage
set middle [expr {([$die yMin] + [$die yMax]) / 2}]
set spine_top [$die yMax]
set spine_bottom [$die yMin]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $partition_master} {
    set box [$inst getBBox]
    if {[$box yMin] > $middle} {
      set spine_top [expr {min($spine_top, [$box yMin])}]
    } else {
      set spine_bottom [expr {max($spine_bottom, [$box yMax])}]
    }
  }
}
set row_height [[find_site $site_name] getHeight]
set halo [ord::microns_to_dbu $partition_halo]
set first_rows {}
set second_rows {}
for {set k 0} {$k < $pass_through_rows} {incr k} {
  lappend first_rows [expr {$spine_top - $halo - ($k + 2) * $row_height}]
  lappend second_rows [expr {$spine_bottom + $halo + ($k + 1) * $row_height}]
}
set site_width [[find_site $site_name] getWidth]

# Note the cells already in those rows, the taps and end caps, so that no flop lands on them
array set taken {}
foreach inst [$block getInsts] {
  set y [lindex [$inst getLocation] 1]
  if {$y in [concat $first_rows $second_rows] && ![[$inst getMaster] isBlock]} {
    lappend taken($y) [list [[$inst getBBox] xMin] [[$inst getBBox] xMax]]
  }
}
proc free_spot {y left width} {
  global taken site_width
  if {![info exists taken($y)]} {
    set taken($y) {}
  }
  set moved 1
  while {$moved} {
    set moved 0
    foreach span $taken($y) {
      lassign $span x0 x1
      if {$left < $x1 && $x0 < $left + $width} {
        set left [expr {$left + (($x1 - $left + $site_width - 1) / $site_width) * $site_width}]
        set moved 1
      }
    }
  }
  lappend taken($y) [list $left [expr {$left + $width}]]
  return $left
}

set placed 0
set shift 0
foreach name $north {
  set x [lindex $tracks [expr {int($placed * $spacing + $spacing / 2)}]]
  set south [string map {l2_north_ l2_south_} $name]
  set x_um [ord::dbu_to_microns $x]
  place_pin -pin_name $name -layer $bus_pin_layer -location [list $x_um [ord::dbu_to_microns [$die yMax]]] -force_to_die_boundary
  place_pin -pin_name $south -layer $bus_pin_layer -location [list $x_um 0] -force_to_die_boundary

  set first [next_flop [[$block findBTerm $name] getNet]]
  set second [expr {$first eq "NULL" ? "NULL" : [next_flop [[$first findITerm QN] getNet]]}]
  if {$second eq "NULL"} {
    stop "no two flop stages behind $name"
  }
  foreach flop [list $first $second] rows [list $first_rows $second_rows] {
    set y [lindex $rows [expr {$placed % $pass_through_rows}]]
    set row_orient [[lindex [lmap row [$block getRows] {expr {[lindex [$row getOrigin] 1] == $y ? $row : [continue]}}] 0] getOrient]
    set scan_width [[$db findMaster [regsub {^DFFHQNx([0-9])} [[$flop getMaster] getName] {SDFHx\1}]] getWidth]
    set left [expr {[$core xMin] + (($x - $scan_width / 2 - [$core xMin]) / $site_width) * $site_width}]
    set spot [free_spot $y $left $scan_width]
    set shift [expr {max($shift, $spot - $left)}]
    $flop setOrient $row_orient
    $flop setLocation $spot $y
    $flop setPlacementStatus FIRM
  }
  incr placed
}
set first_x [lindex $tracks [expr {int($spacing / 2)}]]
set last_x [lindex $tracks [expr {int(($placed - 1) * $spacing + $spacing / 2)}]]
puts [format "pins: %d pass-through bits on M7, %.3f um apart on average, flops at most %.3f um off their pins" \
  $placed [ord::dbu_to_microns [expr {($last_x - $first_x) / ($placed - 1)}]] [ord::dbu_to_microns $shift]]

# Put the other ports on the west and east edges where the released pin map has them, or spread
# them there where the settings name no such map
set west [ports_matching $west_pins]
set east [ports_matching $east_pins]
if {[info exists side_pin_file]} {
  source [file join [file dirname [file normalize [info script]]] $side_pin_file]
  set listed {}
  foreach entry $side_pin_places {
    lassign $entry name layer x y width height
    place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $width $height]
    lappend listed $name
  }
  # The map gives each shape's centre to 1 nm, so a 69 nm shape centred between two database
  # units lands 1 nm to one side, outside the die on the east edge: move such a shape back by
  # that 1 nm, onto the edge
  set die [$block getDieArea]
  set moved 0
  foreach name $listed {
    foreach bpin [[$block findBTerm $name] getBPins] {
      foreach box [$bpin getBoxes] {
        set dx [expr {max(0, [$die xMin] - [$box xMin]) - max(0, [$box xMax] - [$die xMax])}]
        set dy [expr {max(0, [$die yMin] - [$box yMin]) - max(0, [$box yMax] - [$die yMax])}]
        if {($dx == 0 && $dy == 0) || abs($dx) > 1 || abs($dy) > 1} {
          continue
        }
        set layer [$box getTechLayer]
        set corners [list [expr {[$box xMin] + $dx}] [expr {[$box yMin] + $dy}] \
          [expr {[$box xMax] + $dx}] [expr {[$box yMax] + $dy}]]
        odb::dbBox_destroy $box
        odb::dbBox_create $bpin $layer {*}$corners
        incr moved
      }
    }
  }
  puts "pins: $moved mapped pin shapes moved 1 nm back onto the die edge"
  set unlisted [lmap name [concat $west $east] {expr {$name in $listed ? [continue] : $name}}]
  set unknown [lmap name $listed {expr {$name in [concat $west $east] ? [continue] : $name}}]
  if {[llength $unlisted] > 0 || [llength $unknown] > 0} {
    stop "the pin map $side_pin_file leaves out [llength $unlisted] side ports ([lrange $unlisted 0 4]) and names\
      [llength $unknown] that the settings do not put on a side ([lrange $unknown 0 4])"
  }
  puts "pins: [llength $listed] side pins placed from $side_pin_file"
} else {
  # Where the settings ask for it, keep the side pins within the spine's span, clear of the
  # partitions' halos, where the logic that they meet stands
  set span *
  if {[info exists side_pins_in_spine] && $side_pins_in_spine} {
    set span [format "%.3f-%.3f" [ord::dbu_to_microns [expr {$spine_bottom + $halo}]] \
      [ord::dbu_to_microns [expr {$spine_top - $halo}]]]
  }
  set_io_pin_constraint -pin_names $west -region left:$span
  set_io_pin_constraint -pin_names $east -region right:$span
  place_pins -hor_layers $side_layers -ver_layers $bus_pin_layer -min_distance $pin_spacing_tracks -min_distance_in_tracks \
    -exclude top:* -exclude bottom:*
  puts "pins: side pins placed afresh over y $span um"
}
puts "pins: [llength $west] on the west edge, [llength $east] on the east edge"

# Stop on any signal pin that is not on its die edge: west and east pins on those edges, the
# pass-through pins on the north and south edges, every shape inside the die
set sides {}
foreach name $west { lappend sides $name west }
foreach name $east { lappend sides $name east }
foreach name $north { lappend sides $name north [string map {l2_north_ l2_south_} $name] south }
array set side_of $sides
# Every shape lies inside the die and meets its edge exactly
set tolerance 0
set off {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  if {![info exists side_of($name)]} {
    lappend off "$name (on no side)"
    continue
  }
  set boxes {}
  foreach bpin [$bterm getBPins] {
    lappend boxes {*}[$bpin getBoxes]
  }
  if {[llength $boxes] == 0} {
    lappend off "$name (not placed)"
    continue
  }
  foreach box $boxes {
    set inside [expr {[$box xMin] >= [$die xMin] - $tolerance && [$box xMax] <= [$die xMax] + $tolerance
      && [$box yMin] >= [$die yMin] - $tolerance && [$box yMax] <= [$die yMax] + $tolerance}]
    set edge [dict get {west xMin east xMax north yMax south yMin} $side_of($name)]
    if {!$inside || abs([$box $edge] - [$die $edge]) > $tolerance} {
      lappend off [format "%s (%s pin at %.3f %.3f um)" $name $side_of($name) \
        [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
      break
    }
  }
}
if {[llength $off] > 0} {
  stop "[llength $off] pins are not on their die edge of [ord::dbu_to_microns [$die dx]] x [ord::dbu_to_microns [$die dy]] um: [lrange $off 0 4]"
}
puts "pins: every signal pin lies on its die edge"

save_stage 3_pins
