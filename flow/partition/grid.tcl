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
# along up to a full strap pitch of rail from one side.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_left [expr {[[$block getCoreArea] xMin] / double($dbu)}]
set pair_pitch [expr {$m5_strap_width + $sram_strap_spacing}]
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
  } else {
    set first [expr {[$box xMax] / double($dbu) + $sram_halo + $sram_strap_gap + $m5_strap_width / 2}]
    set first_net GROUND
  }
  add_pdn_stripe -grid core -layer M5 -width $m5_strap_width -spacing $sram_strap_spacing -pitch $m5_strap_pitch \
    -offset [expr {$first - $core_left}] -number_of_straps 1 -starts_with $first_net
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
