source flow/settings.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(FLOW_DEF)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set unit [$block getDbUnitsPerMicron]

set passed 0
set failed 0

# items that signoff/pending lists as open misses, under keys floorplan_ITEM
set pending {}
if {[file exists signoff/pending]} {
  set listing [open signoff/pending]
  foreach line [split [read $listing] "\n"] {
    if {[regexp {^floorplan_(\S+)\s} $line -> name]} {
      lappend pending $name
    }
  }
  close $listing
}

proc item {name faults} {
  set listed [expr {$name in $::pending}]
  if {[llength $faults]} {
    set text "$name: [join [lrange $faults 0 5] {; }][expr {[llength $faults] > 6 ? " and [expr {[llength $faults] - 6}] more" : ""}]"
    if {$listed} {
      puts "PENDING $text"
    } else {
      puts "FAIL $text"
      incr ::failed
    }
  } elseif {$listed} {
    puts "FAIL $name: passes but is listed as pending"
    incr ::failed
  } else {
    puts "PASS $name"
    incr ::passed
  }
}

proc um {dbu} {
  expr {double($dbu) / $::unit}
}

proc overlaps {a b} {
  set e 0.001
  expr {[lindex $a 0] < [lindex $b 2] - $e && [lindex $b 0] < [lindex $a 2] - $e &&
        [lindex $a 1] < [lindex $b 3] - $e && [lindex $b 1] < [lindex $a 3] - $e}
}

proc box_of {object} {
  if {[catch {$object getBBox} box]} {
    set box $object
  }
  list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]
}

# settings
set faults {}
foreach {name value} [list utilization 0.53 aspect 1.6 notch_height_share 0.25 min_routing_layer M2 max_routing_layer M7] {
  if {[set $name] != $value} {
    lappend faults "$name is [set $name], not $value"
  }
}
if {abs($notch_width_share - 1.0 / 3) > 1e-6} {
  lappend faults "notch_width_share is $notch_width_share, not a third"
}
item settings $faults

# outline and notch
# The notch is a third of the width and a quarter of the height, rounded to the 1.08 um grid as the floorplan does.
# Both count in whole grid steps, so a share that falls half way between two steps rounds alike in each.
set die [$block getDieArea]
set width [um [$die dx]]
set height [um [$die dy]]
set grid 1.08
set notch [list 0 [expr {$height - round($notch_height_share * round($height / $grid)) * $grid}] \
  [expr {round($notch_width_share * round($width / $grid)) * $grid}] $height]
lassign $notch - notch_bottom notch_right -
set faults {}
if {abs($height / $width - $aspect) > 0.02} {
  lappend faults [format "outline %.2f x %.2f um is not 1.6 high by 1 wide" $width $height]
}
set blocked 0
foreach blockage [$block getBlockages] {
  set gap 0.0
  foreach a [box_of $blockage] b $notch {
    set gap [expr {max($gap, abs($a - $b))}]
  }
  if {$gap < 0.01} {
    set blocked 1
  }
}
if {!$blocked} {
  lappend faults "no placement blockage covers the notch [format {%.2f %.2f %.2f %.2f} {*}$notch]"
}
item outline $faults

# utilization over the L
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] eq "CORE"} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set outline_area [expr {$width * $height - $notch_right * ($height - $notch_bottom)}]
set used [expr {($cell_area + $macro_area) / $outline_area}]
puts [format "utilization over the L: %.1f%% (cells %.0f um2, macros %.0f um2, outline %.0f um2)" \
  [expr {100 * $used}] $cell_area $macro_area $outline_area]
# The outline allows for scan and repair growth, so the placed design stays within three points of the target.
set faults {}
if {abs($used - $utilization) > 0.03} {
  lappend faults [format "%.1f%% is outside %.0f to %.0f%%" [expr {100 * $used}] [expr {100 * $utilization - 3}] [expr {100 * $utilization + 3}]]
}
item utilization $faults

