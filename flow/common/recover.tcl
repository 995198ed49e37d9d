# power recovery
# Every change keeps the routed repair's margins, setup by
# ROUTE_SETUP_MARGIN_PS and hold 5 ps, or the slack that the repair left
# where that was less.

set recover_began [clock seconds]
set recover_setup_margin 0
if {[info exists ::env(ROUTE_SETUP_MARGIN_PS)] && $::env(ROUTE_SETUP_MARGIN_PS) ne ""} {
  set recover_setup_margin $::env(ROUTE_SETUP_MARGIN_PS)
}
set recover_hold_margin 5

proc recover_cells {} {
  set cells [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isCore]} {
      dict set cells [$inst getName] [[$inst getMaster] getName]
    }
  }
  return $cells
}

proc recover_slacks {} {
  list [sta::worst_slack -max] [sta::worst_slack -min]
}

proc recover_meets {} {
  lassign [recover_slacks] setup hold
  expr {$setup >= $::recover_setup_floor && $hold >= $::recover_hold_floor}
}

# power at TT with the sign-off activity: internal, switching, leakage and
# total in mW
proc recover_power {} {
  set figures {}
  foreach watts [lrange [sta::design_power [sta::find_scene typical]] 0 3] {
    lappend figures [expr {$watts * 1e3}]
  }
  return $figures
}

# typical corner
# It times nothing that the flow repairs: its slack lies between the slow
# and fast corners'. Its parasitics come from the extraction below.
set recover_activity [expr {[info exists ::env(POWER_ACTIVITY)] ? $::env(POWER_ACTIVITY) : ""}]
if {$recover_activity ne ""} {
  if {![info exists ::env(TYPICAL_LIBS)] || $::env(TYPICAL_LIBS) eq ""} {
    error "recover: POWER_ACTIVITY is given without TYPICAL_LIBS"
  }
  set command_scene [[sta::cmd_scene] name]
  define_scene typical -liberty {}
  foreach lib $::env(TYPICAL_LIBS) {
    read_liberty -corner typical $lib
  }
  set_scene $command_scene
}
extract_routed 5_4_recover_start
lassign [recover_slacks] recover_setup_start recover_hold_start
set recover_setup_floor [expr {min($recover_setup_margin, $recover_setup_start)}]
set recover_hold_floor [expr {min($recover_hold_margin, $recover_hold_start)}]
puts [format "recover: floors setup %.1f ps, hold %.1f ps" $recover_setup_floor $recover_hold_floor]

# sign-off activity
# The file names pins as instance.pin, with the escapes of a Tcl string, and
# gives transitions a second and the share of time high.
if {$recover_activity ne ""} {
  set activity [dict create]
  set in [open $recover_activity]
  while {[gets $in line] >= 0} {
    if {[regexp {^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$} $line -> name density duty]} {
      dict set activity [subst -nocommands -novariables $name] [list $density $duty]
    }
  }
  close $in
  set annotated 0
  foreach pin [get_pins -hierarchical *] {
    set name [string map {\\ {} / .} [get_full_name $pin]]
    if {[dict exists $activity $name]} {
      lassign [dict get $activity $name] density duty
      set_power_activity -pins $pin -density [expr {$density * 1e-12}] -duty $duty
      incr annotated
    }
  }
  foreach port [get_ports *] {
    set name [get_full_name $port]
    if {[dict exists $activity $name]} {
      lassign [dict get $activity $name] density duty
      set_power_activity -input_ports $port -density [expr {$density * 1e-12}] -duty $duty
      incr annotated
    }
  }
  puts "recover: activity on $annotated pins and ports of [dict size $activity] in $recover_activity"
  if {$annotated == 0} {
    error "recover: no pin of $recover_activity is in the design"
  }
  set recover_power_start [recover_power]
  puts [format "recover: power at TT before %.3f mW" [lindex $recover_power_start 3]]
}
set recover_start_cells [recover_cells]

# sizing down
# Power recovery resizes on the extracted parasitics, a little above the
# floor, since the new wires differ; the router then mends the touched nets
# as the routed repair does. The repair takes itself back where it ends
# even slightly under its aim (RSZ-9930), so a wider cushion gets a second
# try. The trial is taken back, wires and all, if the new extraction
# breaks a floor or the router leaves markers.
begin_trial
global_route -start_incremental
foreach cushion {2.0 4.0} {
  repair_timing -recover_power 100 -setup_margin [expr {$recover_setup_floor + $cushion}] \
    -hold_margin $recover_hold_floor -skip_buffering
  if {[recover_cells] ne $recover_start_cells} {
    break
  }
}
detailed_placement
global_route -end_incremental
detailed_route -output_drc $build/5_4_recover.route_drc.rpt -verbose 1
set recover_markers [finish_route]
extract_routed 5_4_recover_size
if {$recover_markers == 0 && [recover_meets]} {
  end_trial -keep
} else {
  end_trial -undo
  puts "recover: sizing taken back, $recover_markers router markers"
}

