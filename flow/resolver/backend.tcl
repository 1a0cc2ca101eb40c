# Top back-end helpers

source [file join [file dirname [file normalize [info script]]] .. backend.tcl]

# Read the cell views of one corner and the partition's view of the same corner
proc read_corner_libs {corner {scene ""}} {
  set process [dict get {ss SS tt TT ff FF} $corner]
  set option [expr {$scene eq "" ? {} : [list -corner $scene]}]
  foreach flavour {RVT LVT SLVT} {
    foreach lib [glob $::kit_dir/lib/NLDM/asap7sc7p5t_*_${flavour}_${process}_nldm_2*.lib*] {
      read_liberty {*}$option $lib
    }
  }
  foreach lib $::env(MACRO_LIBS_[string toupper $corner]) {
    read_liberty {*}$option $lib
  }
}


# Repair slew, capacitance and fanout, on the mode ports' nets too. Both modes hold these
# ports constant, so that timing passes over their nets, but the limits hold on every net.
proc repair_limits {} {
  unset_case_analysis [get_ports $::mode_ports]
  repair_design -slew_margin $::repair_slew_margin -cap_margin $::repair_cap_margin
  read_constraints
}

# Put a buffer between each signal port and the logic behind it, where no buffer or inverter
# stands yet
proc buffer_bare_ports {} {
  set block [ord::get_db_block]
  set buffers {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$bterm getName] in $::clock_ports} {
      continue
    }
    set bare 0
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {![string match BUF* [$master getName]] && ![string match INV* [$master getName]]} {
        set bare 1
      }
    }
    if {$bare} {
      set cell $::port_buffer
      if {[dict exists $::port_buffer_cells [$bterm getName]]} {
        set cell [dict get $::port_buffer_cells [$bterm getName]]
      }
      set buffer [insert_buffer -net [$net getName] -buffer_cell $cell -buffer_name port_buffer \
        -net_name port_net]
      lappend buffers [get_cells [get_name $buffer]]
    }
  }

  # Keep the buffers through repair, whose buffer removal takes them out again
  if {[llength $buffers] > 0} {
    set_dont_touch $buffers
  }
  puts "ports: put a buffer at [llength $buffers] ports"
}

proc open_top {name} {
  define_corners ss ff
  read_corner_libs ss ss
  read_corner_libs ff ff
  read_db $::build_dir/$name.odb
  set ::clock_tree_built 1
  read_constraints
  source $::kit_dir/setRC.tcl
  set_wire_rc -clock -layer $::clock_wire_layer
  run_hook repair
  puts "stage: opened $name at corners ss and ff"
}

# Clock arrival at one pin, midway between early and late
proc clock_pin_arrival {corner pin} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    stop "no clk arrival at [get_full_name $pin]"
  }
  return [expr {($early + $late) / 2.0}]
}

