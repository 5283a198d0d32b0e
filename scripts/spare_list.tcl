source flow/settings.tcl
source scripts/spare_cells.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
set def $::env(CHECK_DEF)
read_def $def
set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]

# free spares in the order of the layout
# A used spare keeps its name after a metal-only ECO, so only its pins tell it apart.
set lines {}
set used 0
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]]} continue
  if {[free_spare $inst]} {
    lappend lines [spare_line $inst $unit]
  } else {
    incr used
  }
}

set listing [open $::env(SPARE_LIST) w]
puts $listing "# written by make spare-list from the [file tail [file dirname $def]] stage, $def"
puts $listing "# name, master, lower left x and y in um"
foreach line $lines {
  puts $listing $line
}
close $listing
puts "[llength $lines] free spares listed, $used used left out"
