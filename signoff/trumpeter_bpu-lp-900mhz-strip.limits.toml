# Trumpeter-BPU release 1.5, strip outline, for the 0.9 GHz part: the same layout
# as trumpeter_bpu-lp-strip, held to the 0.9 GHz limits
include = "signoff/trumpeter_bpu.limits.toml"

# Die of the strip outline, as for 1.0 to 1.4.1: 270.86 x 152.82 um
[[goal]]
figure = "die_area_um2"
max = 41400

# Power at the workload, at least 10% below release 1.4.1 in either outline
# (78.6 mW base, 79.0 mW strip)
[[goal]]
figure = "power_mw"
max = 70.5

# The workload measured as a whole, with its cycle count recorded
[[goal]]
figure = "bench_cycles"

[[goal]]
figure = "workload_ns"
min = 43100
