source flow/settings.tcl
set output $::env(SYNTH_OUTPUT)
file mkdir $output
set_thread_count $threads

# libraries, slow corner; macros last so that the cells set the units
foreach library [concat $libraries(slow) $macro_libs] {
  read_liberty $library
}
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
flow_source $platform/setRC.tcl
set_dont_use $dont_use_synthesis

# registers stay as written, for the checks that pair them
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -top $top {*}$::env(SYNTH_FILES)
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

synthesize -stages $output/stages
report_results > $output/results.txt
report_cell_usage -flat > $output/cells.txt
report_estimate > $output/estimate.txt
report_checks -path_count 20 > $output/paths.txt
write_netlist $output/$top.v

# cell area and threshold share
set counts [dict create all 0 slvt 0]
set areas [dict create cells 0.0 macros 0.0]
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  set area [get_property $cell area]
  if {$master in $macro_masters} {
    dict set areas macros [expr {[dict get $areas macros] + $area}]
    continue
  }
  dict incr counts all
  if {[string match *_SL $master]} { dict incr counts slvt }
  dict set areas cells [expr {[dict get $areas cells] + $area}]
}
set share [expr {double([dict get $counts slvt]) / max(1, [dict get $counts all])}]
set figures [open $output/figures.tcl w]
puts $figures "set synth_cells [dict get $counts all]"
puts $figures "set synth_cell_area [format %.1f [dict get $areas cells]]"
puts $figures "set synth_macro_area [format %.1f [dict get $areas macros]]"
puts $figures "set synth_slvt_share [format %.4f $share]"
close $figures
puts "cells [dict get $counts all], cell area [format %.1f [dict get $areas cells]] um2, SLVT [format %.1f [expr {100 * $share}]]%"
if {$share > $slvt_share_limit} {
  puts stderr "SLVT share [format %.1f [expr {100 * $share}]]% is over [expr {100 * $slvt_share_limit}]%"
  exit 1
}
