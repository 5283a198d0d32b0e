source flow/settings.tcl
set build $::env(FLOW_BUILD)
set process $::env(FLOW_CORNER)
set_thread_count $threads

# One corner a session, because with several loaded every view takes the slow clock-to-output.
set corner [dict get [lreverse $corner_names] $process]
foreach library [concat $libraries($corner) $macro_libs] {
  read_liberty $library
}
read_db $build/eco/$top.odb
if {[info exists ::env(FLOW_VIEW_HOOK)] && $::env(FLOW_VIEW_HOOK) ne ""} {
  source $::env(FLOW_VIEW_HOOK)
}

# functional constraints without driving cells, against the built tree
set ::clock_tree_built 1
read_sdc $build/views/$top.sdc
set_propagated_clock [all_clocks]
read_spef $build/eco/$top.spef

file mkdir $build/views
write_timing_model -library_name ${top}_$process $build/views/${top}_$process.lib

# The notch belongs to the unit that sits in it, so its routing obstructions stay out of the abstract.
if {$process eq "SS"} {
  set block [ord::get_db_block]
  set notch [[lindex [$block getBlockages] 0] getBBox]
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box xMin] >= [$notch xMin] && [$box xMax] <= [$notch xMax] && [$box yMin] >= [$notch yMin]} {
      odb::dbObstruction_destroy $obstruction
    }
  }
  write_abstract_lef $build/views/$top.lef
}