# Latency from the partition's clock pin to its earliest and latest sinks, as the view of one
# corner states it, at the clock slew that the tree aims at
proc partition_latency {corner} {
  set lib [lindex $::env(MACRO_LIBS_[string toupper $corner]) 0]
  set handle [open $lib]
  set lines [split [read $handle] "\n"]
  close $handle

  # Note each table template's first index, then the tables of both clock tree paths
  array set index {}
  set template ""
  set side ""
  foreach line $lines {
    if {[regexp {lu_table_template\((\w+)\)} $line -> template]} {
      continue
    }
    if {$template ne "" && [regexp {index_1\("([^"]+)"} $line -> values]} {
      set index($template) [split $values ,]
      set template ""
    }
    if {[regexp {timing_type\s*:\s*(min|max)_clock_tree_path} $line -> side]} {
      continue
    }
    if {$side ne "" && [regexp {cell_(rise|fall)\((\w+)\)} $line -> edge table]} {
      continue
    }
    if {$side ne "" && [regexp {values\("([^"]+)"} $line -> values]} {
      set point 0
      if {[info exists index($table)]} {
        foreach slew $index($table) {
          if {$slew > $::clock_pin_slew} {
            break
          }
          incr point
        }
        set point [expr {max(0, $point - 1)}]
      }
      lappend times($side) [lindex [split $values ,] $point]
      if {$edge eq "fall"} {
        set side ""
      }
    }
  }
  if {![info exists times(min)] || ![info exists times(max)]} {
    stop "no clock tree path in $lib"
  }
  return [list [tcl::mathfunc::min {*}$times(min)] [tcl::mathfunc::max {*}$times(max)]]
}

# Report the clock at each partition pin, with the partition's own latency added, and at the
# top's registers, so that skew across both levels shows
proc report_top_clock {corner} {
  lassign [partition_latency $corner] earliest latest
  set sinks {}
  foreach pin [get_pins -quiet u_partition*/clk] {
    set arrival [clock_pin_arrival $corner $pin]
    lappend sinks [expr {$arrival + $earliest}] [expr {$arrival + $latest}]
    puts [format "clock: %s %s pin %.1f, sinks %.1f to %.1f ps" $corner [get_full_name $pin] $arrival \
      [expr {$arrival + $earliest}] [expr {$arrival + $latest}]]
  }
  set registers {}
  dict for {pin time} [clock_arrivals $corner] {
    if {![string match u_partition*/clk $pin]} {
      lappend registers $time
    }
  }
  set registers [lsort -real $registers]
  set all [lsort -real [concat $registers $sinks]]
  puts [format "clock: %s top registers min %.1f mean %.1f max %.1f ps over %d" $corner [lindex $registers 0] \
    [expr {[tcl::mathop::+ {*}$registers] / [llength $registers]}] [lindex $registers end] [llength $registers]]
  puts [format "clock: %s both levels insertion max %.1f, skew %.1f ps, partition latency %.1f to %.1f ps" $corner \
    [lindex $all end] [expr {[lindex $all end] - [lindex $all 0]}] $earliest $latest]
}

# Check the routed layout afresh and count its markers from the report, because the check
# returns no count
proc count_route_markers {report} {
  file delete -force $report
  detailed_route -check_only -output_drc $report
  if {![file exists $report]} {
    stop "the routing check wrote no report"
  }
  return [llength [regexp -all -inline {violation type} [read [open $report]]]]
}

# Extract the routed layout and time it. The constraints are read again behind the parasitics,
# so that the port budgets take their reference register from the extracted tree, and the
# parasitics once more, so that the loads of the constraints are timed with them.
proc time_extracted {spef} {
  extract_parasitics -ext_model_file $::kit_dir/rcx_patterns.rules
  write_spef $spef
  foreach pass {1 2} {
    read_spef -corner ss $spef
    read_spef -corner ff $spef
    if {$pass == 1} {
      read_constraints
    }
  }
}

# Count the cells as sign-off does, without taps, fill and the partitions
proc report_cells {stage} {
  set count 0
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE"} {
      incr count
      set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    }
  }
  puts [format "cells: %s %d cells, %.1f um2" $stage $count $area]
}

# Stop on a signal net with no driver or with several. Port buffering once rewired renamed port
# nets into both, and into loops through them.
proc check_drivers {stage} {
  set faults {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    set drivers 0
    set loads 0
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        incr drivers
      } else {
        incr loads
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        incr drivers
      } elseif {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$drivers > 1 || ($drivers == 0 && $loads > 0)} {
      lappend faults "[$net getName] ($drivers drivers, $loads loads)"
    }
  }
  if {[llength $faults] > 0} {
    stop "$stage: [llength $faults] nets without exactly one driver: [lrange $faults 0 9]"
  }
  puts "check: $stage every signal net has one driver"
}

