# Netlist of a placed database, or of a DEF read with the kit's and the macros' LEFs

if {[info exists ::env(DEF)] && $::env(DEF) ne ""} {
  set kit_dir $::env(KIT_DIR)
  read_lef $kit_dir/lef/asap7_tech_1x_201209.lef
  foreach flavour {R L SL} {
    read_lef $kit_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
  }
  foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
  }
  read_def $::env(DEF)
  set source $::env(DEF)
} else {
  read_db $::env(DB)
  set source $::env(DB)
}
if {[llength [[ord::get_db_block] getInsts]] == 0} {
  puts "ERROR: $source holds no instance"
  exit 1
}
write_verilog $::env(NETLIST)
puts "netlist: wrote $::env(NETLIST) from $source"
