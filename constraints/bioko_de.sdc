# shared by the two modes of bioko_de; the mode file sets the period and the
# case analysis, then sources this file

# clock
# the gated clk of the top, named clk on the partition's clk port
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the SRAMs have a typical view only, so they carry 10%; the buffers are
# 256x128 banks, or 256x256 macros in release 4.0
set sram_cells [get_lib_cells -quiet {*/fakeram_256x128 */fakeram7_256x256}]
if {[llength $sram_cells] == 0} {
  error "constraints: no buffer macro among the libraries"
}
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# drivers and loads
# The timing views for the top are written with ::partition_views set: the
# clock port then has no driving cell, because the view would count that
# cell's delay into every arc.
set data_inputs [lsearch -all -inline -not -exact [all_inputs] [get_ports clk]]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $data_inputs
if {![info exists ::partition_views] || !$::partition_views} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports clk]
}
set_load 10 [all_outputs]

# boundary budgets
# The partition registers every input on entry and drives every output from a
# flop. On the top's side an input leaves a register and an output passes a
# clamp gate into a register, and that side also holds most of the wire
# (up to about 190 um from the north-west units to the partition's pins).
# At SS a clock-to-output or a clamp is about 50 ps and 190 um of buffered
# wire about 200 ps, against about 100 ps from a pin to its entry register,
# so the top gets 60% of the period (566 ps at 943 ps) and the partition
# keeps 40% less the 28 ps uncertainty (349 ps) for each boundary path.
# Holds are budgeted at 0, as at the top's ports.
set boundary_delay [expr {0.60 * $clk_period}]

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]

set_input_delay {*}$core_clock -max $boundary_delay $data_inputs
set_input_delay {*}$core_clock -min 0 $data_inputs
set_output_delay {*}$core_clock -max $boundary_delay [all_outputs]
set_output_delay {*}$core_clock -min 0 [all_outputs]
