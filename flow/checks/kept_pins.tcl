# Pins of the base and strip layouts: tclsh flow/checks/kept_pins.tcl BASE.def STRIP.def

proc read_pins {path} {
  set file [open $path]
  set text [read $file]
  close $file
  regexp {DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $text -> left bottom right top
  set start [string first "\nPINS " $text]
  set section [string range $text $start [string first "\nEND PINS" $text $start]]
  set pins {}
  foreach entry [lrange [split [string map {"\n    - " "\x01"} $section] "\x01"] 1 end] {
    if {[regexp {USE (POWER|GROUND)} $entry]} continue
    regexp {LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $entry -> layer x1 y1 x2 y2
    regexp {(?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)} $entry -> x y orient
    dict set pins [lindex $entry 0] [list $layer $x1 $y1 $x2 $y2 $orient [expr {$x - $left}] [expr {$top - $y}] [expr {$y - $bottom}]]
  }
  return $pins
}

lassign $argv base_def strip_def
set base [read_pins $base_def]
set strip [read_pins $strip_def]
set misses 0
dict for {name pin} $base {
  if {![dict exists $strip $name]} {
    puts "MISS: $name is missing from the strip layout"
    incr misses
    continue
  }
  set other [dict get $strip $name]
  # East, west and north pins keep their offset from the north edge, south
  # pins their offset from the south edge, and all their layer, shape and
  # offset from the west edge
  set kept [expr {[lindex $pin 8] < 1000 ? 8 : 7}]
  foreach field [list 0 1 2 3 4 5 6 $kept] {
    if {[lindex $pin $field] ne [lindex $other $field]} {
      puts "MISS: $name differs: base {$pin}, strip {$other}"
      incr misses
      break
    }
  }
}
puts "kept pins: [dict size $base] pins compared, $misses differ"
exit [expr {$misses > 0 || [dict size $base] == 0}]
