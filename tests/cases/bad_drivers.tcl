# Top with a fought and an undriven net

source [file join [file dirname [file normalize [info script]]] .. .. flow resolver backend.tcl]
read_kit_lefs
read_db $build_dir/10_cts.odb

# Tie a port buffer's output onto its own input net, which leaves its output net undriven
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[string match port_buffer* [$inst getName]]} {
    set buffer $inst
    break
  }
}
set output [$buffer findITerm Y]
set input_net [[$buffer findITerm A] getNet]
$buffer setDoNotTouch 0
$output disconnect
$output connect $input_net
puts "bad drivers: tied [$buffer getName]/Y to [$input_net getName]"

# Run the driver check of the clock tree stage, which must stop here
check_drivers bad
puts "bad drivers: the check passed the changed netlist"
