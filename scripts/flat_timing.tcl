# Flat timing across both levels

set corner $::env(CORNER)
set partition_out $::env(PARTITION_OUT)
set resolver_out $::env(RESOLVER_OUT)
set failures {}

proc require_file {path} {
  if {![file readable $path]} {
    puts "flat timing $::corner: FAIL, missing $path"
    exit 1
  }
  return $path
}

# Read the corner's libraries, cells first so that times are in ps
foreach lib $::env(LIBS) {
  read_liberty [require_file $lib]
}

# Link both levels' final netlists
read_verilog [require_file $partition_out/layout/final.v]
read_verilog [require_file $resolver_out/layout/final.v]
link_design resolver
puts "flat timing $corner: linked resolver with partition"

# Check that every cell with logic has a Liberty view
set physical {^(TAPCELL|FILLER|DECAP)}
set unbound {}
foreach cell [get_cells -hierarchical * -filter "is_hierarchical == 0"] {
  set master [get_property $cell ref_name]
  if {[regexp $physical $master] || [info exists bound($master)]} {
    continue
  }
  set bound($master) [llength [get_lib_cells -quiet */$master]]
  if {!$bound($master)} {
    lappend unbound $master
  }
}
if {[llength $unbound]} {
  puts "flat timing $corner: FAIL, cells without a Liberty view: [lsort $unbound]"
  exit 1
}

# Read the top's parasitics, then the partition's under each copy
set partitions [get_cells -filter "ref_name == partition" *]
if {[llength $partitions] != $::env(PARTITION_COPIES)} {
  puts "flat timing $corner: FAIL, [llength $partitions] partition instances, $::env(PARTITION_COPIES) expected"
  exit 1
}
read_spef [require_file $resolver_out/parasitics/$corner.spef]
foreach instance $partitions {
  read_spef -path [get_full_name $instance] [require_file $partition_out/parasitics/$corner.spef]
}
puts "flat timing $corner: read parasitics of the top and [llength $partitions] partitions"

# Constrain the top with propagated clocks
# The port budgets follow the mean clock arrival only once the tree counts as built.
set ::clock_tree_built 1
read_sdc [require_file $::env(SDC)]
set_propagated_clock [all_clocks]
if {[info exists ::env(EXTRA_SDC)] && $::env(EXTRA_SDC) ne ""} {
  read_sdc [require_file $::env(EXTRA_SDC)]
  puts "flat timing $corner: added $::env(EXTRA_SDC)"
}
# The constraints take a grade's period from CORE_PERIOD_PS, else 1000 ps
set expected [expr {[info exists ::env(CORE_PERIOD_PS)] ? double($::env(CORE_PERIOD_PS)) : 1000.0}]
set period [get_property [get_clocks clk] period]
if {abs($period - $expected) > 0.01} {
  puts "flat timing $corner: FAIL, clk period reads $period, $expected ps expected"
  exit 1
}

# Worst slack of the paths between two sets of pins, to 0.01 ps; none where no path joins them.
# find_timing_paths answers alike in the layout tool and in OpenSTA, whose report_checks output
# with_output_to_variable does not catch.
proc worst_between {side from to} {
  set paths [find_timing_paths -path_delay $side -from $from -to $to -group_path_count 1]
  if {![llength $paths]} {
    return none
  }
  return [format %.2f [tcl::mathfunc::min {*}[lmap path $paths { get_property $path slack }]]]
}

# Split the register pins between the top and the partitions
set top_clock_pins {}
set block_clock_pins {}
foreach pin [all_registers -clock_pins] {
  if {[string match u_partition* [get_full_name $pin]]} {
    lappend block_clock_pins $pin
  } else {
    lappend top_clock_pins $pin
  }
}
set top_data_pins {}
set block_data_pins {}
foreach pin [all_registers -data_pins] {
  if {[string match u_partition* [get_full_name $pin]]} {
    lappend block_data_pins $pin
  } else {
    lappend top_data_pins $pin
  }
}

