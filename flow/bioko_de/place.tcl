source flow/common/setup.tcl
source flow/common/timing_report.tcl

estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose
optimize_mirroring

timing_report 3_place
report_design_area
save_stage 3_place
