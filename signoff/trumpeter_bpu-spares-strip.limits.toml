# Trumpeter-BPU release 1.3, strip outline: the 1.0 GHz grade's layout with
# spare cells, held to the grade's limits and the kept strip outline
include = "signoff/trumpeter_bpu-1ghz.limits.toml"

# Die of the strip outline, as for 1.1 and 1.2: 270.86 x 152.82 um
[[goal]]
figure = "die_area_um2"
max = 41400
