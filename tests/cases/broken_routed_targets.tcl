# A routed layout with four faults that the target checks must find: a third
# of the logic cells turned SLVT, an extra SRAM macro that lifts the
# utilization, a cell in the keep-out and a signal wire on M8.

read_db $::env(LAYOUT_DB)
set db [ord::get_db]
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]

# SLVT twins for every third LVT logic cell that has one (spare cells,
# which are dont_touch, left out)
set count 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^(.*)_ASAP7_75t_L$} $name -> stem] || [string match SDFH* $name] ||
      [string match DFF* $name] || [string match ICG* $name] || [$inst isDoNotTouch]} continue
  set twin [$db findMaster ${stem}_ASAP7_75t_SL]
  if {$twin eq "NULL" || [incr count] % 3} continue
  $inst swapMaster $twin
}

odb::dbInst_create $block [$db findMaster fakeram_256x128] extra_macro

# A buffer moved to the keep-out's middle
set die [$block getDieArea]
foreach inst [$block getInsts] {
  if {[string match BUFx2_* [[$inst getMaster] getName]]} {
    $inst setLocation [expr {[$die xMax] - 10 * $dbu}] [expr {[$die yMax] - 10 * $dbu}]
    break
  }
}

# The first routed signal net gets a wire on M8 in place of its own
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
  odb::dbWire_destroy [$net getWire]
  set encoder [odb::dbWireEncoder]
  $encoder begin [odb::dbWire_create $net]
  $encoder newPath [$tech findLayer M8] ROUTED
  $encoder addPoint [expr {20 * $dbu}] [expr {20 * $dbu}]
  $encoder addPoint [expr {40 * $dbu}] [expr {20 * $dbu}]
  $encoder end
  break
}

write_db $::env(BROKEN_DB)
