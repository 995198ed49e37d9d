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
if {[info exists ::env(DE_CHANNEL_STRAPS)] && $::env(DE_CHANNEL_STRAPS)} {
  set channel_east [expr {$bank_block_x + $macro_halo + $bank_width + $pin_channel - $macro_halo}]
  set pair_pitch [expr {2 * $bank_width + $pin_channel + 2 * $macro_halo}]
  add_pdn_stripe -grid de_core -layer M5 -width 0.12 -spacing 0.072 -pitch $pair_pitch \
    -offset [expr {$channel_east - 0.1 - 2 * 0.12 - 0.072}]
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
define_pdn_grid -name de_banks -voltage_domains Core -macro -cells fakeram_256x128 \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid de_banks -layers {M4 M5}

pdngen
