# one level timed alone from its routed database and extracted wires, one
# mode and corner a session: worst slacks and every failing endpoint
set out $::env(OUT_PREFIX)

foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(LEVEL_DB)
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

set summary [open $out.summary w]
set ends [open $out.endpoints.tsv w]
puts $ends "check\tslack_ps\tstart\tend"
foreach {side name} {max setup min hold} {
  puts $summary [format "%s_slack %.2f" $name [sta::worst_slack -$side]]
  foreach path_end [find_timing_paths -path_delay $side -group_path_count 200000 -endpoint_path_count 1 -slack_max 0] {
    set start [get_full_name [get_property $path_end startpoint]]
    set end [get_full_name [get_property $path_end endpoint]]
    puts $ends [format "%s\t%.2f\t%s\t%s" $name [sta::time_sta_ui [$path_end slack]] $start $end]
  }
  report_checks -path_delay $side -group_path_count 5 -endpoint_path_count 1 -fields {slew cap fanout} \
    -digits 2 > $out.$name.rpt
}
close $ends
close $summary
