# The strip layout with one east pin a track lower than in the base layout,
# which the kept-pin comparison must find.

read_db $::env(LAYOUT_DB)
set block [ord::get_db_block]

set pin [lindex [[$block findBTerm {fetch_q_data[73]}] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
set shape [list [$box xMin] [expr {[$box yMin] - 64}] [$box xMax] [expr {[$box yMax] - 64}]]
odb::dbBox_destroy $box
odb::dbBox_create $pin $layer {*}$shape

write_def $::env(MOVED_DEF)
