# timing of the spare patch on release 2.0's routed database, before any routing, in one mode
# Every net is estimated from placement both before and after the patch, so the two readings differ only by the
# patch; the routed reading of the same endpoints comes first, from the layout's extraction. With no edits given,
# the script reads a layout as it is, such as release 2.1's routed one.
source flow/settings.tcl
set_thread_count $threads
set mode $::env(SURFACE_MODE)
set folder $::env(SURFACE_OUTPUT)
file mkdir $folder

define_corners slow fast
foreach corner {slow fast} {
  foreach library [concat $libraries($corner) $macro_libs] {
    read_liberty -corner $corner $library
  }
}
read_db $::env(FLOW_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
foreach {via ohms} $via_resistance {
  [$tech findLayer $via] setResistance $ohms
}
source eco/surface_edit.tcl

# endpoints whose next state the change moves
set endpoints {}
foreach instance [split [string trim [read [open $::env(SURFACE_POINTS)]]] \n] {
  set inst [$block findInst $instance]
  foreach pin {ENA D} {
    if {[$inst findITerm $pin] ne "NULL"} {
      lappend endpoints "$instance/$pin"
      break
    }
  }
}

proc endpoint_slacks {} {
  set slacks [dict create]
  foreach endpoint $::endpoints {
    set pin [get_pins $endpoint]
    dict set slacks $endpoint [list [get_property $pin slack_max] [get_property $pin slack_min]]
  }
  return $slacks
}

# routed reading
foreach corner {slow fast} {
  read_spef -corner $corner $::env(SURFACE_SPEF)
}
set routed [endpoint_slacks]

# estimated, before and after the patch
estimate_parasitics -placement
set before [endpoint_slacks]
if {$::env(SURFACE_EDITS) ne ""} {
  source $::env(SURFACE_EDITS)
}
estimate_parasitics -placement
set after [endpoint_slacks]

set file [open $folder/$mode.txt w]
puts $file "# $mode mode: slack in ps at the endpoints that the change moves, routed before the patch, then\
  estimated from placement before and after it"
puts $file [format "%-70s %9s %9s %9s %9s %9s %9s" endpoint setup_routed setup_before setup_after hold_routed hold_before hold_after]
set worst_setup 1e9
set worst_hold 1e9
foreach endpoint $endpoints {
  lassign [dict get $routed $endpoint] setup_routed hold_routed
  lassign [dict get $before $endpoint] setup_before hold_before
  lassign [dict get $after $endpoint] setup_after hold_after
  puts $file [format "%-70s %9.1f %9.1f %9.1f %9.1f %9.1f %9.1f" $endpoint $setup_routed $setup_before $setup_after \
    $hold_routed $hold_before $hold_after]
  set worst_setup [expr {min($worst_setup, $setup_after)}]
  set worst_hold [expr {min($worst_hold, $hold_after)}]
}
puts $file [format "worst after the patch: setup %.1f ps, hold %.1f ps" $worst_setup $worst_hold]
close $file
report_checks -path_delay max -through [get_nets surface_*] -group_path_count 5 -fields {fanout capacitance slew} \
  > $folder/${mode}_setup.rpt
report_checks -path_delay min -through [get_nets surface_*] -group_path_count 5 -fields {fanout capacitance slew} \
  > $folder/${mode}_hold.rpt
puts [format "surface patch, %s mode: worst setup %.1f ps, hold %.1f ps at the changed endpoints" $mode $worst_setup \
  $worst_hold]

# The patch is routed only if it keeps the margins of the release 2.0 ECO stage before any wire is drawn.
if {$worst_setup < $eco_setup_margin || $worst_hold < $eco_hold_margin} {
  error [format "the spare patch misses the margins in %s mode (setup %.1f ps against %.1f, hold %.1f ps against %.1f):\
    see $folder/$mode.txt and ${mode}_setup.rpt" $mode $worst_setup $eco_setup_margin $worst_hold $eco_hold_margin]
}
