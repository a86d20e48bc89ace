# Hand-off views of the routed layout, one part a session

set platform $::env(PLATFORM_DIR)
set top $::env(DESIGN)
set views $::env(VIEWS)
set part $::env(VIEW)
set ::clock_tree_built 1

# One corner a session
# With several corners loaded, the fast timing view gets the slow corner's
# clock-to-output, so each corner's view is written alone. The mode parts load
# the slow corner, for the library cells that their constraints name.
if {$part in {ss tt ff}} {
  set corner $part
} else {
  set corner ss
}
define_corners $corner
set tag [string toupper $corner]
foreach group {SEQ INVBUF SIMPLE AO OA} {
  read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_LVT_${tag}_nldm_*.lib*]
}
foreach group {INVBUF SIMPLE AO OA} {
  read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_SLVT_${tag}_nldm_*.lib*]
}
read_liberty $platform/lib/NLDM/fakeram_256x64.lib
read_liberty $platform/lib/NLDM/fakeram_256x128.lib

read_db $::env(START)

# Parasitics and timing model of one corner
# The platform's rules hold one set of wire values, so every corner's file is
# the same extraction. The model is written from constraints without the
# input driving cells, which would otherwise be counted into every arc.
if {$part eq $corner} {
  set spef $views/${top}_$corner.spef
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $spef
  read_spef $spef
  read_sdc $::env(SDC)
  write_timing_model -corner $corner -library_name ${top}_$corner $views/${top}_$corner.lib
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
} else {
  # Constraints of one mode, as the timer reads them
  # Port budgets count from the mean clock arrival, so the extracted wires are
  # read first.
  read_spef $views/${top}_ss.spef
  read_sdc constraints/$part.sdc
  write_sdc -digits 4 $views/${top}_$part.sdc
}

# Abstract
if {$part eq "func"} {
  write_abstract_lef $views/$top.lef
}
