source $::env(FLOW_DIR)/lbist_top/setup.tcl
source $::env(FLOW_DIR)/common/lef.tcl
foreach lef $macro_lefs { read_lef $lef }
read_def $::env(PICTURE_DEF)

# cells, blocks and pins, without the supply straps that would hide them
save_image -width 720 -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(PICTURE_PNG)
