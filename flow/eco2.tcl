# Late change 2 on the 1.3 database: the spare connections that
# flow/eco2_patch.py wrote, the wires of every net they touch taken off, and
# the counts of cells and places checked unchanged. Routing of those nets is
# done apart (flow/eco2_route.tcl), with every other wire held.

set start $::env(START)
set ::clock_tree_built 1
source flow/setup.tcl

set block [ord::get_db_block]
set results $::env(RESULTS)

# Cells and places before the edit
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

source $::env(PATCH)

# Wires of the nets that lose a pin; those that only gain one keep theirs
set file [open $::env(CHANGED)]
set changed [split [string trim [read $file]] "\n"]
close $file
set file [open $::env(UNWIRED)]
set unwire [split [string trim [read $file]] "\n"]
close $file
set unwired 0
foreach name $changed {
  if {$name ni $unwire} continue
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "eco2: changed net $name is missing"
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr unwired
  }
}

# No cell added, removed, resized, moved or turned
set cells_after [dict create]
foreach inst [$block getInsts] {
  dict set cells_after [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
if {[dict size $cells_after] != [dict size $cells_before]} {
  error "eco2: [dict size $cells_before] cells before the edit, [dict size $cells_after] after"
}
dict for {name before} $cells_before {
  if {![dict exists $cells_after $name] || [dict get $cells_after $name] ne $before} {
    error "eco2: cell $name changed"
  }
}
puts "eco2: [llength $changed] nets touched, $unwired wires taken off; [dict size $cells_after] cells unchanged"

# Cells and nets kept dont_touch, which a DEF does not carry
set file [open $results/dont_touch.txt w]
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} {
    puts $file "cell [$inst getName]"
  }
}
foreach net [$block getNets] {
  if {[$net isDoNotTouch]} {
    puts $file "net [$net getName]"
  }
}
close $file

write_db $results/eco2_edit.odb
write_def $results/eco2_edit.def
write_verilog $results/eco2.v
