# Slow clock into one partition

# Give the first clock cells in u_partition5 a delay of 200 ps, which must break the skew limit
foreach load [get_pins -of_objects [get_nets u_partition5/clk] -filter "direction == input"] {
  set cell [get_cells -of_objects $load]
  foreach output [get_pins -of_objects $cell -filter "direction == output"] {
    set_assigned_delay -cell -from $load -to $output 200
    puts "late partition: [get_full_name $load] to [get_full_name $output]"
  }
}
