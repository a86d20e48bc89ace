# Trumpeter-BPU strip outline: the shared limits and the outline of the frozen netlist
include = "signoff/trumpeter_bpu.limits.toml"

# Die of the strip outline: the base width at 56% starting utilization of the
# frozen netlist, with the 2.16 um margin; 270.86 x 152.82 um
[[goal]]
figure = "die_area_um2"
max = 41400
