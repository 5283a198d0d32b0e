source flow/settings.tcl
source scripts/items.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
set prefix [expr {[info exists ::env(CHECK_ITEM)] ? $::env(CHECK_ITEM) : "spare"}]
set def [expr {[info exists ::env(CHECK_DEF)] ? $::env(CHECK_DEF) : ""}]
if {[catch {read_def $def} message]} {
  item ${prefix}_count [list "no layout read from '$def': $message"]
  finish
}
set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]

# proc: the family of a master, its name up to the drive strength
proc family {master_name} {
  regexp {^(.*?)x[0-9p]+[a-z]*_} $master_name -> name
  return $name
}

# spares and placed cells
# Tie cells have a class of their own, so they count neither as spares nor as placed cells.
set kind_of [dict create]
foreach {kind master weight} $spare_kinds {
  dict set kind_of [family $master] $kind
}
set spares {}
set placed 0
set strays {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} continue
  incr placed
  if {![string match spare_* [$inst getName]]} continue
  set family [family [$master getName]]
  if {[dict exists $kind_of $family]} {
    lappend spares $inst
  } else {
    lappend strays "[$inst getName] ([$master getName])"
  }
}

# count
set count [llength $spares]
set share [expr {$placed ? 100.0 * $count / $placed : 0.0}]
set low [expr {80 * $spare_share}]
set high [expr {120 * $spare_share}]
set faults {}
if {$share < $low || $share > $high} {
  lappend faults [format "%d spares are %.2f%% of %d placed cells, outside %.1f to %.1f%%" $count $share $placed $low $high]
}
if {[llength $strays]} {
  lappend faults "[llength $strays] spares of no listed kind, such as [lrange $strays 0 2]"
}
item ${prefix}_count $faults [format "%d spares, %.2f%% of %d placed cells" $count $share $placed]

# kinds
set places [dict create]
foreach inst $spares {
  set box [$inst getBBox]
  dict lappend places [dict get $kind_of [family [[$inst getMaster] getName]]] \
    [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $unit}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $unit}]]
}
set faults {}
set tally {}
foreach {kind master weight} $spare_kinds {
  if {![dict exists $places $kind]} {
    lappend faults "no $kind ([family $master])"
  } else {
    lappend tally "$kind [llength [dict get $places $kind]]"
  }
}
item ${prefix}_kinds $faults [join $tally ", "]

# inputs tied, outputs open
# An input counts as tied on a supply net or on a net whose only driver is a tie cell.
set untied {}
set loaded {}
foreach inst $spares {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    set pin "[$inst getName]/[[$iterm getMTerm] getName]"
    if {[$iterm isInputSignal]} {
      if {$net eq "NULL"} {
        lappend untied "$pin is open"
        continue
      }
      if {[$net getSigType] in {POWER GROUND} || [$iterm getMTerm] eq [[$inst getMaster] findMTerm CLK]} continue
      set drivers [lmap other [$net getITerms] {
        if {![$other isOutputSignal]} continue
        [[$other getInst] getMaster] getType
      }]
      if {[llength $drivers] != 1 || [lindex $drivers 0] ni {CORE_TIEHIGH CORE_TIELOW} || [llength [$net getBTerms]]} {
        lappend untied "$pin is on [$net getName]"
      }
    } elseif {[$iterm isOutputSignal] && $net ne "NULL"} {
      if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]]} {
        lappend loaded "$pin drives [$net getName]"
      }
    }
  }
}
# proc: the first few faults of a long list
proc first_few {faults} {
  if {[llength $faults] > 6} {
    return [concat [lrange $faults 0 5] [list "and [expr {[llength $faults] - 6}] more"]]
  }
  return $faults
}
item ${prefix}_inputs [first_few $untied]
item ${prefix}_outputs [first_few $loaded]

# sites, sampled every 5 um along the rows and every 5 um across them, the top row too
set step 5.0
set keepouts {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend keepouts [list [expr {[$box xMin] / double($unit) - $macro_halo}] [expr {[$box yMin] / double($unit) - $macro_halo}] \
    [expr {[$box xMax] / double($unit) + $macro_halo}] [expr {[$box yMax] / double($unit) + $macro_halo}]]
}
set rows [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend rows [$box yMin] [list [expr {[$box xMin] / double($unit)}] [expr {[$box xMax] / double($unit)}] \
    [expr {([$box yMin] + [$box yMax]) / 2.0 / $unit}]]
}
set row_ys [lsort -integer [dict keys $rows]]
set samples {}
set next_y -1e9
foreach row_y $row_ys {
  if {$row_y / double($unit) < $next_y && $row_y != [lindex $row_ys end]} continue
  set next_y [expr {$row_y / double($unit) + $step}]
  foreach segment [dict get $rows $row_y] {
    lassign $segment x0 x1 y
    set xs {}
    for {set x $x0} {$x < $x1} {set x [expr {$x + $step}]} {
      lappend xs $x
    }
    lappend xs $x1
    foreach x $xs {
      set inside 0
      foreach box $keepouts {
        lassign $box k0 l0 k1 l1
        if {$x > $k0 && $x < $k1 && $y > $l0 && $y < $l1} {
          set inside 1
          break
        }
      }
      if {!$inside} {
        lappend samples $x $y
      }
    }
  }
}

if {![llength $samples]} {
  item ${prefix}_sites [list "no rows in $def"]
  finish
}

# spread
# A square grid leaves no site farther than the pitch over the square root of two from a grid point. The bound
# is three quarters of the pitch plus 5 um, for the spread of a cluster and its legalization.
set bound [expr {0.75 * $spare_pitch + 5.0}]
foreach {kind master weight} $spare_kinds {
  if {![dict exists $places $kind]} {
    item ${prefix}_spread_$kind [list "no $kind to measure"]
    continue
  }
  set worst 0.0
  set worst_site {}
  foreach {x y} $samples {
    set nearest 1e18
    foreach place [dict get $places $kind] {
      lassign $place px py
      set distance [expr {($px - $x) * ($px - $x) + ($py - $y) * ($py - $y)}]
      if {$distance < $nearest} {
        set nearest $distance
      }
    }
    if {$nearest > $worst} {
      set worst $nearest
      set worst_site [list $x $y]
    }
  }
  set worst [expr {sqrt($worst)}]
  set text [format "%.1f um from the site at (%.1f, %.1f) to the nearest %s, bound %.1f um" $worst {*}$worst_site $kind $bound]
  item ${prefix}_spread_$kind [expr {$worst > $bound ? [list $text] : {}}] $text
}
finish
