# Partition pins

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/../common.tcl
# The build's settings for the stage, the released ones by default
source [settings_file $flow_dir]

read_db $build_dir/2_macros.odb
set block [ord::get_db_block]
set die [$block getDieArea]

# Where the settings name a released pin map, put every signal pin where that map has it
if {[info exists pin_map_file]} {
  source [file join $flow_dir $pin_map_file]
  set listed {}
  foreach entry $pin_places {
    lassign $entry name layer x y width height
    place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $width $height]
    lappend listed $name
  }
  set ports [lmap bterm [$block getBTerms] {expr {[$bterm getSigType] in {POWER GROUND} ? [continue] : [$bterm getName]}}]
  set unlisted [lmap name $ports {expr {$name in $listed ? [continue] : $name}}]
  set unknown [lmap name $listed {expr {$name in $ports ? [continue] : $name}}]
  if {[llength $unlisted] > 0 || [llength $unknown] > 0} {
    stop "the pin map $pin_map_file leaves out [llength $unlisted] ports ([lrange $unlisted 0 4]) and names\
      [llength $unknown] that the netlist lacks ([lrange $unknown 0 4])"
  }
  puts "pins: [llength $listed] pins placed from $pin_map_file"
} else {
  # Put the clock pin on the first M5 track at or past the middle of the south edge
  set layer [[ord::get_db_tech] findLayer $pin_layer]
  set pitch [$layer getPitch]
  set grid [$block findTrackGrid $layer]
  set offset [lindex [$grid getGridX] 0]
  set middle [expr {([$die xMin] + [$die xMax]) / 2}]
  set clock_x [expr {$offset + (($middle - $offset + $pitch - 1) / $pitch) * $pitch}]
  place_pin -pin_name clk -layer $pin_layer -location [list [ord::dbu_to_microns $clock_x] 0] -force_to_die_boundary

  # Spread the other signal pins over a span of the south edge centred on the clock pin
  set names {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getName] ne "clk"} {
      lappend names [$bterm getName]
    }
}
set half_span [expr {([llength $names] / 2 + 1) * $pin_spacing_tracks * $pitch}]
set span_x0 [ord::dbu_to_microns [expr {$clock_x - $half_span}]]
set span_x1 [ord::dbu_to_microns [expr {$clock_x + $half_span}]]
puts [format "pins: %d signal pins over %.2f to %.2f um, clock at %.3f um" \
  [expr {[llength $names] + 1}] $span_x0 $span_x1 [ord::dbu_to_microns $clock_x]]
set_io_pin_constraint -pin_names $names -region $pin_edge:$span_x0-$span_x1
place_pins -hor_layers M4 -ver_layers $pin_layer -min_distance $pin_spacing_tracks -min_distance_in_tracks \
  -exclude left:* -exclude right:* -exclude top:*
}

# Stop on any signal pin off the south edge or off its layer
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] ne $pin_layer || [$box yMin] != [$die yMin]} {
        stop "pin [$bterm getName] is not on the south edge on $pin_layer"
      }
    }
  }
}

save_stage 3_pins
