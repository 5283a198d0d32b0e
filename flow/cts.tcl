source flow/setup.tcl
check_constraints
set_wire_rc -clock -layer $clock_wire_layer

# macro clock pins
# The SRAM clock pins leave the clock net while the tree is built, so that the builder neither gives them
# a tree of their own nor hangs their 25 fF on a register leaf.
set macro_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    if {[sta::is_clock [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]]} {
      lappend macro_clock_pins $iterm
      $iterm disconnect
    }
  }
}
puts "macro clock pins taken off: [llength $macro_clock_pins]"

# trees
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -max_skew $clock_max_skew -max_slew $clock_max_slew
estimate_parasitics -placement

# proc: the clock port that feeds a net through buffers alone, or empty behind a gate
proc ungated_port {net} {
  for {set depth 0} {$net ne "NULL" && $depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

# proc: centre of a box in database units
proc box_centre {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# leaf buffers on the ungated clk tree
set leaves {}
foreach inst [$block getInsts] {
  if {![string match BUF* [[$inst getMaster] getName]]} continue
  set output [[$inst findITerm Y] getNet]
  if {$output eq "NULL" || ![sta::is_clock [sta::find_pin [$inst getName]/A]]} continue
  set registers 0
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK" && [string match SDF* [[[$iterm getInst] getMaster] getName]]} {
      incr registers
    }
  }
  if {$registers && [ungated_port [[$inst findITerm A] getNet]] eq "clk"} {
    lappend leaves $inst {*}[box_centre [$inst getBBox]]
  }
}
if {![llength $leaves]} {
  error "the clk tree has no ungated leaf buffer"
}

# macro clock drivers
# Each SRAM clock pin gets a driver of its own just outside the macro's halo. The driver copies the nearest
# ungated leaf buffer and shares its input, so the pin sees about the latency of the registers around it.
set index 0
foreach iterm $macro_clock_pins {
  set macro [[$iterm getInst] getBBox]
  lassign [box_centre [$iterm getBBox]] pin_x pin_y
  set best ""
  set best_distance 0
  foreach {leaf x y} $leaves {
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  set reach [dbu [expr {$macro_halo + 0.5}]]
  set gaps [list \
    [expr {$pin_x - [$macro xMin]}] [list [expr {[$macro xMin] - $reach}] $pin_y] \
    [expr {[$macro xMax] - $pin_x}] [list [expr {[$macro xMax] + $reach}] $pin_y] \
    [expr {$pin_y - [$macro yMin]}] [list $pin_x [expr {[$macro yMin] - $reach}]] \
    [expr {[$macro yMax] - $pin_y}] [list $pin_x [expr {[$macro yMax] + $reach}]]]
  lassign [lindex [lsort -integer -stride 2 -index 0 $gaps] 1] x y
  set driver [odb::dbInst_create $block [$best getMaster] macro_clock_driver_$index]
  $driver setLocation $x $y
  $driver setPlacementStatus PLACED
  [$driver findITerm A] connect [[$best findITerm A] getNet]
  set net [odb::dbNet_create $block macro_clock_$index]
  [$driver findITerm Y] connect $net
  $iterm connect $net
  incr index
}
global_connect
detailed_placement
estimate_parasitics -placement
set_dont_touch [get_cells macro_clock_driver_*]

# scan order along the tree
source flow/scan_reorder.tcl
estimate_parasitics -placement

# port buffers
# A port that meets logic directly gets a buffer of its own, and the repeaters on every port net are kept
# through later repairs, which would otherwise remove some of them.
# A scan output is launched by its lockup latch half a period late, and each L2 response input fans out to
# eight registers along the east column, so both get a stronger buffer.
set port_buffer_master BUFx2_ASAP7_75t_R
set strong_port_buffer_master BUFx4_ASAP7_75t_R
foreach port [unbuffered_ports] {
  set net [sta::find_net [[[$block findBTerm $port] getNet] getName]]
  set master [expr {[string match scan_out* $port] || [string match l2_rsp_* $port] ? $strong_port_buffer_master : $port_buffer_master}]
  insert_buffer -buffer_cell $master -net $net -buffer_name port_buffer -net_name port_net
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND} || [sta::is_clock [sta::find_pin [$bterm getName]]]} continue
  foreach iterm [[$bterm getNet] getITerms] {
    [$iterm getInst] setDoNotTouch 1
  }
}
detailed_placement

# budgets against the built tree
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement
read_budgets $input_setup_margin

# clock latency
# Mean register latency against each macro clock pin, at the slow corner.
set register_latency {}
foreach pin [all_registers -clock clk -clock_pins -edge_triggered] {
  if {[get_property [get_property $pin instance] is_macro]} continue
  lappend register_latency [get_property $pin arrival_max_rise]
}
set mean [expr {[tcl::mathop::+ {*}$register_latency] / [llength $register_latency]}]
puts [format "register clock latency: mean %.1f, least %.1f, most %.1f" $mean \
  [tcl::mathfunc::min {*}$register_latency] [tcl::mathfunc::max {*}$register_latency]]
foreach iterm $macro_clock_pins {
  set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  puts [format "%-40s %.1f" [get_full_name $pin] [get_property $pin arrival_max_rise]]
}

# repair against the tree
defer_input_hold
repair_design
repair_timing -setup
repair_hold $hold_margin
resume_input_hold
read_budgets
detailed_placement
check_placement -verbose
check_supplies

# figures
file mkdir $build/cts
report_checks -path_delay max -fields {fanout capacitance slew} > $build/cts/setup.rpt
report_checks -path_delay min -fields {fanout capacitance slew} > $build/cts/hold.rpt
report_clock_latency > $build/cts/latency.rpt
puts [format "setup wns %.1f tns %.1f, hold wns %.1f" \
  [expr {1e12 * [sta::worst_slack_cmd max]}] [expr {1e12 * [sta::total_negative_slack_cmd max]}] \
  [expr {1e12 * [sta::worst_slack_cmd min]}]]

save_stage cts