# keep-outs
set macros {}
set faults {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst [$block getInsts] {
  set box [box_of $inst]
  if {[overlaps $box $notch]} {
    lappend faults "[$inst getName] lies in the notch"
  }
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
  foreach macro $macros {
    lassign [box_of $macro] x0 y0 x1 y1
    set halo [list [expr {$x0 - $macro_halo}] [expr {$y0 - $macro_halo}] [expr {$x1 + $macro_halo}] [expr {$y1 + $macro_halo}]]
    if {[overlaps $box $halo]} {
      lappend faults "[$inst getName] lies in the halo of [$macro getName]"
    }
  }
}
# Supply wires may reach 0.1 um past the notch's south face, where the rail shared with the row below takes its vias.
set wire_notch [lreplace $notch 1 1 [expr {$notch_bottom + 0.1}]]
foreach net [$block getNets] {
  foreach wire [$net getSWires] {
    foreach shape [$wire getWires] {
      if {[overlaps [box_of $shape] $wire_notch]} {
        lappend faults "[$net getName] has a wire in the notch"
        break
      }
    }
  }
}
foreach row [$block getRows] {
  set box [box_of $row]
  if {[lindex $box 2] - [lindex $box 0] < $min_row_length} {
    lappend faults [format "row [$row getName] is %.2f um long" [expr {[lindex $box 2] - [lindex $box 0]}]]
  }
}
item keep-outs $faults

# pin sides
# A pin counts as on a face when its shape reaches within 0.2 um of it.
proc pin_box {port} {
  set bterm [$::block findBTerm $port]
  if {$bterm eq "NULL" || [llength [$bterm getBPins]] == 0} {
    return {}
  }
  box_of [lindex [$bterm getBPins] 0]
}

proc on_face {box face} {
  lassign $box x0 y0 x1 y1
  lassign $face fx0 fy0 fx1 fy1
  expr {$x0 <= $fx1 + 0.2 && $x1 >= $fx0 - 0.2 && $y0 <= $fy1 + 0.2 && $y1 >= $fy0 - 0.2}
}

set west_edge [list 0 0 0 $notch_bottom]
set east_edge [list $width 0 $width $height]
set notch_south [list 0 $notch_bottom $notch_right $notch_bottom]
set notch_east [list $notch_right $notch_bottom $notch_right $height]
set corner_reach 20.0
set clock_face [list $notch_right $notch_bottom $notch_right [expr {$notch_bottom + $corner_reach}]]
set rules [list \
  request {req_*} [list $notch_south $notch_east] \
  response {rsp_*} [list $west_edge] \
  l2 {l2_*} [list $east_edge] \
  clocks {clk rst_n ring_clk ring_rst_n scan_en} [list $clock_face]]
set faults {}
set seen {}
foreach {group patterns faces} $rules {
  foreach pattern $patterns {
    set matched 0
    foreach bterm [$block getBTerms] {
      set port [$bterm getName]
      if {![string match $pattern $port]} continue
      set matched 1
      lappend seen $port
      set box [pin_box $port]
      if {$box eq {}} {
        lappend faults "$port has no pin"
        continue
      }
      if {[overlaps $box $notch]} {
        lappend faults "$port lies in the notch"
      }
      set placed 0
      foreach face $faces {
        if {[on_face $box $face]} {
          set placed 1
        }
      }
      if {!$placed} {
        lappend faults [format "$port (%s) is off its faces at %.2f %.2f" $group {*}[lrange $box 0 1]]
      }
    }
    if {!$matched} {
      lappend faults "no port matches $pattern"
    }
  }
}

# ring and scan pins stand on one track column, inputs south and outputs north
set pitch [um [[$tech findLayer $vertical_pin_layer] getPitch]]
set pairs {ring_in_valid ring_out_valid}
for {set bit 0} {$bit < 16} {incr bit} {
  lappend pairs "ring_in_data\[$bit\]" "ring_out_data\[$bit\]" "scan_in\[$bit\]" "scan_out\[$bit\]"
}
foreach {input output} $pairs {
  lappend seen $input $output
  set south [pin_box $input]
  set north [pin_box $output]
  if {$south eq {} || $north eq {}} {
    lappend faults "$input or $output has no pin"
    continue
  }
  if {[lindex $south 1] > 0.2} {
    lappend faults "$input is off the south edge"
  }
  if {[lindex $north 3] < $height - 0.2} {
    lappend faults "$output is off the north edge"
  }
  set offset [expr {abs(([lindex $south 0] + [lindex $south 2]) - ([lindex $north 0] + [lindex $north 2])) / 2}]
  if {$offset > $pitch} {
    lappend faults [format "$input and $output stand %.3f um apart" $offset]
  }
  if {[lindex $south 0] < $width / 3} {
    lappend faults "$input lies in the west third"
  }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[$bterm getName] ni $seen} {
    lappend faults "[$bterm getName] belongs to no pin group"
  }
}
item pins $faults

