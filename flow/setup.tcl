source flow/settings.tcl
set build $::env(FLOW_BUILD)
set_thread_count $threads

# technology and cells
if {![info exists ::env(FLOW_DB)]} {
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
  }
}

# corners
define_corners slow fast
foreach corner {slow fast} {
  foreach library [concat $libraries($corner) $macro_libs] {
    read_liberty -corner $corner $library
  }
}

# design
if {[info exists ::env(FLOW_DB)]} {
  read_db $::env(FLOW_DB)
} else {
  read_verilog $::env(FLOW_NETLIST)
  link_design $top
}
set db [ord::get_db]
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# constraints
# The flow leaves scan_en free so that shift paths get hold repair too.
proc read_constraints {file} {
  with_output_to_variable messages { read_sdc $file }
  puts -nonewline $messages
  if {[regexp {not found|does nothing|matches nothing} $messages]} {
    error "$file names an object that the design lacks"
  }
  unset_case_analysis [get_ports scan_en]
}
read_constraints constraints/func.sdc
source $platform/setRC.tcl
foreach {via ohms} $via_resistance {
  [$tech findLayer $via] setResistance $ohms
}
set_dont_use $dont_use_layout

source flow/checks.tcl

# proc: port budgets read again on the built tree
# A budget counts from the mean clock arrival at the registers, and the reference register for it is chosen when
# the constraints are read, so they are read again once the clocks are propagated and their wires are known.
# Read earlier, every register has the same ideal arrival and the choice is arbitrary.
proc read_budgets {} {
  unset_input_delay [all_inputs]
  unset_output_delay [all_outputs]
  read_constraints constraints/func.sdc
  set_propagated_clock [all_clocks]
}

# proc: hold repair, the only step that may take delay cells
proc repair_hold {margin} {
  unset_dont_use $::hold_delay_cells
  repair_timing -hold -hold_margin $margin
  set_dont_use $::hold_delay_cells
}

# proc: save a stage as a database, a DEF and a netlist
proc save_stage {name} {
  set folder $::build/$name
  file mkdir $folder
  write_db $folder/$::top.odb
  write_def $folder/$::top.def
  write_verilog $folder/$::top.v
}

# proc: database units and microns
proc microns {dbu} {
  expr {double($dbu) / [$::block getDbUnitsPerMicron]}
}

proc dbu {microns} {
  expr {round($microns * [$::block getDbUnitsPerMicron])}
}
