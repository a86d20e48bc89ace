# Power of the macros' clock gates and their flops at TT, one gate and one
# flop a macro, with each macro's activity on the workload

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_SEQ_LVT_TT_nldm_*.lib]
read_verilog $::env(NETLIST)
link_design macro_gates

set_cmd_units -time ns -capacitance pF
create_clock -name clk -period $::env(PERIOD) [get_ports clk]
# The kit's tables change little below 40 ps; 30 ps stands for a leaf of the
# tree, whose slew the estimate does not know
set_input_transition 0.03 [all_inputs]
source $::env(ACTIVITY)

set table [open $::env(GATE_POWER) w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
set total 0.0
foreach inst [get_cells *] {
  set power [sta::instance_power $inst [sta::cmd_scene]]
  puts $table [join [list [get_full_name $inst] [get_property $inst ref_name] {*}$power] \t]
  set total [expr {$total + [lindex $power 3]}]
}
close $table

puts [format "power_gates: %d instances at %s ns, %.4f mW" [llength [get_cells *]] $::env(PERIOD) [expr {$total * 1e3}]]
