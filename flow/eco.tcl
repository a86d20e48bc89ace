# One round of repair on the routed layout, from extracted parasitics
# SPEF names the routed layout's parasitics. The kit has one set of wire
# values, so the same file serves the slow and the fast corner.

set start $::env(START)
set ::clock_tree_built 1
source flow/setup.tcl

set block [ord::get_db_block]
set results $::env(RESULTS)
set_routing_layers -signal M2-M7 -clock M4-M7
unset_dont_use {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
read_spef -corner ss $::env(SPEF)
read_spef -corner ff $::env(SPEF)

# Only new and resized cells move: the others are locked around legalization.
# Hold repair pads only the ends that miss its margin (the tool settings'
# options), since otherwise it also pads thousands that meet it narrowly
# (2,428 buffers for 15 ends, and 1,549 more in shift).
remove_fillers
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}

global_route -start_incremental
if {$routed_case_repair} {
  # The timer gives no slew to a net that case analysis holds, so the scan
  # enable's tree is repaired with its case lifted, then held low again
  unset_case_analysis [get_ports scan_en]
  repair_design
  set_case_analysis 0 [get_ports scan_en]
}
repair_timing -setup -setup_margin 0
repair_timing -hold -hold_margin 10 {*}$hold_options

# Shift mode
# The scan inputs are asynchronous in function, but timed with a hold check
# in shift, where they reach the first flop of each chain over a short wire,
# and test mode hands the reset pins to the reset trees. Both are repaired
# once more under the shift constraints, which replace the functional ones
# for the rest of this stage.
read_constraints $constraints_dir/shift.sdc shift
repair_timing -setup -setup_margin 0
repair_timing -hold -hold_margin 10 {*}$hold_options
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

