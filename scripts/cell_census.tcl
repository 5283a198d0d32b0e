source flow/settings.tcl

foreach variable {FLOW_DEF FLOW_CENSUS} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    error "census: $variable is not set"
  }
}
set def $::env(FLOW_DEF)
if {![file readable $def]} {
  error "census: no layout at '$def'"
}

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $def
set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]

# kinds of cell
set kinds {register clock_tree clock_gate hold repair port spare logic}
set register_families {DFFASRHQN DFFHQ DFFHQN DFFLQ DFFLQN DHL DLL SDFH SDFL}
set latch_families {DHL DLL}
set buffer_families {BUF INV CKINVDC HB1 HB2 HB3 HB4}
set logic_pattern {^(A2O1A1I|A2O1A1O1I|O2A1O1I|AOI?[0-9]+|OAI?[0-9]+|N?AND[2-5]|N?OR[2-5]|XN?OR2|MAJI?|FA|HA|TIEHI|TIELO|BUF|INV|CKINVDC|HB[1-4])$}

# Cells that the flow adds are known by their names, the rest by their masters. Clock tree and spare cells
# serve the whole block, so they stay in the flow row. Release 1.1's functional ECO named its cells rebind_,
# and they count as logic.
set flow_names {
  {^(tie_)?spare_}                     spare      {}
  {^(clkbuf_|macro_clock_driver_)}     clock_tree buffer
  {^hold(_input)?[0-9]+$}               hold       buffer
  {^(rebuffer|split|load_slew)[0-9]+$} repair     buffer
  {^(port_buffer|input|output)[0-9]+$} port       buffer
  {^scan_in_buffer_}                   port       buffer
  {^scan_lockup_}                      register   latch
  {^remap[0-9]+$}                      logic      logic
  {^rebind_(_[0-9]+_|tap_[0-9]+)$}     logic      logic
}

# classify
array set kind_of {}
array set unit_of {}
array set loose {}
set strays {}
set fill 0
set taps 0
set macros 0
set ties 0
set remapped 0
set rebound 0
set named 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$inst getName]
  set master_name [$master getName]
  set prefix ""
  regexp {^(u_[a-z0-9_]+)\\?[./]} $name -> prefix
  if {[$master isBlock]} {
    incr macros
    if {$prefix ne ""} {
      set unit_of($inst) $prefix
    }
    continue
  }
  switch -- [$master getType] {
    CORE_SPACER {
      incr fill
      continue
    }
    CORE_WELLTAP {
      incr taps
      continue
    }
    CORE {}
    CORE_TIEHIGH - CORE_TIELOW {
      incr ties
    }
    default {
      lappend strays "$name ($master_name, class [$master getType])"
      continue
    }
  }
  if {![$inst isPlaced]} {
    lappend strays "$name ($master_name, not placed)"
    continue
  }
  if {![regexp {^(.+?)x[0-9p]+[A-Za-z]*_ASAP7_75t_(R|L|SL)$} $master_name -> family]} {
    lappend strays "$name ($master_name, no cell family)"
    continue
  }
  set kind ""
  set needs ""
  foreach {pattern flow_kind flow_needs} $flow_names {
    if {[regexp $pattern $name]} {
      set kind $flow_kind
      set needs $flow_needs
      break
    }
  }
  if {$kind eq ""} {
    if {$prefix eq "" && ![regexp {^_[0-9]+_$} $name]} {
      lappend strays "$name ($master_name, no known name)"
      continue
    }
    if {$family in $register_families} {
      set kind register
    } elseif {$family eq "ICG"} {
      set kind clock_gate
    } elseif {[regexp $logic_pattern $family]} {
      set kind logic
    } else {
      lappend strays "$name ($master_name, no known kind)"
      continue
    }
  }
  if {($needs eq "buffer" && $family ni $buffer_families) || ($needs eq "latch" && $family ni $latch_families) ||
      ($needs eq "logic" && ![regexp $logic_pattern $family])} {
    lappend strays "$name ($master_name, not a $needs cell)"
    continue
  }
  set kind_of($inst) $kind
  if {[string match remap* $name]} {
    incr remapped
  } elseif {[string match rebind_* $name]} {
    incr rebound
  }
  if {$kind in {spare clock_tree}} {
    set unit_of($inst) flow
  } elseif {$prefix ne ""} {
    set unit_of($inst) $prefix
    incr named
  } else {
    set loose($inst) 1
  }
}
if {[llength $strays]} {
  puts "census: [llength $strays] placed cells not classified"
  foreach stray [lrange $strays 0 19] {
    puts "  $stray"
  }
  error "census: [llength $strays] placed cells not classified in $def, the first [lindex $strays 0]"
}
if {![array size kind_of]} {
  error "census: no placed cells in $def"
}

