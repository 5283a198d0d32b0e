source flow/settings.tcl

set flow_build [expr {[info exists ::env(HOLD_FLOW)] ? $::env(HOLD_FLOW) : "build/flow"}]
set output [expr {[info exists ::env(HOLD_OUTPUT)] ? $::env(HOLD_OUTPUT) : "build/hold/breakdown"}]
set stages {place cts global_route route eco}
set sessions {func fast func slow shift fast shift slow}
set corner_labels {fast FF slow SS}
set classes {{scan hop} {register to register} {port input} {output port} crossing {SRAM pin}
  {clock gate enable} {scan enable}}
file mkdir $output

# proc: a slack or delay in ps, or a dash where no constrained path exists
proc ps {value} {
  expr {$value eq "" ? "-" : [format %.2f $value]}
}

proc is_hold_buffer {inst} {
  string match hold* [$inst getName]
}

proc is_hold_name {name} {
  string match hold* $name
}

# proc: the driving pin or input port of the net on a pin, as {kind object}
proc driver_of {pin} {
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} {
    return {}
  }
  set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {[llength $drivers]} {
    return [list pin [lindex $drivers 0]]
  }
  set ports [get_ports -quiet -of_objects $net -filter "direction == input"]
  if {[llength $ports]} {
    return [list port [lindex $ports 0]]
  }
  return {}
}

# proc: a timing check ends at the pin
proc checked {pin} {
  if {[$pin is_top_level_port]} {
    return [expr {[get_property $pin direction] eq "output"}]
  }
  foreach vertex [$pin vertices] {
    set edges [$vertex in_edge_iterator]
    while {[$edges has_next]} {
      if {[[$edges next] role] in {setup hold}} {
        $edges finish
        return 1
      }
    }
    $edges finish
  }
  return 0
}

proc master_of {pin} {
  [sta::sta_to_db_inst [$pin instance]] getMaster
}

# proc: what a start or end pin belongs to
proc pin_kind {pin} {
  if {[$pin is_top_level_port]} {
    return port
  }
  set master [master_of $pin]
  if {[$master isBlock]} {
    return sram
  }
  set name [$master getName]
  set port [get_property $pin lib_pin_name]
  if {[string match ICG* $name]} {
    return [expr {$port eq "ENA" ? "enable" : ($port eq "SE" ? "scan_enable" : "gate")}]
  }
  if {[string match DLL* $name] || [string match DHL* $name]} {
    return latch
  }
  if {[dict exists $::registers [get_full_name [$pin instance]]]} {
    if {[get_property $pin direction] ne "input"} {
      return flop
    }
    return [expr {$port eq "SI" ? "scan_in" : ($port eq "SE" ? "scan_enable" : "data")}]
  }
  return logic
}

# proc: clocks on the clock pins of an endpoint's instance
proc capture_clocks {pin} {
  if {[$pin is_top_level_port]} {
    return {}
  }
  set clocks {}
  foreach other [get_pins -of_objects [$pin instance] -filter "direction == input"] {
    if {[sta::is_clock $other]} {
      lappend clocks {*}[lmap clock [get_property $other clocks] { get_name $clock }]
    }
  }
  lsort -unique $clocks
}

# proc: clocks that launch the earliest arrivals at a pin
proc launch_clocks {pin} {
  set clocks {}
  set vertex [lindex [$pin vertices] 0]
  foreach edge {rise fall} {
    set paths [$vertex path_iterator $edge min]
    while {[$paths has_next]} {
      if {[regexp {^\S+ \S+ \S+ (\S+) [v^] } [[$paths next] tag] -> clock] && [sta::find_clock $clock] ne "NULL"} {
        lappend clocks $clock
      }
    }
    $paths finish
  }
  lsort -unique $clocks
}

# proc: earliest arrival in ps, zero on a net that carries no timed signal
proc arrival {name edge} {
  set value [get_property [get_pins $name] arrival_min_$edge]
  expr {[string is double -strict $value] && abs($value) < 1e6 ? $value : 0.0}
}

