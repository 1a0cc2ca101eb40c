# Routed ECO

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/backend.tcl

guard_sdc_queries
open_corners $::env(STAGE_IN)
set_routing_layers -signal $route_signal_layers -clock $clock_layers
set_dont_use $dont_use

# Time the routed layout on extracted parasitics
proc extract_routed {} {
  set spef $::build_dir/eco.spef
  extract_parasitics -ext_model_file $::kit_dir/rcx_patterns.rules
  write_spef $spef

  # Read the constraints again behind the parasitics, so that the port budgets take their
  # reference register from the extracted tree, as sign-off does
  foreach pass {1 2} {
    read_spef -corner ss $spef
    read_spef -corner ff $spef
    if {$pass == 1} {
      read_constraints
      ask_sram_hold
      ask_transition
    }
  }
}

# Ask the SRAM inputs for more hold than the constraints do. Sign-off's extraction read hold at
# these inputs up to 2.8 ps worse than the flow's, where the SRAM asks 50 ps of hold at FF. Every
# reading of the constraints drops this again.
proc ask_sram_hold {} {
  if {![info exists ::sram_hold_guard]} {
    return
  }
  set pins {}
  foreach cell [get_cells -hierarchical * -filter "ref_name == $::sram_master"] {
    foreach pin [get_pins -of_objects $cell] {
      if {[get_property $pin lib_pin_name] in $::sram_clock_pins} {
        lappend pins $pin
      }
    }
  }
  set_clock_uncertainty -hold [expr {$::sram_hold_uncertainty + $::sram_hold_guard}] $pins
  puts "eco: SRAM clock pins ask [expr {$::sram_hold_uncertainty + $::sram_hold_guard}] ps of hold uncertainty"
}
# Bound every net's slew below the libraries' limit where the settings ask it (the grade's), so
# that repair leaves room for sign-off's extraction, which read slew up to 2% higher than the
# flow's. Every reading of the constraints drops this again.
proc ask_transition {} {
  if {[info exists ::eco_max_transition]} {
    set_max_transition $::eco_max_transition [current_design]
    puts "eco: every net asks at most $::eco_max_transition ps of slew"
  }
}

extract_routed
report_figures eco_before
report_clock_arrivals ss
report_clock_arrivals ff