# macro orientation
# The side that a macro's pins face is read from where its clock pin landed.
proc facing {inst} {
  lassign [box_of $inst] x0 y0 x1 y1
  set pin [$inst findITerm clk]
  if {$pin eq "NULL"} {
    set pin [$inst findITerm wclk]
  }
  lassign [box_of $pin] px0 py0 px1 py1
  set gaps [list west [expr {$px0 - $x0}] east [expr {$x1 - $px1}] south [expr {$py0 - $y0}] north [expr {$y1 - $py1}]]
  lindex [lsort -real -stride 2 -index 1 $gaps] 0
}
set faults {}
set banks {}
foreach inst $macros {
  set master [[$inst getMaster] getName]
  # Fins and gates run one way across the die, so a macro may be mirrored or turned half round, never a quarter.
  if {[$inst getOrient] in {R90 R270 MXR90 MYR90}} {
    lappend faults "[$inst getName] is turned a quarter ([$inst getOrient])"
  }
  if {$master eq $bank_macro} {
    lappend banks [list [lindex [box_of $inst] 0] $inst]
  } elseif {$master eq $metadata_macro && [facing $inst] ne "west"} {
    lappend faults "[$inst getName] faces [facing $inst], not west"
  } elseif {$master eq $fifo_macro && [facing $inst] ne "west"} {
    lappend faults "[$inst getName] faces [facing $inst], not west"
  }
}
# The four westmost banks form column A, whose pins face east into the channel.
set sides [lrange {east east east east west west west west} 0 [expr {[llength $banks] - 1}]]
foreach entry [lsort -real -index 0 $banks] side $sides {
  set inst [lindex $entry 1]
  if {[facing $inst] ne $side} {
    lappend faults "[$inst getName] faces [facing $inst], not $side"
  }
}
if {[llength $banks] != 8} {
  lappend faults "[llength $banks] banks, not 8"
}
item macros $faults

# scan chains
# A chain is followed from its scan_in port through SI pins, and repeaters such as hold buffers, to the lockup
# latch and on to its scan_out. Chains 0 to 14 must hold clk registers only, chain 15 ring_clk registers only.

# proc: a cell with one signal input and one output, such as a buffer, inverter or delay cell
proc repeater {inst} {
  set inputs 0
  set outputs 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      incr inputs
    } elseif {[$iterm isOutputSignal]} {
      incr outputs
    }
  }
  expr {$inputs == 1 && $outputs == 1}
}

# proc: the output net of a cell
proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

# proc: the input port behind a net, through repeaters and, for clocks, clock gates
proc source_port {net} {
  for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    if {[string match ICG* [[$driver getMaster] getName]]} {
      set net [[$driver findITerm CLK] getNet]
      continue
    }
    if {![repeater $driver]} {
      return ""
    }
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
      }
    }
  }
  return ""
}

