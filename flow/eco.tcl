# One round of repair on the routed layout, from extracted parasitics
# SPEF names a file of sign-off's parasitics for the slow corner.

set start $::env(START)
set ::clock_tree_built 1
source flow/setup.tcl

set block [ord::get_db_block]
set results $::env(RESULTS)
set_routing_layers -signal M2-M7 -clock M4-M7
unset_dont_use {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
read_spef -corner ss $::env(SPEF)

# Only new and resized cells move: the others are locked around legalization
remove_fillers
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}

global_route -start_incremental
repair_timing -setup -setup_margin 0
repair_timing -hold -hold_margin 10
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
global_route -end_incremental
detailed_route -output_drc $results/eco_drc.rpt

# Each threshold flavour needs fill of its own implant beside its cells
set fill {}
foreach vt {L SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill ${cell}_ASAP7_75t_$vt
  }
}
filler_placement $fill
global_connect
check_placement

write_db $results/eco.odb
write_def $results/eco.def
write_verilog $results/eco.v
