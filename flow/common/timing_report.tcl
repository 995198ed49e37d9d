# setup report at the slow corner: worst paths with their logic depth
proc timing_report {stage} {
  global build
  estimate_parasitics -placement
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
    set depth 0
    set last ""
    foreach pin [[$path_end path] pins] {
      set inst [$pin instance]
      if {$inst ne "NULL" && $inst ne "" && [get_full_name $inst] ne $last} {
        set last [get_full_name $inst]
        incr depth
      }
    }
    set start [lindex [[$path_end path] pins] end]
    set line [format "%.1f\t%d\t%s\t%s" [sta::time_sta_ui [$path_end slack]] [expr {max($depth - 2, 0)}] \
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
