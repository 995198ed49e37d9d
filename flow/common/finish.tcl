# routed stages

# parasitics from the routed metal, by the platform's extraction rules
proc extract_routed {stage} {
  global build
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $build/$stage.spef
  read_spef $build/$stage.spef
  puts [format "extracted %s: setup %.1f ps, hold %.1f ps" $stage [sta::worst_slack -max] [sta::worst_slack -min]]
}

# The router's own check afresh, and opens by metal alone. Markers are
# counted and written out, and do not stop the stage, so that a layout with
# a few still reaches its stream and sign-off, which fails it there.
proc check_routing {stage} {
  global build
  detailed_route -check_only -output_drc $build/$stage.drc.rpt
  set markers [llength [lsearch -all [file_lines $build/$stage.drc.rpt] {violation type:*}]]
  set out [open $build/$stage.route.tsv w]
  puts $out "router_markers\t$markers"
  close $out
  puts "route: $markers router markers in the final check (see $build/$stage.drc.rpt)"
  set faults [check_wiring]
  check_record $stage wiring [expr {$faults == 0}] "$faults opens, dead ends or rings by metal"
}