proc classify {start_kind launch end_kind capture} {
  if {$end_kind eq "sram"} {
    return "SRAM pin"
  }
  if {$end_kind eq "scan_enable"} {
    return "scan enable"
  }
  if {$end_kind eq "enable"} {
    return "clock gate enable"
  }
  if {$end_kind eq "port"} {
    return "output port"
  }
  if {[llength $launch] && [llength $capture] && ![llength [lmap clock $launch { if {$clock ni $capture} continue; set clock }]]} {
    return crossing
  }
  if {$end_kind eq "scan_in" && $start_kind in {flop latch}} {
    return "scan hop"
  }
  if {$start_kind eq "port"} {
    return "port input"
  }
  return "register to register"
}

# proc: a copy of a register library whose clock gates pass the clock unconditionally
# The timer drops every check behind a clock gate when scan enable is held high, because of the condition
# on the gate's falling arc, so the copies leave that condition out, as sign-off's copies do.
proc without_gate_condition {library} {
  if {![string match *_SEQ_* $library]} {
    return $library
  }
  file mkdir $::output/liberty
  set copy $::output/liberty/[file tail $library]
  set source [open $library]
  set target [open $copy w]
  while {[gets $source line] >= 0} {
    if {[string trim $line] ne {when : "(ENA) + (!ENA * SE)";}} {
      puts $target $line
    }
  }
  close $source
  close $target
  return $copy
}

# proc: worst hold slack in ps to an endpoint, through a pin with one transition if given
proc hold_slack {endpoint side {through ""} {edge ""}} {
  set options [list -path_delay $side -to $endpoint]
  if {$through ne ""} {
    lappend options -${edge}_through $through
  }
  set ends [find_timing_paths {*}$options]
  if {![llength $ends]} {
    return ""
  }
  expr {1e12 * [[lindex $ends 0] slack]}
}

