# parasitics of one level for the flat timing run: extracted from a routed
# layout, or estimated from the placement before routing
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(LEVEL_DB)
source $::env(PLATFORM_DIR)/setRC.tcl

if {$::env(PARASITICS) eq "extracted"} {
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $::env(SPEF_OUT)
} elseif {$::env(PARASITICS) eq "estimated"} {
  estimate_parasitics -placement -spef_file $::env(SPEF_OUT)
} else {
  error "parasitics: PARASITICS is extracted or estimated, not $::env(PARASITICS)"
}
if {![file exists $::env(SPEF_OUT)] || [file size $::env(SPEF_OUT)] == 0} {
  error "parasitics: $::env(SPEF_OUT) was not written"
}
