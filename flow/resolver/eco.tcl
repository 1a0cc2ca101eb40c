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
