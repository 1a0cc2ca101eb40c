# Cells of the top by net group

read_db $::env(DB)
set block [ord::get_db_block]
set added_pattern {^(rebuffer|split|wire|max_cap|max_length|hold|load_slew|port_buffer|clkbuf|clkload|delay|input|output)[_0-9]}

proc added {inst} {
  return [regexp $::added_pattern [$inst getName]]
}

proc kind {inst} {
  if {![added $inst]} {
    return synthesized
  }
  regexp $::added_pattern [$inst getName] -> prefix
  return [dict get {rebuffer setup split setup wire setup max_cap limits max_length limits load_slew limits
    hold hold port_buffer port clkbuf clock clkload clock delay hold input port output port} $prefix]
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

# Count every cell by group and kind
set counts {}
set kinds {synthesized setup limits hold port clock}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE"} {
    continue
  }
  set kind [kind $inst]
  if {$kind eq "clock"} {
    set group clock
  } elseif {$kind eq "synthesized"} {
    set group [lindex [split [$inst getName] .] 0]
    if {![string match u_* $group]} {
      set group "unnamed logic"
    }
  } else {
    set output ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set output [$iterm getNet]
      }
    }
    set group [expr {$output eq "" ? "unconnected" : [net_group $output]}]
  }
  dict incr counts "$group|$kind"
}

# Print the table
set groups [lsort -unique [lmap key [dict keys $counts] {lindex [split $key |] 0}]]
puts [format "cells: %-24s %s %8s" group [join [lmap kind $kinds {format %11s $kind}] ""] total]
set totals {}
foreach group $groups {
  set row {}
  set sum 0
  foreach kind $kinds {
    set value [expr {[dict exists $counts "$group|$kind"] ? [dict get $counts "$group|$kind"] : 0}]
    lappend row [format %11d $value]
    incr sum $value
    dict incr totals $kind $value
  }
  puts [format "cells: %-24s %s %8d" $group [join $row ""] $sum]
}
set row {}
set sum 0
foreach kind $kinds {
  set value [expr {[dict exists $totals $kind] ? [dict get $totals $kind] : 0}]
  lappend row [format %11d $value]
  incr sum $value
}
puts [format "cells: %-24s %s %8d" total [join $row ""] $sum]
