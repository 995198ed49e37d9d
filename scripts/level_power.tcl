# power of one routed level at TT with a sign-off run's activity, written
# as figure and value lines to POWER_OUT
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(LEVEL_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(POWER_OUT).spef
read_spef $::env(POWER_OUT).spef

# activity
# The file names pins as instance.pin, with the escapes of a Tcl string, and
# gives transitions a second and the share of time high.
set activity [dict create]
set in [open $::env(POWER_ACTIVITY)]
while {[gets $in line] >= 0} {
  if {[regexp {^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$} $line -> name density duty]} {
    dict set activity [subst -nocommands -novariables $name] [list $density $duty]
  }
}
close $in
set annotated 0
foreach pin [get_pins -hierarchical *] {
  set name [string map {\\ {} / .} [get_full_name $pin]]
  if {[dict exists $activity $name]} {
    lassign [dict get $activity $name] density duty
    set_power_activity -pins $pin -density [expr {$density * 1e-12}] -duty $duty
    incr annotated
  }
}
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {[dict exists $activity $name]} {
    lassign [dict get $activity $name] density duty
    set_power_activity -input_ports $port -density [expr {$density * 1e-12}] -duty $duty
    incr annotated
  }
}
if {$annotated == 0} {
  error "power: no pin of $::env(POWER_ACTIVITY) is in the design"
}

# internal, switching, leakage and total in mW
set out [open $::env(POWER_OUT) w]
puts $out "figure\tvalue"
puts $out "annotated_pins\t$annotated"
foreach part {internal switching leakage total} watts [lrange [sta::design_power [sta::cmd_scene]] 0 3] {
  puts $out [format "%s_mw\t%.3f" $part [expr {$watts * 1e3}]]
}
close $out
puts "power: $annotated pins annotated, written to $::env(POWER_OUT)"