# proc: what a chain reaches next from a net through repeaters: {SI pins} {latch D pins} {output ports}
proc chain_reach {net} {
  set scan_pins {}
  set latch_pins {}
  set ports {}
  set front [list $net]
  for {set depth 0} {[llength $front] && $depth < 16} {incr depth} {
    set next {}
    foreach net $front {
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
          lappend ports [$bterm getName]
        }
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SI"} {
          lappend scan_pins $iterm
        } elseif {[string match DLL* [[$inst getMaster] getName]]} {
          lappend latch_pins $iterm
        } elseif {[repeater $inst] && [output_net $inst] ne "NULL"} {
          lappend next [output_net $inst]
        }
      }
    }
    set front $next
  }
  list $scan_pins $latch_pins $ports
}

set faults {}
set waiting 0
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]] && [source_port [[$inst findITerm SI] getNet]] eq "scan_en"} {
    incr waiting
  }
}
set lengths {}
if {$waiting} {
  lappend faults "not stitched yet: $waiting scan flops have SI on the scan enable"
} else {
  for {set chain 0} {$chain < 16} {incr chain} {
    set port [$block findBTerm "scan_in\[$chain\]"]
    if {$port eq "NULL"} {
      lappend faults "scan_in\[$chain\] is missing"
      continue
    }
    set clock [expr {$chain == 15 ? "ring_clk" : "clk"}]
    set net [$port getNet]
    set length 0
    set last ""
    set latch ""
    set strays {}
    while {$length < 100000} {
      lassign [chain_reach $net] scan_pins latch_pins
      if {[llength $scan_pins] + [llength $latch_pins] != 1} {
        if {[llength $scan_pins] + [llength $latch_pins] > 1} {
          lappend faults "chain $chain forks after [expr {$last eq "" ? "its input" : $last}]"
        }
        break
      }
      set inst [[lindex [concat $scan_pins $latch_pins] 0] getInst]
      if {[source_port [[$inst findITerm CLK] getNet]] ne $clock} {
        lappend strays [$inst getName]
      }
      if {[llength $latch_pins]} {
        set latch $inst
        break
      }
      incr length
      set last [$inst getName]
      set net [output_net $inst]
    }
    lappend lengths $length
    set reaches 0
    if {$latch ne ""} {
      lassign [chain_reach [output_net $latch]] - - ports
      set reaches [expr {"scan_out\[$chain\]" in $ports}]
    }
    if {!$reaches} {
      lappend faults "chain $chain does not reach scan_out\[$chain\] through a lockup latch"
    } elseif {$length == 0} {
      lappend faults "chain $chain holds no flop"
    }
    if {[string match *synchronizer.first* $last]} {
      lappend faults "chain $chain ends on the synchronizer stage $last"
    }
    if {[llength $strays]} {
      lappend faults "chain $chain holds [llength $strays] cells off $clock, such as [lindex $strays 0]"
    }
    puts "chain $chain: $length flops on $clock"
  }
  # Stitching cuts the clk registers into chains of equal length.
  set clock_lengths [lsort -integer [lrange $lengths 0 14]]
  if {[llength $clock_lengths] == 15 && [lindex $clock_lengths end] - [lindex $clock_lengths 0] > 1} {
    lappend faults "clk chains run from [lindex $clock_lengths 0] to [lindex $clock_lengths end] flops"
  }
}
item scan $faults

# routing layers
set faults {}
set top_level [[$tech findLayer $max_routing_layer] getRoutingLevel]
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
        lappend faults "[$bterm getName] has a pin on [[$box getTechLayer] getName]"
      }
    }
  }
}
foreach net [$block getNets] {
  foreach wire [$net getSWires] {
    foreach shape [$wire getWires] {
      if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > $top_level} {
        lappend faults "[$net getName] has a wire on [[$shape getTechLayer] getName]"
        break
      }
    }
  }
}
item layers $faults

puts "$passed passed, $failed failed"
exit [expr {$failed > 0}]
