# Global route, timing repair on its wires, detailed route and fill

set start $::env(START)
set ::clock_tree_built 1
source flow/setup.tcl

set block [ord::get_db_block]
set results $::env(RESULTS)
set_routing_layers -signal M2-M7 -clock M4-M7
unset_dont_use {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}

# Without -allow_congestion the router stops on any overflow left, so a
# layout that goes on to detailed routing has none
global_route -congestion_iterations 50 -congestion_report_file $results/congestion.rpt -verbose

# Repair on global routes, then route the changed nets again. Setup and hold
# are repaired in one call: a setup repair alone is taken back whole when it
# leaves a few hold ends missing, and the strip lost 400 ps that way.
global_route -start_incremental
estimate_parasitics -global_routing
repair_design
repair_timing -setup_margin 0 -hold_margin 10
detailed_placement
global_route -end_incremental

detailed_route -output_drc $results/route_drc.rpt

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

write_db $results/route.odb
write_def $results/route.def
write_verilog $results/route.v

# Timing on extracted wires, after the database is written, since extraction
# drops the router's patches
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/route.spef
read_spef $results/route.spef
report_worst_slack -max -digits 1 > $results/route_timing.txt
report_tns -digits 1 >> $results/route_timing.txt
report_worst_slack -min -digits 1 >> $results/route_timing.txt
report_tns -min -digits 1 >> $results/route_timing.txt
report_checks -path_delay max -scenes ss -digits 1 -fields {fanout capacitance slew} > $results/route_worst.txt
report_checks -path_delay min -scenes ff -digits 1 -fields {fanout capacitance slew} >> $results/route_worst.txt
