set clock_chains 15
set chain_band 2.16
set lockup_master DLLx2_ASAP7_75t_R
set port_buffer_master BUFx2_ASAP7_75t_R

# proc: the clock port behind a clock pin, through buffers and clock gates
proc clock_port {net} {
  for {set depth 0} {$net ne "NULL" && $depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        lappend inputs $iterm
      }
    }
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set inputs [list [$inst findITerm CLK]]
    }
    if {[llength $inputs] != 1} {
      return ""
    }
    set net [[lindex $inputs 0] getNet]
  }
  return ""
}

# proc: centre of a box in microns
proc centre {box} {
  list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# proc: flops in bands from south to north, each band walked west to east or back
proc snake {flops} {
  set keyed {}
  foreach entry $flops {
    lassign $entry inst x y
    set band [expr {int(floor($y / $::chain_band))}]
    lappend keyed [list $band [expr {$band % 2 ? -$x : $x}] $inst]
  }
  lmap entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] { lindex $entry 2 }
}

# proc: a new cell at a place in microns, left for legalization
proc add_cell {master name x y} {
  set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus PLACED
  return $inst
}

# proc: the net on a pin, made if the pin has none
proc pin_net {inst pin name} {
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] eq "NULL"} {
    $iterm connect [odb::dbNet_create $::block $name]
  }
  $iterm getNet
}

# scan flops by clock
set domains [dict create clk {} ring_clk {}]
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  set clock [clock_port [[$inst findITerm CLK] getNet]]
  if {![dict exists $domains $clock]} {
    error "[$inst getName] is clocked from '$clock', which has no chain"
  }
  dict lappend domains $clock [list $inst {*}[centre [$inst getBBox]]]
}

# chains
# The clk flops are cut into strips of equal count from west to east, and each strip is walked from the
# south edge, where scan_in enters, to the north edge, where scan_out leaves.
set clk_flops [lsort -real -index 1 [dict get $domains clk]]
set count [llength $clk_flops]
set chains {}
set first 0
for {set chain 0} {$chain < $clock_chains} {incr chain} {
  set next [expr {($chain + 1) * $count / $clock_chains}]
  lappend chains [snake [lrange $clk_flops $first [expr {$next - 1}]]]
  set first $next
}
lappend chains [snake [dict get $domains ring_clk]]
set chain_clocks [concat [lrepeat $clock_chains clk] ring_clk]

# A synchronizer's first stage must never end a chain, because the lockup latch would be a second load on it.
# The last flop that is not one moves to the end.
set chains [lmap flops $chains {
  set last [expr {[llength $flops] - 1}]
  while {$last >= 0 && [string match *synchronizer.first* [[lindex $flops $last] getName]]} {
    incr last -1
  }
  if {$last < 0} {
    error "a chain holds only synchronizer first stages"
  }
  concat [lrange $flops 0 [expr {$last - 1}]] [lrange $flops [expr {$last + 1}] end] [list [lindex $flops $last]]
}]

# stitching
file mkdir $build/scan
set listing [open $build/scan/chains.txt w]
set tie_nets {}
set chain 0
foreach flops $chains clock $chain_clocks {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]

  # input buffer at the south pin
  lassign [centre [[lindex [$scan_in getBPins] 0] getBBox]] x y
  set buffer [add_cell $port_buffer_master scan_in_buffer_$chain $x [expr {$y + 1.0}]]
  [$buffer findITerm A] connect [$scan_in getNet]
  set net [pin_net $buffer Y scan_chain_${chain}_in]

  # flops, each SI on the QN of the one before
  # The scan flops have only QN, so every flop hands on the complement of its bit, and a bit leaves
  # the chain inverted once for each flop that it passed.
  set position 0
  foreach inst $flops {
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $net
    set net [pin_net $inst QN scan_chain_${chain}_[incr position]]
    puts $listing "$chain $position $clock [$inst getName]"
  }

  # lockup latch at the north pin, open while the clock is low
  lassign [centre [[lindex [$scan_out getBPins] 0] getBBox]] x y
  set latch [add_cell $lockup_master scan_lockup_$chain $x [expr {$y - 2.0}]]
  [$latch findITerm D] connect $net
  [$latch findITerm CLK] connect [[$block findBTerm $clock] getNet]
  set latch_net [pin_net $latch Q scan_chain_${chain}_out]

  # The port buffer that held scan_out low now repeats the latch.
  set driver "NULL"
  foreach iterm [[$scan_out getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "NULL" || [$driver findITerm A] eq "NULL"} {
    error "scan_out\[$chain\] has no port buffer"
  }
  lappend tie_nets [[$driver findITerm A] getNet]
  [$driver findITerm A] disconnect
  [$driver findITerm A] connect $latch_net
  $driver setLocation [dbu $x] [dbu [expr {$y - 1.0}]]

  puts "chain $chain: [llength $flops] flops on $clock"
  incr chain
}
close $listing

# tie cells left without a load
foreach net [lsort -unique $tie_nets] {
  if {$net eq "NULL" || [llength [$net getITerms]] != 1 || [llength [$net getBTerms]]} continue
  set tie [[lindex [$net getITerms] 0] getInst]
  if {[string match TIE* [[$tie getMaster] getName]]} {
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $net
  }
}

# every scan input taken off the scan enable
set scan_enable [[$block findBTerm scan_en] getNet]
foreach iterm [$scan_enable getITerms] {
  if {[[$iterm getMTerm] getName] eq "SI"} {
    error "[[$iterm getInst] getName] still shifts in the scan enable"
  }
}

global_connect
save_stage scan
