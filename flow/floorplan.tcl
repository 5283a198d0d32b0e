source flow/setup.tcl
check_constraints

# areas
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
if {[info exists ::env(FLOW_CELL_AREA)] && $::env(FLOW_CELL_AREA) ne ""} {
  puts "cell area $::env(FLOW_CELL_AREA) um2 in place of the netlist's [format %.0f $cell_area]"
  set cell_area $::env(FLOW_CELL_AREA)
}

# outline
# Sizes snap to 1.08 um, which is 20 sites and 4 rows, so every edge and the notch fall on the site grid.
set grid 1.08
set l_share [expr {1 - $notch_width_share * $notch_height_share}]
set width [expr {sqrt(($cell_area * $placement_growth + $macro_area) / $utilization / ($aspect * $l_share))}]
set width [expr {ceil($width / $grid) * $grid}]
set height [expr {ceil($aspect * $width / $grid) * $grid}]
# The notch counts whole grid steps, as the floorplan check does, so a share half way between two steps
# rounds alike in both.
set notch_width [expr {round($notch_width_share * round($width / $grid)) * $grid}]
set notch_height [expr {round($notch_height_share * round($height / $grid)) * $grid}]
set notch_bottom [expr {$height - $notch_height}]
puts [format "outline %.2f x %.2f um, notch %.2f x %.2f um, cells %.0f um2, macros %.0f um2" \
  $width $height $notch_width $notch_height $cell_area $macro_area]

initialize_floorplan -site $site \
  -die_area [list 0 0 $width $height] \
  -core_area [list $core_margin $core_margin [expr {$width - $core_margin}] [expr {$height - $core_margin}]]
source $platform/openRoad/make_tracks.tcl

# notch
# Rows in the notch band start at its east face, so nothing is placed inside it.
set notch_x [dbu $notch_width]
set notch_y [dbu $notch_bottom]
set die_y [dbu $height]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] < $notch_y} continue
  set row_site [$row getSite]
  set name [$row getName]
  set origin_y [$box yMin]
  set orient [$row getOrient]
  set site_count [expr {([$box xMax] - $notch_x) / [$row_site getWidth]}]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $row_site $notch_x $origin_y $orient HORIZONTAL $site_count [$row_site getWidth]
}
odb::dbBlockage_create $block 0 $notch_y $notch_x $die_y
# The routing blockage stands 0.1 um above the notch's south face, so the rail shared with the last row below keeps its vias.
set top_level [[$tech findLayer $max_routing_layer] getRoutingLevel]
foreach layer [$tech getLayers] {
  if {[$layer getType] ne "ROUTING" || [$layer getRoutingLevel] > $top_level} continue
  odb::dbObstruction_create $block $layer 0 [expr {$notch_y + [dbu 0.1]}] $notch_x $die_y
}

# proc: instance names of one master, in bank order
proc instances_of {master_name} {
  set names {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend names [$inst getName]
    }
  }
  lsort -dictionary $names
}

# texel banks
# Column A stands against the notch's east face and is mirrored so that its pins face the channel; column B faces back.
set banks [instances_of $bank_macro]
if {[llength $banks] != 8 || [llength [lsearch -all -not -glob $banks $bank_hierarchy]]} {
  error "expected eight $bank_macro instances under $bank_hierarchy, found: $banks"
}
set bank_master [[$block findInst [lindex $banks 0]] getMaster]
set bank_width [microns [$bank_master getWidth]]
set bank_height [microns [$bank_master getHeight]]
set column_a_x [expr {$notch_width + $macro_halo}]
set column_b_x [expr {$column_a_x + $bank_width + $bank_channel}]
foreach name $banks index {0 1 2 3 0 1 2 3} column {A A A A B B B B} {
  set x [expr {$column eq "A" ? $column_a_x : $column_b_x}]
  set y [expr {$core_margin + $index * ($bank_height + $bank_gap)}]
  place_macro -macro_name $name -location [list $x $y] -orientation [expr {$column eq "A" ? "MY" : "R0"}]
}
set column_top [expr {$core_margin + 4 * $bank_height + 3 * $bank_gap}]
if {$column_top + $macro_halo > $height - $core_margin} {
  error [format "bank columns reach %.1f um, over the core top at %.1f um" $column_top [expr {$height - $core_margin}]]
}

# hit fifo
# It stands in the west part with its halo against column A's, pins facing west.
set fifo [instances_of $fifo_macro]
set fifo_master [[$block findInst $fifo] getMaster]
set fifo_x [expr {$notch_width - $macro_halo - [microns [$fifo_master getWidth]]}]
set fifo_y [expr {$core_margin + ($notch_bottom - $core_margin - [microns [$fifo_master getHeight]]) / 2}]
place_macro -macro_name $fifo -location [list $fifo_x $fifo_y] -orientation R0

