# A copy of a layout's DEF with one M9 strap and one south pin moved by a
# track (0.432 um), which the kept-abstract comparison must find:
#   tclsh tests/cases/moved_strap.tcl IN.def OUT.def

lassign $argv in_def out_def
set file [open $in_def]
set text [read $file]
close $file

# The first VDD strap on M9 (the first M9 line of the special nets)
set start [string first "\nSPECIALNETS " $text]
if {![regexp -indices -start $start {M9 1600 \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\d+) (\d+) \)} $text -> x1 y1 x2 y2]} {
  error "moved strap: no M9 strap in $in_def"
}
set old [string range $text {*}[list [lindex $x1 0] [lindex $y2 1]]]
lassign [list [string range $text {*}$x1] [string range $text {*}$y1] [string range $text {*}$x2] [string range $text {*}$y2]] a b c d
set new "[expr {$a + 432}] $b ) ( [expr {$c + 432}] $d"
set text [string replace $text [lindex $x1 0] [lindex $y2 1] $new]

# The south pin be_redirect_valid
if {![regexp -indices {\n    - be_redirect_valid [^;]*?(?:PLACED|FIXED) \( (\d+) (\d+) \)} $text -> x y]} {
  error "moved strap: no be_redirect_valid pin in $in_def"
}
set text [string replace $text {*}$x [expr {[string range $text {*}$x] + 432}]]

set file [open $out_def w]
puts -nonewline $file $text
close $file