# Move the registers of small stray leaves onto a nearer leaf, then resize buffers on the
# earliest and latest branches, and route the changed clock nets again from scratch. Each
# pass is judged on fresh extraction, because moved pins have no parasitics until routed.
set count 0
set clock_eco_passes 5
for {set pass 1} {$pass <= $clock_eco_passes && [clock_skew] > $clock_skew_limit} {incr pass} {
  global_route -start_incremental
  set touched [move_stray_leaves [expr {$clock_skew_limit / 2.0}] 4]
  set resized [size_for_skew 8]

  # Keep every other cell where it stands while the resized buffers are legalized
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $resized} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  foreach buffer $resized {
    foreach iterm [$buffer getITerms] {
      if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
        lappend touched [[$iterm getNet] getName]
      }
    }
  }
  foreach name [lsort -unique $touched] {
    set net [[ord::get_db_block] findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  if {[llength $touched] == 0} {
    break
  }
  detailed_route -output_drc $build_dir/eco_drc.rpt -bottom_routing_layer [lindex [split $route_signal_layers -] 0] \
    -top_routing_layer [lindex [split $route_signal_layers -] 1] -verbose 1
  detailed_route -check_only -output_drc $build_dir/eco_drc.rpt
  set count [count_markers $build_dir/eco_drc.rpt]
  puts "eco: clock pass $pass left $count markers"
  extract_routed
  report_clock_arrivals ss
  report_clock_arrivals ff
}
report_figures eco_clock

proc limit_violations {} {
  set limits $::build_dir/eco_limits.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $limits
  set handle [open $limits]
  set lines [llength [regexp -all -inline {VIOLATED} [read $handle]]]
  close $handle
  puts "eco: $lines slew, capacitance or fanout violations"
  return $lines
}

# Repair what is left, then route only the touched nets, in rounds while either margin is short.
# Hold repair sizes cells down where setup has slack, which can take setup under its margin again.
set round 0
while {[sta::worst_slack -max] < $eco_setup_margin || [sta::worst_slack -min] < $eco_hold_margin
    || [limit_violations] > 0} {
  incr round
  if {$round > $eco_rounds} {
    puts "eco: margins still short after $eco_rounds rounds"
    break
  }
  puts "eco: repair round $round"
  global_route -start_incremental
  repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
  repair_timing -setup -setup_margin $eco_setup_margin
  repair_hold $eco_hold_margin
  if {[info exists hold_mend_cell]} {
    mend_hold $eco_hold_margin $hold_mend_cell $hold_mend_setup_room 3
  }
  detailed_placement
  check_placement -verbose
  global_route -end_incremental
  detailed_route -output_drc $build_dir/eco_drc.rpt -bottom_routing_layer [lindex [split $route_signal_layers -] 0] \
    -top_routing_layer [lindex [split $route_signal_layers -] 1] -verbose 1
  detailed_route -check_only -output_drc $build_dir/eco_drc.rpt
  set count [count_markers $build_dir/eco_drc.rpt]
  puts "eco: $count markers left after the repair"
  extract_routed
  report_figures eco_round_$round
}
if {$round == 0} {
  puts "eco: nothing to repair"
}

# Swap each hold cell on a path short of the setup margin at SS for the next faster one of the
# settings' list, while every end behind it keeps the hold margin at FF, and return the nets of
# the swapped cells. Hold repair before extraction put up to 105 ps of delay cells on input paths
# of the derivative partition that were later short of setup with 15 ps of hold to spare, and
# repair may not size the cells that it bars.
proc trim_hold_cells {setup_margin hold_margin order} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set swapped {}
  foreach path [find_timing_paths -path_delay max -scene ss -group_path_count 1000 -endpoint_path_count 1 \
      -slack_max $setup_margin] {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      set cell [get_property $pin instance]
      if {$cell eq "" || [get_property $pin direction] ne "output"} {
        continue
      }
      set inst [$block findInst [get_full_name $cell]]
      set master [[$inst getMaster] getName]
      set index [lsearch -exact $order $master]
      if {$inst in $swapped || $index < 0 || $index == [llength $order] - 1} {
        continue
      }
      $inst swapMaster [$db findMaster [lindex $order [expr {$index + 1}]]]
      set hold [get_property [lindex [find_timing_paths -path_delay min -scene ff -through $pin] 0] slack]
      if {$hold eq "" || $hold < $hold_margin} {
        $inst swapMaster [$db findMaster $master]
        continue
      }
      lappend swapped $inst
    }
  }
  # Legalize the swapped cells, a faster one may be wider, with every other cell held in place
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $swapped} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  set nets {}
  foreach inst $swapped {
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
        lappend nets [[$iterm getNet] getName]
      }
    }
  }
  puts "eco: [llength $swapped] hold cells swapped for faster ones on paths short of setup"
  return [lsort -unique $nets]
}

