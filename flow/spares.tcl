# Spare cell clusters, between global and detailed placement; the spare
# flops are left in spare_flops for the scan chains

set spare_dbu [[ord::get_db_tech] getDbUnitsPerMicron]
proc spare_um {value} {
  expr {$value / double($::spare_dbu)}
}

# Cluster content: role, cell, tie of its inputs
set spare_content {
  flop  SDFHx1_ASAP7_75t_L  low
  nand0 NAND2x1_ASAP7_75t_L high
  nand1 NAND2x1_ASAP7_75t_L high
  nor0  NOR2x1_ASAP7_75t_L  low
  nor1  NOR2x1_ASAP7_75t_L  low
  inv0  INVx1_ASAP7_75t_L   low
  inv1  INVx1_ASAP7_75t_L   low
  aoi   AO22x1_ASAP7_75t_L  high
  xor   XOR2x1_ASAP7_75t_L  low
  buf   BUFx4f_ASAP7_75t_L  low
}
set spare_ties {low TIELOx1_ASAP7_75t_L high TIEHIx1_ASAP7_75t_L}

set cluster_area 0.0
foreach {role cell tie} $spare_content {
  set master [$db findMaster $cell]
  set cluster_area [expr {$cluster_area + [spare_um [$master getWidth]] * [spare_um [$master getHeight]]}]
}
foreach {tie cell} $spare_ties {
  set master [$db findMaster $cell]
  set cluster_area [expr {$cluster_area + [spare_um [$master getWidth]] * [spare_um [$master getHeight]]}]
}

proc spare_inside {x y boxes} {
  foreach box $boxes {
    lassign $box xmin ymin xmax ymax
    if {$x >= $xmin && $x <= $xmax && $y >= $ymin && $y <= $ymax} {
      return 1
    }
  }
  return 0
}

# Keep-out, rows and macros
set spare_blocked {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend spare_blocked [list [spare_um [$box xMin]] [spare_um [$box yMin]] [spare_um [$box xMax]] [spare_um [$box yMax]]]
}
set spare_rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend spare_rows [list [spare_um [$box xMin]] [spare_um [$box yMin]] [spare_um [$box xMax]] [spare_um [$box yMax]]]
}

set macro_boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set xmin [spare_um [$box xMin]]
  set ymin [spare_um [$box yMin]]
  set xmax [spare_um [$box xMax]]
  set ymax [spare_um [$box yMax]]
  # The rows stop 1.08 um and 0.54 um short of a macro
  lappend macro_boxes [list [expr {$xmin - 1.08}] [expr {$ymin - 0.54}] [expr {$xmax + 1.08}] [expr {$ymax + 0.54}]]
  lappend spare_blocked [list [expr {$xmin - $spare_macro_halo_x}] [expr {$ymin - $spare_macro_halo_y}] \
    [expr {$xmax + $spare_macro_halo_x}] [expr {$ymax + $spare_macro_halo_y}]]
}

# A pin, or a cell that global placement left over a macro, counts where
# legalization will put its cell: the nearest point of a row
proc spare_to_row {x y} {
  if {[spare_inside $x $y $::spare_rows]} {
    return [list $x $y]
  }
  set best {}
  set best_distance 1e9
  foreach box $::spare_rows {
    lassign $box xmin ymin xmax ymax
    set px [expr {min(max($x, $xmin), $xmax)}]
    set py [expr {min(max($y, $ymin), $ymax)}]
    set distance [expr {abs($px - $x) + abs($py - $y)}]
    if {$distance < $best_distance} {
      set best [list $px $py]
      set best_distance $distance
    }
  }
  return $best
}

