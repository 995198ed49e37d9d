source flow/common/setup.tcl
source flow/common/scan_stitch.tcl

# a rough placement first, so that the chains follow the cells
global_placement -skip_nesterov_place -density 0.60

set report [open $build/scan_chains.tsv w]
puts $report "chain\tflops\tclock\tfirst\tlast"
stitch clk 0 $::env(SCAN_DE) $report
close $report

global_placement -timing_driven -density 0.60

save_stage 3_1_global
