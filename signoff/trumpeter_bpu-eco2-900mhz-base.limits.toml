# Trumpeter-BPU release 1.4, base outline, for the 0.9 GHz part: the same
# layout as trumpeter_bpu-eco2-base, held to the 0.9 GHz limits and the kept
# base outline
include = "signoff/trumpeter_bpu.limits.toml"

# Die of the base outline, as for 1.0 to 1.3: 270.86 x 170.91 um
[[goal]]
figure = "die_area_um2"
max = 46300
