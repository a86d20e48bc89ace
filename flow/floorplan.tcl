# Outline, keep-out, macros, taps and pins of trumpeter_bpu

set start $::env(NETLIST)
source flow/setup.tcl

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set outline $::env(OUTLINE)

# Sizes
# The starting utilization counts every flop as the scan flop that replaces it
# at placement, so both outlines hold the same netlist after scan insertion.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    continue
  }
  if {[regexp {^DFFHQNx([0-9])_ASAP7_75t_(.+)$} [$master getName] -> drive vt]} {
    set master [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$vt]
  }
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
set placed_area [expr {$cell_area + $macro_area}]

# The hand-off outlines, as derived in the specification's floorplan section.
# Both share the base width, and the strip loses height from the south edge.
# Widths are whole M5 tracks and sites (0.432 um), heights whole rows (0.27 um).
set core_width 266.544
set base_height 166.590
set strip_height 148.500
set core_height [expr {$outline eq "strip" ? $strip_height : $base_height}]

# The outline holds only the netlist it was derived from: a starting
# utilization off its goal by more than half a point means another netlist.
set utilization [expr {100 * $placed_area / ($core_width * $core_height)}]
set utilization_goal [expr {$outline eq "strip" ? 56.0 : 50.0}]
if {abs($utilization - $utilization_goal) > 0.5} {
  error [format "floorplan: starting utilization %.2f%% is off the %s outline's %.0f%% by more than half a point" \
    $utilization $outline $utilization_goal]
}

proc snap {value step} {
  expr {round($value / $step) * $step}
}

# A margin of 2.16 um keeps rows and tracks on one grid inside the die
set margin 2.16
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]] \
  -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

# M6 tracks count from the north edge, so that the east and west pins on them
# keep their offsets from that edge in both outlines
set m6 [[ord::get_db_tech] findLayer M6]
odb::dbTrackGrid_destroy [$block findTrackGrid $m6]
set m6_offset [expr {(round($die_height * $dbu) - 48) % 64 / double($dbu)}]
make_tracks M6 -x_offset 0.012 -x_pitch 0.048 -y_offset $m6_offset -y_pitch 0.064

set core_left $margin
set core_bottom $margin
set core_right [expr {$margin + $core_width}]
set core_top [expr {$margin + $core_height}]

# Keep-out for the process monitor and thermal sensor
# Nothing of the block is placed or routed in the 20 um square at the
# northeast corner of the die, supply straps included.
set keepout [list [expr {$die_width - 20}] [expr {$die_height - 20}] $die_width $die_height]
create_blockage -region $keepout
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
  create_obstruction -region $keepout -layer $layer
}

# Rows end at the keep-out, so that no rail runs under it
set keepout_left [expr {round([lindex $keepout 0] * $dbu)}]
set keepout_bottom [expr {round([lindex $keepout 1] * $dbu)}]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $keepout_bottom || [$box xMax] <= $keepout_left} continue
  set site [$row getSite]
  set sites [expr {($keepout_left - [$box xMin]) / [$site getWidth]}]
  set name [$row getName]
  set origin [$row getOrigin]
  set orient [$row getOrient]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $site {*}$origin $orient HORIZONTAL $sites [$site getWidth]
}

# Macros
# fakeram pins all lie on the left edge (M4), and M1 to M4 are blocked over
# the macro. Each pair faces a channel: the west macro is mirrored (MY) so that
# its pins face east, and the east one stands as drawn. The L2 ways take the
# row along the north edge, BTB way k and counter bank k a row below it, with
# each L1 pair under an L2 pair, so channels line up for the supply straps.
# A column on the west edge is left for the L2 request logic and its pins.
proc macros_of {block master_name pattern} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name && [string match $pattern [$inst getName]]} {
      lappend found [$inst getName]
    }
  }
  lsort -dictionary $found
}
set l2_ways [macros_of $block fakeram_256x128 *]
set btb_ways [macros_of $block fakeram_256x64 *l1_way*]
set counter_banks [macros_of $block fakeram_256x64 *counter*]
if {[llength $l2_ways] != 8 || [llength $btb_ways] != 4 || [llength $counter_banks] != 4} {
  error "floorplan: found [llength $l2_ways] L2 ways, [llength $btb_ways] BTB ways and [llength $counter_banks] counter banks, not 8, 4 and 4"
}

