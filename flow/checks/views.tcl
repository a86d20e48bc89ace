# Hand-off views read back in a fresh session; exits 1 on any miss

set platform $::env(PLATFORM_DIR)
set top $::env(DESIGN)
set views $::env(VIEWS)
set corners {ss tt ff}
set modes {func shift}
set misses 0
proc miss {text} {
  global misses
  puts "MISS: $text"
  incr misses
}

# Netlist, with the kit's views
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/fakeram_256x64.lef
read_lef $platform/lef/fakeram_256x128.lef
define_corners {*}$corners
foreach corner $corners {
  set tag [string toupper $corner]
  foreach library [concat \
      [glob $platform/lib/NLDM/asap7sc7p5t_{SEQ,INVBUF,SIMPLE,AO,OA}_LVT_${tag}_nldm_*.lib*] \
      [glob $platform/lib/NLDM/asap7sc7p5t_{INVBUF,SIMPLE,AO,OA}_SLVT_${tag}_nldm_*.lib*] \
      $platform/lib/NLDM/fakeram_256x64.lib $platform/lib/NLDM/fakeram_256x128.lib] {
    read_liberty -corner $corner $library
  }
}
read_verilog $views/final.v
link_design $top
set ports {}
foreach port [get_ports *] {
  dict set ports [get_full_name $port] [get_property $port direction]
}
puts "netlist: [dict size $ports] ports, [llength [get_cells *]] cells"

# Parasitics of each corner
foreach corner $corners {
  read_spef -corner $corner $views/${top}_$corner.spef
}
# A driver whose net has no load has no wire and no parasitics.
with_output_to_variable text {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers\.\n(.*)Found \d+ partially} $text -> count names]} {
  miss "parasitic annotation report not understood"
} else {
  set loaded {}
  foreach name $names {
    set net [get_nets -quiet -of_objects [get_pins $name]]
    if {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]] || [llength [get_ports -quiet -of_objects $net]]} {
      lappend loaded $name
    }
  }
  if {[llength $loaded]} {
    miss "[llength $loaded] loaded drivers without parasitics ([lrange $loaded 0 4])"
  }
  puts "parasitics: [expr {$count - [llength $loaded]}] drivers without a load and without parasitics"
}

# Constraints of each mode
# A query that matches nothing is a miss here, since the timer would only warn
# and drop the constraint that uses it.
foreach query {get_ports get_pins get_cells get_nets get_clocks} {
  rename ::$query ::${query}_as_is
  proc ::$query {args} [string map [list QUERY $query] {
    set found [QUERY_as_is {*}$args]
    if {![llength $found] && "-quiet" ni $args} {
      error "QUERY $args matches nothing"
    }
    return $found
  }]
}
foreach mode $modes {
  set sdc $views/${top}_$mode.sdc
  if {[catch {read_sdc $sdc} message]} {
    miss "$sdc: $message"
    continue
  }
  set clocks [lmap clock [all_clocks] {get_name $clock}]
  if {[lsort $clocks] ne {clk ring_clk}} {
    miss "$sdc gives the clocks [lsort $clocks], not clk and ring_clk"
  }
  puts "$mode constraints: clocks [lmap clock [lsort $clocks] {format "%s %.0f ps" $clock [get_property [get_clocks $clock] period]}]"
}

# Abstract
read_lef $views/$top.lef
set master [[ord::get_db] findMaster $top]
if {$master eq "NULL"} {
  puts "MISS: $views/$top.lef holds no macro $top"
  exit 1
}

# Its size is the die of the routed layout
set def [open $::env(LAYOUT_DEF)]
set die {}
while {[gets $def line] >= 0} {
  regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> units
  if {[regexp {^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> x0 y0 x1 y1]} {
    set die [list [expr {($x1 - $x0) * 1000 / $units}] [expr {($y1 - $y0) * 1000 / $units}]]
    break
  }
}
close $def
if {![llength $die]} {
  miss "$::env(LAYOUT_DEF) gives no die area"
} elseif {$die ne [list [$master getWidth] [$master getHeight]]} {
  miss "abstract is [$master getWidth] x [$master getHeight] nm, the die [join $die { x }] nm"
}

# Pins: each port of the netlist, with its direction, on the layers of its kind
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
    set allowed $supply_layers
  } else {
    lappend signals $name
    set allowed $signal_layers
    set direction [string tolower [$term getIoType]]
    if {![dict exists $ports $name]} {
      miss "pin $name is no port of the netlist"
    } elseif {[dict get $ports $name] ne $direction} {
      miss "pin $name is an $direction, the netlist's port an [dict get $ports $name]"
    }
  }
  foreach layer $layers {
    if {$layer ni $allowed} {
      miss "[string tolower $type] pin $name has a shape on $layer"
    }
  }
}
if {$supplies != 2} {
  miss "$supplies supply pins, not VDD and VSS"
}
foreach name [dict keys $ports] {
  if {$name ni $signals} {
    miss "port $name has no pin in the abstract"
  }
}

# Obstructions on every routing layer, since the block uses them all, and on
# routing and cut layers alone. The keep-out at the northeast corner stays
# open for the chip's monitor and sensor.
set blocked {}
set keepout_left [expr {[$master getWidth] - 20000}]
set keepout_bottom [expr {[$master getHeight] - 20000}]
foreach box [$master getObstructions] {
  set layer [$box getTechLayer]
  if {[$box xMax] > $keepout_left && [$box yMax] > $keepout_bottom} {
    miss "obstruction on [$layer getName] reaches into the keep-out"
  }
  dict incr blocked [$layer getName]
  if {[$layer getType] ni {ROUTING CUT}} {
    dict set foreign [$layer getName] [$layer getType]
  }
}
foreach layer [concat $signal_layers $supply_layers] {
  if {![dict exists $blocked $layer]} {
    miss "no obstruction on $layer"
  }
}
if {[info exists foreign]} {
  dict for {layer type} $foreign {
    miss "obstruction on $layer, a layer of type [string tolower $type]"
  }
}
puts "abstract: [format %.3f [expr {[$master getWidth] / 1000.0}]] x [format %.3f [expr {[$master getHeight] / 1000.0}]] um,\
  [llength $signals] signal pins, $supplies supply pins, obstructions on [lsort [dict keys $blocked]]"

# Timing models, one a corner, each with the abstract's signal pins bit by bit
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
puts "views: netlist, parasitics, [llength $modes] modes' constraints, abstract and [llength $corners] timing models read back, [llength $signals] pins in each"
