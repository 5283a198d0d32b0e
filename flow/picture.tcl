source flow/settings.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(FLOW_DEF)

# placement view: cells, macros and pins, without the supply grid
save_image -width 900 -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(FLOW_IMAGE)
