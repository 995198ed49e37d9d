# views of the partition for the top, one corner a session
# without the clock port's driving cell, which the model would count into every arc
set ::partition_views 1
# behind the tree, clocks are propagated and port budgets count from it
set stage $::env(ABSTRACT_STAGE)
if {![string match {[23]_*} $stage]} {
  set ::clock_tree_built 1
}
source flow/common/setup.tcl

set corner $::env(CORNER)
# wires as routed, or as placed; a view from the floorplan has none
if {$stage eq "final"} {
  extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
} elseif {![string match {2_*} $stage]} {
  estimate_parasitics -placement
}
if {$corner eq "ss"} {
  # the shapes within 1 um of the edge as they are, so that the top reaches
  # the pins, and the rest closed. A view closed to the edge put every pin
  # under an obstruction, and shapes grown by the default factor still
  # merged round the north pins. Shapes in that band that join a pin become
  # part of it afterwards (abstract_pins.py), since the top sees an
  # obstruction of no net there.
  write_abstract_lef -bloat_factor 1 -edge_detail 1.0 $build/abstract/bioko_de_raw.lef
}
write_timing_model -library_name bioko_de_$corner $build/abstract/bioko_de_$corner.lib
