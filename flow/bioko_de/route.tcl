set ::clock_tree_built 1
source flow/common/setup.tcl
source flow/common/timing_report.tcl
source flow/common/checks.tcl
source flow/common/clock.tcl
source flow/common/finish.tcl

# detailed route
detailed_route -output_drc $build/final.route_drc.rpt -verbose 1
# markers the rounds leave, such as spacing to the partition's edge shapes
puts "route: [finish_route] markers left after mending"

# extracted timing, with one round of repair where it misses
extract_routed 5_2_route
if {[sta::worst_slack -max] < 0 || [sta::worst_slack -min] < 0} {
  repair_routed_timing -rounds 2 -hold_margin 5 -extract_args [list -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules]
  extract_routed 5_3_repair
}

# power recovery, release 2.3
if {[info exists ::env(POWER_RECOVERY)] && $::env(POWER_RECOVERY) eq "1"} {
  source flow/common/recover.tcl
}

# filler
# plain filler only: decap cells laid after routing can break spacing to wires.
# Each flavour in use needs its own, since a gap takes the implant of its row
# neighbours.
filler_placement $::env(FILLER_CELLS)
global_connect

report_insertion clk final
report_corners final
timing_report final none

check_begin final
check_constraints final
check_legal_placement final
check_supplies final {VDD_DE VSS}
check_routing final
report_design_area
save_stage final
check_end final
