source flow/settings.tcl
set sdc $::env(FLOW_HANDOFF)

proc fail {message} {
  puts "FAIL $::sdc: $message"
  exit 1
}

# The file is read where neither the sign-off procedures nor this machine's paths exist, so it may read no other file.
if {[catch {open $sdc} file]} {
  fail $file
}
set text [read $file]
close $file
set number 0
foreach line [split $text \n] {
  incr number
  if {[string match #* [string trim $line]]} continue
  if {[regexp {(^|[;\[])\s*source\s} $line]} {
    fail "line $number reads another file: [string trim $line]"
  }
  if {[regexp {(^|[\s\{\"])(/[^\s/\}\"]+){2,}} $line path]} {
    fail "line $number names a path of this machine: [string trim $path]"
  }
}

# the hand-off netlist and parasitics with the kit's slow views
suppress_msg 1212
set loading {
  foreach library [concat $libraries(slow) $macro_libs] {
    read_liberty $library
  }
  read_verilog $::env(FLOW_NETLIST)
  link_design $top
  read_spef $::env(FLOW_SPEF)
}
if {[catch $loading message]} {
  fail "the block does not load: $message"
}

# Every warning fails, because one that names an object matching nothing leaves a constraint out.
sta::redirect_string_begin
set failed [catch {read_sdc $sdc} message]
set messages [sta::redirect_string_end]
puts -nonewline $messages
if {$failed} {
  fail [string trim $message]
}
set problems [regexp -all -inline -line {^(?:Warning|Error).*$} $messages]
if {[llength $problems]} {
  fail "[llength $problems] warnings or errors, the first: [lindex $problems 0]"
}
puts "PASS $sdc: read with no error or warning"
