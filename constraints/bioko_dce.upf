upf_version 2.1

# supplies
# VDD_DE is switched off the die by the board regulator, so it is a supply
# port like VDD, and the design holds no power switch
create_supply_port VDD -direction in
create_supply_port VDD_DE -direction in
create_supply_port VSS -direction in
create_supply_net VDD
create_supply_net VDD_DE
create_supply_net VSS
connect_supply_net VDD -ports VDD
connect_supply_net VDD_DE -ports VDD_DE
connect_supply_net VSS -ports VSS
create_supply_set SS_TOP -function {power VDD} -function {ground VSS}
create_supply_set SS_DE -function {power VDD_DE} -function {ground VSS}

# domains
create_power_domain PD_TOP -include_scope -supply {primary SS_TOP}
create_power_domain PD_DE -elements {u_de} -supply {primary SS_DE}

# supply states
# both rails are at the same voltage, so no level shifters are needed
add_port_state VDD -state {on 0.70}
add_port_state VDD_DE -state {on 0.70} -state {off off}
add_port_state VSS -state {on 0.00}
create_pst bioko_supplies -supplies {VDD VDD_DE VSS}
add_pst_state awake -pst bioko_supplies -state {on on on}
add_pst_state asleep -pst bioko_supplies -state {on off on}

set_level_shifter no_shifters -domain PD_DE -applies_to both -no_shift

# isolation
# Every partition output is clamped to 0 by an AND gate of a bioko_clamp_and
# at the top, in the always-on area next to the partition's pin, and the power
# controller's iso_en closes them. The gates are written in the RTL, so the
# strategy stands at the parent and lists each of them with the partition
# port that it isolates (-instance), so that no tool adds clamps of its own.
# SCAN_DE is 8.
set clamped {
  u_clamp_rec_tdata  rec_tdata  128
  u_clamp_rec_tkeep  rec_tkeep  16
  u_clamp_rec_tlast  rec_tlast  1
  u_clamp_rec_tvalid rec_tvalid 1
  u_clamp_side_done  side_done  2
  u_clamp_scan_out   scan_out   8
}
set clamp_cells {}
foreach {wrapper port width} $clamped {
  for {set bit 0} {$bit < $width} {incr bit} {
    if {$width > 1} {
      set isolated "u_de/$port\[$bit\]"
    } else {
      set isolated "u_de/$port"
    }
    lappend clamp_cells [list "$wrapper/g_bit\[$bit\]/u_clamp" $isolated]
  }
}
set_isolation iso_de_outputs -domain PD_DE -applies_to outputs \
  -clamp_value 0 -isolation_supply SS_TOP \
  -isolation_signal u_power/iso_en -isolation_sense high \
  -location parent -instance $clamp_cells
use_interface_cell iso_de_clamps -strategy iso_de_outputs -domain PD_DE \
  -lib_cells {AND2x2_ASAP7_75t_R}

# retention
# none: the partition is reset through every wake-up and keeps no state