# metadata
# Upright in the core's northeast corner, pins facing west. Turned, its M4 pins would stand across the M4
# tracks at the track pitch, and the router finds no access to any of them.
set metadata [instances_of $metadata_macro]
set metadata_master [[$block findInst $metadata] getMaster]
set metadata_x [expr {$width - $core_margin - [microns [$metadata_master getWidth]]}]
# The macro snaps to the M4 track pitch, so its place is rounded down to stay inside the core.
set track_pitch [microns [[$tech findLayer $horizontal_pin_layer] getPitch]]
set metadata_y [expr {floor(($height - $core_margin - [microns [$metadata_master getHeight]]) / $track_pitch) * $track_pitch}]
place_macro -macro_name $metadata -location [list $metadata_x $metadata_y] -orientation R0

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}
check_macros

# proc: ports of the given patterns, buses in bit order
proc ports {patterns} {
  set names {}
  foreach pattern $patterns {
    lappend names {*}[lsort -dictionary [lmap port [get_ports $pattern] { get_name $port }]]
  }
  return $names
}

# proc: pins along one face on the layer's tracks, reaching inward
# A spacing of 0 spreads them over the whole face, else they stand that many tracks apart around its middle.
proc place_port_row {ports layer face inward from to spacing} {
  set layer_object [$::tech findLayer $layer]
  set grid [$::block findTrackGrid $layer_object]
  set vertical [expr {[$layer_object getDirection] eq "VERTICAL"}]
  set tracks {}
  foreach track [expr {$vertical ? [$grid getGridX] : [$grid getGridY]}] {
    if {$track >= [dbu $from] && $track <= [dbu $to]} {
      lappend tracks $track
    }
  }
  set count [llength $ports]
  if {$spacing == 0} {
    set spacing [expr {[llength $tracks] / $count}]
  }
  if {$spacing < $::pin_track_step || ($count - 1) * $spacing >= [llength $tracks]} {
    error "[lindex $ports 0] and [expr {$count - 1}] more do not fit on $layer between $from and $to um"
  }
  # A pin keeps the layer's spacing to wide metal from the face, clear of the notch's routing blockage,
  # which the router treats as one wide shape.
  set length [expr {4 * [microns [$layer_object getWidth]]}]
  set clearance [microns [$layer_object getSpacing [dbu 1.0] 0]]
  set centre [expr {$face + $inward * ($clearance + $length / 2)}]
  set index [expr {([llength $tracks] - 1 - ($count - 1) * $spacing) / 2}]
  foreach port $ports {
    set along [microns [lindex $tracks $index]]
    if {$vertical} {
      place_pin -pin_name $port -layer $layer -location [list $along $centre] -pin_size [list [microns [$layer_object getWidth]] $length]
    } else {
      place_pin -pin_name $port -layer $layer -location [list $centre $along] -pin_size [list $length [microns [$layer_object getWidth]]]
    }
    incr index $spacing
  }
}

set core_top [expr {$height - $core_margin}]
set column_a_right [expr {$column_a_x + $bank_width}]

# clocks, resets and scan enable
# They stand on the notch's east face just above column A's halo, the nearest free place to the inner corner.
# Where the column ends below the notch, the face itself starts higher, at the inner corner.
set clock_ports [ports {clk rst_n ring_clk ring_rst_n scan_en}]
set clock_from [expr {max($column_top + $macro_halo, $notch_bottom + 1.0)}]
set clock_to [expr {$clock_from + 2.0}]
place_port_row $clock_ports $horizontal_pin_layer $notch_width 1 $clock_from $clock_to $pin_track_step

# request
set request_ports [ports {req_valid req_ready req_surface* req_u* req_v* req_tag*}]
set south_share [expr {[llength $request_ports] / 2}]
place_port_row [lrange $request_ports 0 [expr {$south_share - 1}]] $vertical_pin_layer $notch_bottom -1 \
  $core_margin [expr {$notch_width - $macro_halo}] 0
place_port_row [lrange $request_ports $south_share end] $horizontal_pin_layer $notch_width 1 \
  [expr {$clock_to + 1.0}] $core_top 0

# response
set response_ports [ports {rsp_texel* rsp_tag* rsp_valid rsp_ready}]
place_port_row $response_ports $horizontal_pin_layer 0 1 $core_margin [expr {$notch_bottom - $core_margin}] 0

# l2 port
set l2_ports [ports {l2_rsp_data* l2_rsp_valid l2_req_credit l2_req_valid l2_req_addr*}]
place_port_row $l2_ports $horizontal_pin_layer $width -1 $core_margin [expr {$metadata_y - $macro_halo}] 0

# ring and scan column
# Inputs on the south edge and outputs on the north edge take the same tracks, in the middle of the bank channel.
set channel_from [expr {$column_a_right + $macro_halo}]
set channel_to [expr {$column_b_x - $macro_halo}]
place_port_row [ports {ring_in_valid ring_in_data* scan_in*}] $vertical_pin_layer 0 1 $channel_from $channel_to $pin_track_step
place_port_row [ports {ring_out_valid ring_out_data* scan_out*}] $vertical_pin_layer $height -1 $channel_from $channel_to $pin_track_step
foreach port [$block getBTerms] {
  if {[llength [$port getBPins]] == 0} {
    error "port [$port getName] has no place"
  }
}

# taps
# Row pieces shorter than the minimum row length get no tap, so they are removed.
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $min_row_length

# scan flops
source flow/scan_replace.tcl

save_stage floorplan
