# Trumpeter-BPU base outline: the shared limits and the outline of the frozen netlist
include = "signoff/trumpeter_bpu.limits.toml"

# Die of the base outline: 1.6:1 at 50% starting utilization of the frozen
# netlist (22,173 um2 of scan-inserted cells and macros), with the 2.16 um
# margin; 270.86 x 170.91 um
[[goal]]
figure = "die_area_um2"
max = 46300
