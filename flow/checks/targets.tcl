# Floorplan, scan and layer targets of a placed or routed layout; exits 1 on any miss

read_db $::env(LAYOUT_DB)
source flow/scan.tcl

set outline $::env(OUTLINE)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set misses 0
proc miss {text} {
  global misses
  puts "MISS: $text"
  incr misses
}
proc um {value} {
  global dbu
  expr {$value / double($dbu)}
}

set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]
set core_width [um [$core dx]]
set core_height [um [$core dy]]

# Outline and utilization
# Cells added by placement (repair buffers) may raise the starting figure by a
# few points, never lower it. Fill and decap cells are not counted, and spare
# cells (spare_c*) are counted apart.
set target [expr {$outline eq "strip" ? 0.56 : 0.50}]
set aspect [expr {$outline eq "strip" ? 1.6 * 0.56 / 0.50 : 1.6}]
set cell_area 0.0
set macro_area 0.0
set spare_area 0.0
set spares 0
set cells 0
set slvt_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[string match spare_c* [$inst getName]]} {
    set spare_area [expr {$spare_area + $area}]
    incr spares
  } elseif {[$master getType] ni {CORE_WELLTAP CORE_SPACER}} {
    set cell_area [expr {$cell_area + $area}]
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt_cells
    }
  }
}
set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
if {$utilization < $target - 0.005 || $utilization > $target + 0.03} {
  miss [format "utilization %.2f%%, target %.0f%%" [expr {100 * $utilization}] [expr {100 * $target}]]
}
if {abs($core_width / $core_height - $aspect) > 0.02} {
  miss [format "core %.2f x %.2f um, aspect %.3f, target %.3f" $core_width $core_height \
    [expr {$core_width / $core_height}] $aspect]
}

# Vt mix: SLVT at most 25% of the cells
if {$slvt_cells > 0.25 * $cells} {
  miss "$slvt_cells of $cells cells are SLVT"
}

# Keep-out: a 20 um square at the northeast corner of the die, blocked for
# placement and on every metal, with no cell, row, pin or supply wire in it
set keepout [list [expr {[$die xMax] - 20 * $dbu}] [expr {[$die yMax] - 20 * $dbu}] [$die xMax] [$die yMax]]
proc overlaps {box xmin ymin xmax ymax} {
  lassign $box left bottom right top
  expr {$xmin < $right && $left < $xmax && $ymin < $top && $bottom < $ymax}
}
proc covers {xmin ymin xmax ymax box} {
  lassign $box left bottom right top
  expr {$xmin <= $left && $ymin <= $bottom && $xmax >= $right && $ymax >= $top}
}
set blocked 0
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[covers [$box xMin] [$box yMin] [$box xMax] [$box yMax] $keepout]} {
    set blocked 1
  }
}
if {!$blocked} {
  miss "no placement blockage covers the keep-out"
}
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
  set blocked 0
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] eq $layer && [covers [$box xMin] [$box yMin] [$box xMax] [$box yMax] $keepout]} {
      set blocked 1
    }
  }
  if {!$blocked} {
    miss "no $layer obstruction covers the keep-out"
  }
}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[overlaps $keepout [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
    miss "[$inst getName] lies in the keep-out"
  }
}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[overlaps $keepout [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
    miss "row [$row getName] reaches into the keep-out"
  }
}
foreach net [$block getNets] {
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {[overlaps $keepout [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
        miss "[$net getName] has a wire in the keep-out"
        break
      }
    }
  }
}

# Pins: edge by interface, M6 on the east and west edges, M5 on the north and
# south. East and west pins lie below the keep-out and above the strip
# outline's south edge (the base height times 50/56), where both outlines
# have them.
set common_depth [expr {$outline eq "strip" ? $die_height : $die_height * 0.50 / 0.56}]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  switch -glob $name {
    fetch_* { set edge east }
    be_* { set edge south }
    l2_* { set edge west }
    default { set edge north }
  }
  set pins [$bterm getBPins]
  if {[llength $pins] != 1} {
    miss "$name has [llength $pins] pins"
    continue
  }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
  set depth [expr {$die_height - $y}]
  set sides {}
  if {$x >= $die_width - 0.1} { lappend sides east }
  if {$x <= 0.1} { lappend sides west }
  if {$y >= $die_height - 0.1} { lappend sides north }
  if {$y <= 0.1} { lappend sides south }
  if {$sides ne $edge} {
    miss "$name is on the [join $sides { and }] edge, not the $edge"
  }
  set expected [expr {$edge in {east west} ? "M6" : "M5"}]
  if {$layer ne $expected} {
    miss "$name is on $layer, not $expected"
  }
  if {$edge in {east west} && ($depth < 20 || $depth > $common_depth)} {
    miss [format "%s lies %.2f um below the north edge, outside 20 to %.2f um" $name $depth $common_depth]
  }
}

# Macros: upright or mirrored in y only, and each macro's pin edge (left as
# drawn) faces a channel of at least 8 um before the next macro or the core edge
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set name [$inst getName]
  set orient [$inst getOrient]
  if {$orient ni {R0 MY}} {
    miss "$name stands $orient, not R0 or MY"
    continue
  }
  set box [$inst getBBox]
  if {$orient eq "R0"} {
    set reach_left [expr {[$box xMin] - 8 * $dbu}]
    set reach_right [$box xMin]
  } else {
    set reach_left [$box xMax]
    set reach_right [expr {[$box xMax] + 8 * $dbu}]
  }
  if {$reach_left < [$core xMin] || $reach_right > [$core xMax]} {
    miss "the pins of $name face the core edge"
  }
  foreach other $macros {
    if {$other eq $inst} continue
    set other_box [$other getBBox]
    if {[overlaps [list $reach_left [$box yMin] $reach_right [$box yMax]] \
          [$other_box xMin] [$other_box yMin] [$other_box xMax] [$other_box yMax]]} {
      miss "the pins of $name face [$other getName] across less than 8 um"
    }
  }
}

