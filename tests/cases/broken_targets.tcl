# A placed layout with three faults that the target checks must find: a turned
# macro, an L2 pin on the east edge and a scan flop taken off its chain.

read_db $::env(LAYOUT_DB)
set block [ord::get_db_block]

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
    $inst setPlacementStatus PLACED
    $inst setOrient MX
    $inst setPlacementStatus FIRM
    break
  }
}

set pin [lindex [[$block findBTerm l2_pf_valid] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set width [[$block getDieArea] xMax]
odb::dbBox_destroy $box
odb::dbBox_create $pin [[ord::get_db_tech] findLayer M6] [expr {$width - 64}] 100016 $width 100048

foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    [$inst findITerm SI] disconnect
    break
  }
}

write_db $::env(BROKEN_DB)
