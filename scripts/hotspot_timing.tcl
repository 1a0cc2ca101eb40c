# Hot-spot path timing

set corner $::env(CORNER)
set signoff $::env(SIGNOFF_OUT)
set out $::env(TIMING_OUT)

proc fail {message} {
  puts "hotspot timing $::corner: FAIL, $message"
  exit 1
}

proc require_file {path} {
  if {![file readable $path]} {
    fail "missing $path"
  }
  return $path
}

# Read the corner's libraries and the level's final netlist
foreach lib $::env(LIBS) {
  read_liberty [require_file $lib]
}
read_verilog [require_file $signoff/layout/final.v]
link_design $::env(TOP)
read_spef [require_file $signoff/parasitics/$corner.spef]
puts "hotspot timing $corner: linked $::env(TOP) with the sign-off parasitics of $signoff"

# Constrain it as sign-off does, with propagated clocks
set ::clock_tree_built 1
foreach sdc $::env(SDC) {
  read_sdc [require_file $sdc]
}
set_propagated_clock [all_clocks]

# Leave out the ports that the layout inserts, as sign-off's functional timing does
foreach pattern $::env(INSERTED_PORTS) {
  set ports [get_ports -quiet $pattern]
  if {![llength $ports]} {
    fail "no port matches $pattern"
  }
  foreach port $ports {
    if {[get_property $port direction] eq "input"} {
      set_false_path -from $port
    } else {
      set_false_path -to $port
    }
  }
}

# Read the regions, one instance a line
set regions {}
set missing 0
set lines [split [read [open [require_file $::env(REGIONS)]]] "\n"]
foreach line $lines {
  if {$line eq ""} {
    continue
  }
  set at [string first " " $line]
  set region [string range $line 0 [expr {$at - 1}]]
  set name [string range $line [expr {$at + 1}] end]
  set cell [get_cells -quiet [string map {\[ \\\[ \] \\\]} $name]]
  if {$cell eq ""} {
    incr missing
    if {$missing <= 5} {
      puts "hotspot timing $corner: no cell $name of region $region"
    }
    continue
  }
  dict lappend regions $region $cell
}
if {$missing} {
  fail "$missing instances of the regions are not in the netlist"
}
if {![dict size $regions]} {
  fail "no region in $::env(REGIONS)"
}
puts "hotspot timing $corner: [dict size $regions] regions"

# Give the worst path of a search as slack in ps, startpoint and endpoint
proc worst_path {side args} {
  set paths [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack {*}$args]
  set worst {}
  foreach path $paths {
    set slack [get_property $path slack]
    if {$slack eq "" || $slack eq "INF"} {
      continue
    }
    if {$worst eq "" || $slack < [lindex $worst 0]} {
      set worst [list $slack [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
  }
  if {$worst eq ""} {
    return [list none - -]
  }
  return [list [format %.1f [lindex $worst 0]] {*}[lrange $worst 1 2]]
}

# Mark the register, clock gate and macro data pins, where paths end, and the macro outputs
foreach pin [all_registers -data_pins] {
  set endpoint([get_full_name $pin]) $pin
}
foreach cell [get_cells *] {
  if {[string match ICG* [get_property $cell ref_name]]} {
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
      if {![get_property $pin is_clock]} {
        set endpoint([get_full_name $pin]) $pin
      }
    }
  }
}
foreach macro [get_cells -quiet -filter "ref_name =~ $::env(MACROS)" *] {
  foreach pin [get_pins -of_objects $macro] {
    if {[get_property $pin direction] eq "output"} {
      set startpoint([get_full_name $pin]) 1
    } elseif {![get_property $pin is_clock]} {
      set endpoint([get_full_name $pin]) $pin
    }
  }
}

set report [open $out w]
puts $report "region\tcheck\tpaths\tslack_ps\tstartpoint\tendpoint"

# Time the whole level first, to registers and macros apart from output ports as sign-off does,
# so that the figures can be held against sign-off's
set data_pins [lmap name [array names endpoint] {set endpoint($name)}]
foreach {check side} {setup max hold min} {
  foreach {kind option pins} [list {} -to $data_pins output_ -to [all_outputs]] {
    lassign [worst_path $side $option $pins] slack from to
    puts $report "level\t$kind$check\tall\t$slack\t$from\t$to"
    puts "hotspot timing $corner: level $kind$check WNS $slack ps, $from to $to"
  }
  set tns [total_negative_slack -$side]
  if {![string is double -strict $tns]} {
    fail "can't read the total negative slack from '$tns'"
  }
  set tns [format %.2f $tns]
  puts $report "level\t${check}_tns\tall\t$tns\t-\t-"
  puts "hotspot timing $corner: level $check TNS $tns ps"
}

# Time each region's paths: those that end at its registers, start at them, or pass through its cells
dict for {region cells} $regions {
  set data_ends {}
  set starts {}
  set outputs {}
  foreach pin [get_pins -quiet -of_objects $cells] {
    if {[get_property $pin is_register_clock] || [info exists startpoint([get_full_name $pin])]} {
      lappend starts $pin
    } elseif {[get_property $pin direction] eq "output"} {
      lappend outputs $pin
    } elseif {[info exists endpoint([get_full_name $pin])]} {
      lappend data_ends $pin
    }
  }
  foreach {check side} {setup max hold min} {
    foreach {kind pins option} [list ends $data_ends -to starts $starts -from through $outputs -through] {
      if {![llength $pins]} {
        puts $report "$region\t$check\t$kind\tnone\t-\t-"
        continue
      }
      lassign [worst_path $side $option $pins] slack from to
      puts $report "$region\t$check\t$kind\t$slack\t$from\t$to"
    }
  }
  puts "hotspot timing $corner: $region timed over [llength $cells] cells"
}
close $report
puts "hotspot timing $corner: wrote $out"
