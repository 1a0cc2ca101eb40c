# Bank minimum ECO on the routed partition

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/../backend.tcl

set patch_dir $::env(PATCH_DIR)
set eco_dir $::env(ECO_DIR)
set banks {0 1 2 3}
set block_name partition

guard_sdc_queries
open_corners $::env(STAGE_IN)
set_routing_layers -signal $route_signal_layers -clock $clock_layers
set block [ord::get_db_block]
set db [ord::get_db]

# Setup to keep in hand on the routed patch, as the frozen flow's routed ECO keeps
set patch_setup_margin $eco_setup_margin

# The patch and its repair take gates of two to four inputs, in any threshold flavour. SLVT is
# allowed in this stage alone: the patch adds a gate level to each bank's one-cycle loop, and a
# swap to SLVT is the one way to speed a cell of the frozen layout without moving it. The
# project's Vt check holds SLVT to 32% of the cells.
set patch_dont_use [lsearch -all -inline -not -exact $dont_use *_ASAP7_75t_SL]
set handle [open $patch_dir/wide_cells.txt]
set patch_dont_use [concat $patch_dont_use [read $handle]]
close $handle
set_dont_use $patch_dont_use

# Note every cell of release 1.1, and lock it where it stands
set frozen_cells {}
set frozen_status {}
foreach inst [$block getInsts] {
  lappend frozen_cells $inst
  dict set frozen_status [$inst getName] [$inst getPlacementStatus]
}
puts "eco: release 1.1 holds [llength $frozen_cells] cells"

# Take out the fill, so that the patch finds free sites beside each bank's loop
remove_fillers
set frozen_cells {}
foreach inst [$block getInsts] {
  lappend frozen_cells $inst
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
puts "eco: [llength $frozen_cells] cells are left without fill, every one locked"

global_route -start_incremental

# Point of a net at which a patch cell should sit: the driver of a routed net, where the patch
# taps it with the least wire, or else the centre of the net's placed cells. Placed at the centre
# of every cell on a routed net, the patch hung long wires on register outputs, and one took
# 114 ps more from its register.
proc net_point {net placed} {
  if {![string match eco_* [$net getName]]} {
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
      return [[$driver getInst] getLocation]
    }
  }
  set sum_x 0
  set sum_y 0
  set count 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[string match eco_* [$inst getName]] && ![dict exists $placed [$inst getName]]} {
      continue
    }
    lassign [$inst getLocation] x y
    incr sum_x $x
    incr sum_y $y
    incr count
  }
  if {$count == 0} {
    return {}
  }
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

proc find_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    stop "no net $name in the routed partition"
  }
  return $net
}

# Insert each bank's patch
set touched {}
set added {}
foreach bank $banks {
  source $patch_dir/patch_bank$bank.tcl
  source $patch_dir/cells_bank$bank.tcl
  set prefix eco_bank${bank}_

  # Join the patch's inputs to the routed nets that it reads
  set nets {}
  foreach {port name} $patch_ports {
    dict set nets $port [find_net $name]
  }

  # Move each compare output's loads to a new net, which the patch drives
  foreach {port name kind} $patch_selects {
    set old [find_net $name]
    set new [odb::dbNet_create $block ${prefix}[regsub -all {[\[\]]} $port _]]
    foreach iterm [$old getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm disconnect
        $iterm connect $new
      }
    }
    dict set nets $port $new
    lappend touched $name [$new getName]
    puts "eco: bank $bank compare output $name ($kind) now drives only its patch gate"
  }

  # Create the patch's cells and its own nets
  set cells {}
  foreach {name master pins} $patch_cells {
    set inst [odb::dbInst_create $block [$db findMaster $master] $prefix$name]
    if {$inst eq "NULL"} {
      stop "can't create $prefix$name of $master"
    }
    foreach {pin port} $pins {
      if {![dict exists $nets $port]} {
        dict set nets $port [odb::dbNet_create $block $prefix[regsub -all {[\[\]]} $port _]]
      }
      [$inst findITerm $pin] connect [dict get $nets $port]
    }
    lappend cells $inst
    lappend added $inst
  }
  dict for {port net} $nets {
    lappend touched [$net getName]
  }

  # Start each cell at the mean of the points of the nets that it joins, the routed ones first
  # and then those of its placed neighbours. Pulled halfway to the old compare instead, the patch
  # crowded it and left 3,369 routing markers.
  set waiting $cells
  set placed {}
  for {set pass 0} {$pass < 20 && [llength $waiting] > 0} {incr pass} {
    set still {}
    foreach inst $waiting {
      set points {}
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
          set centre [net_point $net $placed]
          if {$centre ne {}} {
            lappend points $centre
          }
        }
      }
      if {[llength $points] == 0} {
        lappend still $inst
        continue
      }
      set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
      set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
    }
    foreach inst $waiting {
      if {$inst ni $still} {
        dict set placed [$inst getName] 1
      }
    }
    set waiting $still
  }
  if {[llength $waiting] > 0} {
    stop "bank $bank: [llength $waiting] patch cells have no placed neighbour"
  }
  puts "eco: bank $bank patch of [llength $cells] cells inserted"
}
set touched [lsort -unique $touched]

