# Back-end stage helpers

source [file join [file dirname [file normalize [info script]]] common.tcl]
source $::env(SETTINGS)
if {[info exists ::env(STAGE_THREADS)]} {
  set_thread_count $::env(STAGE_THREADS)
}

# Read the cell and SRAM views of one corner, every threshold flavour
proc read_corner_libs {corner {scene ""}} {
  set process [dict get {ss SS tt TT ff FF} $corner]
  set option [expr {$scene eq "" ? {} : [list -corner $scene]}]
  foreach flavour {RVT LVT SLVT} {
    foreach lib [glob $::kit_dir/lib/NLDM/asap7sc7p5t_*_${flavour}_${process}_nldm_2*.lib*] {
      read_liberty {*}$option $lib
    }
  }
  foreach lib $::env(MACRO_LIBS) {
    read_liberty {*}$option $lib
  }
}

# Open a stage at the slow corner for setup and the fast corner for hold
proc open_corners {name} {
  define_corners ss ff
  read_corner_libs ss ss
  read_corner_libs ff ff
  read_db $::build_dir/$name.odb
  set ::clock_tree_built 1
  read_constraints
  source $::kit_dir/setRC.tcl
  set_wire_rc -clock -layer M5
  run_hook repair
  puts "stage: opened $name at corners ss and ff"
}

# Options that only the layout tool of the day takes live with the tool layer, those of both
# levels first and then the level's own, which win
proc tool_options {step} {
  set options {}
  foreach file [hook_files options] {
    source $file
    if {[dict exists $tool_options $step]} {
      set options [dict get $tool_options $step]
    }
  }
  if {[llength $options] > 0} {
    puts "stage: $step takes the tool options $options"
  }
  return $options
}

# Clock arrival at one pin at one corner, midway between early and late
proc pin_arrival {corner pin} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
  if {[regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return [expr {($early + $late) / 2.0}]
  }
  return ""
}

# Clock arrival at each register and SRAM clock pin at one corner
proc clock_arrivals {corner} {
  set arrivals {}
  foreach pin [all_registers -clock_pins] {
    set time [pin_arrival $corner $pin]
    if {$time ne ""} {
      dict set arrivals [get_full_name $pin] $time
    }
  }
  return $arrivals
}

