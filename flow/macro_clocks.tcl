# Clock arrivals of the SRAM macros against the flops around them, hold into them and their gates' enable checks

set step $::env(STEP)
set misses 0
proc miss {text} {
  global misses
  puts "MISS: $text"
  incr misses
}

# Report of both releases
# The figures of each session are read back from its file, and every figure
# that the tables need must be there.
if {$step eq "report"} {
  set folder $::env(FIGURES)
  set releases {1.4.1 1.5}
  set sessions(1.4.1) {func shift}
  set sessions(1.5) {func shift placed}
  foreach release $releases {
    foreach session $sessions($release) {
      set path $folder/${release}_$session.txt
      if {![file exists $path]} {
        miss "$path is missing"
        continue
      }
      set file [open $path]
      foreach line [split [read $file] \n] {
        if {$line eq ""} {
          continue
        }
        if {[lindex $line 0] eq "from"} {
          lappend sources($release) [string range $line 5 end]
        } elseif {[llength $line] == 3} {
          lassign $line figure object value
          set figures($release,$figure,$object) $value
          if {$figure eq "clock_ss"} {
            lappend macros($release) $object
          }
        } else {
          miss "$path: cannot read '$line'"
        }
      }
      close $file
    }
  }
  if {$misses} {
    exit 1
  }

  proc figure {release name object} {
    global figures
    if {![info exists figures($release,$name,$object)]} {
      miss "release $release has no $name of $object"
      return ""
    }
    return $figures($release,$name,$object)
  }

  # Largest offset by size, and the mean, over the macros
  proc spread {values} {
    set worst 0.0
    foreach value $values {
      if {abs($value) > abs($worst)} {
        set worst $value
      }
    }
    format "worst %+.1f mean %+.1f" $worst [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  }

  # Lowest slack, with its object
  proc lowest {pairs} {
    lassign [lindex [lsort -real -index 1 $pairs] 0] object slack
    format "%.1f (%s)" $slack $object
  }

  set outline $::env(OUTLINE)
  set text {}
  set summaries {}
  foreach release $releases {
    if {![info exists macros($release)]} {
      set macros($release) {}
    }
    if {[llength [lsort -unique $macros($release)]] != 16} {
      miss "release $release: clock arrivals of [llength [lsort -unique $macros($release)]] macros, not 16"
      continue
    }
    set gated [expr {$release eq "1.5"}]
    lappend text "" "Release $release" ""
    foreach source $sources($release) {
      lappend text "  from $source"
    }

    lappend text "" [format "%-20s %7s %7s | %5s %7s %7s %7s %7s | %5s %7s %7s %7s %7s" \
      "" "clk" "clk" "launch" "mean" "mean" "offset" "offset" "capt" "mean" "mean" "offset" "offset"]
    lappend text [format "%-20s %7s %7s | %5s %7s %7s %7s %7s | %5s %7s %7s %7s %7s" \
      "macro" "SS" "FF" "flops" "SS" "FF" "SS" "FF" "flops" "SS" "FF" "SS" "FF"]
    foreach kind {launch_ss launch_ff capture_ss capture_ff} {
      set offsets($kind) {}
    }
    foreach macro $macros($release) {
      set clocks [list [figure $release clock_ss $macro] [figure $release clock_ff $macro]]
      set row [list $macro {*}$clocks]
      foreach side {launch capture} {
        lappend row [figure $release ${side}_count $macro]
        set means {}
        foreach corner {ss ff} {
          lappend means [figure $release ${side}_$corner $macro]
        }
        lappend row {*}$means
        foreach corner {ss ff} clock $clocks mean $means {
          set offset ""
          if {$clock ne "" && $mean ne ""} {
            set offset [expr {$clock - $mean}]
            lappend offsets(${side}_$corner) $offset
          }
          lappend row $offset
        }
      }
      if {"" in $row} {
        continue
      }
      lappend text [format "%-20s %7.1f %7.1f | %5d %7.1f %7.1f %+7.1f %+7.1f | %5d %7.1f %7.1f %+7.1f %+7.1f" {*}$row]
    }

    set heading [format "%-20s %9s %9s %9s" "" "hold FF" "hold FF" "setup SS"]
    set units [format "%-20s %9s %9s %9s" "macro" "func" "shift" "outputs"]
    if {$gated} {
      append heading [format " | %-22s %7s %9s %9s" "" "gate" "enable SS" "enable SS"]
      append units [format " | %-22s %7s %9s %9s" "clock gate" "delay" "placed" "routed"]
    }
    lappend text "" $heading $units
    set holds(func) {}
    set holds(shift) {}
    set enables(placed) {}
    set enables(routed) {}
    foreach macro $macros($release) {
      set row [list $macro [figure $release hold_func $macro] [figure $release hold_shift $macro] \
        [figure $release setup $macro]]
      set pattern "%-20s %9.1f %9.1f %9.1f"
      lappend holds(func) [list $macro [lindex $row 1]]
      lappend holds(shift) [list $macro [lindex $row 2]]
      if {$gated} {
        set gate [figure $release gate $macro]
        lappend row $gate [figure $release gate_delay $gate] [figure $release enable_placed $gate] \
          [figure $release enable_routed $gate]
        append pattern " | %-22s %7.1f %9.1f %9.1f"
        lappend enables(placed) [list $gate [lindex $row 6]]
        lappend enables(routed) [list $gate [lindex $row 7]]
      }
      if {"" in $row} {
        continue
      }
      lappend text [format $pattern {*}$row]
    }
    if {$misses} {
      continue
    }

    set summary "summary $release $outline: offset to launching flops SS [spread $offsets(launch_ss)],"
    append summary " FF [spread $offsets(launch_ff)]; to capturing flops SS [spread $offsets(capture_ss)],"
    append summary " FF [spread $offsets(capture_ff)]; worst hold into the macros at FF func [lowest $holds(func)],"
    append summary " shift [lowest $holds(shift)]"
    if {$gated} {
      append summary "; worst enable slack at SS placed [lowest $enables(placed)], routed [lowest $enables(routed)]"
    }
    lappend summaries $summary
  }
  if {$misses} {
    puts "macro_clocks: $misses figures missing, no report written"
    exit 1
  }

  set file [open $::env(REPORT) w]
  puts $file "# Generated by make macro-clocks OUTLINE=$outline (flow/macro_clocks.tcl); do not edit."
  puts $file "# Clock arrivals of the 16 SRAM macros against their flops in releases 1.4.1 and 1.5, in ps."
  puts $file "#"
  puts $file "# clk: arrival of the rising edge at the macro's clk pin, late at SS and early at FF."
  puts $file "# launch: flops of clk whose clock pins the timer's fan-in walk from the macro's data inputs"
  puts $file "#   (get_fanin -startpoints_only) reaches; capt: flops of clk with a data pin among the"
  puts $file "#   endpoints of the fan-out walk from its outputs (get_fanout -endpoints_only). Other macros,"
  puts $file "#   ports, ring_clk flops and clock gates are left out. The walks follow the func mode's arcs."
  puts $file "# mean: the mean clock arrival of those flops; offset: the macro's arrival less that mean,"
  puts $file "#   positive where the macro's clock comes later."
  puts $file "# hold FF: worst hold slack into the macro's data inputs, in each mode's own session."
  puts $file "# setup SS: worst setup slack of the paths through the macro's outputs (func)."
  puts $file "# gate delay: SS arrival at the macro's clk pin less that at its gate's CLK pin (routed)."
  puts $file "# enable SS: setup slack at the gate's ENA pin, on estimated wires with ideal clocks after"
  puts $file "#   placement, as the placement stage times it, and on the extracted wires when routed."
  puts $file [join $text \n]
  puts $file ""
  puts $file [join $summaries \n]
  close $file
  foreach summary $summaries {
    puts $summary
  }
  exit 0
}

# One layout in one mode
set start $::env(START)
set release $::env(RELEASE)
set mode $::env(MODE)
set routed [info exists ::env(SPEF)]
if {$routed} {
  set ::clock_tree_built 1
}
source flow/setup.tcl
read_constraints $constraints_dir/$mode.sdc $mode
if {$routed} {
  foreach corner $corners {
    read_spef -corner $corner $::env(SPEF)
  }
} else {
  estimate_parasitics -placement
}

# Arrival of the rising edge of clk: late at SS, early at FF
proc clock_arrival {pin corner} {
  with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    miss "no arrival of clk at [get_full_name $pin] at $corner"
    return ""
  }
  return [expr {$corner eq "ss" ? $late : $early}]
}

