source scripts/items.tcl

# arguments: the item name before the chain number, and the folder of the run
lassign $argv prefix folder
set log [read_text $folder/sim.log]

# a fault of the chain list or of the run fails every chain
set common {}
if {[string trim [read_text $folder/lengths.status]] ne "0"} {
  lappend common "chain list unusable: [join [split [string trim [read_text $folder/lengths.log]] "\n"] {, }]"
} elseif {![regexp -line {^SCAN DONE$} $log]} {
  lappend common "the run did not finish"
  set fault [run_fault $folder]
  if {$fault ne ""} {
    lappend common $fault
  }
} elseif {![regexp -line {^SCAN chain \d+ .* mismatches [1-9]} $log] || [regexp -line {^SCAN chain \d+ has no length} $log]} {
  # The bench ends with an error when a chain differs, so only an exit status that no chain explains is a fault.
  set fault [run_fault $folder]
  if {$fault ne ""} {
    lappend common $fault
  }
}

for {set chain 0} {$chain < 16} {incr chain} {
  set faults $common
  set detail ""
  if {[regexp -line "^SCAN chain $chain length (\\d+) compared (\\d+) mismatches (\\d+) first (\\d+)$" $log -> length compared mismatches first]} {
    set detail "$length flops, $compared shift cycles compared"
    if {$mismatches > 0} {
      regexp -line "^SCAN chain $chain at cycle \\d+: (out \\S+, expected \\S+)$" $log -> sample
      lappend faults "$mismatches of $compared cycles differ, first at cycle $first ($sample)"
    }
  } elseif {![llength $common]} {
    lappend faults "not simulated"
  }
  item $prefix$chain $faults $detail
}

finish
