source scripts/items.tcl

# scan_out carries test data only, and follows chain-end registers without reset in functional mode
set outputs {req_ready rsp_valid l2_req_valid ring_out_valid}

# each argument is ITEM=FOLDER, the folder of one run with its exit status and log
foreach argument $argv {
  lassign [split $argument =] name folder
  set log [read_text $folder/sim.log]
  if {![regexp -line {^XCHECK DONE$} $log]} {
    set fault [run_fault $folder]
    item $name [list [expr {$fault eq "" ? "the run did not finish" : $fault}]]
    continue
  }
  set faults {}

  set unknown {}
  set unread {}
  foreach output $outputs {
    set pattern "^XCHECK [string map {[ \\[ ] \\]} $output] samples (\\d+) unknown (\\d+) first (\\d+)$"
    if {![regexp -line $pattern $log -> samples count first] || $samples == 0} {
      lappend unread $output
    } elseif {$count > 0} {
      lappend unknown "$output at $count of $samples edges from [format %.3f [expr {$first / 1000.0}]] ns"
    }
  }
  if {[llength $unknown]} {
    lappend faults "unknown after reset: [join [lrange $unknown 0 3] {, }][expr {[llength $unknown] > 4 ? " and [expr {[llength $unknown] - 4}] more" : ""}]"
  }
  if {[llength $unread]} {
    lappend faults "no samples of [join [lrange $unread 0 3] {, }][expr {[llength $unread] > 4 ? " and more" : ""}]"
  }

  set detail ""
  if {[regexp -line {^XCHECK edges core (\d+) ring (\d+)$} $log -> core ring] &&
      [regexp -line {^XCHECK traffic accepted (\d+) responses (\d+) l2_requests (\d+) ring_words (\d+)$} $log -> accepted responses requests words]} {
    set detail "[llength $outputs] outputs known over $core clk and $ring ring_clk edges, with $accepted requests, $responses responses, $requests L2 requests and $words ring words"
  } else {
    lappend faults "no traffic figures in the log"
  }

  # The bench ends with an error when an output is unknown, so only an exit status that this does not explain is
  # a fault.
  set errors [llength [regexp -all -inline -line {^ERROR: } $log]]
  set explained [expr {[llength $unknown] && $errors == 1 && [regexp -line {outputs unknown after reset$} $log]}]
  set fault [run_fault $folder]
  if {$fault ne "" && !$explained} {
    lappend faults $fault
  }
  item $name $faults $detail
}

finish
