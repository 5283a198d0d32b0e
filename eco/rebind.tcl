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

# held wiring
# The router rips up and reroutes neighbours of the nets it routes, so every untouched net is held: its wires
# become special wires, which the router takes as fixed shapes, while the wire itself waits detached and is put
# back after routing.
set touched_names [dict create]
foreach name $touched {
  dict set touched_names $name 1
}
set path [odb::new_dbWirePath]
set path_shape [odb::new_dbWirePathShape]
set decoder [odb::new_dbWireDecoder]
set held [dict create]
set pin_layers {M1 M2 V1 V2}
set bin 2000
set shapes_near [dict create]

proc note_shape {net layer x1 y1 x2 y2} {
  if {[$layer getName] ni $::pin_layers} return
  for {set column [expr {$x1 / $::bin}]} {$column <= $x2 / $::bin} {incr column} {
    for {set row [expr {$y1 / $::bin}]} {$row <= $y2 / $::bin} {incr row} {
      dict lappend ::shapes_near $column,$row [list $x1 $y1 $x2 $y2 [$net getName]]
    }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial] || [dict exists $touched_names [$net getName]]} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set swire [odb::dbSWire_create $net ROUTED]

  # segments and vias
  set walk [odb::new_dbWirePathItr]
  odb::dbWirePathItr_begin $walk $wire
  while {[odb::dbWirePathItr_getNextPath $walk $path]} {
    while {[odb::dbWirePathItr_getNextShape $walk $path_shape]} {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      if {[odb::dbShape_isVia $shape]} {
        set via [odb::dbShape_getTechVia $shape]
        if {$via eq "NULL"} {
          set via [odb::dbShape_getVia $shape]
        }
        odb::dbSBox_create $swire $via {*}[odb::dbShape_getViaXY $shape] NONE
        if {[odb::dbShape_getTechVia $shape] ne "NULL"} {
          note_shape $net [$via getBottomLayer] [odb::dbShape_xMin $shape] [odb::dbShape_yMin $shape] \
            [odb::dbShape_xMax $shape] [odb::dbShape_yMax $shape]
        }
      } else {
        set layer [odb::dbShape_getTechLayer $shape]
        set box [list [odb::dbShape_xMin $shape] [odb::dbShape_yMin $shape] [odb::dbShape_xMax $shape] \
          [odb::dbShape_yMax $shape]]
        odb::dbSBox_create $swire $layer {*}$box NONE
        note_shape $net $layer {*}$box
      }
    }
  }
  odb::delete_dbWirePathItr $walk

  # patches, which the path walk leaves out
  odb::dbWireDecoder_begin $decoder $wire
  set layer "NULL"
  set point {0 0}
  while {1} {
    set opcode [odb::dbWireDecoder_next $decoder]
    if {$opcode == $::odb::dbWireDecoder_END_DECODE} break
    if {$opcode in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION $::odb::dbWireDecoder_SHORT]} {
      set layer [odb::dbWireDecoder_getLayer $decoder]
    } elseif {$opcode in [list $::odb::dbWireDecoder_POINT $::odb::dbWireDecoder_POINT_EXT]} {
      set point [lrange [odb::dbWireDecoder_getPoint $decoder] 0 1]
    } elseif {$opcode in [list $::odb::dbWireDecoder_VIA $::odb::dbWireDecoder_TECH_VIA]} {
      set layer [odb::dbWireDecoder_getLayer $decoder]
    } elseif {$opcode == $::odb::dbWireDecoder_RECT} {
      lassign [odb::dbWireDecoder_getRect $decoder] left bottom right top
      lassign $point x y
      set box [list [expr {$x + $left}] [expr {$y + $bottom}] [expr {$x + $right}] [expr {$y + $top}]]
      odb::dbSBox_create $swire $layer {*}$box NONE
      note_shape $net $layer {*}$box
    }
  }
  odb::dbWire_detach $wire
  $net setSpecial
  dict set held [$net getName] $wire
}
puts "rebind: [dict size $held] nets held"

proc release {name} {
  set net [$::block findNet $name]
  odb::dbNet_destroySWires $net
  $net clearSpecial
  odb::dbWire_attach [dict get $::held $name] $net
  dict unset ::held $name
}

# proc: release the held nets that are named, or that have pin-layer shapes in a box (database units)
proc release_near {names x1 y1 x2 y2} {
  set released 0
  foreach name $names {
    if {[dict exists $::held $name]} {
      release $name
      incr released
    }
  }
  for {set column [expr {$x1 / $::bin}]} {$column <= $x2 / $::bin} {incr column} {
    for {set row [expr {$y1 / $::bin}]} {$row <= $y2 / $::bin} {incr row} {
      if {![dict exists $::shapes_near $column,$row]} continue
      foreach entry [dict get $::shapes_near $column,$row] {
        lassign $entry left bottom right top name
        if {$left < $x2 && $right > $x1 && $bottom < $y2 && $top > $y1 && [dict exists $::held $name]} {
          release $name
          incr released
        }
      }
    }
  }
  return $released
}

# route the touched nets
# Where held wires shut a new pin in, or a violation is left against them after a short route, the held nets
# involved and those with pin-layer shapes within two tracks are released to the router, which goes on from
# the wires it has.
set halo 108
set units [$block getDbUnitsPerMicron]
for {set attempt 1} {1} {incr attempt} {
  set iterations [expr {$attempt < 5 ? 12 : 64}]
  set messages ""
  set failed [catch {with_output_to_variable messages {
    detailed_route -output_drc $folder/drc.rpt -verbose 1 -droute_end_iter $iterations
  }} error]
  puts $messages
  set released 0
  if {$failed} {
    set shut [lsort -unique [regexp -all -inline {No access point for \S+} $messages]]
    if {![llength $shut]} {
      error "routing failed: $error"
    }
    foreach line $shut {
      regexp {No access point for (\S+)/(\w+)} $line -> instance pin
      set box [[[$block findInst $instance] findITerm $pin] getBBox]
      incr released [release_near {} [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
    puts "rebind: [llength $shut] pins shut in, $released held nets released"
    if {$attempt == 6} {
      error "routing not closed after $attempt attempts: [llength $shut] pins shut in"
    }
    continue
  }
  set report [open $folder/drc.rpt]
  set violations [regexp -all -inline {srcs:[^\n]*\n\s*bbox = \([^)]*\) - \([^)]*\)} [read $report]]
  close $report
  if {![llength $violations]} break
  if {$attempt == 6} {
    error "routing not closed after $attempt attempts: [llength $violations] violations"
  }
  foreach violation $violations {
    set names [lmap source [regexp -all -inline {net:\S+} $violation] { string range $source 4 end }]
    regexp {bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)} $violation -> x1 y1 x2 y2
    incr released [release_near $names {*}[lmap value [list $x1 $y1 $x2 $y2] delta [list -$halo -$halo $halo $halo] {
      expr {round($value * $units) + $delta}
    }]]
  }
  puts "rebind: [llength $violations] violations left, $released held nets released"
}

# the held nets get their own wires back
foreach name [dict keys $held] {
  release $name
}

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