# Logic to reach
set logic {}
set logic_area 0.0
set over_macros 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} continue
  set box [$inst getBBox]
  set width [spare_um [$box dx]]
  set height [spare_um [$box dy]]
  # The buffers of timing-driven global placement (rebuffer*) are no part of
  # the netlist's area, which the starting utilization counts
  if {![string match rebuffer* [$inst getName]]} {
    set logic_area [expr {$logic_area + $width * $height}]
  }
  set x [spare_um [expr {([$box xMin] + [$box xMax]) / 2.0}]]
  set y [spare_um [expr {([$box yMin] + [$box yMax]) / 2.0}]]
  if {[spare_inside $x $y $macro_boxes]} {
    incr over_macros
    lappend logic [spare_to_row $x $y]
  } else {
    lappend logic [list $x $y]
  }
}
foreach bterm [$block getBTerms] {
  set box [$bterm getBBox]
  lappend logic [spare_to_row [spare_um [expr {([$box xMin] + [$box xMax]) / 2.0}]] [spare_um [expr {([$box yMin] + [$box yMax]) / 2.0}]]]
}

# A cluster spans about 3 um of two rows
proc spare_site_free {x y} {
  foreach {dx dy} {0 0 -1.6 -0.3 1.6 -0.3 -1.6 0.3 1.6 0.3} {
    set px [expr {$x + $dx}]
    set py [expr {$y + $dy}]
    if {![spare_inside $px $py $::spare_rows] || [spare_inside $px $py $::spare_blocked]} {
      return 0
    }
  }
  return 1
}

# Logic in bins of 5.4 um, by cell count
set core [$block getCoreArea]
set core_xmin [spare_um [$core xMin]]
set core_ymin [spare_um [$core yMin]]
set core_xmax [spare_um [$core xMax]]
set core_ymax [spare_um [$core yMax]]
set bin 5.4
array unset bin_weight
foreach cell $logic {
  lassign $cell x y
  set key [expr {int(($x - $core_xmin) / $bin)}],[expr {int(($y - $core_ymin) / $bin)}]
  if {[info exists bin_weight($key)]} {
    incr bin_weight($key)
  } else {
    set bin_weight($key) 1
  }
}

# Rows with no logic yet get buffers from repair, the clock tree and hold
# repair later, so their bins are reached too, from farther
foreach box $spare_rows {
  lassign $box xmin ymin xmax ymax
  set j [expr {int(((($ymin + $ymax) / 2) - $core_ymin) / $bin)}]
  for {set i [expr {int(($xmin - $core_xmin) / $bin)}]} {$i <= int(($xmax - $core_xmin) / $bin)} {incr i} {
    if {![info exists bin_weight($i,$j)]} {
      set bin_weight($i,$j) 0
    }
  }
}
set bins {}
foreach key [lsort -dictionary [array names bin_weight]] {
  lassign [split $key ,] i j
  set weight $bin_weight($key)
  lappend bins [list [expr {$core_xmin + ($i + 0.5) * $bin}] [expr {$core_ymin + ($j + 0.5) * $bin}] $weight \
    [expr {$weight ? $spare_cover_reach : $spare_row_reach}]]
}

# Candidate centres and the bins they reach
set candidates {}
for {set y [expr {$core_ymin + 2.7}]} {$y < $core_ymax + 2.7} {set y [expr {$y + 5.4}]} {
  for {set x [expr {$core_xmin + 1.08}]} {$x < $core_xmax} {set x [expr {$x + 2.16}]} {
    # Up or down by up to eight rows, into the narrow bands beside the macros
    set fits 0
    foreach shift {0 -0.54 0.54 -1.08 1.08 -1.62 1.62 -2.16 2.16} {
      if {[spare_site_free $x [expr {$y + $shift}]]} {
        set fits 1
        break
      }
    }
    if {!$fits} continue
    set y_site [expr {$y + $shift}]
    set near {}
    set index 0
    foreach entry $bins {
      lassign $entry bx by weight reach
      if {abs($bx - $x) + abs($by - $y_site) <= $reach} {
        lappend near $index
      }
      incr index
    }
    if {[llength $near]} {
      lappend candidates [list $x $y_site $near]
    }
  }
}

