# Top fill and final database

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/backend.tcl

guard_sdc_queries
open_top $::env(STAGE_IN)
set block [ord::get_db_block]

# Fill every row around the taps, then tie every new supply pin
filler_placement $fill_cells
global_connect
check_placement -verbose
check_supplies
check_drivers final

# Save the layout before extraction, which drops the router's patches
save_stage $::env(STAGE_OUT)
write_verilog $build_dir/final.v
write_sdc $build_dir/final.sdc

# Extract the final parasitics for the reports
time_extracted $build_dir/final.spef
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $build_dir/final_timing.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded >> $build_dir/final_timing.rpt
report_top_clock ss
report_top_clock ff
report_cells final
report_figures final

# Give M8 and M9 the extraction rules' resistance, which the kit's wire values leave at zero
# and without which the drop analysis stops
set_layer_rc -layer M8 -resistance $m8_resistance
set_layer_rc -layer M9 -resistance $m9_resistance

# Feed each rail at its bumps, a 16 um square on M9 for each, and estimate the drop from the
# top's own cells. The partitions draw no current in their abstracts, so this is no sign-off figure.
set die [$block getDieArea]
set columns [bump_lines [ord::dbu_to_microns [$die xMin]] [ord::dbu_to_microns [$die xMax]] $bump_pitch $bump_size]
set rows [bump_lines [ord::dbu_to_microns [$die yMin]] [ord::dbu_to_microns [$die yMax]] $bump_pitch $bump_size]
foreach net {VDD VSS} volts [list $supply_volts 0] parity {0 1} {
  set file $build_dir/bumps_$net.vsrc
  set handle [open $file w]
  for {set i 0} {$i < [llength $columns]} {incr i} {
    for {set j 0} {$j < [llength $rows]} {incr j} {
      if {($i + $j) % 2 == $parity} {
        puts $handle [format "%.3f, %.3f, %.1f, %.3f" [lindex $columns $i] [lindex $rows $j] $bump_size $volts]
      }
    }
  }
  close $handle
  analyze_power_grid -net $net -corner ss -vsrc $file -voltage_file $build_dir/ir_$net.csv
}
