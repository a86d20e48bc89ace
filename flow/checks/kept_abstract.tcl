# The abstract that a speed grade keeps from the outline's 1.1 layout:
#   tclsh flow/checks/kept_abstract.tcl KEPT.def NEW.def
# The die, every pin on all four edges (signal and supply: layer, shape,
# orientation and place) and every M9 strap (net, width and both ends) must be
# the same in both layouts.

proc read_abstract {path} {
  set file [open $path]
  set text [read $file]
  close $file
  if {![regexp {DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $text -> left bottom right top]} {
    error "kept abstract: $path has no die area"
  }
  set pins {}
  set start [string first "\nPINS " $text]
  set section [string range $text $start [string first "\nEND PINS" $text $start]]
  foreach entry [lrange [split [string map {"\n    - " "\x01"} $section] "\x01"] 1 end] {
    set shapes [regexp -all -inline {LAYER \S+ \( -?\d+ -?\d+ \) \( -?\d+ -?\d+ \)} $entry]
    set places [regexp -all -inline {(?:PLACED|FIXED) \( -?\d+ -?\d+ \) \S+} $entry]
    if {![llength $shapes] || ![llength $places]} {
      error "kept abstract: pin entry of $path not read: [string range $entry 0 80]"
    }
    dict lappend pins [lindex $entry 0] [list $shapes $places]
  }
  set straps {}
  set start [string first "\nSPECIALNETS " $text]
  set section [string range $text $start [string first "\nEND SPECIALNETS" $text $start]]
  set net ""
  foreach line [split $section "\n"] {
    if {[regexp {^\s*- (\S+)} $line -> name]} {
      set net $name
    }
    if {[regexp {M9 (\d+) \+ SHAPE (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+|\*) (-?\d+|\*) \)} $line -> width shape x1 y1 x2 y2]} {
      lappend straps [list $net $width $shape $x1 $y1 $x2 $y2]
    } elseif {[string match {*M9 *} $line]} {
      error "kept abstract: M9 line of $path not read: [string trim $line]"
    }
  }
  return [list [list $left $bottom $right $top] $pins [lsort $straps]]
}

lassign $argv kept_def new_def
lassign [read_abstract $kept_def] kept_die kept_pins kept_straps
lassign [read_abstract $new_def] new_die new_pins new_straps
set misses 0
if {$kept_die ne $new_die} {
  puts "MISS: die {$new_die} differs from the kept {$kept_die}"
  incr misses
}
dict for {name pin} $kept_pins {
  if {![dict exists $new_pins $name]} {
    puts "MISS: pin $name is missing"
    incr misses
  } elseif {[dict get $new_pins $name] ne $pin} {
    puts "MISS: pin $name differs: kept {$pin}, new {[dict get $new_pins $name]}"
    incr misses
  }
}
dict for {name pin} $new_pins {
  if {![dict exists $kept_pins $name]} {
    puts "MISS: pin $name is new"
    incr misses
  }
}
foreach strap $kept_straps {
  if {$strap ni $new_straps} {
    puts "MISS: M9 strap {$strap} (net width shape ends) is missing or moved"
    incr misses
  }
}
foreach strap $new_straps {
  if {$strap ni $kept_straps} {
    puts "MISS: M9 strap {$strap} is new"
    incr misses
  }
}
puts "kept abstract: [dict size $kept_pins] pins and [llength $kept_straps] M9 straps compared, $misses differ"
exit [expr {$misses > 0 || [dict size $kept_pins] == 0 || [llength $kept_straps] == 0}]
