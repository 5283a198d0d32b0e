source flow/settings.tcl
set build [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : "build/flow"}]
set side $::env(VIEW_SIDE)
set process $::env(VIEW_CORNER)
set corner [dict get [lreverse $corner_names] $process]
foreach library [concat $libraries($corner) $macro_libs] {
  read_liberty $library
}

# the routed block, or its timing model in a wrapper with the same ports
set netlist $build/eco/${top}_handoff.v
if {$side eq "block"} {
  read_verilog $netlist
  link_design $top
} else {
  read_liberty $::env(VIEW_LIB)
  set source [open $netlist]
  set declarations {}
  set names {}
  while {[gets $source line] >= 0} {
    if {[regexp {^\s*(input|output)\s+(\[[0-9]+:[0-9]+\]\s+)?(\w+);} $line -> direction range name]} {
      lappend declarations "  $direction $range$name;"
      lappend names $name
    } elseif {[regexp {^\s*wire\s} $line]} {
      break
    }
  }
  close $source
  set wrapper $build/views/wrapper_$process.v
  set file [open $wrapper w]
  puts $file "module view_top ([join $names {, }]);"
  puts $file [join $declarations "\n"]
  puts $file "  $top u_block ([join [lmap name $names { string cat . $name ( $name ) }] {, }]);"
  puts $file "endmodule"
  close $file
  read_verilog $wrapper
  link_design view_top
}

# The ports are timed against the clock edge at the clock port, so that the model's arcs and the block's
# paths meet the same budgets.
read_sdc $build/views/$top.sdc
set_propagated_clock [all_clocks]
if {$side eq "block"} {
  read_spef $build/eco/$top.spef
}

set clock_ports [lmap clock [all_clocks] { get_full_name [get_property $clock sources] }]
set table [open $::env(VIEW_TABLE) w]
foreach port [concat [all_inputs] [all_outputs]] {
  set name [get_full_name $port]
  if {$name in $clock_ports} continue
  puts $table "$name [get_property $port slack_max] [get_property $port slack_min]"
}
close $table