# port paths
# With RECOVERY_KEEP_PORT_PATHS set, the cells between a data port and its
# register keep their threshold. Port budgets count from a reference
# register that differs between the flow's constraints and the hand-off's,
# so a port path swapped down to the flow's floor can read less flat: in
# release 2.3 in_tready read +3.3 ps on the hand-off constraints against
# the top's 15 ps floor, after swaps alone. Sizing stays free, since with
# those cells held it stopped at the first path through one of them and
# sized nothing.
set recover_kept {}
if {[info exists ::env(RECOVERY_KEEP_PORT_PATHS)] && $::env(RECOVERY_KEEP_PORT_PATHS)} {
  set control {^(clk|reg_clk|rst_n|reg_rst_n|pm_sleep_req|scan_.*)$}
  set inputs {}
  foreach port [all_inputs] {
    if {![regexp $control [get_full_name $port]]} {
      lappend inputs $port
    }
  }
  set outputs {}
  foreach port [all_outputs] {
    if {![regexp $control [get_full_name $port]]} {
      lappend outputs $port
    }
  }
  set port_cells [concat [get_fanin -to $outputs -flat -only_cells] [get_fanout -from $inputs -flat -only_cells]]
  foreach cell $port_cells {
    set inst [sta::sta_to_db_inst $cell]
    if {$inst ne "NULL" && ![$inst isDoNotTouch] && [[$inst getMaster] isCore]} {
      $inst setDoNotTouch 1
      lappend recover_kept $inst
    }
  }
  puts "recover: [llength $recover_kept] cells on the paths of [llength $inputs] inputs and [llength $outputs] outputs kept"
}

# threshold swaps
# Cells are swapped in groups, those with most slack first. Where a group
# breaks a floor, its cells on the paths that miss go back, until it holds;
# those are tried again in smaller groups, down to one cell.
# Clock tree cells keep their threshold, and so keep the tree's latencies.
# The first pass goes to RVT; the second moves what is left of SLVT to LVT.
proc recover_target {master flavour} {
  if {![regexp {^(.*_ASAP7_75t_)(SL|L)$} [$master getName] -> base from]} {
    return ""
  }
  if {$from eq $flavour} {
    return ""
  }
  set name $base$flavour
  foreach pattern $::env(DONT_USE) {
    if {[string match $pattern $name]} {
      return ""
    }
  }
  set candidate [[ord::get_db] findMaster $name]
  if {$candidate eq "NULL" || [$candidate getWidth] != [$master getWidth]} {
    return ""
  }
  return $candidate
}

proc recover_swap {group} {
  set swapped [dict create]
  foreach item $group {
    lassign $item inst master
    dict set swapped $inst [$inst getMaster]
    $inst swapMaster $master
  }
  while {[dict size $swapped] && ![recover_meets]} {
    set back 0
    foreach {delay floor} [list max $::recover_setup_floor min $::recover_hold_floor] {
      foreach path_end [find_timing_paths -path_delay $delay -slack_max [expr {$floor - 0.001}] \
          -group_path_count 200 -endpoint_path_count 1] {
        foreach pin [[$path_end path] pins] {
          set cell [$pin instance]
          if {$cell eq "NULL" || $cell eq ""} {
            continue
          }
          set inst [sta::sta_to_db_inst $cell]
          if {[dict exists $swapped $inst]} {
            $inst swapMaster [dict get $swapped $inst]
            dict unset swapped $inst
            incr back
          }
        }
      }
    }
    # misses that no swapped cell lies on: the whole group goes back
    if {$back == 0} {
      dict for {inst master} $swapped {
        $inst swapMaster $master
      }
      set swapped [dict create]
    }
  }
  set back {}
  foreach item $group {
    set inst [lindex $item 0]
    if {![dict exists $swapped $inst]} {
      lappend back $item
    }
  }
  return $back
}

