# Scan flop swap

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/common.tcl
source $::env(SETTINGS)

read_db $build_dir/$::env(STAGE_IN).odb
set db [ord::get_db]
set block [ord::get_db_block]

# Find the scan enable net, making one on the port if the netlist left it unconnected
set enable_port [$block findBTerm $scan_enable_port]
if {$enable_port eq "NULL"} {
  stop "no port $scan_enable_port"
}
set enable_net [$enable_port getNet]
if {$enable_net eq "NULL"} {
  set enable_net [odb::dbNet_create $block $scan_enable_port]
  $enable_port connect $enable_net
}

# Swap each plain rising- or falling-edge flop for the scan flop of the same drive and threshold.
# The kit's scan flops have QN only, like the plain flops that synthesis maps to, so no output
# changes polarity. SI stays open until the chains are stitched by location.
set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^DFF([HL])QNx([0-9])_ASAP7_75t_(\w+)$} $name -> edge drive flavour]} {
    if {[regexp {^DFF} $name]} {
      lappend kept "[$inst getName] ($name)"
    }
    continue
  }
  set scan_master [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$flavour]
  if {$scan_master eq "NULL"} {
    lappend kept "[$inst getName] ($name)"
    continue
  }
  set connections {}
  foreach pin {CLK D QN} {
    lappend connections $pin [[$inst findITerm $pin] getNet]
  }
  set inst_name [$inst getName]
  set location [$inst getLocation]
  set orient [$inst getOrient]
  set status [$inst getPlacementStatus]
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $inst_name]
  $scan_inst setOrient $orient
  $scan_inst setLocation {*}$location
  $scan_inst setPlacementStatus $status
  foreach {pin net} $connections {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $enable_net
  incr swapped
}
global_connect
puts "scan: swapped $swapped flops"

# Stop on flops without a scan twin, such as those with an asynchronous reset
if {[llength $kept] > 0} {
  puts [join $kept \n]
  stop "[llength $kept] flops have no scan twin"
}

save_stage $::env(STAGE_OUT)
