# Power grid: M1 and M2 rails, M8 and M9 straps, stacked vias down to the rails
# and to the macros' M4 supply pins

set start $::env(START)
source flow/setup.tcl

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins

# M9 pairs
# Rails run east and west, so only M9 can feed them. Rails in a channel end at
# the macros on both sides, so every channel gets its own VDD and VSS pair, as
# do the macros (down to their M4 pins), the west column and the logic to the
# east. Positions follow the macros as placed.
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set strap_width 1.6
set strap_spacing 1.6
set pair_width [expr {2 * $strap_width + $strap_spacing}]

set macro_spans {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_spans [list [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}]]
  }
}
set macro_spans [lsort -unique -real -index 0 $macro_spans]

# Centres of the pairs: each macro column, each free span between macro
# columns (the channels and the west column), and steps of 10.8 um to the east
set centres {}
set previous_right $core_left
foreach span $macro_spans {
  lassign $span left right
  if {$left - $previous_right >= $pair_width} {
    lappend centres [expr {($previous_right + $left) / 2}]
  }
  lappend centres [expr {($left + $right) / 2}]
  set previous_right [expr {max($previous_right, $right)}]
}
for {set centre [expr {$previous_right + 5.4}]} {$centre + $pair_width / 2 < $core_right} {set centre [expr {$centre + 10.8}]} {
  lappend centres $centre
}

# The grid generator takes the offset to the middle of the first strap, not
# to its west edge, so each pair is laid half a strap (0.8 um) west of the
# centre named above: the VSS strap's middle stands 2.4 um west of it.
foreach centre $centres {
  set offset [expr {$centre - $pair_width / 2 - $core_left}]
  add_pdn_stripe -grid core -layer M9 -width $strap_width -spacing $strap_spacing \
    -pitch [expr {$core_right - $core_left}] -offset $offset -number_of_straps 1
}

# Vias: rails to each other and M9 down to the rails. The cut pitch keeps the
# V6 and V8 arrays of the stacks at the rule deck's spacing. Six columns keep
# each stack's M7 landing at 0.60 um across, under the deck's largest M7
# width of 0.64 um; a stack as wide as the 1.6 um strap breaks it (M7.W.2).
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M9} -cut_pitch 0.114 -max_columns 6

# M8 straps over the macros
# M8 runs along the rails, and a stack from a rail up to M9 cannot pass an M8
# strap, so M8 stays over the macros, where there are no rails. The grid
# generator draws straps of a macro grid on no layer here, so they are drawn
# before it runs, and it joins them to M9 as wires already on the nets.
# The macros' M4 supply pins alternate every 0.384 um. The straps start
# 2.096 um above the macro's edge and repeat every 8.448 um (22 pin rows), so
# that no strap edge cuts a pin and each stack below a strap lands whole on
# both.
set m8 [[ord::get_db_tech] findLayer M8]
set supply_wires {}
foreach name {VDD VSS} {
  set net [$block findNet $name]
  $net setSpecial
  lappend supply_wires [odb::dbSWire_create $net ROUTED]
}
set strap_pitch [expr {round(8.448 * $dbu)}]
set strap_step [expr {round(($strap_width + $strap_spacing) * $dbu)}]
set strap_half [expr {round($strap_width * $dbu / 2)}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  for {set y [expr {[$box yMin] + round(2.096 * $dbu)}]} {$y + $strap_step + $strap_half <= [$box yMax]} {incr y $strap_pitch} {
    foreach wire $supply_wires centre [list $y [expr {$y + $strap_step}]] {
      odb::dbSBox_create $wire $m8 [$box xMin] [expr {$centre - $strap_half}] \
        [$box xMax] [expr {$centre + $strap_half}] STRIPE
    }
  }
}

# Macros: M9 and M8 down to their M4 supply pins
# The drop analysis joins a macro's current to the middle of each supply pin,
# and a pin is 0.096 um wide, so a stack off the middle adds the pin's own
# resistance (2.6 ohm at 0.5 um). Besides the stacks under the M9 straps, each
# M8 strap therefore gets a stack on every pin it covers, at the pin's middle.
define_pdn_grid -name macros -macro -cells {fakeram_.*} -voltage_domains CORE -grid_over_boundary
add_pdn_connect -grid macros -layers {M4 M9} -cut_pitch 0.114 -max_columns 6
add_pdn_connect -grid macros -layers {M8 M9} -cut_pitch 0.114
add_pdn_connect -grid macros -layers {M4 M8} -cut_pitch 0.114 -max_columns 6

pdngen -failed_via_report $::env(RESULTS)/pdn_failed_vias.txt

# Every supply pin on its net, and both nets whole
foreach net {VDD VSS} {
  check_power_grid -net $net
}

write_db $::env(RESULTS)/pdn.odb
write_def $::env(RESULTS)/pdn.def
