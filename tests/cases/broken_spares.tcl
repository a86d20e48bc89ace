# A 1.3 layout with four faults that the spare census must find: the clusters
# east of x = 190 um removed, two ring-domain spare flops moved to the core
# clock, one NAND input moved from the tie-high to the tie-low, and one XOR no
# longer dont_touch

read_db $::env(LAYOUT_DB)
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
source flow/scan.tcl

proc cluster_cells {cluster} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[string match ${cluster}_* [$inst getName]]} {
      lappend found $inst
    }
  }
  return $found
}

# East clusters removed
set east {}
foreach inst [$block getInsts] {
  if {[regexp {^(spare_c\d+)_flop$} [$inst getName] -> cluster] && [lindex [$inst getLocation] 0] > 190 * $dbu} {
    lappend east $cluster
  }
}
set removed 0
foreach cluster $east {
  foreach tie {low high} {
    [$block findNet ${cluster}_$tie] setDoNotTouch 0
  }
  foreach cell [cluster_cells $cluster] {
    $cell setDoNotTouch 0
    odb::dbInst_destroy $cell
  }
  incr removed
}
puts "broken spares: $removed clusters removed"

# Ring flops on the core clock
set core_clock ""
set ring_flops {}
foreach inst [$block getInsts] {
  if {![string match spare_c*_flop [$inst getName]]} continue
  set clock [$inst findITerm CLK]
  switch [clock_source $clock] {
    clk { set core_clock [$clock getNet] }
    ring_clk { lappend ring_flops $inst }
  }
}
foreach flop [lrange $ring_flops 0 1] {
  set clock [$flop findITerm CLK]
  $clock disconnect
  $clock connect $core_clock
  puts "broken spares: [$flop getName] on [$core_clock getName]"
}

# A NAND input on the tie-low, an XOR without dont_touch
foreach inst [$block getInsts] {
  if {![regexp {^(spare_c\d+)_nand0$} [$inst getName] -> cluster]} continue
  set low [$block findNet ${cluster}_low]
  set high [$block findNet ${cluster}_high]
  foreach object [list $inst $low $high] {
    $object setDoNotTouch 0
  }
  set pin [$inst findITerm A]
  $pin disconnect
  $pin connect $low
  foreach object [list $inst $low $high] {
    $object setDoNotTouch 1
  }
  [$block findInst ${cluster}_xor] setDoNotTouch 0
  puts "broken spares: ${cluster}_nand0/A on ${cluster}_low, ${cluster}_xor not dont_touch"
  break
}

write_db $::env(BROKEN_DB)