proc timing_session {mode corner} {
  global tech_lef cell_lefs macro_lefs libraries macro_libs flow_build output top
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
  }
  foreach library [concat $libraries($corner) $macro_libs] {
    read_liberty [without_gate_condition $library]
  }
  read_def $flow_build/eco/$top.def

  # The parasitics are read again after the constraints, because the timer keeps the reduced nets
  # from the first arrival on and would miss the port loads.
  read_spef $flow_build/eco/$top.spef
  set ::clock_tree_built 1
  read_sdc constraints/$mode.sdc
  set_propagated_clock [all_clocks]
  read_spef $flow_build/eco/$top.spef
  sta::worst_slack_cmd min

  set table [open $output/${mode}_$corner.tsv w]
  set ::registers {}
  foreach cell [all_registers -cells] {
    dict set ::registers [get_full_name $cell] 1
  }

  # chains
  set parent {}
  set heads {}
  foreach cell [get_cells hold*] {
    set name [get_full_name $cell]
    lassign [driver_of [get_pins $name/A]] kind driver
    if {$kind eq "pin" && [is_hold_name [get_full_name [$driver instance]]]} {
      dict set parent $name [get_full_name [$driver instance]]
    } else {
      lappend heads $name
    }
  }
  set children {}
  dict for {name above} $parent {
    dict lappend children $above $name
  }

  foreach head_name $heads {
    # buffers from the head on, with the delay summed up to each output
    set members {}
    set waiting [list $head_name]
    while {[llength $waiting]} {
      set name [lindex $waiting 0]
      set waiting [lrange $waiting 1 end]
      lappend members $name
      foreach edge {rise fall} {
        set delay [expr {[arrival $name/Y $edge] - [arrival $name/A $edge]}]
        set total($name,$edge) [expr {([dict exists $parent $name] ? $total([dict get $parent $name],$edge) : 0.0) + $delay}]
        set own($name,$edge) $delay
      }
      if {[dict exists $children $name]} {
        lappend waiting {*}[dict get $children $name]
      }
    }

    # start: back through plain buffers and inverters to a port, a register or logic
    lassign [driver_of [get_pins $head_name/A]] kind driver
    set start_kind none
    set start_name -
    for {set step 0} {$kind ne "" && $step < 16} {incr step} {
      if {$kind eq "port"} {
        set start_kind port
        set start_name [get_full_name $driver]
        break
      }
      set start_kind [pin_kind $driver]
      set start_name [get_full_name $driver]
      set cell [$driver instance]
      if {$start_kind ne "logic" || ![regexp {^(BUF|INV)} [get_property $cell ref_name]]} break
      lassign [driver_of [get_pins -of_objects $cell -filter "direction == input"]] kind driver
    }
    if {$start_kind eq "logic"} {
      set kinds {}
      foreach pin [get_fanin -to [get_pins $head_name/A] -startpoints_only -flat -trace_arcs all] {
        set kind [pin_kind $pin]
        dict set kinds [expr {$kind in {port sram latch} ? $kind : "flop"}] 1
      }
      set start_kind [expr {[dict keys $kinds] eq "port" ? "port" : ([dict exists $kinds flop] ? "flop" : [lindex [dict keys $kinds] 0])}]
      set start_name "logic"
    }
    set launch [launch_clocks [get_pins $head_name/A]]
    puts $table [join [list chain $head_name [join $members " "] $start_kind $start_name [join $launch " "]] \t]
    foreach name $members {
      puts $table [join [list buffer $name $head_name [ps $own($name,rise)] [ps $own($name,fall)]] \t]
    }

    # endpoints behind each output of the chain, through repeaters with their sense or through logic
    # Past a repeater, a hold buffer belongs to another chain and is passed like any repeater.
    set reached {}
    foreach name $members {
      set waiting [list [list [get_pins $name/Y] 0 1]]
      while {[llength $waiting]} {
        lassign [lindex $waiting 0] driver sense first_hop
        set waiting [lrange $waiting 1 end]
        set net [get_nets -of_objects $driver]
        foreach port [get_ports -quiet -of_objects $net -filter "direction == output"] {
          dict set reached [get_full_name $port] $name $sense
          set end_object([get_full_name $port]) $port
        }
        foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
          set cell [$pin instance]
          set master [get_property $cell ref_name]
          if {$first_hop && [is_hold_name [get_full_name $cell]]} continue
          if {[checked $pin]} {
            dict set reached [get_full_name $pin] $name $sense
            set end_object([get_full_name $pin]) $pin
          } elseif {[regexp {^(BUF|INV)} $master]} {
            lappend waiting [list [get_pins -of_objects $cell -filter "direction == output"] \
              [expr {$sense ^ [string match INV* $master]}] 0]
          } else {
            foreach end [get_fanout -from $pin -endpoints_only -flat -trace_arcs all] {
              set end_name [get_full_name $end]
              dict set reached $end_name $name logic
              set end_object($end_name) [expr {[$end is_top_level_port] ? [get_ports $end_name] : $end}]
            }
          }
        }
      }
    }

    dict for {end_name tails} $reached {
      set end $end_object($end_name)
      set port [string match *Port* $end]
      set end_kind [expr {$port ? "port" : [pin_kind $end]}]
      set capture [expr {$port ? {} : [capture_clocks $end]}]
      set class [classify $start_kind $launch $end_kind $capture]
      set via ""
      set without ""
      set delay ""
      set now ""
      if {$port || [sta::pin_sim_logic_value $end] ni {0 1}} {
        set now [hold_slack $end min]
        dict for {tail sense} $tails {
          foreach edge {rise fall} {
            if {$sense eq "logic"} {
              set slack [hold_slack $end min [get_pins $tail/Y] $edge]
            } else {
              set slack [hold_slack $end min_[expr {$sense ? [dict get {rise fall fall rise} $edge] : $edge}]]
            }
            if {$slack eq ""} continue
            set bare [expr {$slack - $total($tail,$edge)}]
            if {$via eq "" || $slack < $via} {
              set via $slack
            }
            if {$without eq "" || $bare < $without} {
              set without $bare
              set delay $total($tail,$edge)
            }
          }
        }
      }
      puts $table [join [list end $head_name $end_name $end_kind [join $capture " "] $class [ps $now] [ps $via] [ps $delay] [ps $without]] \t]
    }
  }
  puts $table "done"
  close $table
}

