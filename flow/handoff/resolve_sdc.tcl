# one mode's constraints as the routed top resolves them
# Every corner is loaded at once, so that each port budget counts from
# the register nearest the mean clock arrival at every corner.
define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
  foreach lib $::env(LIBS_$corner) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(TOP_DB)
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(SPEF_$corner)
}

set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
write_sdc $::env(SDC_OUT)