# Place the patch by timing from those starts, every cell of release 1.1 locked, and legalize it
# in free sites. Started at the drivers of the routed nets alone and only legalized, its own wires
# cost up to 190 ps a gate.
estimate_parasitics -placement
global_placement -incremental -timing_driven -density 0.95
detailed_placement
check_placement -verbose
global_connect
check_supplies

# Keep release 1.1's cells and nets from repair, or free them again
proc keep_frozen {flag {nets 1}} {
  foreach inst $::frozen_cells {
    $inst setDoNotTouch $flag
  }
  foreach net [[ord::get_db_block] getNets] {
    if {!$flag || ($nets && ![string match eco_* [$net getName]]) || [$net getSigType] eq "CLOCK"} {
      $net setDoNotTouch $flag
    }
  }
}

# Keep the clock nets' wires from the router while it routes the patch, so that the partition's
# clock latency stays as its views state it
proc keep_clock_nets {flag} {
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] eq "CLOCK"} {
      $net setDoNotTouch $flag
    }
  }
}

# Give the patch its drive on placement estimates, with release 1.1's cells and nets kept from
# repair, so that drive is added only as new cells or sizes of the patch's own. Repaired on
# global routes instead, the patch came out of routing 335 ps worse: the repair's own wire
# estimate there read its paths short and sized little.
estimate_parasitics -placement
report_figures eco_placed
keep_frozen 1
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
repair_timing -setup -setup_margin $patch_setup_margin -skip_cell_moves
detailed_placement
check_placement -verbose
keep_frozen 0
report_figures eco_repaired

# Collect the patch as it now stands, with the cells that repair added, and every net it joins
set added {}
set touched_nets {}
foreach inst [$block getInsts] {
  if {![dict exists $frozen_status [$inst getName]]} {
    lappend added $inst
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
        lappend touched_nets [[$iterm getNet] getName]
      }
    }
  }
}
set touched [lsort -unique [concat $touched $touched_nets]]
puts "eco: [llength $added] cells added, [llength $touched] nets to route again"

