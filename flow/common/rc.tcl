# wire figures of the kit's platform, fitted to its extraction rules
source $::env(KIT_DIR)/setRC.tcl
