# The kit ships simulation models of its RVT cells only, so every LVT and SLVT cell of a netlist gets a model here
# that wraps the RVT cell of the same name.
lassign $argv netlist output
set model_files [lrange $argv 2 end]

# ports of every kit model
foreach path $model_files {
  set file [open $path]
  set name ""
  foreach line [split [read $file] "\n"] {
    if {[regexp {^\s*module\s+(\w+)\s*\(([^)]*)\)} $line -> name ports]} {
      set models($name) [list [lmap port [split $ports ,] { string trim $port }] {}]
    } elseif {[regexp {^\s*module\s+(\w+)\s*;} $line -> cell]} {
      set models($cell) [list {} {}]
    } elseif {$name ne "" && [regexp {^\s*(input|output|inout)\s+([^;]+);} $line -> direction names]} {
      lset models($name) 1 end+1 "  $direction [string trim $names];"
    } elseif {[regexp {^\s*endmodule} $line]} {
      set name ""
    }
  }
  close $file
}

# masters in the netlist
set file [open $netlist]
set masters {}
foreach line [split [read $file] "\n"] {
  if {[regexp {^\s*(\w+_ASAP7_75t_S?L)\s} $line -> master]} {
    dict set masters $master 1
  }
}
close $file

set missing {}
set file [open $output w]
puts $file "`timescale 1ns/10ps"
foreach master [lsort [dict keys $masters]] {
  regsub {_S?L$} $master _R twin
  if {![info exists models($twin)]} {
    lappend missing $master
    continue
  }
  lassign $models($twin) ports declarations
  puts $file "\nmodule $master ([join $ports {, }]);"
  puts $file [join $declarations "\n"]
  puts $file "  $twin rvt ([join [lmap port $ports { string cat . $port ( $port ) }] {, }]);"
  puts $file "endmodule"
}
close $file

if {[llength $missing]} {
  puts stderr "no kit model for [join $missing {, }]"
  exit 1
}
puts "[dict size $masters] threshold variants written to $output"
