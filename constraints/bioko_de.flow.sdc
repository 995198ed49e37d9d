# layout constraints: the functional mode with scan_en free
# Held at 0, scan_en would be a constant net that repair never buffers, and
# the chain hops into the SI pins would get no hold repair. Every signed-off
# mode holds it by case analysis (0 in func, 1 in shift).
source [file join [file dirname [info script]] bioko_de.func.sdc]
unset_case_analysis [get_ports scan_en]
# the tester changes scan_en against the 10 ns shift clock, and only while
# that clock is stopped, so its paths get one shift period and no hold target;
# a hold target would stretch its tree to the clock's insertion delay
set_max_delay 10000 -from [get_ports scan_en]
set_false_path -hold -from [get_ports scan_en]
