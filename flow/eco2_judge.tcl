# Pre-route judgement of a late change 2 patch: each touched net's length
# between its pins and the worst setup path through it at SS, with the
# touched nets estimated from placement and every other net as extracted

set start $::env(START)
set ::clock_tree_built 1
source flow/setup.tcl

set block [ord::get_db_block]
set results $::env(RESULTS)
set file [open $::env(CHANGED)]
set touched [split [string trim [read $file]] "\n"]
close $file

# Parasitics
estimate_parasitics -placement
set skip [dict create]
foreach name $touched {
  dict set skip $name 1
}
set kept_spef $results/[file rootname [file tail $start]]_kept.spef
set source [open $::env(SPEF)]
set sink [open $kept_spef w]
set names [dict create]
set dropped 0
set copying 1
set in_map 0
while {[gets $source line] >= 0} {
  if {$line eq "*NAME_MAP"} {
    set in_map 1
  } elseif {$in_map && [regexp {^\*(\d+) (\S+)$} $line -> index name]} {
    dict set names *$index [string map {\\ {}} $name]
  } elseif {[regexp {^\*D_NET (\S+) } $line -> key]} {
    set in_map 0
    set name [expr {[dict exists $names $key] ? [dict get $names $key] : [string map {\\ {}} $key]}]
    set copying [expr {![dict exists $skip $name]}]
    if {!$copying} {
      incr dropped
    }
  }
  if {$copying} {
    puts $sink $line
  }
  if {!$copying && [string match {\*END*} $line]} {
    set copying 1
  }
}
close $source
close $sink
read_spef $kept_spef
puts "judge: [llength $touched] touched nets estimated from placement, $dropped of them taken out of the extraction"

# Length and worst path of each touched net
foreach name $touched {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    puts "judge: $name absent"
    continue
  }
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      set box [[$iterm getInst] getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    lappend xs $x
    lappend ys $y
  }
  foreach bterm [$net getBTerms] {
    lassign [$bterm getFirstPinLocation] found x y
    lappend xs $x
    lappend ys $y
  }
  set units [$block getDbUnitsPerMicron]
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set length [expr {([lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]) / double($units)}]
  set paths [find_timing_paths -through [get_nets $name] -path_delay max -scenes ss]
  if {![llength $paths]} {
    puts [format "judge: %s pins %d length %.1f um unconstrained" $name [llength $xs] $length]
    continue
  }
  set path [lindex $paths 0]
  set slack [get_property $path slack]
  set from [get_full_name [get_property $path startpoint]]
  set to [get_full_name [get_property $path endpoint]]
  puts [format "judge: %s pins %d length %.1f um slack %.1f ps from %s to %s" \
    $name [llength $xs] $length $slack $from $to]
}
