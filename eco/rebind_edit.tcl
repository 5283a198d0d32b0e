# edit list
set new_cells {}
set new_registers [dict create]
set orphans {}

proc rebind_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
  }
  return $net
}

proc connect_pins {inst connections} {
  foreach {pin name} $connections {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      error "[$inst getName] has no pin $pin"
    }
    $iterm connect [rebind_net $name]
  }
}

proc rebind_cell {master name connections} {
  set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
  connect_pins $inst $connections
  lappend ::new_cells $inst
}

# New registers take the scan twin of the synthesized flop, and the clock leaf and scan enable of a register
# of the same line, so that the tree and its skew stay as they are.
proc rebind_register {master name data outputs peer} {
  if {![regexp {^DFF([HL])QNx([0-9])_ASAP7_75t_([A-Z]+)$} $master -> edge size flavor]} {
    error "$name: $master has no scan twin"
  }
  set inst [odb::dbInst_create $::block [$::db findMaster SDF${edge}x${size}_ASAP7_75t_$flavor] $name]
  connect_pins $inst [list D $data {*}$outputs]
  set peer_inst [$::block findInst $peer]
  if {$peer_inst eq "NULL"} {
    error "$name: no register $peer"
  }
  foreach pin {CLK SE} {
    [$inst findITerm $pin] connect [[$peer_inst findITerm $pin] getNet]
  }
  dict set ::new_registers $name $peer
  lappend ::new_cells $inst
}

proc rebind_rewire {name pin net} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "no instance $name"
  }
  set iterm [$inst findITerm $pin]
  lappend ::orphans [[$iterm getNet] getName]
  $iterm disconnect
  $iterm connect [rebind_net $net]
}

source $::env(REBIND_EDITS)
puts "edits: [llength $new_cells] new cells, [dict size $new_registers] of them registers"

# dead gates
# Cells whose outputs no longer reach a load are removed, back through their inputs, and named for the
# frozen check.
set removed {}
while {[llength $orphans]} {
  set next {}
  foreach name [lsort -unique $orphans] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [llength [$net getBTerms]]} continue
    set driver "NULL"
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads || $driver eq "NULL"} continue
    set master [$driver getMaster]
    if {[$master getType] ne "CORE" || [$master isSequential]} continue
    set used 0
    foreach iterm [$driver getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} {
        set used 1
      }
    }
    if {$used} continue
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend next [[$iterm getNet] getName]
      }
    }
    lappend removed [$driver getName]
    odb::dbInst_destroy $driver
    if {[llength [$net getITerms]] == 0} {
      odb::dbNet_destroy $net
    }
  }
  set orphans $next
}
puts "dead gates removed: [llength $removed]"

# placement
# Each new cell starts at the mean of the cells it connects to, new ones included after the first pass, and
# is then legalized into free sites with every start cell locked.
proc pin_mean {inst {fanout_limit 40}} {
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
    if {[llength [$net getITerms]] > $fanout_limit} continue
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      if {$neighbour eq $inst || ![$neighbour isPlaced]} continue
      lassign [$neighbour getLocation] x y
      lappend xs $x
      lappend ys $y
    }
  }
  if {![llength $xs]} {
    return [expr {$fanout_limit < 100000 ? [pin_mean $inst 100000] : {}}]
  }
  list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
    [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
}

# New registers start at the register whose clock leaf they share, so that their clock wire stays short.
dict for {name peer} $new_registers {
  set inst [$block findInst $name]
  $inst setLocation {*}[[$block findInst $peer] getLocation]
  $inst setPlacementStatus PLACED
}
foreach pass {1 2 3 4} {
  foreach inst $new_cells {
    if {[dict exists $new_registers [$inst getName]]} continue
    set place [pin_mean $inst]
    if {[llength $place]} {
      $inst setLocation {*}$place
      $inst setPlacementStatus PLACED
    }
  }
}
set unplaced [lmap inst $new_cells { expr {[$inst isPlaced] ? [continue] : [$inst getName]} }]
if {[llength $unplaced]} {
  error "new cells with no placed neighbour: [lrange $unplaced 0 9]"
}

