# synthesis of one level: gatesyn tools/synth.tcl, settings from the make include
set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)

foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}
set_dont_use $::env(SYNTH_DONT_USE)
set_thread_count $::env(THREADS)

# registers stay as the RTL names them, so the sign-off RTL check can pair them
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# gates only for wide enables: each gate is a branch that the clock tree must balance
set_clock_gating -cells $::env(SYNTH_CLOCK_GATE) -min_bits 16

# every module stays as a level of the netlist, for the per-unit counts and
# for instance paths such as u_index/u_bucket0/u_macro
set_keep_hierarchy -all -across

set options [list -top $top -include rtl]
foreach box $::env(SYNTH_BLACKBOX) {
  lappend options -blackbox $box
}
read_rtl {*}$options {*}$::env(SYNTH_SOURCES)

read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# SYNTH_OPTIONS adds build settings; release 4.0 builds at high effort for area
set build_options {}
if {[info exists ::env(SYNTH_OPTIONS)]} {
  set build_options $::env(SYNTH_OPTIONS)
}
synthesize {*}$build_options -stages $out/stages

report_results > $out/synth_results.txt
report_cell_usage > $out/synth_cells.txt
report_estimate > $out/synth_estimate.txt
report_checks -path_count 20 > $out/synth_checks.txt
write_netlist $out/1_synth.v