# Report insertion delay and skew from the clock pin at one corner
proc report_clock_arrivals {corner} {
  set arrivals [clock_arrivals $corner]
  set times [lsort -real [dict values $arrivals]]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  set sorted [lsort -real -stride 2 -index 1 $arrivals]
  puts [format "clock: %s latency mean %.1f min %.1f max %.1f skew %.1f ps over %d sinks" $corner \
    $mean [lindex $times 0] [lindex $times end] [expr {[lindex $times end] - [lindex $times 0]}] [llength $times]]
  puts "clock: $corner earliest [lrange $sorted 0 5]"
  puts "clock: $corner latest [lrange $sorted end-5 end]"
  foreach {pin time} $arrivals {
    if {[string match *u_sram/* $pin]} {
      puts [format "clock: %s %s %.1f" $corner $pin $time]
    }
  }
  return $mean
}

# Report the figures of a stage, one line each, for the run table
proc report_figures {stage} {
  report_worst_slack -max -digits 1
  report_tns -digits 1
  report_worst_slack -min -digits 1
  report_design_area
  report_clock_latency -clock clk -digits 1
  report_clock_skew -setup -clock clk -digits 1
  report_clock_skew -hold -clock clk -digits 1
  set setup [sta::worst_slack -max]
  set hold [sta::worst_slack -min]
  set tns [sta::total_negative_slack -max]
  puts [format "figures: %s wns %.1f tns %.1f hold %.1f" $stage [expr {min($setup, 0)}] $tns $hold]
}

# Count the router's markers in its report
proc count_markers {file} {
  set channel [open $file]
  set count [llength [regexp -all -inline -line {^violation type} [read $channel]]]
  close $channel
  return $count
}

# Find the two buffers in front of each SRAM's clock pins, as the tree stage built them
proc sram_branches {} {
  set branches {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $::sram_master} {
      continue
    }
    set buffer [[[[$inst findITerm [lindex $::sram_clock_pins 0]] getNet] getFirstOutput] getInst]
    set branch [[[[$buffer findITerm A] getNet] getFirstOutput] getInst]
    lappend branches [list $inst $branch $buffer]
  }
  return $branches
}

# Size the two buffers in front of each SRAM so that its clock lands nearest the registers'
# mean arrival at the slow corner, on the parasitics at hand
proc balance_sram_clocks {} {
  set arrivals [clock_arrivals ss]
  set times {}
  dict for {pin time} $arrivals {
    if {![string match *u_sram/* $pin]} {
      lappend times $time
    }
  }
  set target [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  foreach entry [sram_branches] {
    lassign $entry inst branch buffer
    set pin [string map {\\ ""} [$inst getName]]/[lindex $::sram_clock_pins 0]
    set best {}
    set best_gap 1e9
    foreach first $::clock_buffers {
      $branch swapMaster [[ord::get_db] findMaster $first]
      foreach last $::clock_buffers {
        $buffer swapMaster [[ord::get_db] findMaster $last]
        set gap [expr {abs([pin_arrival ss $pin] - $target)}]
        if {$gap < $best_gap} {
          set best_gap $gap
          set best [list $first $last]
        }
      }
    }
    lassign $best first last
    $branch swapMaster [[ord::get_db] findMaster $first]
    $buffer swapMaster [[ord::get_db] findMaster $last]
    puts [format "clock: %s through %s and %s, %.1f ps from the registers' mean of %.1f" \
      [$inst getName] $first $last $best_gap $target]
  }
}

# Repair hold, with the level's delay cells where its settings name them, and the tool options
# of hold repair. The general bar on weak cells keeps the delay cells out of every other repair.
proc repair_hold {margin} {
  if {[info exists ::hold_delay_cells]} {
    unset_dont_use [get_lib_cells $::hold_delay_cells]
  }
  repair_timing -hold -hold_margin $margin {*}[tool_options hold_repair]
  if {[info exists ::hold_delay_cells]} {
    set_dont_use [get_lib_cells $::hold_delay_cells]
  }
}

# Put a delay cell straight in front of each end that still misses the hold margin at FF, where
# its setup slack at SS can take the cell. Hold repair leaves some ends as they are (RSZ-0064):
# a chain's first scan input behind its port buffer was one. Returns the number of cells added.
proc mend_hold {margin cell setup_room rounds} {
  set added 0
  for {set round 1} {$round <= $rounds} {incr round} {
    set mended 0
    foreach path [find_timing_paths -path_delay min -scene ff -group_path_count 1000 -endpoint_path_count 1 \
        -slack_max $margin] {
      set pin [get_property $path endpoint]
      set setup [get_property [lindex [find_timing_paths -path_delay max -scene ss -to $pin] 0] slack]
      if {$setup ne "" && $setup < $setup_room} {
        puts [format "hold: %s misses hold by %.1f ps, but has only %.1f ps of setup" [get_full_name $pin] \
          [expr {$margin - [get_property $path slack]}] $setup]
        continue
      }
      insert_buffer -buffer_cell $cell -load_pins $pin -buffer_name hold_mend -net_name hold_mend_net
      incr mended
    }
    incr added $mended
    if {$mended == 0} {
      break
    }
  }
  puts "hold: $added delay cells put in front of ends that hold repair left short"
  return $added
}

# Count the buffers that hold repair added, by what they feed: SRAM inputs, paths from the
# partition's input ports, or paths between registers
proc report_hold_buffers {before stage} {
  set counts [dict create sram 0 input 0 internal 0]
  set added {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![dict exists $before [$inst getName]]} {
      dict set added [$inst getName] $inst
    }
  }
  dict for {name inst} $added {
    set kind internal
    set pending [list [[$inst findITerm Y] getNet]]
    while {[llength $pending] > 0 && $kind eq "internal"} {
      set net [lindex $pending 0]
      set pending [lrange $pending 1 end]
      foreach sink [$net getITerms] {
        set load [$sink getInst]
        if {![$sink isInputSignal]} {
          continue
        }
        if {[[$load getMaster] getName] eq $::sram_master} {
          set kind sram
        } elseif {[dict exists $added [$load getName]]} {
          lappend pending [[$load findITerm Y] getNet]
        }
      }
    }
    if {$kind eq "internal"} {
      set source $inst
      while {[dict exists $added [$source getName]] || [string match BUF* [[$source getMaster] getName]]} {
        set net [[$source findITerm A] getNet]
        if {[llength [$net getBTerms]] > 0} {
          set kind input
          break
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
          break
        }
        set source [$driver getInst]
      }
    }
    dict incr counts $kind
  }
  puts [format "hold: %s added %d buffers, %d at SRAM inputs, %d behind input ports, %d between registers" \
    $stage [dict size $added] [dict get $counts sram] [dict get $counts input] [dict get $counts internal]]
}

# Names of every instance, to tell later which ones a repair added
proc instance_names {} {
  set names [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set names [$inst getName] 1
  }
  return $names
}

# Move the registers of each small leaf whose clock lands over a limit from the registers' mean
# at the slow corner onto the nearest leaf of the same branch that lands nearer, and remove the
# leaf buffer. Returns the names of the nets whose wires must be routed again.
proc move_stray_leaves {limit largest} {
  set block [ord::get_db_block]
  set leaves [dict create]
  set times {}
  foreach pin [all_registers -clock_pins] {
    set time [pin_arrival ss $pin]
    if {$time eq "" || [string match *u_sram/* [get_full_name $pin]]} {
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    dict lappend leaves [[$iterm getNet] getName] [list $iterm $time]
    lappend times $time
  }
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  set leaf_time [dict create]
  dict for {name entries} $leaves {
    dict set leaf_time $name [expr {[tcl::mathop::+ {*}[lmap entry $entries {lindex $entry 1}]] / [llength $entries]}]
  }
  set touched {}
  dict for {name entries} $leaves {
    set gap [expr {abs([dict get $leaf_time $name] - $mean)}]
    if {$gap <= $limit || [llength $entries] > $largest} {
      continue
    }
    set net [$block findNet $name]
    set leaf [[$net getFirstOutput] getInst]
    set parent [[$leaf findITerm A] getNet]
    lassign [[$leaf findITerm Y] getAvgXY] found x y
    set best ""
    set best_distance 1e12
    foreach sink [$parent getITerms] {
      set sibling [$sink getInst]
      if {$sibling eq $leaf || ![$sink isInputSignal] || ![string match BUF* [[$sibling getMaster] getName]]} {
        continue
      }
      set sibling_name [[[$sibling findITerm Y] getNet] getName]
      if {![dict exists $leaf_time $sibling_name] || abs([dict get $leaf_time $sibling_name] - $mean) >= $gap} {
        continue
      }
      lassign [[$sibling findITerm Y] getAvgXY] found sibling_x sibling_y
      set distance [expr {abs($sibling_x - $x) + abs($sibling_y - $y)}]
      if {$distance < $best_distance} {
        set best_distance $distance
        set best $sibling_name
      }
    }
    if {$best eq ""} {
      puts [format "clock: %s at %.1f ps has no leaf nearer the mean of %.1f ps" $name [dict get $leaf_time $name] $mean]
      continue
    }
    foreach entry $entries {
      set iterm [lindex $entry 0]
      $iterm disconnect
      $iterm connect [$block findNet $best]
    }
    puts [format "clock: %d registers moved from %s at %.1f ps to %s at %.1f ps, mean %.1f ps" [llength $entries] \
      $name [dict get $leaf_time $name] $best [dict get $leaf_time $best] $mean]
    lappend touched $best [$parent getName]
    odb::dbInst_destroy $leaf
    odb::dbNet_destroy $net
  }
  return [lsort -unique $touched]
}

# Clock skew over the register and SRAM clock pins, the larger of the two corners
proc clock_skew {} {
  set skews {}
  foreach corner {ss ff} {
    set times [lsort -real [dict values [clock_arrivals $corner]]]
    lappend skews [expr {[lindex $times end] - [lindex $times 0]}]
  }
  return [tcl::mathfunc::max {*}$skews]
}

# Clock buffers from the earliest and the latest register up to the clock pin, at both corners
proc extreme_branches {} {
  set found {}
  foreach corner {ss ff} {
    set sorted [lsort -real -stride 2 -index 1 [clock_arrivals $corner]]
    foreach pin [list [lindex $sorted 0] [lindex $sorted end-1]] {
      set net [[sta::sta_to_db_pin [get_pins $pin]] getNet]
      while {[$net getFirstOutput] ne "NULL"} {
        set driver [[$net getFirstOutput] getInst]
        if {![string match BUF* [[$driver getMaster] getName]]} {
          break
        }
        lappend found $driver
        set net [[$driver findITerm A] getNet]
      }
    }
  }
  return [lsort -unique $found]
}

# Resize one clock buffer a round, on the branches of the earliest and latest registers,
# while that lowers the skew on the parasitics at hand. Returns the buffers that changed.
proc size_for_skew {rounds} {
  set changed {}
  for {set round 0} {$round < $rounds} {incr round} {
    set skew [clock_skew]
    set best {}
    set best_skew $skew
    foreach buffer [extreme_branches] {
      set original [$buffer getMaster]
      foreach name $::clock_buffers {
        set master [[ord::get_db] findMaster $name]
        if {$master eq $original} {
          continue
        }
        $buffer swapMaster $master
        set trial [clock_skew]
        if {$trial < $best_skew - 0.5} {
          set best_skew $trial
          set best [list $buffer $master]
        }
      }
      $buffer swapMaster $original
    }
    if {$best eq ""} {
      break
    }
    lassign $best buffer master
    puts [format "clock: %s from %s to %s, skew %.1f to %.1f ps" [$buffer getName] [[$buffer getMaster] getName] \
      [$master getName] $skew $best_skew]
    $buffer swapMaster $master
    lappend changed $buffer
  }
  return [lsort -unique $changed]
}
