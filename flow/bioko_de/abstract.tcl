# views of the partition for the top, one corner a session
# without the clock port's driving cell, which the model would count into every arc
set ::partition_views 1
source flow/common/setup.tcl

set corner $::env(CORNER)
# wires count once the cells are placed; a view from the floorplan has none
set placed 1
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock] && ![$inst isPlaced]} {
    set placed 0
    break
  }
}
if {$placed} {
  estimate_parasitics -placement
}
if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $build/abstract/bioko_de.lef
}
write_timing_model -library_name bioko_de_$corner $build/abstract/bioko_de_$corner.lib
