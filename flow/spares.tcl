# placed cells
set placed 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && [$master getType] eq "CORE"} {
    incr placed
  }
}

# keep-outs
set halo [dbu $macro_halo]
set keepouts {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend keepouts [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}

# proc: the row under a point, or NULL when it is off the rows or in a keep-out
proc spare_row {x y} {
  foreach box $::keepouts {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return NULL
    }
  }
  foreach row [$::block getRows] {
    set box [$row getBBox]
    if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
      return $row
    }
  }
  return NULL
}

# proc: the nearest point within half a pitch with room on the rows for a cluster, or nothing
# A grid point in a keep-out moves out of it, so the sites along the macros and the notch keep a cluster near.
proc free_point {x y} {
  set reach [dbu [expr {$::spare_pitch / 2}]]
  set half [dbu [expr {$::spare_cluster_width / 2}]]
  for {set distance 0} {$distance <= $reach} {incr distance [dbu 0.54]} {
    foreach {dx dy} {0 0 1 0 -1 0 0 1 0 -1 1 1 -1 1 1 -1 -1 -1} {
      set point_x [expr {$x + $dx * $distance}]
      set point_y [expr {$y + $dy * $distance}]
      if {[spare_row [expr {$point_x - $half}] $point_y] ne "NULL" && [spare_row [expr {$point_x + $half}] $point_y] ne "NULL"} {
        return [list $point_x $point_y]
      }
    }
  }
  return {}
}

# grid
# The pitch is stretched a little so that the points stand half a step in from every core edge.
set core [$block getCoreArea]
set columns [expr {max(1, round([microns [$core dx]] / $spare_pitch))}]
set lines [expr {max(1, round([microns [$core dy]] / $spare_pitch))}]
set points {}
for {set line 0} {$line < $lines} {incr line} {
  for {set column 0} {$column < $columns} {incr column} {
    set x [expr {[$core xMin] + round(($column + 0.5) * [$core dx] / $columns)}]
    set y [expr {[$core yMin] + round(($line + 0.5) * [$core dy] / $lines)}]
    lappend points {*}[free_point $x $y]
  }
}
set clusters [expr {[llength $points] / 2}]
if {$clusters == 0} {
  error "no spare cluster fits on the rows"
}

# cluster mix
# Each kind takes its share of the cluster, at least one cell, and the cluster size is the one whose
# total comes nearest the target.
set target [expr {$spare_share * $placed / $clusters}]
set total_weight 0
foreach {kind master weight} $spare_kinds {
  incr total_weight $weight
}
set mix {}
set mix_size 0
for {set size 1} {$size <= 4 * $target + 10} {incr size} {
  set counts [lmap {kind master weight} $spare_kinds { expr {max(1, round(double($size) * $weight / $total_weight))} }]
  set sum [tcl::mathop::+ {*}$counts]
  if {$mix eq "" || abs($sum - $target) < abs($mix_size - $target)} {
    set mix $counts
    set mix_size $sum
  }
}

# main clock
# Spare flops hang on the clock with the most registers. Tied low, their clock pins would count as unclocked,
# which the constraint check refuses.
set clock_net NULL
set most 0
foreach clock [all_clocks] {
  set registers [llength [all_registers -clock $clock -edge_triggered]]
  set source [lindex [get_property $clock sources] 0]
  set port [$block findBTerm [get_name $source]]
  if {$registers > $most && $port ne "NULL"} {
    set clock_net [$port getNet]
    set most $registers
  }
}
if {$clock_net eq "NULL"} {
  error "no clock port for the spare flops"
}

# clusters
set tie_master [$db findMaster $spare_tie]
set cluster 0
foreach {x y} $points {
  set row [spare_row $x $y]
  set row_height [[$row getSite] getHeight]
  set left [expr {$x - [dbu $spare_cluster_width] / 2}]
  set cursor $left
  set base [[$row getBBox] yMin]
  set level 0
  foreach {kind master_name weight} $spare_kinds count $mix {
    set master [$db findMaster $master_name]
    for {set index 0} {$index < $count} {incr index} {
      set name spare_${cluster}_${kind}_$index
      set width [expr {[$master getWidth] + [$tie_master getWidth]}]
      if {$cursor > $left && $cursor + $width > $left + [dbu $spare_cluster_width]} {
        set cursor $left
        set level [expr {$level > 0 ? -$level : 1 - $level}]
      }
      set row_y [expr {$base + $level * $row_height}]

      # spare, with a tie cell of its own beside it
      # One tie cell a spare keeps each tie net to a few pins, which repair leaves alone.
      set spare [odb::dbInst_create $block $master $name]
      $spare setLocation $cursor $row_y
      $spare setPlacementStatus PLACED
      set tie [odb::dbInst_create $block $tie_master tie_$name]
      $tie setLocation [expr {$cursor + [$master getWidth]}] $row_y
      $tie setPlacementStatus PLACED
      set net [odb::dbNet_create $block ${name}_low]
      foreach iterm [$tie getITerms] {
        if {[$iterm isOutputSignal]} {
          $iterm connect $net
        }
      }
      foreach iterm [$spare getITerms] {
        if {[$iterm getMTerm] eq [$master findMTerm CLK]} {
          $iterm connect $clock_net
        } elseif {[$iterm isInputSignal]} {
          $iterm connect $net
        }
      }
      set cursor [expr {$cursor + $width}]

      # Flops stay free, because a spare flop under dont_touch stops the tree builder.
      $tie setDoNotTouch 1
      $net setDoNotTouch 1
      if {[$master findMTerm CLK] eq "NULL"} {
        $spare setDoNotTouch 1
      }
    }
  }
  incr cluster
}
global_connect

puts "spares: [expr {$clusters * $mix_size}] in $clusters clusters of $mix_size\
  ([join [lmap {kind master weight} $spare_kinds count $mix { list $kind $count }]]), for $placed placed cells"
