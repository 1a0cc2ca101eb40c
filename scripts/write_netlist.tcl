# Netlist of a placed database

read_db $::env(DB)
write_verilog $::env(NETLIST)
puts "netlist: wrote $::env(NETLIST)"
