# abstract of the top for the chip
read_db $::env(TOP_DB)

# the shapes within 1 um of the edge as they are and the rest closed, as
# for the partition's abstract
write_abstract_lef -bloat_factor 1 -edge_detail 1.0 $::env(LEF_OUT)

# supply straps on the top layer, which become the supply pins
set supply_layer $::env(SUPPLY_LAYER)
set straps [open $::env(STRAPS_OUT) w]
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne $supply_layer} {
        continue
      }
      set box [lmap value [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]] {ord::dbu_to_microns $value}]
      puts $straps [join [list [$net getName] [$net getSigType] $supply_layer {*}$box] "\t"]
    }
  }
}
close $straps
