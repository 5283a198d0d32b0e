source flow/settings.tcl
source scripts/items.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
set name [expr {[info exists ::env(CHECK_ITEM)] ? $::env(CHECK_ITEM) : "slvt_share"}]
set def [expr {[info exists ::env(CHECK_DEF)] ? $::env(CHECK_DEF) : ""}]
if {[catch {read_def $def} message]} {
  item $name [list "no layout read from '$def': $message"]
  finish
}
set block [ord::get_db_block]

# cells with a logic function, so taps, fillers and decaps are left out of both counts
set cells 0
set slvt 0
set physical {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST ENDCAP_TOPLEFT ENDCAP_TOPRIGHT ENDCAP_BOTTOMLEFT ENDCAP_BOTTOMRIGHT}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in $physical} continue
  incr cells
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
}

set faults {}
if {$cells == 0} {
  lappend faults "no cells in $def"
  set share 0.0
} else {
  set share [expr {double($slvt) / $cells}]
  if {$share > $slvt_share_limit} {
    lappend faults [format "%d of %d cells are SLVT (%.1f%%), over %.0f%%" $slvt $cells [expr {100 * $share}] [expr {100 * $slvt_share_limit}]]
  }
}
item $name $faults [format "%d of %d cells are SLVT (%.1f%%), at most %.0f%%" $slvt $cells [expr {100 * $share}] [expr {100 * $slvt_share_limit}]]
finish
