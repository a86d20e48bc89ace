# Scan queries of placement and the target checks

# The clock port behind a clock pin, through clock gates and buffers
proc clock_source {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq ""} break
    set input [$driver findITerm CLK]
    if {$input eq "NULL"} {
      set input [$driver findITerm A]
    }
    if {$input eq "NULL"} break
    set net [$input getNet]
  }
  return ""
}

# A flop whose data comes from a flop of the other clock, past buffers and
# inverters, is a synchronizer's first stage, and a chain must not end on one.
proc first_stage {flop} {
  set net [[$flop findITerm D] getNet]
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return 0
    }
    set clock [$driver findITerm CLK]
    if {$clock ne "NULL"} {
      return [expr {[clock_source $clock] ne [clock_source [$flop findITerm CLK]]}]
    }
    set input [$driver findITerm A]
    if {$input eq "NULL" || [llength [$driver getITerms]] > 4} {
      return 0
    }
    set net [$input getNet]
  }
  return 0
}
