# layout constraints: the functional mode with scan_en free, as in release 1.x
source [file join [file dirname [info script]] bioko_dce.func.sdc]
unset_case_analysis [get_ports scan_en]
bioko_input $core_clock $other_delay [get_ports scan_en]
# the tester changes scan_en against the 10 ns shift clock, and only while
# that clock is stopped, so its paths get one shift period and no hold target
set_max_delay 10000 -from [get_ports scan_en]
set_false_path -hold -from [get_ports scan_en]
