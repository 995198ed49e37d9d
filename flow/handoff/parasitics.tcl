# extracted wires of one level, one SPEF a corner
# The kit's rules hold a single RC model, so every corner takes the same
# extraction and the files differ only in name.
read_db $::env(LEVEL_DB)
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
foreach spef $::env(SPEF_FILES) {
  write_spef $spef
}
