# Release 1.1's top layout as a database that the sign-off command's frozen check can open
#
# The check opens a database start with its own OpenROAD, which reads database schema 0.129 and
# stops on the layout tool's 0.139 ("incompatible database schema revision"). This session reads
# release 1.1's final DEF, written from its own top database, with the same LEFs as that layout,
# and writes it as a database of the schema that the check reads.

set kit_dir $::env(KIT_DIR)
read_lef $kit_dir/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $kit_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_def $::env(DEF)
set block [ord::get_db_block]
if {[llength [$block getInsts]] == 0} {
  puts "ERROR: $::env(DEF) holds no instance"
  exit 1
}
write_db $::env(DB)
puts "start database: wrote $::env(DB) from $::env(DEF), [llength [$block getInsts]] instances"
