source flow/common/setup.tcl
source flow/common/timing_report.tcl
source flow/common/checks.tcl
source flow/common/clock.tcl

# port buffers
# every input that switches meets a buffer before any logic, as sign-off
# asks; the placement left a few inputs (such as rec_tready) straight on gates
buffer_ports -inputs
detailed_placement
estimate_parasitics -placement

# clock wires
# the tree is routed on M5 and above, far below the platform's 51 ohm/um
set_wire_rc -clock -layer M5

# tree
# from the clock pin on the west edge above the macro row; the banks' clock
# pins join the register leaves once the tree stands
set macro_pattern fakeram_*
if {[info exists ::env(BANKS)] && $::env(BANKS) eq "wide"} {
  set macro_pattern fakeram7_256x256
}
set macro_clocks [detach_macro_clocks $macro_pattern]
# strong LVT buffers and leaf clusters of 30 gave the shortest tree: 250 ps
# mean and 269 ps at most at SS on placement wires, against 255 to 344 ps
# mean with weaker cells, other cluster sizes or the defaults
# The tree is built with scan_en held, as in every signed-off mode. With it
# free, the tree builder put its root 70 um inside instead of at the clock
# pin, and the top's clock gate, an ICGx1, then drove that wire: 94 ps
# against about 14 ps.
set_case_analysis 0 [get_ports scan_en]
# CLOCK_TREE_BUFFERS replaces the tree's cells: release 3.0 builds its
# trees of SLVT buffers, since the square outline's clock runs 370 um from
# the clk port to the partition's far corner, and LVT trees put flat
# insertion at 420 ps
set tree_buffers {BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
if {[info exists ::env(CLOCK_TREE_BUFFERS)] && $::env(CLOCK_TREE_BUFFERS) ne ""} {
  set tree_buffers $::env(CLOCK_TREE_BUFFERS)
}
# CLOCK_TREE_OPTIONS adds to the tree builder's settings (release 3.0)
set tree_options {}
if {[info exists ::env(CLOCK_TREE_OPTIONS)]} {
  set tree_options $::env(CLOCK_TREE_OPTIONS)
}
clock_tree_synthesis -max_skew 40 -sink_clustering_size 30 -buf_list $tree_buffers \
  {*}$tree_options
attach_macro_clocks $macro_clocks [lindex $tree_buffers 0]
unset_case_analysis [get_ports scan_en]

buffer_bare_clock_nets BUFx4_ASAP7_75t_L
report_cts -out_file $build/4_cts.cts.txt

# constraints again
# port budgets now count from the mean arrival at the registers
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

# repair
repair_design
repair_timing -setup -setup_margin 0
repair_timing -hold -hold_margin 15
global_connect
detailed_placement
optimize_mirroring

report_insertion clk 4_cts
report_corners 4_cts
timing_report 4_cts

check_begin 4_cts
check_constraints 4_cts
check_legal_placement 4_cts
check_supplies 4_cts {VDD_DE VSS}
report_design_area
save_stage 4_cts
check_end 4_cts
