# Scan chains by location

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/common.tcl
source $::env(SETTINGS)

read_db $build_dir/$::env(STAGE_IN).odb
set block [ord::get_db_block]

# Trace a clock pin back through buffers and clock gates to its port
proc clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 50 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver NULL
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq "NULL"} {
      break
    }
    set next NULL
    foreach input [[$driver getInst] getITerms] {
      if {[$input isInputSignal] && [[$input getMTerm] getName] in {A CLK}} {
        set next [$input getNet]
      }
    }
    set net $next
  }
  return ""
}

proc output_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan"]
    $iterm connect $net
  }
  return $net
}

proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    stop "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $bterm connect $net
  }
  return $net
}

# Group the scan flops by the clock port that reaches them
array set domain_flops {}
foreach inst [$block getInsts] {
  if {[regexp {^SDF} [[$inst getMaster] getName]]} {
    lappend domain_flops([clock_root [$inst findITerm CLK]]) $inst
  }
}

# Mark first synchronizer stages: flops fed straight from another clock's flop, or named as such
set first_stages {}
foreach domain [array names domain_flops] {
  foreach inst $domain_flops($domain) {
    set feeder_domain $domain
    set net [[$inst findITerm D] getNet]
    if {$net ne "NULL"} {
      foreach iterm [$net getITerms] {
        set feeder [$iterm getInst]
        if {[$iterm isOutputSignal] && [regexp {^(SDF|DFF)} [[$feeder getMaster] getName]]} {
          set feeder_domain [clock_root [$feeder findITerm CLK]]
        }
      }
    }
    set named 0
    foreach pattern $synchronizer_patterns {
      if {[string match $pattern [$inst getName]]} {
        set named 1
      }
    }
    if {$feeder_domain ne $domain || $named} {
      lappend first_stages $inst
    }
  }
}
puts "scan: [llength $first_stages] first synchronizer stages"

foreach {domain ports} $scan_domains {
  if {![info exists domain_flops($domain)]} {
    stop "no scan flops on clock $domain"
  }
  set flops $domain_flops($domain)
  lassign $ports first_chain last_chain
  set chains [expr {$last_chain - $first_chain + 1}]

  # Cut the die into one strip a chain and run each strip up and down in bands
  set by_x [lsort -integer -index 1 [lmap inst $flops {list $inst [lindex [$inst getLocation] 0] [lindex [$inst getLocation] 1]}]]
  set length [expr {int(ceil([llength $by_x] / double($chains)))}]
  if {$length > $scan_chain_limit} {
    stop "clock $domain needs chains of $length flops on $chains ports, over the limit of $scan_chain_limit"
  }
  set band [ord::microns_to_dbu $scan_band_height]
  for {set chain 0} {$chain < $chains} {incr chain} {
    set strip [lrange $by_x [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]]
    set keyed {}
    foreach entry $strip {
      lassign $entry inst x y
      set row [expr {$y / $band}]
      set key [expr {$row % 2 ? -$x : $x}]
      lappend keyed [list $inst $row $key]
    }
    set order [lmap entry [lsort -integer -index 1 [lsort -integer -index 2 $keyed]] {lindex $entry 0}]

    # Move a first synchronizer stage off the end of the chain
    while {[lindex $order end] in $first_stages && [lindex $order 0] ni $first_stages} {
      set order [linsert [lrange $order 0 end-1] 0 [lindex $order end]]
    }
    if {[lindex $order end] in $first_stages} {
      stop "chain [expr {$first_chain + $chain}] can only end on a synchronizer"
    }

    # Stitch scan_in, each flop's QN into the next SI, and the last QN to scan_out
    set index [expr {$first_chain + $chain}]
    set previous [port_net "$scan_in_port\[$index\]"]
    foreach inst $order {
      set si [$inst findITerm SI]
      if {[$si getNet] ne "NULL"} {
        $si disconnect
      }
      $si connect $previous
      set previous [output_net $inst]
    }
    set out_port [$block findBTerm "$scan_out_port\[$index\]"]
    set old_net [$out_port getNet]
    if {$old_net ne "NULL"} {
      $out_port disconnect
      set loads [lmap iterm [$old_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
      if {[llength $loads] == 0 && [llength [$old_net getBTerms]] == 0} {
        foreach iterm [$old_net getITerms] {
          if {[regexp {^TIE} [[[$iterm getInst] getMaster] getName]]} {
            odb::dbInst_destroy [$iterm getInst]
          }
        }
        odb::dbNet_destroy $old_net
      }
    }
    $out_port connect $previous
    puts "scan: chain $index on $domain, [llength $order] flops, [[lindex $order 0] getName] to [[lindex $order end] getName]"
  }
}

# Gate the scan ports with the scan mode
# Functional mode then has no path from a west scan input or to an east scan
# output across the die, while shift mode passes the chains unchanged.
proc gate_scan_port {bterm master mode_net} {
  set block [ord::get_db_block]
  regexp {^([a-z_]+)\[([0-9]+)\]} [$bterm getName] -> base index
  set gate [odb::dbInst_create $block $master "${base}_gate_$index"]
  set port_net [$bterm getNet]
  set chain_net [odb::dbNet_create $block "${base}_chain_$index"]

  # Start the gate beside its port, inside the core, for legalization
  set core [$block getCoreArea]
  set pin_box [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {max([$core xMin], min([$core xMax] - 2000, [$pin_box xMin]))}]
  set y [expr {max([$core yMin], min([$core yMax] - 2000, [$pin_box yMin]))}]
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED

  # Move the chain's pins to a net of their own and leave the port on its own net, whose name
  # stays the port's. Repair that later buffers a port net renamed here rewired it into loops.
  foreach iterm [$port_net getITerms] {
    $iterm disconnect
    $iterm connect $chain_net
  }
  [$gate findITerm B] connect $mode_net
  if {[$bterm getIoType] eq "INPUT"} {
    [$gate findITerm A] connect $port_net
    [$gate findITerm Y] connect $chain_net
  } else {
    [$gate findITerm A] connect $chain_net
    [$gate findITerm Y] connect $port_net
  }
}

if {[info exists scan_port_gate_master]} {
  set gate_master [[ord::get_db] findMaster $scan_port_gate_master]
  set mode_net [port_net $scan_mode_port]
  set gated 0
  foreach bterm [$block getBTerms] {
    if {[string match "$scan_out_port\\\[*" [$bterm getName]] || [string match "$scan_in_port\\\[*" [$bterm getName]]} {
      gate_scan_port $bterm $gate_master $mode_net
      incr gated
    }
  }
  puts "scan: $gated scan ports gated by $scan_mode_port"
}

save_stage $::env(STAGE_OUT)
