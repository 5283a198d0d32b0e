# held wiring
# The router rips up and reroutes neighbours of the nets it routes, so every untouched net is held: its wires
# become special wires, which the router takes as fixed shapes, while the wire itself waits detached and is put
# back after routing.
set touched_names [dict create]
foreach name $routed {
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
      lassign [odb::dbWireDecoder_getRect $decoder] rect_left rect_bottom rect_right rect_top
      lassign $point x y
      set box [list [expr {$x + $rect_left}] [expr {$y + $rect_bottom}] [expr {$x + $rect_right}] \
        [expr {$y + $rect_top}]]
      odb::dbSBox_create $swire $layer {*}$box NONE
      note_shape $net $layer {*}$box
    }
  }
  odb::dbWire_detach $wire
  $net setSpecial
  dict set held [$net getName] $wire
}
puts "surface: [dict size $held] nets held"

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
    puts "surface: [llength $shut] pins shut in, $released held nets released"
    if {$attempt == 6} {
      error "routing not closed after $attempt attempts: [llength $shut] pins shut in"
    }
    continue
  }
  file copy -force $folder/drc.rpt $folder/drc_$attempt.rpt
  set report [open $folder/drc.rpt]
  set violations [regexp -all -inline {srcs:[^\n]*\n\s*bbox = \([^)]*\) - \([^)]*\)} [read $report]]
  close $report
  # Only a violation that a routed net or a new cell takes part in asks for a release. Those between held
  # wires and start cells alone stand in the special wiring, not in the layout, and the last call below
  # settles any that remain.
  set relevant {}
  foreach violation $violations {
    set names [lmap source [regexp -all -inline {net:\S+} $violation] { string range $source 4 end }]
    set cells [lmap source [regexp -all -inline {inst:\S+} $violation] { string range $source 5 end }]
    if {[llength [lmap name $names { expr {[dict exists $held $name] ? [continue] : $name} }]] ||
        [llength [lmap name $cells { expr {[dict exists $start_status $name] ? [continue] : $name} }]]} {
      lappend relevant $violation
    }
  }
  if {![llength $relevant]} break
  if {$attempt == 6} {
    error "routing not closed after $attempt attempts: [llength $relevant] violations"
  }
  foreach violation $relevant {
    set names [lmap source [regexp -all -inline {net:\S+} $violation] { string range $source 4 end }]
    regexp {bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)} $violation -> x1 y1 x2 y2
    incr released [release_near $names {*}[lmap value [list $x1 $y1 $x2 $y2] delta [list -$halo -$halo $halo $halo] {
      expr {round($value * $units) + $delta}
    }]]
  }
  puts "surface: [llength $violations] violations left, [llength $relevant] with routed nets or new cells,\
    $released held nets released"
}

# the held nets get their own wires back, and a last call mends what the held wiring hid
foreach name [dict keys $held] {
  release $name
}
detailed_route -output_drc $folder/drc.rpt -verbose 1

