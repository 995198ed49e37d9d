# setup report at the slow corner: worst paths with their logic depth
# parasitics from the placement unless the caller has set them (none)
proc timing_report {stage {parasitics placement}} {
  global build
  if {$parasitics eq "placement"} {
    estimate_parasitics -placement
  }
  set wns [sta::worst_slack -max]
  set tns [sta::total_negative_slack -max]
  puts [format "wns %s: %.1f ps" $stage $wns]
  puts [format "tns %s: %.1f ps" $stage $tns]
  report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $build/$stage.paths.txt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/$stage.limits.txt
  report_checks -unconstrained -format end > $build/$stage.unconstrained.txt

  set out [open $build/$stage.worst.tsv w]
  puts $out "slack_ps\tdepth\tstart\tend"
  foreach path_end [find_timing_paths -path_delay max -group_path_count 30 -endpoint_path_count 1 -sort_by_slack] {
    # from the launching register's clock pin, or the input port, to the end
    set pins [lreverse [[$path_end path] pins]]
    set start [lindex $pins 0]
    set depth 0
    set last ""
    set counting 0
    foreach pin $pins {
      set inst [$pin instance]
      if {!$counting} {
        if {$inst eq "NULL" || $inst eq ""} {
          if {![sta::is_clock_src $pin]} {
            set start $pin
            set counting 1
          }
        } elseif {[get_property $pin is_register_clock]} {
          set start $pin
          set counting 1
          set last [get_full_name $inst]
        }
        continue
      }
      if {$inst ne "NULL" && $inst ne "" && [get_full_name $inst] ne $last} {
        set last [get_full_name $inst]
        incr depth
      }
    }
    set line [format "%.1f\t%d\t%s\t%s" [sta::time_sta_ui [$path_end slack]] [expr {max($depth - 1, 0)}] \
      [get_full_name $start] [get_full_name [$path_end pin]]]
    puts $out $line
  }
  close $out
  set out [open $build/$stage.worst.tsv]
  set lines [split [read $out] "\n"]
  close $out
  foreach line [lrange $lines 0 10] {
    puts "worst: $line"
  }
}
