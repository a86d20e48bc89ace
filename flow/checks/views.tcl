# Hand-off views read back in a fresh session: abstract pins and layers, and the
# pins of each corner's timing model against the abstract; exits 1 on any miss

set platform $::env(PLATFORM_DIR)
set top $::env(DESIGN)
set views $::env(VIEWS)
set misses 0
proc miss {text} {
  global misses
  puts "MISS: $text"
  incr misses
}

# Abstract
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $views/$top.lef
set master [[ord::get_db] findMaster $top]
if {$master eq "NULL"} {
  puts "MISS: $views/$top.lef holds no macro $top"
  exit 1
}
set signal_layers {M1 M2 M3 M4 M5 M6 M7}
set supply_layers {M8 M9}
set signals {}
set supplies 0
foreach term [$master getMTerms] {
  set name [$term getName]
  set type [$term getSigType]
  set layers {}
  foreach pin [$term getMPins] {
    foreach box [$pin getGeometry] {
      lappend layers [[$box getTechLayer] getName]
    }
  }
  set layers [lsort -unique $layers]
  if {![llength $layers]} {
    miss "pin $name has no shape"
  }
  if {$type in {POWER GROUND}} {
    incr supplies
    foreach layer $layers {
      if {$layer ni $supply_layers} {
        miss "supply pin $name has a shape on $layer"
      }
    }
  } else {
    lappend signals $name
    foreach layer $layers {
      if {$layer ni $signal_layers} {
        miss "signal pin $name has a shape on $layer"
      }
    }
  }
}
if {$supplies != 2} {
  miss "$supplies supply pins, not VDD and VSS"
}

# Obstructions cover every routing layer, since the block uses them all
set blocked {}
foreach box [$master getObstructions] {
  dict incr blocked [[$box getTechLayer] getName]
}
foreach layer [concat $signal_layers $supply_layers] {
  if {![dict exists $blocked $layer]} {
    miss "no obstruction on $layer"
  }
}
puts "abstract: [format %.3f [expr {[$master getWidth] / 1000.0}]] x [format %.3f [expr {[$master getHeight] / 1000.0}]] um,\
  [llength $signals] signal pins, $supplies supply pins, obstructions on [lsort [dict keys $blocked]]"

# Timing models, one a corner, each with the abstract's signal pins bit by bit
set corners {ss tt ff}
define_corners {*}$corners
foreach corner $corners {
  set library ${top}_$corner
  read_liberty -corner $corner $views/$library.lib
  set bits {}
  foreach port [get_lib_pins -quiet $library/$top/*] {
    if {![$port is_bus]} {
      lappend bits [get_name $port]
    }
  }
  set missing [lmap name $signals {expr {$name in $bits ? [continue] : $name}}]
  set extra [lmap name $bits {expr {$name in $signals ? [continue] : $name}}]
  if {[llength $missing] || [llength $extra]} {
    miss "$library: [llength $missing] abstract pins missing ([lrange $missing 0 4]), [llength $extra] extra ([lrange $extra 0 4])"
  }
  set arcs [llength [[get_lib_cells $library/$top] timing_arc_sets]]
  puts "$library: [llength $bits] pins, $arcs timing arc sets"
  if {!$arcs} {
    miss "$library has no timing arcs"
  }
}

if {$misses} {
  puts "views: $misses misses"
  exit 1
}
puts "views: abstract and [llength $corners] timing models read back, [llength $signals] pins in each"
