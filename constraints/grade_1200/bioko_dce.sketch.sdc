# release 2.0: clk at 1.2 GHz, every budget in picoseconds as in release 1.x
set clk_period 833
set reg_clk_period 5000
set ingest_delay 425
set records_delay 470
set sketch_delay 400
set register_delay 2000
set other_delay 400

# test ports held functional
# scan_mode is static and low outside test
set_case_analysis 0 [get_ports scan_mode]
# scan_en is low outside shift
set_case_analysis 0 [get_ports scan_en]

# partition off
# VDD_DE is off in this mode, so every clamp holds its output at 0 and the
# partition's outputs carry no timing
set_case_analysis 0 [get_pins -hierarchical *u_clamp/B]
# the partition's clock gate is held off, so no partition register is clocked
set_case_analysis 0 [get_pins u_de_clock_gate/u_icg/ENA]
# the timer carries no constant through the gate's latch, so its output is
# held at 0 as well
set_case_analysis 0 [get_pins u_de_clock_gate/u_icg/GCLK]

source [file join [file dirname [info script]] ../bioko_dce.sdc]
source [file join [file dirname [info script]] ../bioko_dce.async.sdc]
