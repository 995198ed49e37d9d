set clk_period 10000
set reg_clk_period 10000
set ingest_delay 4000
set records_delay 4000
set sketch_delay 4000
set register_delay 4000
set other_delay 4000

# test ports held in shift
# scan_mode is static and high through test
set_case_analysis 1 [get_ports scan_mode]
# scan_en is high through shift
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] bioko_dce.sdc]

# test ports
bioko_input $core_clock 4000 [get_ports {scan_mode scan_en}]