proc worst_slack {args} {
  set worst ""
  foreach path [find_timing_paths {*}$args -group_path_count 1] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# Macros, and the driver of each clock pin
# Release 1.5 clocks each macro through its own ICGx4 (u_*_gate*.u_icg);
# release 1.4.1 from a buffer or inverter of the tree.
set macros [get_cells -filter "ref_name =~ fakeram_*" *]
if {[llength $macros] != 16} {
  miss "[llength $macros] SRAM macros, not 16"
}
set gated [expr {$release eq "1.5"}]
set gates {}
foreach macro $macros {
  set name [get_full_name $macro]
  set clock_pin [get_pins -of_objects $macro -filter "name == clk"]
  set driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $clock_pin] -filter "direction == output"]
  if {[llength $driver] != 1} {
    miss "$name/clk has [llength $driver] drivers"
    continue
  }
  set cell [get_cells -of_objects $driver]
  set driver_name [get_full_name $cell]
  set master [get_property $cell ref_name]
  if {$gated} {
    if {![string match ICGx4_* $master] || ![string match u_*_gate*.u_icg $driver_name]} {
      miss "$name is clocked by $driver_name ($master), not by a clock gate of its own"
      continue
    }
    dict set gates $name $driver_name
  } elseif {![string match BUF* $master] && ![string match INV* $master]} {
    miss "$name is clocked by $driver_name ($master), not by the tree"
  }
}

