# Turns the chain list that scan stitching writes (chain, position, clock, instance per line) into the length of each
# chain, as plusargs for the shift simulation.
lassign $argv listing output

if {![file readable $listing]} {
  puts stderr "no chain list '$listing'"
  exit 1
}
set file [open $listing]
set lines [split [string trim [read $file]] "\n"]
close $file

set faults {}
foreach line $lines {
  if {[scan $line "%d %d %s %s" chain position clock instance] != 4} {
    lappend faults "unreadable line '$line'"
    continue
  }
  if {$chain < 0 || $chain > 15} {
    lappend faults "chain $chain in line '$line' does not exist"
    continue
  }
  lappend positions($chain) $position
}

set file [open $output w]
for {set chain 0} {$chain < 16} {incr chain} {
  if {![info exists positions($chain)]} {
    lappend faults "chain $chain is not listed"
    continue
  }
  set length [llength $positions($chain)]
  set count {}
  for {set position 1} {$position <= $length} {incr position} {
    lappend count $position
  }
  if {[lsort -integer $positions($chain)] ne $count} {
    lappend faults "chain $chain does not count from 1 to $length"
  }
  puts $file "+length$chain=$length"
}
close $file

if {[llength $faults]} {
  puts stderr [join $faults "\n"]
  exit 1
}
