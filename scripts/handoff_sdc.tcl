source flow/settings.tcl

# every corner in one session
# Sign-off times one corner a session, and the mean arrival may take another register at each corner. An SDC
# has one reference pin for all corners, so they are loaded together and the register nearest the mean at
# every one of them is taken.
set corners {SS TT FF}
suppress_msg 1212
define_corners {*}$corners
foreach process $corners {
  set corner [dict get [lreverse $corner_names] $process]
  foreach library [concat $libraries($corner) $macro_libs] {
    read_liberty -corner $process $library
  }
}
read_verilog $::env(FLOW_NETLIST)
link_design $top
foreach process $corners {
  read_spef -corner $process $::env(FLOW_SPEF)
}

namespace eval handoff {
  variable found {}
  variable lines {}
  variable propagated 0
}

# proc: an argument as SDC text, with objects by name and numbers without float noise
proc handoff::word {value} {
  variable found
  if {[dict exists $found $value]} {
    return [dict get $found $value]
  }
  if {![catch {lindex $value 0} first] && [regexp {^_[0-9a-f]+_p_(\w+)$} $first -> type]} {
    set getter [dict get {Port get_ports Pin get_pins Instance get_cells Net get_nets Clock get_clocks} $type]
    set names {}
    foreach object $value {
      if {![string match "*_p_$type" $object]} {
        error "a list mixes $first and $object"
      }
      lappend names [expr {$type eq "Clock" ? [get_name $object] : [get_full_name $object]}]
    }
    set names [lsort -dictionary -unique $names]
    if {[llength $names] == 1 && [lindex $names 0] eq [list [lindex $names 0]]} {
      return "\[$getter [lindex $names 0]\]"
    }
    if {[regexp {[{}\\\s]} [join $names {}]]} {
      return "\[[list $getter $names]\]"
    }
    return "\[$getter {[join $names]}\]"
  }
  if {[string is double -strict $value] && [regexp {[.eE]} $value]} {
    set value [string trimright [string trimright [format %.4f $value] 0] .]
  }
  return [list $value]
}

proc handoff::query {command arguments} {
  return "\[[linsert $arguments 0 $command]\]"
}

proc handoff::record {command arguments} {
  variable lines
  set words [list $command]
  foreach argument $arguments {
    lappend words [word $argument]
  }
  lappend lines [join $words]
}

# constraint commands, written out when the file calls them
set setters {
  create_clock create_generated_clock set_clock_groups set_clock_latency set_clock_transition
  set_clock_uncertainty set_propagated_clock set_clock_sense set_sense set_input_delay
  set_output_delay set_max_delay set_min_delay set_false_path set_multicycle_path group_path
  set_case_analysis set_disable_timing set_driving_cell set_drive set_input_transition set_load
  set_max_transition set_max_capacitance set_max_fanout set_timing_derate set_units
  set_logic_zero set_logic_one set_logic_dc set_operating_conditions set_wire_load_model
  set_wire_load_mode set_data_check set_clock_gating_check set_min_pulse_width
  set_max_time_borrow set_port_fanout_number set_resistance set_max_area
}
foreach command $setters {
  if {[info commands ::$command] eq ""} continue
  rename ::$command ::handoff::real_$command
  proc ::$command args [format {
    if {[info level] == 1} {
      handoff::record %1$s $args
    }
    uplevel 1 [linsert $args 0 ::handoff::real_%1$s]
  } $command]
}

# Object queries are kept by their result, so that a list is written as the file asked for it.
set getters {get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins get_libs all_inputs all_outputs all_clocks}
foreach command $getters {
  rename ::$command ::handoff::real_$command
  proc ::$command args [format {
    set result [uplevel 1 [linsert $args 0 ::handoff::real_%1$s]]
    if {[info level] == 1 && $result ne ""} {
      dict set handoff::found $result [handoff::query %1$s $args]
    }
    return $result
  } $command]
}

# The mean arrival propagates every clock before it measures, so the file does so in its place.
proc handoff::reference {clock} {
  variable lines
  variable propagated
  set words [::handoff::real_at_mean_arrival $clock]
  if {![dict exists $words -reference_pin]} {
    error "$clock reaches no register through a built tree"
  }
  if {!$propagated} {
    lappend lines "# the tree is built, so every clock is propagated" "set_propagated_clock \[all_clocks\]"
    set propagated 1
  }
  set name [dict get $words -clock]
  set means [lmap process $::corners { format "%.1f ps at %s" [mean_clock_arrival $name $process] $process }]
  lappend lines \
    "# $name budgets count from [get_full_name [dict get $words -reference_pin]], the register nearest the mean at every corner" \
    "# mean $name arrival: [join $means {, }]"
  return $words
}

# constraints, one command at a time
set ::clock_tree_built 1
set constraints $::env(FLOW_CONSTRAINTS)
set file [open $constraints]
set text [read $file]
close $file
set written {}
set comments {}
set statement ""
set paragraph 0
foreach line [split $text \n] {
  if {$statement eq ""} {
    if {[string trim $line] eq ""} {
      if {$paragraph} {
        lappend written ""
      }
      set comments {}
      set paragraph 0
      continue
    }
    if {[string match #* [string trim $line]]} {
      lappend comments $line
      continue
    }
  }
  append statement $line \n
  if {![info complete $statement]} continue

  set handoff::lines {}
  if {[catch {uplevel #0 $statement} message]} {
    puts $::errorInfo
    error "$constraints: $message"
  }
  if {[info commands ::at_mean_arrival] ne "" && [info commands ::handoff::real_at_mean_arrival] eq ""} {
    rename ::at_mean_arrival ::handoff::real_at_mean_arrival
    proc ::at_mean_arrival {clock} { handoff::reference $clock }
  }
  if {[llength $handoff::lines]} {
    foreach inner [lrange [split $statement \n] 1 end] {
      if {[string match #* [string trim $inner]]} {
        lappend comments [string trim $inner]
      }
    }
    lappend written {*}$comments {*}$handoff::lines
    set comments {}
    set paragraph 1
  }
  set statement ""
}
if {$statement ne ""} {
  error "$constraints ends inside a command"
}
while {[lindex $written end] eq ""} {
  set written [lrange $written 0 end-1]
}

set output $::env(FLOW_HANDOFF)
file mkdir [file dirname $output]
set file [open $output w]
puts $file "# written by make handoff with scripts/handoff_sdc.tcl from $constraints, do not edit"
puts $file ""
puts $file [join $written \n]
close $file
