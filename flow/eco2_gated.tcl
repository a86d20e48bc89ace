# Setup slack at the slow corner of the worst path through one net, on a
# routed layout with its extracted parasitics (the gated-hit path of late
# change 2: the cut in 1.3, the gated drop in 1.4)

set start $::env(START)
set ::clock_tree_built 1
source flow/setup.tcl

foreach corner $corners {
  read_spef -corner $corner $::env(SPEF)
}
set net [get_nets $::env(THROUGH)]
set paths [find_timing_paths -through $net -path_delay max -scenes ss]
if {![llength $paths]} {
  error "eco2_gated: no path through $::env(THROUGH)"
}
report_checks -through $net -path_delay max -scenes ss -digits 1 -fields {fanout capacitance}