if {[info exists eco_trim_hold_cells]} {
  for {set pass 1} {$pass <= 3 && [sta::worst_slack -max] < $eco_setup_margin} {incr pass} {
    set touched [trim_hold_cells $eco_setup_margin $eco_hold_margin $eco_trim_hold_cells]
    if {[llength $touched] == 0} {
      break
    }
    global_route -start_incremental
    foreach name $touched {
      set net [[ord::get_db_block] findNet $name]
      if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    global_route -end_incremental
    detailed_route -output_drc $build_dir/eco_drc.rpt -bottom_routing_layer [lindex [split $route_signal_layers -] 0] \
      -top_routing_layer [lindex [split $route_signal_layers -] 1] -verbose 1
    detailed_route -check_only -output_drc $build_dir/eco_drc.rpt
    set count [count_markers $build_dir/eco_drc.rpt]
    puts "eco: $count markers left after trim pass $pass"
    extract_routed
    report_figures eco_trim_$pass
  }
}

# Where the settings name mode ports (the grade's), repair slew, capacitance and fanout on their
# nets too. Functional timing holds these ports constant and reads no slew on their nets, but
# sign-off holds the limits on every net: R21 failed 11 pins of the scan enable's tree at 325.5 ps.
if {[info exists eco_mode_ports]} {
  global_route -start_incremental
  unset_case_analysis [get_ports $eco_mode_ports]
  repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
  detailed_placement
  check_placement -verbose
  global_route -end_incremental
  detailed_route -output_drc $build_dir/eco_drc.rpt -bottom_routing_layer [lindex [split $route_signal_layers -] 0] \
    -top_routing_layer [lindex [split $route_signal_layers -] 1] -verbose 1
  detailed_route -check_only -output_drc $build_dir/eco_drc.rpt
  set count [count_markers $build_dir/eco_drc.rpt]
  puts "eco: $count markers left after the mode nets' repair"
  unset_case_analysis [get_ports $eco_mode_ports]
  puts "eco: [limit_violations] slew, capacitance or fanout violations with the mode ports free"
  extract_routed
  report_figures eco_mode_nets
}

# Register clock pins whose slew at SS is over a limit
proc slow_clock_sinks {limit} {
  set slow {}
  foreach pin [all_registers -clock_pins] {
    if {[string match *u_sram/* [get_full_name $pin]]} {
      continue
    }
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    if {$slew > $limit} {
      lappend slow [list $pin $slew]
    }
  }
  return $slow
}

# Put each register whose clock pin sees more slew than the limit on the nearest other leaf of
# the same branch (the same parent net, so the same clock gate), and return the nets touched
proc move_slow_sinks {limit} {
  set block [ord::get_db_block]
  set touched {}
  foreach entry [slow_clock_sinks $limit] {
    lassign $entry pin slew
    set iterm [sta::sta_to_db_pin $pin]
    set net [$iterm getNet]
    set leaf [[$net getFirstOutput] getInst]
    set parent [[$leaf findITerm A] getNet]
    lassign [$iterm getAvgXY] found x y
    set best ""
    set best_distance 1e12
    foreach sink [$parent getITerms] {
      set sibling [$sink getInst]
      if {$sibling eq $leaf || ![$sink isInputSignal] || ![string match BUF* [[$sibling getMaster] getName]]} {
        continue
      }
      lassign [[$sibling findITerm Y] getAvgXY] found sibling_x sibling_y
      set distance [expr {abs($sibling_x - $x) + abs($sibling_y - $y)}]
      if {$distance < $best_distance} {
        set best_distance $distance
        set best [[$sibling findITerm Y] getNet]
      }
    }
    if {$best eq ""} {
      puts [format "clock: %s at %.1f ps slew has no other leaf on its branch" [get_full_name $pin] $slew]
      continue
    }
    $iterm disconnect
    $iterm connect $best
    puts [format "clock: %s at %.1f ps slew moved from %s to %s, %.1f um away" [get_full_name $pin] $slew \
      [$net getName] [$best getName] [ord::dbu_to_microns $best_distance]]
    lappend touched [$net getName] [$best getName]
  }
  return [lsort -unique $touched]
}

# Where the settings bound the slew at register clock pins, mend the pins over it on the routed
# layout: a register that repair moved far from its leaf goes onto a nearer leaf of its branch
if {[info exists clock_sink_slew_limit]} {
  set touched [move_slow_sinks $clock_sink_slew_limit]
  if {[llength $touched] > 0} {
    global_route -start_incremental
    foreach name $touched {
      set net [[ord::get_db_block] findNet $name]
      if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    global_route -end_incremental
    detailed_route -output_drc $build_dir/eco_drc.rpt -bottom_routing_layer [lindex [split $route_signal_layers -] 0] \
      -top_routing_layer [lindex [split $route_signal_layers -] 1] -verbose 1
    detailed_route -check_only -output_drc $build_dir/eco_drc.rpt
    set count [count_markers $build_dir/eco_drc.rpt]
    puts "eco: $count markers left after the clock pins were moved"
    extract_routed
    report_figures eco_clock_slew
  }
  set left [slow_clock_sinks $clock_sink_slew_limit]
  puts "eco: [llength $left] register clock pins over $clock_sink_slew_limit ps of slew at SS"
}

report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $build_dir/eco_timing.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded >> $build_dir/eco_timing.rpt
report_clock_arrivals ss
report_clock_arrivals ff
report_figures eco
save_stage $::env(STAGE_OUT)
if {$count > 0} {
  stop "$count routing markers are left after the repair"
}