# proc: names of hold buffers in one stage's layout
proc stage_buffers {stage} {
  global tech_lef cell_lefs macro_lefs flow_build top
  set db [odb::dbDatabase_create]
  odb::read_lef $db $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs] {
    odb::read_lef $db $lef
  }
  set chip [odb::read_def [$db getTech] $flow_build/$stage/$top.def]
  if {$chip eq "NULL"} {
    error "cannot read $flow_build/$stage/$top.def"
  }
  set names {}
  foreach inst [[$chip getBlock] getInsts] {
    if {[is_hold_buffer $inst]} {
      dict set names [$inst getName] [[$inst getMaster] getName]
    }
  }
  odb::dbDatabase_destroy $db
  return $names
}

proc read_session {mode corner} {
  set path $::output/${mode}_$corner.tsv
  if {![file exists $path]} {
    error "$path is missing: run this script with HOLD_MODE=$mode HOLD_CORNER=$corner first"
  }
  set file [open $path]
  set lines [split [string trimright [read $file] \n] \n]
  close $file
  if {[lindex $lines end] ne "done"} {
    error "$path is cut short"
  }
  return [lrange $lines 0 end-1]
}

proc row {cells widths} {
  join [lmap cell $cells width $widths { format %-${width}s $cell }] "  "
}

proc rule {widths} {
  join [lmap width $widths { string repeat = $width }] "  "
}

proc print_table {file header rows} {
  set widths [lmap cell $header { string length $cell }]
  foreach cells $rows {
    set widths [lmap width $widths cell $cells { expr {max($width, [string length $cell])} }]
  }
  foreach line [list [rule $widths] [row $header $widths] [rule $widths]] {
    puts $file $line
  }
  foreach cells $rows {
    puts $file [row $cells $widths]
  }
  puts $file [rule $widths]
  puts $file ""
}

