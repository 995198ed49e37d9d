source flow/common/setup.tcl
source flow/common/timing_report.tcl
source flow/common/checks.tcl

estimate_parasitics -placement
repair_design

# setup repair on placement parasitics, clocks still ideal
repair_timing -setup -setup_margin 0
# buffers from repair take their supplies here
global_connect
detailed_placement
optimize_mirroring

timing_report 3_place

check_begin 3_place
check_constraints 3_place
check_legal_placement 3_place
check_macros 3_place
check_supplies 3_place {VDD VDD_DE VSS}
report_design_area
save_stage 3_place
check_end 3_place
