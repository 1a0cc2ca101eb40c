# Layout picture

set kit_dir $::env(KIT_DIR)
read_lef $kit_dir/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $kit_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_def $::env(DEF)

# Drop the grid from the picture, which would hide the cells
foreach net [[ord::get_db_block] getNets] {
  foreach wire [$net getSWires] {
    odb::dbSWire_destroy $wire
  }
}

save_image -resolution $::env(RESOLUTION) $::env(PICTURE)
puts "picture: wrote $::env(PICTURE)"
