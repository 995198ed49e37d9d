# supplies
# the partition is on VDD_DE, everything else on VDD; ground is common
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD_DE -inst_pattern {^u_de$} -pin_pattern {^VDD_DE$} -power
add_global_connection -net VSS -inst_pattern {^u_de$} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name Core -power VDD -ground VSS

# the partition's outline is a domain of its own, so that the top's VDD
# straps stop at it
set partition_box [[[ord::get_db_block] findInst u_de] getBBox]
set partition_region [odb::dbRegion_create [ord::get_db_block] de_supply_region]
odb::dbBox_create $partition_region [$partition_box xMin] [$partition_box yMin] [$partition_box xMax] [$partition_box yMax]
set_voltage_domain -name DE -region de_supply_region -power VDD_DE -ground VSS

# standard cell grid, up to M9 under the bumps
# M8 and M9 at their widest (2.0 um) and the wide-wire spacing. With 1.6 um
# at 10.8 um the bumps' spreading resistance gave VDD 5.2% and VSS 8.3%.
set strap_pitch 6.0
set strap_width 2.0
set strap_spacing 1.0
define_pdn_grid -name top_core -voltage_domains Core
add_pdn_stripe -grid top_core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top_core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# M5 at 2.7 um, as in the partition: at 5.4 um the M5 to M6 vias of each
# crossing carried a whole channel's current
add_pdn_stripe -grid top_core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid top_core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid top_core -layer M7 -width 0.544 -spacing 0.352 -pitch 5.4 -offset 1.0
add_pdn_stripe -grid top_core -layer M8 -width $strap_width -spacing $strap_spacing -pitch $strap_pitch -offset 2.0
add_pdn_stripe -grid top_core -layer M9 -width $strap_width -spacing $strap_spacing -pitch $strap_pitch -offset 2.0
add_pdn_connect -grid top_core -layers {M1 M2}
add_pdn_connect -grid top_core -layers {M2 M5}
add_pdn_connect -grid top_core -layers {M5 M6}
# default via arrays above M6 break the deck's cut spacing
add_pdn_connect -grid top_core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid top_core -layers {M7 M8}
add_pdn_connect -grid top_core -layers {M8 M9} -cut_pitch {0.114 0.114}

# partition supply
# VDD_DE and VSS straps over the partition meet its M7 pins from above. The
# offsets put its VSS straps in line with the top's (VSS first there, VDD_DE
# first here), so that the two can be joined across the partition's edges.
set strap_step [expr {$strap_width + $strap_spacing}]
set de_m9_offset [expr {fmod(fmod(2.0 - $strap_step - [ord::dbu_to_microns [$partition_box xMin]], $strap_pitch) + $strap_pitch, $strap_pitch)}]
set de_m8_offset [expr {fmod(fmod(2.0 - $strap_step - [ord::dbu_to_microns [$partition_box yMin]], $strap_pitch) + $strap_pitch, $strap_pitch)}]
define_pdn_grid -name de_supply -voltage_domains DE -macro -instances {^u_de$} -grid_over_boundary -halo {0 0 0 0}
add_pdn_stripe -grid de_supply -layer M8 -width $strap_width -spacing $strap_spacing -pitch $strap_pitch -offset $de_m8_offset -nets {VDD_DE VSS}
add_pdn_stripe -grid de_supply -layer M9 -width $strap_width -spacing $strap_spacing -pitch $strap_pitch -offset $de_m9_offset -nets {VDD_DE VSS}
add_pdn_connect -grid de_supply -layers {M7 M8}
add_pdn_connect -grid de_supply -layers {M8 M9} -cut_pitch {0.114 0.114}

# index memories
# Their M4 rails met two M5 straps of the core grid, and each of those one M6
# strap, so that two V5 arrays carried a whole memory (run 14: 19.1 mV at the
# descriptor table against 6.4 mV in the cells around it). Straps of their
# own on M5 and M6 spread that over some fifty crossings. The M5 straps start
# 2 um in, clear of the pin edge.
define_pdn_grid -name index_memories -voltage_domains Core -macro -cells {fakeram7_128x64 fakeram7_64x28} \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_stripe -grid index_memories -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 2.0
add_pdn_stripe -grid index_memories -layer M6 -width 0.288 -spacing 0.096 -pitch 1.35 -offset 0.3
add_pdn_connect -grid index_memories -layers {M4 M5}
add_pdn_connect -grid index_memories -layers {M5 M6}
add_pdn_connect -grid index_memories -layers {M6 M7} -cut_pitch {0.078 0.078}

pdngen

# ground joints
# the grid leaves the partition's VSS straps apart from the top's: bridge
# each pair of VSS straps that meet end to end across the partition's edge
proc strap_boxes {net layer} {
  set boxes {}
  foreach swire [[[ord::get_db_block] findNet $net] getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [[$wire getTechLayer] getName] eq $layer} {
        lappend boxes [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
      }
    }
  }
  return $boxes
}
set ground [[ord::get_db_block] findNet VSS]
set ground_wire [lindex [$ground getSWires] 0]
set joints 0
foreach layer {M9 M8} {
  set tech_layer [[[ord::get_db] getTech] findLayer $layer]
  set boxes [strap_boxes VSS $layer]
  foreach a $boxes {
    foreach b $boxes {
      lassign $a ax0 ay0 ax1 ay1
      lassign $b bx0 by0 bx1 by1
      set gap_limit [ord::microns_to_dbu 12.0]
      if {$layer eq "M9" && $ax0 == $bx0 && $ax1 == $bx1 && $by0 > $ay1 && $by0 - $ay1 < $gap_limit} {
        odb::dbSBox_create $ground_wire $tech_layer $ax0 $ay1 $ax1 $by0 STRIPE
        incr joints
      }
      if {$layer eq "M8" && $ay0 == $by0 && $ay1 == $by1 && $bx0 > $ax1 && $bx0 - $ax1 < $gap_limit} {
        odb::dbSBox_create $ground_wire $tech_layer $ax1 $ay0 $bx0 $ay1 STRIPE
        incr joints
      }
    }
  }
}
puts "pdn: $joints VSS joints across the partition's edges"
check_power_grid -net VSS
check_power_grid -net VDD
check_power_grid -net VDD_DE

source flow/common/bumps.tcl
