# stage checks
# Each check writes a line to $build/STAGE.checks.tsv, and the stage stops
# once all have run if any of them failed.
proc check_record {stage name passed detail} {
  global build check_failures
  set out [open $build/$stage.checks.tsv a]
  puts $out [format "%s\t%s\t%s" $name [expr {$passed ? "pass" : "fail"}] $detail]
  close $out
  puts [format "check %s: %s, %s" $name [expr {$passed ? "pass" : "FAIL"}] $detail]
  if {!$passed} {
    lappend check_failures $name
  }
}

proc check_begin {stage} {
  global build check_failures
  set check_failures {}
  set out [open $build/$stage.checks.tsv w]
  puts $out "check\tresult\tdetail"
  close $out
}

proc check_end {stage} {
  global check_failures
  if {[llength $check_failures]} {
    error "checks of $stage failed: [join $check_failures {, }]"
  }
}

proc file_lines {path} {
  set channel [open $path]
  set lines [lsearch -all -inline -not -regexp [split [read $channel] "\n"] {^\s*$}]
  close $channel
  return $lines
}

# constraints
# every endpoint timed, every port with its delay, every register clocked:
# check_setup writes nothing when all hold
proc check_constraints {stage} {
  global build
  set report $build/$stage.check_setup.txt
  # a timing update first, so that messages of the update stay out of the report
  sta::worst_slack -max
  check_setup -verbose > $report
  # Behind the tree an input port that drives nothing is listed as an
  # unconstrained endpoint once its delay counts from a reference pin,
  # though it starts no path: such ports are named, not failed.
  set idle {}
  set lines {}
  foreach line [file_lines $report] {
    set port [get_ports -quiet [string trim $line]]
    if {[llength $port] && [get_property $port direction] eq "input" && [llength [get_pins -quiet -of_objects [get_nets -quiet -of_objects $port]]] == 0} {
      lappend idle [get_full_name $port]
    } elseif {![regexp {^Warning: There (is|are) [0-9]+ unconstrained endpoints?\.$} $line]} {
      lappend lines $line
    }
  }
  set detail [expr {[llength $lines] ? "[lindex $lines 0] (see $report)" : "no unconstrained endpoint, missing delay or unclocked register"}]
  if {[llength $idle]} {
    append detail "; inputs that drive nothing: [join $idle {, }]"
  }
  check_record $stage constraints [expr {[llength $lines] == 0}] $detail
}

# placement
proc check_legal_placement {stage} {
  global build
  set report $build/$stage.placement.txt
  file delete $report
  set failed [catch {check_placement -verbose -report_file_name $report} message]
  set faults [expr {[file exists $report] ? [llength [file_lines $report]] : 0}]
  check_record $stage placement [expr {!$failed && $faults == 0}] \
    [expr {$failed ? $message : "$faults lines in the placement fault report"}]
}

# macros
# fixed, inside the core, clear of each other's halo, on the manufacturing
# grid, and with every signal pin centred on a track of its layer
proc track_positions {layer axis} {
  set block [ord::get_db_block]
  set grid [$block findTrackGrid $layer]
  if {$grid eq "NULL"} {
    return {}
  }
  set patterns {}
  set count [expr {$axis eq "x" ? [$grid getNumGridPatternsX] : [$grid getNumGridPatternsY]}]
  for {set index 0} {$index < $count} {incr index} {
    lappend patterns [expr {$axis eq "x" ? [$grid getGridPatternX $index] : [$grid getGridPatternY $index]}]
  }
  return $patterns
}

proc on_track {patterns value} {
  foreach pattern $patterns {
    lassign $pattern origin count step
    set offset [expr {$value - $origin}]
    if {$offset >= 0 && $offset % $step == 0 && $offset / $step < $count} {
      return 1
    }
  }
  return 0
}

proc halo_box {inst} {
  set box [$inst getBBox]
  set halo [$inst getHalo]
  if {$halo eq "NULL"} {
    return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  list [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
    [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]
}

proc boxes_overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}
}

proc check_macros {stage} {
  set block [ord::get_db_block]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set core [$block getCoreArea]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  set faults {}
  foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend faults "$name is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "$name leaves the core"
    }
    lassign [$inst getLocation] x y
    if {$x % $grid || $y % $grid} {
      lappend faults "$name at $x $y is off the manufacturing grid"
    }
    foreach other $macros {
      if {$other ne $inst && [boxes_overlap [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] [halo_box $other]]} {
        lappend faults "$name overlaps [$other getName] or its halo"
      }
    }
    set off_track 0
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
        continue
      }
      # The pin's first shape is the one on the track. A partition's abstract
      # adds its own wire at the pin after it, which may jog.
      set layer NULL
      foreach mpin [[$iterm getMTerm] getMPins] {
        foreach shape [$mpin getGeometry] {
          if {$layer eq "NULL" && [$shape getTechLayer] ne "NULL" && [[$shape getTechLayer] getType] eq "ROUTING"} {
            set layer [$shape getTechLayer]
            set rect [odb::Rect]
            $rect init [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
            [$inst getTransform] apply $rect
          }
        }
      }
      if {$layer eq "NULL"} {
        continue
      }
      if {[$layer getDirection] eq "HORIZONTAL"} {
        set centre [expr {([$rect yMin] + [$rect yMax]) / 2}]
        set patterns [track_positions $layer y]
      } else {
        set centre [expr {([$rect xMin] + [$rect xMax]) / 2}]
        set patterns [track_positions $layer x]
      }
      if {![on_track $patterns $centre]} {
        incr off_track
      }
    }
    if {$off_track} {
      lappend faults "$name has $off_track pin shapes off the tracks of their layer"
    }
  }
  check_record $stage macros [expr {[llength $faults] == 0}] \
    [expr {[llength $faults] ? [join $faults {; }] : "[llength $macros] macros fixed, inside the core, apart, on grid and on track"}]
}

# supplies
# every supply pin of every instance on a supply net of the right kind, and
# each supply net's shapes joined into one grid
proc check_supplies {stage nets} {
  global build
  set block [ord::get_db_block]
  set loose 0
  set first ""
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type || [$net getName] ni $nets} {
        incr loose
        if {$first eq ""} {
          set first "[$inst getName]/[[$iterm getMTerm] getName]"
        }
      }
    }
  }
  check_record $stage supply_pins [expr {$loose == 0}] \
    [expr {$loose ? "$loose supply pins on no supply net or the wrong one, first $first" : "every supply pin on [join $nets {, }]"}]

  foreach net $nets {
    set report $build/$stage.grid_$net.txt
    file delete $report
    set failed [catch {check_power_grid -net $net -error_file $report} message]
    set joined [expr {!$failed && ![file exists $report]}]
    check_record $stage grid_$net $joined [expr {$failed ? $message : ($joined ? "all shapes joined" : "see $report")}]
  }
}