proc recover_thresholds {flavour} {
  set candidates {}
  foreach cell [sta::network_leaf_instances] {
    set inst [sta::sta_to_db_inst $cell]
    if {[$inst isDoNotTouch] || ![[$inst getMaster] isCore]} {
      continue
    }
    set master [recover_target [$inst getMaster] $flavour]
    if {$master eq ""} {
      continue
    }
    set slack ""
    set clock_driver 0
    foreach pin [get_pins -quiet -of_objects $cell -filter "direction == output"] {
      set net [[sta::sta_to_db_pin $pin] getNet]
      if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
        set clock_driver 1
      }
      set pin_slack [get_property $pin slack_max]
      if {$slack eq "" || $pin_slack < $slack} {
        set slack $pin_slack
      }
    }
    if {$clock_driver || $slack eq "" || $slack < $::recover_setup_floor + 1.0} {
      continue
    }
    lappend candidates [list $inst $master $slack]
  }
  set candidates [lsort -real -decreasing -index 2 $candidates]
  set left $candidates
  foreach size {512 64 8 1} {
    set pending $left
    set left {}
    for {set first 0} {$first < [llength $pending]} {incr first $size} {
      lappend left {*}[recover_swap [lrange $pending $first [expr {$first + $size - 1}]]]
    }
  }
  puts "recover: [expr {[llength $candidates] - [llength $left]}] of [llength $candidates] cells with slack to $flavour"
}
recover_thresholds R
recover_thresholds L

# extracted check
# Swaps keep the wires, but the new pin loads are timed on fresh parasitics.
extract_routed 5_4_recover
lassign [recover_slacks] recover_setup_end recover_hold_end
if {$recover_setup_end < $recover_setup_floor || $recover_hold_end < $recover_hold_floor} {
  error [format "recover: setup %.1f ps or hold %.1f ps under the floors %.1f and %.1f ps" \
    $recover_setup_end $recover_hold_end $recover_setup_floor $recover_hold_floor]
}

foreach inst $recover_kept {
  $inst setDoNotTouch 0
}

# counts and figures
set recover_counts [dict create]
foreach key {swapped_SL_L swapped_SL_R swapped_L_R swapped_other sized_down sized_up removed added} {
  dict set recover_counts $key 0
}
set recover_end_cells [recover_cells]
dict for {name master} $recover_start_cells {
  if {![dict exists $recover_end_cells $name]} {
    dict incr recover_counts removed
    continue
  }
  set end_master [dict get $recover_end_cells $name]
  if {$end_master eq $master} {
    continue
  }
  regexp {^(.*)_ASAP7_75t_(\w+)$} $master -> base flavour
  regexp {^(.*)_ASAP7_75t_(\w+)$} $end_master -> end_base end_flavour
  if {$base eq $end_base} {
    set key swapped_${flavour}_$end_flavour
    dict incr recover_counts [expr {[dict exists $recover_counts $key] ? $key : "swapped_other"}]
  } elseif {[[[ord::get_db] findMaster $end_master] getArea] < [[[ord::get_db] findMaster $master] getArea]} {
    dict incr recover_counts sized_down
  } else {
    dict incr recover_counts sized_up
  }
}
dict for {name master} $recover_end_cells {
  if {![dict exists $recover_start_cells $name]} {
    dict incr recover_counts added
  }
}

set out [open $build/final.recover.tsv w]
puts $out "figure\tvalue"
puts $out [format "setup_before_ps\t%.1f\nhold_before_ps\t%.1f" $recover_setup_start $recover_hold_start]
puts $out [format "setup_after_ps\t%.1f\nhold_after_ps\t%.1f" $recover_setup_end $recover_hold_end]
puts $out [format "setup_floor_ps\t%.1f\nhold_floor_ps\t%.1f" $recover_setup_floor $recover_hold_floor]
dict for {key count} $recover_counts {
  puts $out "$key\t$count"
  puts "recover: $key $count"
}
if {$recover_activity ne ""} {
  set recover_power_end [recover_power]
  foreach part {internal switching leakage total} before $recover_power_start after $recover_power_end {
    puts $out [format "power_tt_%s_before_mw\t%.3f\npower_tt_%s_after_mw\t%.3f" $part $before $part $after]
    puts [format "recover: %s power at TT %.3f mW before, %.3f mW after" $part $before $after]
  }
}
if {[llength $recover_kept]} {
  puts $out "kept_port_cells\t[llength $recover_kept]"
}
puts $out "seconds\t[expr {[clock seconds] - $recover_began}]"
close $out
puts [format "recover: setup %.1f to %.1f ps, hold %.1f to %.1f ps, in %d s" $recover_setup_start $recover_setup_end \
  $recover_hold_start $recover_hold_end [expr {[clock seconds] - $recover_began}]]
