# Cells of a level by net group, by kind and by the stage that added them
#
# DB names the layout. LEVEL is resolver (the default) or partition: the top groups cells by its
# units and the spine, the partition by its units, banks, SRAM pins, ports and scan chains.
# STAGES, where given, names a file of scripts/cell_stages.py, whose stage of each cell gives a
# second table, of kind by stage. A cell that the file does not name stops the script.

read_db $::env(DB)
set block [ord::get_db_block]
set level [expr {[info exists ::env(LEVEL)] ? $::env(LEVEL) : "resolver"}]
set added_pattern {^(rebuffer|split|wire|max_cap|max_length|hold|load_slew|port_buffer|clkbuf|clkload|delay|input|output)[_0-9]}

proc added {inst} {
  return [regexp $::added_pattern [$inst getName]]
}

# Tie cells that placement adds take the name of the cell that they feed, with a number
proc added_tie {inst} {
  return [expr {[string match TIE* [[$inst getMaster] getName]] && [regexp {_[0-9]+$} [$inst getName]] &&
    [string match *.* [$inst getName]]}]
}

proc kind {inst} {
  if {[string match ANTENNA* [[$inst getMaster] getName]]} {
    return antenna
  }
  if {$::level eq "partition" && [added_tie $inst]} {
    return tie
  }
  # Logic that repair rebuilt to gain setup. The top's table counts it as synthesized.
  if {$::level eq "partition" && [regexp {^remap[_0-9]} [$inst getName]]} {
    return restructure
  }
  if {![added $inst]} {
    return synthesized
  }
  regexp $::added_pattern [$inst getName] -> prefix
  if {$::level eq "partition"} {
    return [dict get {rebuffer setup split setup wire setup max_cap cap/length max_length cap/length load_slew slew hold hold port_buffer port clkbuf clock clkload clock delay hold
      input port output port} $prefix]
  }
  return [dict get {rebuffer setup split setup wire setup max_cap limits max_length limits load_slew limits hold hold port_buffer port clkbuf clock clkload clock delay hold input port output port} $prefix]
}

# Name the group of a net end, an instance or a port
proc end_group {object} {
  if {[string match *dbBTerm* $object]} {
    set name [$object getName]
    foreach {pattern group} {tri_* "triangle port" vis_* "visibility port" l2_* "pass-through"
      apb_* APB p* APB scan_* scan} {
      if {[string match $pattern $name]} {
        return $group
      }
    }
    return "other port"
  }
  set name [[$object getInst] getName]
  if {[string match u_partition* $name]} {
    return partition
  }
  if {[[$object getMTerm] getName] in {SI SE}} {
    return scan
  }
  return [lindex [split $name .] 0]
}

# Walk through added buffers to the first original driver
proc source_of {net} {
  for {set step 0} {$step < 200} {incr step} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return $bterm
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {![added $inst]} {
      return $driver
    }
    set input ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set input $iterm
      }
    }
    if {$input eq ""} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# Walk through added buffers to the original loads
proc loads_of {net} {
  set ends {}
  set pending [list $net]
  set seen {}
  while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend ends $bterm
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[added $inst]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      } else {
        lappend ends $iterm
      }
    }
  }
  return $ends
}

# Give a net its group from its original source and loads
proc net_group {net} {
  set source [source_of $net]
  set from [expr {$source eq "" ? "none" : [end_group $source]}]
  set loads {}
  set scan 0
  foreach end [loads_of $net] {
    set group [end_group $end]
    if {$group eq "scan"} {
      set scan 1
    } else {
      lappend loads $group
    }
  }
  set loads [lsort -unique $loads]
  if {$from eq "partition"} {
    return "drain return"
  }
  if {"partition" in $loads} {
    return "spine broadcast"
  }
  foreach group {pass-through "triangle port" "visibility port" APB scan} {
    if {$from eq $group || $group in $loads} {
      return $group
    }
  }
  if {[llength $loads] == 0 && $scan} {
    return "scan chain"
  }
  if {[string match u_* $from]} {
    return "$from logic"
  }
  foreach group $loads {
    if {[string match u_* $group]} {
      return "$group logic"
    }
  }
  return "unnamed logic"
}