# proc: give each cell without a unit the unit that most of its loads or of its drivers have, nearest first
# A tie goes to the unit first in name order, and clock tree and spare cells never vote.
proc spread {direction} {
  global unit_of loose members
  set from [expr {$direction eq "loads" ? "isInputSignal" : "isOutputSignal"}]
  set to [expr {$direction eq "loads" ? "isOutputSignal" : "isInputSignal"}]
  set frontier [array names unit_of]
  set count 0
  while {[llength $frontier]} {
    set candidates [dict create]
    foreach inst $frontier {
      foreach iterm [$inst getITerms] {
        if {![$iterm $from] || [set net [$iterm getNet]] eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        if {![info exists members($net,$to)]} {
          set members($net,$to) [lmap other [$net getITerms] {
            if {![$other $to]} continue
            $other getInst
          }]
        }
        foreach other $members($net,$to) {
          if {[info exists loose($other)]} {
            dict set candidates $other 1
          }
        }
      }
    }
    set assigned {}
    foreach inst [dict keys $candidates] {
      set votes [dict create]
      foreach iterm [$inst getITerms] {
        if {![$iterm $to] || [set net [$iterm getNet]] eq "NULL"} continue
        foreach other [$net getITerms] {
          set neighbour [$other getInst]
          if {[$other $from] && [info exists unit_of($neighbour)] && $unit_of($neighbour) ne "flow"} {
            dict incr votes $unit_of($neighbour)
          }
        }
      }
      if {[dict size $votes]} {
        set ranked [lsort -stride 2 -index 0 [dict get $votes]]
        set ranked [lsort -stride 2 -index 1 -integer -decreasing $ranked]
        lappend assigned $inst [lindex $ranked 0]
      }
    }
    set frontier {}
    foreach {inst name} $assigned {
      set unit_of($inst) $name
      unset loose($inst)
      lappend frontier $inst
    }
    incr count [llength $frontier]
  }
  return $count
}

# units of the cells that carry no unit in their name
set by_loads [spread loads]
set by_drivers [spread drivers]
set left [array size loose]
foreach inst [array names loose] {
  set unit_of($inst) flow
}

# tally
array set cells {}
foreach kind $kinds {
  set cells(total,$kind) 0
  set area($kind) 0.0
}
foreach inst [array names kind_of] {
  set kind $kind_of($inst)
  set row $unit_of($inst)
  set master [$inst getMaster]
  incr cells($row,$kind)
  incr cells($row,total)
  incr cells(total,$kind)
  incr cells(total,total)
  set size [expr {double([$master getWidth]) * [$master getHeight] / $unit / $unit}]
  set area($kind) [expr {$area($kind) + $size}]
}
set rows {}
foreach key [array names cells *,total] {
  lappend rows [lindex [split $key ,] 0]
}
set rows [lsort [lsearch -all -inline -not -regexp $rows {^(flow|total)$}]]
if {[info exists cells(flow,total)]} {
  lappend rows flow
}
lappend rows total
set columns [concat $kinds total]

# table of cells
puts "census of $def"
puts [format "%d placed cells, %d of them tie cells. Not counted: %d fill, %d tap and %d macro cells." \
  $cells(total,total) $ties $fill $taps $macros]
puts [format "Units: %d cells by name, %d by the cells they drive, %d by the cells that drive them, %d left in the flow row." \
  $named $by_loads $by_drivers $left]
puts "Logic includes $remapped cells remapped by timing repair[expr {$rebound ? " and $rebound added by release 1.1's ECO" : ""}]."
puts ""
puts [format "%-28s %9s %10s %10s %6s %7s %6s %6s %7s %7s" unit {*}$columns]
set csv [open $::env(FLOW_CENSUS) w]
puts $csv [join [concat unit $columns] ,]
foreach row $rows {
  set values [lmap column $columns {
    expr {[info exists cells($row,$column)] ? $cells($row,$column) : 0}
  }]
  puts [format "%-28s %9d %10d %10d %6d %7d %6d %6d %7d %7d" $row {*}$values]
  puts $csv [join [concat $row $values] ,]
}

# table of area
set total_area 0.0
foreach kind $kinds {
  set total_area [expr {$total_area + $area($kind)}]
}
puts ""
puts [format "%-12s %7s %10s %6s" kind cells "area um2" share]
set area_row {}
foreach kind $kinds {
  puts [format "%-12s %7d %10.1f %5.1f%%" $kind $cells(total,$kind) $area($kind) [expr {100.0 * $area($kind) / $total_area}]]
  lappend area_row [format %.1f $area($kind)]
}
puts [format "%-12s %7d %10.1f %5.1f%%" total $cells(total,total) $total_area 100.0]
puts $csv [join [concat area_um2 $area_row [format %.1f $total_area]] ,]
close $csv
