# Timing of a routed layout under another set of constraints, every corner in
# one mode: every failing end with its start point and slack, one line each.
# A session times one mode, since a second mode read later gets no corners.
# START: the database; CONSTRAINTS: folder of func.sdc and shift.sdc; MODE;
# RESULTS: folder of the output survey_MODE.txt

set start $::env(START)
set ::clock_tree_built 1
set ::env(REPORT_TYPICAL) 1
set ::env(SDC) $::env(CONSTRAINTS)/func.sdc
source flow/setup.tcl

set results $::env(RESULTS)
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
set mode $::env(MODE)
set spef $results/survey_$mode.spef
write_spef $spef
foreach corner $corners {
  read_spef -corner $corner $spef
}

read_constraints $::env(CONSTRAINTS)/$mode.sdc $mode
set out [open $results/survey_$mode.txt w]
foreach corner $corners {
  foreach delay {max min} {
    set ends [find_timing_paths -path_delay $delay -scenes $corner -group_path_count 100000 \
      -endpoint_path_count 1 -slack_max 0 -sort_by_slack]
    puts $out "# $mode $corner $delay: [llength $ends] failing ends"
    foreach end $ends {
      set from [get_full_name [get_property $end startpoint]]
      set to [get_full_name [get_property $end endpoint]]
      puts $out [format "%s %s %s %.1f %s %s" $mode $corner $delay \
        [expr {[get_property $end slack]}] $from $to]
    }
  }
}
close $out
