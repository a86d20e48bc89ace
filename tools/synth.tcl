# Synthesis of trumpeter_bpu at the slow corner, for gatesyn
# Words: top, output folder and, to override the RTL's, FTQ_DEPTH; RTL_FILES and
# PLATFORM_DIR come from make.

lassign $argv top out ftq_depth
set lib_dir $env(PLATFORM_DIR)/lib/NLDM
set lef_dir $env(PLATFORM_DIR)/lef

set_thread_count $env(THREADS)

# Libraries: LVT first, so flops come from LVT; SLVT logic for late paths only
foreach group {SEQ INVBUF SIMPLE AO OA} {
  read_liberty [glob $lib_dir/asap7sc7p5t_${group}_LVT_SS_nldm_*.lib*]
}
foreach group {INVBUF SIMPLE AO OA} {
  read_liberty [glob $lib_dir/asap7sc7p5t_${group}_SLVT_SS_nldm_*.lib*]
}
read_liberty $lib_dir/fakeram_256x64.lib
read_liberty $lib_dir/fakeram_256x128.lib
read_lef $lef_dir/asap7_tech_1x_201209.lef
read_lef $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef

# Cells kept out: weak sizes, latches, falling-edge flops, scan flops (swapped
# in at placement), DFFHQx4, which has no scan twin, and clock gates other than
# those that the RTL places
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFL* DHL* DLL* SDF* ICG*}
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}

# Every register of the RTL keeps its flop and its polarity, for the scan
# chains and for the register-by-register proofs
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set parameters {}
if {$ftq_depth ne ""} {
  lappend parameters -parameter FTQ_DEPTH=$ftq_depth
}
read_rtl -top $top {*}$parameters {*}$env(RTL_FILES)
# The functional constraints: constraints/ at 0.9 GHz, another folder for a
# speed grade (CONSTRAINTS)
set constraints_dir constraints
if {[info exists env(CONSTRAINTS)]} {
  set constraints_dir $env(CONSTRAINTS)
}
read_sdc -read_dir /opt/signoff $constraints_dir/func.sdc

synthesize -stages $out/stages
write_netlist $out/$top.v

report_results > $out/results.txt
report_cell_usage -flat > $out/cells.txt
report_checks -path_count 20 > $out/paths.txt
