set ::clock_tree_built 1
source flow/setup.tcl
set_propagated_clock [all_clocks]
check_constraints
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer
file mkdir $build/eco

# proc: extracted timing and limits of the routed block
proc routed_figures {} {
  extract_parasitics -ext_model_file $::extraction_rules -for_timing
  read_budgets
  dict create \
    setup [expr {1e12 * [sta::worst_slack_cmd max]}] \
    tns [expr {1e12 * [sta::total_negative_slack_cmd max]}] \
    hold [expr {1e12 * [sta::worst_slack_cmd min]}] \
    slew [sta::max_slew_violation_count] \
    capacitance [sta::max_capacitance_violation_count]
}

set before [routed_figures]
puts "routed: $before"
set mend [expr {[dict get $before setup] < $eco_setup_margin || [dict get $before hold] < $eco_hold_margin ||
                [dict get $before slew] > 0 || [dict get $before capacitance] > 0}]

if {$mend} {
  # cells as routed
  set cells {}
  set nets_of {}
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        dict lappend nets_of [$inst getName] [[$iterm getNet] getName]
      }
    }
  }

  # repair
  remove_fillers
  global_route -start_incremental
  repair_design
  repair_timing -setup -setup_margin $eco_setup_margin
  repair_hold $eco_hold_margin
  detailed_placement

  # Every net on a new, resized, moved or removed cell loses its wires, so that the router takes it afresh.
  set touched {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $cells $name] &&
        [dict get $cells $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} continue
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
        dict set touched [[$iterm getNet] getName] 1
      }
    }
  }
  foreach name [dict keys $cells] {
    if {[$block findInst $name] eq "NULL" && [dict exists $nets_of $name]} {
      foreach net_name [dict get $nets_of $name] {
        dict set touched $net_name 1
      }
    }
  }
  set rewired 0
  foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr rewired
    }
  }
  puts "eco: [dict size $touched] nets touched, $rewired rewired"
  global_route -end_incremental

  # route, fill and supplies
  detailed_route -output_drc $build/eco/drc.rpt -verbose 1
  filler_placement $fill_cells
  global_connect
  check_placement -verbose
  check_supplies
  if {[llength [unbuffered_ports]]} {
    error "ports without a buffer: [unbuffered_ports]"
  }
} else {
  puts "eco: nothing to mend"
}

save_stage eco
write_verilog -remove_cells [concat $fill_cells $tap_cell] $build/eco/${top}_handoff.v

# extracted timing
extract_parasitics -ext_model_file $extraction_rules
write_spef $build/eco/$top.spef
read_spef $build/eco/$top.spef
read_budgets
report_checks -path_delay max -fields {fanout capacitance slew} > $build/eco/setup.rpt
report_checks -path_delay min -fields {fanout capacitance slew} > $build/eco/hold.rpt
set cells 0
set slvt 0
set cell_area 0.0
set hold_buffers 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE"} continue
  incr cells
  set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
  if {[string match hold* [$inst getName]]} {
    incr hold_buffers
  }
}
set after [dict create \
  cells $cells \
  cell_area_um2 [format %.1f $cell_area] \
  slvt_pct [format %.1f [expr {100.0 * $slvt / $cells}]] \
  hold_buffers $hold_buffers \
  setup [expr {1e12 * [sta::worst_slack_cmd max]}] \
  tns [expr {1e12 * [sta::total_negative_slack_cmd max]}] \
  hold [expr {1e12 * [sta::worst_slack_cmd min]}] \
  slew [sta::max_slew_violation_count] \
  capacitance [sta::max_capacitance_violation_count]]
puts "final: $after"
set file [open $build/eco/figures.txt w]
dict for {name value} $after {
  puts $file "$name $value"
}
close $file
