# A 1.4 layout with two faults that the 1.4 census must find: one input of a
# spare that the change takes put back on its cluster's tie net, and the input
# of a spare NAND that the change leaves free joined to a logic net

read_db $::env(LAYOUT_DB)
set block [ord::get_db_block]

set file [open $::env(TAKEN)]
set taken {}
foreach line [split [read $file] "\n"] {
  if {[regexp {^(spare_c(\d+)_(aoi|nand\d|nor\d))\t} $line -> name cluster role]} {
    lappend taken $name $cluster $role
  }
}
close $file

proc rewire {inst pin net} {
  set nets [list $net]
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] ne "NULL"} {
    lappend nets [$iterm getNet]
  }
  foreach object [concat [list $inst] $nets] {
    $object setDoNotTouch 0
  }
  $iterm disconnect
  $iterm connect $net
}

# A taken gate's input back on its tie
lassign $taken name cluster role
set inst [$block findInst $name]
set tie [expr {$role eq "aoi" ? "high" : ($role in {nand0 nand1} ? "high" : "low")}]
set pin [expr {$role eq "aoi" ? "A1" : "A"}]
rewire $inst $pin [$block findNet spare_c${cluster}_$tie]
$inst setDoNotTouch 1
puts "broken spares: $name/$pin back on spare_c${cluster}_$tie"

# A free NAND's input on a logic net
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^spare_c(\d+)_nand0$} $name -> cluster] || $name in $taken} continue
  set logic [[[$block findInst spare_c${cluster}_flop] findITerm SE] getNet]
  rewire $inst A $logic
  $inst setDoNotTouch 1
  puts "broken spares: $name/A on [$logic getName]"
  break
}

write_db $::env(BROKEN_DB)
