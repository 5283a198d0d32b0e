set ::clock_tree_built 1
source flow/setup.tcl
set_propagated_clock [all_clocks]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer
set folder $build/layout
file mkdir $folder

# start state
proc net_pins {net} {
  lsort [lmap iterm [$net getITerms] { list [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]
}

set start_cells [dict create]
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] \
    [$inst getPlacementStatus]]
}
set start_pins [dict create]
foreach net [$block getNets] {
  dict set start_pins [$net getName] [net_pins $net]
}

# the patch
# Cells keep their places and masters; only pins move between nets.
global_route -start_incremental
source eco/surface_edit.tcl
source $::env(SURFACE_EDITS)

# nets whose pins changed
# A net that only gained pins keeps its wires, and the router adds the branches to them. A net that lost a pin
# loses its wires, since they end on a pin that is now another net's; so does a new net.
set keep_gained_wires 1
set touched {}
set kept {}
set changed_cells [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set name [$net getName]
  set pins [net_pins $net]
  if {[dict exists $start_pins $name] && [dict get $start_pins $name] eq $pins} continue
  lappend touched $name
  set before [expr {[dict exists $start_pins $name] ? [dict get $start_pins $name] : {}}]
  set lost [lmap pin $before { expr {$pin in $pins ? [continue] : $pin} }]
  foreach pin [concat $before $pins] {
    if {$pin ni $before || $pin ni $pins} {
      dict set changed_cells [lindex $pin 0] 1
    }
  }
  if {$keep_gained_wires && [llength $before] && ![llength $lost] && [$net getWire] ne "NULL"} {
    lappend kept $name
    continue
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "surface: [llength $touched] nets with changed pins, [llength $kept] of them keep their wires,\
  [dict size $changed_cells] cells with moved pins"
global_route -end_incremental
save_stage edit

# route the touched nets with every other net's wiring held
# Cells whose pins moved count as new in the router's violations.
set start_status [dict create]
dict for {name cell} $start_cells {
  if {![dict exists $changed_cells $name]} {
    dict set start_status $name [lindex $cell end]
  }
}
set routed $touched
source eco/held_route.tcl

# base layers unchanged
set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set cell [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
  if {![dict exists $start_cells $name] || [dict get $start_cells $name] ne $cell} {
    lappend moved $name
  }
}
if {[llength $moved] || [llength [$block getInsts]] != [dict size $start_cells]} {
  error "the patch changed cells: [lrange $moved 0 9]"
}
save_stage layout
write_verilog -remove_cells [concat $fill_cells $tap_cell] $folder/${top}_handoff.v
set file [open $folder/touched.txt w]
puts $file [join [lsort $touched] \n]
close $file

# extracted timing and figures
extract_parasitics -ext_model_file $extraction_rules
write_spef $folder/$top.spef
read_spef $folder/$top.spef
report_checks -path_delay max -fields {fanout capacitance slew} > $folder/setup.rpt
report_checks -path_delay min -fields {fanout capacitance slew} > $folder/hold.rpt
report_checks -path_delay max -through [get_nets surface_*] -group_path_count 5 -fields {fanout capacitance slew} \
  > $folder/patch_setup.rpt
set figures [dict create \
  nets_touched [llength $touched] \
  nets_kept [llength $kept] \
  setup [format %.1f [expr {1e12 * [sta::worst_slack_cmd max]}]] \
  hold [format %.1f [expr {1e12 * [sta::worst_slack_cmd min]}]] \
  slew [sta::max_slew_violation_count] \
  capacitance [sta::max_capacitance_violation_count]]
puts "surface: $figures"
set file [open $folder/figures.txt w]
dict for {name value} $figures {
  puts $file "$name $value"
}
close $file
