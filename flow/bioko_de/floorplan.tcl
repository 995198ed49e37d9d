source flow/common/setup.tcl
source flow/common/outline.tcl
source flow/common/pins.tcl

# outline
# the block is the partition's rectangle of the top, with rows to its edges
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $de_width $de_height] \
  -core_area [list 0 0 $de_width $de_height]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
set_routing_layers -signal M2-M7 -clock M2-M7

# buffer macros
# four pairs from west to east: reference even, reference odd, target even,
# target odd; the ping bank (side 0) west and mirrored, so that both pin
# edges face the pair's channel
set pairs {
  {u_ref_even0 u_ref_even1}
  {u_ref_odd0 u_ref_odd1}
  {u_tgt_even0 u_tgt_even1}
  {u_tgt_odd0 u_tgt_odd1}
}
proc find_macro {name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match "*/$name/u_macro" [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "floorplan: [llength $found] macros match $name"
  }
  return [lindex $found 0]
}
proc place_pair {pair x y} {
  global bank_width pin_channel
  lassign $pair ping pong
  place_macro -macro_name [[find_macro $ping] getName] -location [list $x $y] -orientation MY -exact
  place_macro -macro_name [[find_macro $pong] getName] -location [list [expr {$x + $bank_width + $pin_channel}] $y] -orientation R0 -exact
}
# the banks' M4 pins sit 0.060 um above their origin, so an origin on a
# multiple of the M4 pitch puts every pin on a track
set macro_y [snap $macro_halo $m4_pitch]
set pair_step [expr {$pair_width + 2 * $macro_halo}]
if {$wide} {
  # release 4.0: the reference pair and the target pair, each with side 0
  # mirrored west of side 1 round its own channel, and the cell column
  # between the pairs or west of both. The grid keeps release 2.3's strap
  # places, since the partition keeps release 2.3's north pins.
  set bank_block_x 0.0
  set wide_pairs {{u_ref0 u_ref1} {u_tgt0 u_tgt1}}
  foreach name [concat {*}$wide_pairs] {
    set master [[find_macro $name] getMaster]
    if {abs([ord::dbu_to_microns [$master getWidth]] - $bank_width) > 1e-6} {
      error "floorplan: $name is a [$master getName], not $bank_width um wide"
    }
  }

  # origins on the M4 pitch as above: the target pair against the east
  # edge, the reference pair against the west edge or, with the column
  # west, against the target pair halo to halo
  set target_x1 [snap_down [expr {$de_width - $macro_halo - $bank_width}] $m4_pitch]
  set target_x0 [snap_down [expr {$target_x1 - $pin_channel - $bank_width}] $m4_pitch]
  if {$wide_column eq "middle"} {
    set reference_x0 [snap $macro_halo $m4_pitch]
    set reference_x1 [snap [expr {$reference_x0 + $bank_width + $pin_channel}] $m4_pitch]
    set column [list [expr {$reference_x1 + $bank_width + $macro_halo}] [expr {$target_x0 - $macro_halo}]]
  } else {
    set reference_x1 [snap_down [expr {$target_x0 - 2 * $macro_halo - $bank_width}] $m4_pitch]
    set reference_x0 [snap_down [expr {$reference_x1 - $pin_channel - $bank_width}] $m4_pitch]
    set column [list 0.0 [expr {$reference_x0 - $macro_halo}]]
  }
  set wide_channels {}
  foreach pair $wide_pairs origins [list [list $reference_x0 $reference_x1] [list $target_x0 $target_x1]] {
    lassign $pair ping pong
    lassign $origins ping_x pong_x
    place_macro -macro_name [[find_macro $ping] getName] -location [list $ping_x $macro_y] -orientation MY -exact
    place_macro -macro_name [[find_macro $pong] getName] -location [list $pong_x $macro_y] -orientation R0 -exact
    lappend wide_channels [list [expr {$ping_x + $bank_width}] $pong_x]
    puts [format "floorplan: channel of %s and %s from %.3f to %.3f um, %.3f um wide" $ping $pong \
      [expr {$ping_x + $bank_width}] $pong_x [expr {$pong_x - $ping_x - $bank_width}]]
  }
  puts [format "floorplan: cell column (%s) from %.3f to %.3f um, %.3f um wide" $wide_column {*}$column \
    [expr {[lindex $column 1] - [lindex $column 0]}]]
} elseif {!$square} {
  set bank_block_x 0.0
  set x $macro_halo
  foreach pair $pairs {
    place_pair $pair $x $macro_y
    set x [expr {$x + $pair_step}]
  }
} else {
  # two rows of two pairs against the east and south edges, 4 um apart
  # halo to halo; each row holds the even and the odd pair of one stream,
  # so that a rotator reads both of its banks from one row, and the target
  # row is the north one, nearest the emitter's literal reads
  set bank_block_x [expr {$de_width - 2 * $pair_step}]
  set upper_y [snap [expr {$macro_y + $bank_height + 2 * $macro_halo}] $m4_pitch]
  set rows [list $macro_y [lrange $pairs 0 1] $upper_y [lrange $pairs 2 3]]
  if {[info exists ::env(DE_BANK_ROWS)] && $::env(DE_BANK_ROWS) eq "parity"} {
    # placement trial: the even pairs south, the odd pairs north
    set rows [list $macro_y [list [lindex $pairs 0] [lindex $pairs 2]] $upper_y [list [lindex $pairs 1] [lindex $pairs 3]]]
  }
  foreach {y row} $rows {
    set x [expr {$bank_block_x + $macro_halo}]
    foreach pair $row {
      place_pair $pair $x $y
      set x [expr {$x + $pair_step}]
    }
  }
}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

