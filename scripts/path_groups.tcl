# Worst paths between named groups of a partition's cells, on a sign-off run's netlist and extraction
#
# Environment: CORNER (SS or FF), SIGNOFF_OUT (the sign-off run's folder), LIBS, SDC, OUT (a TSV
# file). GROUPS is a list of "NAME|FROM|TO": FROM and TO are instance name patterns of
# get_cells. FROM cells launch, TO cells capture (their data pins, registers or macros). The
# script stops on a pattern that matches no cell and on a group with no constrained path, so a
# figure is never read from an empty set.

set corner $::env(CORNER)
set signoff $::env(SIGNOFF_OUT)

proc fail {message} {
  puts "path groups $::corner: FAIL, $message"
  exit 1
}

proc require_file {path} {
  if {![file readable $path]} {
    fail "missing $path"
  }
  return $path
}

foreach lib $::env(LIBS) {
  read_liberty [require_file $lib]
}
read_verilog [require_file $signoff/layout/final.v]
link_design partition
read_spef [require_file $signoff/parasitics/$corner.spef]
set ::clock_tree_built 1
foreach sdc $::env(SDC) {
  read_sdc [require_file $sdc]
}
set_propagated_clock [all_clocks]
puts "path groups $corner: linked partition with the sign-off parasitics of $signoff"

proc cells_of {pattern} {
  set cells [get_cells -quiet $pattern]
  if {![llength $cells]} {
    fail "no cell matches $pattern"
  }
  return $cells
}

# Functional data input pins of the capturing cells: every input but the clock pins and the scan
# flops' SI and SE, whose shift paths the shift mode times
proc capture_pins {cells} {
  set pins {}
  foreach cell $cells {
    foreach pin [get_pins -quiet -of_objects $cell -filter "direction == input"] {
      if {[get_property $pin is_clock] || [get_property $pin lib_pin_name] in {SI SE}} {
        continue
      }
      lappend pins $pin
    }
  }
  return $pins
}

set out [open $::env(OUT) w]
puts $out "group\tcorner\tcheck\tslack_ps\tstartpoint\tendpoint\tfrom_cells\tto_cells"
foreach group $::env(GROUPS) {
  lassign [split $group "|"] name from to
  set from_cells [cells_of $from]
  set to_cells [cells_of $to]
  set to_pins [capture_pins $to_cells]
  if {![llength $to_pins]} {
    fail "$name: the cells of $to have no data input"
  }
  foreach check {max min} {
    set paths [find_timing_paths -from $from_cells -to $to_pins -path_delay $check -group_path_count 1]
    if {![llength $paths]} {
      fail "$name: no constrained $check path from $from to $to"
    }
    set path [lindex $paths 0]
    # In the libraries' time unit, ps for this kit's cells
    set slack [get_property $path slack]
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    set label [expr {$check eq "max" ? "setup" : "hold"}]
    puts $out [format "%s\t%s\t%s\t%.1f\t%s\t%s\t%d\t%d" $name $corner $label $slack \
      $start $end [llength $from_cells] [llength $to_cells]]
    puts [format "path groups %s: %s %s %+.1f ps, %s -> %s" $corner $name $label $slack $start $end]
  }
}
close $out
puts "path groups $corner: wrote $::env(OUT)"
