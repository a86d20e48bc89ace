# Leakage of every instance of a routed layout at one corner, into a table

set start $::env(START)
source flow/setup.tcl

set corner $::env(CORNER)
set scene [sta::find_scene $corner]
if {$scene eq "NULL" || $scene eq ""} {
  puts "power_leakage: no corner $corner"
  exit 1
}

set table [open $::env(LEAKAGE) w]
puts $table "instance\tcell\tleakage_w"
set count 0
set total 0.0
foreach inst [sta::network_leaf_instances] {
  set leakage [lindex [sta::instance_power $inst $scene] 2]
  puts $table "[string map {\\ {}} [get_full_name $inst]]\t[get_property $inst ref_name]\t$leakage"
  incr count
  set total [expr {$total + $leakage}]
}
close $table

puts [format "power_leakage: %d instances at %s, %.4f mW" $count $corner [expr {$total * 1e3}]]
