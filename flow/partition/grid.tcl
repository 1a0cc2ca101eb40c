# Partition power grid

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/../common.tcl
# The build's settings for the stage, the released ones by default
source [settings_file $flow_dir]

read_db $build_dir/4_taps.odb

# Connect every supply pin, the SRAMs' included
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build rails, M5 straps and the M6 straps that are the partition's supply pins
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_strap_width -pitch $m5_strap_pitch -offset [expr {$m5_strap_pitch / 2}] -spacing [expr {$m5_strap_pitch / 2 - $m5_strap_width}]

# Flank the clock-pin edge of each SRAM with a VSS and VDD strap
# The halo cuts the rails beside an SRAM, so without these the SRAM clock buffers there are fed
# along up to a full strap pitch of rail from one side. Where a strap of the core's pitch already
# stands where the flank's first strap would go, the router's grid builder drops the flank without
# a message, as it did at one SRAM of the narrow derivative (R33: its clock buffer's rail fed from
# 3.7 um away, 0.609% of own drop against the partition's 0.6% share at clock buffers). That strap
# then serves as the flank's first, and the second goes beside it.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_left [expr {[[$block getCoreArea] xMin] / double($dbu)}]
set pair_pitch [expr {$m5_strap_width + $sram_strap_spacing}]
# Centres of the core's straps of each net, from the stripe above: VSS at half a pitch, VDD a
# half pitch after it, counted from the core's left edge
proc core_strap_near {net x} {
  set first [expr {$::m5_strap_pitch / 2.0 + ($net eq "POWER" ? $::m5_strap_pitch / 2.0 : 0.0)}]
  set step [expr {round(($x - $::core_left - $first) / $::m5_strap_pitch)}]
  return [expr {$::core_left + $first + $step * $::m5_strap_pitch}]
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} {
    continue
  }
  set box [$inst getBBox]
  set clock_pin [[$inst findITerm rclk] getBBox]
  if {[$clock_pin xMin] - [$box xMin] < [$box xMax] - [$clock_pin xMax]} {
    set nearest [expr {[$box xMin] / double($dbu) - $sram_halo - $sram_strap_gap - $m5_strap_width / 2}]
    set first [expr {$nearest - $pair_pitch}]
    set first_net POWER
    set away -1
  } else {
    set first [expr {[$box xMax] / double($dbu) + $sram_halo + $sram_strap_gap + $m5_strap_width / 2}]
    set first_net GROUND
    set away 1
  }
  # The flank's strap nearer to the SRAM, and the other one
  set flank [expr {$away > 0 ? $first : $first + $pair_pitch}]
  set second [expr {$flank + $away * $pair_pitch}]
  # A core strap clashes with a flank strap where the gap between their edges is under half the
  # flank's own spacing, unless the two are of one net and overlap, when they merge (R33: a gap
  # of 0.004 um to the other net's strap dropped a flank, and one of 0.224 um left it)
  set clash {}
  foreach net {POWER GROUND} {
    set core [core_strap_near $net [expr {($flank + $second) / 2}]]
    foreach {strap strap_net} [list $flank GROUND $second POWER] {
      set distance [expr {abs($core - $strap)}]
      set gap [expr {$distance - $m5_strap_width}]
      if {$gap < $sram_strap_spacing / 2 && !($net eq $strap_net && $gap < 0)} {
        lappend clash $net $core
        break
      }
    }
  }
  set name [$inst getName]
  if {![llength $clash]} {
    add_pdn_stripe -grid core -layer M5 -width $m5_strap_width -spacing $sram_strap_spacing -pitch $m5_strap_pitch \
      -offset [expr {$first - $core_left}] -number_of_straps 1 -starts_with $first_net
    continue
  }
  # The flank's VSS strap is the one nearer to the SRAM on either side. One core VSS strap, no
  # nearer to the SRAM than the flank's, takes its place.
  lassign $clash net core
  if {[llength $clash] != 2 || $net ne "GROUND" || ($core - $flank) * $away < 0} {
    error "grid: the flank of $name at [format %.3f $flank] um meets core straps $clash that it can't share"
  }
  set added [expr {$core + $away * $pair_pitch}]
  set other [core_strap_near [expr {$net eq "GROUND" ? "POWER" : "GROUND"}] $added]
  if {abs($other - $added) - $m5_strap_width < $sram_strap_spacing / 2} {
    error "grid: the flank strap of $name at [format %.3f $added] um would meet the core strap at [format %.3f $other] um"
  }
  set other_net [expr {$net eq "GROUND" ? "POWER" : "GROUND"}]
  add_pdn_stripe -grid core -layer M5 -width $m5_strap_width -pitch $m5_strap_pitch \
    -offset [expr {$added - $core_left}] -number_of_straps 1 -nets [expr {$other_net eq "POWER" ? "VDD" : "VSS"}]
  puts [format "grid: the flank of %s shares the core's %s strap at %.3f um, with its %s strap at %.3f um" \
    $name $net $core $other_net $added]
}

add_pdn_stripe -grid core -layer M6 -width $m6_strap_width -pitch $m6_strap_pitch -offset [expr {$m6_strap_pitch / 4}] -spacing [expr {$m6_strap_pitch / 2 - $m6_strap_width}] -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Land the core's M5 straps on the SRAMs' M4 supply bars
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $sram_master -halo [list $sram_halo $sram_halo $sram_halo $sram_halo]
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

check_supplies -floorplanning

save_stage 5_grid
