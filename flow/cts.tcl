# Clock tree and repair

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/backend.tcl
source $flow_dir/scan_order.tcl

guard_sdc_queries
define_corners ss ff
read_corner_libs ss ss
read_corner_libs ff ff
read_db $build_dir/$::env(STAGE_IN).odb
read_constraints
source $kit_dir/setRC.tcl
set_wire_rc -clock -layer M5
run_hook repair
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use
set block [ord::get_db_block]

# Take the SRAM clock pins off the clock net. The tree builder would give the SRAMs a macro tree
# of their own, clocked well before the registers that they talk to.
set sram_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} {
    continue
  }
  foreach name $sram_clock_pins {
    set iterm [$inst findITerm $name]
    lappend sram_clocks $iterm
    $iterm disconnect
  }
}
puts "cts: took [llength $sram_clocks] SRAM clock pins off the tree"

# Swap every clock gate to its LVT twin, so that gated branches scale with the LVT tree
# buffers between corners. An RVT gate made gated registers 35 ps early at the fast corner.
set swapped 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[string match ICG*_ASAP7_75t_R $name]} {
    $inst swapMaster [[ord::get_db] findMaster [regsub {_R$} $name _L]]
    incr swapped
  }
}
puts "cts: $swapped clock gates swapped to LVT"

# Build the tree from the clock pin
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -apply_ndr none \
  {*}[tool_options clock_tree]

proc is_register {master} {
  expr {[$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]]}
}

# Find the leaf nets of the tree that drive registers directly, behind buffers only
proc tree_leaf_nets {root} {
  set leaves {}
  set pending [list $root]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set registers 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] && [$iterm getIoType] ne "INPUT"} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if {[is_register $master]} {
        incr registers
      } elseif {[string match BUF* [$master getName]] || [string match INV* [$master getName]]} {
        foreach output [[$iterm getInst] getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      }
    }
    if {$registers > 0} {
      lappend leaves $net
    }
  }
  return $leaves
}

# Give each SRAM a branch of two buffers of its own, taken from the tree one level above the
# leaf buffers of the nearest registers, so that it sees the insertion delay of the logic
# around it. Hanging its 50 fF on a register leaf, or on that leaf's parent, made it 50 to 190 ps late.
set root [[$block findBTerm clk] getNet]
set leaves [tree_leaf_nets $root]
puts "cts: [llength $leaves] leaf nets drive registers on the ungated tree"
set sram_buffers {}
foreach {iterm write_clock} $sram_clocks {
  set inst [$iterm getInst]
  lassign [$iterm getAvgXY] found x y
  set best ""
  set best_distance 1e12
  foreach net $leaves {
    foreach sink [$net getITerms] {
      if {![is_register [[$sink getInst] getMaster]]} {
        continue
      }
      lassign [$sink getAvgXY] found sink_x sink_y
      set distance [expr {abs($sink_x - $x) + abs($sink_y - $y)}]
      if {$distance < $best_distance} {
        set best_distance $distance
        set best $net
      }
    }
  }
  set leaf_buffer [[$best getFirstOutput] getInst]
  set parent_buffer [[[[$leaf_buffer findITerm A] getNet] getFirstOutput] getInst]
  set grandparent [[$parent_buffer findITerm A] getNet]
  set name [regsub -all {[^A-Za-z0-9]+} [$inst getName] _]
  set branch [odb::dbInst_create $block [$parent_buffer getMaster] clkbuf_branch_${name}]
  set branch_net [odb::dbNet_create $block clknet_branch_${name}]
  set buffer [odb::dbInst_create $block [$leaf_buffer getMaster] clkbuf_${name}]
  set net [odb::dbNet_create $block clknet_${name}]
  $branch_net setSigType CLOCK
  $net setSigType CLOCK
  [$branch findITerm A] connect $grandparent
  [$branch findITerm Y] connect $branch_net
  [$buffer findITerm A] connect $branch_net
  [$buffer findITerm Y] connect $net
  foreach pin $sram_clock_pins {
    [$inst findITerm $pin] connect $net
  }
  foreach cell [list $branch $buffer] {
    $cell setLocation [expr {int($x)}] [expr {int($y)}]
    $cell setPlacementStatus PLACED
  }
  puts [format "cts: %s clocked by %s and %s, at the level of %s" [$inst getName] [$branch getName] \
    [$buffer getName] [$leaf_buffer getName]]
  set great_grandparent [[[[$grandparent getFirstOutput] getInst] findITerm A] getNet]
  lappend sram_buffers [list $branch $buffer $inst [list $grandparent $great_grandparent]]
}

