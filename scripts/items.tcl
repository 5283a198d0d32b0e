# items of the project's own checks that signoff/pending lists, under keys without a colon
set pending {}
if {[file exists signoff/pending]} {
  set listing [open signoff/pending]
  foreach line [split [read $listing] "\n"] {
    set key [lindex [split [string trim $line]] 0]
    if {$key ne "" && ![string match "#*" $key] && [string first : $key] < 0} {
      lappend pending $key
    }
  }
  close $listing
}

set passed 0
set failed 0

# proc: one line for an item, failing unless it passes and is not listed, or fails and is listed
proc item {name faults {detail ""}} {
  if {$detail ne ""} {
    set detail ": $detail"
  }
  set listed 0
  foreach key $::pending {
    if {[string match $key $name]} {
      set listed 1
    }
  }
  if {[llength $faults]} {
    set text "$name: [join $faults {; }]"
    if {$listed} {
      puts "PENDING $text"
    } else {
      puts "FAIL $text"
      incr ::failed
    }
  } elseif {$listed} {
    puts "FAIL $name: passes but is listed as pending${detail}"
    incr ::failed
  } else {
    puts "PASS $name${detail}"
    incr ::passed
  }
}

# proc: the closing count and exit status
proc finish {} {
  puts "$::passed passed, $::failed failed"
  exit [expr {$::failed > 0}]
}

# proc: the text of a file, or empty when it is missing
proc read_text {path} {
  if {![file readable $path]} {
    return ""
  }
  set file [open $path]
  set text [read $file]
  close $file
  return $text
}

# proc: why a run that wrote its exit status to FOLDER/status failed, or empty
proc run_fault {folder} {
  set status [string trim [read_text $folder/status]]
  if {$status eq ""} {
    return "did not run"
  }
  if {$status == 124} {
    return "timed out"
  }
  if {$status != 0} {
    set log [read_text $folder/sim.log]
    set first [lindex [regexp -all -inline -line {^.*(?:error|ERROR|Error).*$} $log] 0]
    if {$first eq ""} {
      set first [lindex [split [string trim $log] "\n"] end]
    }
    return "exit status $status[expr {$first eq "" ? "" : " ([string trim $first])"}]"
  }
  return ""
}
