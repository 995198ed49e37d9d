source flow/common/setup.tcl
source flow/common/outline.tcl
source flow/common/pins.tcl

# outline
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $core_width $core_height] \
  -core_area [list 0 0 $core_width $core_height]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
set_routing_layers -signal M2-M7 -clock M2-M7

proc find_block {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "floorplan: [llength $found] blocks match $pattern"
  }
  return [lindex $found 0]
}

# partition
# along the south edge, from the west strip to the east edge
set partition [find_block u_de]
place_macro -macro_name [$partition getName] -location [list $de_x $de_y] -orientation R0 -exact

# index memories
set pairing_y {}
set pairing_x {}
foreach iterm [$partition getITerms] {
  set pin_name [[$iterm getMTerm] getName]
  set pin_box [$iterm getBBox]
  if {[string match "pr_*" $pin_name]} {
    lappend pairing_x [ord::dbu_to_microns [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
  }
  if {[string match "pr_*" $pin_name] || [string match "pair_*" $pin_name]} {
    lappend pairing_y [ord::dbu_to_microns [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]
  }
}
if {![llength $pairing_x]} {
  error "floorplan: the partition has no pr_ pins"
}
set index_names {u_index/u_bucket0/u_macro u_index/u_bucket1/u_macro u_index/u_descriptor/u_macro}
set index_gap 8.0
if {!$square} {
  # a row in the north band centred over the partition's pairing-record
  # pins, each memory's pins to the west in the gap before it
  set pairing_centre [expr {([tcl::mathfunc::min {*}$pairing_x] + [tcl::mathfunc::max {*}$pairing_x]) / 2}]
  set row_width 0.0
  foreach name $index_names {
    set row_width [expr {$row_width + $index_gap + [ord::dbu_to_microns [[[find_block $name] getMaster] getWidth]]}]
  }
  set index_x [snap [expr {$pairing_centre - $row_width / 2}] $site_width]
  # on a multiple of the M4 pitch, so that the pins are on track
  set index_y [snap [expr {$de_height + 2 * $macro_halo}] $m4_pitch]
  foreach name $index_names {
    set width [ord::dbu_to_microns [[[find_block $name] getMaster] getWidth]]
    place_macro -macro_name $name -location [list [expr {$index_x + $index_gap}] $index_y] -orientation R0 -exact
    set index_x [expr {$index_x + $index_gap + $width}]
  }
} else {
  # square outline: the north band is too low for them, so they stand in a
  # column in the west strip, centred beside the partition's pair and
  # pairing pins and below the band, pins to the west; a channel of
  # index_gap between the column and the partition carries the wires into
  # the partition's west pins
  # the descriptor table between the bucket tables, since its read follows
  # theirs and it then feeds the pairing records
  set index_names {u_index/u_bucket0/u_macro u_index/u_descriptor/u_macro u_index/u_bucket1/u_macro}
  set column_height [expr {2 * $macro_halo * ([llength $index_names] - 1)}]
  foreach name $index_names {
    set column_height [expr {$column_height + [ord::dbu_to_microns [[[find_block $name] getMaster] getHeight]]}]
  }
  set pairing_middle [expr {([tcl::mathfunc::min {*}$pairing_y] + [tcl::mathfunc::max {*}$pairing_y]) / 2}]
  set index_top [expr {min($de_height - $macro_halo, $pairing_middle + $column_height / 2)}]
  foreach name $index_names {
    set master [[find_block $name] getMaster]
    set width [ord::dbu_to_microns [$master getWidth]]
    set height [ord::dbu_to_microns [$master getHeight]]
    set index_x [expr {floor(($de_x - $macro_halo - $index_gap - $width) / $site_width) * $site_width}]
    # on a multiple of the M4 pitch, so that the pins are on track
    set index_y [expr {floor(($index_top - $height) / $m4_pitch) * $m4_pitch}]
    place_macro -macro_name $name -location [list $index_x $index_y] -orientation R0 -exact
    set index_top [expr {$index_y - 2 * $macro_halo}]
  }
}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
    set halo [ord::microns_to_dbu $macro_halo]
    odb::dbBox_create $inst [expr {-$halo}] [expr {-$halo}] $halo $halo
  }
}

# pins
set north_band_y0 [expr {$de_height + $macro_halo}]
proc ports {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports $pattern] {
      lappend names [get_name $port]
    }
  }
  return $names
}
# the clock pin's shape lies inside the die, as the pin placer's do
place_pin -pin_name clk -layer M4 -location [list 0.042 [m4_track 2.0]] -pin_size {0.084 0.024}
if {!$square} {
  # ingest west in the north band, records east above the partition, sketch
  # north and west of the middle; register port, clock, reset and power
  # manager at the south-west corner, scan on the south edge west of the
  # partition
  set_io_pin_constraint -region left:$north_band_y0-$core_height -pin_names [ports {in_*}]
  set_io_pin_constraint -region right:$north_band_y0-$core_height -pin_names [ports {rec_*}]
  set_io_pin_constraint -region top:[expr {0.10 * $core_width}]-[expr {0.50 * $core_width}] -pin_names [ports {sk_*}]
  set_io_pin_constraint -region left:3-$de_height -pin_names [ports {reg_* rst_n pm_*}]
  set_io_pin_constraint -region bottom:0-$de_x -pin_names [ports {scan_*}]
} else {
  # square outline: ingest on the west edge above the register port, sketch
  # on the north edge over the west strip and the west part of the band,
  # records on the east edge in the north band; register port, reset and
  # power manager at the south-west corner by the clock, scan on the south
  # edge west of the partition
  set_io_pin_constraint -region left:70-[expr {$core_height - 3}] -pin_names [ports {in_*}]
  set_io_pin_constraint -region right:$north_band_y0-[expr {$core_height - 1}] -pin_names [ports {rec_*}]
  set_io_pin_constraint -region top:3-[expr {0.50 * $core_width}] -pin_names [ports {sk_*}]
  set_io_pin_constraint -region left:3-40 -pin_names [ports {reg_* rst_n pm_*}]
  set_io_pin_constraint -region bottom:0-$de_x -pin_names [ports {scan_*}]
}

