set tolerance 5.0
# The resets are bounded by a maximum delay that ignores clock latency, which no Liberty arc can carry,
# so they are listed and not compared.
set not_compared {rst_n ring_rst_n}
set timer $::env(TIMER)
set folder [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : "build/flow"}]/views

# proc: setup and hold slack of every port, by port name, from one timing session
proc port_slacks {side corner library} {
  set table $::folder/ports_${corner}_$side.txt
  set log $::folder/ports_${corner}_$side.log
  file delete $table
  set ::env(VIEW_SIDE) $side
  set ::env(VIEW_CORNER) $corner
  set ::env(VIEW_LIB) $library
  set ::env(VIEW_TABLE) $table
  if {[catch {exec {*}$::timer scripts/port_timing.tcl > $log 2>@1}] || ![file exists $table]} {
    puts "FAIL $corner: the $side timing did not run, see $log"
    exit 1
  }
  set slacks {}
  set file [open $table]
  while {[gets $file line] >= 0} {
    lassign $line port setup hold
    dict set slacks $port [list $setup $hold]
  }
  close $file
  return $slacks
}

# proc: a slack as a number, or empty where no path is timed
proc number {slack} {
  expr {[string is double -strict $slack] && abs($slack) < 1e6 ? $slack : ""}
}

set failed 0
foreach argument $argv {
  lassign [split $argument =] corner library
  set block [port_slacks block $corner $library]
  set model [port_slacks model $corner $library]
  set faults {}
  set worst 0.0
  set worst_arc "none"
  set compared 0
  dict for {port slacks} $block {
    if {$port in $not_compared} continue
    if {![dict exists $model $port]} {
      lappend faults "$port is missing from the model"
      continue
    }
    foreach check {setup hold} block_slack $slacks model_slack [dict get $model $port] {
      set block_slack [number $block_slack]
      set model_slack [number $model_slack]
      if {$block_slack eq "" && $model_slack eq ""} continue
      if {$block_slack eq "" || $model_slack eq ""} {
        lappend faults "$port $check: block [expr {$block_slack eq "" ? "untimed" : $block_slack}], model [expr {$model_slack eq "" ? "untimed" : $model_slack}]"
        continue
      }
      set gap [expr {$model_slack - $block_slack}]
      incr compared
      if {abs($gap) > abs($worst)} {
        set worst $gap
        set worst_arc "$port $check"
      }
      if {abs($gap) > $tolerance} {
        lappend faults [format "%s %s: block %.1f ps, model %.1f ps" $port $check $block_slack $model_slack]
      }
    }
  }
  if {[llength $faults]} {
    puts [format "FAIL %s: %d of %d port checks differ by over %.0f ps, worst %.1f ps (%s)" $corner [llength $faults] $compared $tolerance $worst $worst_arc]
    foreach fault [lrange $faults 0 19] {
      puts "  $fault"
    }
    incr failed
  } else {
    puts [format "PASS %s: %d port checks within %.0f ps, worst %.1f ps (%s)" $corner $compared $tolerance $worst $worst_arc]
  }
}
puts "not compared: $not_compared"
exit [expr {$failed > 0}]