# taps
# A start net that gains many new loads would slow every path through it. The new loads go behind buffers of
# their own, each at the middle of up to 24 of them taken in order of place, so the start net gains one pin.
set tap_master [$db findMaster BUFx8_ASAP7_75t_R]
set tap_group 24
set new_set [dict create]
foreach inst $new_cells {
  dict set new_set [$inst getName] 1
}
set taps 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND CLOCK} || [string match rebind_* [$net getName]]} continue
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [dict exists $new_set [[$iterm getInst] getName]]} {
      lappend loads [list {*}[[$iterm getInst] getLocation] $iterm]
    }
  }
  if {[llength $loads] < 8} continue
  set loads [lsort -integer -index 0 [lsort -integer -index 1 $loads]]
  for {set first 0} {$first < [llength $loads]} {incr first $tap_group} {
    set group [lrange $loads $first [expr {$first + $tap_group - 1}]]
    set tap [odb::dbInst_create $block $tap_master rebind_tap_[incr taps]]
    set tapped [odb::dbNet_create $block rebind_tap_net_$taps]
    [$tap findITerm A] connect $net
    [$tap findITerm Y] connect $tapped
    foreach load $group {
      set iterm [lindex $load 2]
      $iterm disconnect
      $iterm connect $tapped
    }
    $tap setLocation [expr {round([tcl::mathop::+ {*}[lmap load $group { lindex $load 0 }]] / double([llength $group]))}] \
      [expr {round([tcl::mathop::+ {*}[lmap load $group { lindex $load 1 }]] / double([llength $group]))}]
    $tap setPlacementStatus PLACED
    lappend new_cells $tap
  }
}
puts "taps: $taps buffers on start nets with new loads"

