# Fill and final database

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/backend.tcl

guard_sdc_queries
open_corners $::env(STAGE_IN)

# Fill every row around the taps, then tie every new supply pin. Each filler is taken in every
# threshold flavour, because a gap beside an LVT or SLVT cell needs a filler of its implant.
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

# Save the layout before extraction, which drops the router's patches
save_stage $::env(STAGE_OUT)
write_verilog $build_dir/final.v
write_sdc $build_dir/final.sdc

# Extract the final parasitics for the views and the reports
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $build_dir/final.spef
read_spef -corner ss $build_dir/final.spef
read_spef -corner ff $build_dir/final.spef
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $build_dir/final_timing.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded >> $build_dir/final_timing.rpt
report_clock_arrivals ss
report_clock_arrivals ff
report_figures final
