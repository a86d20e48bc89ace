# Clock tree, timing repair behind it, and legal placement

set start $::env(START)
source flow/setup.tcl

set block [ord::get_db_block]
set results $::env(RESULTS)
set_routing_layers -signal M2-M7 -clock M4-M7

# Hold repair may use the delay cells that the weak-size pattern bars
unset_dont_use {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}

# The macros' clock pins are sinks of the same tree, balanced with the flops
# that feed and capture them. Where a level gates each macro's clock, its
# settings name a stage that takes the gates off the clock for the tree
# builder and joins them to the built tree (macro_gate_stage).
if {[info exists macro_gate_stage]} {
  source $macro_gate_stage
  macro_gates_off_clock
}
set tree_options {}
if {[info exists ::env(CTS_ARGS)]} {
  set tree_options $::env(CTS_ARGS)
}
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} {*}$tree_options

# Port budgets count from the mean arrival of the built tree
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
if {[info exists macro_gate_stage]} {
  macro_gates_on_tree $macro_gate_reach $results/macro_gates.txt
}

repair_timing -setup -setup_margin 0
repair_timing -hold -hold_margin 10
detailed_placement
check_placement
global_connect

report_worst_slack -max -digits 1 > $results/cts_timing.txt
report_tns -digits 1 >> $results/cts_timing.txt
report_worst_slack -min -digits 1 >> $results/cts_timing.txt
report_clock_skew -digits 1 >> $results/cts_timing.txt
report_checks -path_delay max -scenes ss -digits 1 -fields {fanout capacitance slew} > $results/cts_worst.txt
report_checks -path_delay min -scenes ff -digits 1 -fields {fanout capacitance slew} >> $results/cts_worst.txt
set macros [get_cells -filter "ref_name =~ fakeram_*" *]
report_clock_latency > $results/cts_latency.txt
report_checks -path_delay min -scenes ff -digits 1 -to [get_pins -of_objects $macros -filter "direction == input"] >> $results/cts_worst.txt

# Shift mode
# Test mode hands the reset pins past their synchronizers to the same reset
# trees, and the scan inputs reach the first flop of each chain, paths that
# the functional constraints leave out. Both are repaired under the shift
# constraints, which replace the functional ones for the rest of this stage.
read_constraints $constraints_dir/shift.sdc shift
repair_timing -setup -setup_margin 0
repair_timing -hold -hold_margin 10 {*}$hold_options
detailed_placement
check_placement
report_worst_slack -max -digits 1 > $results/cts_shift_timing.txt
report_worst_slack -min -digits 1 >> $results/cts_shift_timing.txt

write_db $results/cts.odb
write_def $results/cts.def
write_verilog $results/cts.v