# Route again only the nets whose pins changed
foreach name $touched {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
keep_clock_nets 1
detailed_route -output_drc $eco_dir/route_drc.rpt -bottom_routing_layer [lindex [split $route_signal_layers -] 0] \
  -top_routing_layer [lindex [split $route_signal_layers -] 1] -verbose 1
keep_clock_nets 0
detailed_route -check_only -output_drc $eco_dir/route_drc.rpt
set markers [count_markers $eco_dir/route_drc.rpt]
puts "eco: $markers routing markers after the patch"
if {$markers > 0} {
  write_db $eco_dir/routed.odb
  stop "$markers routing markers are left after the patch"
}

# Time the patch on extracted wires
proc extract_patch {} {
  extract_parasitics -ext_model_file $::kit_dir/rcx_patterns.rules
  write_spef $::eco_dir/final.spef
  read_spef -corner ss $::eco_dir/final.spef
  read_spef -corner ff $::eco_dir/final.spef
}
extract_patch
report_figures eco_routed
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded > $eco_dir/routed_timing.rpt


# Pad the ends that the patch's wires took under the hold margin, with delay cells in front of
# them, and route what changed. Release 1.1's cells stay as they are; their nets may take a pad.
if {[sta::worst_slack -min] < $eco_hold_margin} {
  keep_frozen 1 0
  global_route -start_incremental
  repair_hold $eco_hold_margin
  detailed_placement
  check_placement -verbose
  global_route -end_incremental
  keep_frozen 0
  keep_clock_nets 1
  detailed_route -output_drc $eco_dir/route_drc.rpt -bottom_routing_layer [lindex [split $route_signal_layers -] 0] \
    -top_routing_layer [lindex [split $route_signal_layers -] 1] -verbose 1
  keep_clock_nets 0
  detailed_route -check_only -output_drc $eco_dir/route_drc.rpt
  set markers [count_markers $eco_dir/route_drc.rpt]
  puts "eco: $markers routing markers after hold repair"
  if {$markers > 0} {
    write_db $eco_dir/routed.odb
    stop "$markers routing markers are left after hold repair"
  }
  extract_patch
  report_figures eco_hold
}
write_db $eco_dir/routed.odb

# Swap the cells of a path that misses the margin to SLVT, latest path first. Each swap keeps the
# cell's footprint, pins and wires, which no other change in a frozen layout does. Delay cells,
# and cells whose output is within 10 ps of the hold margin at FF, keep their threshold: swaps of
# the hold cells on one input path had taken its hold from 6.9 to 2.5 ps.
set swapped {}
for {set round 1} {$round <= 40 && [sta::worst_slack -max] < $patch_setup_margin} {incr round} {
  set path [lindex [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack] 0]
  set count 0
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set cell [get_property $pin instance]
    if {$cell eq "" || $cell eq "NULL"} {
      continue
    }
    set inst [[ord::get_db_block] findInst [get_full_name $cell]]
    if {$inst eq "NULL" || [string match clkbuf* [$inst getName]]} {
      continue
    }
    set master [[$inst getMaster] getName]
    if {[get_property $pin direction] ne "output" || [get_property $pin slack_min] < $eco_hold_margin + 10} {
      continue
    }
    if {[regexp {^(.*_ASAP7_75t_)(R|L)$} $master -> stem] && ![string match {*DFF*} $master]
        && ![string match {SDF*} $master] && ![string match {ICG*} $master] && ![string match {HB*} $master]} {
      set slvt [$db findMaster ${stem}SL]
      if {$slvt ne "NULL" && $inst ni $swapped} {
        $inst swapMaster $slvt
        lappend swapped $inst
        incr count
      }
    }
  }
  if {$count == 0} {
    puts "eco: the latest path has no cell left to swap"
    break
  }
  puts "eco: swap round $round took $count cells to SLVT, worst setup [format %.1f [sta::worst_slack -max]] ps"
}
puts "eco: [llength $swapped] cells swapped to SLVT"

# Fill every row again
set fillers {}
foreach cell $fill_cells {
  foreach flavour {R L SL} {
    lappend fillers [regsub {_R$} $cell _$flavour]
  }
}
filler_placement $fillers
global_connect
check_placement -verbose
check_supplies

# Unlock release 1.1's cells as they were
foreach inst $frozen_cells {
  if {[dict exists $frozen_status [$inst getName]]} {
    $inst setPlacementStatus [dict get $frozen_status [$inst getName]]
  }
}

# Write the patched layout, then its extraction and timing
write_db $eco_dir/final.odb
write_def $eco_dir/final.def
write_verilog $eco_dir/final.v
extract_patch
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $eco_dir/final_timing.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded >> $eco_dir/final_timing.rpt
report_clock_arrivals ss
report_clock_arrivals ff
source $flow_dir/loops.tcl
report_bank_loops $eco_dir/loop_slack.rpt
report_figures final
