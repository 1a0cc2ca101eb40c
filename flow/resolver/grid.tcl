# Top power grid

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/../common.tcl
# The build's settings for the stage, the released ones by default
source [settings_file $flow_dir]
source $flow_dir/straps.tcl

read_db $build_dir/3_pins.odb
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]

# Connect every supply pin, the partitions' included
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Under each bump column lay four M9 straps, VDD and VSS in turn, so that a bump of either supply
# has two straps of its own under it, and between two columns a group of three VDD straps and
# then one of three VSS straps, so that each supply has five straps in every bump pitch. The deck
# allows M9 no wider than 2 um, so each bump square is built from parallel straps. The grid
# builder silently drops a strap that stands 2 um or less from another, hence the wide steps.
# Where the settings ask for fine M9, it is laid as M8 is instead, narrow straps of both supplies
# in turn, so that every bump square holds straps of its own supply and each supply has 44% of
# the layer.
set columns [bump_lines [ord::dbu_to_microns [$die xMin]] [ord::dbu_to_microns [$die xMax]] $bump_pitch $bump_size]
set m9_first [expr {[lindex $columns 0] - [ord::dbu_to_microns [$core xMin]]}]

# Build rails in the spine and channels, M7 straps over everything, and an M8 and M9 mesh
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
foreach set [m7_strap_sets] {
  lassign $set first pitch offset
  add_pdn_stripe -grid core -layer M7 -width $m7_strap_width -pitch [ord::dbu_to_microns $pitch] \
    -offset [ord::dbu_to_microns $offset] -spacing $m7_strap_spacing -starts_with $first
}
add_pdn_stripe -grid core -layer M8 -width $m8_strap_width -pitch $m8_strap_pitch -offset [expr {$m8_strap_pitch / 4}] -spacing [expr {$m8_strap_pitch / 2 - $m8_strap_width}] -starts_with POWER
if {$m9_fine} {
  add_pdn_stripe -grid core -layer M9 -width $m9_fine_width -pitch $m9_fine_pitch -offset [expr {$m9_fine_pitch / 4}] -spacing [expr {$m9_fine_pitch / 2 - $m9_fine_width}] -starts_with POWER
} else {
  foreach pair {-1.5 0.5} {
    add_pdn_stripe -grid core -layer M9 -width $m9_strap_width -pitch $bump_pitch -offset [expr {$m9_first + $pair * $m9_column_step}] -spacing [expr {$m9_column_step - $m9_strap_width}] -starts_with POWER
  }
  set m9_group_step [expr {$bump_pitch / 3.0}]
  for {set k 0} {$k < $m9_group_straps} {incr k} {
    set offset [expr {$m9_first + $m9_group_step + ($k - ($m9_group_straps - 1) / 2.0) * $m9_strap_step}]
    add_pdn_stripe -grid core -layer M9 -width $m9_strap_width -pitch $bump_pitch -offset $offset -spacing [expr {$m9_group_step - $m9_strap_width}] -starts_with POWER
  }
}
add_pdn_connect -grid core -layers {M1 M2}

# Space the V6 cuts of the rail stacks and the V8 cuts of the mesh wider than the grid builder's
# default. Its V6 arrays stand 34 nm apart, against 45 nm in the DRC deck, and its V8 arrays
# break the GDS check.
add_pdn_connect -grid core -layers {M2 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Land the M7 straps on the partitions' M6 supply pins, with the same care for the V6 cut spacing
define_pdn_grid -name partition -voltage_domains CORE -macro -cells $partition_master -halo [list $partition_halo $partition_halo $partition_halo $partition_halo]
add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch {0.078 0.078}

pdngen
check_supplies -floorplanning

# Stop unless the M7 straps stand where the pins stage left their tracks free
set drawn {}
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M7"} {
        lappend drawn [list $net [$box xMin] [$box xMax]]
      }
    }
  }
}
set drawn [lsort -integer -index 1 [lsort -unique $drawn]]
set planned [m7_strap_spans]
if {$drawn ne $planned} {
  set missing [lmap span $planned {expr {$span in $drawn ? [continue] : $span}}]
  set extra [lmap span $drawn {expr {$span in $planned ? [continue] : $span}}]
  stop "M7 straps differ from the plan, missing [lrange $missing 0 5], extra [lrange $extra 0 5]"
}
puts "grid: [llength $drawn] M7 straps, as planned"

save_stage 5_grid
