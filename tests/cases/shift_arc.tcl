lassign $argv source target pin shift

set input [open $source]
set output [open $target w]
set in_pin 0
set in_setup 0
set depth 0
set shifted 0
while {[gets $input line] >= 0} {
  if {[regexp "^\\s*pin\\(\"$pin\"\\)" $line]} {
    set in_pin 1
  } elseif {$in_pin && [regexp {^\s*pin\(} $line]} {
    set in_pin 0
  }
  if {$in_pin && [regexp {timing_type : setup_rising} $line]} {
    set in_setup 1
    set depth 0
  }
  if {$in_setup} {
    if {[regexp {^\s*(values\()?\s*"[-0-9.,]+"} $line]} {
      set numbers [lindex [regexp -inline {"[-0-9.,]+"} $line] 0]
      set later [join [lmap value [split [string trim $numbers {"}] ,] { format %.2f [expr {$value + $shift}] }] ,]
      set line [string map [list $numbers "\"$later\""] $line]
      incr shifted
    }
    incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
    if {$depth < 0} {
      set in_setup 0
    }
  }
  puts $output $line
}
close $input
close $output
if {!$shifted} {
  puts "no setup arc of $pin found in $source"
  exit 1
}
puts "$pin: $shifted rows of setup arcs moved by $shift ps"
