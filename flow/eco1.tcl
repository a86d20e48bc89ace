# Late change 1 on a routed 1.0 layout: the netlist edits that flow/eco_patch.py
# wrote, placed in free sites with every start cell fixed, new flops in the scan
# chains and on clock leaves, incremental routing, then timing at every corner
# and repair of the ends that miss, fill and the lists for the frozen check.

set start $::env(START)
set ::clock_tree_built 1
source flow/setup.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set results $::env(RESULTS)
set_routing_layers -signal M2-M7 -clock M4-M7
unset_dont_use {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}

# Start cells
# Every placed cell is locked, so that legalization moves only new ones.
set start_cells [dict create]
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

proc lock_start_cells {} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked [$inst getName]
    }
  }
  return $locked
}

# By name, since the edit removes some of them
proc unlock {locked} {
  foreach name $locked {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst ne "NULL"} {
      $inst setPlacementStatus PLACED
    }
  }
}

remove_fillers
set locked [lock_start_cells]
global_route -start_incremental

# Netlist edits
set touched_nets [dict create]
set new_cells {}

proc touch {net} {
  if {$net ne "NULL"} {
    dict set ::touched_nets [$net getName] $net
  }
}

proc find_net {name} {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
  }
  return $net
}

proc eco_flop {name master output} {
  set block [ord::get_db_block]
  set flop [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  [$flop findITerm QN] connect [find_net $output]
  [$flop findITerm SE] connect [[$block findBTerm scan_en] getNet]
  touch [[$flop findITerm QN] getNet]
  lappend ::new_cells $flop
  lappend ::new_flops $flop
}

proc eco_cell {name master output output_pin inputs} {
  set block [ord::get_db_block]
  set cell [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  [$cell findITerm $output_pin] connect [find_net $output]
  touch [find_net $output]
  foreach {pin net} $inputs {
    [$cell findITerm $pin] connect [find_net $net]
    touch [find_net $net]
  }
  lappend ::new_cells $cell
}

proc eco_connect {name pin net} {
  set iterm [[[ord::get_db_block] findInst $name] findITerm $pin]
  touch [$iterm getNet]
  $iterm disconnect
  $iterm connect [find_net $net]
  touch [find_net $net]
}

proc eco_remove {name} {
  set inst [[ord::get_db_block] findInst $name]
  foreach iterm [$inst getITerms] {
    touch [$iterm getNet]
  }
  odb::dbInst_destroy $inst
}

set new_flops {}
source $::env(PATCH)

# Placement of the new cells
# Each new cell starts at the middle of the placed cells on its signal nets,
# three passes over the list, so that a chain of new cells follows both ends.
# Clock and supply nets and nets of more than 40 pins are left out.
proc neighbours_middle {inst} {
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 40} continue
    if {[string match clknet* [$net getName]] || [$net getName] in {clk ring_clk}} continue
    foreach other [$net getITerms] {
      set cell [$other getInst]
      if {$cell ne $inst && [$cell getPlacementStatus] ne "NONE"} {
        lassign [$cell getLocation] x y
        lappend xs $x
        lappend ys $y
      }
    }
  }
  if {![llength $xs]} {
    return {}
  }
  return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}

for {set pass 0} {$pass < 3} {incr pass} {
  foreach cell $new_cells {
    set place [neighbours_middle $cell]
    if {$place eq ""} {
      error "eco1: [$cell getName] has no placed neighbour"
    }
    $cell setLocation {*}$place
    $cell setPlacementStatus PLACED
  }
}

# Scan chains
# The chains are traced from the scan inputs through the flops' SI pins and
# any buffers and inverters on the way. A new flop goes in after the nearest chain flop of
# its own clock, ahead of that flop's successor, so the chain keeps its ends.
source flow/scan.tcl

