set reorder_band 2.16

# proc: centre of an instance in microns
proc inst_centre {inst} {
  set box [$inst getBBox]
  list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# proc: flops in bands from south to north, each band walked west to east or back
proc band_walk {flops} {
  set keyed {}
  foreach inst $flops {
    lassign [inst_centre $inst] x y
    set band [expr {int(floor($y / $::reorder_band))}]
    lappend keyed [list $band [expr {$band % 2 ? -$x : $x}] $inst]
  }
  lmap entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] { lindex $entry 2 }
}

# chains as stitched after placement
set chains [dict create]
set chain_clock [dict create]
set listing [open $build/scan/chains.txt]
while {[gets $listing line] >= 0} {
  lassign $line chain position clock name
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "scan flop $name of chain $chain is gone"
  }
  dict lappend chains $chain $inst
  dict set chain_clock $chain $clock
}
close $listing

# order after the tree
# Each chain keeps its flops, and neighbours in the new order share a clock leaf wherever they can, so a shift hop
# sees the skew of one leaf net and needs little hold repair. Leaf groups follow each other from south to north,
# as the chain runs from scan_in to scan_out.
set orders [dict create]
dict for {chain flops} $chains {
  set groups [dict create]
  foreach inst $flops {
    dict lappend groups [[[$inst findITerm CLK] getNet] getName] $inst
  }
  set keyed {}
  dict for {leaf members} $groups {
    set ys [lmap inst $members { lindex [inst_centre $inst] 1 }]
    lappend keyed [list [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}] $members]
  }
  set order {}
  foreach entry [lsort -real -index 0 $keyed] {
    lappend order {*}[band_walk [lindex $entry 1]]
  }

  # A synchronizer's first stage must never end a chain, because the lockup latch would be a second load on it.
  set last [expr {[llength $order] - 1}]
  while {$last >= 0 && [string match *synchronizer.first* [[lindex $order $last] getName]]} {
    incr last -1
  }
  if {$last < 0} {
    error "chain $chain holds only synchronizer first stages"
  }
  set order [concat [lrange $order 0 [expr {$last - 1}]] [lrange $order [expr {$last + 1}] end] [list [lindex $order $last]]]
  dict set orders $chain [list [llength $groups] $order]
}

# restitching
set orphans {}
file mkdir $build/cts
set listing [open $build/cts/chains.txt w]
dict for {chain entry} $orders {
  lassign $entry leaf_count order
  set head [[[lindex [dict get $chains $chain] 0] findITerm SI] getNet]
  set latch [$block findInst scan_lockup_$chain]
  if {$latch eq "NULL"} {
    error "chain $chain has no lockup latch"
  }
  set net $head
  set position 0
  foreach inst $order {
    set si [$inst findITerm SI]
    lappend orphans [$si getNet]
    $si disconnect
    $si connect $net
    set net [[$inst findITerm QN] getNet]
    puts $listing "$chain [incr position] [dict get $chain_clock $chain] [$inst getName]"
  }
  set latch_d [$latch findITerm D]
  lappend orphans [$latch_d getNet]
  $latch_d disconnect
  $latch_d connect $net
  puts "chain $chain: [llength $order] flops on $leaf_count clock leaves"
}
close $listing

# buffers that only fed a scan input before are left without a load
set removed 0
while {[llength $orphans]} {
  set next {}
  foreach net [lsort -unique $orphans] {
    if {[llength [$net getBTerms]]} continue
    set driver "NULL"
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads || $driver eq "NULL" || ![string match {[BI][UN][FV]*} [[$driver getMaster] getName]]} continue
    set input [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    lappend next $input
    incr removed
  }
  set orphans $next
}
puts "scan reorder: $removed buffers left without a load removed"