foreach inst [$block getInsts] {
  if {[dict exists $start_status [$inst getName]]} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement

# scan
# Each new register joins the chain of its nearest start register that shares its clock leaf, right after it,
# while that chain has room: every chain of clk ends up within one register of the others. The lockup latches
# stay at the chain ends.
set chains [dict create]
set chain_clock [dict create]
set chain_of [dict create]
set listing [open $::env(REBIND_CHAINS)]
while {[gets $listing line] >= 0} {
  lassign $line chain position clock name
  dict lappend chains $chain $name
  dict set chain_clock $chain $clock
  dict set chain_of $name $chain
}
close $listing

set clk_chains [lsort -integer [lmap chain [dict keys $chains] {
  expr {[dict get $chain_clock $chain] eq "clk" ? $chain : [continue]}
}]]
set total [dict size $new_registers]
foreach chain $clk_chains {
  incr total [llength [dict get $chains $chain]]
}
set shortest [expr {$total / [llength $clk_chains]}]
set spare [expr {$total - $shortest * [llength $clk_chains]}]

proc inst_xy {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Every chain of clk is filled to the shortest length, and the remainder gives as many chains one more.
set room [dict create]
foreach chain $clk_chains {
  dict set room $chain [expr {$shortest - [llength [dict get $chains $chain]]}]
}

proc nearest {candidates x y} {
  set best {}
  foreach other_name $candidates {
    set left [dict get $::room [dict get $::chain_of $other_name]]
    if {$left < 0 || ($left == 0 && $::spare == 0)} continue
    lassign [inst_xy [$::block findInst $other_name]] ox oy
    set distance [expr {abs($ox - $x) + abs($oy - $y)}]
    if {![llength $best] || $distance < [lindex $best 0]} {
      set best [list $distance $other_name]
    }
  }
  lindex $best 1
}

# Registers with the fewest chains on their leaf choose first, each the chain with most room among those, so
# that as many as can keep a hop within one clock leaf.
set leaf_chains [dict create]
foreach chain $clk_chains {
  foreach other_name [dict get $chains $chain] {
    set leaf [[[$block findInst $other_name] findITerm CLK] getNet]
    dict set leaf_chains [$leaf getName] $chain 1
  }
}
set choosers {}
foreach name [lsort [dict keys $new_registers]] {
  set leaf [[[$block findInst $name] findITerm CLK] getNet]
  set options [expr {[dict exists $leaf_chains [$leaf getName]] ? [dict keys [dict get $leaf_chains [$leaf getName]]] : {}}]
  lappend choosers [list [llength $options] $name $options]
}
set followers [dict create]
foreach entry [lsort -integer -index 0 [lsort -index 1 $choosers]] {
  lassign $entry count name options
  set inst [$block findInst $name]
  lassign [inst_xy $inst] x y
  set leaf [[$inst findITerm CLK] getNet]
  set anchor ""
  set open_options [lmap chain $options {
    set left [dict get $room $chain]
    expr {$left > 0 || ($left == 0 && $spare > 0) ? $chain : [continue]}
  }]
  if {[llength $open_options]} {
    set chain [lindex [lsort -integer -decreasing -index 0 [lmap chain $open_options {
      list [dict get $room $chain] $chain
    }]] 0 1]
    set same_leaf {}
    foreach other_name [dict get $chains $chain] {
      if {[[[$block findInst $other_name] findITerm CLK] getNet] eq $leaf} {
        lappend same_leaf $other_name
      }
    }
    set anchor [nearest $same_leaf $x $y]
  }
  if {$anchor eq ""} {
    set anchor [nearest [concat {*}[lmap chain $clk_chains { dict get $chains $chain }]] $x $y]
  }
  set chain [dict get $chain_of $anchor]
  dict lappend followers $anchor $name
  if {[dict get $room $chain] == 0} {
    incr spare -1
  }
  dict set room $chain [expr {[dict get $room $chain] - 1}]
  dict set chain_of $name $chain
}

# restitching
# The new registers go in right behind their anchor, on its clock leaf, and the last of them drives the hop
# that the anchor drove, hold buffers included.
set listing [open $folder/chains.txt w]
dict for {chain names} $chains {
  set order {}
  set last [expr {[llength $names] - 1}]
  foreach name $names index [lsearch -all $names *] {
    lappend order $name
    if {![dict exists $followers $name]} continue
    set inserted [dict get $followers $name]
    lappend order {*}$inserted
    if {$index < $last} {
      set sink [[$block findInst [lindex $names [expr {$index + 1}]]] findITerm SI]
    } else {
      set sink [[$block findInst scan_lockup_$chain] findITerm D]
    }
    set source [[[$block findInst $name] findITerm QN] getNet]
    set hop $sink
    while {[$hop getNet] ne $source} {
      set driver "NULL"
      foreach iterm [[$hop getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq "NULL" || ![string match {[BH][UB]*} [[$driver getMaster] getName]]} {
        error "chain $chain: the hop from $name does not reach [[$sink getInst] getName] through buffers"
      }
      set hop [$driver findITerm A]
    }
    set net $source
    foreach new_name $inserted {
      set new_inst [$block findInst $new_name]
      [$new_inst findITerm SI] connect $net
      set net [[$new_inst findITerm QN] getNet]
    }
    $hop disconnect
    $hop connect $net
  }
  foreach name $order position [lsearch -all $order *] {
    puts $listing "$chain [expr {$position + 1}] [dict get $chain_clock $chain] [[$block findInst $name] getName]"
  }
  puts "chain $chain: [llength $order] registers"
}
close $listing

# the new registers' first chain input can't be left open
foreach name [dict keys $new_registers] {
  if {[[[$block findInst $name] findITerm SI] getNet] eq "NULL"} {
    error "$name is on no chain"
  }
}

set file [open $folder/removed.txt w]
puts $file [join [lsort $removed] \n]
close $file
set file [open $folder/added.txt w]
puts $file [join [lsort [lmap inst $new_cells { $inst getName }]] \n]
close $file

