# Trumpeter-BPU release 1.4, base outline: late change 2 made in the metal
# layers of the release 1.3 layout, held to the 1.0 GHz grade's limits and
# the kept base outline
include = "signoff/trumpeter_bpu-1ghz.limits.toml"

# Die of the base outline, as for 1.1 to 1.3: 270.86 x 170.91 um
[[goal]]
figure = "die_area_um2"
max = 46300