# Report setup and hold, over all paths, between registers, and across the partition boundary
foreach {check side} {setup max hold min} {
  # worst_slack answers in the libraries' unit, ps, in the layout tool and in OpenSTA alike
  set slack [worst_slack -$side]
  if {![string is double -strict $slack] || abs($slack) > 1e6} {
    puts "flat timing $corner: FAIL, can't read the $check slack from '$slack'"
    exit 1
  }
  set slack [format %.2f $slack]
  set internal [worst_between $side [all_registers -clock_pins] [all_registers -data_pins]]
  set inward [worst_between $side $top_clock_pins $block_data_pins]
  set outward [worst_between $side $block_clock_pins $top_data_pins]
  puts [format "flat timing %s: %s WNS %.2f ps, register to register %s ps, top to partition %s ps, partition to top %s ps" \
    $corner $check $slack $internal $inward $outward]
  foreach value [list $internal $inward $outward] group {"register to register" "top to partition" "partition to top"} \
    from [list [all_registers -clock_pins] $top_clock_pins $block_clock_pins] \
    to [list [all_registers -data_pins] $block_data_pins $top_data_pins] {
    if {$value eq "none"} {
      puts "flat timing $corner: FAIL, no $check path $group"
      exit 1
    }
    if {$value < 0} {
      report_checks -path_delay $side -from $from -to $to -digits 2
    }
  }
  if {$slack < 0} {
    lappend failures "$check WNS $slack ps"
    report_checks -path_delay $side -format full_clock_expanded -digits 2 -group_path_count 1
  }
}

# Collect the clk sinks, registers and SRAM clock pins alike
set sinks {}
foreach pin [all_registers -clock_pins -rise_clock clk] {
  dict set sinks [get_full_name $pin] $pin
}
foreach sram [get_cells -hierarchical * -filter "ref_name == $::env(SRAM)"] {
  foreach pin [get_pins -of_objects $sram -filter "is_clock == 1"] {
    dict set sinks [get_full_name $pin] $pin
  }
}
puts "flat timing $corner: [dict size $sinks] clk sinks"

# Read each sink's rising clock arrival
# The skew takes the middle of early and late, so that the 5% derate does not count as skew.
set arrivals {}
set unread {}
# The pin's rising arrivals, to 0.001 ps as report_arrival prints them, from properties that the
# layout tool and OpenSTA both give
dict for {name pin} $sinks {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {[string is double -strict $early] && [string is double -strict $late] && abs($early) < 1e6 && abs($late) < 1e6} {
    set early [format %.3f $early]
    set late [format %.3f $late]
    lappend arrivals [list $name $early $late [expr {($early + $late) / 2.0}]]
  } else {
    lappend unread $name
  }
}
if {[llength $unread]} {
  puts "flat timing $corner: FAIL, no clk arrival at [llength $unread] sinks, first [lindex $unread 0]"
  exit 1
}

# Report insertion delay and skew
set by_late [lsort -real -decreasing -index 2 $arrivals]
set by_middle [lsort -real -index 3 $arrivals]
set insertion [lindex $by_late 0 2]
set skew [expr {[lindex $by_middle end 3] - [lindex $by_middle 0 3]}]
puts [format "flat timing %s: insertion %.1f ps (limit %s), skew %.1f ps (limit %s)" \
  $corner $insertion $::env(INSERTION_LIMIT) $skew $::env(SKEW_LIMIT)]
puts "flat timing $corner: latest sinks"
foreach item [lrange $by_late 0 4] {
  puts [format "flat timing %s:   %-70s %8.1f ps" $corner [lindex $item 0] [lindex $item 2]]
}
puts "flat timing $corner: earliest sinks"
foreach item [lrange $by_middle 0 4] {
  puts [format "flat timing %s:   %-70s %8.1f ps" $corner [lindex $item 0] [lindex $item 3]]
}
set groups {}
foreach item $arrivals {
  set group top
  regexp {^(u_partition[0-9]+)/} [lindex $item 0] -> group
  dict lappend groups $group [lindex $item 3]
}
set all_times {}
set partition_times {}
foreach group [lsort [dict keys $groups]] {
  set times [dict get $groups $group]
  lappend all_times {*}$times
  if {$group ne "top"} {
    lappend partition_times {*}$times
  }
  puts [format "flat timing %s: %-13s %6d sinks from %7.1f to %7.1f ps, mean %7.1f ps" $corner $group [llength $times] \
    [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] \
    [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]]
}

# Report how far the top's registers sit from the partitions' and from all sinks, on average
proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}
set top_mean [mean [dict get $groups top]]
puts [format "flat timing %s: top registers' mean arrival %.1f ps, %+.1f ps from the partitions' mean, %+.1f ps from the mean over all sinks" \
  $corner $top_mean [expr {$top_mean - [mean $partition_times]}] [expr {$top_mean - [mean $all_times]}]]
if {$insertion > $::env(INSERTION_LIMIT)} {
  lappend failures [format "insertion %.1f ps" $insertion]
}
if {$skew > $::env(SKEW_LIMIT)} {
  lappend failures [format "skew %.1f ps" $skew]
}

# Give the verdict
if {[llength $failures]} {
  puts "flat timing $corner: FAIL, [join $failures {, }]"
  exit 1
}
puts "flat timing $corner: PASS"