# Spread the cells of the edge rows. The north and south port buffers stand between the core's
# edge and the partitions, and legalisation packs them into the outermost two rows, whose rails
# then carry all their current while the rows between them and the partitions stay empty (R24:
# 1,024 cells in the two north rows, 0.1 uW in the ten below). Where the settings name
# edge_row_padding, each movable cell within edge_row_band um of the core's north or south edge
# keeps that many sites free at each side, so that legalisation moves some into the empty rows.
# Where they also name spine_row_band, so do the cells within that band of the partitions' inner
# edges, where the pass-through bits' repeaters pack the spine's outer rows; those keep
# spine_row_padding sites free at each side where the settings name it, else edge_row_padding.
# Without the settings nothing is padded.
proc pad_edge_rows {} {
  if {![info exists ::edge_row_padding]} {
    return
  }
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set band [ord::microns_to_dbu $::edge_row_band]

  # The spine's rows next to the partitions, where the settings name a band for them
  set spine_band 0
  if {[info exists ::spine_row_band]} {
    set spine_band [ord::microns_to_dbu $::spine_row_band]
    set south_top [$core yMin]
    set north_bottom [$core yMax]
    set middle [expr {([$core yMin] + [$core yMax]) / 2}]
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] eq $::partition_master} {
        set box [$inst getBBox]
        if {[$box yMax] < $middle} {
          set south_top [expr {max($south_top, [$box yMax])}]
        } else {
          set north_bottom [expr {min($north_bottom, [$box yMin])}]
        }
      }
    }
  }
  set cells {}
  set spine_cells {}
  set own_spine_padding [info exists ::spine_row_padding]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE" || [$inst isFixed]} {
      continue
    }
    set box [$inst getBBox]
    if {[$box yMax] > [$core yMax] - $band || [$box yMin] < [$core yMin] + $band} {
      lappend cells [sta::db_inst_to_sta $inst]
    } elseif {$spine_band > 0 && (([$box yMin] >= $south_top && [$box yMin] < $south_top + $spine_band) \
        || ([$box yMax] <= $north_bottom && [$box yMax] > $north_bottom - $spine_band))} {
      if {$own_spine_padding} {
        lappend spine_cells [sta::db_inst_to_sta $inst]
      } else {
        lappend cells [sta::db_inst_to_sta $inst]
      }
    }
  }
  if {[llength $cells] == 0} {
    stop "no cells within $::edge_row_band um of the core's north and south edges to pad"
  }
  set_placement_padding -instances $cells -left $::edge_row_padding -right $::edge_row_padding
  if {!$own_spine_padding} {
    puts "place: padded [llength $cells] cells of the edge rows and the spine's outer rows by $::edge_row_padding sites at each side"
    return
  }
  if {[llength $spine_cells] == 0} {
    stop "no cells within $::spine_row_band um of the partitions' inner edges to pad"
  }
  set_placement_padding -instances $spine_cells -left $::spine_row_padding -right $::spine_row_padding
  puts "place: padded [llength $cells] cells of the edge rows by $::edge_row_padding sites and [llength $spine_cells] of the spine's outer rows by $::spine_row_padding at each side"
}

# Clock each gate whose enable misses setup by the target or more one buffer later, ahead of
# its clock pin. Its registers move later by as much, which costs setup only on the paths that
# they launch and hold on the paths into them, and the repair after this takes up that hold.
proc delay_late_gates {target cell} {
  set gates {}
  foreach path [find_timing_paths -path_delay max -group_path_count 100 -slack_max $target] {
    set pin [get_full_name [get_property $path endpoint]]
    if {[regexp {^(.*)/ENA$} $pin -> gate] && $gate ni $gates} {
      lappend gates $gate
      puts [format "eco: gate %s enable slack %.1f ps" $gate [get_property $path slack]]
    }
  }
  set index 0
  foreach gate $gates {
    insert_buffer -load_pins [get_pins $gate/CLK] -buffer_cell $cell -buffer_name gate_delay$index \
      -net_name gate_delay_net$index
    incr index
  }
  puts "eco: clocked [llength $gates] gates one $cell later"
  return [llength $gates]
}
