# Cell and wire split of each bank's worst loop path, on one stage of a partition
#
# The loop runs from the SRAM's read data and the bank's forward registers, through the forward
# select, the compare and the select, to the forward register's input. For each bank this writes
# the worst path's slack at SS and FF and, at SS, its delay split into the SRAM's read, the cells,
# and the wires between them. Wires are estimated from placement before the tree, from global route
# on a globally routed stage, and extracted on a routed one.

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/backend.tcl
source $flow_dir/bank_minimum/loops.tcl

set stage $::env(STAGE_IN)
set sram_read_clock_pin [lindex $sram_clock_pins 0]
set ::clock_tree_built 0
set out $::env(LOOP_REPORT)
if {$stage in {7_global_place 8_scan_stitch 9_placed}} {
  # Before the tree the clock is ideal, as in the placement stage
  define_corners ss ff
  read_corner_libs ss ss
  read_corner_libs ff ff
  read_db $build_dir/$stage.odb
  read_constraints
  source $::kit_dir/setRC.tcl
} else {
  open_corners $stage
}
if {$stage in {final 13_eco}} {
  read_spef -corner ss $build_dir/final.spef
  read_spef -corner ff $build_dir/final.spef
  set wires extracted
} elseif {$stage in {11_global_route 12_route}} {
  estimate_parasitics -global_routing
  set wires "global route"
} else {
  estimate_parasitics -placement
  set wires placement
}

# Delay of a path split by the kind of each step: a step into an input pin is wire, a step to an
# output pin is a cell's, or the SRAM's where the cell is the SRAM
proc split_path {path} {
  set cell 0.0
  set wire 0.0
  set sram 0.0
  set cells 0
  set previous ""
  set first 1
  foreach point [$path points] {
    set pin [$point pin]
    set arrival [sta::time_sta_ui [$point arrival]]
    if {$first && [$pin is_driver] && [string equal [get_property [$pin instance] ref_name] $::sram_master]} {
      # The path starts at the SRAM's read data: its read delay runs from its clock's arrival
      set clock_pin [get_full_name [$pin instance]]/$::sram_read_clock_pin
      set latency [expr {$::clock_tree_built ? [pin_arrival ss [get_pins $clock_pin]] : 0.0}]
      set sram [expr {$arrival - $latency}]
    }
    if {$previous ne "" && !$first} {
      set step [expr {$arrival - $previous}]
      if {[$pin is_driver]} {
        if {[string equal [get_property [$pin instance] ref_name] $::sram_master]} {
          set sram [expr {$sram + $step}]
        } else {
          set cell [expr {$cell + $step}]
          incr cells
        }
      } else {
        set wire [expr {$wire + $step}]
      }
    }
    set first 0
    set previous $arrival
  }
  return [list $sram $cell $wire $cells]
}

set report [open $out w]
puts $report "# stage $stage, wires from $wires: bank, setup slack SS, then at SS the worst path's SRAM read, cell and wire delay (ps), cells in it, and its start"
foreach bank {0 1 2 3} {
  set pins [bank_loop_pins $bank]
  set path [lindex [find_timing_paths -to $pins -path_delay max -scene ss -group_path_count 1] 0]
  if {$path eq ""} {
    stop "no loop path of bank $bank"
  }
  lassign [split_path $path] sram cell wire cells
  set slack [get_property $path slack]
  set start [get_full_name [get_property $path startpoint]]
  set line [format "%d %.1f sram %.1f cells %.1f wires %.1f count %d from %s" $bank $slack $sram $cell $wire $cells $start]
  append line [format " ff_setup %s ff_hold %s" [worst_slack_to $pins ff max] [worst_slack_to $pins ff min]]
  puts $report $line
  puts "loops: $line"
}
close $report
puts "loops: wrote $out"