set file [open $::env(FIGURES).part w]
set period [format %.0f [get_property [get_clocks clk] period]]
set wires [expr {$routed ? "with $::env(SPEF)" : "on estimated wires, ideal clocks"}]
puts $file "from $start $wires, $mode mode (clk period $period)"

# Hold into the data inputs at FF, in either mode
if {$routed} {
  foreach macro $macros {
    set inputs [get_pins -of_objects $macro -filter "direction == input && name != clk"]
    set slack [worst_slack -to $inputs -path_delay min -scenes ff]
    if {$slack eq ""} {
      miss "no hold check into [get_full_name $macro] in $mode mode"
    } else {
      puts $file [format "hold_%s %s %.1f" $mode [get_full_name $macro] $slack]
    }
  }
}

# Enable checks of the gates at SS, placed or routed
if {$gated && $mode eq "func"} {
  set stage [expr {$routed ? "routed" : "placed"}]
  dict for {macro gate} $gates {
    set slack [worst_slack -to [get_pins $gate/ENA] -path_delay max -scenes ss]
    if {$slack eq ""} {
      miss "no setup check at $gate/ENA"
    } else {
      puts $file [format "enable_%s %s %.1f" $stage $gate $slack]
    }
  }
}

# Arrivals against the flops, setup from the outputs and the gate delays,
# on the routed layout in func mode
if {$routed && $mode eq "func"} {
  set flops {}
  foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {![string match fakeram_* [get_property $cell ref_name]]} {
      dict set flops [get_full_name $cell] [get_full_name $pin]
    }
  }

  # Neighbouring macros share most of their flops
  proc mean_arrival {pins corner} {
    global arrivals
    set total 0.0
    foreach pin $pins {
      if {![info exists arrivals($pin,$corner)]} {
        set arrivals($pin,$corner) [clock_arrival [get_pins $pin] $corner]
      }
      if {$arrivals($pin,$corner) eq ""} {
        return ""
      }
      set total [expr {$total + $arrivals($pin,$corner)}]
    }
    expr {$total / [llength $pins]}
  }

  foreach macro $macros {
    set name [get_full_name $macro]
    set inputs [get_pins -of_objects $macro -filter "direction == input && name != clk"]
    set outputs [get_pins -of_objects $macro -filter "direction == output"]

    # Launching flops: clock pins among the start points behind the inputs
    set launch {}
    foreach pin [get_fanin -to $inputs -flat -startpoints_only] {
      set cell [get_full_name [get_cells -of_objects $pin]]
      if {[dict exists $flops $cell] && [dict get $flops $cell] eq [get_full_name $pin]} {
        lappend launch [get_full_name $pin]
      }
    }

    # Capturing flops: data pins among the endpoints ahead of the outputs
    set capture {}
    foreach pin [get_fanout -from $outputs -flat -endpoints_only] {
      set cell [get_full_name [get_cells -of_objects $pin]]
      if {[dict exists $flops $cell] && [dict get $flops $cell] ne [get_full_name $pin]} {
        lappend capture [dict get $flops $cell]
      }
    }

    foreach side {launch capture} {
      set pins [lsort -unique [set $side]]
      if {![llength $pins]} {
        miss "no flop ${side}s at $name"
        continue
      }
      puts $file [format "%s_count %s %d" $side $name [llength $pins]]
      foreach corner {ss ff} {
        set mean [mean_arrival $pins $corner]
        if {$mean ne ""} {
          puts $file [format "%s_%s %s %.1f" $side $corner $name $mean]
        }
      }
    }

    foreach corner {ss ff} {
      set arrival($corner) [clock_arrival [get_pins $name/clk] $corner]
      if {$arrival($corner) ne ""} {
        puts $file [format "clock_%s %s %.1f" $corner $name $arrival($corner)]
      }
    }

    set slack [worst_slack -through $outputs -path_delay max -scenes ss]
    if {$slack eq ""} {
      miss "no setup path through the outputs of $name"
    } else {
      puts $file [format "setup %s %.1f" $name $slack]
    }

    if {$gated && [dict exists $gates $name]} {
      set gate [dict get $gates $name]
      puts $file "gate $name $gate"
      set gate_arrival [clock_arrival [get_pins $gate/CLK] ss]
      if {$gate_arrival ne "" && $arrival(ss) ne ""} {
        puts $file [format "gate_delay %s %.1f" $gate [expr {$arrival(ss) - $gate_arrival}]]
      }
    }
  }
}
close $file

if {$misses} {
  file delete $::env(FIGURES).part
  puts "macro_clocks: $misses figures missing in $start ($mode mode)"
  exit 1
}
file rename -force $::env(FIGURES).part $::env(FIGURES)
puts "macro_clocks: release $release, $mode mode, [llength $macros] macros from $start"
