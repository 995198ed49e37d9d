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

# pins of an earlier layout
# Each signal pin takes the layer, shape and place that it has in DEF_PATH,
# so that a layout of the same block can stand in for that one.
proc copy_pins {def_path} {
  set channel [open $def_path]
  set text [read $channel]
  close $channel
  if {![regexp {\nPINS \d+ ;(.*?)\nEND PINS} $text - section]} {
    error "pins: no PINS section in $def_path"
  }
  set units 1000.0
  regexp {\nUNITS DISTANCE MICRONS (\d+) ;} $text - units
  set copied 0
  foreach entry [regexp -all -inline {\n    - [^;]*;} $section] {
    if {[string match "*+ SPECIAL*" $entry]} {
      continue
    }
    if {![regexp {^\s*- (\S+) .*\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s+\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) N ;$} \
        $entry - name layer x1 y1 x2 y2 status x y]} {
      error "pins: unread pin in $def_path: [string trim $entry]"
    }
    set name [string map {\\ {}} $name]
    place_pin -pin_name $name -layer $layer \
      -location [list [expr {($x + ($x1 + $x2) / 2.0) / $units}] [expr {($y + ($y1 + $y2) / 2.0) / $units}]] \
      -pin_size [list [expr {($x2 - $x1) / $units}] [expr {($y2 - $y1) / $units}]]
    foreach bpin [[[ord::get_db_block] findBTerm $name] getBPins] {
      $bpin setPlacementStatus [expr {$status eq "FIXED" ? "FIRM" : "PLACED"}]
    }
    incr copied
  }
  puts "pins: $copied signal pins copied from $def_path"
}
