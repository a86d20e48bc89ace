# Macro clock gates in the clock tree stage
#
# Each macro's clock comes through a gate of its own, whose delay (about 48 ps
# at SS) would make the macro's clock later than that of the flops around it.
# The tree builder counts a gate's clock pin as an ordinary sink, so we take
# the gates off the clock before the tree is built, and then join each to the
# net of the built tree whose arrival lies closest to one gate delay ahead of
# the flops' mean arrival. The macro's own clock net keeps its one sink.

# Gates that drive a macro's clock pin, with the macro
proc macro_gate_pairs {} {
  set pairs {}
  foreach macro [get_cells -filter "ref_name =~ fakeram_*" *] {
    set clock_pin [get_pins -of_objects $macro -filter "name == clk"]
    set driver [get_pins -of_objects [get_nets -of_objects $clock_pin] -filter "direction == output"]
    set gate [get_cells -of_objects $driver]
    if {![string match ICG* [get_property $gate ref_name]]} {
      error "macro_gates: [get_full_name $macro] is clocked by [get_full_name $gate], not by a clock gate"
    }
    lappend pairs [list [get_full_name $gate] [get_full_name $macro]]
  }
  if {[llength $pairs] != 16} {
    error "macro_gates: [llength $pairs] gated macros, not 16"
  }
  return $pairs
}

proc macro_gate_iterm {gate} {
  set inst [[ord::get_db_block] findInst $gate]
  return [$inst findITerm CLK]
}

# Before the tree: take the gates' clock pins off the clock net
proc macro_gates_off_clock {} {
  set ::macro_gates [macro_gate_pairs]
  set ::macro_gate_root {}
  foreach pair $::macro_gates {
    set iterm [macro_gate_iterm [lindex $pair 0]]
    set net [$iterm getNet]
    if {$::macro_gate_root eq ""} {
      set ::macro_gate_root [$net getName]
    } elseif {[$net getName] ne $::macro_gate_root} {
      error "macro_gates: [lindex $pair 0] is on [$net getName], not on $::macro_gate_root"
    }
    $iterm disconnect
  }
  puts "macro_gates: [llength $::macro_gates] gates taken off $::macro_gate_root"
}

proc pin_arrival {pin} {
  return [get_property [get_pins $pin] arrival_max_rise]
}

# Mean arrival at SS of the flops' clock pins on the core clock
proc flop_mean_arrival {} {
  set total 0.0
  set count 0
  foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
    if {[string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq ""} {
      continue
    }
    set total [expr {$total + $arrival}]
    incr count
  }
  if {$count == 0} {
    error "macro_gates: no flop on clk has an arrival"
  }
  return [list [expr {$total / $count}] $count]
}

# After the tree: each gate on the tree net whose arrival fits best, among the
# nets driven within reach of the gate
proc macro_gates_on_tree {reach report} {
  set block [ord::get_db_block]
  set root [$block findNet $::macro_gate_root]

  # Flops' arrival, with the gates still off the clock
  lassign [flop_mean_arrival] flop_arrival flop_count
  puts [format "macro_gates: mean flop arrival %.1f ps over %d flops" $flop_arrival $flop_count]

  # Candidate points: outputs of the tree's buffers and inverters
  set points {}
  set seen {}
  set queue [list $root]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {![string match BUF* $master] && ![string match INV* $master]} {
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          set next [$output getNet]
          if {[dict exists $seen [$next getName]]} {
            continue
          }
          dict set seen [$next getName] 1
          lappend queue $next
          lassign [$inst getLocation] x y
          lappend points [list $next [$inst getName] [[$output getMTerm] getName] $x $y \
            [pin_arrival [$inst getName]/[[$output getMTerm] getName]]]
        }
      }
    }
  }
  puts "macro_gates: [llength $points] tree nets"

  # Gate delay into each macro's pin, with each gate on the nearest tree net
  foreach pair $::macro_gates {
    set gate [lindex $pair 0]
    lassign [[$block findInst $gate] getLocation] gate_x gate_y
    set nearest ""
    set nearest_distance 1e12
    foreach point $points {
      lassign $point net driver output x y
      set distance [expr {abs($x - $gate_x) + abs($y - $gate_y)}]
      if {$distance < $nearest_distance} {
        set nearest_distance $distance
        set nearest $net
      }
    }
    [macro_gate_iterm $gate] connect $nearest
  }
  estimate_parasitics -placement
  set delays {}
  foreach pair $::macro_gates {
    lassign $pair gate macro
    dict set delays $gate [expr {[pin_arrival $macro/clk] - [pin_arrival $gate/CLK]}]
  }

  # Best point of each gate, in turn: the nets within reach whose arrival
  # comes closest to one gate delay ahead of the flops are tried on the
  # timer, since a net's own load and wire shift its arrival. A second pass
  # tries each gate again with all the others in place.
  set choices {}
  for {set pass 1} {$pass <= 2} {incr pass} {
    foreach pair $::macro_gates {
      lassign $pair gate macro
      set iterm [macro_gate_iterm $gate]
      lassign [[$block findInst $gate] getLocation] gate_x gate_y
      set target [expr {$flop_arrival - [dict get $delays $gate]}]
      set ranked {}
      foreach point $points {
        lassign $point net driver output x y arrival
        set distance [expr {(abs($x - $gate_x) + abs($y - $gate_y)) / 1000.0}]
        if {$distance <= $reach} {
          lappend ranked [list [expr {abs($arrival - $target)}] $net]
        }
      }
      if {![llength $ranked]} {
        error "macro_gates: no tree net within $reach um of $gate"
      }
      set best ""
      set best_error 1e9
      foreach candidate [lrange [lsort -real -index 0 $ranked] 0 [expr {$::macro_gate_tries - 1}]] {
        set net [lindex $candidate 1]
        $iterm disconnect
        $iterm connect $net
        estimate_parasitics -placement
        set error [expr {abs([pin_arrival $macro/clk] - $flop_arrival)}]
        if {$error < $best_error} {
          set best_error $error
          set best $net
        }
      }
      $iterm disconnect
      $iterm connect $best
      dict set choices $gate $best
    }
  }

  estimate_parasitics -placement
  set file [open $report w]
  puts $file "# Macro clock gates after the tree, at SS on estimated wires (ps): gate, macro, tree net, gate delay,"
  puts $file "# arrival at the gate's clock pin and at the macro's, the flops' mean arrival and the macro's offset from it"
  foreach pair $::macro_gates {
    lassign $pair gate macro
    set arrival [pin_arrival $macro/clk]
    set line [format "%s %s %s %.1f %.1f %.1f %.1f %+.1f" $gate $macro [[dict get $choices $gate] getName] \
      [dict get $delays $gate] [pin_arrival $gate/CLK] $arrival $flop_arrival [expr {$arrival - $flop_arrival}]]
    puts $file $line
    puts "macro_gates: $line"
  }
  close $file
}
