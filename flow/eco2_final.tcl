# The database of release 1.4 from its spliced DEF, with the routing layers
# and dont_touch marks of the edited layout

set platform $::env(PLATFORM_DIR)
set results $::env(RESULTS)
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/fakeram_256x64.lef
read_lef $platform/lef/fakeram_256x128.lef
read_def $results/final.def
set block [ord::get_db_block]

# Routing layers of the design, which a DEF does not carry either
set_routing_layers -signal M2-M7 -clock M4-M7

set file [open $results/dont_touch.txt]
set marked 0
foreach line [split [string trim [read $file]] "\n"] {
  lassign $line kind name
  if {$kind eq "cell"} {
    set object [$block findInst $name]
  } else {
    set object [$block findNet $name]
  }
  if {$object eq "NULL"} {
    error "eco2_final: $kind $name is missing"
  }
  $object setDoNotTouch 1
  incr marked
}
close $file
puts "eco2_final: $marked cells and nets marked dont_touch"

write_db $results/final.odb
write_verilog $results/final.v
