# Supply feed points under the chip's bumps, as the power.sources lines of the
# sign-off configuration, from a session of the layout tool with LAYOUT_DB=final.odb
#
# Bumps stand in rows 40 um apart from 20 um above the die's south edge, with
# VDD and VSS alternating at a 40 um pitch along each row. Along each bump row
# the chip's redistribution layer runs one bar for each rail, VDD 4 um below
# the row's centre line and VSS 4 um above it, which ties every M9 strap of
# that rail to the row's bumps. Each strap is fed where a bar of its rail
# crosses it. No point lies in the keep-out of either outline (the strip's
# keep-out starts 131.47 um above its south edge, where the straps near the
# east edge end).

read_db $::env(LAYOUT_DB)
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]

set pitch 40.0
set first 20.0
set bar_offset {VDD -4.0 VSS 4.0}
set strip_keepout_bottom 131.4

foreach net {VDD VSS} {
  set points {}
  foreach wire [[$block findNet $net] getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
      set centre [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      set bottom [expr {[$box yMin] / double($dbu)}]
      set top [expr {[$box yMax] / double($dbu)}]
      for {set row $first} {$row < $die_height} {set row [expr {$row + $pitch}]} {
        set y [expr {$row + [dict get $bar_offset $net]}]
        if {$y < $bottom || $y > $top} continue
        if {$centre > $die_width - 20 && $y > $strip_keepout_bottom} continue
        lappend points [format {["M9", %.3f, %.3f]} $centre $y]
      }
    }
  }
  puts "# $net: [llength $points] points"
  puts "sources.$net = \[[join [lsort -dictionary $points] {, }]\]"
}
