# pin slots
# A pin beside an M5 strap meets the via stack that joins the strap to the
# rail along the north edge, and the router cannot clear that. The north
# edge is closed to pins over each strap and a margin either side.
proc north_strap_exclusions {margin} {
  set block [ord::get_db_block]
  set north [[$block getDieArea] yMax]
  set spans {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {![$wire isVia] && [[$wire getTechLayer] getName] eq "M5" && [$wire yMax] >= $north} {
          lappend spans [list [expr {[ord::dbu_to_microns [$wire xMin]] - $margin}] [expr {[ord::dbu_to_microns [$wire xMax]] + $margin}]]
        }
      }
    }
  }
  set merged {}
  foreach span [lsort -real -index 0 $spans] {
    lassign $span low high
    if {[llength $merged] && $low <= [lindex $merged end 1]} {
      lset merged end 1 [expr {max($high, [lindex $merged end 1])}]
    } else {
      lappend merged [list $low $high]
    }
  }
  set options {}
  foreach span $merged {
    lappend options -exclude [format "top:%.3f-%.3f" [expr {max(0.0, [lindex $span 0])}] [lindex $span 1]]
  }
  return $options
}
