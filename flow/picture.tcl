# Picture of a layout from its DEF, for the documents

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
add_label -position {0 -20} -anchor "left center" -color black -size 11 \
  [format "%s, %s outline: die %.2f x %.2f um" $::env(DESIGN) $::env(OUTLINE) $die_width $die_height]

save_image -area [list -8 -24 [expr {$die_width + 8}] [expr {$die_height + 8}]] \
  -width $::env(PICTURE_WIDTH) $::env(PICTURE)
