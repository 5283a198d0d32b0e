# proc: a net of the patch, created once
proc surface_net {name} {
  if {[$::block findNet $name] eq "NULL"} {
    odb::dbNet_create $::block $name
  }
}

# proc: a pin of a start cell moved to a net
# Names with brackets are held with escaped brackets unless they are bus bits of a port.
proc surface_connect {instance pin name} {
  set inst [$::block findInst $instance]
  if {$inst eq "NULL"} {
    error "patch: no cell $instance"
  }
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    set net [$::block findNet [string map {[ \\[ ] \\]} $name]]
  }
  if {$net eq "NULL"} {
    error "patch: no net $name"
  }
  # spares and their tie nets are dont_touch, which keeps repair off them, not this edit
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    set old_kept [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $old_kept
  }
  set net_kept [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm connect $net
  $net setDoNotTouch $net_kept
  $inst setDoNotTouch $kept
}
