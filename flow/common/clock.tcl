# clock tree helpers of both levels

# SRAM clock pins
# The tree builder puts macros on a tree of their own, clocked well before
# the registers, which costs hundreds of hold buffers. Their clock pins are
# taken off before the tree is built and hung on the register tree after.
proc detach_macro_clocks {pattern} {
  set detached {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] || ![string match $pattern [$master getName]]} {
      continue
    }
    set iterm [$inst findITerm clk]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    # a macro behind its own clock gate: the gate's clock pin is taken off
    # instead, and the gate later stands where the macro's buffer would
    set gate [net_driver $net]
    if {$gate ne "" && [string match {ICG*} [[$gate getMaster] getName]]} {
      set iterm [$gate findITerm CLK]
      set net [$iterm getNet]
      lappend detached [list [$inst getName] [$net getName] [$gate getName]]
    } else {
      lappend detached [list [$inst getName] [$net getName]]
    }
    $iterm disconnect
  }
  puts "clock: [llength $detached] macro clock pins taken off their nets"
  return $detached
}

proc is_tree_buffer {inst} {
  string match {BUF*} [[$inst getMaster] getName]
}

proc is_register_pin {iterm} {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock] || [is_tree_buffer $inst]} {
    return 0
  }
  get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] is_register_clock
}

# leaf nets below a net: those reached through tree buffers alone that clock
# registers
proc register_leaves {root} {
  set leaves {}
  set front [list $root]
  set seen [dict create [$root getName] 1]
  while {[llength $front]} {
    set net [lindex $front 0]
    set front [lrange $front 1 end]
    set registers 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_tree_buffer $inst]} {
        foreach out [$inst getITerms] {
          set next [$out getNet]
          if {[$out isOutputSignal] && $next ne "NULL" && ![dict exists $seen [$next getName]]} {
            dict set seen [$next getName] 1
            lappend front $next
          }
        }
      } elseif {[is_register_pin $iterm]} {
        incr registers
      }
    }
    if {$registers} {
      lappend leaves $net
    }
  }
  return $leaves
}

# Each macro gets a buffer of its own beside its clock pin, fed by the net
# that feeds the nearest register leaf buffer, so that it is clocked at the
# registers' level. Hung on a leaf net itself, its 25 fF pin made that leaf
# and the macro some 100 ps late.
proc attach_macro_clocks {detached buffer_cell} {
  set block [ord::get_db_block]
  foreach entry $detached {
    lassign $entry inst_name net_name gate_name
    set inst [$block findInst $inst_name]
    set iterm [$inst findITerm clk]
    set pin_box [$iterm getBBox]
    set leaves [register_leaves [$block findNet $net_name]]
    set best ""
    set best_distance 0
    foreach leaf $leaves {
      set driver [net_driver $leaf]
      if {$driver eq "" || ![is_tree_buffer $driver]} {
        continue
      }
      lassign [$driver getLocation] x y
      set distance [expr {abs($x - [$pin_box xMin]) + abs($y - [$pin_box yMin])}]
      if {$best eq "" || $distance < $best_distance} {
        set best $driver
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      error "clock: no register leaf buffer below $net_name for $inst_name"
    }
    foreach input [$best getITerms] {
      if {[$input isInputSignal]} {
        set feed [$input getNet]
      }
    }
    # just above the macro's keep-out, in line with its pin
    set x [ord::dbu_to_microns [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
    set y [expr {[ord::dbu_to_microns [[$inst getBBox] yMax]] + 2.5}]
    if {$gate_name ne ""} {
      # the gate takes some 80 ps from CLK to GCLK at SS, about two buffer
      # levels more than the leaf buffer it stands for, so it is fed two
      # levels higher still
      foreach level {1 2} {
        set above [net_above $feed]
        if {$above ne ""} {
          set feed $above
        }
      }
      set gate [$block findInst $gate_name]
      [$gate findITerm CLK] connect $feed
      # In the square outline the bank rows stand 4 um apart, halo to halo,
      # and the north row's top meets the partition's edge, so the gate goes
      # into the pair's channel in line with the pin instead. Release 4.0's
      # partition puts its gates into its channels in the same way, and its
      # top keeps release 2.3's places.
      if {([info exists ::env(FLOORPLAN)] && $::env(FLOORPLAN) eq "square")
          || ([info exists ::env(BANKS)] && $::env(BANKS) eq "wide" && $::env(LEVEL) eq "bioko_de")} {
        set macro_box [$inst getBBox]
        set gate_width [ord::dbu_to_microns [[$gate getMaster] getWidth]]
        if {[$pin_box xMin] > ([$macro_box xMin] + [$macro_box xMax]) / 2} {
          set x [expr {[ord::dbu_to_microns [$macro_box xMax]] + 2.5}]
        } else {
          set x [expr {[ord::dbu_to_microns [$macro_box xMin]] - 2.5 - $gate_width}]
        }
        set y [expr {[ord::dbu_to_microns [$pin_box yMin]] - 0.135}]
      }
      $gate setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
      puts [format "clock: %s/clk behind its gate %s beside it, fed by %s" $inst_name [[$gate getMaster] getName] [$feed getName]]
      continue
    }
    $iterm connect $feed
    insert_buffer -buffer_cell $buffer_cell -load_pins [list $inst_name/clk] -location [list $x $y] \
      -buffer_name clkmacro -net_name clkmacro
    puts [format "clock: %s/clk on a %s beside it, fed by %s" $inst_name $buffer_cell [$feed getName]]
  }
}

# the input net of the tree buffer that drives a net, if a tree buffer does
proc net_above {net} {
  set driver [net_driver $net]
  if {$driver eq "" || ![is_tree_buffer $driver]} {
    return ""
  }
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal]} {
      return [$iterm getNet]
    }
  }
  return ""
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# small trees
# the tree builder can leave a clock net of a few registers without a
# buffer, which sign-off counts as no tree: such a net gets one buffer
proc buffer_bare_clock_nets {buffer_cell} {
  set added 0
  foreach net [[ord::get_db_block] getNets] {
    set driver ""
    set registers 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } elseif {[$iterm isInputSignal] && [is_register_pin $iterm]} {
        incr registers
      }
    }
    if {$registers == 0 || ($driver ne "" && [is_tree_buffer $driver])} {
      continue
    }
    insert_buffer -buffer_cell $buffer_cell -net [$net getName] -buffer_name clkbare -net_name clkbare
    incr added
  }
  puts "clock: $added register clock nets without a tree buffer got one"
}

