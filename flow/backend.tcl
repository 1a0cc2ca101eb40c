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
  puts "stage: opened $name at corners ss and ff"
}

# Options that only the layout tool of the day takes live with the tool layer
proc tool_options {step} {
  if {![info exists ::env(PNR_HOOKS)]} {
    return {}
  }
  set file [file join $::env(PNR_HOOKS) options.tcl]
  if {![file exists $file]} {
    return {}
  }
  source $file
  if {![dict exists $tool_options $step]} {
    return {}
  }
  set options [dict get $tool_options $step]
  puts "stage: $step takes the tool options $options"
  return $options
}

# Clock arrival at each register and SRAM clock pin at one corner, midway between early and late
proc clock_arrivals {corner} {
  set arrivals {}
  foreach pin [all_registers -clock_pins] {
    with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
    if {[regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
      dict set arrivals [get_full_name $pin] [expr {($early + $late) / 2.0}]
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

# Run the tool layer's own script for a step, where it has one
proc run_hook {step} {
  if {![info exists ::env(PNR_HOOKS)]} {
    return
  }
  set file [file join $::env(PNR_HOOKS) $step.tcl]
  if {[file exists $file]} {
    puts "stage: running the $step hook"
    uplevel #0 [list source $file]
  }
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
