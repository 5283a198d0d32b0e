# flops to scan flops of the same size and threshold
set scan_enable [$block findNet scan_en]
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFF([HL])QNx([0-9])_ASAP7_75t_([A-Z]+)$} $master_name -> edge size flavor]} continue
  set scan_master [$db findMaster SDF${edge}x${size}_ASAP7_75t_$flavor]
  if {$scan_master eq "NULL"} {
    error "$master_name has no scan twin"
  }
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $connections {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SE] connect $scan_enable
  # SI waits on scan_en until the chains are stitched, so shift loads ones and the function is untouched.
  [$scan_inst findITerm SI] connect $scan_enable
  incr swapped
}

# registers left without a scan twin
set plain {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[regexp {^(DFF|DHL|DLL)} $master_name]} {
    lappend plain "[$inst getName] ($master_name)"
  }
}
if {[llength $plain]} {
  error "registers without a scan twin: [lrange $plain 0 9]"
}
puts "scan flops: $swapped"
