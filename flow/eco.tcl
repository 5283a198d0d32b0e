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

# proc: hold on the L2 response inputs, in delay cells on the port net
# Each input fans out to eight registers along the east column. Delay cells ahead of the fan-out each drive
# one pin, so they give hold at every register with the fewest cells and the sharpest edges for setup, where
# cells on the branches make the far registers pay for the near ones. The count comes from the extracted hold
# slack at the fast corner and the least delay of one cell there. They stand beside the port net's loads, so
# that the wire from the pin is driven from outside and each cell drives only its neighbour.
proc repair_input_hold {margin} {
  set cell_delay 10.0
  set added 0
  unset_dont_use $::hold_delay_cells
  foreach port [get_ports l2_rsp_*] {
    set ends [find_timing_paths -from $port -path_delay min -corner fast -group_path_count 1]
    if {![llength $ends]} continue
    set slack [sta::time_sta_ui [[lindex $ends 0] slack]]
    set count [expr {int(ceil(($margin - $slack) / $cell_delay))}]
    for {set index 0} {$index < $count} {incr index} {
      set net [[$::block findBTerm [get_full_name $port]] getNet]
      set loads [lmap iterm [$net getITerms] { if {![$iterm isInputSignal]} continue; set iterm }]
      set x 0
      set y 0
      foreach iterm $loads {
        lassign [[$iterm getInst] getLocation] load_x load_y
        set x [expr {$x + $load_x / double([llength $loads])}]
        set y [expr {$y + $load_y / double([llength $loads])}]
      }
      insert_buffer -buffer_cell $::input_hold_cell -net [sta::find_net [$net getName]] -location [list [microns $x] [microns $y]] \
        -buffer_name hold_input -net_name hold_input_net
      incr added
    }
  }
  set_dont_use $::hold_delay_cells
  puts "input hold: $added delay cells on the L2 response inputs"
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
  read_budgets $input_setup_margin
  repair_input_hold $input_hold_margin
  detailed_placement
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

# endpoints within 60 ps of failing, setup at the slow corner and hold at the fast one, to set beside sign-off's
set file [open $build/eco/endpoints.tsv w]
foreach {side corner} {max slow min fast} {
  foreach path_end [find_timing_paths -path_delay $side -corner $corner -group_path_count 100000 -endpoint_path_count 1 -slack_max 60] {
    puts $file [format "%s\t%s\t%.2f" $side [get_full_name [$path_end pin]] [sta::time_sta_ui [$path_end slack]]]
  }
}
close $file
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
