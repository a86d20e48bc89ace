# A copy of the hand-off views with four faults that the read-back check must
# find: an obstruction on the LVTN implant layer, an M3 obstruction in the
# keep-out and a signal pin moved to M8 in the abstract, and that pin taken out
# of the FF timing model.

lassign $argv views broken
set top trumpeter_bpu
set pin l2_pf_valid

proc slurp {file} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  return $text
}

proc spill {file text} {
  set channel [open $file w]
  puts -nonewline $channel $text
  close $channel
}

proc replace_once {text old new what} {
  set at [string first $old $text]
  if {$at < 0} {
    error "broken views: $what not found"
  }
  string replace $text $at [expr {$at + [string length $old] - 1}] $new
}

file delete -force $broken
file mkdir $broken

# Netlist, parasitics and constraints as they are
foreach name [list final.v ${top}_ss.spef ${top}_tt.spef ${top}_ff.spef ${top}_func.sdc ${top}_shift.sdc \
    ${top}_ss.lib ${top}_tt.lib] {
  file link -symbolic $broken/$name [file normalize $views/$name]
}

# Abstract
set lef [slurp $views/$top.lef]
set lef [replace_once $lef "  OBS\n" "  OBS\n    LAYER LVTN ;\n      RECT 10 10 20 20 ;\n" "obstructions"]
if {![regexp {SIZE ([0-9.]+) BY ([0-9.]+) ;} $lef -> width height]} {
  error "broken views: no SIZE in the abstract"
}
set corner "[expr {$width - 5}] [expr {$height - 5}] $width $height"
set lef [replace_once $lef "  OBS\n" "  OBS\n    LAYER M3 ;\n      RECT $corner ;\n" "obstructions"]
set at [string first "  PIN $pin\n" $lef]
if {$at < 0 || ![regexp -start $at {      LAYER (M\d) ;\n} $lef -> layer]} {
  error "broken views: no shape of pin $pin"
}
set shape [string first "      LAYER $layer ;\n" $lef $at]
set lef [string replace $lef $shape [expr {$shape + [string length "      LAYER $layer ;"] - 1}] "      LAYER M8 ;"]
spill $broken/$top.lef $lef

# FF timing model without the pin
set lib [slurp $views/${top}_ff.lib]
set start [string first "    pin(\"$pin\") \{" $lib]
if {$start < 0} {
  error "broken views: no pin $pin in the FF model"
}
set end [string first "\n    \}\n" $lib $start]
spill $broken/${top}_ff.lib [string replace $lib $start [expr {$end + 6}] ""]
puts "broken views in $broken: LVTN obstruction, M3 obstruction in the keep-out, $pin moved from $layer to M8, $pin dropped from the FF model"