# Scan: every non-scan flop is a reset synchronizer flop, and every scan flop
# lies on one of 20 chains of at most 600 flops, from scan_in to an AND with
# scan_en at scan_out. Chain 19 holds the ring domain alone, the others the
# core domain, and no chain ends on a synchronizer's first stage.
set scan_flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} {
    dict set scan_flops [$inst getName] 0
  } elseif {[string match DFF* $master] && [$inst findITerm RESETN] eq "NULL"} {
    miss "[$inst getName] is a $master without scan"
  }
}
# Repair puts buffers on the chains, so they are traced through single-input
# cells: the loads past buffers and inverters, and the source before them.
proc single_input {inst} {
  expr {[$inst findITerm A] ne "NULL" && [$inst findITerm B] eq "NULL" && [$inst findITerm CLK] eq "NULL"}
}
proc loads_past_buffers {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[single_input $inst]} {
      lappend loads {*}[loads_past_buffers [[$inst findITerm Y] getNet]]
    } else {
      lappend loads $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    lappend loads $bterm
  }
  return $loads
}
proc source_past_buffers {net} {
  foreach bterm [$net getBTerms] {
    return [$bterm getName]
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set inst [$iterm getInst]
      if {[single_input $inst]} {
        return [source_past_buffers [[$inst findITerm A] getNet]]
      }
      return [$inst getName]
    }
  }
  return ""
}

for {set chain 0} {$chain < 20} {incr chain} {
  set domain [expr {$chain == 19 ? "ring_clk" : "clk"}]
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  set last ""
  set output ""
  while {$output eq ""} {
    set next ""
    foreach load [loads_past_buffers $net] {
      if {[string match *dbBTerm* $load]} continue
      set inst [$load getInst]
      set pin [[$load getMTerm] getName]
      if {$pin eq "SI"} {
        set next $inst
      } elseif {[string match AND2* [[$inst getMaster] getName]] &&
                [source_past_buffers [[$inst findITerm A] getNet]] eq "scan_en"} {
        set output [loads_past_buffers [[$inst findITerm Y] getNet]]
      }
    }
    if {$next eq ""} break
    set name [$next getName]
    if {![dict exists $scan_flops $name] || [dict get $scan_flops $name]} {
      miss "chain $chain reaches $name twice or off the scan flops"
      break
    }
    dict set scan_flops $name 1
    if {[clock_source [$next findITerm CLK]] ne $domain} {
      miss "chain $chain holds $name of another clock than $domain"
    }
    incr length
    set last $next
    set net [[$next findITerm QN] getNet]
  }
  if {[llength $output] != 1 || ![string match *dbBTerm* [lindex $output 0]] ||
      [[lindex $output 0] getName] ne "scan_out\[$chain\]"} {
    miss "chain $chain does not end at scan_out\[$chain\] behind scan_en"
  }
  if {$length == 0 || $length > 600} {
    miss "chain $chain holds $length flops"
  }
  if {$last ne "" && [first_stage $last]} {
    miss "chain $chain ends on the synchronizer stage [$last getName]"
  }
}
dict for {name stitched} $scan_flops {
  if {!$stitched} {
    miss "$name is on no chain"
  }
}

# Routing layers: signals on M2 to M7; supply straps only on M1, M2, M8 and
# M9, with no more than via landings between them
if {[[$tech findRoutingLayer [$block getMinRoutingLayer]] getName] ne "M2" ||
    [[$tech findRoutingLayer [$block getMaxRoutingLayer]] getName] ne "M7"} {
  miss "signal layers are not M2 to M7"
}
# On a routed layout, every signal and clock wire and via lies between M1 and M7
set top_signal_level [[$tech findLayer M7] getRoutingLevel]
set shape [odb::dbShape]
set routed_nets 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  incr routed_nets
  set shapes [odb::dbWireShapeItr]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set layer [[$shape getTechVia] getTopLayer]
    } else {
      set layer [$shape getTechLayer]
    }
    if {[$layer getRoutingLevel] > $top_signal_level} {
      miss "[$net getName] has a wire or via on [$layer getName]"
      break
    }
  }
}

foreach net {VDD VSS} {
  foreach wire [[$block findNet $net] getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia]} continue
      set layer [[$box getTechLayer] getName]
      if {$layer ni {M1 M2 M8 M9} && max([$box dx], [$box dy]) > 2 * $dbu} {
        miss "$net has a strap on $layer"
        break
      }
    }
  }
}

if {$spares} {
  puts [format "targets %s: %d spare cells, %.1f um2; utilization with them %.2f%%" $outline $spares $spare_area \
    [expr {100 * ($cell_area + $spare_area + $macro_area) / ($core_width * $core_height)}]]
}
puts [format "targets %s: utilization %.2f%%, core %.2f x %.2f um, %d cells (%d SLVT), %d macros, %d routed nets, %d misses" \
  $outline [expr {100 * $utilization}] $core_width $core_height $cells $slvt_cells [llength $macros] $routed_nets $misses]
exit [expr {$misses > 0}]
