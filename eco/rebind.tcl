set ::clock_tree_built 1
source flow/setup.tcl
set_propagated_clock [all_clocks]
check_constraints
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer
set folder $build/layout
file mkdir $folder

# start state
# Start cells keep their places, and every net keeps its wires unless its pins change.
proc net_pins {net} {
  lsort [lmap iterm [$net getITerms] { list [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]
}

set start_status [dict create]
foreach inst [$block getInsts] {
  dict set start_status [$inst getName] [$inst getPlacementStatus]
}
set start_pins [dict create]
foreach net [$block getNets] {
  dict set start_pins [$net getName] [net_pins $net]
}

remove_fillers
global_route -start_incremental

# netlist change, placement and scan
source eco/rebind_edit.tcl

# timing and hold on the touched paths
# Start cells are untouchable, so repair can only add cells.
set new_names [lmap inst $new_cells { $inst getName }]
set_dont_touch [get_cells *]
unset_dont_touch [get_cells $new_names]
repair_design
repair_timing -setup
repair_hold $eco_hold_margin
foreach inst [$block getInsts] {
  if {[dict exists $start_status [$inst getName]]} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_status $name]} {
    $inst setPlacementStatus [dict get $start_status $name]
  }
}

# touched nets lose their wires
set touched {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set name [$net getName]
  if {![dict exists $start_pins $name] || [dict get $start_pins $name] ne [net_pins $net]} {
    lappend touched $name
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
set added [llength [lmap inst [$block getInsts] { expr {[dict exists $start_status [$inst getName]] ? [continue] : 1} }]]
puts "rebind: $added cells added, [llength $removed] removed, [llength $touched] nets touched"
set file [open $folder/touched.txt w]
puts $file [join [lsort $touched] \n]
close $file
set file [open $folder/removed.txt w]
puts $file [join [lsort $removed] \n]
close $file
global_route -end_incremental
save_stage edit

# route, fill and supplies
detailed_route -output_drc $folder/drc.rpt -verbose 1
filler_placement $fill_cells
global_connect
check_placement -verbose
check_supplies
if {[llength [unbuffered_ports]]} {
  error "ports without a buffer: [unbuffered_ports]"
}
save_stage layout
write_verilog -remove_cells [concat $fill_cells $tap_cell] $folder/${top}_handoff.v

# extracted timing and figures
extract_parasitics -ext_model_file $extraction_rules
write_spef $folder/$top.spef
read_spef $folder/$top.spef
report_checks -path_delay max -fields {fanout capacitance slew} > $folder/setup.rpt
report_checks -path_delay min -fields {fanout capacitance slew} > $folder/hold.rpt
set figures [dict create \
  cells_added $added \
  cells_removed [llength $removed] \
  nets_touched [llength $touched] \
  setup [format %.1f [expr {1e12 * [sta::worst_slack_cmd max]}]] \
  hold [format %.1f [expr {1e12 * [sta::worst_slack_cmd min]}]] \
  slew [sta::max_slew_violation_count] \
  capacitance [sta::max_capacitance_violation_count]]
puts "rebind: $figures"
set file [open $folder/figures.txt w]
dict for {name value} $figures {
  puts $file "$name $value"
}
close $file
