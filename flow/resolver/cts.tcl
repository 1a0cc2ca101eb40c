# Top clock tree and repair

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/backend.tcl
source $flow_dir/../scan_order.tcl

guard_sdc_queries
open_top $::env(STAGE_IN)
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use
set block [ord::get_db_block]

# Build both trees from their ports. The builder reads each partition's clock latency from the
# max_clock_tree_path of its view and balances the top's registers against the partition's sinks,
# so the partition pins are reached that much earlier than the registers.
unset_dont_use [get_lib_cells $clock_buffers]
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -apply_ndr half \
  {*}[tool_options clock_tree]

# Give a clock whose port still drives registers directly one buffer, because the builder may
# leave a net of ten sinks or fewer without a tree
foreach clock {clk pclk} {
  set net [[$block findBTerm $clock] getNet]
  set sinks [llength [$net getITerms]]
  if {$sinks > 1} {
    insert_buffer -net [$net getName] -buffer_cell $small_clock_buffer \
      -buffer_name clkbuf_port_$clock -net_name clknet_port_$clock
    puts "cts: $clock drove $sinks pins from its port, now behind clkbuf_port_$clock"
  }
}
pad_edge_rows
detailed_placement
run_hook clock_tree
set_dont_use [get_lib_cells $clock_buffers]
estimate_parasitics -placement

# Order each chain by clock arrival, so that shifting needs no hold cells
order_scan_chains ff
estimate_parasitics -placement
report_top_clock ss
report_top_clock ff

# Read the constraints again, so that port budgets follow the tree through its mean arrival
set ::clock_tree_built 1
read_constraints
buffer_bare_ports
estimate_parasitics -placement

# Repair setup at the slow corner and hold at the fast one, then legalize
repair_limits
repair_timing -setup -setup_margin $setup_margin
repair_hold $hold_margin
pad_edge_rows
detailed_placement
optimize_mirroring
check_placement -verbose
check_supplies

estimate_parasitics -placement
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $build_dir/cts_timing.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded >> $build_dir/cts_timing.rpt
report_top_clock ss
report_top_clock ff
check_drivers cts
report_cells cts
report_figures cts
save_stage $::env(STAGE_OUT)