set macro_width [expr {[[[$block findInst [lindex $l2_ways 0]] getMaster] getWidth] / double($dbu)}]
set l2_height [expr {[[[$block findInst [lindex $l2_ways 0]] getMaster] getHeight] / double($dbu)}]
set l1_height [expr {[[[$block findInst [lindex $btb_ways 0]] getMaster] getHeight] / double($dbu)}]
set west_column 8.64
set channel 10.8

# The height left over goes 45% between the rows (eight-way compare, filter)
# and 55% under the L1 row (lookup flops, next-address mux, update queue).
set spare_height [expr {$core_height - $l2_height - $l1_height}]
set l2_bottom [expr {floor(($core_top - $l2_height) / 2.16) * 2.16}]
set l1_bottom [expr {floor(($l2_bottom - 0.45 * $spare_height - $l1_height) / 2.16) * 2.16}]

# Macro edges stand on a 0.432 um grid, which holds the sites and M5 tracks
proc snap_up {value step} {
  expr {ceil($value / $step - 1e-9) * $step}
}
set left [expr {$core_left + $west_column}]
for {set pair 0} {$pair < 4} {incr pair} {
  set west_x [snap_up $left 0.432]
  set east_x [snap_up [expr {$west_x + $macro_width + $channel}] 0.432]
  foreach {west east bottom} [list \
      [lindex $l2_ways [expr {2 * $pair}]] [lindex $l2_ways [expr {2 * $pair + 1}]] $l2_bottom \
      [lindex $btb_ways $pair] [lindex $counter_banks $pair] $l1_bottom] {
    place_macro -macro_name $west -location [list $west_x $bottom] -orientation MY
    place_macro -macro_name $east -location [list $east_x $bottom] -orientation R0
  }
  set left [expr {$east_x + $macro_width}]
}
set rows_right $left

# Every macro lies in the core, clear of the keep-out and of the others
set core_box [list [expr {round($core_left * $dbu)}] [expr {round($core_bottom * $dbu)}] \
  [expr {round($core_right * $dbu)}] [expr {round($core_top * $dbu)}]]
set keepout_box [lmap value $keepout { expr {round($value * $dbu)} }]
proc overlaps {a b} {
  expr {[lindex $a 0] < [lindex $b 2] && [lindex $b 0] < [lindex $a 2] &&
        [lindex $a 1] < [lindex $b 3] && [lindex $b 1] < [lindex $a 3]}
}
set macro_boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set bbox [$inst getBBox]
  set box [list [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]]
  set name [$inst getName]
  if {[lindex $box 0] < [lindex $core_box 0] || [lindex $box 1] < [lindex $core_box 1] ||
      [lindex $box 2] > [lindex $core_box 2] || [lindex $box 3] > [lindex $core_box 3]} {
    error "floorplan: macro $name leaves the core"
  }
  if {[overlaps $box $keepout_box]} {
    error "floorplan: macro $name lies in the keep-out"
  }
  foreach {other other_box} $macro_boxes {
    if {[overlaps $box $other_box]} {
      error "floorplan: macros $name and $other overlap"
    }
  }
  lappend macro_boxes $name $box
  $inst setPlacementStatus FIRM
}

# Taps and row ends
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x 1.08 -halo_width_y 0.54