# figures
# clock arrival at each register's clock pin at each corner, midway between
# early and late; clock gates and macros are left out
proc register_arrivals {clock} {
  set arrivals {}
  foreach scene [sta::scenes] {
    set corner [$scene name]
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
      set inst [$pin instance]
      set master [[[ord::get_db_block] findInst [get_full_name $inst]] getMaster]
      if {[$master isBlock] || [string match {ICG*} [$master getName]]} {
        continue
      }
      with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
      if {[regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text - early late]} {
        dict set arrivals $corner [get_full_name $pin] [expr {($early + $late) / 2.0}]
      }
    }
  }
  return $arrivals
}

proc report_insertion {clock stage} {
  global build
  set out [open $build/$stage.clock.tsv w]
  puts $out "corner\tregisters\tmin_ps\tmean_ps\tmax_ps\tskew_ps\tlatest"
  dict for {corner pins} [register_arrivals $clock] {
    set values [dict values $pins]
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set latest [lindex [lsort -real -decreasing -stride 2 -index 1 $pins] 0]
    set line [format "%s\t%d\t%.1f\t%.1f\t%.1f\t%.1f\t%s" $corner [llength $values] $low $mean $high [expr {$high - $low}] $latest]
    puts $out $line
    puts "insertion $clock: $line"
  }
  close $out
}

# setup and hold at each corner: worst slack, and the sum of the failing ends
# among the worst thousand
proc report_corners {stage} {
  global build
  set out [open $build/$stage.corners.tsv w]
  puts $out "corner\tsetup_wns_ps\tsetup_tns_ps\thold_wns_ps\thold_tns_ps"
  foreach scene [sta::scenes] {
    set corner [$scene name]
    set line $corner
    foreach delay {max min} {
      set worst ""
      set total 0.0
      foreach path_end [find_timing_paths -path_delay $delay -scene $corner -group_path_count 1000 -endpoint_path_count 1 -sort_by_slack] {
        set slack [sta::time_sta_ui [$path_end slack]]
        if {$worst eq "" || $slack < $worst} {
          set worst $slack
        }
        if {$slack < 0} {
          set total [expr {$total + $slack}]
        }
      }
      append line [format "\t%.1f\t%.1f" $worst $total]
    }
    puts $out $line
    puts "corner $stage: $line"
  }
  close $out
}

# clock arrival at one pin at each corner, midway between early and late,
# such as a hardened block's clock pin
proc report_pin_arrival {pin_name stage} {
  foreach scene [sta::scenes] {
    with_output_to_variable text [list report_arrival -scene [$scene name] -digits 3 [get_pins $pin_name]]
    if {[regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text - early late]} {
      puts [format "arrival %s %s: %s %.1f ps" $stage $pin_name [$scene name] [expr {($early + $late) / 2.0}]]
    }
  }
}
