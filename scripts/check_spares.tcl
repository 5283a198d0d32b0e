source flow/settings.tcl
source scripts/items.tcl
source scripts/spare_cells.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
set prefix [expr {[info exists ::env(CHECK_ITEM)] ? $::env(CHECK_ITEM) : "spare"}]
set def [expr {[info exists ::env(CHECK_DEF)] ? $::env(CHECK_DEF) : ""}]
set release [expr {[info exists ::env(SPARE_RELEASE)] ? $::env(SPARE_RELEASE) : "2.0"}]
set list_path [expr {[info exists ::env(SPARE_LIST)] ? $::env(SPARE_LIST) : ""}]
if {$release ni {2.0 2.1}} {
  item ${prefix}_release [list "no spare rules for release '$release'"]
  finish
}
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
# proc: the kind of a spare
proc kind {inst} {
  dict get $::kind_of [family [[$inst getMaster] getName]]
}
set by_kind [dict create]
foreach inst $spares {
  dict incr by_kind [kind $inst]
}
set faults {}
set tally {}
foreach {kind master weight} $spare_kinds {
  if {![dict exists $by_kind $kind]} {
    lappend faults "no $kind ([family $master])"
  } else {
    lappend tally "$kind [dict get $by_kind $kind]"
  }
}
item ${prefix}_kinds $faults [join $tally ", "]

# proc: the first few faults of a long list
proc first_few {faults} {
  if {[llength $faults] > 6} {
    return [concat [lrange $faults 0 5] [list "and [expr {[llength $faults] - 6}] more"]]
  }
  return $faults
}

# free and used spares
# Release 2.0 has no used spare, so every spare is held to its ties there. Release 2.1 faults a used spare
# only for an open input, which no logic gate may have.
set free {}
set used {}
set why_used [dict create]
set untied {}
set loaded {}
foreach inst $spares {
  set inputs [untied_inputs $inst]
  set outputs [driven_outputs $inst]
  if {[llength $inputs] || [llength $outputs]} {
    lappend used $inst
    dict set why_used [$inst getName] [lindex [concat $inputs $outputs] 0]
  } else {
    lappend free $inst
  }
  if {$release eq "2.0"} {
    lappend untied {*}$inputs
    lappend loaded {*}$outputs
  } else {
    lappend untied {*}[lsearch -all -inline $inputs "* is open"]
  }
}

# used spares and those left
if {$release ne "2.0"} {
  foreach inst $used {
    set pins [lmap iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
      set net [$iterm getNet]
      format "%s %s" [[$iterm getMTerm] getName] [expr {$net eq "NULL" ? "open" : [$net getName]}]
    }]
    puts "used [$inst getName] ([kind $inst]): [join $pins {, }]"
  }
  set used_by_kind [dict create]
  foreach inst $used {
    dict incr used_by_kind [kind $inst]
  }
  set left_by_kind [dict create]
  foreach inst $free {
    dict incr left_by_kind [kind $inst]
  }
  set used_tally {}
  set left_tally {}
  foreach {kind master weight} $spare_kinds {
    if {[dict exists $used_by_kind $kind]} {
      lappend used_tally "$kind [dict get $used_by_kind $kind]"
    }
    lappend left_tally "$kind [expr {[dict exists $left_by_kind $kind] ? [dict get $left_by_kind $kind] : 0}]"
  }
  item ${prefix}_used {} "[llength $used] used[expr {[llength $used] ? ", [join $used_tally {, }]" : ""}]"
  item ${prefix}_left {} "[llength $free] left, [join $left_tally {, }]"
}

# inputs tied, outputs open
item ${prefix}_inputs [first_few $untied]
item ${prefix}_outputs [first_few $loaded]

# list against the layout
# An empty SPARE_LIST leaves the comparison out.
if {$release ne "2.0" && $list_path ne ""} {
  set faults {}
  set listed [dict create]
  if {[catch {open $list_path} listing]} {
    lappend faults "no list read from '$list_path'"
  } else {
    foreach line [split [read $listing] "\n"] {
      if {$line eq "" || [string match "#*" $line]} continue
      if {![regexp {^(\S+) \S+ \S+ \S+$} $line -> name]} {
        lappend faults "'$line' is not a name, master, x and y"
      } elseif {[dict exists $listed $name]} {
        lappend faults "$name is listed twice"
      } else {
        dict set listed $name $line
      }
    }
    close $listing
  }
  set lines [dict create]
  foreach inst $free {
    dict set lines [$inst getName] [spare_line $inst $unit]
  }
  dict for {name line} $listed {
    if {[dict exists $why_used $name]} {
      lappend faults "$name is listed as free but is used ([dict get $why_used $name])"
    } elseif {![dict exists $lines $name]} {
      lappend faults "$name is listed but is no spare of the layout"
    } elseif {[dict get $lines $name] ne $line} {
      lappend faults "'$line' is listed where the layout has '[dict get $lines $name]'"
    }
  }
  foreach inst $free {
    if {![dict exists $listed [$inst getName]]} {
      lappend faults "free [$inst getName] is not listed"
    }
  }
  item ${prefix}_list [first_few $faults] "[dict size $listed] free spares listed in $list_path"
}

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
# After release 2.0 the figure is taken over the spares left and reported, not held to the bound, because every
# used spare leaves a gap in its kind's grid.
set bound [expr {0.75 * $spare_pitch + 5.0}]
set places [dict create]
foreach inst [expr {$release eq "2.0" ? $spares : $free}] {
  set box [$inst getBBox]
  dict lappend places [kind $inst] \
    [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $unit}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $unit}]]
}
foreach {kind master weight} $spare_kinds {
  if {![dict exists $places $kind]} {
    item ${prefix}_spread_$kind [list "no $kind [expr {$release eq "2.0" ? "to measure" : "left to measure"}]"]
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
  if {$release eq "2.0"} {
    set text [format "%.1f um from the site at (%.1f, %.1f) to the nearest %s, bound %.1f um" $worst {*}$worst_site $kind $bound]
    item ${prefix}_spread_$kind [expr {$worst > $bound ? [list $text] : {}}] $text
  } else {
    item ${prefix}_spread_$kind {} [format "%.1f um from the site at (%.1f, %.1f) to the nearest free %s (%.1f um bound at release 2.0)" \
      $worst {*}$worst_site $kind $bound]
  }
}
finish
