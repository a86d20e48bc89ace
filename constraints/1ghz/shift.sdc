# Scan shift mode of trumpeter_bpu, 1.0 GHz grade (times in ps, loads in fF)
# As the 0.9 GHz constraints, with the bound of the resets and of the
# functional crossings at 1,000 ps, the sign-off's bound of every crossing and
# asynchronous input in every mode (design review R21). The resets are not
# timed as tester inputs with the 4,000 ps port budget: the ring reset also
# reaches the core domain's synchronizer of the ring reset, a crossing that
# keeps its bound, and 4,000 ps of input delay cannot fit into 1,000 ps
# (-3,277.7 ps on the 1.1 base layout, runs/grade_1ghz.rst). The reset paths
# are made to fit the bound instead.

source /opt/signoff/sdc.tcl

# Core clock, at the tester's rate
create_clock -name clk -period 10000 [get_ports clk]

# Configuration ring clock, at the tester's rate
create_clock -name ring_clk -period 10000 [get_ports ring_clk]

set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Test controls
# Shift holds scan_en high, which selects the scan inputs of every flop.
set_case_analysis 1 [get_ports scan_en]
# Test mode holds scan_mode high, which hands the resets to the rst_n and
# ring_rst_n pins past their synchronizers.
set_case_analysis 1 [get_ports scan_mode]

# Drivers and loads of the neighbours
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The SRAM macros have a typical view only, so they get twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_*]

# Port budgets count from the mean clock arrival at the registers
set core_edge [at_mean_arrival clk]
set ring_edge [at_mean_arrival ring_clk]

# Core domain ports, every edge, and the scan chains of the core domain
set core_inputs [get_ports -filter "direction == input" {fetch_* be_* l2_* scan_en scan_mode}]
set core_outputs [get_ports -filter "direction == output" {fetch_* be_* l2_*}]
for {set chain 0} {$chain < 19} {incr chain} {
  lappend core_inputs [get_ports "scan_in\[$chain\]"]
  lappend core_outputs [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core_edge -max 4000 $core_inputs
set_input_delay {*}$core_edge -min 0 $core_inputs
set_output_delay {*}$core_edge -max 4000 $core_outputs
set_output_delay {*}$core_edge -min 0 $core_outputs

# Ring domain ports and its scan chain (chain 19)
set ring_inputs [get_ports {ring_in* scan_in[19]}]
set ring_outputs [get_ports {ring_out* scan_out[19]}]
set_input_delay {*}$ring_edge -max 4000 $ring_inputs
set_input_delay {*}$ring_edge -min 0 $ring_inputs
set_output_delay {*}$ring_edge -max 4000 $ring_outputs
set_output_delay {*}$ring_edge -min 0 $ring_outputs

# Asynchronous inputs
# The resets are asserted at any time. They are timed from the clock edge of
# their domain, so that every path is checked, and each is bounded to one core
# period, which keeps the reset muxes close to their pins.
set asynchronous_inputs [get_ports {rst_n ring_rst_n}]
set_input_delay {*}$core_edge 0 [get_ports rst_n]
set_input_delay {*}$ring_edge 0 [get_ports ring_rst_n]
set_max_delay 1000 -ignore_clock_latency -from $asynchronous_inputs
# No hold check on the resets, since they change with no clock to hold against
set_false_path -hold -from $asynchronous_inputs

# Crossings between clk and ring_clk
# The clocks stay asynchronous in shift, and no chain crosses between them.
# Functional crossings keep the bound of one core period (1,000 ps) and no
# hold check.
# Status into the ring domain
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
# Configuration into the core domain
set_max_delay 1000 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# Status into the ring domain, no hold relation
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
# Configuration into the core domain, no hold relation
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