# Greedy choice: the cover first, then clusters up to the area share where
# the logic has the fewest per cell. A tie goes to the first candidate.
set bin_count [llength $bins]
set covered [lrepeat $bin_count 0]
set chosen {}
proc spare_score {near weights covered mode} {
  set score 0.0
  foreach index $near {
    set times [lindex $covered $index]
    if {$mode eq "cover"} {
      if {$times == 0} {
        set score [expr {$score + 1 + [lindex $weights $index]}]
      }
    } else {
      set score [expr {$score + [lindex $weights $index] / double(1 + $times)}]
    }
  }
  return $score
}
set weights [lmap entry $bins { lindex $entry 2 }]
set wanted [expr {int(ceil($spare_area_share * $logic_area / $cluster_area))}]
set taken [lrepeat [llength $candidates] 0]
set cover_count 0
foreach mode {cover share} {
  while {$mode eq "cover" || [llength $chosen] < $wanted} {
    set best -1
    set best_score 0.0
    set index 0
    foreach candidate $candidates flag $taken {
      if {!$flag} {
        set score [spare_score [lindex $candidate 2] $weights $covered $mode]
        if {$score > $best_score} {
          set best $index
          set best_score $score
        }
      }
      incr index
    }
    if {$best < 0} break
    lassign [lindex $candidates $best] x y near
    lappend chosen [list $x $y]
    foreach index $near {
      lset covered $index [expr {[lindex $covered $index] + 1}]
    }
    # No second centre within 5.4 um of this one
    set index 0
    foreach candidate $candidates {
      if {abs([lindex $candidate 0] - $x) + abs([lindex $candidate 1] - $y) < 5.4} {
        lset taken $index 1
      }
      incr index
    }
  }
  if {$mode eq "cover"} {
    set cover_count [llength $chosen]
  }
}
set unreached 0
foreach times $covered entry $bins {
  if {$times == 0} {
    lassign $entry x y weight reach
    incr unreached $weight
    puts [format "spares: no site within %.0f um of the bin at (%.1f, %.1f), %d cells" $reach $x $y $weight]
  }
}

# Farthest logic cell, before legalization
set farthest 0.0
foreach cell $logic {
  lassign $cell x y
  set nearest 1e9
  foreach centre $chosen {
    set distance [expr {abs([lindex $centre 0] - $x) + abs([lindex $centre 1] - $y)}]
    if {$distance < $nearest} {
      set nearest $distance
    }
  }
  if {$nearest > $farthest} {
    set farthest $nearest
  }
}

# Ring clusters, beside the ring node and the configuration synchronizer
proc spare_centroid {pattern} {
  set sx 0.0
  set sy 0.0
  set n 0
  foreach inst [$::block getInsts] {
    if {![string match $pattern [$inst getName]]} continue
    set box [$inst getBBox]
    set sx [expr {$sx + ([$box xMin] + [$box xMax]) / 2.0}]
    set sy [expr {$sy + ([$box yMin] + [$box yMax]) / 2.0}]
    incr n
  }
  if {$n == 0} {
    error "spares: no cell matches $pattern"
  }
  list [spare_um [expr {$sx / $n}]] [spare_um [expr {$sy / $n}]]
}
proc spare_nearest {point centres skip} {
  set best -1
  set best_distance 1e9
  set index 0
  foreach centre $centres {
    set distance [expr {abs([lindex $centre 0] - [lindex $point 0]) + abs([lindex $centre 1] - [lindex $point 1])}]
    if {$index ni $skip && $distance < $best_distance} {
      set best $index
      set best_distance $distance
    }
    incr index
  }
  return $best
}
set ring_clusters {}
foreach pattern [list u_ring_node.* u_config_sync.* u_ring_node.*] {
  if {[llength $ring_clusters] >= $spare_ring_clusters} break
  lappend ring_clusters [spare_nearest [spare_centroid $pattern] $chosen $ring_clusters]
}

