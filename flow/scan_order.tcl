# Scan chains in clock arrival order

# Clock arrival at one pin at one corner, midway between early and late, from any clock
proc scan_clock_arrival {corner pin} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
  if {![regexp {\(\w+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    stop "no $corner clock arrival at [get_full_name $pin]"
  }
  return [expr {($early + $late) / 2.0}]
}

# Buffers, inverters and delay cells, which pass a chain on
proc repeater {inst} {
  return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

# Follow a net through buffers to the scan inputs that it reaches
proc scan_loads {net} {
  set loads {}
  set pending [list $net]
  while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SI"} {
        lappend loads $inst
      } elseif {[repeater $inst]} {
        lappend pending [[$inst findITerm Y] getNet]
      }
    }
  }
  return $loads
}

# List a chain's flops from its first net
proc scan_chain {first_net} {
  set chain {}
  set net $first_net
  while {1} {
    set loads [scan_loads $net]
    if {[llength $loads] != 1} {
      break
    }
    set inst [lindex $loads 0]
    if {$inst in $chain} {
      stop "scan chain through [$inst getName] loops"
    }
    lappend chain $inst
    set net [[$inst findITerm QN] getNet]
  }
  return $chain
}

# Take out repeaters left with no load once the chains are restitched
proc remove_idle_buffers {} {
  set removed 0
  set again 1
  while {$again} {
    set again 0
    foreach inst [[ord::get_db_block] getInsts] {
      if {![repeater $inst]} {
        continue
      }
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL" && ([llength [$output getITerms]] > 1 || [llength [$output getBTerms]] > 0)} {
        continue
      }
      odb::dbInst_destroy $inst
      if {$output ne "NULL"} {
        odb::dbNet_destroy $output
      }
      incr removed
      set again 1
    }
  }
  return $removed
}

# Restitch each chain so that a flop never shifts into one clocked later. Flops of one clock leaf
# stay together, leaves go from the latest arrival at FF to the earliest, and the last flop stays
# last, because stitching placed it off a synchronizer's first stage. The first flop stays first,
# nearest the scan input: where the port is not gated, its path is timed within the port's
# budget, which a flop across the die missed.
proc order_scan_chains {corner} {
  set block [ord::get_db_block]
  set hops 0
  set indices {}
  foreach {domain range} $::scan_domains {
    lassign $range first last
    for {set index $first} {$index <= $last} {incr index} {
      lappend indices $index
    }
  }
  foreach index $indices {
    # A chain starts on its gate's net where the scan ports are gated, else on its port's net
    set first_net [$block findNet "${::scan_in_port}_chain_$index"]
    set out_end [$block findInst "${::scan_out_port}_gate_$index"]
    if {$first_net eq "NULL" && $out_end eq "NULL"} {
      set first_net [[$block findBTerm "${::scan_in_port}\[$index\]"] getNet]
      set out_end [$block findBTerm "${::scan_out_port}\[$index\]"]
    }
    if {$first_net eq "NULL" || $out_end eq "NULL"} {
      stop "no chain net or scan output for chain $index"
    }
    set chain [scan_chain $first_net]
    if {[llength $chain] < 2} {
      stop "chain $index has [llength $chain] flops"
    }
    set last [lindex $chain end]
    set reached 0
    set pending [list [[$last findITerm QN] getNet]]
    while {[llength $pending] > 0} {
      set pending [lassign $pending net]
      if {$out_end in [$net getBTerms]} {
        set reached 1
      }
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {$inst eq $out_end} {
          set reached 1
        } elseif {[$iterm isInputSignal] && [repeater $inst]} {
          lappend pending [[$inst findITerm Y] getNet]
        }
      }
    }
    if {!$reached} {
      stop "chain $index stops at [$last getName] short of its scan output"
    }

    # Group the flops by clock leaf with the leaf's mean arrival
    set first [lindex $chain 0]
    set leaves {}
    foreach inst [lrange $chain 1 end-1] {
      dict lappend leaves [[[$inst findITerm CLK] getNet] getName] $inst
    }
    set ranked {}
    dict for {leaf flops} $leaves {
      set total 0.0
      foreach inst $flops {
        set time [scan_clock_arrival $corner [get_pins [$inst getName]/CLK]]
        set total [expr {$total + $time}]
      }
      set ordered [lsort -integer -index 1 [lmap inst $flops {list $inst {*}[$inst getLocation]}]]
      lappend ranked [list [expr {$total / [llength $flops]}] [lmap entry $ordered {lindex $entry 0}]]
    }
    set order [list $first]
    foreach entry [lsort -real -decreasing -index 0 $ranked] {
      lappend order {*}[lindex $entry 1]
    }
    lappend order $last

    # Stitch the scan inputs in the new order
    set previous $first_net
    foreach inst $order {
      set si [$inst findITerm SI]
      $si disconnect
      $si connect $previous
      set previous [[$inst findITerm QN] getNet]
    }
    incr hops [dict size $leaves]
    puts "scan: chain $index, [llength $order] flops over [dict size $leaves] clock leaves"
  }
  puts "scan: removed [remove_idle_buffers] buffers left without loads"
}
