# proc: the signal inputs of a spare that are neither on a supply net nor on a net whose only driver is a tie cell
# The clock pin of a spare flop stays on its clock tree, so it is left out.
proc untied_inputs {inst} {
  set faults {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getSigType] eq "CLOCK"} continue
    set net [$iterm getNet]
    set pin "[$inst getName]/[[$iterm getMTerm] getName]"
    if {$net eq "NULL"} {
      lappend faults "$pin is open"
      continue
    }
    if {[$net getSigType] in {POWER GROUND}} continue
    set drivers [lmap other [$net getITerms] {
      if {![$other isOutputSignal]} continue
      [[$other getInst] getMaster] getType
    }]
    if {[llength $drivers] != 1 || [lindex $drivers 0] ni {CORE_TIEHIGH CORE_TIELOW} || [llength [$net getBTerms]]} {
      lappend faults "$pin is on [$net getName]"
    }
  }
  return $faults
}

# proc: the outputs of a spare that drive a net
proc driven_outputs {inst} {
  set faults {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net eq "NULL"} continue
    if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]]} {
      lappend faults "[$inst getName]/[[$iterm getMTerm] getName] drives [$net getName]"
    }
  }
  return $faults
}

# proc: a spare whose inputs are all tied and whose outputs drive nothing
proc free_spare {inst} {
  expr {![llength [untied_inputs $inst]] && ![llength [driven_outputs $inst]]}
}

# proc: the line of a spare in the spare list, its name, master and lower left corner in um
proc spare_line {inst unit} {
  set box [$inst getBBox]
  format "%s %s %.3f %.3f" [$inst getName] [[$inst getMaster] getName] \
    [expr {[$box xMin] / double($unit)}] [expr {[$box yMin] / double($unit)}]
}
