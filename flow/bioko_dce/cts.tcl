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
# from the clk port at the south-west corner up the west strip and across
# the north band; the partition's clock pin is a sink whose own latency, from
# its timing view, the top's registers are balanced against. The index
# memories' clock pins join the register tree once it stands.
set macro_clocks [detach_macro_clocks fakeram7_*]

# The partition's clock gate stands by the partition's clock pin, so that the
# weak gate drives a short wire and the tree's trunk carries the distance
# from the clk port. Placed by its enable at the south-west corner, it put
# 35 ps of gate and wire between the port's tree and the pin.
set gate [[ord::get_db_block] findInst u_de_clock_gate/u_icg]
set pin_box [[[[ord::get_db_block] findInst u_de] findITerm clk] getBBox]
$gate setLocation [expr {[$pin_box xMin] - [ord::microns_to_dbu 3.0]}] [$pin_box yMin]
# In the square outline the pin lies 155 um from the clk port, against
# 122 um, and the partition's tree is taller: an ICGx1 there took 82 ps
# with a 147 ps edge into the pin, and flat insertion reached 420 ps.
if {[info exists ::env(DE_CLOCK_GATE_CELL)] && $::env(DE_CLOCK_GATE_CELL) ne ""} {
  $gate swapMaster [[ord::get_db] findMaster $::env(DE_CLOCK_GATE_CELL)]
}
detailed_placement

# the gate drives the partition's pin itself: a tree buffer behind it added
# 24 ps to every register of the partition
set gated [[[[ord::get_db_block] findInst u_de] findITerm clk] getNet]
set_cts_config -skip_nets [list [$gated getName]]

# CLOCK_TREE_BUFFERS replaces the tree's cells: release 3.0 builds its
# trees of SLVT buffers, since the square outline's clock runs 370 um from
# the clk port to the partition's far corner, and LVT trees put flat
# insertion at 420 ps
set tree_buffers {BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
if {[info exists ::env(CLOCK_TREE_BUFFERS)] && $::env(CLOCK_TREE_BUFFERS) ne ""} {
  set tree_buffers $::env(CLOCK_TREE_BUFFERS)
}
clock_tree_synthesis -max_skew 40 -sink_clustering_size 30 -buf_list $tree_buffers
attach_macro_clocks $macro_clocks [lindex $tree_buffers 0]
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
report_insertion reg_clk 4_cts
report_pin_arrival u_de/clk 4_cts
report_corners 4_cts
timing_report 4_cts

check_begin 4_cts
check_constraints 4_cts
check_legal_placement 4_cts
check_supplies 4_cts {VDD VDD_DE VSS}
report_design_area
save_stage 4_cts
check_end 4_cts
