# Shared stage helpers

set kit_dir $::env(KIT_DIR)
set build_dir $::env(BUILD_DIR)

# The stage's settings file: the one that the build names in SETTINGS (a derivative's or a grade's,
# which read the released ones first), else the level's released settings beside the script
proc settings_file {flow_dir} {
  if {[info exists ::env(SETTINGS)] && $::env(SETTINGS) ne ""} {
    return $::env(SETTINGS)
  }
  return [file join $flow_dir settings.tcl]
}
set_thread_count 4

# Read the kit's views, every threshold flavour at the slow corner
proc read_kit_lefs {} {
  read_lef $::kit_dir/lef/asap7_tech_1x_201209.lef
  foreach flavour {R L SL} {
    read_lef $::kit_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
  }
  foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
  }
}

proc read_kit_libs {} {
  foreach flavour {RVT LVT SLVT} {
    foreach lib [glob $::kit_dir/lib/NLDM/asap7sc7p5t_*_${flavour}_SS_nldm_2*.lib*] {
      read_liberty $lib
    }
  }
  foreach lib $::env(MACRO_LIBS) {
    read_liberty $lib
  }
}

# The tool layer's files for a step that exist: that of both levels, then the level's own
proc hook_files {step} {
  set files {}
  if {![info exists ::env(PNR_HOOKS)]} {
    return $files
  }
  set folders [list $::env(PNR_HOOKS)]
  if {[info exists ::env(LEVEL)]} {
    lappend folders [file join $::env(PNR_HOOKS) $::env(LEVEL)]
  }
  foreach folder $folders {
    set file [file join $folder $step.tcl]
    if {[file exists $file]} {
      lappend files $file
    }
  }
  return $files
}

# Run the tool layer's own scripts for a step, where it has them
proc run_hook {step} {
  foreach file [hook_files $step] {
    puts "stage: running the hook $file"
    uplevel #0 [list source $file]
  }
}

# Open a stage's database with its constraints, wire values and repair settings
proc open_stage {name} {
  read_kit_libs
  read_db $::build_dir/$name.odb
  read_constraints
  source $::kit_dir/setRC.tcl
  run_hook repair
  puts "stage: opened $name"
}

proc read_constraints {} {
  foreach sdc $::env(SDC) {
    read_sdc $sdc
  }
}

proc save_stage {name} {
  write_db $::build_dir/$name.odb
  write_def $::build_dir/$name.def
  puts "stage: saved $name"
}

proc stop {message} {
  puts "ERROR: $message"
  exit 1
}

# Stop when any SDC query matched nothing, so that a stale constraint is never dropped silently
proc guard_sdc_queries {} {
  foreach command {get_ports get_pins get_cells get_nets get_clocks} {
    rename $command ${command}_unguarded
    proc $command {args} [string map [list COMMAND $command] {
      set found [COMMAND_unguarded {*}$args]
      if {[llength $found] == 0 && "-quiet" ni $args} {
        stop "COMMAND $args matches nothing"
      }
      return $found
    }]
  }
}

# Stop on any unconstrained endpoint, unclocked register or port without a delay
proc check_constraints {} {
  set report $::build_dir/check_setup.rpt
  check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay -no_output_delay -generated_clocks > $report
  if {[file size $report] > 0} {
    puts [exec head -40 $report]
    stop "check_setup found gaps in the constraints, see $report"
  }
  puts "check: constraints cover every endpoint"
}

proc find_site {name} {
  foreach lib [[ord::get_db] getLibs] {
    set site [$lib findSite $name]
    if {$site ne "NULL"} {
      return $site
    }
  }
  stop "no site $name in the libraries"
}

# Stop on a supply pin left off its net, or on grid shapes cut off from the supply pins
proc check_supplies {args} {
  global_connect
  set open 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type in {POWER GROUND} && ([$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne $type)} {
        puts "unconnected supply [$inst getName]/[[$iterm getMTerm] getName]"
        incr open
      }
    }
  }
  if {$open > 0} {
    stop "$open supply pins are not on a supply net"
  }
  foreach net {VDD VSS} {
    check_power_grid -net $net {*}$args -error_file $::build_dir/grid_$net.rpt
  }
  puts "check: every supply pin is on its net and the grid is connected"
}

# Smallest step that is a whole number of both sites and tracks of a layer, in microns
proc site_track_step {site layer} {
  set site_dbu [$site getWidth]
  set pitch_dbu [[[ord::get_db_tech] findLayer $layer] getPitch]
  set a $site_dbu
  set b $pitch_dbu
  while {$b != 0} {
    lassign [list $b [expr {$a % $b}]] a b
  }
  return [ord::dbu_to_microns [expr {$site_dbu * $pitch_dbu / $a}]]
}

proc snap_up {value step} {
  return [expr {$step * ceil($value / $step - 1e-9)}]
}

# Centres of the bump array's lines along one die edge, one pitch apart and centred on the die
proc bump_lines {low high step size} {
  set count [expr {int(floor(($high - $low - $size) / $step)) + 1}]
  set start [expr {$low + ($high - $low - ($count - 1) * $step) / 2.0}]
  set lines {}
  for {set k 0} {$k < $count} {incr k} {
    lappend lines [expr {$start + $k * $step}]
  }
  return $lines
}
