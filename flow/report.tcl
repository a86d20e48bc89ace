# Timing of the final layout in one mode, on extracted wires, at every corner

set start $::env(START)
set ::clock_tree_built 1
set ::env(REPORT_TYPICAL) 1
source flow/setup.tcl

set results $::env(RESULTS)
set mode $::env(MODE)
read_constraints $constraints_dir/$mode.sdc $mode

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
set spef $results/final.spef
write_spef $spef
foreach corner $corners {
  read_spef -corner $corner $spef
}

set summary $results/final_timing_$mode.txt
report_worst_slack -max -digits 1 > $summary
report_tns -max -digits 1 >> $summary
report_worst_slack -min -digits 1 >> $summary
report_tns -min -digits 1 >> $summary
foreach corner $corners {
  foreach delay {max min} {
    report_checks -path_delay $delay -scenes $corner -format slack_only -digits 1 > $results/slack.tmp
    set file [open $results/slack.tmp]
    set text [read $file]
    close $file
    set file [open $summary a]
    puts $file "$corner $delay: [string trim $text]"
    close $file
  }
}
file delete $results/slack.tmp

report_checks -path_delay max -scenes ss -group_path_count 5 -digits 1 -fields {fanout capacitance slew} \
  > $results/final_worst_$mode.txt
report_checks -path_delay min -scenes ff -group_path_count 5 -digits 1 -fields {fanout capacitance slew} \
  >> $results/final_worst_$mode.txt
report_clock_skew -digits 1 >> $results/final_worst_$mode.txt
