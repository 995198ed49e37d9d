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

# power manager, resets and test ports
# the tester drives them against the shift clocks; in scan_mode rst_n and
# reg_rst_n reach every flop of their domain past the synchronizers
bioko_input $core_clock 4000 [get_ports {pm_sleep_req rst_n scan_mode scan_en}]
bioko_input $register_clock 4000 [get_ports reg_rst_n]
