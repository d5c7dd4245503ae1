read_lef $::env(KIT_DIR)/lef/sg13g2_tech.lef
read_lef $::env(KIT_DIR)/lef/sg13g2_stdcell.lef