# keep-outs round the macros
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set halo [ord::microns_to_dbu $macro_halo]
    odb::dbBox_create $inst [expr {-$halo}] [expr {-$halo}] $halo $halo
  }
}

# pins
# every pin faces the always-on area: control, reset and scan on the west
# edge above the macros, buffer writes at the north-west, pairings under the
# index unit, records towards the top's records port
if {$wide} {
  # release 4.0 keeps release 2.3's pins, the clock pin among them; they are
  # copied ahead of the grid, whose channel straps keep clear of them
  copy_pins $::env(DE_PIN_DEF)
} else {
  # the clock pin's shape lies inside the die, as the pin placer's do
  place_pin -pin_name clk -layer M4 -location [list 0.042 $de_clock_y] -pin_size {0.084 0.024}
  if {!$square} {
    set west_y0 [expr {$bank_height + 2 * $macro_halo}]
    set_io_pin_constraint -region left:$west_y0-$de_height -pin_names {rst_n scan_mode scan_en scan_in* scan_out* min_copy*}
    set_io_pin_constraint -region top:0-[expr {0.40 * $de_width}] -pin_names {wr_* pair_*}
    set_io_pin_constraint -region top:[expr {0.40 * $de_width}]-[expr {0.70 * $de_width}] -pin_names {pr_*}
    set_io_pin_constraint -region top:[expr {0.70 * $de_width}]-$de_width -pin_names {rec_* side_done*}
  } else {
    # square outline: the west edge faces the top's west strip, with control,
    # reset and scan below the clock pin, buffer writes above it, then the
    # pair descriptors and pairing records beside the top's column of index
    # memories; records on the north edge from its west end, over the emitter
    set_io_pin_constraint -region left:20-[expr {$de_clock_y - 4}] -pin_names {rst_n scan_mode scan_en scan_in* scan_out* min_copy*}
    set_io_pin_constraint -region left:[expr {$de_clock_y + 4}]-122 -pin_names {wr_*}
    set_io_pin_constraint -region left:122-140 -pin_names {pair_*}
    set_io_pin_constraint -region left:140-[expr {$de_height - 2}] -pin_names {pr_*}
    set_io_pin_constraint -region top:0-70 -pin_names {rec_* side_done*}
  }
}

# taps
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# scan flops
source flow/common/scan_insert.tcl

# power grid
source flow/bioko_de/pdn.tcl

# pins, once the straps stand
# Four tracks apart, so that the top's wire into a pin and the partition's
# own via onto it keep clear of the neighbouring pins: at two tracks the
# top's router left spacing faults beside the west pins.
if {!$wide} {
  place_pins -hor_layers M4 -ver_layers M5 -min_distance 0.192 {*}[north_strap_exclusions 0.3]
}

# spare groups, in release 2.1
if {[info exists ::env(SPARES)] && $::env(SPARES)} {
  source flow/common/spares.tcl
}

report_design_area
save_stage 2_floorplan
