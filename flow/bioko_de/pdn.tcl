# supplies
# the partition's cells sit on the switched rail; ground is shared with the top
add_global_connection -net VDD_DE -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name Core -power VDD_DE -ground VSS

# standard cell grid
# M7 straps are the block's supply pins, met from above by the top's M8
define_pdn_grid -name de_core -voltage_domains Core -pins M7
add_pdn_stripe -grid de_core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid de_core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# M5 on a 2.06 um pitch from 0.22 um, which puts a strap pair 0.1 um inside
# the west end of each bank channel (the channels repeat every 49.44 um, 24
# pitches). At 5.4 um a channel held one strap a rail, and its M2 to M6 vias
# carried the whole channel: 6.5 mV against 2.8. At 2.7 um a row could end
# 2.2 um past its last strap beside a macro's halo, and a clock buffer there
# drew its current along the 18 nm M2 rail: 3.57 mV against 2.8 (the layouts
# of commit 85e26cf). At 1.35 um the straps left too few pin slots on the
# north edge.
# In the square outline the bank block starts at bank_block_x, and the
# straps move with it.
add_pdn_stripe -grid de_core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.06 -offset [expr {0.22 + fmod($bank_block_x, 2.06)}]
# With DE_CHANNEL_STRAPS set, each bank channel also gets a strap pair just
# inside its east end. The 2.06 um pitch leaves the last 1.7 um of every
# channel row on its M2 rails alone, and in release 2.1 a BUFx24 leaf of the
# tree there dropped VSS by 2.95 mV, 0.42% against the partition's 0.4%.
if {[info exists ::env(DE_CHANNEL_STRAPS)] && $::env(DE_CHANNEL_STRAPS) && !$wide} {
  set channel_east [expr {$bank_block_x + $macro_halo + $bank_width + $pin_channel - $macro_halo}]
  set pair_pitch [expr {2 * $bank_width + $pin_channel + 2 * $macro_halo}]
  add_pdn_stripe -grid de_core -layer M5 -width 0.12 -spacing 0.072 -pitch $pair_pitch \
    -offset [expr {$channel_east - 0.1 - 2 * 0.12 - 0.072}]
}
# Release 4.0's channels do not repeat on the strap pitch. Each end of each
# channel's rows gets a pair 0.1 um inside it, unless a pair of the grid
# stands within 0.5 um of that place and at least as far inside; a pair that
# would come within 0.2 um of a grid pair moves inwards on the M5 pitch.
# A grid pair only 0.01 um inside the target channel's rows got M2 vias on
# 35 of its 159 ground rails, and a leaf clock buffer beside it dropped VSS
# by 3.2 mV, 0.46% against the partition's 0.4%.
# These pairs end at the top of the macro row: an M5 obstruction over the
# band above each, taken away once the grid stands, keeps them clear of
# release 2.3's north pins.
set channel_obstructions {}
if {[info exists ::env(DE_CHANNEL_STRAPS)] && $::env(DE_CHANNEL_STRAPS) && $wide} {
  set strap_pitch 2.06
  set strap_offset 0.22
  set pair_span [expr {2 * 0.12 + 0.072}]
  set block [ord::get_db_block]
  set m5 [[[ord::get_db] getTech] findLayer M5]
  set band_y [expr {$macro_y + $bank_height + $macro_halo}]
  proc grid_pair_near {x} {
    global strap_pitch strap_offset
    expr {$strap_offset + round(($x - $strap_offset) / $strap_pitch) * $strap_pitch}
  }
  foreach channel $wide_channels {
    set rows_west [expr {[lindex $channel 0] + $macro_halo}]
    set rows_east [expr {[lindex $channel 1] - $macro_halo}]
    foreach end {west east} wanted [list [expr {$rows_west + 0.1}] [expr {$rows_east - 0.1 - $pair_span}]] \
        step [list $m4_pitch [expr {-$m4_pitch}]] {
      set grid_x [grid_pair_near $wanted]
      if {abs($grid_x - $wanted) <= 0.5 && $grid_x >= $rows_west + 0.1 && $grid_x + $pair_span <= $rows_east - 0.1} {
        puts [format "floorplan: channel rows %.3f to %.3f um, %s end on the grid's pair at %.3f um" \
          $rows_west $rows_east $end $grid_x]
        continue
      }
      set x $wanted
      while {abs([grid_pair_near $x] - $x) < $pair_span + 0.2} {
        set x [expr {$x + $step}]
      }
      add_pdn_stripe -grid de_core -layer M5 -width 0.12 -spacing 0.072 -pitch $de_width -offset $x -number_of_straps 1
      lappend channel_obstructions [odb::dbObstruction_create $block $m5 \
        [ord::microns_to_dbu [expr {$x - 0.05}]] [ord::microns_to_dbu $band_y] \
        [ord::microns_to_dbu [expr {$x + $pair_span + 0.05}]] [ord::microns_to_dbu $de_height]]
      puts [format "floorplan: channel rows %.3f to %.3f um, %s end on a pair of its own at %.3f um" \
        $rows_west $rows_east $end $x]
    }
  }
}
add_pdn_stripe -grid de_core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid de_core -layer M7 -width 0.544 -spacing 0.352 -pitch 5.4 -offset 1.0
add_pdn_connect -grid de_core -layers {M1 M2}
add_pdn_connect -grid de_core -layers {M2 M5}
add_pdn_connect -grid de_core -layers {M5 M6}
# default via arrays between M6 and M7 break the deck's cut spacing
add_pdn_connect -grid de_core -layers {M6 M7} -cut_pitch {0.078 0.078}

# macro grid
# the banks' M4 rails meet the M5 straps over them
set bank_master [expr {$wide ? "fakeram7_256x256" : "fakeram_256x128"}]
define_pdn_grid -name de_banks -voltage_domains Core -macro -cells $bank_master \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid de_banks -layers {M4 M5}

pdngen
foreach obstruction $channel_obstructions {
  odb::dbObstruction_destroy $obstruction
}
