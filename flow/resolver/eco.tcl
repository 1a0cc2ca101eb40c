# Top routed ECO

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/backend.tcl

guard_sdc_queries
open_top $::env(STAGE_IN)
set_routing_layers -signal $route_signal_layers -clock $clock_layers
set_dont_use $dont_use
set top_layer [lindex [split $route_signal_layers -] 1]

# Time the routed layout on extracted parasitics
time_extracted $build_dir/eco.spef
report_figures eco_before
set limits $build_dir/eco_limits.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $limits
set limit_lines [llength [regexp -all -inline {VIOLATED} [read [open $limits]]]]
puts "eco: $limit_lines slew, capacitance or fanout violations"

# Where the settings name an output margin (the grade's), time the core clock's outputs for
# setup at SS from a top register clocked at the mean over both levels as well, the reference of
# the flat timing across both levels, with the budget raised by that margin. The constraints' own
# reference is a top register clocked after that mean (15 ps after it at SS on the grade's layout),
# and the grade's outputs have 91 ps less inside the block than the 1.0 GHz design's. Each output
# then keeps both budgets, and every reading of the constraints drops the second again.
proc both_levels_mean {corner} {
  set latency_file [file join [file dirname $::env(PARTITION_LATENCY_FF)] partition_$corner.latency]
  if {![file exists $latency_file]} {
    stop "no partition latency at $corner, which the outputs' reference needs"
  }
  lassign [read [open $latency_file]] partition_mean partition_sinks
  set sum 0.0
  set sinks 0
  set top {}
  dict for {pin time} [clock_arrivals $corner] {
    if {![string match u_partition*/clk $pin]} {
      set sum [expr {$sum + $time}]
      incr sinks
      dict set top $pin $time
    }
  }
  foreach pin [get_pins u_partition*/clk] {
    set sum [expr {$sum + $partition_sinks * ([clock_pin_arrival $corner $pin] + $partition_mean)}]
    incr sinks $partition_sinks
  }
  return [list [expr {$sum / $sinks}] $top]
}
if {[info exists eco_output_margin]} {
  lassign [both_levels_mean ss] output_mean top_arrivals
  set output_reference ""
  set best_gap ""
  dict for {pin time} $top_arrivals {
    if {[string match *u_sram/* $pin]} {
      continue
    }
    set gap [expr {abs($time - $output_mean)}]
    if {$best_gap eq "" || $gap < $best_gap} {
      set best_gap $gap
      set output_reference $pin
    }
  }
  puts [format "eco: outputs also timed from %s, %.1f ps from the mean of %.1f ps over both levels at ss" \
    $output_reference $best_gap $output_mean]
  set at [lsearch $clk_outside -reference_pin]
  if {$at >= 0} {
    set own_reference [lindex $clk_outside [expr {$at + 1}]]
    puts [format "eco: the constraints' own reference %s is clocked at %.1f ps at ss" \
      [get_full_name [get_pins $own_reference]] [pin_arrival ss [get_pins $own_reference]]]
  }
}
proc ask_output_setup {} {
  if {![info exists ::output_reference]} {
    return
  }
  set reference [list -clock clk -reference_pin [get_pins $::output_reference] -add_delay]
  set margin $::eco_output_margin
  set_output_delay {*}$reference -max [expr {$::triangle_delay + $margin}] [get_ports tri_ready]
  set_output_delay {*}$reference -max [expr {$::visibility_delay + $margin}] $::visibility_out
  set_output_delay {*}$reference -max [expr {$::pass_through_delay + $margin}] $::south
  set_output_delay {*}$reference -max [expr {$::clk_port_delay + $margin}] [get_ports $::clk_scan_out]
}
ask_output_setup

# Repair clocked paths and limits, then route only the touched nets. The reset input's bound is
# left out, because no cell change mends it.
set worst_setup 0
foreach group {clk pclk} {
  foreach path [find_timing_paths -path_delay max -path_group $group -group_path_count 1] {
    set worst_setup [expr {min($worst_setup, [get_property $path slack])}]
  }
}
# Ask the core clock's data inputs for more hold than their budget. The budget counts from the
# mean clock arrival at the top's own registers, but across both levels the mean over every
# register is the reference, and at FF the two part by the offset that this measures. Every
# reading of the constraints drops this again.
proc port_hold_offset {} {
  set latency_file $::env(PARTITION_LATENCY_FF)
  if {$latency_file eq "" || ![file exists $latency_file]} {
    stop "no partition latency at FF, which the input hold margin needs"
  }
  lassign [read [open $latency_file]] partition_mean partition_sinks
  set top_sum 0.0
  set top_sinks 0
  dict for {pin time} [clock_arrivals ff] {
    if {![string match u_partition*/clk $pin]} {
      set top_sum [expr {$top_sum + $time}]
      incr top_sinks
    }
  }
  set all_sum $top_sum
  set all_sinks $top_sinks
  foreach pin [get_pins u_partition*/clk] {
    set all_sum [expr {$all_sum + $partition_sinks * ([clock_pin_arrival ff $pin] + $partition_mean)}]
    incr all_sinks $partition_sinks
  }
  set offset [expr {$top_sum / $top_sinks - $all_sum / $all_sinks}]
  puts [format "eco: at ff the top's registers are clocked %.1f ps after the mean over both levels" $offset]
  return $offset
}
set port_hold_extra [expr {max(0.0, [port_hold_offset]) + $port_hold_guard}]
puts [format "eco: core clock data inputs ask %.1f ps of hold beyond their budget" $port_hold_extra]

