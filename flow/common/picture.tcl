read_lef $::env(KIT_DIR)/lef/sg13g2_tech.lef
read_lef $::env(KIT_DIR)/lef/sg13g2_stdcell.lef
read_def $::env(PICTURE_DEF)

# the supply grid would hide the cells, so it is left out of the picture
foreach net [[ord::get_db_block] getNets] {
  if {![$net isSpecial]} continue
  foreach wire [$net getSWires] { odb::dbSWire_destroy $wire }
}
save_image -width 800 $::env(PICTURE_PNG)
