# Picture of a layout from its DEF, for the documents
#
# Optional marks, none by default:
#   MARK_CELLS=FILE  the instances that the first tab-separated column of FILE
#                    names (as the DEF writes them, or with the backslashes of
#                    their brackets taken out), legend MARK_LABEL
#   MARK_SLVT=1      the standard cells of the SLVT library
# PICTURE_TITLE replaces the design name at the start of the title.

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/fakeram_256x64.lef
read_lef $platform/lef/fakeram_256x128.lef
read_def $::env(LAYOUT_DEF)

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]

# Cells, macros and pins; the supply straps faint, no signal wires
gui::set_display_controls "Misc/Background" color white
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Shape Types/Routing/*" visible false
gui::set_display_controls "Shape Types/Special Routing/Vias" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Instances/*" visible false

# Pin markers are drawn only with their names on, in the colour of the pin
# layer. The names are left out where they do not fit beside the die.
set pin_colour "#1f3fbf"
foreach layer {M5 M6} {
  gui::set_display_controls "Layers/$layer" visible true
  gui::set_display_controls "Layers/$layer" color $pin_colour
}

# Supply straps
set strap_colour "#a0a0a038"
foreach layer {M8 M9} {
  gui::set_display_controls "Layers/$layer" visible true
  gui::set_display_controls "Layers/$layer" color $strap_colour
}

# Keep-out. Showing placement blockages also stipples every instance, so the
# keep-out is a highlight instead.
gui::set_display_controls "Blockages/*" visible false
select -type Blockage -highlight 4
gui::clear_selections
set keepout [[lindex [$block getBlockages] 0] getBBox]
add_label -position [list [expr {([$keepout xMin] + [$keepout xMax]) / 2.0 / $dbu}] \
  [expr {([$keepout yMin] + [$keepout yMax]) / 2.0 / $dbu}]] -color black -size 11 "keep-out"

# Macros by kind, each labelled in two lines. Highlight groups 0, 1, 2 and 4
# fill green, yellow, cyan and red; the legend gives those fills as they come
# out over white.
set kinds {
  l2_way  {0 "L2 BTB" way  "#9bff9b" "L2 BTB ways"}
  l1_way  {1 "L1 BTB" way  "#ffff9b" "L1 BTB ways"}
  counter {2 counter  bank "#9bffff" "counter banks"}
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  if {![regexp {(l2_way|l1_way|counter)(\d+)} [$inst getName] -> kind index]} {
    error "picture: macro [$inst getName] is of no known kind"
  }
  lassign [dict get $kinds $kind] group first second
  gui::highlight_inst [$inst getName] $group
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  add_label -position [list $x [expr {$y + 1.5}]] -anchor "bottom center" -color black -size 11 $first
  add_label -position [list $x [expr {$y - 1.5}]] -anchor "top center" -color black -size 11 "$second $index"
}

# Marks. A standard cell is about a pixel high in the picture, so a marked
# cell is highlighted and gets a dot of the mark's colour at its centre as
# well. Highlight groups 3 and 7 fill magenta and blue, which neither the
# macros (0 to 2) nor the keep-out (4) use.
set marks {}
proc mark_cell {inst group colour} {
  global dbu
  gui::highlight_inst [$inst getName] $group
  set box [$inst getBBox]
  add_label -position [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
    [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]] -anchor center -color $colour -size 7 "\u25cf"
}

if {[info exists ::env(MARK_CELLS)] && $::env(MARK_CELLS) ne ""} {
  set colour "#e000e0"
  set label "marked cells"
  if {[info exists ::env(MARK_LABEL)] && $::env(MARK_LABEL) ne ""} {
    set label $::env(MARK_LABEL)
  }
  set file [open $::env(MARK_CELLS)]
  set listed [dict create]
  foreach line [split [read $file] \n] {
    set name [lindex [split $line \t] 0]
    if {[string trim $name] eq "" || [string match "#*" $name]} continue
    dict set listed $name 1
  }
  close $file
  # The database keeps the DEF's escapes in the names, as in "cfg\[11\]", so
  # a name is looked up as written, then without its backslashes and then
  # with its brackets escaped
  set found 0
  set marked [dict create]
  set missing {}
  foreach name [dict keys $listed] {
    set bare [string map {\\ ""} $name]
    set inst "NULL"
    foreach form [list $name $bare [string map {\[ \\\[ \] \\\]} $bare]] {
      set inst [$block findInst $form]
      if {$inst ne "NULL"} break
    }
    if {$inst eq "NULL"} {
      lappend missing $name
      continue
    }
    if {[dict exists $marked [$inst getName]]} continue
    dict set marked [$inst getName] 1
    mark_cell $inst 3 $colour
    incr found
  }
  puts "picture: $found listed cells marked as $label"
  if {[llength $missing] > 0} {
    puts "picture: [llength $missing] listed cells are not in the layout"
    foreach name $missing {
      puts "picture:   not in the layout: $name"
    }
  }
  lappend marks $colour "$label ($found)"
}

if {[info exists ::env(MARK_SLVT)] && $::env(MARK_SLVT) ni {"" 0}} {
  # Cells counted as flow/checks/targets.tcl counts them: no macros, taps or fill
  set colour "#0050ff"
  set cells 0
  set slvt_cells 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} continue
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      mark_cell $inst 7 $colour
      incr slvt_cells
    }
  }
  puts "picture: $slvt_cells of $cells cells marked as SLVT"
  lappend marks $colour "SLVT cells ($slvt_cells of $cells)"
}

# Legend and title below the die
set legend {}
dict for {kind entry} $kinds {
  lappend legend [lindex $entry 3] [lindex $entry 4]
}
lappend legend "#a7a7a9" "standard cells" "#d5d5d5" "supply straps" \
  "#ff9b9b" "keep-out" $pin_colour "pins"
set x 0
foreach {colour text} $legend {
  add_label -position [list $x -12] -anchor "left center" -color $colour -size 15 "\u25a0"
  add_label -position [list [expr {$x + 5}] -12] -anchor "left center" -color black -size 11 $text
  set x [expr {$x + $die_width / 7}]
}
set title $::env(DESIGN)
if {[info exists ::env(PICTURE_TITLE)] && $::env(PICTURE_TITLE) ne ""} {
  set title $::env(PICTURE_TITLE)
}
add_label -position {0 -20} -anchor "left center" -color black -size 11 \
  [format "%s, %s outline: die %.2f x %.2f um" $title $::env(OUTLINE) $die_width $die_height]
# The marks' legend on the title's line, from its fifth column
set x [expr {4 * $die_width / 7}]
foreach {colour text} $marks {
  add_label -position [list $x -20] -anchor "left center" -color $colour -size 15 "\u25cf"
  add_label -position [list [expr {$x + 5}] -20] -anchor "left center" -color black -size 11 $text
  set x [expr {$x + 1.5 * $die_width / 7}]
}

save_image -area [list -8 -24 [expr {$die_width + 8}] [expr {$die_height + 8}]] \
  -width $::env(PICTURE_WIDTH) $::env(PICTURE)
