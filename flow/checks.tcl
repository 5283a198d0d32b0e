# proc: every endpoint and port constrained
proc check_constraints {} {
  with_output_to_variable report { check_setup -verbose }
  if {[regexp -line {^Warning: There (is|are) .*$} $report gap]} {
    puts $report
    error "constraints leave gaps: $gap"
  }
}

# proc: macros fixed, inside the core, clear of the notch and of each other
proc check_macros {} {
  set core [$::block getCoreArea]
  set notch [[lindex [$::block getBlockages] 0] getBBox]
  set faults {}
  set boxes {}
  foreach inst [$::block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend faults "$name is not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "$name leaves the core"
    }
    if {[$box xMin] < [$notch xMax] && [$box yMax] > [$notch yMin]} {
      lappend faults "$name enters the notch"
    }
    foreach {other other_box} $boxes {
      if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax] &&
          [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
        lappend faults "$name overlaps $other"
      }
    }
    lappend boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  if {[llength $faults]} {
    error "illegal macros: [join $faults {, }]"
  }
}

# proc: every supply pin on its net, and both nets whole
proc check_supplies {} {
  set open {}
  foreach inst [$::block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $open]} {
    error "[llength $open] supply pins without a net, such as [lrange $open 0 4]"
  }
  foreach net {VDD VSS} {
    check_power_grid -net $net
  }
}

# proc: ports that meet logic with no buffer, delay cell or inverter between, clocks aside
proc unbuffered_ports {} {
  set found {}
  foreach bterm [$::block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getSigType] in {POWER GROUND} || $net eq "NULL"} continue
    if {[sta::is_clock [sta::find_pin [$bterm getName]]]} continue
    set direction [$bterm getIoType]
    foreach iterm [$net getITerms] {
      set repeater [regexp {^(BUF|INV|HB)} [[[$iterm getInst] getMaster] getName]]
      if {!$repeater && (($direction eq "INPUT" && [$iterm isInputSignal]) || ($direction eq "OUTPUT" && [$iterm isOutputSignal]))} {
        lappend found [$bterm getName]
        break
      }
    }
  }
  return $found
}
