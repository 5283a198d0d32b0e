read_lef $::env(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
foreach flavor {R L SL} {
  read_lef $::env(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
foreach macro {fakeram_256x64 fakeram7_64x256 fakeregfile_128x64} {
  read_lef $::env(FLOW_HOME)/platforms/asap7/lef/$macro.lef
}
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]

# hold buffers behind each input port
# A port's repeater tree is followed through buffers and delay cells only, so a hold cell counts for the
# first port whose tree reaches it.
proc repeater {inst} {
  regexp {^(BUF|HB)} [[$inst getMaster] getName]
}

set counted [dict create]
set groups [dict create l2_rsp 0 other 0]
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] in {POWER GROUND}} continue
  set group [expr {[string match l2_rsp_* [$bterm getName]] ? "l2_rsp" : "other"}]
  set nets [list [$bterm getNet]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![repeater $inst] || [dict exists $counted [$inst getName]]} continue
      dict set counted [$inst getName] 1
      if {[string match hold* [$inst getName]]} {
        dict incr groups $group
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal]} {
          lappend nets [$output getNet]
        }
      }
    }
  }
}
set total 0
foreach inst [$block getInsts] {
  if {[string match hold* [$inst getName]]} {
    incr total
  }
}
puts "hold buffers: $total in all, [dict get $groups l2_rsp] behind the L2 response inputs,\
  [dict get $groups other] behind the other inputs"
