source flow/settings.tcl
set build $::env(FLOW_BUILD)
set_thread_count $threads

# technology and cells
if {![info exists ::env(FLOW_DB)]} {
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
  }
}

# corners
define_corners slow fast
foreach corner {slow fast} {
  foreach library [concat $libraries($corner) $macro_libs] {
    read_liberty -corner $corner $library
  }
}

# design
if {[info exists ::env(FLOW_DB)]} {
  read_db $::env(FLOW_DB)
} else {
  read_verilog $::env(FLOW_NETLIST)
  link_design $top
}
set db [ord::get_db]
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# constraints
# The flow leaves scan_en free so that shift paths get hold repair too.
proc read_constraints {file} {
  with_output_to_variable messages { read_sdc $file }
  puts -nonewline $messages
  if {[regexp {not found|does nothing|matches nothing} $messages]} {
    error "$file names an object that the design lacks"
  }
  unset_case_analysis [get_ports scan_en]
}
read_constraints constraints/func.sdc
source $platform/setRC.tcl
foreach {via ohms} $via_resistance {
  [$tech findLayer $via] setResistance $ohms
}
set_dont_use $dont_use_layout
set hold_repair_options {}
if {[info exists ::env(FLOW_LAYOUT_HOOK)] && $::env(FLOW_LAYOUT_HOOK) ne ""} {
  source $::env(FLOW_LAYOUT_HOOK)
}

source flow/checks.tcl

# proc: port budgets read again on the built tree
# A budget counts from the mean clock arrival at the registers, and the reference register for it is chosen when
# the constraints are read, so they are read again once the clocks are propagated and their wires are known.
# Read earlier, every register has the same ideal arrival and the choice is arbitrary.
# Sign-off times one corner a session and takes the register nearest the mean at that corner, while with both
# corners loaded the constraints take one register for both, which can be a few picoseconds off either way.
# So the setup budgets (-max) count from the slow corner's register and the hold budgets (-min) from the
# fast corner's. Setup at the fast corner and hold at the slow one are then off by as much, where both have
# tens of picoseconds to spare.
# With a margin, the L2 response inputs' setup budgets (-max) are that much tighter, for repairs to keep it in hand.
proc read_budgets {{input_margin 0}} {
  unset_budgets
  read_constraints constraints/func.sdc
  set_propagated_clock [all_clocks]
  if {![info exists ::clock_tree_built] || !$::clock_tree_built} return

  foreach clock [lmap item [all_clocks] {get_name $item}] {
    set ::budget_reference($clock,max) [nearest_register $clock slow]
    set ::budget_reference($clock,min) [nearest_register $clock fast]
  }
  set file $::build/budgets.sdc
  write_sdc $file
  set channel [open $file]
  set lines [split [read $channel] \n]
  close $channel
  unset_budgets
  set count 0
  set budgets {}
  foreach line $lines {
    if {![regexp {^set_(input|output)_delay } $line]} continue
    if {[regexp { \-(min|max) } $line]} {
      lappend budgets $line
    } else {
      lappend budgets [string map {" -add_delay " " -max -add_delay "} $line] [string map {" -add_delay " " -min -add_delay "} $line]
    }
  }
  foreach line $budgets {
    if {![regexp {\-clock \[get_clocks \{(\S+)\}\].* \-(min|max) } $line -> clock side] ||
        ![regsub {\-reference_pin \[get_pins \{[^\}]*\}\]} $line "-reference_pin \$::budget_reference($clock,$side)" line]} {
      error "port budget without a clock, a side or a reference register: $line"
    }
    if {$input_margin != 0 && $side eq "max" && [regexp {^set_input_delay (\S+) .*\[get_ports \{l2_rsp_[^\}]*\}\]$} $line -> delay]} {
      set line [regsub {^set_input_delay \S+ } $line "set_input_delay [expr {$delay + $input_margin}] "]
    }
    uplevel #0 $line
    incr count
  }
  puts "port budgets: $count, setup from [get_full_name $::budget_reference(clk,max)],\
    hold from [get_full_name $::budget_reference(clk,min)]"
}

# proc: every port delay removed
# A delay on a clock stays unless the clock is named.
proc unset_budgets {} {
  foreach clock [all_clocks] {
    unset_input_delay -clock $clock [all_inputs]
    unset_output_delay -clock $clock [all_outputs]
  }
}

# proc: the register whose clock arrives nearest the mean at one corner, the first name on a tie
# Arrivals are midway between early and late, on the rising-edge registers; macros and clock gates are no sinks.
proc nearest_register {clock corner} {
  set mean [mean_clock_arrival $clock $corner]
  set head "($clock ^) r "
  set sinks {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set cell [get_property $pin instance]
    if {[get_property $cell is_macro] || [string match ICG* [get_property $cell ref_name]]} continue
    lappend sinks [list [get_full_name $pin] $pin]
  }
  set best ""
  foreach sink [lsort -index 0 $sinks] {
    set pin [lindex $sink 1]
    with_output_to_variable text { report_arrival -scene $corner -digits 6 $pin }
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
      error "no rising arrival of $clock at [get_full_name $pin] at the $corner corner"
    }
    set gap [expr {abs(($early + $late) / 2 - $mean)}]
    if {$best eq "" || $gap < $best_gap} {
      set best $pin
      set best_gap $gap
    }
  }
  return $best
}

# proc: hold repair, the only step that may take delay cells
proc repair_hold {margin} {
  unset_dont_use $::hold_delay_cells
  repair_timing -hold -hold_margin $margin {*}$::hold_repair_options
  set_dont_use $::hold_delay_cells
}

# proc: hold on the L2 response inputs left to the routed block
# Their paths are mostly wire, and before routing the estimates missed the extracted hold slack by tens of
# picoseconds, so delay cells put in then cost their setup more than hold needs. Hold on them is repaired
# once, on extracted wires, in the ECO stage.
proc defer_input_hold {} {
  set_false_path -hold -from [get_ports l2_rsp_*]
}

proc resume_input_hold {} {
  unset_path_exceptions -hold -from [get_ports l2_rsp_*]
}

# proc: save a stage as a database, a DEF and a netlist
proc save_stage {name} {
  set folder $::build/$name
  file mkdir $folder
  write_db $folder/$::top.odb
  write_def $folder/$::top.def
  write_verilog $folder/$::top.v
}

# proc: database units and microns
proc microns {dbu} {
  expr {double($dbu) / [$::block getDbUnitsPerMicron]}
}

proc dbu {microns} {
  expr {round($microns * [$::block getDbUnitsPerMicron])}
}