# The next flop of a chain: the SI pin that a flop's output reaches through
# buffers and inverters alone (repair puts inverter pairs on some chains).
# Every output feeds one SI at most, so the search is exact.
proc successor {net} {
  set nets [list $net]
  set seen [dict create]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI"} {
        return [list [$iterm getInst] $iterm $net]
      }
    }
    foreach iterm [$net getITerms] {
      set master [[[$iterm getInst] getMaster] getName]
      if {[$iterm isInputSignal] && [regexp {^(BUF|HB|INV)} $master]} {
        set output [[$iterm getInst] findITerm Y]
        if {[$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return {}
}

set chain_of [dict create]
set chain_lengths {}
for {set chain 0} {$chain < 20} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  set first ""
  set last ""
  while {[llength [set step [successor $net]]]} {
    set flop [lindex $step 0]
    dict set chain_of [$flop getName] $chain
    if {$first eq ""} {
      set first [$flop getName]
    }
    set last [$flop getName]
    incr length
    set net [[$flop findITerm QN] getNet]
  }
  lappend chain_lengths [list $chain $length $first $last]
}

foreach flop $new_flops {
  set domain [clock_source [$flop findITerm CLK]]
  lassign [$flop getLocation] x y
  set best ""
  set best_distance ""
  dict for {name chain} $chain_of {
    set other [$block findInst $name]
    if {$other eq $flop || [clock_source [$other findITerm CLK]] ne $domain} continue
    if {$name eq [lindex $chain_lengths $chain 3]} continue
    lassign [$other getLocation] ox oy
    set distance [expr {abs($ox - $x) + abs($oy - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $other
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "eco1: no chain flop of [$flop getName]'s clock"
  }

  lassign [successor [[$best findITerm QN] getNet]] next next_si net
  touch $net
  touch [[$flop findITerm QN] getNet]
  $next_si disconnect
  $next_si connect [[$flop findITerm QN] getNet]
  [$flop findITerm SI] connect $net
  set chain [dict get $chain_of [$best getName]]
  lset chain_lengths $chain 1 [expr {[lindex $chain_lengths $chain 1] + 1}]
  dict set chain_of [$flop getName] $chain
  puts "eco1: [$flop getName] in chain $chain after [$best getName]"
}

set chain_file [open $results/scan_chains.txt w]
foreach entry $chain_lengths {
  puts $chain_file $entry
}
close $chain_file

# Legal places for the new cells, then wires of every touched net again
detailed_placement

# Clock leaves
# The patch hangs a new flop on a leaf near its neighbours' middle. Once the
# flop has its legal place, it moves to the leaf of the same clock net (never
# one behind a clock gate) whose buffer is nearest, one new flop a leaf, so
# that no leaf gets a long branch or several new loads.
set leaves {}
foreach net [$block getNets] {
  if {![string match clknet_leaf_* [$net getName]]} continue
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend leaves [list $net [$iterm getInst]]
    }
  }
}
set taken [dict create]
foreach flop $new_flops {
  set clock [$flop findITerm CLK]
  regexp {^clknet_leaf_[0-9]+_(.*)$} [[$clock getNet] getName] -> root
  lassign [$flop getLocation] x y
  set best ""
  set best_distance ""
  foreach leaf $leaves {
    lassign $leaf net driver
    if {[dict exists $taken [$net getName]]} continue
    if {![regexp {^clknet_leaf_[0-9]+_(.*)$} [$net getName] -> leaf_root] || $leaf_root ne $root} continue
    lassign [$driver getLocation] dx dy
    set distance [expr {abs($dx - $x) + abs($dy - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "eco1: no free clock leaf of $root for [$flop getName]"
  }
  dict set taken [$best getName] 1
  touch [$clock getNet]
  $clock disconnect
  $clock connect $best
  touch $best
  puts "eco1: [$flop getName] on [$best getName], [expr {$best_distance / 1000.0}] um from its buffer"
}

unlock $locked
foreach cell $new_cells {
  foreach iterm [$cell getITerms] {
    touch [$iterm getNet]
  }
}
dict for {name net} $touched_nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco1: [llength $new_cells] new cells, [dict size $touched_nets] nets rerouted"
global_connect
global_route -end_incremental
detailed_route -output_drc $results/eco1_drc.rpt

# Timing at every corner on extracted wires, in both modes
proc read_extraction {name} {
  global platform corners results
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $results/$name.spef
  foreach corner $corners {
    read_spef -corner $corner $results/$name.spef
  }
}

read_extraction eco1_routed
set report $results/eco1_routed_timing.txt
report_worst_slack -max -digits 1 > $report
report_worst_slack -min -digits 1 >> $report
report_checks -path_delay max -scenes ss -digits 1 -fields {fanout capacitance slew} >> $report
report_checks -path_delay min -scenes ff -digits 1 -fields {fanout capacitance slew} >> $report

# Repair round
# Setup and hold of the whole design in both modes; hold pads only the ends
# that miss its margin, as in the 1.0 flow's last round.
set locked [lock_start_cells]
global_route -start_incremental
repair_timing -setup -setup_margin 0
repair_timing -hold -hold_margin 10 {*}$hold_options
read_constraints $constraints_dir/shift.sdc shift
repair_timing -setup -setup_margin 0
repair_timing -hold -hold_margin 10 {*}$hold_options
detailed_placement
unlock $locked
global_route -end_incremental
detailed_route -output_drc $results/eco1_drc.rpt

# Fill, as the 1.0 flow places it
set fill {}
foreach vt {L SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill ${cell}_ASAP7_75t_$vt
  }
}
filler_placement $fill
global_connect
check_placement

# Cells that differ from the start, for the frozen check. Fill is left out:
# the check names what it counts, and fill is placed again around new cells.
set reasons [dict create]
set file [open $::env(PATCH_REASONS)]
foreach line [split [string trim [read $file]] \n] {
  lassign [split $line \t] name reason
  dict set reasons $name $reason
}
close $file

# Start cells that the kept items count: removed ones (placement), resized
# ones and the new flops (clock tree). Added logic and repair buffers change
# no kept item, so they are listed in comments only.
set except {}
set added {}
set counts [dict create added 0 removed 0 resized 0 moved 0]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[string match FILLER_* $name]} continue
  if {![dict exists $start_cells $name]} {
    set reason "added by timing repair"
    if {[dict exists $reasons $name]} {
      set reason [dict get $reasons $name]
    }
    if {[string match SDFH* $master]} {
      lappend except [list $name "added $master, $reason"]
    } else {
      lappend added [list $name "$master, $reason"]
    }
    dict incr counts added
  } else {
    lassign [dict get $start_cells $name] start_master start_location
    if {$start_master ne $master} {
      lappend except [list $name "resized by timing repair, $start_master to $master"]
      dict incr counts resized
    }
    if {$start_location ne [$inst getLocation]} {
      dict incr counts moved
      puts "eco1: start cell $name moved"
    }
  }
}
dict for {name entry} $start_cells {
  if {[string match FILLER_* $name] || [$block findInst $name] ne "NULL"} continue
  set reason "removed"
  if {[dict exists $reasons $name]} {
    set reason "removed, [dict get $reasons $name]"
  }
  lappend except [list $name "[lindex $entry 0] $reason"]
  dict incr counts removed
}

set file [open $results/frozen_except.toml w]
puts $file "# Written by flow/eco1.tcl: the cells that late change 1 adds, removes or"
puts $file "# resizes on this outline, each with its reason. Fill is placed again"
puts $file "# around the new cells and is not listed."
puts $file "#"
puts $file "# [dict get $counts added] added, [dict get $counts removed] removed, [dict get $counts resized] resized"
puts $file "#"
puts $file "# Added cells that no kept item counts:"
foreach entry [lsort -index 0 $added] {
  puts $file "#   [lindex $entry 0]: [lindex $entry 1]"
}
puts $file "\n\[frozen\]"
puts $file "except = \["
foreach entry [lsort -index 0 $except] {
  lassign $entry name reason
  puts $file "  \"[string map {\\ \\\\} $name]\",  # $reason"
}
puts $file "\]"
close $file
puts "eco1: [dict get $counts added] cells added, [dict get $counts removed] removed, [dict get $counts resized] resized, [dict get $counts moved] start cells moved, [dict size $touched_nets] nets rerouted by the edit"

write_db $results/eco1.odb
write_def $results/eco1.def
write_verilog $results/eco1.v
