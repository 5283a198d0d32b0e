source flow/settings.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach library [concat $libraries(slow) $macro_libs] {
  read_liberty $library
}
read_def $::env(FLOW_DEF)

# The clock is timed from its port alone, with the constraints' driver, at the slow corner and without derates.
create_clock -name clk -period 800 [get_ports clk]
set_driving_cell -lib_cell BUFx8_ASAP7_75t_R -pin Y [get_ports clk]
set_propagated_clock [get_clocks clk]

# parasitics
# A routed layout brings its extracted SPEF, a placed one is estimated with clock wires on the tree's layer.
if {[info exists ::env(FLOW_SPEF)] && $::env(FLOW_SPEF) ne ""} {
  read_spef $::env(FLOW_SPEF)
} else {
  source $platform/setRC.tcl
  set_wire_rc -clock -layer $clock_wire_layer
  estimate_parasitics -placement
}

# sinks
# Clock gates pass the clock on and are no sinks. SRAM clock pins are.
set sinks {}
set registers 0
foreach pin [all_registers -clock clk -clock_pins] {
  set gate 0
  foreach output [get_pins -quiet -of_objects [get_cells -of_objects $pin] -filter "direction == output"] {
    if {[sta::is_clock $output]} {
      set gate 1
    }
  }
  if {!$gate} {
    lappend sinks $pin
    incr registers
  }
}
set macro_pins 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach pin [get_pins -quiet -of_objects [get_cells [$inst getName]] -filter "direction == input"] {
    if {[sta::is_clock $pin]} {
      lappend sinks $pin
      incr macro_pins
    }
  }
}

set failed 0
if {$registers == 0} {
  puts "FAIL sinks: clk reaches no register"
  exit 1
}

# latency at every sink
set latest ""
set earliest ""
set total 0.0
set slowest_edge 0.0
foreach pin $sinks {
  set arrival [get_property $pin arrival_max_rise]
  set total [expr {$total + $arrival}]
  set slowest_edge [expr {max($slowest_edge, [get_property $pin slew_max_rise])}]
  if {$latest eq "" || $arrival > [lindex $latest 0]} {
    set latest [list $arrival [get_full_name $pin]]
  }
  if {$earliest eq "" || $arrival < [lindex $earliest 0]} {
    set earliest [list $arrival [get_full_name $pin]]
  }
}
set insertion [lindex $latest 0]
set skew [expr {$insertion - [lindex $earliest 0]}]
puts [format "clk sinks: %d registers and latches, %d SRAM clock pins" $registers $macro_pins]
puts [format "mean latency %.1f ps, slowest sink edge %.1f ps" [expr {$total / [llength $sinks]}] $slowest_edge]
puts [format "latest %.1f ps at %s" {*}$latest]
puts [format "earliest %.1f ps at %s" {*}$earliest]

if {$insertion > $clock_insertion_limit} {
  puts [format "FAIL insertion: %.1f ps, over %.0f ps" $insertion $clock_insertion_limit]
  incr failed
} else {
  puts [format "PASS insertion: %.1f ps" $insertion]
}
if {$skew > $clock_skew_limit} {
  puts [format "FAIL skew: %.1f ps, over %.0f ps" $skew $clock_skew_limit]
  incr failed
} else {
  puts [format "PASS skew: %.1f ps" $skew]
}
exit [expr {$failed > 0}]
