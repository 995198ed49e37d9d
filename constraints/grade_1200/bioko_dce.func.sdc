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

source [file join [file dirname [info script]] ../bioko_dce.sdc]
source [file join [file dirname [info script]] ../bioko_dce.async.sdc]