# Route the tree's inner nets and the SRAM branches at double spacing, which keeps them off the
# crowded tracks at the SRAM pin edges. Leaf nets keep the default rule. The router writes
# double-width ASAP7 wires back at the least width, because its vias cannot be as wide.
create_ndr -name $clock_ndr -spacing *2
set ruled 0
set pending [list $root]
set seen [dict create]
while {[llength $pending] > 0} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  if {[dict exists $seen [$net getName]]} {
    continue
  }
  dict set seen [$net getName] 1
  set registers 0
  set srams 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] && [$iterm getIoType] ne "INPUT"} {
      continue
    }
    set master [[$iterm getInst] getMaster]
    if {[$master getName] eq $sram_master} {
      incr srams
    } elseif {[is_register $master]} {
      incr registers
    } elseif {[$master getType] eq "CORE"} {
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      }
    }
  }
  if {$registers == 0 || $srams > 0} {
    assign_ndr -ndr $clock_ndr -net [$net getName]
    incr ruled
  }
}
puts "cts: $ruled inner and SRAM clock nets take the rule $clock_ndr"

detailed_placement
estimate_parasitics -placement

# Choose the tap and the last buffer's size of each SRAM branch to land nearest the
# registers' mean arrival at the slow corner
set target [report_clock_arrivals ss]
foreach entry $sram_buffers {
  lassign $entry branch buffer inst taps
  set pin [string map {\\ ""} [$inst getName]]/[lindex $sram_clock_pins 0]
  set best {}
  set best_gap 1e9
  foreach tap $taps {
    [$branch findITerm A] disconnect
    [$branch findITerm A] connect $tap
    foreach name $clock_buffers {
      $buffer swapMaster [[ord::get_db] findMaster $name]
      estimate_parasitics -placement
      set gap [expr {abs([pin_arrival ss $pin] - $target)}]
      if {$gap < $best_gap} {
        set best_gap $gap
        set best [list $tap $name]
      }
    }
  }
  lassign $best tap name
  [$branch findITerm A] disconnect
  [$branch findITerm A] connect $tap
  $buffer swapMaster [[ord::get_db] findMaster $name]
  puts [format "cts: %s from %s as %s, %.1f ps from the mean" [$buffer getName] [$tap getName] $name $best_gap]
}
detailed_placement
run_hook clock_tree
estimate_parasitics -placement
balance_sram_clocks

# Order each chain by clock arrival, so that shifting needs no hold cells
if {[info exists scan_order_corner]} {
  order_scan_chains $scan_order_corner
  estimate_parasitics -placement
}
report_clock_arrivals ss
report_clock_arrivals ff

# Read the constraints again, so that port budgets follow the tree through its mean arrival
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

# Repair setup at the slow corner and hold at the fast one, then legalize
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
repair_timing -setup -setup_margin $setup_margin
report_checks -path_delay min -scene ff -from [all_inputs -no_clocks] -group_path_count 200 -endpoint_path_count 1 \
  -format end > $build_dir/cts_input_hold.rpt
set before_hold [instance_names]
repair_hold $hold_margin
report_hold_buffers $before_hold cts
detailed_placement
optimize_mirroring
check_placement -verbose
check_supplies

estimate_parasitics -placement
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $build_dir/cts_timing.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded >> $build_dir/cts_timing.rpt
report_clock_arrivals ss
report_clock_arrivals ff
report_figures cts
save_stage $::env(STAGE_OUT)
