source $::env(FLOW_DIR)/common/lef.tcl
read_def $::env(PICTURE_DEF)

# cells and signal wires, without fill and the supply straps, which would hide them
save_image -width 700 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {{Instances/Physical/Fill cell} false} $::env(PICTURE_PNG)
