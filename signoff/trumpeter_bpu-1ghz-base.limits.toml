# Trumpeter-BPU 1.0 GHz grade, base outline: the grade's limits and the base
# outline, which the grade keeps, since the chip's floorplan holds the block's
# outline and pins
include = "signoff/trumpeter_bpu-1ghz.limits.toml"

# Die of the base outline, as for 0.9 GHz: 270.86 x 170.91 um
[[goal]]
figure = "die_area_um2"
max = 46300