# Pins
# They use M5 and M6, above the layers that the macros block. East and west
# pins lie between the keep-out and the strip outline's south edge, as offsets
# from the north edge, so that both outlines have them in the same place.
# North and south pins are offsets from the west edge.
set keepout_depth 22.0
set common_depth [expr {$strip_height + 2 * $margin - 2.0}]
set pin_pitch 0.448

proc ports_matching {block patterns} {
  set found {}
  foreach pattern $patterns {
    set group {}
    foreach bterm [$block getBTerms] {
      if {[string match $pattern [$bterm getName]]} {
        lappend group [$bterm getName]
      }
    }
    lappend found {*}[lsort -dictionary $group]
  }
  return $found
}

# Places a row of pins along one edge, from a start offset at the pin pitch.
# Vertical edges count depth from the north edge on the M6 tracks, horizontal
# ones from the west edge on the M5 tracks (x = 0.012 + 0.048 k).
proc on_track {value offset pitch} {
  expr {$offset + $pitch * round(($value - $offset) / $pitch)}
}
proc place_edge {ports edge first pitch die_width die_height} {
  set offset $first
  foreach port $ports {
    switch $edge {
      east  { set layer M6; set x $die_width; set y [expr {$die_height - [on_track $offset 0.048 0.064]}] }
      west  { set layer M6; set x 0; set y [expr {$die_height - [on_track $offset 0.048 0.064]}] }
      north { set layer M5; set x [on_track $offset 0.012 0.048]; set y $die_height }
      south { set layer M5; set x [on_track $offset 0.012 0.048]; set y 0 }
    }
    place_pin -pin_name $port -layer $layer -location [list $x $y] -force_to_die_boundary
    set offset [expr {$offset + $pitch}]
  }
}

# Fetch: queue output, tag probe, then predecode fill, centred in the common span
set east_ports [ports_matching $block {fetch_q_* fetch_probe_* fetch_fill_*}]
set east_first [expr {($keepout_depth + $common_depth - [llength $east_ports] * $pin_pitch) / 2}]
if {$east_first < $keepout_depth} {
  error "floorplan: [llength $east_ports] east pins do not fit between $keepout_depth and $common_depth um"
}
place_edge $east_ports east $east_first $pin_pitch $die_width $die_height

# L2 prefetch, just under the L2 row, whose bottom edge lies within 2.16 um
# of the same depth in both outlines
set west_ports [ports_matching $block {l2_*}]
set west_first [expr {$margin + $l2_height + 3.24}]
place_edge $west_ports west $west_first $pin_pitch $die_width $die_height

# Back end, under the middle of the macro rows
set south_ports [ports_matching $block {be_redirect_* be_train_*}]
set rows_middle [expr {($core_left + $west_column + $rows_right) / 2}]
set south_first [snap [expr {$rows_middle - [llength $south_ports] * $pin_pitch / 2}] $pin_pitch]
place_edge $south_ports south $south_first $pin_pitch $die_width $die_height

# Scan, clocks, resets and ring, north, in the middle of the width
set north_ports [ports_matching $block {scan_in* scan_en scan_mode rst_n clk ring_clk ring_rst_n ring_in* ring_out* scan_out*}]
set north_first [snap [expr {$die_width / 2 - [llength $north_ports] * $pin_pitch / 2}] $pin_pitch]
place_edge $north_ports north $north_first $pin_pitch $die_width $die_height

set placed_pins [llength [concat $east_ports $west_ports $south_ports $north_ports]]
if {$placed_pins != [llength [$block getBTerms]]} {
  error "floorplan: $placed_pins of [llength [$block getBTerms]] ports have a side"
}

# Record
set core_area [expr {$core_width * $core_height}]
puts [format "floorplan %s: core %.3f x %.3f um, cells %.1f um2, macros %.1f um2, utilization %.2f%%" \
  $outline $core_width $core_height $cell_area $macro_area [expr {100 * $placed_area / $core_area}]]

write_db $::env(RESULTS)/floorplan.odb
write_def $::env(RESULTS)/floorplan.def
