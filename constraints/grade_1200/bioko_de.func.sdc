# release 2.0: clk at 1.2 GHz
set clk_period 833

# test ports held functional
# scan_mode is static and low outside test
set_case_analysis 0 [get_ports scan_mode]
# scan_en is low outside shift
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] ../bioko_de.sdc]
