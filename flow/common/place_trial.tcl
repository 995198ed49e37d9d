# floorplan trial on a placed level: where the units stand, the worst
# setup slack of the paths that decide the floorplan, and the congestion of
# a global route on the placement
source flow/common/setup.tcl
estimate_parasitics -placement

# unit positions
# the centre of each unit's cells and the span of the middle 80% in y
proc unit_of {name} {
  if {[regexp {^u_banks/((ref|tgt)_window)} $name - window]} {
    return u_banks/$window
  }
  if {[regexp {^(u_[^/]+)/} $name - unit]} {
    return $unit
  }
  return other
}
set positions {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock] || [string match "spare_*" [$inst getName]] || [[$inst getMaster] getType] ne "CORE"} {
    continue
  }
  set box [$inst getBBox]
  dict lappend positions [unit_of [$inst getName]] \
    [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}
dict for {unit points} $positions {
  set count [llength $points]
  set xs [lsort -real [lmap point $points {lindex $point 0}]]
  set ys [lsort -real [lmap point $points {lindex $point 1}]]
  puts [format "trial: unit %-20s %6d cells, centre (%.1f, %.1f) um, x %.1f to %.1f, y %.1f to %.1f" $unit $count \
    [lindex $xs [expr {$count / 2}]] [lindex $ys [expr {$count / 2}]] \
    [lindex $xs [expr {$count / 10}]] [lindex $xs [expr {$count * 9 / 10}]] \
    [lindex $ys [expr {$count / 10}]] [lindex $ys [expr {$count * 9 / 10}]]]
}

# worst paths of each group named in TRIAL_GROUPS: label, from, to
proc group_slack {label from to} {
  set options {}
  if {$from ne "*"} {
    lappend options -from $from
  }
  if {$to ne "*"} {
    lappend options -to $to
  }
  set ends [find_timing_paths -path_delay max {*}$options -group_path_count 1 -sort_by_slack]
  if {![llength $ends]} {
    error "trial: no path in the group $label"
  }
  set end [lindex $ends 0]
  # the launching register's clock pin, or the input port
  set start ""
  foreach pin [lreverse [[$end path] pins]] {
    set inst [$pin instance]
    if {($inst eq "NULL" || $inst eq "") ? ![sta::is_clock_src $pin] : [get_property $pin is_register_clock]} {
      set start $pin
      break
    }
  }
  puts [format "trial: paths %-20s worst %.1f ps, %s to %s" $label [sta::time_sta_ui [$end slack]] \
    [get_full_name $start] [get_full_name [$end pin]]]
}
if {$level eq "bioko_de" && [info exists ::env(BANKS)] && $::env(BANKS) eq "wide"} {
  # release 4.0: the read data of the macros into the window registers and
  # into the literal register, the windows and the rotators' byte offsets
  # into equal_q, the literal register into the emitter
  set windows [get_cells {u_banks/ref_window* u_banks/tgt_window*}]
  set equal [get_cells u_compare/equal_q*]
  set literal [get_cells u_banks/lit_data*]
  group_slack bank_read [get_cells u_banks/*/u_macro] $windows
  group_slack window_compare $windows $equal
  group_slack rotate_select [get_cells {u_compare/r_q* u_compare/t_q*}] $equal
  group_slack literal_read [get_cells u_banks/u_tgt*/u_macro] $literal
  group_slack literal_emit $literal [get_cells u_emit/*]
  group_slack records_out * [get_ports {rec_* side_done*}]
  group_slack all * *
} elseif {$level eq "bioko_de"} {
  set macros [get_cells u_banks/*/u_macro]
  group_slack bank_read $macros *
  group_slack window_compare [get_cells {u_banks/ref_window* u_banks/tgt_window*}] *
  group_slack records_out * [get_ports {rec_* side_done*}]
  group_slack all * *
} else {
  group_slack records * [get_ports rec_*]
  group_slack partition_out [get_pins u_de/*] *
  group_slack partition_in * [get_pins u_de/*]
  group_slack ingest [get_ports in_*] *
  group_slack index_read [get_cells u_index/*/u_macro] *
  group_slack all * *
}

# congestion
set_routing_layers -signal M2-M7 -clock M5-M7
set_global_routing_layer_adjustment M2-M7 0.25
global_route -allow_congestion -congestion_report_file $build/3_place.trial_congestion.rpt -verbose
