source flow/setup.tcl

# after the tree, clock wires are estimated as the tree stage estimates them, and the budgets are read once
# the clocks are propagated
if {[info exists ::env(FLOW_PROPAGATED)]} {
  set_wire_rc -clock -layer $clock_wire_layer
}
estimate_parasitics -placement
if {[info exists ::env(FLOW_PROPAGATED)]} {
  set_propagated_clock [all_clocks]
  set ::clock_tree_built 1
  read_constraints constraints/func.sdc
}

set margin $::env(FLOW_MARGIN)
set output $::env(FLOW_TABLE)

# unit of a pin: the instance's top module, or the port
proc unit_of {pin} {
  set name [get_full_name $pin]
  if {[string first . $name] < 0 && [string first / $name] < 0} {
    return port
  }
  return [lindex [split $name ./] 0]
}

# register or port name without its bit and cell suffix
proc group_of {pin} {
  set name [get_full_name $pin]
  regsub {\$_[A-Za-z0-9_]+_/[A-Z]+$} $name {} name
  regsub {/[A-Z0-9]+$} $name {} name
  regsub -all {\[[0-9]+\]} $name {[*]} name
  return $name
}

# worst path to each endpoint below the margin
set paths [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 \
  -slack_max $margin -sort_by_slack]

set count 0
array set unit_count {}
array set unit_worst {}
array set start_count {}
array set start_worst {}
foreach path $paths {
  set slack [get_property $path slack]
  set end_unit [unit_of [get_property $path endpoint]]
  set start_group [group_of [get_property $path startpoint]]
  set key "$end_unit $start_group"
  incr count
  if {![info exists unit_count($end_unit)]} {
    set unit_count($end_unit) 0
    set unit_worst($end_unit) $slack
  }
  incr unit_count($end_unit)
  set unit_worst($end_unit) [expr {min($unit_worst($end_unit), $slack)}]
  if {![info exists start_count($key)]} {
    set start_count($key) 0
    set start_worst($key) $slack
  }
  incr start_count($key)
  set start_worst($key) [expr {min($start_worst($key), $slack)}]
}

set file [open $output w]
puts $file "endpoints below +$margin ps: $count"
puts $file "worst slack [format %.1f [expr {1e12 * [sta::worst_slack_cmd max]}]] ps, total negative slack [format %.1f [expr {1e12 * [sta::total_negative_slack_cmd max]}]] ps"
puts $file ""
puts $file [format "%-22s %9s %10s" "endpoint unit" endpoints "worst ps"]
foreach unit [lsort -command {apply {{a b} { expr {$::unit_worst($a) < $::unit_worst($b) ? -1 : 1} }}} [array names unit_count]] {
  puts $file [format "%-22s %9d %10.1f" $unit $unit_count($unit) $unit_worst($unit)]
}
puts $file ""
puts $file [format "%-22s %-52s %9s %10s" "endpoint unit" "start point" endpoints "worst ps"]
foreach key [lsort -command {apply {{a b} { expr {$::start_worst($a) < $::start_worst($b) ? -1 : 1} }}} [array names start_count]] {
  lassign $key unit start
  puts $file [format "%-22s %-52s %9d %10.1f" $unit $start $start_count($key) $start_worst($key)]
}
close $file
puts "wrote $output: $count endpoints below +$margin ps"
