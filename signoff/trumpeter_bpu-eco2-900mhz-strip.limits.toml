# Trumpeter-BPU release 1.4, strip outline, for the 0.9 GHz part: the same
# layout as trumpeter_bpu-eco2-strip, held to the 0.9 GHz limits and the kept
# strip outline
include = "signoff/trumpeter_bpu.limits.toml"

# Die of the strip outline, as for 1.0 to 1.3: 270.86 x 152.82 um
[[goal]]
figure = "die_area_um2"
max = 41400
