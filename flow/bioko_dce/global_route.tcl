# the tree stands, so the constraints time it and count port budgets from it
set ::clock_tree_built 1
source flow/common/setup.tcl
source flow/common/timing_report.tcl
source flow/common/checks.tcl
source flow/common/clock.tcl

# global route
# signals and clocks on M2 to M7, a quarter of each layer kept back for
# what detailed routing needs around pins and vias. The trunks of the clock
# tree keep to M5 to M7: on M2 and M3 the top's 120 um from the clk port to
# the partition's gate took 70 ps.
set_routing_layers -signal M2-M7 -clock M5-M7
set_global_routing_layer_adjustment M2-M7 0.25
global_route -congestion_report_file $build/5_1_global_route.congestion.rpt -verbose

# repair on global routes
estimate_parasitics -global_routing
repair_design
repair_timing -setup -setup_margin 0
repair_timing -hold -hold_margin 15
global_connect
detailed_placement
optimize_mirroring
global_route -verbose
estimate_parasitics -global_routing

report_insertion clk 5_1_global_route
report_insertion reg_clk 5_1_global_route
report_pin_arrival u_de/clk 5_1_global_route
report_corners 5_1_global_route
timing_report 5_1_global_route none

check_begin 5_1_global_route
check_constraints 5_1_global_route
check_legal_placement 5_1_global_route
check_supplies 5_1_global_route {VDD VDD_DE VSS}
report_design_area
save_stage 5_1_global_route
check_end 5_1_global_route
