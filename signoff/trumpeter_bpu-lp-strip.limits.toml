# Trumpeter-BPU release 1.5, strip outline: the power-recovered stepping, a new
# implementation of the release 1.4.1 function in the kept strip outline, held
# to the 1.0 GHz grade's limits
include = "signoff/trumpeter_bpu-1ghz.limits.toml"

# Die of the strip outline, as for 1.1 to 1.4.1: 270.86 x 152.82 um
[[goal]]
figure = "die_area_um2"
max = 41400

# Power at the workload, at least 10% below release 1.4.1 in either outline
# (87.1 mW base, 87.6 mW strip)
[[goal]]
figure = "power_mw"
max = 78.0

# The workload measured as a whole, with its cycle count recorded
[[goal]]
figure = "bench_cycles"

[[goal]]
figure = "workload_ns"
min = 38900
