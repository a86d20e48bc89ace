# Scan insertion and placement of trumpeter_bpu

set start $::env(START)
source flow/setup.tcl
source flow/scan.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set results $::env(RESULTS)

# Scan flops
# Every DFFHQN becomes the SDFH of the same drive, which has the same clock,
# data and inverted output and adds SE and SI. Names stay, so that the proofs
# pair registers. The reset synchronizers' flops have asynchronous pins and no
# scan twin, so they stay as they are and out of the chains.
set scan_enable [[$block findBTerm scan_en] getNet]
set scan_flops {}
foreach inst [$block getInsts] {
  if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(.+)$} [[$inst getMaster] getName] -> drive vt]} continue
  set name [$inst getName]
  set nets [lmap pin {CLK D QN} { [$inst findITerm $pin] getNet }]
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] $name]
  foreach pin {CLK D QN} net $nets {
    if {$net ne "NULL"} {
      [$flop findITerm $pin] connect $net
    }
  }
  [$flop findITerm SE] connect $scan_enable
  lappend scan_flops $flop
}
puts "place: [llength $scan_flops] scan flops"

# Global placement
set_routing_layers -signal M2-M7 -clock M4-M7
global_placement -timing_driven -density 0.60

# Spare cells, where the level's settings name a spare stage: its flops join
# the scan flops that the chains take
if {$spare_stage ne ""} {
  source $spare_stage
  lappend scan_flops {*}$spare_flops
}

# Scan chains
# Chains are stitched by location: the core domain's flops in 19 stripes of
# equal count from west to east, the ring domain's in chain 19. Each stripe
# runs south along its west half and back north along its east half, so it
# starts and ends near the scan pins on the north edge.

proc serpentine {flops} {
  set by_x [lsort -integer -index 1 [lmap flop $flops { list $flop [lindex [$flop getLocation] 0] [lindex [$flop getLocation] 1] }]]
  set half [expr {[llength $by_x] / 2}]
  set west [lsort -integer -decreasing -index 2 [lrange $by_x 0 [expr {$half - 1}]]]
  set east [lsort -integer -index 2 [lrange $by_x $half end]]
  lmap entry [concat $west $east] { lindex $entry 0 }
}

set core_flops {}
set ring_flops {}
foreach flop $scan_flops {
  switch [clock_source [$flop findITerm CLK]] {
    clk { lappend core_flops $flop }
    ring_clk { lappend ring_flops $flop }
    default { error "place: [$flop getName] has no clock from clk or ring_clk" }
  }
}

set core_chains 19
set chain_limit 600
if {[llength $core_flops] > $core_chains * $chain_limit || [llength $ring_flops] > $chain_limit} {
  error "place: [llength $core_flops] core and [llength $ring_flops] ring flops exceed chains of $chain_limit"
}
set by_x [lmap entry [lsort -integer -index 1 [lmap flop $core_flops { list $flop [lindex [$flop getLocation] 0] }]] { lindex $entry 0 }]
set chains {}
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set first [expr {$chain * [llength $by_x] / $core_chains}]
  set last [expr {($chain + 1) * [llength $by_x] / $core_chains - 1}]
  lappend chains [serpentine [lrange $by_x $first $last]]
}
lappend chains [serpentine $ring_flops]

