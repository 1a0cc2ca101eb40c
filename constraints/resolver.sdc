# Resolver constraints

source /opt/signoff/sdc.tcl

# Clocks
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name pclk -period $pclk_period [get_ports pclk]
set_clock_uncertainty -setup 30 [get_clocks {clk pclk}]
set_clock_uncertainty -hold 10 [get_clocks {clk pclk}]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]
set_load 10 [get_ports {l2_south_data[*] l2_south_sideband[*]}]

# Scan chains 0 to 56 run on clk, chain 57 on pclk
set clk_scan_in {}
set clk_scan_out {}
for {set chain 0} {$chain < 57} {incr chain} {
    lappend clk_scan_in "scan_in\[$chain\]"
    lappend clk_scan_out "scan_out\[$chain\]"
}

set clk_outside [at_mean_arrival clk]
set pclk_outside [at_mean_arrival pclk]

# Triangle input
set triangle_in [get_ports {tri_valid tri_data[*]}]
set_input_delay {*}$clk_outside -max $triangle_delay $triangle_in
set_input_delay {*}$clk_outside -min 0 $triangle_in
set_output_delay {*}$clk_outside -max $triangle_delay [get_ports tri_ready]
set_output_delay {*}$clk_outside -min 0 [get_ports tri_ready]

# Visibility output
set visibility_out [get_ports {vis_valid vis_data[*]}]
set_input_delay {*}$clk_outside -max $visibility_delay [get_ports vis_ready]
set_input_delay {*}$clk_outside -min 0 [get_ports vis_ready]
set_output_delay {*}$clk_outside -max $visibility_delay $visibility_out
set_output_delay {*}$clk_outside -min 0 $visibility_out

# Pass-through bus
set north [get_ports {l2_north_data[*] l2_north_sideband[*]}]
set south [get_ports {l2_south_data[*] l2_south_sideband[*]}]
set_input_delay {*}$clk_outside -max $pass_through_delay $north
set_input_delay {*}$clk_outside -min 0 $north
set_output_delay {*}$clk_outside -max $pass_through_delay $south
set_output_delay {*}$clk_outside -min 0 $south

# Core reset and test ports
set core_in [get_ports [concat rst_n scan_en scan_mode $clk_scan_in]]
set_input_delay {*}$clk_outside -max $clk_port_delay $core_in
set_input_delay {*}$clk_outside -min 0 $core_in
set_output_delay {*}$clk_outside -max $clk_port_delay [get_ports $clk_scan_out]
set_output_delay {*}$clk_outside -min 0 [get_ports $clk_scan_out]

# APB
set apb_in [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*] apb_pstrb[*]}]
set apb_out [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$pclk_outside -max $apb_delay $apb_in
set_input_delay {*}$pclk_outside -min 0 $apb_in
set_output_delay {*}$pclk_outside -max $apb_delay $apb_out
set_output_delay {*}$pclk_outside -min 0 $apb_out

# APB reset and test ports
set apb_other_in [get_ports {presetn scan_in[57]}]
set_input_delay {*}$pclk_outside -max $pclk_port_delay $apb_other_in
set_input_delay {*}$pclk_outside -min 0 $apb_other_in
set_output_delay {*}$pclk_outside -max $pclk_port_delay [get_ports {scan_out[57]}]
set_output_delay {*}$pclk_outside -min 0 [get_ports {scan_out[57]}]

# rst_n only feeds the first stage of its reset synchronizer, which samples
# it asynchronously. Bound its wire to two periods of clk: the port budget's
# half period, counted from the mean clock arrival, already takes about
# 900 ps of one period, and the synchronizer absorbs a cycle of lateness.
set_max_delay [expr {2 * $clk_period}] -ignore_clock_latency -from [get_ports rst_n]

# presetn likewise feeds only its synchronizer on pclk
set_max_delay $pclk_period -ignore_clock_latency -from [get_ports presetn]

# A hold check means nothing at a synchronizer input
set_false_path -hold -from [get_ports {rst_n presetn}]

# Configuration crosses from pclk to clk as held data behind a four-phase
# handshake through synchronizers. Bound it to one clk period, so that it settles before the
# request has passed the synchronizer.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]

# The held data is stable when clk samples it, so it needs no hold check
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# Status returns from clk to pclk the same way, with the same bound
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]

# The held status is stable when pclk samples it
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
