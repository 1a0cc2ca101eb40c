# Bank loop slack and patch budgets

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/../backend.tcl

set patch_dir $::env(PATCH_DIR)
set banks {0 1 2 3}
set period 1000.0

guard_sdc_queries
open_corners $::env(STAGE_IN)
read_spef -corner ss $build_dir/$::env(STAGE_IN).spef
read_spef -corner ff $build_dir/$::env(STAGE_IN).spef

# Report each bank's loop
source $flow_dir/loops.tcl
report_bank_loops $patch_dir/loop_slack.rpt

# Driver pin of a routed net
proc net_driver {name} {
  set pins [get_pins -quiet -of_objects [get_nets $name] -filter "direction == output"]
  if {[llength $pins] != 1} {
    stop "net $name has [llength $pins] driver pins"
  }
  return $pins
}

proc latest_arrival {pin} {
  return [expr {max([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}]
}

# Write each patch's budget: the arrival of every routed net that it reads, and for each
# compare output the time by which its loads need it, with their wire and pin load
foreach bank $banks {
  source $patch_dir/patch_bank$bank.tcl
  set sdc [open $patch_dir/patch_bank$bank.sdc w]
  puts $sdc "# Bank $bank patch budget, measured on release 1.1's routed partition by flow/bank_minimum/measure.tcl"
  puts $sdc "create_clock -name clk -period $period"
  puts $sdc "set_input_transition 20 \[all_inputs\]"
  foreach {port net} $patch_ports {
    set arrival [latest_arrival [net_driver $net]]
    puts $sdc [format "set_input_delay -clock clk %.1f \[get_ports {%s}\]" $arrival $port]
  }
  foreach {port net kind} $patch_selects {
    set driver [net_driver $net]
    set required [expr {[latest_arrival $driver] + [get_property $driver slack_max]}]
    with_output_to_variable text {report_net -digits 3 $net}
    if {![regexp -line {Total capacitance: [0-9.]+-([0-9.]+)} $text -> load]} {
      stop "no capacitance reported for net $net"
    }
    puts $sdc [format "set_output_delay -clock clk %.1f \[get_ports {%s}\]" [expr {$period - $required}] $port]
    puts $sdc [format "set_load %.2f \[get_ports {%s}\]" $load $port]
    puts [format "measure: bank %d %s needed at %.1f ps, %.1f ps after it arrives, %.2f fF of wire and pins" \
      $bank $net $required [get_property $driver slack_max] $load]
  }
  close $sdc
}
