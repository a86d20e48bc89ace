rtl/bpu_pkg.sv
rtl/bpu_sync.sv
rtl/bpu_reset_sync.sv
rtl/bpu_clock_gate.sv
rtl/bpu_sram_256x64.sv
rtl/bpu_sram_256x128.sv
rtl/bpu_way.sv
rtl/bpu_history.sv
rtl/bpu_ras.sv
rtl/bpu_lookup.sv
rtl/bpu_l2_lookup.sv
rtl/bpu_fill.sv
rtl/bpu_update.sv
rtl/bpu_sram_arbiter.sv
rtl/bpu_ftq.sv
rtl/bpu_pf_filter.sv
rtl/bpu_scanner.sv
rtl/bpu_ring_node.sv
rtl/bpu_config_sync.sv
rtl/trumpeter_bpu.sv
tb/models/fakeram_256x64.sv
tb/models/fakeram_256x128.sv
tb/models/ICGx1_ASAP7_75t_L.sv
tb/models/INVx1_ASAP7_75t_L.sv
tb/models/AO22x1_ASAP7_75t_L.sv
tests/reset_x/reset_x_tb.sv
