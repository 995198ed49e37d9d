# shared by the three modes of bioko_dce; the mode file sets the periods, the
# port delays and the case analysis, then sources this file. Ports with no
# budget of their own (pm_sleep_ack, scan) get other_delay.

# clocks
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name reg_clk -period $reg_clk_period [get_ports reg_clk]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the SRAMs have a typical view only, so they carry 10%
set sram_cells [get_lib_cells {*/fakeram7_128x64 */fakeram7_64x28}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# port budgets
# they count from the top register nearest the mean clock arrival over the
# top's own registers
source /opt/signoff/sdc.tcl
proc bioko_reference {clock} {
  if {![info exists ::clock_tree_built] || !$::clock_tree_built || ![llength [get_cells -quiet u_de/*]]} {
    return [at_mean_arrival $clock]
  }
  # read flat, the partition's registers would move that mean, so the caller
  # names the register that the top alone took, by clock, in bioko_reference_pins
  if {![info exists ::bioko_reference_pins] || ![dict exists $::bioko_reference_pins $clock]} {
    error "bioko_reference: read flat, the top's reference pin of $clock must be given in bioko_reference_pins"
  }
  set name [dict get $::bioko_reference_pins $clock]
  set pin [get_pins -quiet $name]
  if {[llength $pin] != 1} {
    error "bioko_reference: the reference pin $name of $clock matches no single pin"
  }
  return [list -clock $clock -reference_pin $pin]
}
set core_clock [bioko_reference clk]
set register_clock [bioko_reference reg_clk]

proc bioko_input {clock delay ports} {
  set_input_delay {*}$clock -max $delay $ports
  set_input_delay {*}$clock -min 0 $ports
}

proc bioko_output {clock delay ports} {
  set_output_delay {*}$clock -max $delay $ports
  set_output_delay {*}$clock -min 0 $ports
}

# ingest
bioko_input $core_clock $ingest_delay [get_ports {in_tdata* in_tkeep* in_tuser in_tlast in_tvalid}]
bioko_output $core_clock $ingest_delay [get_ports in_tready]

# records
bioko_output $core_clock $records_delay [get_ports {rec_tdata* rec_tkeep* rec_tlast rec_tvalid}]
bioko_input $core_clock $records_delay [get_ports rec_tready]

# sketch
bioko_output $core_clock $sketch_delay [get_ports {sk_data* sk_valid}]
bioko_input $core_clock $sketch_delay [get_ports sk_ready]

# register port
bioko_input $register_clock $register_delay [get_ports {reg_req reg_wr reg_addr* reg_wdata*}]
bioko_output $register_clock $register_delay [get_ports {reg_ack reg_rdata*}]

# power manager
bioko_output $core_clock $other_delay [get_ports pm_sleep_ack]

# scan chains
# chain SCAN_TOP (9, from bioko_pkg) holds the reg_clk flops, the others are on clk
set register_chain 9
set core_scan_in {}
set core_scan_out {}
foreach port [get_ports scan_in*] {
  if {[get_full_name $port] ne "scan_in\[$register_chain\]"} {
    lappend core_scan_in $port
  }
}
foreach port [get_ports scan_out*] {
  if {[get_full_name $port] ne "scan_out\[$register_chain\]"} {
    lappend core_scan_out $port
  }
}
bioko_input $core_clock $other_delay $core_scan_in
bioko_output $core_clock $other_delay $core_scan_out
bioko_input $register_clock $other_delay [get_ports "scan_in\[$register_chain\]"]
bioko_output $register_clock $other_delay [get_ports "scan_out\[$register_chain\]"]

# clock domain crossings
# Only u_regport crosses between the asynchronous clocks: the request and the
# acknowledge through bioko_sync, the captured request and the read data held
# while those cross. Every path between them is bounded to one clk period, so
# that held data settles before its qualifier leaves the synchronizer.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
# the receiving flops sample asynchronously, so a hold check has no meaning here
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