proc summary {} {
  global stages sessions corner_labels classes output

  # buffers by stage
  set first_seen {}
  set previous {}
  set stage_rows {}
  foreach stage $stages {
    set names [stage_buffers $stage]
    set new 0
    set resized 0
    dict for {name master} $names {
      if {![dict exists $previous $name]} {
        incr new
        dict set first_seen $name $stage
      } elseif {[dict get $previous $name] ne $master} {
        incr resized
      }
    }
    set removed [llength [lmap name [dict keys $previous] { if {[dict exists $names $name]} continue; set name }]]
    lappend stage_rows [list $stage [dict size $names] $new $removed $resized]
    set previous $names
  }

  # chains and endpoints of every session
  set reference {}
  foreach {mode corner} $sessions {
    set session $mode/[dict get $corner_labels $corner]
    foreach line [read_session $mode $corner] {
      set fields [split $line \t]
      switch [lindex $fields 0] {
        chain {
          dict set chains [lindex $fields 1] [lindex $fields 2]
        }
        end {
          lassign $fields - head end kind capture class now via delay without
          set key [list $head $end]
          if {[dict exists $reference $key] && [dict get $reference $key] ne $class} {
            error "$end behind $head is $class in $session and [dict get $reference $key] in another session"
          }
          dict set reference $key $class
          dict set without_of $session $key $without
        }
      }
    }
  }
  set session_names [lmap {mode corner} $sessions { string cat $mode / [dict get $corner_labels $corner] }]

  # A chain or an endpoint with several classes takes the first in the order of the class list.
  set chain_class {}
  set end_class {}
  dict for {key class} $reference {
    lassign $key head end
    if {![dict exists $chain_class $head] || [lsearch $classes $class] < [lsearch $classes [dict get $chain_class $head]]} {
      dict set chain_class $head $class
    }
    if {![dict exists $end_class $end] || [lsearch $classes $class] < [lsearch $classes [dict get $end_class $end]]} {
      dict set end_class $end $class
    }
  }
  set class_rows {}
  set stage_header [lmap stage $stages { string cat "new at " $stage }]
  foreach class [concat $classes [list unreached]] {
    set count 0
    set buffers 0
    set by_stage [dict create {*}[concat {*}[lmap stage $stages { list $stage 0 }]]]
    dict for {head members} $chains {
      set own [expr {[dict exists $chain_class $head] ? [dict get $chain_class $head] : "unreached"}]
      if {$own ne $class} continue
      incr count
      foreach name $members {
        incr buffers
        dict incr by_stage [dict get $first_seen $name]
      }
    }
    set ends [llength [lmap {end value} $end_class { if {$value ne $class} continue; set end }]]
    if {$count || $ends} {
      lappend class_rows [concat [list $class $count $buffers $ends] [lmap stage $stages { dict get $by_stage $stage }]]
    }
  }

  # endpoints that fail without their chains
  # An endpoint behind several chains takes the lowest slack among them, and a chain is needed where
  # any of its endpoints fails in any session.
  set end_without {}
  set chain_timed {}
  set chain_needed {}
  dict for {key class} $reference {
    lassign $key head end
    foreach session $session_names {
      set value [dict get $without_of $session $key]
      if {$value eq "-"} continue
      if {![dict exists $end_without $session $end] || $value < [dict get $end_without $session $end]} {
        dict set end_without $session $end $value
      }
      dict set chain_timed $head 1
      foreach limit {0 10} {
        if {$value < $limit} {
          dict set chain_needed $limit $head 1
        }
      }
    }
  }
  foreach limit {0 10} {
    set need_rows($limit) {}
    foreach class $classes {
      set ends [lmap {end value} $end_class { if {$value ne $class} continue; set end }]
      if {![llength $ends]} continue
      set counts {}
      set untimed 0
      set nowhere 0
      foreach end $ends {
        set failing 0
        set timed 0
        foreach session $session_names {
          if {![dict exists $end_without $session $end]} continue
          incr timed
          if {[dict get $end_without $session $end] < $limit} {
            dict incr counts $session
            set failing 1
          }
        }
        if {!$timed} {
          incr untimed
        } elseif {!$failing} {
          incr nowhere
        }
      }
      set spare 0
      set untimed_buffers 0
      dict for {head members} $chains {
        if {![dict exists $chain_class $head] || [dict get $chain_class $head] ne $class} continue
        if {![dict exists $chain_timed $head]} {
          incr untimed_buffers [llength $members]
        } elseif {![dict exists $chain_needed $limit $head]} {
          incr spare [llength $members]
        }
      }
      lappend need_rows($limit) [concat [list $class [llength $ends]] \
        [lmap session $session_names { expr {[dict exists $counts $session] ? [dict get $counts $session] : 0} }] \
        [list $nowhere $untimed $spare $untimed_buffers]]
    }
  }

  set file [open $output/tables.txt w]
  foreach target [list stdout $file] {
    print_table $target {stage {hold buffers} new removed resized} $stage_rows
    print_table $target [concat {class chains buffers endpoints} $stage_header] $class_rows
    foreach limit {0 10} {
      puts $target "endpoints with hold slack under $limit ps once their chains are taken out"
      print_table $target [concat {class endpoints} $session_names {nowhere {not timed} {spare buffers} {untimed buffers}}] $need_rows($limit)
    }
  }
  close $file
}

if {[info exists ::env(HOLD_MODE)] && [info exists ::env(HOLD_CORNER)]} {
  timing_session $::env(HOLD_MODE) $::env(HOLD_CORNER)
} else {
  summary
}
