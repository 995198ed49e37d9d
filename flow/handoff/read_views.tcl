# the hand-off views alone at one corner: both netlists with their wires,
# one mode's constraints and a timing report
foreach lef $::env(LEFS) {
  read_lef $lef
}
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_verilog $::env(TOP_NETLIST)
read_verilog $::env(DE_NETLIST)
# the hierarchy stays, so that the partition's wires are read into its instance
link_design -hier bioko_dce

read_sdc $::env(SDC_FILE)
read_spef $::env(TOP_SPEF)
read_spef -path u_de $::env(DE_SPEF)
report_checks -path_delay min_max -format end -group_path_count 3
report_worst_slack -max
report_worst_slack -min