# taps
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# scan flops
source flow/common/scan_insert.tcl

# power grid
source flow/bioko_dce/pdn.tcl

# pins, once the straps stand
place_pins -hor_layers M4 -ver_layers M5 -min_distance 0.096 {*}[north_strap_exclusions 0.3]
if {[info exists ::env(PIN_DEF)] && $::env(PIN_DEF) ne ""} {
  copy_pins $::env(PIN_DEF)
}

# isolation clamps, which the hand-off UPF names, kept from repair: in the
# grade, repair with SLVT cells rebuilt two clamps under new names
if {[info exists ::env(KEEP_CLAMPS)] && $::env(KEEP_CLAMPS)} {
  set clamps {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match {u_clamp_*/g_bit*.u_clamp} [$inst getName]]} {
      lappend clamps $inst
    }
  }
  if {![llength $clamps]} {
    error "floorplan: no isolation clamp found to keep"
  }
  # A clamp that drives an output port gets a buffer before the port, as
  # sign-off asks of every port: repair added one while it could rebuild the
  # clamp (the partition's scan outputs), and no longer does.
  set buffered 0
  foreach inst $clamps {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isOutputSignal] || $net eq "NULL" || ![llength [$net getBTerms]]} {
        continue
      }
      insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [$net getName] \
        -buffer_name clamp_port_buffer -net_name clamp_port
      incr buffered
    }
    $inst setDoNotTouch 1
  }
  puts "floorplan: [llength $clamps] isolation clamps kept from repair, $buffered of them buffered before their ports"
}

# spare groups, in release 2.1
if {[info exists ::env(SPARES)] && $::env(SPARES)} {
  source flow/common/spares.tcl
}

report_design_area
save_stage 2_floorplan
