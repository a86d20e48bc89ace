# Functional mode of trumpeter_bpu, 1.0 GHz grade (times in ps, loads in fF)
# As the 0.9 GHz constraints, with the core period and the bound of the
# crossings and asynchronous inputs at 1,000 ps. The port budgets stay in
# picoseconds: they are the neighbours' logic and wires, which do not scale
# with the clock.

source /opt/signoff/sdc.tcl

# Core clock
create_clock -name clk -period 1000 [get_ports clk]

# Configuration ring clock
create_clock -name ring_clk -period 10000 [get_ports ring_clk]

set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Test controls
# scan_en is held low in functional use, which selects the data inputs of the
# scan flops and leaves the clock gates to their enables; the shift mode times
# the other value.
set_case_analysis 0 [get_ports scan_en]
# scan_mode is low in functional use, which gives the resets to their
# synchronizers; only test mode hands them to the pins.
set_case_analysis 0 [get_ports scan_mode]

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

# Fetch, east edge
set fetch_inputs [get_ports -filter "direction == input" fetch_*]
set fetch_outputs [get_ports -filter "direction == output" fetch_*]
set_input_delay {*}$core_edge -max 400 $fetch_inputs
set_input_delay {*}$core_edge -min 0 $fetch_inputs
set_output_delay {*}$core_edge -max 400 $fetch_outputs
set_output_delay {*}$core_edge -min 0 $fetch_outputs

# Back end, south edge
set back_end_inputs [get_ports -filter "direction == input" be_*]
set back_end_outputs [get_ports -filter "direction == output" be_*]
set_input_delay {*}$core_edge -max 600 $back_end_inputs
set_input_delay {*}$core_edge -min 0 $back_end_inputs
set_output_delay {*}$core_edge -max 600 $back_end_outputs
set_output_delay {*}$core_edge -min 0 $back_end_outputs

# L2 prefetch, west edge
set l2_inputs [get_ports -filter "direction == input" l2_*]
set l2_outputs [get_ports -filter "direction == output" l2_*]
set_input_delay {*}$core_edge -max 500 $l2_inputs
set_input_delay {*}$core_edge -min 0 $l2_inputs
set_output_delay {*}$core_edge -max 500 $l2_outputs
set_output_delay {*}$core_edge -min 0 $l2_outputs

# Configuration ring, north edge
set_input_delay {*}$ring_edge -max 4000 [get_ports ring_in*]
set_input_delay {*}$ring_edge -min 0 [get_ports ring_in*]
set_output_delay {*}$ring_edge -max 4000 [get_ports ring_out*]
set_output_delay {*}$ring_edge -min 0 [get_ports ring_out*]

# Scan, north edge, at the tester's rate as the ring
set_input_delay {*}$ring_edge -max 4000 [get_ports scan_en]
set_input_delay {*}$ring_edge -min 0 [get_ports scan_en]
set_output_delay {*}$ring_edge -max 4000 [get_ports scan_out*]
set_output_delay {*}$ring_edge -min 0 [get_ports scan_out*]

# Asynchronous inputs
# The resets are asserted at any time and released through the synchronizers,
# and the tester holds scan_mode and scan_in steady while the clocks run in this
# mode. They are timed from the clock edge of their domain, so that every path
# is checked, and each is bounded to one core period, which keeps the reset and
# test muxes and the first scan flops close to their pins.
set asynchronous_inputs [get_ports {rst_n ring_rst_n scan_mode scan_in*}]
set_input_delay {*}$core_edge 0 [get_ports {rst_n scan_mode scan_in*}]
set_input_delay {*}$ring_edge 0 [get_ports ring_rst_n]
set_max_delay 1000 -ignore_clock_latency -from $asynchronous_inputs
# No hold check on these inputs, since they change with no clock to hold against
set_false_path -hold -from $asynchronous_inputs

# Crossings between clk and ring_clk
# The clocks are asynchronous, and configuration and status cross as data held
# behind two-flop synchronizers. Each direction is bounded to one core period
# and has no hold check.
# Status into the ring domain
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
# Configuration into the core domain
set_max_delay 1000 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# Status into the ring domain, no hold relation
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
# Configuration into the core domain, no hold relation
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
