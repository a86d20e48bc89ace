# Opens the design for a stage: views, corners, constraints, wires and barred cells.
# A stage sets start (the netlist or the database of the stage before) first.

set platform $::env(PLATFORM_DIR)
set top $::env(DESIGN)

# Corners: slow for setup, fast for hold; typical only for reports
set corners [list ss ff]
if {[info exists ::env(REPORT_TYPICAL)] && $::env(REPORT_TYPICAL)} {
  lappend corners tt
}
define_corners {*}$corners

# Standard cells: flops come from LVT alone, logic may be LVT or SLVT.
# The SRAM macros have a typical view only, read at every corner.
foreach corner $corners {
  set tag [string toupper $corner]
  foreach group {SEQ INVBUF SIMPLE AO OA} {
    read_liberty -corner $corner [glob $platform/lib/NLDM/asap7sc7p5t_${group}_LVT_${tag}_nldm_*.lib*]
  }
  foreach group {INVBUF SIMPLE AO OA} {
    read_liberty -corner $corner [glob $platform/lib/NLDM/asap7sc7p5t_${group}_SLVT_${tag}_nldm_*.lib*]
  }
  read_liberty -corner $corner $platform/lib/NLDM/fakeram_256x64.lib
  read_liberty -corner $corner $platform/lib/NLDM/fakeram_256x128.lib
}

# Layout views and the design
if {[file extension $start] eq ".odb"} {
  read_db $start
} else {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
  read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
  read_lef $platform/lef/fakeram_256x64.lef
  read_lef $platform/lef/fakeram_256x128.lef
  read_verilog $start
  link_design $top
}

# Constraints of both modes lie in one folder: constraints/ at 0.9 GHz,
# another for a speed grade (CONSTRAINTS)
set constraints_dir constraints
if {[info exists ::env(CONSTRAINTS)]} {
  set constraints_dir $::env(CONSTRAINTS)
}

# Constraints. A query in them that matches nothing stops the flow, since the
# constraint that uses it would quietly do nothing. After the clock tree the
# stage sets ::clock_tree_built and reads them again. A mode name reads the
# file as that mode, which replaces the constraints read before.
proc read_constraints {{sdc ""} {mode ""}} {
  if {$sdc eq ""} {
    set sdc $::env(SDC)
  }
  set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
  foreach query $queries {
    rename ::$query ::${query}_as_is
    proc ::$query {args} [string map [list QUERY $query] {
      set found [QUERY_as_is {*}$args]
      if {![llength $found] && "-quiet" ni $args} {
        error "constraints: QUERY $args matches nothing"
      }
      return $found
    }]
  }
  if {$mode eq ""} {
    read_sdc $sdc
  } else {
    read_sdc -mode $mode $sdc
  }
  foreach query $queries {
    rename ::$query {}
    rename ::${query}_as_is ::$query
  }
}
read_constraints

# Options of the late hold repairs, from the tool settings
set hold_options {}
if {[info exists ::env(HOLD_REPAIR_ARGS)]} {
  set hold_options $::env(HOLD_REPAIR_ARGS)
}

# Wire values of the platform. M8 and M9 carry only the supply, but the power
# grid analysis stops without their resistance.
source $platform/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
# Clock nets are routed on M5 and above, not at the platform's mean signal value
set_wire_rc -clock -layer M5

# Cells kept out: weak sizes, latches, falling-edge flops, the flop without a
# scan twin, and clock gates (the RTL instantiates its own)
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFL* DHL* DLL* SDFL* ICG*}

# Electrical repair of the scan enable's tree on the routed layout, which a
# speed grade's settings file (GRADE_SETTINGS) may turn on
set routed_case_repair 0

# The spare cell stage of placement (flow/spares.tcl), which a level's
# settings file may name
set spare_stage ""

# Settings that belong to one layout tool are kept with the tools
if {[info exists ::env(LAYOUT_SETTINGS)]} {
  source $::env(LAYOUT_SETTINGS)
}
if {[info exists ::env(GRADE_SETTINGS)] && $::env(GRADE_SETTINGS) ne ""} {
  source $::env(GRADE_SETTINGS)
}
