# Removal slack of the reset releases in one corner's timing-model session

set platform $::env(PLATFORM_DIR)
set top $::env(DESIGN)
set corner $::env(CORNER)
set ::clock_tree_built 1

# One corner a session, as the timing models are written
define_corners $corner
set tag [string toupper $corner]
foreach group {SEQ INVBUF SIMPLE AO OA} {
  read_liberty -corner $corner [glob $platform/lib/NLDM/asap7sc7p5t_${group}_LVT_${tag}_nldm_*.lib*]
}
foreach group {INVBUF SIMPLE AO OA} {
  read_liberty -corner $corner [glob $platform/lib/NLDM/asap7sc7p5t_${group}_SLVT_${tag}_nldm_*.lib*]
}
read_liberty -corner $corner $platform/lib/NLDM/fakeram_256x64.lib
read_liberty -corner $corner $platform/lib/NLDM/fakeram_256x128.lib

read_db $::env(START)
read_spef $::env(VIEWS)/${top}_$corner.spef
read_sdc $::env(SDC)
# The clear-to-output arcs stay off, as in the model sessions, so that only
# the release is timed and not the asynchronous assertion
set ::sta_preset_clear_arcs_enabled 0

# Worst removal slack from each reset pin
foreach port {rst_n ring_rst_n} {
  set worst {}
  foreach path [find_timing_paths -from [get_ports $port] -path_delay min -group_path_count 1] {
    set slack [sta::time_sta_ui [$path slack]]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  if {$worst eq ""} {
    puts "reset_removal: no min-delay path from $port at $corner"
    exit 1
  }
  puts [format "removal %s %s %.1f" $port $corner $worst]
}
