# timing view of the top at one corner, with the partition by its own view
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(TOP_DB)
read_sdc $::env(SDC_FILE)
read_spef $::env(SPEF_FILE)
write_timing_model -library_name bioko_dce_$::env(CORNER) $::env(LIB_OUT)
