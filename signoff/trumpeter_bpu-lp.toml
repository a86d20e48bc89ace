# Release 1.5: the macros' clocks gated by their chip enables, a new
# implementation of release 1.4.1's function with spare cells in each
# outline, on the die, pins and M9 straps of the outline's 1.3 layout, at the
# 1.0 GHz grade
include = ["signoff/trumpeter_bpu-lp-$outline.limits.toml", "signoff/trumpeter_bpu-$outline.power.toml"]
name = "trumpeter_bpu-lp-$outline"
design = "lp/design.json"
patience = 3

[vars]
outline = "base"

[files]
synth = "build/lp/synth/trumpeter_bpu.v"
def = "build/lp-$outline/final.def"
gds = "build/lp-$outline/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/1ghz/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/1ghz/shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["build/lp/src/tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["build/lp/src/tb/models/fakeram_256x128.sv"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after global placement"

# Reserved and unused bits of the training record, as the interface
# specification's training record gives them
[[allow]]
what = "unread_input"
names = ["be_train_data[127]", "be_train_data[126]", "be_train_data[125]", "be_train_data[124]",
         "be_train_data[123]", "be_train_data[122]", "be_train_data[121]", "be_train_data[120]",
         "be_train_data[119]", "be_train_data[118]", "be_train_data[117]", "be_train_data[116]",
         "be_train_data[115]", "be_train_data[114]"]
reason = "bits [127:114] of the training record are reserved, zero and not read"

[[allow]]
what = "unread_input"
names = ["be_train_data[109]"]
reason = "history bit 13 of the training record: the counter index uses history[12:0] alone"

[[allow]]
what = "unread_input"
names = ["be_train_data[45]", "be_train_data[44]", "be_train_data[43]", "be_train_data[42]",
         "be_train_data[41]", "be_train_data[40]", "be_train_data[39]", "be_train_data[38]",
         "be_train_data[37]", "be_train_data[36]", "be_train_data[35]", "be_train_data[34]",
         "be_train_data[33]", "be_train_data[32]", "be_train_data[31]", "be_train_data[30]",
         "be_train_data[29]", "be_train_data[28]", "be_train_data[27]", "be_train_data[26]"]
reason = "pc bits [47:28]: the L1 and L2 BTBs index and tag with address bits [27:2] alone"

[[allow]]
what = "unread_input"
names = ["be_train_data[91]", "be_train_data[90]", "be_train_data[89]"]
reason = "target bits [47:45]: BTB entries store the target's bits [44:2]"

# Configuration crossing between the ring and the core domain
[[crossing]]
scheme = "synchroniser"
from = ["u_config_sync.ring_request", "u_config_sync.core_ack", "u_ring_reset.stage2"]
reason = "request and acknowledge toggles of the configuration handshake, and the ring domain's synchronized reset into the core domain, each through a two-flop bpu_sync"

[[crossing]]
scheme = "qualified"
from = ["u_config_sync.config_hold"]
to = ["u_config_sync.cfg"]
reason = "config_hold loads only at the ring_clk edge that toggles the request, from logic that no asynchronous reset reaches, and holds still until the acknowledge returns; cfg loads it only on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_config_sync.status_hold"]
to = ["u_config_sync.status_copy"]
reason = "status_hold holds still from the core acknowledge until the next request, and stops following the counters within three clk cycles of a ring reset's end; status_copy loads it on the synchronized acknowledge, and once at the second ring_clk edge after a ring reset, two ring_clk cycles after the reset's end"

# Resets. Functional mode holds scan_mode low, so each raw reset reaches only
# its own two-flop synchronizer. Test mode hands the pins to the reset trees
# past the synchronizers; shift timing bounds that path, and it is no crossing
# of the functional design.
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.stage1", "u_core_reset.stage2"]
modes = ["func"]
reason = "core reset, asserted at any time and released through bpu_reset_sync on clk; the assertion reaches only flops that the reset clears and clock gates that it holds open"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_ring_reset.stage1", "u_ring_reset.stage2"]
modes = ["func"]
reason = "ring reset, asserted at any time and released through bpu_reset_sync on ring_clk; the assertion reaches only flops that the reset clears, among them the registered copies that select the reset values and hold the handshake"

# The kept abstract: ports, pins and their order, and the die of the
# outline's 1.3 layout (the project's kept-abstract check adds the M9 straps)
[frozen]
start = "build/spares-$outline/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "release 1.5 is a new stepping that drops into the chip's floorplan in place of the outline's 1.3 layout"