# Partition: the unit of a register or clock gate, from its instance name
proc unit_group {inst} {
  set name [string map {\\ ""} [$inst getName]]
  if {[[$inst getMaster] getName] eq "fakeregfile_128x64" && [regexp {^g_bank\[([0-9]+)\]} $name -> bank]} {
    return "bank $bank SRAM pins"
  }
  foreach {pattern group} {u_fifo.* FIFO u_setup.* setup u_locate.* "sample locate" g_lane* lanes
    u_output.* "drain output" u_control.* control reset_pipe* control} {
    if {[string match $pattern $name]} {
      return $group
    }
  }
  if {[regexp {^g_bank\[([0-9]+)\]} $name -> bank]} {
    return "bank $bank loop"
  }
  return "unnamed logic"
}

proc is_endpoint {inst} {
  set master [$inst getMaster]
  return [expr {[$master isSequential] || [$master isBlock]}]
}

# Partition: give every cell the group of the nearest register, SRAM pin or output port that
# its output reaches, by a search back from all of them at once. Scan inputs and clock pins
# start no search.
proc label_cones {} {
  set labels [dict create]
  set pending {}
  foreach bterm [$::block getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT" || [$bterm getNet] eq "NULL"} {
      continue
    }
    set name [$bterm getName]
    set group [expr {[string match drain_* $name] ? "drain output" :
      [string match scan_* $name] ? "scan chains" : "control"}]
    lappend pending [list [$bterm getNet] $group]
  }
  foreach inst [$::block getInsts] {
    if {![is_endpoint $inst]} {
      continue
    }
    set group [unit_group $inst]
    dict set labels [$inst getName] $group
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [$iterm isClocked]
          || [[$iterm getMTerm] getName] in {SI SE CLK rclk wclk}} {
        continue
      }
      lappend pending [list [$iterm getNet] $group]
    }
  }
  while {[llength $pending] > 0} {
    set next {}
    foreach entry $pending {
      lassign $entry net group
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        continue
      }
      set inst [$driver getInst]
      if {[dict exists $labels [$inst getName]]} {
        continue
      }
      dict set labels [$inst getName] $group
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          lappend next [list [$iterm getNet] $group]
        }
      }
    }
    set pending $next
  }
  return $labels
}

# Partition: the group that a cell serves
proc partition_group {inst kind} {
  if {$kind eq "clock"} {
    return clock
  }
  if {[is_endpoint $inst]} {
    return [unit_group $inst]
  }
  if {$kind ni {synthesized restructure}} {
    set output ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set output [$iterm getNet]
      }
    }
    if {$output eq ""} {
      return unconnected
    }
    set source [source_of $output]
    if {$source ne "" && [string match *dbBTerm* $source]} {
      set name [$source getName]
      return [expr {[string match scan_* $name] ? "scan chains" : [string match clk $name] ? "clock" :
        "input ports"}]
    }
    set scan_only 1
    foreach end [loads_of $output] {
      if {[string match *dbBTerm* $end] || [[$end getMTerm] getName] ni {SI SE}} {
        set scan_only 0
      }
    }
    if {$scan_only} {
      return "scan chains"
    }
  }
  if {[dict exists $::labels [$inst getName]]} {
    return [dict get $::labels [$inst getName]]
  }
  return "unnamed logic"
}

# The top: the unit of a synthesized cell, else the group of its net
proc resolver_group {inst kind} {
  if {$kind eq "clock"} {
    return clock
  }
  if {$kind eq "synthesized"} {
    set group [lindex [split [$inst getName] .] 0]
    return [expr {[string match u_* $group] ? $group : "unnamed logic"}]
  }
  set output ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set output [$iterm getNet]
    }
  }
  return [expr {$output eq "" ? "unconnected" : [net_group $output]}]
}

