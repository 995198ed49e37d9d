set ::clock_tree_built 1
source flow/common/setup.tcl
source flow/common/timing_report.tcl
source flow/common/checks.tcl
source flow/common/clock.tcl
source flow/common/finish.tcl

# edge keep-out
# With ROUTE_EDGE_KEEPOUT set, M3 is kept out of the open band along the
# partition's west edge, so that the top reaches the partition's west pins
# in M4 from outside: in release 2.1 the router dropped a V3 into two of
# those pins, 18 nm inside the edge and abutting the partition's own via
# on the pin. The keep-out goes again before the layout is saved.
set keepouts {}
if {[info exists ::env(ROUTE_EDGE_KEEPOUT)] && $::env(ROUTE_EDGE_KEEPOUT)} {
  set partition [[ord::get_db_block] findInst u_de]
  set box [$partition getBBox]
  set m3 [[[ord::get_db] getTech] findLayer M3]
  set band [ord::microns_to_dbu 0.108]
  lappend keepouts [odb::dbObstruction_create [ord::get_db_block] $m3 \
    [$box xMin] [$box yMin] [expr {[$box xMin] + $band}] [$box yMax]]
}

# detailed route
detailed_route -output_drc $build/final.route_drc.rpt -verbose 1
# markers the rounds leave, such as spacing to the partition's edge shapes
puts "route: [finish_route] markers left after mending"

# extracted timing, with one round of repair where it misses
# With ROUTE_SETUP_MARGIN_PS, repair also runs, and aims, at that setup
# slack: in release 2.1 the flow's extracted figure was 0.7 ps, against
# 9.1 ps in sign-off and 0.7 ps flat across both levels.
extract_routed 5_2_route
set setup_margin 0
if {[info exists ::env(ROUTE_SETUP_MARGIN_PS)] && $::env(ROUTE_SETUP_MARGIN_PS) ne ""} {
  set setup_margin $::env(ROUTE_SETUP_MARGIN_PS)
}
if {[sta::worst_slack -max] < $setup_margin || [sta::worst_slack -min] < 0} {
  repair_routed_timing -rounds 2 -setup_margin $setup_margin -hold_margin 5 \
    -extract_args [list -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules]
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
report_insertion reg_clk final
report_pin_arrival u_de/clk final
report_corners final
timing_report final none

foreach keepout $keepouts {
  odb::dbObstruction_destroy $keepout
}

check_begin final
check_constraints final
check_legal_placement final
check_supplies final {VDD VDD_DE VSS}
check_routing final
report_design_area
save_stage final
check_end final
