# Trumpeter-BPU 1.0 GHz grade limits, from the specification; both outlines are held to them.
# The core clock is one-eighth of the DDR5-8000 transfer rate. Everything else is as in
# the 0.9 GHz limits: port budgets, ring and scan clocks, uncertainty, layers and IR drop.
kind = "block"
kit = "asap7"
cells = 100000                      # twice the estimate of about 50,000 cells, since synthesis settings alone move the count by half

[limits]
ir_drop_pct = 2.5                   # static drop per rail

[timing]
max_delay_ns = 1.0                  # crossings and asynchronous inputs: one core period at most

# Clocks: the core clock at 1.0 GHz in functional mode; the ring clock and scan shift at 100 MHz
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = ["ring_clk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# Port budgets, by interface and edge
# The budgets are the neighbours' and the wires' delays, in picoseconds, so they do not
# scale with the clock.
[[timing.port]]
name = ["fetch_*"]                  # east edge, fetch is adjacent
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]

[[timing.port]]
name = ["be_*"]                     # south edge, the back end's wires cross the core
modes = ["func"]
input_ns = [0.0, 0.600]
output_ns = [0.0, 0.600]

[[timing.port]]
name = ["l2_*"]                     # west edge
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]

[[timing.port]]
name = ["ring_in*", "ring_out*"]    # north edge, ring clock
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["scan_*"]                   # north edge, 100 MHz tester rate, as the ring
modes = ["func", "shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["*"]                        # every other port during scan shift at 100 MHz
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["*"]
modes = ["func", "shift"]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

[routing]
top_layer = "M7"                    # M1 to M7 for signals
top_supply_layer = "M9"             # M8 and M9 for power

[power]
macro_mw = { fakeram_256x64 = 1.667, fakeram_256x128 = 2.778 }   # 1.5 and 2.5 mW at 0.9 GHz, scaled with the clock

# Throughput, from the testbench's FIGURE lines
[[goal]]
figure = "bench_hit_block_interval"
max = 1

[[goal]]
figure = "bench_taken_block_interval"
max = 2

[[goal]]
figure = "bench_probe_interval"
max = 1

[[goal]]
figure = "bench_l2_resume_cycles"
max = 6