# Stage of each cell, where a file names them
set stage_of [dict create]
set stages {}
set have_stages [info exists ::env(STAGES)]
if {$have_stages} {
  if {![file readable $::env(STAGES)]} {
    puts "ERROR: can't read the stage file $::env(STAGES)"
    exit 1
  }
  set handle [open $::env(STAGES)]
  foreach line [split [read $handle] \n] {
    if {[regexp {^# stages (.*)$} $line -> order]} {
      set stages $order
      continue
    }
    if {$line eq "" || [string match #* $line]} {
      continue
    }
    if {[llength $line] != 3} {
      puts "ERROR: can't read the stage line '$line'"
      exit 1
    }
    lassign $line name master stage
    if {$stage ni $stages} {
      puts "ERROR: the stage $stage of $name is not in the file's list of stages"
      exit 1
    }
    dict set stage_of $name $stage
  }
  close $handle
}

# Count every cell by group and kind, with its area, and by kind and stage
# The top's table of R10 counted core logic alone; the partition's counts as sign-off does,
# tie and antenna cells too
set counted_types CORE
if {$level eq "partition"} {
  lappend counted_types CORE_TIEHIGH CORE_TIELOW CORE_ANTENNACELL
  set labels [label_cones]
  set kinds {synthesized restructure setup slew cap/length hold port clock tie antenna}
} else {
  set kinds {synthesized setup limits hold port clock}
}
set counts {}
set areas {}
set by_stage {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ni $counted_types} {
    continue
  }
  set kind [kind $inst]
  if {$kind ni $kinds} {
    puts "ERROR: [$inst getName] is of the kind $kind, which the $level table has no column for"
    exit 1
  }
  set group [${level}_group $inst $kind]
  dict incr counts "$group|$kind"
  dict incr counts "*|$kind"
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  dict set areas $kind [expr {([dict exists $areas $kind] ? [dict get $areas $kind] : 0.0) + $area}]
  if {$have_stages} {
    set name [string map {\\ ""} [$inst getName]]
    if {![dict exists $stage_of $name]} {
      puts "ERROR: the stage file does not name $name"
      exit 1
    }
    dict incr by_stage "[dict get $stage_of $name]|$kind"
  }
}

# Print a table of ROWS by the kinds from a dict of ROW|KIND counts
proc print_table {title rows table} {
  puts [format "%s: %-24s %s %8s" $title "" [join [lmap kind $::kinds {format %12s $kind}] ""] total]
  set sums {}
  foreach row $rows {
    set line {}
    set sum 0
    foreach kind $::kinds {
      set value [expr {[dict exists $table "$row|$kind"] ? [dict get $table "$row|$kind"] : 0}]
      lappend line [format %12d $value]
      incr sum $value
      dict incr sums $kind $value
    }
    puts [format "%s: %-24s %s %8d" $title $row [join $line ""] $sum]
  }
  set line {}
  set sum 0
  foreach kind $::kinds {
    set value [expr {[dict exists $sums $kind] ? [dict get $sums $kind] : 0}]
    lappend line [format %12d $value]
    incr sum $value
  }
  puts [format "%s: %-24s %s %8d" $title total [join $line ""] $sum]
}

set groups [lsort -unique [lmap key [dict keys $counts] {lindex [split $key |] 0}]]
print_table cells [lsearch -all -inline -not -exact $groups *] $counts
set line {}
set total 0.0
foreach kind $kinds {
  set value [expr {[dict exists $areas $kind] ? [dict get $areas $kind] : 0.0}]
  lappend line [format %12.1f $value]
  set total [expr {$total + $value}]
}
puts [format "area: %-24s %s %8.1f" um2 [join $line ""] $total]
if {$have_stages} {
  print_table stages $stages $by_stage
}
