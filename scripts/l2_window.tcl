source flow/settings.tcl
set build $::env(FLOW_BUILD)
set process $::env(FLOW_CORNER)
set_thread_count $threads

# One corner a session, as sign-off times it.
set corner [dict get [lreverse $corner_names] $process]
foreach library [concat $libraries($corner) $macro_libs] {
  read_liberty $library
}
read_db $build/eco/$top.odb
set block [ord::get_db_block]
if {[info exists ::env(FLOW_LAYOUT_HOOK)] && $::env(FLOW_LAYOUT_HOOK) ne ""} {
  source $::env(FLOW_LAYOUT_HOOK)
}

# Parasitics come before the constraints, whose port budgets count from the register nearest the mean arrival.
read_spef $build/eco/$top.spef
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
set mean [mean_clock_arrival clk]

proc microns {dbu} {
  expr {double($dbu) / [$::block getDbUnitsPerMicron]}
}

# the register pins that each port reaches through repeaters
proc repeater {inst} {
  regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]
}

proc port_sinks {port} {
  set sinks {}
  set nets [list [[$::block findBTerm $port] getNet]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[repeater $inst]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      } else {
        lappend sinks [$inst getName]/[[$iterm getMTerm] getName]
      }
    }
  }
  return $sinks
}

set ports [split $::env(FLOW_PORTS) ,]
set file [open $::env(FLOW_REPORT) w]
puts $file "corner $process, mean clock arrival [format %.1f $mean] ps"
# Clock arrivals are as timed, late or early by the derate, against the mean of early and late at the registers.
puts $file [format "%-22s %-52s %7s %7s %7s %7s %7s %6s %s" port sink slack delay without ref capture um "hold cells (name:cell:fanout)"]
foreach port $ports {
  set bterm [$block findBTerm $port]
  set pin_box [[lindex [$bterm getBPins] 0] getBBox]
  set pin_x [microns [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
  set pin_y [microns [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]
  foreach sink [port_sinks $port] {
    set path_kind [expr {$process eq "FF" || [info exists ::env(FLOW_HOLD)] ? "min" : "max"}]
    set ends [find_timing_paths -from [get_ports $port] -through [get_pins $sink] -path_delay $path_kind -group_path_count 1]
    if {![llength $ends]} {
      error "no path from $port to $sink"
    }
    set path_end [lindex $ends 0]
    set slack [sta::time_sta_ui [$path_end slack]]

    # delay cells on the path and the loads of each
    set hold_delay 0.0
    set cells {}
    set clock_arrivals {}
    with_output_to_variable text {
      report_checks -from [get_ports $port] -through [get_pins $sink] -path_delay $path_kind -fields {fanout} -digits 2
    }
    foreach line [split $text \n] {
      if {[regexp {^\s*(\d+)\s+([-\d.]+)\s+([-\d.]+)\s+[v^]\s+(hold\d+)/Y\s+\((\S+)\)} $line -> fanout increment arrival cell master]} {
        set hold_delay [expr {$hold_delay + $increment}]
        lappend cells "$cell:[string map {_ASAP7_75t_R {}} $master]:$fanout"
      }
      if {[regexp {^\s*([-\d.]+)\s+([-\d.]+)\s+clock network delay} $line -> increment arrival]} {
        lappend clock_arrivals $increment
      }
    }
    set without [expr {$path_kind eq "min" ? $slack - $hold_delay : $slack + $hold_delay}]
    set endpoint [get_full_name [[$path_end path] pin]]
    if {$endpoint ne $sink} {
      set sink "$sink > $endpoint"
    }
    set inst [$block findInst [file dirname [lindex $sink 0]]]
    lassign [$inst getLocation] x y
    set distance [expr {abs([microns $x] - $pin_x) + abs([microns $y] - $pin_y)}]
    lassign $clock_arrivals reference capture
    puts $file [format "%-22s %-52s %7.1f %7.1f %7.1f %7.1f %7.1f %6.1f %s" $port $sink $slack $hold_delay $without \
      [expr {$reference - $mean}] [expr {$capture - $mean}] $distance [join $cells " "]]
  }
}
close $file
