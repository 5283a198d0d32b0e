source flow/setup.tcl
check_constraints
check_macros
set_routing_layers -signal $min_routing_layer-$max_routing_layer

# response register by its pins
# The response register, its valid bit and the registers that rsp_ready reaches stand in a strip along the west
# edge, over the span of the response pins, so that the ports' wires stay short. The skid entries stay by the
# crossbar, whose path into the response register has a whole cycle.
set response_patterns {u_response_crossbar.rsp_* u_response_crossbar.response_taken* u_response_crossbar.skid_count*
  u_response_crossbar.u_response_gate.*}
set response_low inf
set response_high -inf
foreach bterm [$block getBTerms] {
  if {![string match rsp_* [$bterm getName]]} continue
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set response_low [expr {min($response_low, [$box yMin])}]
  set response_high [expr {max($response_high, [$box yMax])}]
}
set core [$block getCoreArea]
set response_region [odb::dbRegion_create $block response_register]
$response_region setRegionType INCLUSIVE
odb::dbBox_create $response_region [$core xMin] $response_low [expr {[$core xMin] + [dbu $response_strip_width]}] $response_high
set response_group [odb::dbGroup_create $response_region response_register]
set response_count 0
foreach inst [$block getInsts] {
  foreach pattern $response_patterns {
    if {[string match $pattern [$inst getName]]} {
      $response_group addInst $inst
      incr response_count
      break
    }
  }
}
puts "response register strip: $response_count cells, [microns [expr {$response_high - $response_low}]] um tall"

# global placement
global_placement -timing_driven -density $placement_density
save_stage global

# scan chains
source flow/scan_stitch.tcl
source flow/spares.tcl

# repair and legalization
estimate_parasitics -placement
repair_design

# scan enable tree
# The scan enable reaches every SE pin, so it must leave this step as a buffer tree.
set widest 0
foreach net [$block getNets] {
  set enables [llength [lsearch -all [lmap iterm [$net getITerms] { [$iterm getMTerm] getName }] SE]]
  set widest [expr {max($widest, $enables)}]
}
if {$widest > 64} {
  error "one net drives $widest scan enable pins, so scan_en has no buffer tree"
}

detailed_placement
repair_timing -setup
detailed_placement
check_placement -verbose
check_constraints
check_supplies

# figures
set cells 0
set slvt 0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] eq "CORE"} {
    incr cells
    set cell_area [expr {$cell_area + $area}]
    if {[string match *_SL [$master getName]]} {
      incr slvt
    }
  }
}
set notch [[lindex [$block getBlockages] 0] getBBox]
set outline_area [expr {[microns [[$block getDieArea] dx]] * [microns [[$block getDieArea] dy]] - [microns [$notch dx]] * [microns [$notch dy]]}]
set figures [dict create \
  cells $cells \
  cell_area_um2 [format %.1f $cell_area] \
  utilization_pct [format %.1f [expr {100 * ($cell_area + $macro_area) / $outline_area}]] \
  slvt_pct [format %.1f [expr {100.0 * $slvt / $cells}]] \
  wns_ps [format %.1f [expr {1e12 * [sta::worst_slack_cmd max]}]] \
  tns_ps [format %.1f [expr {1e12 * [sta::total_negative_slack_cmd max]}]]]
file mkdir $build/place
set file [open $build/place/figures.txt w]
dict for {name value} $figures {
  puts $file "$name $value"
  puts "$name $value"
}
close $file
report_checks -path_delay max -fields {fanout capacitance slew} > $build/place/worst.rpt
report_checks -path_delay max -group_path_count 20 -format end > $build/place/ends.rpt
report_checks -path_delay max -group_path_count 5 -fields {fanout capacitance slew} > $build/place/paths.rpt
if {$slvt > $slvt_share_limit * $cells} {
  error "SLVT cells are [dict get $figures slvt_pct]% of all, over [expr {100 * $slvt_share_limit}]%"
}

save_stage place
