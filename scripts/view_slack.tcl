# Slack at every pin of the partition copies in the top, with one set of partition views
#
# Times the top's final netlist on its sign-off extraction of one corner, with the partitions as
# the given views of that corner, in one mode, and writes for each partition pin the worst slack
# of the paths through it: setup at SS, hold at FF. Paths of the top alone through no partition
# pin are left out; the worst slack over all paths is written too.

set corner $::env(CORNER)
set mode $::env(MODE)
set side [expr {$corner eq "SS" ? "max" : "min"}]
set out $::env(SLACK_OUT)

proc require_file {path} {
  if {![file readable $path]} {
    puts "view slack $::corner $::mode: FAIL, missing $path"
    exit 1
  }
  return $path
}

foreach lib $::env(LIBS) {
  read_liberty [require_file $lib]
}
read_liberty [require_file $::env(PARTITION_LIB)]
read_verilog [require_file $::env(TOP_OUT)/layout/final.v]
link_design resolver
read_spef [require_file $::env(TOP_OUT)/parasitics/$corner.spef]
set ::clock_tree_built 1
foreach sdc $::env(SDC) {
  read_sdc [require_file $sdc]
}
set_propagated_clock [all_clocks]

set partitions [get_cells -filter "ref_name == partition" *]
if {[llength $partitions] != 8} {
  puts "view slack $corner $mode: FAIL, [llength $partitions] partition instances, 8 expected"
  exit 1
}

with_output_to_variable text {report_worst_slack -$side -digits 3}
if {![regexp {worst slack \S+ (\S+)} $text -> worst]} {
  puts "view slack $corner $mode: FAIL, can't read the worst slack from '$text'"
  exit 1
}

# Each partition pin's slack, signal pins only: the clock pin carries every path of the partition's registers
set handle [open $out w]
puts $handle "# view slack: corner $corner mode $mode side $side views $::env(PARTITION_LIB)"
puts $handle "worst\t$worst"
set timed 0
foreach instance $partitions {
  foreach pin [get_pins -of_objects $instance] {
    if {[get_property $pin lib_pin_name] eq "clk"} {
      continue
    }
    set slack [get_property $pin slack_$side]
    if {$slack eq "" || [string match -nocase "*inf*" $slack]} {
      continue
    }
    puts $handle "[get_full_name $pin]\t$slack"
    incr timed
  }
}
close $handle
if {$timed == 0} {
  puts "view slack $corner $mode: FAIL, no partition pin is timed"
  exit 1
}
puts [format "view slack %s %s: worst %s ps, %d partition pins timed, written to %s" $corner $mode $worst $timed $out]
