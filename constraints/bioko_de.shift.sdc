set clk_period 10000

# test ports held in shift
# scan_mode is static and high through test
set_case_analysis 1 [get_ports scan_mode]
# scan_en is high through shift
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] bioko_de.sdc]
