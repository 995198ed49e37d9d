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
# the tester holds both resets inactive while it shifts, so their removal
# against the slow shift clocks is not a shift-mode path
set_case_analysis 1 [get_ports {rst_n reg_rst_n}]

source [file join [file dirname [info script]] bioko_dce.sdc]

# power manager and test ports
# the tester drives them against the shift clocks
bioko_input $core_clock 4000 [get_ports {pm_sleep_req scan_mode scan_en}]