proc ask_port_hold {} {
  set_input_delay {*}$::clk_outside -min [expr {-$::port_hold_extra}] [get_ports $::port_hold_inputs]
}
ask_port_hold

# A grade may repair setup here to a margin of its own, above the flow's, and its hold repair
# then keeps that margin: hold repair's own bound is a setup slack of 0, so it may spend what the
# setup repair gained.
set eco_setup [expr {[info exists eco_setup_margin] ? $eco_setup_margin : $setup_margin}]
proc eco_repair_hold {margin} {
  if {![info exists ::eco_setup_margin]} {
    repair_hold $margin
    return
  }
  if {[info exists ::hold_delay_cells]} {
    unset_dont_use [get_lib_cells $::hold_delay_cells]
  }
  repair_timing -hold -hold_margin $margin -setup_margin $::eco_setup_margin {*}[tool_options hold_repair]
  if {[info exists ::hold_delay_cells]} {
    set_dont_use [get_lib_cells $::hold_delay_cells]
  }
}
if {$worst_setup < $eco_setup || [sta::worst_slack -min] < $eco_hold_margin || $limit_lines > 0} {
  global_route -start_incremental
  if {[info exists eco_gate_delay_cell]} {
    delay_late_gates $eco_gate_delay_target $eco_gate_delay_cell
  }
  repair_limits
  ask_output_setup
  repair_timing -setup -setup_margin $eco_setup
  ask_port_hold
  eco_repair_hold $eco_hold_margin
  pad_edge_rows
  detailed_placement
  check_placement -verbose
  global_route -end_incremental
  detailed_route -output_drc $build_dir/eco_drc.rpt -bottom_routing_layer [lindex [split $route_signal_layers -] 0] -top_routing_layer $top_layer -verbose 1
  set count [count_route_markers $build_dir/eco_drc.rpt]
  puts "eco: $count markers left after the repair"
  if {$count > 0} {
    stop "$count routing markers are left after the repair"
  }
  time_extracted $build_dir/eco.spef
  if {[info exists output_reference]} {
    ask_output_setup
    puts [format "eco: setup %.1f ps with the outputs timed from the mean over both levels too" [sta::worst_slack -max]]
    read_constraints
  }
} else {
  puts "eco: nothing to repair"
}

# Where the settings name the scan shift constraints (the grade's), repair hold in shift mode too.
# Functional timing holds the scan ports and the scan enable constant, so it never sees the paths
# from scan inputs and along the chains, which R23 read at +3.4 ps of hold at FF in shift mode.
if {[info exists eco_shift_sdc]} {
  foreach sdc $eco_shift_sdc {
    read_sdc $sdc
  }
  set shift_hold [sta::worst_slack -min]
  puts [format "eco: hold in scan shift %.1f ps" $shift_hold]
  if {$shift_hold < $eco_hold_margin} {
    global_route -start_incremental
    eco_repair_hold $eco_hold_margin
    pad_edge_rows
    detailed_placement
    check_placement -verbose
    global_route -end_incremental
    detailed_route -output_drc $build_dir/eco_drc.rpt -bottom_routing_layer [lindex [split $route_signal_layers -] 0] -top_routing_layer $top_layer -verbose 1
    set count [count_route_markers $build_dir/eco_drc.rpt]
    puts "eco: $count markers left after the shift hold repair"
    if {$count > 0} {
      stop "$count routing markers are left after the shift hold repair"
    }
    time_extracted $build_dir/eco.spef
    foreach sdc $eco_shift_sdc {
      read_sdc $sdc
    }
    puts [format "eco: hold in scan shift %.1f ps after its repair" [sta::worst_slack -min]]
  }
  read_constraints
}

report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $build_dir/eco_timing.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded >> $build_dir/eco_timing.rpt
report_top_clock ss
report_top_clock ff
report_cells eco
report_figures eco
save_stage $::env(STAGE_OUT)
