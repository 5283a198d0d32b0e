source flow/settings.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(FLOW_DEF)

# cells, macros and pins, without wires
save_image -width 600 -display_option {Nets/Signal false} -display_option {Nets/Clock false} -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(FLOW_IMAGE)