# Cells of each cluster
# The flop's clock pin goes on its domain's clock port net, so that the tree
# builder gives it an ungated leaf.
set clock_nets [dict create clk [[$block findBTerm clk] getNet] ring_clk [[$block findBTerm ring_clk] getNet]]
set spare_flops {}
set row_height 0.27
set site 0.054
set number 0
foreach centre $chosen {
  lassign $centre cx cy
  set prefix [format spare_c%03d $number]
  set domain [expr {$number in $ring_clusters ? "ring_clk" : "clk"}]
  set nets {}
  foreach {tie cell} $spare_ties {
    dict set nets $tie [odb::dbNet_create $block ${prefix}_$tie]
  }
  # Two rows, each filled from its west end
  set row_y [list [expr {$cy - $row_height}] $cy]
  set row_x [list [expr {$cx - 1.4}] [expr {$cx - 1.4}]]
  set placed 0
  set entries {}
  foreach {role cell tie} $spare_content {
    lappend entries $role $cell $tie
  }
  lappend entries tie_low TIELOx1_ASAP7_75t_L low tie_high TIEHIx1_ASAP7_75t_L high
  foreach {role cell tie} $entries {
    set master [$db findMaster $cell]
    set inst [odb::dbInst_create $block $master ${prefix}_$role]
    if {[string match tie_* $role]} {
      [$inst findITerm [expr {$tie eq "low" ? "L" : "H"}]] connect [dict get $nets $tie]
    } elseif {$role eq "flop"} {
      [$inst findITerm D] connect [dict get $nets $tie]
      [$inst findITerm CLK] connect [dict get $clock_nets $domain]
      [$inst findITerm SE] connect $scan_enable
      set qn [odb::dbNet_create $block ${prefix}_qn]
      [$inst findITerm QN] connect $qn
      lappend spare_flops $inst
    } else {
      foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] eq "SIGNAL" && [$iterm isInputSignal]} {
          $iterm connect [dict get $nets $tie]
        }
      }
    }
    if {$role ne "flop"} {
      $inst setDoNotTouch 1
    }
    set lane [expr {$placed % 2}]
    set x [lindex $row_x $lane]
    set y [lindex $row_y $lane]
    $inst setLocation [expr {round(round($x / $site) * $site * $spare_dbu)}] [expr {round(round($y / $row_height) * $row_height * $spare_dbu)}]
    $inst setPlacementStatus PLACED
    lset row_x $lane [expr {$x + [spare_um [$master getWidth]]}]
    incr placed
  }
  # Only once connected, since a dont_touch net takes no new pin
  foreach net [dict values $nets] {
    $net setDoNotTouch 1
  }
  incr number
}

# Starting utilization, within the outline's half-point window
set core_area [expr {($core_xmax - $core_xmin) * ($core_ymax - $core_ymin)}]
set macro_area 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set master [$inst getMaster]
    set macro_area [expr {$macro_area + [spare_um [$master getWidth]] * [spare_um [$master getHeight]]}]
  }
}
set spare_area [expr {[llength $chosen] * $cluster_area}]
set start_without [expr {100 * ($logic_area + $macro_area) / $core_area}]
set start_with [expr {100 * ($logic_area + $spare_area + $macro_area) / $core_area}]
set utilization_goal [expr {$::env(OUTLINE) eq "strip" ? 56.0 : 50.0}]
if {abs($start_with - $utilization_goal) > 0.5} {
  error [format "spares: starting utilization with spares %.2f%% is off %.0f%% by more than half a point" $start_with $utilization_goal]
}
puts [format "spares: %d clusters (%d on ring_clk), %d cells, %.1f um2 of %.1f um2 logic (%.2f%%), %d from the cover, %d for the share" \
  [llength $chosen] [llength $ring_clusters] [expr {[llength $chosen] * ([llength $spare_content] / 3 + 2)}] \
  $spare_area $logic_area [expr {100 * $spare_area / $logic_area}] $cover_count [expr {[llength $chosen] - $cover_count}]]
puts [format "spares: starting utilization %.2f%% without spares, %.2f%% with; farthest logic cell %.1f um from a centre; %d cells over macros and %d where no site reaches, left to legalization" \
  $start_without $start_with $farthest $over_macros $unreached]
