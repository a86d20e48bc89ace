# Routing of the nets that late change 2 touched, in a scratch session of the
# edited layout. The router moves wires that are in its way, so every other
# net is first made special, its wiring copied into special shapes, which the
# router only avoids. The routes of the touched nets are then written out, to
# be spliced into the edited layout (flow/eco2_splice.py).

set platform $::env(PLATFORM_DIR)
set results $::env(RESULTS)
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/fakeram_256x64.lef
read_lef $platform/lef/fakeram_256x128.lef
read_def $::env(EDITED)
set block [ord::get_db_block]

set file [open $::env(CHANGED)]
set changed [dict create]
foreach name [split [string trim [read $file]] "\n"] {
  dict set changed $name 1
}
close $file

# Held wiring
set iterator [odb::dbWireShapeItr]
set shape [odb::dbShape]
set held 0
set shapes 0
foreach net [$block getNets] {
  if {[dict exists $changed [$net getName]] || [$net isSpecial]} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set swire [odb::dbSWire_create $net ROUTED]
  $iterator begin $wire
  while {[$iterator next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      lassign [$shape getViaXY] x y
      odb::dbSBox_create $swire $via $x $y NONE
    } else {
      odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
    incr shapes
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  incr held
}
puts "eco2_route: $held nets held as special wiring ($shapes shapes)"

# A touched net that keeps its wires gets no global route, and the router may
# step above the trial top where it gains a pin. With ECO2_REWIRE=1 every such
# net whose wiring stays within the trial top is routed whole in this session;
# off by default.
set top_name [lindex [split $::env(ECO2_LAYERS) -] end]
if {[info exists ::env(ECO2_REWIRE)] && $::env(ECO2_REWIRE)} {
  set top_level [[[ord::get_db_tech] findLayer $top_name] getRoutingLevel]
  set rewired 0
  foreach name [dict keys $changed] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [set wire [$net getWire]] eq "NULL"} {
      continue
    }
    set highest 0
    $iterator begin $wire
    while {[$iterator next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        set layer [expr {$via eq "NULL" ? [[$shape getVia] getTopLayer] : [$via getTopLayer]}]
      } else {
        set layer [$shape getTechLayer]
      }
      set highest [expr {max($highest, [$layer getRoutingLevel])}]
    }
    if {$highest <= $top_level} {
      odb::dbWire_destroy $wire
      incr rewired
    }
  }
  puts "eco2_route: $rewired touched nets with wires up to $top_name routed whole"
}

# The touched nets, within the layers that the change may use. The router
# routes a net anew where it has wire above its top layer, so its top stays
# the layout's, and the touched nets are asked to keep to the change's layers.
set layers $::env(ECO2_LAYERS)
set_routing_layers -signal M2-M7
set touched [lmap name [dict keys $changed] { $block findNet $name }]
set_net_routing -layers $layers $touched

# Regions that the touched nets' global routes must avoid on some layers
# (ECO2_AVOID: a list of {x1 y1 x2 y2 LAYER...}, in microns), none by default
set avoid [expr {[info exists ::env(ECO2_AVOID)] ? $::env(ECO2_AVOID) : ""}]
foreach region $avoid {
  lassign $region x1 y1 x2 y2
  foreach layer [lrange $region 4 end] {
    set_global_routing_region_adjustment [list $x1 $y1 $x2 $y2] -layer $layer -adjustment 1.0
  }
  puts "eco2_route: [join [lrange $region 4 end] {, }] closed to global routes in ($x1, $y1) to ($x2, $y2) um"
}
global_route -allow_congestion -verbose
set bottom M2
set top M7
# A further call goes on from the wires of the last one, with another seed
for {set call 1} {$call <= 3} {incr call} {
  detailed_route -bottom_routing_layer $bottom -top_routing_layer $top -output_drc $results/eco2_route_drc.rpt \
    -or_seed [expr {$call - 1}] -verbose 1
  set file [open $results/eco2_route_drc.rpt]
  set violations [regexp -all {violation type} [read $file]]
  close $file
  puts "eco2_route: call $call leaves $violations violations"
  if {$violations == 0} {
    break
  }
}
write_def $results/eco2_route.def
