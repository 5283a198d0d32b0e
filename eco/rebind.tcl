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
# Start cells stay untouchable and locked in place, so repair can only size the new cells and add more.
set new_names [lmap inst $new_cells { $inst getName }]
set_dont_touch [get_cells *]
unset_dont_touch [get_cells $new_names]
repair_design
repair_timing -setup
repair_hold $eco_hold_margin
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
set file [open $folder/removed.txt w]
puts $file [join [lsort $removed] \n]
close $file
# The incremental global route may take parts of wires off nets beside its congestion; those are routed too.
set lengths [dict create]
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    dict set lengths [$net getName] [[$net getWire] getLength]
  }
}
global_route -end_incremental
set cut 0
foreach net [$block getNets] {
  set name [$net getName]
  if {![dict exists $lengths $name]} continue
  if {[$net getWire] eq "NULL" || [[$net getWire] getLength] != [dict get $lengths $name]} {
    lappend touched $name
    incr cut
  }
}
puts "rebind: $cut nets lost wire to the global route"
set file [open $folder/touched.txt w]
puts $file [join [lsort $touched] \n]
close $file
save_stage edit

# route the touched nets with the other wiring held
set routed $touched
source eco/held_route.tcl

# last repair on extracted wires
# Hold and setup are timed on the routed wires, and any miss of the margins is mended by added cells, routed
# in the same way.
proc pin_map {} {
  set pins [dict create]
  foreach net [$::block getNets] {
    dict set pins [$net getName] [net_pins $net]
  }
  return $pins
}

proc cell_map {} {
  set cells [dict create]
  foreach inst [$::block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $cells
}

extract_parasitics -ext_model_file $extraction_rules -for_timing
set routed_hold [expr {1e12 * [sta::worst_slack_cmd min]}]
set routed_setup [expr {1e12 * [sta::worst_slack_cmd max]}]
puts [format "rebind: routed setup %.1f ps, hold %.1f ps" $routed_setup $routed_hold]
if {$routed_hold < $eco_hold_margin || $routed_setup < 0} {
  set before [pin_map]
  set touched_sorted [lsort $touched]
  set cells_before [cell_map]
  foreach inst [$block getInsts] {
    if {[dict exists $start_status [$inst getName]]} {
      $inst setPlacementStatus LOCKED
    }
  }
  global_route -start_incremental
  if {$routed_setup < 0} {
    repair_timing -setup
  }
  # Only the new nets may take hold cells here: the start paths kept their margins, and every net held now
  # would have to be routed again.
  if {$routed_hold < $eco_hold_margin} {
    foreach net [$block getNets] {
      if {[dict exists $start_pins [$net getName]] && [lsearch -exact -sorted $touched_sorted [$net getName]] < 0} {
        $net setDoNotTouch 1
      }
    }
    repair_hold $eco_hold_margin
  }
  detailed_placement
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start_status $name]} {
      $inst setPlacementStatus [dict get $start_status $name]
    }
  }

  # nets whose pins changed, or that reach a cell resized or moved
  set changed_cells [dict create]
  dict for {name cell} [cell_map] {
    if {[dict exists $cells_before $name] && [dict get $cells_before $name] ne $cell} {
      foreach iterm [[$block findInst $name] getITerms] {
        if {[$iterm getNet] ne "NULL"} {
          dict set changed_cells [[$iterm getNet] getName] 1
        }
      }
    }
  }
  set routed {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set name [$net getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [net_pins $net] ||
        [dict exists $changed_cells $name]} {
      lappend routed $name
      lappend touched $name
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  global_route -end_incremental
  puts "rebind: last repair touched [llength $routed] nets"
  source eco/held_route.tcl
}
set added [llength [lmap inst [$block getInsts] { expr {[dict exists $start_status [$inst getName]] ? [continue] : 1} }]]
set touched [lsort -unique $touched]
set file [open $folder/touched.txt w]
puts $file [join $touched \n]
close $file

# fill and supplies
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