# Scan outputs are gated by scan_en, so they stay low in functional use. The
# constant that the RTL drives there goes.
set gate_master [$db findMaster AND2x2_ASAP7_75t_L]
set buffer_master [$db findMaster BUFx2_ASAP7_75t_L]
set chain_index 0
set chain_file [open $results/scan_chains.txt w]
foreach chain $chains {
  for {set last [expr {[llength $chain] - 1}]} {[first_stage [lindex $chain $last]]} {incr last -1} {}
  set chain [concat [lreplace $chain $last $last] [list [lindex $chain $last]]]

  set net [[$block findBTerm "scan_in\[$chain_index\]"] getNet]
  foreach flop $chain {
    [$flop findITerm SI] connect $net
    set net [[$flop findITerm QN] getNet]
  }

  set port_net [[$block findBTerm "scan_out\[$chain_index\]"] getNet]
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} {
      odb::dbInst_destroy [$iterm getInst]
    }
  }
  set gate [odb::dbInst_create $block $gate_master "scan_out_gate_$chain_index"]
  set gated_net [odb::dbNet_create $block "scan_out_gated_$chain_index"]
  [$gate findITerm A] connect $scan_enable
  [$gate findITerm B] connect $net
  [$gate findITerm Y] connect $gated_net
  $gate setLocation {*}[[lindex $chain end] getLocation]
  $gate setPlacementStatus PLACED

  # The port buffers below leave out outputs that case analysis holds
  # constant, as scan_en holds these, so each gets its buffer here.
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain_index"]
  [$buffer findITerm A] connect $gated_net
  [$buffer findITerm Y] connect $port_net
  $buffer setLocation {*}[[lindex $chain end] getLocation]
  $buffer setPlacementStatus PLACED

  puts "place: chain $chain_index holds [llength $chain] flops"
  puts $chain_file "$chain_index [llength $chain] [[lindex $chain 0] getName] [[lindex $chain end] getName]"
  incr chain_index
}
close $chain_file

# Constants whose port buffers went with the scan outputs
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} continue
  set used 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm getSigType] eq "SIGNAL" && $net ne "NULL" &&
        ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
      set used 1
    }
  }
  if {!$used} {
    odb::dbInst_destroy $inst
  }
}

# Port buffers
# Every switching port gets a buffer of its own, so that the neighbour's load
# and drive see one cell, not the logic behind it.
buffer_ports -inputs -outputs

# Electrical repair and legal placement
# scan_en is held by case analysis in this mode, so its tree needs -case_ports.
estimate_parasitics -placement
repair_design -case_ports
detailed_placement
check_placement

# Every supply pin on its net
global_connect
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      error "place: [$inst getName]/[[$iterm getMTerm] getName] has no supply net"
    }
  }
}

# Timing at the slow corner, with derates and uncertainty from the constraints
estimate_parasitics -placement
check_setup -unconstrained_endpoints -verbose > $results/unconstrained.txt
set unconstrained [string trim [read [set file [open $results/unconstrained.txt]]]]
close $file
if {$unconstrained ne ""} {
  error "place: unconstrained endpoints\n$unconstrained"
}

report_worst_slack -max -digits 1 > $results/place_timing.txt
report_tns -digits 1 >> $results/place_timing.txt
report_checks -path_delay max -group_path_count 20 -scenes ss -digits 1 -format end >> $results/place_timing.txt
report_checks -path_delay max -scenes ss -digits 1 -fields {fanout capacitance slew} > $results/place_worst.txt

# Predictor loop and L2 compare
# P1 runs from the loop's registers, which both feed the L1 macros and are fed
# by them (lookup address, history), into the macros. P2 runs from the macros'
# read data through the way compare and the next-address mux to the registers.
# The L2 compare starts at the flops that capture the L2 macros' read data.
set l1_macros [get_cells -filter "ref_name == fakeram_256x64" *]
set l1_inputs [get_pins -of_objects $l1_macros -filter "direction == input"]
set feeding [get_cells -of_objects [get_fanin -to $l1_inputs -startpoints_only -flat]]
set fed [get_cells -of_objects [get_fanout -from [get_pins -of_objects $l1_macros -filter "direction == output"] -endpoints_only -flat]]
set loop_registers [lmap cell $fed {
  if {[get_property $cell ref_name] eq "fakeram_256x64" || $cell ni $feeding} continue
  set cell
}]
set l2_macros [get_cells -filter "ref_name == fakeram_256x128" *]
set l2_capture [get_cells -of_objects [get_fanout -from [get_pins -of_objects $l2_macros -filter "direction == output"] -endpoints_only -flat]]

set loop_report $results/place_loop.txt
set options {-path_delay max -scenes ss -digits 1 -fields {fanout capacitance slew}}
report_checks {*}$options -from $loop_registers -to $l1_inputs > $loop_report
report_checks {*}$options -from $l1_macros >> $loop_report
report_checks {*}$options -to $l1_inputs >> $loop_report
report_checks {*}$options -from $l2_macros >> $loop_report
report_checks {*}$options -from $l2_capture >> $loop_report

write_db $results/placed.odb
write_def $results/placed.def
write_verilog $results/placed.v
